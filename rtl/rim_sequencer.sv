// Window sequencer at the centre of the spine. It watches the samples on the load bus, accepts window-start flags,
// counts each window's 767 samples and starts the window's occasion as soon as its last sample has passed, or as soon
// as the partitions are free again. During an occasion it makes a write slot every 1,024 cycles, and after the last
// occasion of an accumulation it starts the readout. It also holds the detector's enable, probe mode and settings.
module rim_sequencer
  import rim_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // commands
  input  logic                           control_write,
  input  logic                           control_enable,
  input  logic                           control_probe,
  input  logic                           ignored_clear,

  // settings bundle, stable while a command is executed
  input  logic [3:0]                     setting_candidates,
  input  logic [5:0]                     setting_shift,
  input  logic [7:0]                     setting_occasions,
  input  logic [15:0]                    setting_threshold,

  // load bus at the centre
  input  logic                           ld_valid,
  input  logic [1:0]                     ld_kind,
  input  logic [2:0]                     ld_bank,
  input  logic [7:0]                     ld_addr,
  input  logic                           ld_window_start,
  input  logic                           ld_ignored,

  // partitions
  input  logic [PARTITIONS-1:0]          pk_done,
  output logic                           seq_start,
  output logic                           seq_first,
  output logic                           seq_last,
  output logic [10:0]                    seq_base,
  output logic                           seq_hold,
  output logic                           seq_readout,
  output logic [3:0]                     cfg_candidates,
  output logic [5:0]                     cfg_shift,

  // report
  input  logic                           report_done,
  output logic [7:0]                     occasions,
  output logic [15:0]                    threshold,
  output logic [10:0]                    report_base,

  // ring writer
  output logic                           probe_allowed,

  // status
  output logic                           enabled,
  output logic                           busy,
  output logic [7:0]                     occasions_done,
  output logic [7:0]                     ignored,
  output logic [OCCASION_CYCLE_BITS-1:0] occasion_cycles
);

  localparam logic [1:0] WINDOW_IDLE = 2'd0;
  localparam logic [1:0] WINDOW_COLLECTING = 2'd1;
  localparam logic [1:0] WINDOW_WAITING = 2'd2;

  localparam logic [9:0] WINDOW_SAMPLES_AFTER_START = 10'd766;
  localparam logic [4:0] READOUT_CYCLES = 5'd27;

  // The occasion count starts at -2 on the edge that registers seq_start, so at pk_done it equals the partitions' own
  // count from seq_start to pk_done, and the hold lands on every 1,024th edge after the partitions sample seq_start.
  localparam logic [OCCASION_CYCLE_BITS-1:0] COUNT_AT_START = {{(OCCASION_CYCLE_BITS-1){1'b1}}, 1'b0};
  localparam logic [9:0] HOLD_PHASE = 10'd1021;

  logic                           local_reset;
  logic                           settings_clock;
  logic                           window_clock;
  logic                           start_clock;

  logic                           probe_mode;

  logic [1:0]                     window_state;
  logic [9:0]                     window_remaining;
  logic [10:0]                    window_base;
  logic                           window_first;
  logic                           window_last;
  logic                           accumulating;
  logic [7:0]                     windows_taken;

  logic                           running;
  logic                           running_last;
  logic [OCCASION_CYCLE_BITS-1:0] occasion_count;
  logic [4:0]                     readout_count;
  logic                           result_pending;

  logic [PARTITIONS-1:0]          done_centre;
  logic                           report_done_centre;

  logic                           commit;
  logic                           sample;
  logic [10:0]                    sample_index;
  logic                           flag;
  logic                           accept;
  logic [7:0]                     taken_next;
  logic                           last_window;
  logic                           last_sample;
  logic                           partitions_free;
  logic                           start;
  logic                           occasion_done;
  logic                           ignore;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // far inputs
  always_ff @(posedge clk) begin
    if (local_reset) begin
      done_centre <= '0;
      report_done_centre <= 1'b0;
    end else begin
      done_centre <= pk_done;
      report_done_centre <= report_done;
    end
  end

  // enable and probe mode
  always_ff @(posedge clk) begin
    if (local_reset) begin
      enabled <= 1'b0;
      probe_mode <= 1'b0;
    end else if (control_write) begin
      enabled <= control_enable;
      probe_mode <= control_probe;
    end
  end

  // settings commit as one bundle when the detector is enabled
  assign commit = control_write && control_enable && !enabled;

  rim_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (commit || local_reset),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (local_reset) begin
      cfg_candidates <= 4'd8;
      cfg_shift <= 6'd0;
      occasions <= 8'd1;
      threshold <= 16'h0080;
    end else begin
      cfg_candidates <= setting_candidates;
      cfg_shift <= setting_shift;
      occasions <= setting_occasions;
      threshold <= setting_threshold;
    end
  end

  // samples on the load bus
  assign sample = ld_valid && ld_kind == LD_SAMPLE;
  assign sample_index = {ld_addr, ld_bank - ld_addr[5:3]};
  assign flag = sample && ld_window_start;

  // window-start flags
  assign accept = flag && window_state == WINDOW_IDLE && (enabled || accumulating);
  assign taken_next = accumulating ? windows_taken + 8'd1 : 8'd1;
  assign last_window = taken_next == occasions;
  assign ignore = ld_ignored || (flag && !accept);

  // window's last sample, and its occasion start
  assign last_sample = sample && window_state == WINDOW_COLLECTING && window_remaining == 10'd1;
  assign partitions_free = !running && readout_count == 5'd0;
  assign start = partitions_free && (last_sample || window_state == WINDOW_WAITING);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      window_state <= WINDOW_IDLE;
      accumulating <= 1'b0;
      windows_taken <= 8'd0;
    end else if (accept) begin
      window_state <= WINDOW_COLLECTING;
      accumulating <= !last_window;
      windows_taken <= taken_next;
    end else if (start) begin
      window_state <= WINDOW_IDLE;
    end else if (last_sample) begin
      window_state <= WINDOW_WAITING;
    end
  end

  rim_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (accept || (sample && window_state == WINDOW_COLLECTING) || local_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (accept) begin
      window_remaining <= WINDOW_SAMPLES_AFTER_START;
      window_base <= sample_index;
      window_first <= !accumulating;
      window_last <= last_window;
    end else begin
      window_remaining <= window_remaining - 10'd1;
    end
  end

  // occasion
  assign occasion_done = running && &done_centre;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      running <= 1'b0;
      seq_start <= 1'b0;
      seq_hold <= 1'b0;
      occasion_count <= '0;
    end else begin
      seq_start <= start;
      seq_hold <= running && occasion_count[9:0] == HOLD_PHASE;
      if (start) begin
        running <= 1'b1;
        occasion_count <= COUNT_AT_START;
      end else begin
        if (occasion_done) begin
          running <= 1'b0;
        end
        occasion_count <= occasion_count + OCCASION_CYCLE_BITS'(running);
      end
    end
  end

  rim_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start || local_reset),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    seq_first <= window_first;
    seq_last <= window_last;
    seq_base <= window_base;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      running_last <= 1'b0;
    end else if (start) begin
      running_last <= window_last;
    end
  end

  // readout after the last occasion, until the report is in the buffer or dropped
  always_ff @(posedge clk) begin
    if (local_reset) begin
      seq_readout <= 1'b0;
      readout_count <= 5'd0;
      result_pending <= 1'b0;
      report_base <= 11'd0;
    end else begin
      seq_readout <= occasion_done && running_last;
      if (occasion_done && running_last) begin
        readout_count <= READOUT_CYCLES;
        result_pending <= 1'b1;
        report_base <= seq_base;
      end else begin
        if (readout_count != 5'd0) begin
          readout_count <= readout_count - 5'd1;
        end
        if (report_done_centre) begin
          result_pending <= 1'b0;
        end
      end
    end
  end

  // occasion figures
  always_ff @(posedge clk) begin
    if (local_reset) begin
      occasion_cycles <= '0;
      occasions_done <= 8'd0;
    end else if (occasion_done) begin
      occasion_cycles <= occasion_count;
      occasions_done <= occasions_done + 8'd1;
    end else if (report_done_centre) begin
      occasions_done <= 8'd0;
    end
  end

  // ignored flags and probe beats, saturating
  always_ff @(posedge clk) begin
    if (local_reset) begin
      ignored <= 8'd0;
    end else if (ignored_clear) begin
      ignored <= {7'd0, ignore};
    end else if (ignore && ignored != 8'hff) begin
      ignored <= ignored + 8'd1;
    end
  end

  // detector state
  assign busy = accumulating || window_state != WINDOW_IDLE || running || result_pending;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      probe_allowed <= 1'b0;
    end else begin
      probe_allowed <= probe_mode && !enabled && !busy;
    end
  end

endmodule
