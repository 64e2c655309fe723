// Lane of release 2.1, which adds each part's two products before its register, against release 2.0's lane, which
// registers the four products and adds them into the sums, for any sequence of enables after reset. Release 2.1's
// products are taken in 16 bits here, which check_product_width shows equal to its own. The sums hold no reset value,
// so they are equal from the first accumulation of a first word on, and the holding pair from the first load after
// that. The products are the same multipliers in both, so the prover cuts them free once.
module check_lane_release
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     chip_enable,
  input  logic [8:0]               chip_in,
  input  logic [2*SAMPLE_BITS-1:0] sample,
  input  logic                     product_enable,
  input  logic                     product_first,
  input  logic                     accumulate_enable,
  input  logic                     hold_load,
  input  logic                     hold_shift,
  input  logic [ACC_BITS-1:0]      hold_in
);

  logic                reset_n;
  logic [ACC_BITS-1:0] released_hold;
  logic [ACC_BITS-1:0] changed_hold;
  logic                started;
  logic                held;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  rim_corr_lane u_released (.scan_en(1'b0), .hold_out(released_hold), .*);

  mutant_rim_corr_lane u_changed (.scan_en(1'b0), .hold_out(changed_hold), .*);

  `include "check_reset.svh"

  always_ff @(posedge clk) begin
    if (!reset_done) begin
      started <= 1'b0;
      held <= 1'b0;
    end else begin
      if ((accumulate_enable || !reset_n) && u_released.first) started <= 1'b1;
      if (started && hold_load) held <= 1'b1;
    end
  end

  // the sums and the terms as the two lanes hold them
  always_comb if (reset_done) begin
    assert (u_changed.chip == u_released.chip);
    assert (u_changed.first == u_released.first);
    assert (u_changed.term_real == 17'(u_released.real_real) - 17'(u_released.imag_imag));
    assert (u_changed.term_imag == 17'(u_released.imag_real) + 17'(u_released.real_imag));
    if (started) assert (u_changed.sum_real == u_released.sum_real);
    if (started) assert (u_changed.sum_imag == u_released.sum_imag);
    if (held) assert (changed_hold == released_hold);
    if (held) assert (u_changed.hold_imag == u_released.hold_imag);
    if (held) assert (started);
  end

endmodule
