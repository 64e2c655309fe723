// Hinsdale-RIM block top: crossbar, sequencer, ring writer, merge, report and registers around eight partitions.
module rim_top
  import rim_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    pclk,
  input  logic                    rst_core_n,
  input  logic                    preset_n,

  // samples
  input  logic [WORD_BITS-1:0]    s_axis_tdata,
  input  logic [1:0]              s_axis_tuser,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  // reports
  output logic [63:0]             m_axis_tdata,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,

  // registers
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // scan
  input  logic                    scan_en,
  input  logic [TOP_SCAN_IN-1:0]  scan_in,
  output logic [TOP_SCAN_OUT-1:0] scan_out
);

  localparam int STATUS_BITS = OCCASION_CYCLE_BITS + 21;

  // resets
  logic                                  core_reset;
  logic                                  corr_rst_n;
  logic                                  pclk_reset;
  logic                                  core_ready;

  // registers and crossings
  logic [3:0]                            setting_candidates;
  logic [5:0]                            setting_shift;
  logic [7:0]                            setting_occasions;
  logic [15:0]                           setting_threshold;
  logic [7:0]                            setting_tag;
  logic [1:0]                            command_kind;
  logic [31:0]                           command_data;
  logic [7:0]                            command_index;
  logic [31:0]                           replica_low;
  logic                                  command_request;
  logic                                  command_done;
  logic                                  command_aborted;
  logic                                  command_epoch;
  logic                                  command_acknowledge;
  logic                                  busy_at_acknowledge;
  logic                                  control_write;
  logic                                  overflow_clear;
  logic                                  conflict_clear;
  logic                                  ignored_clear;
  logic                                  replica_request;
  logic                                  replica_done;
  logic [STATUS_BITS-1:0]                status;
  logic [STATUS_BITS-1:0]                snapshot;
  logic                                  snapshot_valid;

  // load bus
  logic                                  ld_valid;
  logic [1:0]                            ld_kind;
  logic [2:0]                            ld_bank;
  logic [7:0]                            ld_addr;
  logic [WORD_BITS-1:0]                  ld_data;
  logic                                  ld_window_start;
  logic                                  ld_ignored;

  // sequencer
  logic                                  seq_start;
  logic                                  seq_first;
  logic                                  seq_last;
  logic [10:0]                           seq_base;
  logic                                  seq_hold;
  logic                                  seq_readout;
  logic [3:0]                            cfg_candidates;
  logic [5:0]                            cfg_shift;
  logic [7:0]                            occasions;
  logic [15:0]                           threshold;
  logic [7:0]                            tag;
  logic [10:0]                           report_base;
  logic                                  probe_allowed;
  logic                                  enabled;
  logic                                  busy;
  logic [7:0]                            occasions_done;
  logic [7:0]                            ignored;
  logic [OCCASION_CYCLE_BITS-1:0]        occasion_cycles;

  // crossbar
  logic                                  conflict;

  // merge and report
  logic                                  probe_frame;
  logic                                  result_valid;
  logic [2:0]                            result_index;
  logic                                  result_detect;
  logic [8:0]                            result_delay;
  logic [31:0]                           result_peak;
  logic [TOTAL_SUM_BITS-1:0]             result_sum;
  logic                                  echo_valid;
  logic [PARTITIONS-1:0][31:0]           echo_words;
  logic                                  overflow;
  logic                                  report_done;
  logic                                  probe_done;

  // partition ports
  logic [PARTITIONS-1:0]                 xrq_valid;
  logic [PARTITIONS-1:0][2:0]            xrq_bank;
  logic [PARTITIONS-1:0][7:0]            xrq_addr;
  logic [PARTITIONS-1:0]                 xrd_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0]  xrd_data;
  logic [PARTITIONS-1:0]                 xbq_valid;
  logic [PARTITIONS-1:0][7:0]            xbq_addr;
  logic [PARTITIONS-1:0]                 xbd_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0]  xbd_data;
  logic [PARTITIONS-1:0]                 pk_valid;
  logic [PARTITIONS-1:0][31:0]           pk_data;
  logic [PARTITIONS-1:0]                 pk_done;

  // Address bits 1:0 are ignored, and the top's own scan inputs get their loads when the chains are stitched.
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]                            ignored_address;
  logic [TOP_SCAN_IN-1:CORR_SCAN_CHAINS] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign ignored_address = apb_paddr[1:0];
  assign top_scan_in = scan_in[TOP_SCAN_IN-1:CORR_SCAN_CHAINS];

  // resets
  rim_reset_sync u_reset_sync (
    .clk_core     (clk_core),
    .pclk         (pclk),
    .rst_core_n   (rst_core_n),
    .preset_n     (preset_n),
    .core_reset   (core_reset),
    .corr_rst_n   (corr_rst_n),
    .pclk_reset   (pclk_reset),
    .core_ready   (core_ready)
  );

  // registers, centre of the south side
  rim_regs u_regs (
    .pclk                   (pclk),
    .reset                  (pclk_reset),
    .scan_en                (scan_en),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr[11:2]),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .core_ready             (core_ready),
    .candidates             (setting_candidates),
    .scale                  (setting_shift),
    .occasions              (setting_occasions),
    .threshold              (setting_threshold),
    .carrier                (setting_tag),
    .command_kind           (command_kind),
    .command_data           (command_data),
    .command_index          (command_index),
    .replica_low            (replica_low),
    .command_request        (command_request),
    .command_done           (command_done),
    .command_aborted        (command_aborted),
    .command_epoch          (command_epoch),
    .busy_at_acknowledge    (busy_at_acknowledge),
    .status_valid           (snapshot_valid),
    .status_epoch           (snapshot[STATUS_BITS-1]),
    .status_occasion_cycles (snapshot[STATUS_BITS-2:20]),
    .status_ignored         (snapshot[19:12]),
    .status_occasions_done  (snapshot[11:4]),
    .status_conflict        (snapshot[3]),
    .status_overflow        (snapshot[2]),
    .status_busy            (snapshot[1]),
    .status_enabled         (snapshot[0])
  );

  rim_handshake_command u_command (
    .pclk                (pclk),
    .pclk_reset          (pclk_reset),
    .core_ready          (core_ready),
    .request             (command_request),
    .done                (command_done),
    .aborted             (command_aborted),
    .epoch               (command_epoch),
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .kind                (command_kind),
    .clear_bits          ({command_data[16], command_data[4], command_data[3]}),
    .busy                (busy),
    .replica_done        (replica_done),
    .control_write       (control_write),
    .overflow_clear      (overflow_clear),
    .conflict_clear      (conflict_clear),
    .ignored_clear       (ignored_clear),
    .replica_request     (replica_request),
    .acknowledge         (command_acknowledge),
    .busy_at_acknowledge (busy_at_acknowledge)
  );

  assign status = {command_acknowledge, occasion_cycles, ignored, occasions_done, conflict, overflow, busy, enabled};

  rim_handshake_status #(
    .WIDTH (STATUS_BITS)
  ) u_status (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .status         (status),
    .snapshot       (snapshot),
    .pclk           (pclk),
    .pclk_reset     (pclk_reset),
    .snapshot_valid (snapshot_valid)
  );

  // west end
  rim_ring_writer u_ring_writer (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .probe_allowed   (probe_allowed),
    .bank_busy       (xbq_valid),
    .probe_done      (probe_done),
    .replica_request (replica_request),
    .replica_index   (command_index),
    .replica_word    ({command_data, replica_low}),
    .replica_done    (replica_done),
    .ld_valid        (ld_valid),
    .ld_kind         (ld_kind),
    .ld_bank         (ld_bank),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data),
    .ld_window_start (ld_window_start),
    .ld_ignored      (ld_ignored)
  );

  // centre
  rim_xbar u_xbar (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .request_valid   (xrq_valid),
    .request_bank    (xrq_bank),
    .request_addr    (xrq_addr),
    .bank_valid      (xbq_valid),
    .bank_addr       (xbq_addr),
    .bank_data_valid (xbd_valid),
    .bank_data       (xbd_data),
    .read_valid      (xrd_valid),
    .read_data       (xrd_data),
    .conflict_clear  (conflict_clear),
    .conflict        (conflict)
  );

  rim_sequencer u_sequencer (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .control_write      (control_write),
    .control_enable     (command_data[0]),
    .control_probe      (command_data[1]),
    .ignored_clear      (ignored_clear),
    .setting_candidates (setting_candidates),
    .setting_shift      (setting_shift),
    .setting_occasions  (setting_occasions),
    .setting_threshold  (setting_threshold),
    .setting_tag        (setting_tag),
    .ld_valid           (ld_valid),
    .ld_kind            (ld_kind),
    .ld_bank            (ld_bank),
    .ld_addr            (ld_addr),
    .ld_window_start    (ld_window_start),
    .ld_ignored         (ld_ignored),
    .pk_done            (pk_done),
    .seq_start          (seq_start),
    .seq_first          (seq_first),
    .seq_last           (seq_last),
    .seq_base           (seq_base),
    .seq_hold           (seq_hold),
    .seq_readout        (seq_readout),
    .cfg_candidates     (cfg_candidates),
    .cfg_shift          (cfg_shift),
    .report_done        (report_done),
    .occasions          (occasions),
    .threshold          (threshold),
    .tag                (tag),
    .report_base        (report_base),
    .probe_allowed      (probe_allowed),
    .enabled            (enabled),
    .busy               (busy),
    .occasions_done     (occasions_done),
    .ignored            (ignored),
    .occasion_cycles    (occasion_cycles)
  );

  // east end
  rim_merge u_merge (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .candidates    (cfg_candidates),
    .threshold     (threshold),
    .probe_frame   (probe_frame),
    .result_valid  (result_valid),
    .result_index  (result_index),
    .result_detect (result_detect),
    .result_delay  (result_delay),
    .result_peak   (result_peak),
    .result_sum    (result_sum),
    .echo_valid    (echo_valid),
    .echo_words    (echo_words)
  );

  rim_report u_report (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_index   (result_index),
    .result_detect  (result_detect),
    .result_delay   (result_delay),
    .result_peak    (result_peak),
    .result_sum     (result_sum),
    .echo_valid     (echo_valid),
    .echo_words     (echo_words),
    .probe_frame    (probe_frame),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_mask        (ld_data[PARTITIONS-1:0]),
    .candidates     (cfg_candidates),
    .occasions      (occasions),
    .tag            (tag),
    .report_base    (report_base),
    .overflow_clear (overflow_clear),
    .overflow       (overflow),
    .report_done    (report_done),
    .probe_done     (probe_done),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  // partitions, north row 0 to 3 and south row 4 to 7
  rim_corr u_corr0 (
    .clk_core       (clk_core),
    .rst_n          (corr_rst_n),
    .part_id        (3'd0),
    .xrq_valid      (xrq_valid[0]),
    .xrq_bank       (xrq_bank[0]),
    .xrq_addr       (xrq_addr[0]),
    .xrd_valid      (xrd_valid[0]),
    .xrd_data       (xrd_data[0]),
    .xbq_valid      (xbq_valid[0]),
    .xbq_addr       (xbq_addr[0]),
    .xbd_valid      (xbd_valid[0]),
    .xbd_data       (xbd_data[0]),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seq_start      (seq_start),
    .seq_first      (seq_first),
    .seq_last       (seq_last),
    .seq_base       (seq_base),
    .seq_hold       (seq_hold),
    .seq_readout    (seq_readout),
    .cfg_candidates (cfg_candidates),
    .cfg_shift      (cfg_shift),
    .pk_valid       (pk_valid[0]),
    .pk_data        (pk_data[0]),
    .pk_done        (pk_done[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CORR_SCAN_CHAINS-1:0]),
    .scan_out       (scan_out[0*CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  rim_corr u_corr1 (
    .clk_core       (clk_core),
    .rst_n          (corr_rst_n),
    .part_id        (3'd1),
    .xrq_valid      (xrq_valid[1]),
    .xrq_bank       (xrq_bank[1]),
    .xrq_addr       (xrq_addr[1]),
    .xrd_valid      (xrd_valid[1]),
    .xrd_data       (xrd_data[1]),
    .xbq_valid      (xbq_valid[1]),
    .xbq_addr       (xbq_addr[1]),
    .xbd_valid      (xbd_valid[1]),
    .xbd_data       (xbd_data[1]),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seq_start      (seq_start),
    .seq_first      (seq_first),
    .seq_last       (seq_last),
    .seq_base       (seq_base),
    .seq_hold       (seq_hold),
    .seq_readout    (seq_readout),
    .cfg_candidates (cfg_candidates),
    .cfg_shift      (cfg_shift),
    .pk_valid       (pk_valid[1]),
    .pk_data        (pk_data[1]),
    .pk_done        (pk_done[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CORR_SCAN_CHAINS-1:0]),
    .scan_out       (scan_out[1*CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  rim_corr u_corr2 (
    .clk_core       (clk_core),
    .rst_n          (corr_rst_n),
    .part_id        (3'd2),
    .xrq_valid      (xrq_valid[2]),
    .xrq_bank       (xrq_bank[2]),
    .xrq_addr       (xrq_addr[2]),
    .xrd_valid      (xrd_valid[2]),
    .xrd_data       (xrd_data[2]),
    .xbq_valid      (xbq_valid[2]),
    .xbq_addr       (xbq_addr[2]),
    .xbd_valid      (xbd_valid[2]),
    .xbd_data       (xbd_data[2]),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seq_start      (seq_start),
    .seq_first      (seq_first),
    .seq_last       (seq_last),
    .seq_base       (seq_base),
    .seq_hold       (seq_hold),
    .seq_readout    (seq_readout),
    .cfg_candidates (cfg_candidates),
    .cfg_shift      (cfg_shift),
    .pk_valid       (pk_valid[2]),
    .pk_data        (pk_data[2]),
    .pk_done        (pk_done[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CORR_SCAN_CHAINS-1:0]),
    .scan_out       (scan_out[2*CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  rim_corr u_corr3 (
    .clk_core       (clk_core),
    .rst_n          (corr_rst_n),
    .part_id        (3'd3),
    .xrq_valid      (xrq_valid[3]),
    .xrq_bank       (xrq_bank[3]),
    .xrq_addr       (xrq_addr[3]),
    .xrd_valid      (xrd_valid[3]),
    .xrd_data       (xrd_data[3]),
    .xbq_valid      (xbq_valid[3]),
    .xbq_addr       (xbq_addr[3]),
    .xbd_valid      (xbd_valid[3]),
    .xbd_data       (xbd_data[3]),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seq_start      (seq_start),
    .seq_first      (seq_first),
    .seq_last       (seq_last),
    .seq_base       (seq_base),
    .seq_hold       (seq_hold),
    .seq_readout    (seq_readout),
    .cfg_candidates (cfg_candidates),
    .cfg_shift      (cfg_shift),
    .pk_valid       (pk_valid[3]),
    .pk_data        (pk_data[3]),
    .pk_done        (pk_done[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CORR_SCAN_CHAINS-1:0]),
    .scan_out       (scan_out[3*CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  rim_corr u_corr4 (
    .clk_core       (clk_core),
    .rst_n          (corr_rst_n),
    .part_id        (3'd4),
    .xrq_valid      (xrq_valid[4]),
    .xrq_bank       (xrq_bank[4]),
    .xrq_addr       (xrq_addr[4]),
    .xrd_valid      (xrd_valid[4]),
    .xrd_data       (xrd_data[4]),
    .xbq_valid      (xbq_valid[4]),
    .xbq_addr       (xbq_addr[4]),
    .xbd_valid      (xbd_valid[4]),
    .xbd_data       (xbd_data[4]),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seq_start      (seq_start),
    .seq_first      (seq_first),
    .seq_last       (seq_last),
    .seq_base       (seq_base),
    .seq_hold       (seq_hold),
    .seq_readout    (seq_readout),
    .cfg_candidates (cfg_candidates),
    .cfg_shift      (cfg_shift),
    .pk_valid       (pk_valid[4]),
    .pk_data        (pk_data[4]),
    .pk_done        (pk_done[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CORR_SCAN_CHAINS-1:0]),
    .scan_out       (scan_out[4*CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  rim_corr u_corr5 (
    .clk_core       (clk_core),
    .rst_n          (corr_rst_n),
    .part_id        (3'd5),
    .xrq_valid      (xrq_valid[5]),
    .xrq_bank       (xrq_bank[5]),
    .xrq_addr       (xrq_addr[5]),
    .xrd_valid      (xrd_valid[5]),
    .xrd_data       (xrd_data[5]),
    .xbq_valid      (xbq_valid[5]),
    .xbq_addr       (xbq_addr[5]),
    .xbd_valid      (xbd_valid[5]),
    .xbd_data       (xbd_data[5]),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seq_start      (seq_start),
    .seq_first      (seq_first),
    .seq_last       (seq_last),
    .seq_base       (seq_base),
    .seq_hold       (seq_hold),
    .seq_readout    (seq_readout),
    .cfg_candidates (cfg_candidates),
    .cfg_shift      (cfg_shift),
    .pk_valid       (pk_valid[5]),
    .pk_data        (pk_data[5]),
    .pk_done        (pk_done[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CORR_SCAN_CHAINS-1:0]),
    .scan_out       (scan_out[5*CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  rim_corr u_corr6 (
    .clk_core       (clk_core),
    .rst_n          (corr_rst_n),
    .part_id        (3'd6),
    .xrq_valid      (xrq_valid[6]),
    .xrq_bank       (xrq_bank[6]),
    .xrq_addr       (xrq_addr[6]),
    .xrd_valid      (xrd_valid[6]),
    .xrd_data       (xrd_data[6]),
    .xbq_valid      (xbq_valid[6]),
    .xbq_addr       (xbq_addr[6]),
    .xbd_valid      (xbd_valid[6]),
    .xbd_data       (xbd_data[6]),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seq_start      (seq_start),
    .seq_first      (seq_first),
    .seq_last       (seq_last),
    .seq_base       (seq_base),
    .seq_hold       (seq_hold),
    .seq_readout    (seq_readout),
    .cfg_candidates (cfg_candidates),
    .cfg_shift      (cfg_shift),
    .pk_valid       (pk_valid[6]),
    .pk_data        (pk_data[6]),
    .pk_done        (pk_done[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CORR_SCAN_CHAINS-1:0]),
    .scan_out       (scan_out[6*CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  rim_corr u_corr7 (
    .clk_core       (clk_core),
    .rst_n          (corr_rst_n),
    .part_id        (3'd7),
    .xrq_valid      (xrq_valid[7]),
    .xrq_bank       (xrq_bank[7]),
    .xrq_addr       (xrq_addr[7]),
    .xrd_valid      (xrd_valid[7]),
    .xrd_data       (xrd_data[7]),
    .xbq_valid      (xbq_valid[7]),
    .xbq_addr       (xbq_addr[7]),
    .xbd_valid      (xbd_valid[7]),
    .xbd_data       (xbd_data[7]),
    .ld_valid       (ld_valid),
    .ld_kind        (ld_kind),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seq_start      (seq_start),
    .seq_first      (seq_first),
    .seq_last       (seq_last),
    .seq_base       (seq_base),
    .seq_hold       (seq_hold),
    .seq_readout    (seq_readout),
    .cfg_candidates (cfg_candidates),
    .cfg_shift      (cfg_shift),
    .pk_valid       (pk_valid[7]),
    .pk_data        (pk_data[7]),
    .pk_done        (pk_done[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CORR_SCAN_CHAINS-1:0]),
    .scan_out       (scan_out[7*CORR_SCAN_CHAINS +: CORR_SCAN_CHAINS])
  );

  // the top's own chains are stitched at layout
  assign scan_out[TOP_SCAN_OUT-1:PARTITIONS*CORR_SCAN_CHAINS] = '0;

endmodule
