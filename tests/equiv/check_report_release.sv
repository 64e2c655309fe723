// Report of release 2.1 in two copies from reset, with free inputs. The merge's words reach both copies alike only
// with their valid flags and outside the report's reset, and every output must stay equal, the stream's data whenever
// it is valid.
module check_report_release
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        result_valid,
  input  logic                        result_detect,
  input  logic [8:0]                  result_delay,
  input  logic [31:0]                 result_peak,
  input  logic [TOTAL_SUM_BITS-1:0]   result_sum,
  input  logic                        echo_valid,
  input  logic [PARTITIONS-1:0][31:0] echo_words,
  input  logic                        other_result_detect,
  input  logic [8:0]                  other_result_delay,
  input  logic [31:0]                 other_result_peak,
  input  logic [TOTAL_SUM_BITS-1:0]   other_result_sum,
  input  logic [PARTITIONS-1:0][31:0] other_echo_words,
  input  logic                        ld_valid,
  input  logic [1:0]                  ld_kind,
  input  logic [2:0]                  ld_bank,
  input  logic [PARTITIONS-1:0]       ld_mask,
  input  logic [3:0]                  candidates,
  input  logic [7:0]                  occasions,
  input  logic [7:0]                  tag,
  input  logic [10:0]                 report_base,
  input  logic                        overflow_clear,
  input  logic                        m_axis_tready
);

  typedef struct packed {
    logic        probe_frame;
    logic        overflow;
    logic        report_done;
    logic        probe_done;
    logic        tlast;
    logic        tvalid;
  } flags_t;

  flags_t                      first;
  flags_t                      second;
  logic [63:0]                 first_data;
  logic [63:0]                 second_data;

  logic                        report_reset;
  logic [2:0]                  result_index;
  logic                        result_taken;
  logic                        echo_taken;

  // the merge's index, cleared by the same core reset
  always_ff @(posedge clk) begin
    report_reset <= !rst_n;
    if (report_reset) begin
      result_index <= 3'd0;
    end else if (result_valid) begin
      result_index <= result_index + 3'd1;
    end
  end

  // second copy's view of the merge
  assign result_taken = result_valid && !report_reset;
  assign echo_taken = echo_valid && !report_reset;

  rim_report u_first (
    .clk(clk), .reset(!rst_n), .scan_en(scan_en), .result_valid(result_valid), .result_index(result_index),
    .result_detect(result_detect), .result_delay(result_delay), .result_peak(result_peak), .result_sum(result_sum),
    .echo_valid(echo_valid), .echo_words(echo_words), .probe_frame(first.probe_frame), .ld_valid(ld_valid),
    .ld_kind(ld_kind), .ld_bank(ld_bank), .ld_mask(ld_mask), .candidates(candidates), .occasions(occasions),
    .tag(tag), .report_base(report_base), .overflow_clear(overflow_clear), .overflow(first.overflow),
    .report_done(first.report_done), .probe_done(first.probe_done), .m_axis_tdata(first_data),
    .m_axis_tlast(first.tlast), .m_axis_tvalid(first.tvalid), .m_axis_tready(m_axis_tready)
  );

  rim_report u_second (
    .clk(clk), .reset(!rst_n), .scan_en(scan_en), .result_valid(result_valid), .result_index(result_index),
    .result_detect(result_taken ? result_detect : other_result_detect),
    .result_delay(result_taken ? result_delay : other_result_delay),
    .result_peak(result_taken ? result_peak : other_result_peak),
    .result_sum(result_taken ? result_sum : other_result_sum), .echo_valid(echo_valid),
    .echo_words(echo_taken ? echo_words : other_echo_words), .probe_frame(second.probe_frame), .ld_valid(ld_valid),
    .ld_kind(ld_kind), .ld_bank(ld_bank), .ld_mask(ld_mask), .candidates(candidates), .occasions(occasions),
    .tag(tag), .report_base(report_base), .overflow_clear(overflow_clear), .overflow(second.overflow),
    .report_done(second.report_done), .probe_done(second.probe_done), .m_axis_tdata(second_data),
    .m_axis_tlast(second.tlast), .m_axis_tvalid(second.tvalid), .m_axis_tready(m_axis_tready)
  );

  `include "check_reset.svh"

  always_comb if (reset_done) assume (!scan_en);

  // The merge forms echo_valid with the report's probe_frame. Results never meet a probe frame, because the top sends
  // probes only while the detector is disabled and idle.
  always_comb begin
    assume (!echo_valid || first.probe_frame);
    assume (!(result_valid && first.probe_frame));
  end

  always_comb if (reset_done) assert (first == second);
  always_comb if (reset_done && first.tvalid) assert (first_data == second_data);

  // Invariants for the induction. A part of a slot is fresh once written from a valid word after the last reset, and
  // an echo shifts that mark along with the words. The shadow follows the first copy, whose control the second shares.
  // The fault runs clear INDUCTION, so that their counterexample is a difference at the ports.
  localparam bit INDUCTION = 1'b1;

  logic [PARTITIONS-1:0] fresh_high;
  logic [PARTITIONS-1:0] fresh_upper;
  logic [PARTITIONS-1:0] fresh_lower;
  logic [PARTITIONS-1:0] fresh_flag;
  logic [2:0]            echoes;
  logic                  buffer_fresh;
  logic [PARTITIONS-1:0] slot_fresh;

  assign slot_fresh = fresh_high & fresh_upper & fresh_lower & fresh_flag;

  always_ff @(posedge clk) begin
    if (report_reset) begin
      echoes <= 3'd0;
    end else if (echo_valid && !echoes[2]) begin
      echoes <= echoes + 3'd1;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fresh
    logic written;

    assign written = (result_valid && result_index == 3'(p)) || echo_valid;

    always_ff @(posedge clk) begin
      if (report_reset) begin
        {fresh_high[p], fresh_upper[p], fresh_lower[p], fresh_flag[p]} <= '0;
      end else if (written && first.probe_frame) begin
        {fresh_high[p], fresh_upper[p], fresh_lower[p], fresh_flag[p]} <=
          {echo_valid, fresh_high[p], fresh_upper[p], fresh_lower[p]};
      end else if (written) begin
        {fresh_high[p], fresh_upper[p], fresh_lower[p], fresh_flag[p]} <= {4{result_valid && result_index == 3'(p)}};
      end
    end

    always_comb if (reset_done && INDUCTION) begin
      if (fresh_high[p]) assert (u_first.g_slot[p].staging_high == u_second.g_slot[p].staging_high);
      if (fresh_upper[p]) assert (u_first.g_slot[p].staging_low[63:32] == u_second.g_slot[p].staging_low[63:32]);
      if (fresh_lower[p]) assert (u_first.g_slot[p].staging_low[31:0] == u_second.g_slot[p].staging_low[31:0]);
      if (fresh_flag[p]) begin
        assert (u_first.g_slot[p].staging_flag == u_second.g_slot[p].staging_flag);
        assert (u_first.g_slot[p].staging_mid == u_second.g_slot[p].staging_mid);
      end
      if (buffer_fresh) begin
        assert (u_first.g_slot[p].buffer_flag == u_second.g_slot[p].buffer_flag);
        assert (u_first.g_slot[p].buffer_mid == u_second.g_slot[p].buffer_mid);
        assert (u_first.g_slot[p].buffer_high == u_second.g_slot[p].buffer_high);
        assert (u_first.g_slot[p].buffer_low == u_second.g_slot[p].buffer_low);
      end
      if (p < result_index) assert (slot_fresh[p]);
      if (echoes >= 3'd1) assert (fresh_high[p]);
      if (echoes >= 3'd2) assert (fresh_upper[p]);
      if (echoes >= 3'd3) assert (fresh_lower[p]);
      if (echoes >= 3'd4) assert (fresh_flag[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (report_reset) begin
      buffer_fresh <= 1'b0;
    end else if (u_first.transfer) begin
      buffer_fresh <= &slot_fresh;
    end
  end

  // control that the merge of alike registers leaves in both copies
  always_comb if (reset_done && INDUCTION) begin
    assert ({u_first.beat_phase, u_first.buffer_base, u_first.buffer_count, u_first.buffer_occasions,
             u_first.buffer_probe, u_first.buffer_sequence, u_first.buffer_tag, u_first.busy, u_first.echo_count,
             u_first.has_beats, u_first.output_final, u_first.remaining, u_first.sequence_number, u_first.slot_index,
             u_first.staging_full, u_first.staging_probe}
            == {u_second.beat_phase, u_second.buffer_base, u_second.buffer_count, u_second.buffer_occasions,
                u_second.buffer_probe, u_second.buffer_sequence, u_second.buffer_tag, u_second.busy,
                u_second.echo_count, u_second.has_beats, u_second.output_final, u_second.remaining,
                u_second.sequence_number, u_second.slot_index, u_second.staging_full, u_second.staging_probe});
    if (echoes < 3'd4) assert (u_first.echo_count == echoes[1:0]);
    if (u_first.staging_full) assert (&slot_fresh);
    if (u_first.has_beats) assert (buffer_fresh);
  end

endmodule
