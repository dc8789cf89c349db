`timescale 1ns/1ps
module restart_tb;

  logic clk = 0;
  logic gclk;
  bit   hold, held;
  int   raised_edges, direct_edges, gated_edges;

`ifdef ENABLE_DRIVEN
  logic enable = 0;
`elsif ENABLE_FLOP
  logic enable = 0;
  logic enable_next = 0;
  always_ff @(posedge clk) enable <= enable_next;
`else
  wire  enable = 1'b1;
`endif

  clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(1'b0), .gclk(gclk));

  // FLOPS
  always_ff @(posedge clk) direct_edges <= direct_edges + 1;
  always_ff @(posedge gclk) gated_edges <= gated_edges + 1;

`ifdef EDGE_COUNTER
  int counted_edges;
  always @(posedge clk) counted_edges++;
`endif

  // CLOCK
  initial begin : clock
    forever begin
      #5;
      if (hold) begin
        held = 1;
        wait (!hold);
        held = 0;
`ifdef LOW_AFTER_RELEASE
        #5;
`endif
      end
      clk = 1;
      raised_edges++;
      #5 clk = 0;
    end
  end

  // STOP AND RELEASE
  task automatic report(string when);
    $display("%s at %0.3f ns: raised %0d, direct %0d, gated %0d", when, $realtime, raised_edges, direct_edges,
             gated_edges);
  endtask

  initial begin
`ifdef ENABLE_DRIVEN
    @(negedge clk) enable = 1;
`elsif ENABLE_FLOP
    @(negedge clk) enable_next = 1;
`endif
    repeat (4) @(negedge clk);
    report("before stop");
    hold = 1;
    wait (held);
    #37.3;
    hold = 0;
    wait (!held);
`ifdef POSEDGE_WAIT
    @(posedge clk);
`endif
`ifdef NEGEDGE_WAIT
    @(negedge clk);
`endif
    repeat (3) @(negedge clk);
    report("after release");
`ifdef EDGE_COUNTER
    $display("counter process %0d", counted_edges);
`endif
    $finish;
  end

endmodule
