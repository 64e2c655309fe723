// Lane and taps against their mutant, from a reset, with every pass ending after its first word was summed
module check_lane
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read_valid,
  input  logic [WORD_BITS-1:0] read_data,
  input  logic                 word_stream,
  input  logic                 word_first,
  input  logic                 word_last,
  input  logic                 word_capture,
  input  logic [1:0]           word_index,
  input  logic                 chip_enable,
  input  logic [8:0]           chip_in,
  input  logic                 hold_shift,
  input  logic [ACC_BITS-1:0]  hold_in
);

  logic                reset_n;
  logic                product_enable;
  logic                product_first;
  logic                accumulate_enable;
  logic                pass_end;
  logic [ACC_BITS-1:0] hold_out;
  logic [ACC_BITS-1:0] mutant_hold_out;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  rim_equiv_lane u_design (.scan_en(1'b0), .*);

  mutant_rim_equiv_lane u_mutant (
    .scan_en(1'b0), .product_enable(), .product_first(), .accumulate_enable(), .pass_end(),
    .hold_out(mutant_hold_out), .*
  );

  `include "check_reset.svh"
  `include "pass_rule.svh"

  // the rule that check_pass_rule proves of the requester and taps
  always_comb if (reset_done && pass_end) assume (summed_first);

  always_comb if (reset_done) assert (hold_out == mutant_hold_out);

endmodule
