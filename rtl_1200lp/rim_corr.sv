// Correlator partition: owns one ring bank and searches its 64 delays for up to eight candidates. Each occasion reads
// the window over the crossbar, one sample a cycle, and correlates it in LANES lanes (one antenna at one delay each)
// against the replica store. The power of each delay and candidate is added into the partial-sum store, and the last
// occasion of an accumulation also keeps each candidate's peak, its delay and the sum for the readout.
module rim_corr
  import rim_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic [2:0]                  part_id,

  // read requests to the crossbar
  output logic                        xrq_valid,
  output logic [2:0]                  xrq_bank,
  output logic [7:0]                  xrq_addr,

  // read data from the crossbar
  input  logic                        xrd_valid,
  input  logic [WORD_BITS-1:0]        xrd_data,

  // bank requests from the crossbar
  input  logic                        xbq_valid,
  input  logic [7:0]                  xbq_addr,

  // bank data to the crossbar
  output logic                        xbd_valid,
  output logic [WORD_BITS-1:0]        xbd_data,

  // load bus
  input  logic                        ld_valid,
  input  logic [1:0]                  ld_kind,
  input  logic [2:0]                  ld_bank,
  input  logic [7:0]                  ld_addr,
  input  logic [WORD_BITS-1:0]        ld_data,

  // sequencer
  input  logic                        seq_start,
  input  logic                        seq_first,
  input  logic                        seq_last,
  input  logic [10:0]                 seq_base,
  input  logic                        seq_hold,
  input  logic                        seq_readout,

  // settings
  input  logic [3:0]                  cfg_candidates,
  input  logic [5:0]                  cfg_shift,

  // results
  output logic                        pk_valid,
  output logic [31:0]                 pk_data,
  output logic                        pk_done,

  // scan
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CORR_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CORR_SCAN_CHAINS-1:0] scan_out

);

  localparam int HOLD_BITS = ACC_BITS;

  // port registers
  logic                     reset_n;
  logic [2:0]               partition;
  logic                     read_valid;
  logic [WORD_BITS-1:0]     read_data;
  logic                     load_valid;
  logic [1:0]               load_kind;
  logic [2:0]               load_bank;
  logic [7:0]               load_address;
  logic [WORD_BITS-1:0]     load_data;
  logic                     start;
  logic                     first;
  logic                     last;
  logic [10:0]              base;
  logic                     hold;
  logic                     readout;
  logic [3:0]               candidates;
  logic [5:0]               shift;

  // schedule
  logic                     replica_read;
  logic [7:0]               replica_address;
  logic [2:0]               replica_candidate;
  logic                     occasion;
  logic                     first_occasion;
  logic                     last_occasion;
  logic                     probe_start;
  logic                     word_stream;
  logic                     word_first;
  logic                     word_last;
  logic                     word_capture;
  logic [1:0]               word_index;

  // lanes
  logic [8:0]               chip_copy [DELAYS_PER_PASS];
  logic [WORD_BITS-1:0]     delay_sample [DELAYS_PER_PASS];
  logic [WORD_BITS-1:0]     newest_word;
  logic                     product_enable;
  logic                     product_first;
  logic                     accumulate_enable;
  logic                     pass_end;
  logic                     hold_shift;
  logic [HOLD_BITS-1:0]     hold_chain [LANES + 1];

  // magnitude and update
  logic                     read_ahead;
  logic [1:0]               read_delay;
  logic                     term_valid;
  logic [PSUM_BITS-1:0]     term;
  logic                     entry_valid;
  logic [CANDIDATES-1:0]    entry_select;
  logic                     entry_first;
  logic [5:0]               entry_delay;
  logic [PSUM_BITS-1:0]     entry_value;

  // search results
  logic [PSUM_BITS-1:0]     peak [CANDIDATES];
  logic [5:0]               peak_delay [CANDIDATES];
  logic [PART_SUM_BITS-1:0] total [CANDIDATES];

  rim_corr_ports u_ports (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .part_id        (part_id),
    .xrd_valid      (xrd_valid),
    .xrd_data       (xrd_data),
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
    .reset_n        (reset_n),
    .partition      (partition),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .load_valid     (load_valid),
    .load_kind      (load_kind),
    .load_bank      (load_bank),
    .load_address   (load_address),
    .load_data      (load_data),
    .start          (start),
    .first          (first),
    .last           (last),
    .base           (base),
    .hold           (hold),
    .readout        (readout),
    .candidates     (candidates),
    .shift          (shift)
  );

  rim_corr_bank u_bank (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .partition    (partition),
    .xbq_valid    (xbq_valid),
    .xbq_addr     (xbq_addr),
    .xbd_valid    (xbd_valid),
    .xbd_data     (xbd_data),
    .load_valid   (load_valid),
    .load_kind    (load_kind),
    .load_bank    (load_bank),
    .load_address (load_address),
    .load_data    (load_data)
  );

  rim_corr_requester u_requester (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .partition         (partition),
    .start             (start),
    .first             (first),
    .last              (last),
    .base              (base),
    .hold              (hold),
    .candidates        (candidates),
    .occasion_done     (pk_done),
    .load_valid        (load_valid),
    .load_kind         (load_kind),
    .load_bank         (load_bank),
    .load_address      (load_address),
    .load_mask         (load_data[7:0]),
    .xrq_valid         (xrq_valid),
    .xrq_bank          (xrq_bank),
    .xrq_addr          (xrq_addr),
    .replica_read      (replica_read),
    .replica_address   (replica_address),
    .replica_candidate (replica_candidate),
    .occasion          (occasion),
    .first_occasion    (first_occasion),
    .last_occasion     (last_occasion),
    .probe_start       (probe_start),
    .word_stream       (word_stream),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_capture      (word_capture),
    .word_index        (word_index)
  );

  rim_corr_replica u_replica (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .occasion       (occasion),
    .read           (replica_read),
    .read_address   (replica_address),
    .read_candidate (replica_candidate),
    .load_valid     (load_valid),
    .load_kind      (load_kind),
    .load_address   (load_address),
    .load_data      (load_data[REPLICA_BITS-1:0]),
    .chip_copy      (chip_copy)
  );

  rim_corr_taps u_taps (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .word_stream       (word_stream),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_capture      (word_capture),
    .word_index        (word_index),
    .delay_sample      (delay_sample),
    .product_enable    (product_enable),
    .product_first     (product_first),
    .accumulate_enable (accumulate_enable),
    .pass_end          (pass_end),
    .newest_word       (newest_word)
  );

  // lane clock
  // Between occasions every gate in the lanes is shut, so one gate ahead of them also stops the tree that feeds them.
  // It opens whenever one of theirs does.
  logic lane_clock;
  logic lane_enable;

  assign lane_enable = occasion || product_enable || accumulate_enable || pass_end || hold_shift || !reset_n;

  rim_clock_gate u_lane_gate (
    .clk         (clk_core),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  // lanes, delay outer and antenna inner along the holding chain
  for (genvar delay = 0; delay < DELAYS_PER_PASS; delay++) begin : g_delay
    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
      localparam int LANE = ANTENNAS * delay + antenna;

      rim_corr_lane u_lane (
        .clk               (lane_clock),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .chip_enable       (occasion),
        .chip_in           (chip_copy[delay]),
        .sample            (delay_sample[delay][2 * SAMPLE_BITS * antenna +: 2 * SAMPLE_BITS]),
        .product_enable    (product_enable),
        .product_first     (product_first),
        .accumulate_enable (accumulate_enable),
        .hold_load         (pass_end),
        .hold_shift        (hold_shift),
        .hold_in           (hold_chain[LANE + 1]),
        .hold_out          (hold_chain[LANE])
      );
    end
  end

  assign hold_chain[LANES] = '0;

  rim_corr_magnitude u_magnitude (
    .clk        (clk_core),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .shift      (shift),
    .pass_end   (pass_end),
    .hold_value (hold_chain[0]),
    .hold_shift (hold_shift),
    .read_ahead (read_ahead),
    .read_delay (read_delay),
    .term_valid (term_valid),
    .term       (term)
  );

  rim_corr_update u_update (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .start           (start),
    .first_occasion  (first_occasion),
    .candidates      (candidates),
    .read_ahead      (read_ahead),
    .read_delay      (read_delay),
    .term_valid      (term_valid),
    .term            (term),
    .entry_valid     (entry_valid),
    .entry_select    (entry_select),
    .entry_first     (entry_first),
    .entry_delay     (entry_delay),
    .entry_value     (entry_value),
    .occasion_done   (pk_done)
  );

  rim_corr_search u_search (
    .clk             (clk_core),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .enable          (last_occasion),
    .entry_valid     (entry_valid),
    .entry_select    (entry_select),
    .entry_first     (entry_first),
    .entry_delay     (entry_delay),
    .entry_value     (entry_value),
    .peak            (peak),
    .peak_delay      (peak_delay),
    .total           (total)
  );

  rim_corr_readout u_readout (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .partition   (partition),
    .candidates  (candidates),
    .readout     (readout),
    .peak        (peak),
    .peak_delay  (peak_delay),
    .total       (total),
    .probe_start (probe_start),
    .read_valid  (read_valid),
    .probe_word  (newest_word),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
