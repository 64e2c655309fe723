// Lane and taps against their mutant, comparing the holding pair only after a pass end since the last reset, which is
// when the magnitude unit shifts it out
module check_lane_hold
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
  logic                loaded;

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

  // The magnitude unit's count starts only at a pass end outside reset and stops in reset, so it reads the pair only
  // while this flag is set. Its loads in reset are not covered.
  always_ff @(posedge clk) begin
    loaded <= reset_n && (loaded || pass_end);
  end

  always_comb if (reset_done && loaded) assert (hold_out == mutant_hold_out);

endmodule
