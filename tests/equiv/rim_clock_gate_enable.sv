// Clock gate as a plain enable level, for the prover
module rim_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = enable || test_enable;

endmodule
