// Bound into the report: the merge's words arrive as release_report's proof assumes (Hinsdale-RIM test plan, section
// Release 2.1): no result in a cycle in which a probe frame is open, and echo words only in a probe frame. Counts
// what it saw, so that a run which shows neither a probe frame nor a result is seen as such.
module report_probe_check (
  input logic clk,
  input logic probe_frame,
  input logic result_valid,
  input logic echo_valid
);

`ifdef REPORT_PROBE_CHECK_FAULT
  // fault run: the check watches the frame inverted, and must fail
  wire frame = !probe_frame;
`else
  wire frame = probe_frame;
`endif

  longint frame_cycles = 0;
  longint results = 0;
  longint echoes = 0;
  longint misses = 0;

  always @(posedge clk) begin
    if (frame === 1'b1) frame_cycles <= frame_cycles + 1;
    if (result_valid === 1'b1) results <= results + 1;
    if (echo_valid === 1'b1) echoes <= echoes + 1;
    if (result_valid === 1'b1 && frame !== 1'b0) begin
      misses <= misses + 1;
      $error("REPORT PROBE CHECK: a result arrives in a probe frame");
    end
    if (echo_valid === 1'b1 && frame !== 1'b1) begin
      misses <= misses + 1;
      $error("REPORT PROBE CHECK: an echo word arrives outside a probe frame");
    end
  end

  final $display("REPORT PROBE CHECK: %0d probe frame cycles, %0d results, %0d echo words, %0d misses", frame_cycles,
                 results, echoes, misses);

endmodule

bind rim_report report_probe_check u_report_probe_check (
  .clk          (clk),
  .probe_frame  (probe_frame),
  .result_valid (result_valid),
  .echo_valid   (echo_valid)
);
