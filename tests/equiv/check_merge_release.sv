// Merge of release 2.1 from reset, with free inputs. Every stage that a result reads ran for its whole depth before,
// so it holds what it would hold had it run in every cycle, and stage B takes only words that stage A loaded on the
// edge before. The product is read at step 6, five stages behind stage B; the peak is read at step 2 and the sum at
// step 4, three stages behind.
module check_merge_release
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PARTITIONS-1:0]       pk_valid,
  input  logic [PARTITIONS-1:0][31:0] pk_data,
  input  logic [3:0]                  candidates,
  input  logic [15:0]                 threshold,
  input  logic                        probe_frame
);

  logic [5:1] pipeline_ran;
  logic       stage_a_ran;

  mutant_rim_merge u_changed (
    .clk(clk), .reset(!rst_n), .scan_en(1'b0), .pk_valid(pk_valid), .pk_data(pk_data), .candidates(candidates),
    .threshold(threshold), .probe_frame(probe_frame), .result_valid(), .result_index(), .result_detect(),
    .result_delay(), .result_peak(), .result_sum(), .echo_valid(), .echo_words()
  );

  `include "check_reset.svh"

  // the gates' enables over the last cycles
  always_ff @(posedge clk) begin
    pipeline_ran <= {pipeline_ran[4:1], u_changed.pipeline_enable};
    stage_a_ran <= u_changed.stage_a_enable;
  end

  always_comb if (reset_done && !u_changed.local_reset) begin
    if (|u_changed.valid_a) assert (stage_a_ran);
    if (u_changed.step[2] || u_changed.step[4]) assert (&pipeline_ran[3:1]);
    if (u_changed.step[6]) assert (&pipeline_ran);
  end

endmodule
