// Release 2.1's partition after a reset: the gate ahead of the lanes is open in every cycle in which a gate inside a
// lane is open. The lanes run on the core clock here, since only the gates' enables are compared.
module check_lane_gate_reset
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  part_id,
  input  logic                        xrd_valid,
  input  logic [WORD_BITS-1:0]        xrd_data,
  input  logic                        xbq_valid,
  input  logic [7:0]                  xbq_addr,
  input  logic                        ld_valid,
  input  logic [1:0]                  ld_kind,
  input  logic [2:0]                  ld_bank,
  input  logic [7:0]                  ld_addr,
  input  logic [WORD_BITS-1:0]        ld_data,
  input  logic                        seq_start,
  input  logic                        seq_first,
  input  logic                        seq_last,
  input  logic [10:0]                 seq_base,
  input  logic                        seq_hold,
  input  logic                        seq_readout,
  input  logic [3:0]                  cfg_candidates,
  input  logic [5:0]                  cfg_shift,
  input  logic [CORR_SCAN_CHAINS-1:0] scan_in
);

  mutant_rim_corr u_changed (
    .clk_core(clk), .scan_en(1'b0), .xrq_valid(), .xrq_bank(), .xrq_addr(), .xbd_valid(), .xbd_data(), .pk_valid(),
    .pk_data(), .pk_done(), .scan_out(), .*
  );

  `include "check_reset.svh"

  for (genvar delay = 0; delay < DELAYS_PER_PASS; delay++) begin : g_delay
    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
      always_comb if (reset_done) begin
        if (u_changed.g_delay[delay].g_antenna[antenna].u_lane.u_chip_gate.enable) assert (u_changed.lane_enable);
        if (u_changed.g_delay[delay].g_antenna[antenna].u_lane.u_product_gate.enable) assert (u_changed.lane_enable);
        if (u_changed.g_delay[delay].g_antenna[antenna].u_lane.u_accumulate_gate.enable) assert (u_changed.lane_enable);
        if (u_changed.g_delay[delay].g_antenna[antenna].u_lane.u_hold_gate.enable) assert (u_changed.lane_enable);
      end
    end
  end

endmodule
