// Counts the rising clock edges at which each clock gate is enabled, one line per gate at the end of the run.
module gate_count (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint edges;
  longint enabled;
  longint tested;
  longint unknown;

  initial begin
    edges = 0;
    enabled = 0;
    tested = 0;
    unknown = 0;
  end

  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1)
      enabled++;
    else if (enable !== 1'b0)
      unknown++;
    if (test_enable === 1'b1)
      tested++;
  end

  // The bound instance adds its own name to %m, so the gate's path is the scope above it.
  final
    $display("GATE %m edges=%0d enabled=%0d test=%0d unknown=%0d", edges, enabled, tested, unknown);

endmodule

bind clock_gate gate_count u_count (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
