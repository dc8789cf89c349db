// Latch-based clock gate written as an always_latch, in the form the bench check gives the kit cell.
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);

  logic state;

  always_latch
    if (!CLK)
      state = GATE | SCE;

  assign GCLK = CLK & state;

endmodule
