// APB registers in pclk. Every input is registered first and the outputs come from registers, so an access completes
// one cycle into its access phase, or when the clk_core handshake answers for CONTROL, CLEAR and REPLICA_HI. The
// detector's enabled and busy state comes from the status copy, which the acknowledge of a command brings up to date
// before any later snapshot is taken, so settings and replica writes are never let through while the core is busy.
module rim_regs
  import rim_pkg::*;
(
  input  logic                           pclk,
  input  logic                           reset,
  input  logic                           scan_en,

  // APB
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:2]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,

  // core confirmed out of reset
  input  logic                           core_ready,

  // settings bundle
  output logic [3:0]                     candidates,
  output logic [5:0]                     scale,
  output logic [7:0]                     occasions,
  output logic [15:0]                    threshold,
  output logic [7:0]                     carrier,

  // command bundle and handshake
  output logic [1:0]                     command_kind,
  output logic [31:0]                    command_data,
  output logic [7:0]                     command_index,
  output logic [31:0]                    replica_low,
  output logic                           command_request,
  input  logic                           command_done,
  input  logic                           command_aborted,
  input  logic                           command_epoch,
  input  logic                           busy_at_acknowledge,

  // status copy
  input  logic                           status_valid,
  input  logic                           status_epoch,
  input  logic                           status_enabled,
  input  logic                           status_busy,
  input  logic                           status_overflow,
  input  logic                           status_conflict,
  input  logic [7:0]                     status_occasions_done,
  input  logic [7:0]                     status_ignored,
  input  logic [OCCASION_CYCLE_BITS-1:0] status_occasion_cycles
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_LOAD = 2'd1;
  localparam logic [1:0] ACCESS_WAIT = 2'd2;

  localparam logic [8:0] WORD_ID = 9'd0;
  localparam logic [8:0] WORD_CAPABILITY = 9'd1;
  localparam logic [8:0] WORD_CONTROL = 9'd2;
  localparam logic [8:0] WORD_STATUS = 9'd3;
  localparam logic [8:0] WORD_CLEAR = 9'd4;
  localparam logic [8:0] WORD_CANDIDATES = 9'd5;
  localparam logic [8:0] WORD_SCALE = 9'd6;
  localparam logic [8:0] WORD_OCCASIONS = 9'd7;
  localparam logic [8:0] WORD_THRESHOLD = 9'd8;
  localparam logic [8:0] WORD_OCCASION_CYCLES = 9'd9;
  localparam logic [8:0] WORD_CARRIER = 9'd10;

  localparam logic [31:0] ID_VALUE = 32'h5249_4D02;

  logic                           port_select;
  logic                           port_enable;
  logic                           port_write;
  logic [11:2]                    port_address;
  logic [31:0]                    port_data;

  logic [1:0]                     state;
  logic                           after_complete;

  logic                           control_enable;
  logic                           control_probe;

  logic                           copy_enabled;
  logic                           copy_busy;
  logic                           copy_overflow;
  logic                           copy_conflict;
  logic [7:0]                     copy_occasions_done;
  logic [7:0]                     copy_ignored;
  logic [OCCASION_CYCLE_BITS-1:0] copy_occasion_cycles;

  logic                           candidates_clock;
  logic                           scale_clock;
  logic                           occasions_clock;
  logic                           threshold_clock;
  logic                           carrier_clock;
  logic                           low_clock;
  logic                           command_clock;
  logic                           read_clock;

  logic                           start;
  logic                           replica_space;
  logic                           replica_high;
  logic [8:0]                     word;
  logic                           at_id;
  logic                           at_capability;
  logic                           at_control;
  logic                           at_status;
  logic                           at_clear;
  logic                           at_candidates;
  logic                           at_scale;
  logic                           at_occasions;
  logic                           at_threshold;
  logic                           at_occasion_cycles;
  logic                           at_carrier;
  logic                           readable;
  logic                           detector_active;
  logic                           control_refused;
  logic                           write_refused;
  logic                           refused;
  logic                           command;
  logic                           respond;
  logic [31:0]                    read_value;

  // port registers
  always_ff @(posedge pclk) begin
    port_select <= apb_psel;
    port_enable <= apb_penable;
    port_write <= apb_pwrite;
    port_address <= apb_paddr;
    port_data <= apb_pwdata;
  end

  // A transfer starts with its first sample: the setup phase, or an access phase whose setup fell into the reset. The
  // access-phase sample taken as a transfer completes belongs to that transfer.
  assign start = state == ACCESS_IDLE && port_select && !apb_pready && !(after_complete && port_enable);

  // address decode
  assign replica_space = port_address[11];
  assign replica_high = port_address[2];
  assign word = port_address[10:2];
  assign at_id = !replica_space && word == WORD_ID;
  assign at_capability = !replica_space && word == WORD_CAPABILITY;
  assign at_control = !replica_space && word == WORD_CONTROL;
  assign at_status = !replica_space && word == WORD_STATUS;
  assign at_clear = !replica_space && word == WORD_CLEAR;
  assign at_candidates = !replica_space && word == WORD_CANDIDATES;
  assign at_scale = !replica_space && word == WORD_SCALE;
  assign at_occasions = !replica_space && word == WORD_OCCASIONS;
  assign at_threshold = !replica_space && word == WORD_THRESHOLD;
  assign at_occasion_cycles = !replica_space && word == WORD_OCCASION_CYCLES;
  assign at_carrier = !replica_space && word == WORD_CARRIER;

  assign readable = at_id || at_capability || at_control || at_status || at_candidates || at_scale || at_occasions
                    || at_threshold || at_occasion_cycles || at_carrier;

  // refusals
  assign detector_active = control_enable || copy_busy;

  assign control_refused = !core_ready
                           || (port_data[0] && port_data[1])
                           || (port_data[0] && !control_enable && copy_busy)
                           || (port_data[1] != control_probe && detector_active);

  always_comb begin
    if (replica_space) begin
      write_refused = detector_active || (replica_high && !core_ready);
    end else if (at_control) begin
      write_refused = control_refused;
    end else if (at_clear) begin
      write_refused = !core_ready;
    end else if (at_candidates) begin
      write_refused = detector_active || port_data[3:0] == 4'd0 || port_data[3:0] > 4'd8;
    end else if (at_scale || at_threshold || at_carrier) begin
      write_refused = detector_active;
    end else if (at_occasions) begin
      write_refused = detector_active || port_data[7:0] == 8'd0;
    end else begin
      write_refused = 1'b1;
    end
  end

  assign refused = port_write ? write_refused : !readable;
  assign command = port_write && !write_refused && (at_control || at_clear || (replica_space && replica_high));

  // access state
  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= ACCESS_IDLE;
    end else if (start && command) begin
      state <= ACCESS_LOAD;
    end else if (state == ACCESS_LOAD) begin
      state <= ACCESS_WAIT;
    end else if (state == ACCESS_WAIT && (command_done || command_aborted)) begin
      state <= ACCESS_IDLE;
    end
  end

  assign command_request = state == ACCESS_LOAD;
  assign respond = (start && !command) || (state == ACCESS_WAIT && (command_done || command_aborted));

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      after_complete <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= (start && !command && refused) || (state == ACCESS_WAIT && command_aborted);
      after_complete <= apb_pready;
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (at_id) begin
      read_value = ID_VALUE;
    end
    if (at_capability) begin
      read_value = {8'd0, 8'(CANDIDATES), 8'(PARTITIONS), 8'(LANES)};
    end
    if (at_control) begin
      read_value = {30'd0, control_probe, control_enable};
    end
    // The copy clears one edge after core_ready falls, so the status fields are masked here
    // to keep a read in that edge from returning CORE_RESET with the old fields.
    if (at_status) begin
      read_value = core_ready ? {8'd0, copy_ignored, copy_occasions_done, 3'd0, copy_conflict, copy_overflow, 1'b0,
                                 copy_busy, copy_enabled}
                              : 32'h0000_0004;
    end
    if (at_candidates) begin
      read_value = {28'd0, candidates};
    end
    if (at_scale) begin
      read_value = {26'd0, scale};
    end
    if (at_occasions) begin
      read_value = {24'd0, occasions};
    end
    if (at_threshold) begin
      read_value = {16'd0, threshold};
    end
    if (at_occasion_cycles && core_ready) begin
      read_value = 32'(copy_occasion_cycles);
    end
    if (at_carrier) begin
      read_value = {24'd0, carrier};
    end
  end

  rim_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (respond || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset || port_write || refused || !start) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= read_value;
    end
  end

  // settings
  rim_clock_gate u_candidates_gate (
    .clk         (pclk),
    .enable      ((start && port_write && at_candidates && !write_refused) || reset),
    .test_enable (scan_en),
    .gated_clk   (candidates_clock)
  );

  always_ff @(posedge candidates_clock) begin
    if (reset) begin
      candidates <= 4'd8;
    end else begin
      candidates <= port_data[3:0];
    end
  end

  rim_clock_gate u_scale_gate (
    .clk         (pclk),
    .enable      ((start && port_write && at_scale && !write_refused) || reset),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    if (reset) begin
      scale <= 6'd0;
    end else begin
      scale <= port_data[5:0];
    end
  end

  rim_clock_gate u_occasions_gate (
    .clk         (pclk),
    .enable      ((start && port_write && at_occasions && !write_refused) || reset),
    .test_enable (scan_en),
    .gated_clk   (occasions_clock)
  );

  always_ff @(posedge occasions_clock) begin
    if (reset) begin
      occasions <= 8'd1;
    end else begin
      occasions <= port_data[7:0];
    end
  end

  rim_clock_gate u_threshold_gate (
    .clk         (pclk),
    .enable      ((start && port_write && at_threshold && !write_refused) || reset),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (reset) begin
      threshold <= 16'h0080;
    end else begin
      threshold <= port_data[15:0];
    end
  end

  rim_clock_gate u_carrier_gate (
    .clk         (pclk),
    .enable      ((start && port_write && at_carrier && !write_refused) || reset),
    .test_enable (scan_en),
    .gated_clk   (carrier_clock)
  );

  always_ff @(posedge carrier_clock) begin
    if (reset) begin
      carrier <= 8'd0;
    end else begin
      carrier <= port_data[7:0];
    end
  end

  // replica staging
  rim_clock_gate u_low_gate (
    .clk         (pclk),
    .enable      ((start && port_write && replica_space && !replica_high && !write_refused) || reset),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    replica_low <= port_data;
  end

  // command bundle, held from a cycle before the request until the acknowledge
  rim_clock_gate u_command_gate (
    .clk         (pclk),
    .enable      ((start && command) || reset),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (at_control) begin
      command_kind <= COMMAND_CONTROL;
    end else if (at_clear) begin
      command_kind <= COMMAND_CLEAR;
    end else begin
      command_kind <= COMMAND_REPLICA;
    end
    command_data <= port_data;
    command_index <= port_address[10:3];
  end

  // CONTROL, cleared while the core is in reset
  always_ff @(posedge pclk) begin
    if (reset || !core_ready) begin
      control_enable <= 1'b0;
      control_probe <= 1'b0;
    end else if (command_done && command_kind == COMMAND_CONTROL) begin
      control_enable <= command_data[0];
      control_probe <= command_data[1];
    end
  end

  // Status copy. A snapshot taken before the core acknowledged the last command is stale and is dropped; the
  // acknowledge itself brings the enabled and busy state and the clears.
  always_ff @(posedge pclk) begin
    if (reset || !core_ready) begin
      copy_enabled <= 1'b0;
      copy_busy <= 1'b0;
      copy_overflow <= 1'b0;
      copy_conflict <= 1'b0;
      copy_occasions_done <= 8'd0;
      copy_ignored <= 8'd0;
      copy_occasion_cycles <= '0;
    end else if (command_done && command_kind == COMMAND_CONTROL) begin
      copy_enabled <= command_data[0];
      copy_busy <= busy_at_acknowledge;
    end else if (command_done && command_kind == COMMAND_CLEAR) begin
      if (command_data[3]) begin
        copy_overflow <= 1'b0;
      end
      if (command_data[4]) begin
        copy_conflict <= 1'b0;
      end
      if (command_data[16]) begin
        copy_ignored <= 8'd0;
      end
    end else if (status_valid && status_epoch == command_epoch) begin
      copy_enabled <= status_enabled;
      copy_busy <= status_busy;
      copy_overflow <= status_overflow;
      copy_conflict <= status_conflict;
      copy_occasions_done <= status_occasions_done;
      copy_ignored <= status_ignored;
      copy_occasion_cycles <= status_occasion_cycles;
    end
  end

endmodule
