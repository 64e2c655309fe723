// Self-checking top-level testbench of rim_top, against the reference model's case files.
`timescale 1ns/1ps

import rim_pkg::*;

// Signals, clocks and monitors of the bench. Everything that watches the design at its clock
// edges lives here, in always blocks, so that the procedures in rim_tb_bench only ever drive
// inputs on falling edges and read what these monitors recorded.
interface rim_tb_bus;

  // Edges of clk_core that a reset may take to reach the outputs through its synchronizer
  localparam int RESET_REACH_EDGES = 8;

  // Ports
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic preset_n = 1'b0;
  logic [WORD_BITS-1:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Run state
  string test_name = "workload";
  int errors = 0;
  int max_errors = 1;
  real period_ns = 0.941;
  real pclk_phase_ns = 3.7;

  // clk_core, period from +period_ns, split into whole picoseconds so the period is exact
  initial begin : core_clock
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0) clk_core = 1'b1;
      #(high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  // pclk, 10 ns, with a phase that +pclk_phase_ns moves
  initial begin : register_clock
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns))
      pclk_phase_ns = 3.7;
    #(pclk_phase_ns);
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // Edge counts; a block woken by a rising edge reads the count of the edges before it
  longint core_edges = 0;
  longint pclk_edges = 0;
  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // Reset tracking
  int core_reset_low_edges = 0;
  int core_reset_high_edges = 0;
  int preset_low_pclk = 0;
  int preset_high_pclk = 0;
  bit outputs_armed = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n || !preset_n) begin
      core_reset_low_edges <= core_reset_low_edges + 1;
      core_reset_high_edges <= 0;
    end else begin
      core_reset_low_edges <= 0;
      core_reset_high_edges <= core_reset_high_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!preset_n) begin
      preset_low_pclk <= preset_low_pclk + 1;
      preset_high_pclk <= 0;
    end else begin
      preset_low_pclk <= 0;
      preset_high_pclk <= preset_high_pclk + 1;
    end
  end

  // The pclk edge that last raised apb_pready, which also registered apb_prdata
  realtime pclk_edge_time = 0.0;
  realtime pready_edge_time = 0.0;
  logic pready_before = 1'b0;

  always @(posedge pclk) begin
    if (apb_pready === 1'b1 && pready_before !== 1'b1)
      pready_edge_time = pclk_edge_time;
    pready_before = apb_pready;
    pclk_edge_time = $realtime;
  end

  // Failure reporting
  function automatic void fail(input string message);
    $display("BENCH FAIL: %s: %s (clk_core edge %0d, %0t)", test_name, message, core_edges, $time);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s stopped after %0d error(s)", test_name, errors);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  // Output checks: no unknown control output once reset has acted, and the quiet outputs of a reset
  always @(posedge clk_core) begin
    if (core_reset_low_edges >= RESET_REACH_EDGES)
      outputs_armed <= 1'b1;
    if (outputs_armed) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("s_axis_tready or m_axis_tvalid unknown");
      else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast}))
        fail("m_axis_tdata or m_axis_tlast unknown with m_axis_tvalid high");
    end
    if (core_reset_low_edges > RESET_REACH_EDGES) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high while a reset is asserted");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high while a reset is asserted");
    end
  end

  always @(posedge pclk) begin
    if (outputs_armed && preset_low_pclk == 0 && preset_high_pclk > 3) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      else if (apb_psel && apb_penable && apb_pready && $isunknown(apb_pslverr))
        fail("apb_pslverr unknown at the end of an access");
    end
  end

  // Shadow of the ring, filled from every accepted sample
  logic [95:0] ring_model [0:RING_SAMPLES-1];
  bit ring_known [0:RING_SAMPLES-1];
  int ring_index = 0;
  int last_sample_index = 0;
  longint beats_accepted = 0;
  longint last_accept_edge = 0;

  initial begin
    for (int i = 0; i < RING_SAMPLES; i++) begin
      ring_model[i] = '0;
      ring_known[i] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n || !preset_n) begin
      ring_index <= 0;
    end else if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      last_accept_edge <= core_edges;
      beats_accepted <= beats_accepted + 1;
      if (!s_axis_tuser[1]) begin
        ring_model[ring_index] <= s_axis_tdata;
        ring_known[ring_index] <= 1'b1;
        last_sample_index <= ring_index;
        ring_index <= (ring_index + 1) % RING_SAMPLES;
      end
    end
  end

  // Memories keep their contents through a reset, but a sample still on its way to its bank may
  // be lost, so the shadow forgets everything.
  function automatic void forget_ring();
    for (int i = 0; i < RING_SAMPLES; i++)
      ring_known[i] = 1'b0;
  endfunction

  // Report stream monitor
  logic [63:0] rx_data [$];
  bit rx_last [$];
  longint rx_since [$];
  longint rx_taken [$];
  bit beat_pending = 1'b0;
  longint beat_since = 0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int m_ready_mode = 1;
  int unsigned ready_random = 32'h1B87_3593;

  always @(posedge clk_core) begin
    if (!outputs_armed) begin
      beat_pending = 1'b0;
    end else if (m_axis_tvalid === 1'b1) begin
      if (beat_pending && (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
          && core_reset_low_edges == 0)
        fail($sformatf("m_axis beat changed while stalled: %h to %h", held_data, m_axis_tdata));
      if (!beat_pending) begin
        beat_pending = 1'b1;
        beat_since = core_edges - 1;
      end
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      if (m_axis_tready) begin
        rx_data.push_back(m_axis_tdata);
        rx_last.push_back(m_axis_tlast);
        rx_since.push_back(beat_since);
        rx_taken.push_back(core_edges);
        beat_pending = 1'b0;
      end
    end else begin
      if (beat_pending && core_reset_low_edges == 0 && core_reset_high_edges > RESET_REACH_EDGES)
        fail("m_axis_tvalid fell before its beat was taken");
      beat_pending = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    ready_random ^= ready_random << 13;
    ready_random ^= ready_random >> 17;
    ready_random ^= ready_random << 5;
    case (m_ready_mode)
      0: m_axis_tready <= 1'b0;
      1: m_axis_tready <= 1'b1;
      default: m_axis_tready <= ready_random[1:0] != 2'b00;
    endcase
  end

  // Case files, filled by rim_tb on request
  logic [99:0] case_stream [0:8191];
  logic [63:0] case_replicas [0:255];
  logic [31:0] case_settings [0:3];
  logic [63:0] case_report [0:1023];
  logic [31:0] case_meta [0:63];

  string case_directory = "";
  bit case_request = 1'b0;


endinterface

// Procedures of the bench
class rim_tb_bench;

  // Constants from the Hinsdale-RIM interface
  localparam int WINDOW_SAMPLES = 767;
  localparam int RING_BANKS = 8;
  localparam int XBAR_LATENCY = 8;
  localparam int HANDSHAKE_PCLK = 8;
  localparam int STATUS_AGE_PCLK = 12;
  localparam real RESET_MIN_NS = 48.0;
  localparam logic [31:0] ID_VALUE = 32'h5249_4D01;

  // Earliest core confirmation after a reset rises (Hinsdale-RIM specification, section Resets)
  localparam real CONFIRM_MIN_NS = 52.0;
  localparam real PCLK_NS = 10.0;

  // Fixed latencies at sixteen lanes (Hinsdale-RIM specification, section Fixed latencies), from
  // the edge that accepts the beat to the edge that registers the first output beat valid
  localparam int PROBE_LATENCY = 28;
  localparam int REPORT_LATENCY_PER_CANDIDATE = 4100;
  localparam int REPORT_LATENCY_FIXED = 97;
  localparam int OCCASION_CYCLES_FIXED = 55;
  localparam bit LATENCIES_KNOWN = LANES == 16;

  // Accesses without a handshake (Hinsdale-RIM interface, section Registers)
  localparam int PLAIN_WAITS = 1;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_CANDIDATES = 12'h014;
  localparam logic [11:0] ADDR_SCALE = 12'h018;
  localparam logic [11:0] ADDR_OCCASIONS = 12'h01C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_OCCASION_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_REPLICA = 12'h800;

  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_PROBE = 32'h2;
  localparam logic [31:0] STATUS_ENABLED = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h8;
  localparam logic [31:0] STATUS_CONFLICT = 32'h10;
  localparam logic [31:0] STATUS_OCCASIONS = 32'h0000_FF00;
  localparam logic [31:0] STATUS_IGNORED = 32'h00FF_0000;
  localparam logic [31:0] STATUS_DEFINED = 32'h00FF_FF1F;
  localparam logic [31:0] CLEAR_OVERFLOW = 32'h8;
  localparam logic [31:0] CLEAR_CONFLICT = 32'h10;
  localparam logic [31:0] CLEAR_IGNORED = 32'h1_0000;

  localparam int MAX_STREAM = 8192;
  localparam int MAX_REPORT_BEATS = 1024;
  localparam int MAX_BEATS = 1 + 2 * CANDIDATES;

  virtual rim_tb_bus bus;
  int unsigned random_state = 32'h2545_F491;

  function new(virtual rim_tb_bus bus_handle);
    bus = bus_handle;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [95:0] random_sample();
    return {random32(), random32(), random32()};
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Ring mapping
  function automatic int bank_of(input int index);
    return (index + index / 64) % RING_BANKS;
  endfunction

  function automatic int address_of(input int index);
    return (index / 8) % 256;
  endfunction

  function automatic int index_of(input int bank, input int address);
    return 8 * address + ((bank - address / 8) % RING_BANKS + RING_BANKS) % RING_BANKS;
  endfunction

  // Waiting
  task automatic wait_core_edges(input longint count);
    repeat (count) @(posedge bus.clk_core);
  endtask

  task automatic wait_until_edge(input longint edge_count);
    while (bus.core_edges < edge_count)
      @(posedge bus.clk_core);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge bus.pclk);
  endtask

  task automatic flush_received();
    bus.rx_data.delete();
    bus.rx_last.delete();
    bus.rx_since.delete();
    bus.rx_taken.delete();
  endtask

  task automatic wait_received(input int count, input longint timeout_edges, input string what);
    longint limit = bus.core_edges + timeout_edges;
    while (bus.rx_data.size() < count) begin
      @(posedge bus.clk_core);
      if (bus.core_edges > limit) begin
        bus.fail($sformatf("%s: %0d of %0d beats after %0d cycles", what, bus.rx_data.size(), count, timeout_edges));
        return;
      end
    end
  endtask

  task automatic expect_silence(input longint edges, input string what);
    wait_core_edges(edges);
    if (bus.rx_data.size() != 0)
      bus.fail($sformatf("%s: %0d unexpected m_axis beats, first %h", what, bus.rx_data.size(), bus.rx_data[0]));
    if (bus.m_axis_tvalid !== 1'b0)
      bus.fail($sformatf("%s: m_axis_tvalid high", what));
  endtask

  // Sample stream driver. Inputs change on falling edges only, and the acceptance and its edge
  // come from the monitor in rim_tb_bus, so that no procedure races the design at a rising edge.
  bit feed_abort = 1'b0;
  realtime last_drive_time = -1.0;

  task automatic send_beat(input logic [1:0] user, input logic [95:0] data, output longint accepted);
    longint count_before;
    accepted = -1;
    if ($realtime != last_drive_time)
      @(negedge bus.clk_core);
    bus.s_axis_tdata = data;
    bus.s_axis_tuser = user;
    bus.s_axis_tvalid = 1'b1;
    count_before = bus.beats_accepted;
    forever begin
      @(negedge bus.clk_core);
      if (bus.beats_accepted != count_before) begin
        accepted = bus.last_accept_edge;
        break;
      end
      if (feed_abort) break;
    end
    bus.s_axis_tvalid = 1'b0;
    last_drive_time = $realtime;
  endtask

  task automatic send_samples(input int count, input int spacing);
    longint accepted;
    for (int i = 0; i < count; i++) begin
      send_beat(2'b00, random_sample(), accepted);
      if (spacing > 1)
        wait_core_edges(spacing - 1);
    end
  endtask

  // APB master. An access that is under way when preset_n falls is dropped, as a master in the
  // same reset domain would drop it.
  bit apb_busy = 1'b0;
  realtime apb_last_time = -1.0;

  task automatic apb_lock();
    while (apb_busy)
      @(posedge bus.pclk);
    apb_busy = 1'b1;
  endtask

  // Signals change on falling edges of pclk. The outputs read there are those that the next
  // rising edge samples, because they come from registers.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit dropped);
    bit started_in_reset;
    bit handshake;
    apb_lock();
    if ($realtime != apb_last_time)
      @(negedge bus.pclk);
    started_in_reset = !bus.preset_n;
    bus.apb_psel = 1'b1;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = write;
    bus.apb_paddr = address;
    bus.apb_pwdata = wdata;
    @(negedge bus.pclk);
    bus.apb_penable = 1'b1;
    waits = 0;
    dropped = 1'b0;
    rdata = '0;
    error = 1'b0;
    handshake = write && (address[11:2] == ADDR_CONTROL[11:2] || address[11:2] == ADDR_CLEAR[11:2]
                          || (address[11] && address[2]));
    forever begin
      if (!started_in_reset && !bus.preset_n) begin
        dropped = 1'b1;
        break;
      end
      if (bus.apb_pready === 1'b1) begin
        if (bus.preset_low_pclk > 0 || !bus.preset_n || bus.preset_high_pclk <= 2)
          bus.fail($sformatf("APB access to %h completed during a register reset or within two pclk cycles after it", address));
        rdata = bus.apb_prdata;
        error = bus.apb_pslverr;
        @(negedge bus.pclk);
        break;
      end
      if (bus.preset_n && bus.preset_high_pclk > 3)
        waits++;
      if (waits > (handshake ? HANDSHAKE_PCLK : PLAIN_WAITS)) begin
        bus.fail($sformatf("APB access to %h (write %b): %0d wait states, limit %0d", address, write,
                           waits, handshake ? HANDSHAKE_PCLK : PLAIN_WAITS));
        if (waits > 100) break;
      end
      @(negedge bus.pclk);
    end

    // pready is held low for a few cycles after a register reset, so accesses near one are left out
    if (!handshake && !dropped && !started_in_reset && bus.preset_high_pclk > 8 && waits != PLAIN_WAITS)
      bus.fail($sformatf("APB access to %h (write %b): %0d wait states, expected %0d", address, write,
                         waits, PLAIN_WAITS));
    bus.apb_psel = 1'b0;
    bus.apb_penable = 1'b0;
    apb_busy = 1'b0;
    apb_last_time = $realtime;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit dropped;
    int waits;
    apb_transfer(1'b1, address, data, rdata, error, waits, dropped);
    if (dropped)
      bus.fail($sformatf("write of %h dropped by a register reset", address));
    else if (error !== expect_error)
      bus.fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] address, input logic [31:0] expected,
                          input logic [31:0] mask = 32'hFFFF_FFFF, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit dropped;
    int waits;
    apb_transfer(1'b0, address, 32'h0, rdata, error, waits, dropped);
    if (dropped)
      bus.fail($sformatf("read of %h dropped by a register reset", address));
    else if (error !== expect_error)
      bus.fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    else if (!expect_error && (rdata & mask) !== (expected & mask))
      bus.fail($sformatf("read of %h: %h, expected %h under mask %h", address, rdata, expected, mask));
  endtask

  task automatic reg_value(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit dropped;
    int waits;
    apb_transfer(1'b0, address, 32'h0, value, error, waits, dropped);
    if (dropped)
      bus.fail($sformatf("read of %h dropped by a register reset", address));
    else if (error)
      bus.fail($sformatf("read of %h: pslverr", address));
    else if ($isunknown(value))
      bus.fail($sformatf("read of %h: unknown bits %h", address, value));
  endtask

  // STATUS reads also check the fields that the interface fixes
  task automatic read_status(output logic [31:0] status);
    reg_value(ADDR_STATUS, status);
    if ((status & ~STATUS_DEFINED) != 0)
      bus.fail($sformatf("STATUS reserved bits set: %h", status));
    if ((status & STATUS_CORE_RESET) != 0 && (status & ~STATUS_CORE_RESET) != 0)
      bus.fail($sformatf("STATUS %h: other fields not 0 with CORE_RESET set", status));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_pclk,
                             input string what);
    logic [31:0] status;
    longint limit = bus.pclk_edges + timeout_pclk;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if (bus.pclk_edges > limit) begin
        bus.fail($sformatf("%s: STATUS %h, waited for %h under mask %h", what, status, value, mask));
        break;
      end
      wait_pclk(2);
    end
  endtask

  task automatic wait_occasions_done(input int count);
    logic [31:0] status;
    forever begin
      read_status(status);
      if (status[15:8] >= count) break;
      wait_pclk(4);
    end
  endtask

  task automatic wait_idle(input string what);
    wait_status(STATUS_BUSY, 32'h0, 4 * 8 * CANDIDATES * 256 * 8 / LANES / 10 + 200, what);
  endtask

  task automatic wait_core_confirmed(input string what);
    wait_status(STATUS_CORE_RESET, 32'h0, 100, what);
  endtask

  // Every reset leaves STATUS at 0 and OCCASION_CYCLES at 0 until an occasion completes.
  task automatic check_reset_status();
    reg_read(ADDR_STATUS, 32'h0);
    reg_read(ADDR_OCCASION_CYCLES, 32'h0);
  endtask

  function automatic logic [11:0] replica_lo(input int word);
    return ADDR_REPLICA + 12'(8 * word);
  endfunction

  function automatic logic [11:0] replica_hi(input int word);
    return ADDR_REPLICA + 12'(8 * word + 4);
  endfunction

  // Resets, asynchronous to both clocks
  int report_sequence = 0;

  task automatic reset_pulse(input bit core, input bit registers, input real length_ns);
    if (core) bus.rst_core_n = 1'b0;
    if (registers) bus.preset_n = 1'b0;
    #(length_ns);
    bus.rst_core_n = 1'b1;
    bus.preset_n = 1'b1;
    report_sequence = 0;
    bus.forget_ring();
  endtask

  // Case in use
  string case_directory;
  int case_stream_length = 0;
  int case_candidates = 0;
  int case_reports = 0;
  longint stream_accepted_at [0:MAX_STREAM-1];

  task automatic load_case(input string name);
    int beats;
    case_directory = {"tests/cases/", name};
    bus.case_directory = case_directory;
    bus.case_request = 1'b1;
    wait (!bus.case_request);

    case_stream_length = 0;
    while (case_stream_length < MAX_STREAM && bus.case_stream[case_stream_length][99:96] != 4'hF)
      case_stream_length++;
    case_candidates = bus.case_settings[0];
    if (case_stream_length == 0 || $isunknown(bus.case_replicas[255]) || $isunknown(bus.case_settings[3])
        || $isunknown(bus.case_meta[0]) || case_candidates < 1 || case_candidates > CANDIDATES) begin
      bus.fail($sformatf("case %s is missing or incomplete", case_directory));
      return;
    end
    beats = 1 + 2 * case_candidates;
    case_reports = 0;
    while ((case_reports + 1) * beats <= MAX_REPORT_BEATS && bus.case_report[case_reports * beats][63:56] == 8'h01)
      case_reports++;
    if (case_reports == 0)
      bus.fail($sformatf("case %s holds no report", case_directory));
    $display("case %s: %0d beats, C %0d, S %0d, occasions %0d, T %0d, %0d report(s)", case_directory,
             case_stream_length, bus.case_settings[0], bus.case_settings[1], bus.case_settings[2], bus.case_settings[3],
             case_reports);
  endtask

  task automatic load_replicas();
    longint start = bus.core_edges;
    for (int n = 0; n < 256; n++) begin
      reg_write(replica_lo(n), bus.case_replicas[n][31:0]);
      reg_write(replica_hi(n), bus.case_replicas[n][63:32]);
    end
    $display("replicas loaded in %0d clk_core cycles", bus.core_edges - start);
  endtask

  task automatic write_settings(input int candidates, input int scale, input int occasions, input int threshold);
    reg_write(ADDR_CANDIDATES, candidates);
    reg_write(ADDR_SCALE, scale);
    reg_write(ADDR_OCCASIONS, occasions);
    reg_write(ADDR_THRESHOLD, threshold);
    reg_read(ADDR_CANDIDATES, candidates);
    reg_read(ADDR_SCALE, scale);
    reg_read(ADDR_OCCASIONS, occasions);
    reg_read(ADDR_THRESHOLD, threshold);
  endtask

  task automatic write_case_settings();
    write_settings(bus.case_settings[0], bus.case_settings[1], bus.case_settings[2], bus.case_settings[3]);
  endtask

  task automatic enable_detector();
    reg_write(ADDR_CONTROL, CONTROL_ENABLE);
    reg_read(ADDR_CONTROL, CONTROL_ENABLE);
    wait_status(STATUS_ENABLED | STATUS_BUSY, STATUS_ENABLED, 2 * STATUS_AGE_PCLK + 4, "enable");
  endtask

  task automatic disable_detector();
    reg_write(ADDR_CONTROL, 32'h0);
    reg_read(ADDR_CONTROL, 32'h0);
    wait_status(STATUS_ENABLED | STATUS_BUSY, 32'h0, 4 * 8 * CANDIDATES * 256 * 8 / LANES / 10 + 200, "disable");
  endtask

  // Expected report, from the case with the run's sequence number and ring position
  logic [63:0] expected_beats [0:MAX_BEATS-1];
  int expected_length = 0;

  function automatic logic detect_of(input logic [31:0] peak, input logic [40:0] sum, input int threshold);
    logic [63:0] left;
    logic [63:0] right;
    left = {19'b0, peak, 13'b0};
    right = 64'(sum) * 64'(threshold);
    return left > right;
  endfunction

  task automatic build_expected(input int report, input int ring_offset);
    int base;
    logic [10:0] window;
    expected_length = 1 + 2 * case_candidates;
    base = report * expected_length;
    for (int i = 0; i < expected_length; i++)
      expected_beats[i] = bus.case_report[base + i];
    window = 11'((int'(bus.case_report[base][10:0]) + ring_offset) % RING_SAMPLES);
    expected_beats[0][31:24] = 8'(report_sequence);
    expected_beats[0][10:0] = window;

    // cross-check of the case's own threshold test and fields
    if (expected_beats[0][63:56] != 8'h01 || expected_beats[0][47:40] != case_candidates
        || expected_beats[0][39:32] != bus.case_settings[2][7:0])
      bus.fail($sformatf("case %s: report header %h does not match its settings", case_directory, expected_beats[0]));
    for (int k = 0; k < case_candidates; k++) begin
      logic detect;
      detect = detect_of(expected_beats[2*k+1][31:0], expected_beats[2*k+2][40:0], bus.case_settings[3]);
      if (detect !== expected_beats[2*k+1][63] || detect !== expected_beats[0][48+k])
        bus.fail($sformatf("case %s: detect bit of candidate %0d disagrees with its peak, sum and T", case_directory, k));
    end
  endtask

  task automatic override_threshold(input int threshold);
    for (int k = 0; k < case_candidates; k++) begin
      logic detect;
      detect = detect_of(expected_beats[2*k+1][31:0], expected_beats[2*k+2][40:0], threshold);
      expected_beats[2*k+1][63] = detect;
      expected_beats[0][48+k] = detect;
    end
  endtask

  task automatic receive_report(input string what, input longint timeout_edges, output longint first_valid);
    logic [63:0] data;
    bit last;
    longint since;
    longint taken;
    longint previous_taken = 0;
    first_valid = -1;
    wait_received(expected_length, timeout_edges, what);
    if (bus.rx_data.size() < expected_length) return;
    for (int i = 0; i < expected_length; i++) begin
      data = bus.rx_data.pop_front();
      last = bus.rx_last.pop_front();
      since = bus.rx_since.pop_front();
      taken = bus.rx_taken.pop_front();
      if (i == 0) first_valid = since;
      if (data !== expected_beats[i])
        bus.fail($sformatf("%s: beat %0d is %h, expected %h", what, i, data, expected_beats[i]));
      if (last !== (i == expected_length - 1))
        bus.fail($sformatf("%s: beat %0d has tlast %b", what, i, last));
      if (i > 0 && since != previous_taken)
        bus.fail($sformatf("%s: beat %0d valid %0d cycles after beat %0d was taken", what, i,
                       since - previous_taken, i - 1));
      previous_taken = taken;
    end
    report_sequence = (report_sequence + 1) % 256;
  endtask

  function automatic longint occasion_cycles_nominal(input int candidates);
    return longint'(32) * candidates * 256 * 8 / LANES;
  endfunction

  function automatic longint report_latency(input int candidates);
    return longint'(REPORT_LATENCY_PER_CANDIDATE) * candidates + REPORT_LATENCY_FIXED;
  endfunction

  function automatic longint occasion_cycles_exact(input int candidates);
    return longint'(REPORT_LATENCY_PER_CANDIDATE) * candidates + OCCASION_CYCLES_FIXED;
  endfunction

  function automatic longint report_timeout(input int candidates, input int occasions);
    return (occasion_cycles_nominal(candidates) + 2000) * (occasions + 1) + 1000;
  endfunction

  // Feeding a case stream. Flags go out as the case places them, so the windows of a case without
  // a gap follow back to back. The last sample of a later window waits until the occasion before
  // it is done, because at fewer lanes a window fed this fast could complete during that occasion
  // and would then wait for it, making its report late.
  int feed_spacing = 0;
  int threshold_override = -1;
  int feed_flag_extra [$];
  bit feed_filler = 1'b0;
  bit feed_filler_flag = 1'b0;
  int feed_filler_spacing = 1;
  bit feed_filler_stop = 1'b0;
  int feed_filler_count = 0;
  longint filler_accepted_at [$];
  int filler_ring_index [$];

  task automatic feed_case(input int occasions);
    int window_position = -1;
    int windows = 0;
    longint next_offer = 0;
    longint accepted;
    logic [1:0] user;
    for (int j = 0; j < case_stream_length; j++) begin
      user = bus.case_stream[j][97:96];
      if (user[0])
        window_position = 0;
      if (window_position == WINDOW_SAMPLES - 1 && windows % occasions != 0)
        wait_occasions_done(windows % occasions);
      foreach (feed_flag_extra[i])
        if (feed_flag_extra[i] == j) user[0] = 1'b1;
      wait_until_edge(next_offer);
      send_beat(user, bus.case_stream[j][95:0], accepted);
      if (feed_abort) return;
      stream_accepted_at[j] = accepted;
      if (window_position == WINDOW_SAMPLES - 1) begin
        windows++;
        window_position = -1;
      end else if (window_position >= 0) begin
        window_position++;
      end
      next_offer = (feed_spacing > 0 && windows > 0) ? accepted + feed_spacing : 0;
    end
    feed_filler_count = 0;
    filler_accepted_at.delete();
    filler_ring_index.delete();
    while (feed_filler && !feed_filler_stop) begin
      int index;
      wait_until_edge(next_offer);
      send_beat({1'b0, feed_filler_flag && feed_filler_count == 0}, random_sample(), accepted);
      if (feed_abort) return;
      index = bus.last_sample_index;
      filler_accepted_at.push_back(accepted);
      filler_ring_index.push_back(index);
      feed_filler_count++;
      next_offer = accepted + feed_filler_spacing;
    end
  endtask

  task automatic reset_feed_options();
    feed_spacing = 0;
    feed_flag_extra.delete();
    feed_filler = 1'b0;
    feed_filler_flag = 1'b0;
    feed_filler_spacing = 1;
    feed_filler_stop = 1'b0;
    feed_abort = 1'b0;
  endtask

  // One accumulation of the loaded case, fed from the current ring position; returns the report
  // latency and checks the report
  task automatic run_case(input string what, input int report, input bit with_filler, output longint latency);
    int ring_offset;
    longint first_valid;
    int reference;
    int errors_before = bus.errors;
    ring_offset = bus.ring_index;
    build_expected(report, ring_offset);
    if (threshold_override >= 0)
      override_threshold(threshold_override);
    feed_filler = with_filler;
    feed_filler_stop = 1'b0;
    fork
      feed_case(bus.case_settings[2]);
      begin
        receive_report(what, report_timeout(case_candidates, bus.case_settings[2]) + 2 * case_stream_length
                       + case_stream_length * feed_spacing, first_valid);
        feed_filler_stop = 1'b1;
      end
    join
    reference = bus.case_meta[report];
    latency = first_valid - stream_accepted_at[reference];
    if (bus.m_ready_mode == 1 && LATENCIES_KNOWN && latency != report_latency(case_candidates))
      bus.fail($sformatf("%s: report latency %0d cycles, expected %0d", what, latency,
                         report_latency(case_candidates)));
    check_occasion_cycles(what);
    if (bus.errors == errors_before)
      $display("%s: report %0d as expected, latency %0d cycles", what, report, latency);
  endtask

  task automatic check_occasion_cycles(input string what);
    logic [31:0] cycles;
    if (!LATENCIES_KNOWN) return;
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_value(ADDR_OCCASION_CYCLES, cycles);
    if (cycles != occasion_cycles_exact(case_candidates))
      bus.fail($sformatf("%s: OCCASION_CYCLES %0d, expected %0d", what, cycles,
                         occasion_cycles_exact(case_candidates)));
  endtask

  // Probe responses, one packet of two beats for each requester in the mask. The response time is
  // checked unless the consumer held the response up.
  task automatic check_probe_response(input logic [7:0] mask, input int bank, input int address,
                                      input longint accepted, input string what, input bit timed,
                                      output longint response, output longint last_taken);
    int index;
    int served;
    int count;
    logic [95:0] word;
    logic [63:0] first;
    logic [63:0] second;
    bit first_last;
    bit second_last;
    longint since;
    longint taken;
    index = index_of(bank, address);
    word = bus.ring_model[index];
    if (!bus.ring_known[index])
      bus.fail($sformatf("%s: bench holds no sample at bank %0d address %0d", what, bank, address));
    served = -1;
    for (int r = RING_BANKS - 1; r >= 0; r--)
      if (mask[r]) served = r;
    count = $countones(mask);
    wait_received(2 * count, PROBE_LATENCY + 64 + 4 * count + 2000, what);
    response = -1;
    last_taken = -1;
    for (int r = 0; r < RING_BANKS; r++) begin
      if (!mask[r]) continue;
      if (bus.rx_data.size() < 2) return;
      first = bus.rx_data.pop_front();
      first_last = bus.rx_last.pop_front();
      since = bus.rx_since.pop_front();
      void'(bus.rx_taken.pop_front());
      second = bus.rx_data.pop_front();
      second_last = bus.rx_last.pop_front();
      void'(bus.rx_since.pop_front());
      taken = bus.rx_taken.pop_front();
      if (response < 0) response = since - accepted;
      last_taken = taken;
      if (r == served) begin
        if (first !== {8'h02, 1'b1, 4'b0, 3'(r), 5'b0, 3'(bank), 8'(XBAR_LATENCY), word[95:64]}
            || second !== word[63:0])
          bus.fail($sformatf("%s: requester %0d bank %0d address %0d: %h %h, expected %h %h", what, r, bank,
                         address, first, second,
                         {8'h02, 1'b1, 4'b0, 3'(r), 5'b0, 3'(bank), 8'(XBAR_LATENCY), word[95:64]},
                         word[63:0]));
      end else begin
        if (first !== {8'h02, 1'b0, 4'b0, 3'(r), 5'b0, 3'(bank), 8'h0, 32'h0} || second !== 64'h0)
          bus.fail($sformatf("%s: requester %0d lost the bank but returned %h %h", what, r, first, second));
      end
      if (first_last !== 1'b0 || second_last !== 1'b1)
        bus.fail($sformatf("%s: requester %0d beats with tlast %b %b, expected 0 1", what, r, first_last,
                           second_last));
    end
    if (timed && response != PROBE_LATENCY)
      bus.fail($sformatf("%s: response after %0d cycles, expected %0d", what, response, PROBE_LATENCY));
  endtask

  task automatic probe(input logic [7:0] mask, input int bank, input int address, input bit with_flag,
                       input string what, output longint response);
    logic [95:0] beat;
    longint accepted;
    longint last_taken;
    beat = '0;
    beat[7:0] = mask;
    beat[10:8] = 3'(bank);
    beat[23:16] = 8'(address);
    beat[95:24] = {random32(), random32(), 8'(random32())};
    beat[15:11] = 5'(random32());
    send_beat({1'b1, with_flag}, beat, accepted);
    check_probe_response(mask, bank, address, accepted, what, 1'b1, response, last_taken);
  endtask

  // Common start: both resets, clocks running, then the core confirmed
  task automatic start_up();
    bus.m_ready_mode = 1;
    bus.rst_core_n = 1'b0;
    bus.preset_n = 1'b0;
    #100.0;
    bus.rst_core_n = 1'b1;
    bus.preset_n = 1'b1;
    wait_pclk(4);
    wait_core_confirmed("start-up");
    reg_read(ADDR_ID, ID_VALUE);
    check_reset_status();
  endtask

  task automatic finish_run();
    wait_core_edges(200);
    if (bus.rx_data.size() != 0)
      bus.fail($sformatf("%0d m_axis beats nobody expected, first %h", bus.rx_data.size(), bus.rx_data[0]));
    $display("%s: %0d clk_core cycles", bus.test_name, bus.core_edges);
    if (bus.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d error(s)", bus.test_name, bus.errors);
    $finish;
  endtask

  // Workload: all candidates, two occasions or more, samples arriving through every occasion
  task automatic test_workload();
    logic [31:0] capability;
    logic [31:0] occasion_cycles;
    longint latency;
    longint nominal;
    int spacing;
    load_case("workload");
    if (case_candidates != CANDIDATES || bus.case_settings[2] < 2)
      bus.fail("the workload case must use all candidates and at least two occasions");
    reg_value(ADDR_CAPABILITY, capability);
    if (capability !== {8'h0, 8'(CANDIDATES), 8'(PARTITIONS), 8'(LANES)})
      bus.fail($sformatf("CAPABILITY %h", capability));
    nominal = occasion_cycles_nominal(case_candidates);

    load_replicas();
    write_case_settings();
    enable_detector();

    // During an occasion the design holds samples off to one a bank and write slot, so this
    // spacing keeps samples arriving through both occasions without lengthening the run.
    reset_feed_options();
    spacing = 8;
    feed_spacing = spacing;
    feed_filler_spacing = spacing;
    run_case("workload", 0, 1'b1, latency);
    if (feed_filler_count < nominal / 1024)
      bus.fail($sformatf("only %0d samples arrived during the last occasion", feed_filler_count));

    reg_value(ADDR_OCCASION_CYCLES, occasion_cycles);
    if (occasion_cycles < nominal || occasion_cycles >= nominal + 1000)
      bus.fail($sformatf("OCCASION_CYCLES %0d, expected %0d plus under 1000", occasion_cycles, nominal));
    if (latency <= occasion_cycles)
      bus.fail($sformatf("report latency %0d not above the occasion %0d", latency, occasion_cycles));
    $display("FIGURE lanes %0d", capability[7:0]);
    $display("FIGURE occasion_cycles %0d", occasion_cycles);
    $display("FIGURE report_latency_cycles %0d", latency);
    disable_detector();
  endtask

  // Probes over every requester-bank pair, then conflicts and ignored probes
  task automatic test_probe();
    longint response;
    longint accepted_probe;
    longint accepted_sample;
    longint previous_sample = 0;
    int slow_samples = 0;
    longint last_taken;
    longint xbar;
    longint minimum = 1000;
    longint maximum = -1000;
    int pairs = 0;
    int index;
    logic [95:0] beat;

    // With no occasion and no probe, nothing but the two-cycle rule holds ready low, so samples
    // offered without a break are taken exactly every second cycle.
    for (int i = 0; i < RING_SAMPLES; i++) begin
      send_beat(2'b00, random_sample(), accepted_sample);
      if (i > 0 && accepted_sample != previous_sample + 2) slow_samples++;
      previous_sample = accepted_sample;
    end
    if (slow_samples != 0)
      bus.fail($sformatf("%0d of %0d samples taken later than two cycles after the one before", slow_samples,
                         RING_SAMPLES - 1));
    wait_core_edges(64);
    reg_write(ADDR_CONTROL, CONTROL_PROBE);
    reg_read(ADDR_CONTROL, CONTROL_PROBE);

    // every pair once, each probe offered as soon as the previous response has left
    for (int r = 0; r < RING_BANKS; r++) begin
      for (int b = 0; b < RING_BANKS; b++) begin
        int address = (37 * r + 11 * b + 5) % 256;
        int errors_before = bus.errors;
        probe(8'(1 << r), b, address, (r + b) % 2 == 1, $sformatf("probe %0d to bank %0d", r, b), response);
        xbar = response - (PROBE_LATENCY - XBAR_LATENCY);
        if (xbar < minimum) minimum = xbar;
        if (xbar > maximum) maximum = xbar;
        if (bus.errors == errors_before) pairs++;
      end
    end
    $display("FIGURE xbar_latency_min_cycles %0d", minimum);
    $display("FIGURE xbar_latency_max_cycles %0d", maximum);
    $display("FIGURE xbar_pairs %0d", pairs);

    // a lone requester meets no conflict, even on the bank that every other requester read last
    probe(8'h01, 7, 3, 1'b0, "requester 0 alone on bank 7", response);
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_read(ADDR_STATUS, 32'h0, STATUS_CONFLICT);

    // a sample offered behind a probe waits for the whole response, here held up by the consumer
    index = bus.ring_index;
    beat = '0;
    beat[7:0] = 8'h10;
    beat[10:8] = 3'd2;
    beat[23:16] = 8'd9;
    fork
      begin
        send_beat(2'b10, beat, accepted_probe);
        send_beat(2'b00, random_sample(), accepted_sample);
      end
      begin
        bus.m_ready_mode = 0;
        wait_core_edges(PROBE_LATENCY + 40);
        bus.m_ready_mode = 1;
      end
    join
    check_probe_response(8'h10, 2, 9, accepted_probe, "held probe", 1'b0, response, last_taken);
    if (accepted_sample <= last_taken)
      bus.fail($sformatf("sample accepted at %0d before the probe response left at %0d", accepted_sample, last_taken));
    wait_core_edges(32);
    probe(8'h01, bank_of(index), address_of(index), 1'b0, "sample after a probe", response);

    // two requesters on one bank: the lower is served
    probe(8'b0010_0100, 6, 77, 1'b0, "conflict of two", response);
    wait_status(STATUS_CONFLICT, STATUS_CONFLICT, 2 * STATUS_AGE_PCLK, "conflict flag");
    reg_write(ADDR_CLEAR, CLEAR_CONFLICT);
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_read(ADDR_STATUS, 32'h0, STATUS_CONFLICT);
    probe(8'hFF, 1, 200, 1'b1, "conflict of eight", response);
    wait_status(STATUS_CONFLICT, STATUS_CONFLICT, 2 * STATUS_AGE_PCLK, "conflict flag");
    reg_write(ADDR_CLEAR, CLEAR_CONFLICT);
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_read(ADDR_STATUS, 32'h0);

    // probes are ignored and counted without CONTROL.PROBE and while the detector is enabled
    reg_write(ADDR_CONTROL, 32'h0);
    send_beat(2'b10, beat, accepted_probe);
    expect_silence(PROBE_LATENCY + 100, "probe with CONTROL.PROBE clear");
    wait_status(STATUS_IGNORED, 32'h1_0000, 2 * STATUS_AGE_PCLK, "ignored probe");
    enable_detector();
    send_beat(2'b10, beat, accepted_probe);
    expect_silence(PROBE_LATENCY + 100, "probe while enabled");
    wait_status(STATUS_IGNORED, 32'h2_0000, 2 * STATUS_AGE_PCLK, "ignored probe");
    disable_detector();
    reg_write(ADDR_CLEAR, CLEAR_IGNORED);
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_read(ADDR_STATUS, 32'h0);
  endtask

  // Samples at one per cycle through an occasion: the ring keeps every one, the occasion and the
  // report keep their timing
  task automatic test_ring();
    localparam int STAGED_WORD = 77;
    longint latency_slow;
    longint latency_fast;
    logic [31:0] cycles_slow;
    logic [31:0] cycles_fast;
    longint reference;
    longint response;
    int in_window = 0;
    int slots;
    int probed = 0;
    load_case("basic");
    load_replicas();
    reg_write(replica_lo(STAGED_WORD), bus.case_replicas[STAGED_WORD][31:0]);
    write_case_settings();
    enable_detector();
    reset_feed_options();

    run_case("ring, quiet occasion", 0, 1'b0, latency_slow);
    reg_value(ADDR_OCCASION_CYCLES, cycles_slow);
    wait_idle("ring, first report");

    // A refused REPLICA_LO must leave the staged half alone. The second report shows it, because
    // the word is then rewritten from its high half only.
    reg_write(replica_lo(STAGED_WORD), ~bus.case_replicas[STAGED_WORD][31:0], 1'b1);
    disable_detector();
    reg_write(replica_hi(STAGED_WORD), bus.case_replicas[STAGED_WORD][63:32]);
    enable_detector();

    feed_filler_spacing = 1;
    run_case("ring, busy occasion", 0, 1'b1, latency_fast);
    reg_value(ADDR_OCCASION_CYCLES, cycles_fast);
    if (latency_fast != latency_slow)
      bus.fail($sformatf("report latency %0d with samples during the occasion, %0d without", latency_fast, latency_slow));
    if (cycles_fast != cycles_slow)
      bus.fail($sformatf("OCCASION_CYCLES %0d with samples during the occasion, %0d without", cycles_fast, cycles_slow));

    // Inside the occasion each bank takes one sample a write slot. The count is taken over whole
    // slot periods that start 1000 cycles after the window's last sample, well inside the occasion.
    slots = (int'(cycles_slow) - 1200) / 1024;
    reference = stream_accepted_at[bus.case_meta[0]];
    foreach (filler_accepted_at[i])
      if (filler_accepted_at[i] >= reference + 1000 && filler_accepted_at[i] < reference + 1000 + slots * 1024)
        in_window++;
    if (slots < 4)
      bus.fail("the ring case is too short for the write-slot count");
    if (in_window < slots - 1 || in_window > RING_BANKS * (slots + 1))
      bus.fail($sformatf("%0d samples accepted in %0d cycles of an occasion", in_window, slots * 1024));
    $display("ring: %0d samples during the busy occasion, %0d in %0d of its cycles", feed_filler_count,
             in_window, slots * 1024);

    disable_detector();
    reg_write(ADDR_CONTROL, CONTROL_PROBE);
    foreach (filler_ring_index[i]) begin
      int index = filler_ring_index[i];
      probe(8'(1 << (i % RING_BANKS)), bank_of(index), address_of(index), 1'b0,
            $sformatf("ring index %0d", index), response);
      probed++;
    end
    reg_write(ADDR_CONTROL, 32'h0);
    $display("ring: %0d samples read back", probed);
  endtask

  // Writes under a running accumulation, a disable after its first occasion, and which flags count.
  // The case's windows follow back to back, so each later flag falls on the sample right after the
  // window before it and must start the next window.
  task automatic test_lockout();
    int window_starts [$];
    int ignored = 0;
    longint latency;
    longint accepted;
    load_case("backtoback");
    if (bus.case_settings[2] < 4)
      bus.fail("the lockout case needs four occasions");
    load_replicas();
    write_case_settings();

    // a flag while disabled and idle
    send_beat(2'b01, random_sample(), accepted);
    wait_status(STATUS_IGNORED, 32'h1_0000, 2 * STATUS_AGE_PCLK, "flag while disabled");
    reg_write(ADDR_CLEAR, CLEAR_IGNORED);
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_read(ADDR_STATUS, 32'h0);
    enable_detector();

    // windows back to back, a flag inside the second, and one right after the last while disabled
    for (int j = 0; j < case_stream_length; j++)
      if (bus.case_stream[j][96]) window_starts.push_back(j);
    for (int w = 1; w < window_starts.size(); w++)
      if (window_starts[w] != window_starts[w - 1] + WINDOW_SAMPLES)
        bus.fail("the lockout case must hold its windows back to back");
    reset_feed_options();
    feed_flag_extra.push_back(window_starts[1] + 100);
    ignored++;
    feed_filler_flag = 1'b1;
    ignored++;

    fork
      run_case("lockout", 0, 1'b1, latency);
      begin
        wait_status(STATUS_BUSY, STATUS_BUSY, 100000, "accumulation start");
        reg_write(replica_lo(5), ~bus.case_replicas[5][31:0], 1'b1);
        reg_write(replica_hi(5), ~bus.case_replicas[5][63:32], 1'b1);
        reg_write(ADDR_CANDIDATES, 1 + bus.case_settings[0] % 8, 1'b1);
        reg_write(ADDR_SCALE, bus.case_settings[1] ^ 1, 1'b1);
        reg_write(ADDR_OCCASIONS, bus.case_settings[2] + 1, 1'b1);
        reg_write(ADDR_THRESHOLD, bus.case_settings[3] ^ 1, 1'b1);
        reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_PROBE, 1'b1);
        reg_read(ADDR_CONTROL, CONTROL_ENABLE);
        reg_read(ADDR_CANDIDATES, bus.case_settings[0]);
        reg_read(ADDR_SCALE, bus.case_settings[1]);
        reg_read(ADDR_OCCASIONS, bus.case_settings[2]);
        reg_read(ADDR_THRESHOLD, bus.case_settings[3]);

        wait_occasions_done(1);
        reg_write(ADDR_CONTROL, 32'h0);
        wait_status(STATUS_ENABLED | STATUS_BUSY, STATUS_BUSY, 2 * STATUS_AGE_PCLK, "disabled and busy");
        reg_write(ADDR_CONTROL, CONTROL_ENABLE, 1'b1);
        reg_write(ADDR_CONTROL, CONTROL_PROBE, 1'b1);
        reg_write(ADDR_SCALE, bus.case_settings[1] ^ 1, 1'b1);
        reg_write(replica_lo(5), ~bus.case_replicas[5][31:0], 1'b1);
        reg_write(replica_hi(5), ~bus.case_replicas[5][63:32], 1'b1);
        reg_read(ADDR_CONTROL, 32'h0);
      end
    join

    foreach (window_starts[w])
      $display("lockout: window %0d flag on stream beat %0d, accepted at clk_core edge %0d", w, window_starts[w],
               stream_accepted_at[window_starts[w]]);
    wait_idle("lockout report");
    wait_status(STATUS_DEFINED, ignored << 16, 2 * STATUS_AGE_PCLK, "ignored flags");
    enable_detector();
    disable_detector();
  endtask

  // Two reports against a stalled consumer: the first waits intact, the second is dropped
  task automatic test_overflow();
    logic [63:0] first_report [0:MAX_BEATS-1];
    longint first_valid;
    longint latency;
    load_case("single");
    load_replicas();
    write_case_settings();
    enable_detector();
    reset_feed_options();

    bus.m_ready_mode = 0;
    build_expected(0, bus.ring_index);
    for (int i = 0; i < expected_length; i++)
      first_report[i] = expected_beats[i];
    feed_case(bus.case_settings[2]);
    wait_idle("first report");
    if (bus.m_axis_tvalid !== 1'b1)
      bus.fail("no report waiting after the first accumulation");

    report_sequence = (report_sequence + 1) % 256;
    feed_case(bus.case_settings[2]);
    wait_idle("second report");
    wait_status(STATUS_OVERFLOW, STATUS_OVERFLOW, 2 * STATUS_AGE_PCLK, "overflow flag");
    report_sequence = (report_sequence + 1) % 256;

    for (int i = 0; i < expected_length; i++)
      expected_beats[i] = first_report[i];
    bus.m_ready_mode = 1;
    receive_report("stalled report", 100, first_valid);
    expect_silence(2000, "after the stalled report");

    report_sequence = 2;
    run_case("report after an overflow", 0, 1'b0, latency);
    reg_read(ADDR_STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW);
    reg_write(ADDR_CLEAR, CLEAR_OVERFLOW);
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_read(ADDR_STATUS, 32'h0, STATUS_OVERFLOW);
  endtask

  // Every partial sum saturated: 41-bit sums and the threshold on both sides of its edge
  task automatic test_saturate();
    longint latency;
    load_case("saturate");
    build_expected(0, 0);
    for (int k = 0; k < case_candidates; k++)
      if (expected_beats[2*k+1][40:0] !== 41'h0_FFFF_FFFF || expected_beats[2*k+2] !== 64'h1FF_FFFF_FE00)
        bus.fail($sformatf("the saturate case is not saturated for candidate %0d", k));
    load_replicas();
    write_case_settings();
    enable_detector();
    reset_feed_options();
    run_case("saturate", 0, 1'b0, latency);

    // peak * 2^13 against T * 512 * peak: detection exactly below T = 16
    for (int threshold = 15; threshold <= 16; threshold++) begin
      if (threshold == bus.case_settings[3]) continue;
      disable_detector();
      reg_write(ADDR_THRESHOLD, threshold);
      enable_detector();
      threshold_override = threshold;
      run_case($sformatf("saturate at T %0d", threshold), 0, 1'b0, latency);
    end
    threshold_override = -1;
  endtask

  // Register map, reset values and refused accesses
  task automatic test_registers();
    longint accepted;
    logic [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h100, 12'h400, 12'h7FC};
    for (int i = 0; i < 4; i++)
      reg_read(ADDR_ID + 12'(i), ID_VALUE);
    reg_read(ADDR_CAPABILITY, {8'h0, 8'(CANDIDATES), 8'(PARTITIONS), 8'(LANES)});
    reg_read(ADDR_CONTROL, 32'h0);
    reg_read(ADDR_STATUS, 32'h0);
    reg_read(ADDR_CANDIDATES, 32'd8);
    reg_read(ADDR_SCALE, 32'd0);
    reg_read(ADDR_OCCASIONS, 32'd1);
    reg_read(ADDR_THRESHOLD, 32'h80);
    reg_read(ADDR_OCCASION_CYCLES, 32'h0);

    // refused for the address
    reg_write(ADDR_ID, 32'h0, 1'b1);
    reg_write(ADDR_CAPABILITY, 32'h0, 1'b1);
    reg_write(ADDR_STATUS, 32'h0, 1'b1);
    reg_write(ADDR_OCCASION_CYCLES, 32'h0, 1'b1);
    reg_read(ADDR_CLEAR, 32'h0, 32'h0, 1'b1);
    reg_read(replica_lo(0), 32'h0, 32'h0, 1'b1);
    reg_read(replica_hi(255), 32'h0, 32'h0, 1'b1);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], 32'h0, 32'h0, 1'b1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // ranges and reserved bits
    for (int c = 1; c <= 8; c++) begin
      reg_write(ADDR_CANDIDATES, c);
      reg_read(ADDR_CANDIDATES, c);
    end
    reg_write(ADDR_CANDIDATES, 0, 1'b1);
    reg_write(ADDR_CANDIDATES, 9, 1'b1);
    reg_write(ADDR_CANDIDATES, 15, 1'b1);
    reg_read(ADDR_CANDIDATES, 8);
    reg_write(ADDR_SCALE, 32'hFFFF_FFFF);
    reg_read(ADDR_SCALE, 32'h3F);
    reg_write(ADDR_OCCASIONS, 0, 1'b1);
    reg_read(ADDR_OCCASIONS, 1);
    reg_write(ADDR_OCCASIONS, 32'hFFFF_FFFF);
    reg_read(ADDR_OCCASIONS, 32'hFF);
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_read(ADDR_THRESHOLD, 32'hFFFF);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    reg_read(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_PROBE, 1'b1);
    reg_read(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, CONTROL_PROBE);
    reg_read(ADDR_CONTROL, CONTROL_PROBE);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CLEAR, 32'hFFFF_FFFF);
    write_settings(1, 0, 1, 32'h80);

    // settings, replicas and PROBE are locked while enabled
    enable_detector();
    reg_write(ADDR_CANDIDATES, 2, 1'b1);
    reg_write(ADDR_SCALE, 1, 1'b1);
    reg_write(ADDR_OCCASIONS, 2, 1'b1);
    reg_write(ADDR_THRESHOLD, 1, 1'b1);
    reg_write(replica_lo(3), 32'h0, 1'b1);
    reg_write(replica_hi(3), 32'h0, 1'b1);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_PROBE, 1'b1);
    reg_write(ADDR_CONTROL, CONTROL_PROBE, 1'b1);
    reg_read(ADDR_CONTROL, CONTROL_ENABLE);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE);
    disable_detector();
    reg_read(ADDR_CANDIDATES, 1);
    reg_read(ADDR_SCALE, 0);
    reg_read(ADDR_OCCASIONS, 1);
    reg_read(ADDR_THRESHOLD, 32'h80);

    // IGNORED saturates at 255 and clears
    for (int i = 0; i < 260; i++)
      send_beat(2'b01, random_sample(), accepted);
    wait_status(STATUS_DEFINED, 32'hFF_0000, 2 * STATUS_AGE_PCLK, "IGNORED saturated");
    reg_write(ADDR_CLEAR, CLEAR_IGNORED);
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_read(ADDR_STATUS, 32'h0);

    // accesses while the core is held in reset
    bus.rst_core_n = 1'b0;
    wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 2 * STATUS_AGE_PCLK, "core reset seen");
    reg_read(ADDR_STATUS, STATUS_CORE_RESET);
    reg_read(ADDR_OCCASION_CYCLES, 32'h0);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE, 1'b1);
    reg_write(ADDR_CONTROL, CONTROL_PROBE, 1'b1);
    reg_write(ADDR_CLEAR, CLEAR_IGNORED, 1'b1);
    reg_write(replica_lo(7), 32'h1234_5678);
    reg_write(replica_hi(7), 32'h9ABC_DEF0, 1'b1);
    reg_write(ADDR_CANDIDATES, 3);
    reg_write(ADDR_SCALE, 5);
    reg_write(ADDR_OCCASIONS, 4);
    reg_write(ADDR_THRESHOLD, 32'h100);
    reg_read(ADDR_CONTROL, 32'h0);
    bus.rst_core_n = 1'b1;
    report_sequence = 0;
    bus.forget_ring();
    wait_core_confirmed("core reset released");
    wait_pclk(STATUS_AGE_PCLK + 1);
    reg_read(ADDR_OCCASION_CYCLES, 32'h0);
    reg_read(ADDR_CANDIDATES, 3);
    reg_read(ADDR_SCALE, 5);
    reg_read(ADDR_OCCASIONS, 4);
    reg_read(ADDR_THRESHOLD, 32'h100);
    reg_read(ADDR_STATUS, 32'h0);
    enable_detector();
    disable_detector();
  endtask

  // The first access after a reset, started in the first pclk cycle after the release
  task automatic access_after_reset(input bit core, input bit registers, input logic [11:0] address,
                                    input logic [31:0] data);
    fork
      reset_pulse(core, registers, RESET_MIN_NS);
      begin
        wait (bus.rst_core_n === 1'b0 || bus.preset_n === 1'b0);
        wait (bus.rst_core_n === 1'b1 && bus.preset_n === 1'b1);
        reg_write(address, data, 1'b1);
      end
    join
  endtask

  task automatic check_register_defaults();
    reg_read(ADDR_CONTROL, 32'h0);
    reg_read(ADDR_CANDIDATES, 32'd8);
    reg_read(ADDR_SCALE, 32'd0);
    reg_read(ADDR_OCCASIONS, 32'd1);
    reg_read(ADDR_THRESHOLD, 32'h80);
  endtask

  // STATUS read back to back from the given pclk cycle after a core reset of minimum length. The read that first
  // shows CORE_RESET clear had its data registered at the edge that raised pready, so the core was confirmed at
  // least one pclk edge before that, and that edge may not come before the earliest confirmation.
  task automatic check_confirmation_time(input int offset);
    realtime released;
    realtime confirmed_by;
    logic [31:0] status;
    int reads = 0;
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    released = $realtime;
    wait_pclk(offset);
    forever begin
      read_status(status);
      reads++;
      if ((status & STATUS_CORE_RESET) == 0) break;
      if (reads > 40) begin
        bus.fail("core not confirmed 40 reads after a core reset");
        return;
      end
    end
    confirmed_by = bus.pready_edge_time - PCLK_NS;
    if (confirmed_by - released < CONFIRM_MIN_NS)
      bus.fail($sformatf("core confirmed by %0.1f ns after a core reset rose (reads from pclk cycle %0d), expected %0.1f or later",
                         confirmed_by - released, offset, CONFIRM_MIN_NS));
    reg_read(ADDR_OCCASION_CYCLES, 32'h0);
  endtask

  // Each reset alone in mid-traffic, then both together, each at its minimum length. Every reset
  // is followed by an accumulation checked against the model, which also shows that no report of
  // the abandoned accumulation leaves later.
  task automatic test_resets();
    longint latency;
    longint reference;
    longint accepted;
    bit seen = 1'b0;
    logic [31:0] status;

    // earliest confirmation, with the reads at each phase of their three-cycle access
    for (int offset = 0; offset < 3; offset++)
      check_confirmation_time(offset);

    load_case("single");
    load_replicas();
    write_case_settings();
    enable_detector();
    reset_feed_options();

    // core reset alone in the middle of an occasion
    feed_case(bus.case_settings[2]);
    reference = stream_accepted_at[bus.case_meta[0]];
    wait_until_edge(reference + occasion_cycles_nominal(case_candidates) / 2);
    #(bus.period_ns * 0.3);
    access_after_reset(1'b1, 1'b0, ADDR_CONTROL, CONTROL_ENABLE);
    reg_read(ADDR_CONTROL, 32'h0);
    reg_read(ADDR_CANDIDATES, bus.case_settings[0]);
    reg_read(ADDR_SCALE, bus.case_settings[1]);
    reg_read(ADDR_OCCASIONS, bus.case_settings[2]);
    reg_read(ADDR_THRESHOLD, bus.case_settings[3]);
    wait_core_confirmed("after the core reset");
    check_reset_status();

    // the register side sees even a minimum-length core reset
    fork
      begin
        #(bus.period_ns * 0.6);
        reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      end
      for (int i = 0; i < 2 * STATUS_AGE_PCLK / 3 + 2 && !seen; i++) begin
        read_status(status);
        seen = (status & STATUS_CORE_RESET) != 0;
      end
    join
    if (!seen)
      bus.fail("STATUS never showed CORE_RESET for a core reset of minimum length");
    wait_core_confirmed("after the second core reset");
    check_reset_status();
    enable_detector();
    run_case("after the core reset", 0, 1'b0, latency);

    // register reset alone between two occasions of an accumulation
    disable_detector();
    write_settings(bus.case_settings[0], bus.case_settings[1], 2, bus.case_settings[3]);
    enable_detector();
    feed_case(2);
    wait_occasions_done(1);
    send_beat(2'b01, random_sample(), accepted);
    send_samples(300, 1);
    wait_status(STATUS_ENABLED | STATUS_BUSY | STATUS_OCCASIONS, STATUS_ENABLED | STATUS_BUSY | 32'h100,
                2 * STATUS_AGE_PCLK, "between two occasions");

    // an access that starts during the reset waits for it, then finds the core unconfirmed
    fork
      begin
        #(bus.period_ns * 0.45);
        reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
      end
      begin
        wait (bus.preset_n === 1'b0);
        #2.0;
        reg_write(ADDR_CONTROL, CONTROL_ENABLE, 1'b1);
      end
    join
    check_register_defaults();
    wait_core_confirmed("after the register reset");
    check_reset_status();
    access_after_reset(1'b0, 1'b1, replica_hi(0), bus.case_replicas[0][63:32]);
    check_register_defaults();
    wait_core_confirmed("after the second register reset");
    check_reset_status();
    write_case_settings();
    enable_detector();
    run_case("after the register reset", 0, 1'b0, latency);

    // both together, with a report waiting and the next occasion running
    wait_idle("before both resets");
    bus.m_ready_mode = 0;
    feed_case(bus.case_settings[2]);
    wait_idle("report left waiting");
    feed_case(bus.case_settings[2]);
    reference = stream_accepted_at[bus.case_meta[0]];
    wait_until_edge(reference + occasion_cycles_nominal(case_candidates) / 3);
    #(bus.period_ns * 0.7);
    access_after_reset(1'b1, 1'b1, replica_hi(0), bus.case_replicas[0][63:32]);
    bus.m_ready_mode = 1;
    expect_silence(500, "the waiting report after both resets");
    check_register_defaults();
    wait_core_confirmed("after both resets");
    check_reset_status();
    write_case_settings();
    enable_detector();
    run_case("after both resets", 0, 1'b0, latency);
  endtask

  // A reset in every cycle of a register handshake
  task automatic test_reset_sweep();
    logic [31:0] rdata;
    bit error;
    bit dropped;
    int waits;
    longint start;
    longint length;
    int span;
    bit outcome [$];
    int first_clean;
    longint latency;
    load_case("single");
    load_replicas();
    write_case_settings();

    // a replica write without a reset, timed
    reg_write(replica_lo(0), bus.case_replicas[0][31:0]);
    fork
      apb_transfer(1'b1, replica_hi(0), bus.case_replicas[0][63:32], rdata, error, waits, dropped);
      begin
        wait (bus.apb_psel === 1'b1 && bus.apb_penable === 1'b0);
        start = bus.core_edges;
      end
    join
    length = bus.core_edges - start;
    span = int'(length) + 24;
    $display("reset sweep: replica write takes %0d clk_core cycles, sweeping %0d", length, span);

    // core reset at every clk_core cycle of it
    for (int offset = 0; offset < span; offset++) begin
      int word = offset % 256;
      reg_write(replica_lo(word), bus.case_replicas[word][31:0]);
      fork
        apb_transfer(1'b1, replica_hi(word), bus.case_replicas[word][63:32], rdata, error, waits, dropped);
        begin
          wait (bus.apb_psel === 1'b1 && bus.apb_penable === 1'b0);
          wait_core_edges(offset);
          #(bus.period_ns * 0.3);
          reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
        end
      join
      if (dropped)
        bus.fail("replica write dropped without a register reset");
      outcome.push_back(error);
      wait_core_confirmed($sformatf("core reset at offset %0d", offset));
      reg_read(ADDR_CONTROL, 32'h0);
      check_reset_status();
    end
    first_clean = span;
    foreach (outcome[i])
      if (!outcome[i] && first_clean == span) first_clean = i;
    foreach (outcome[i])
      if (outcome[i] != (i < first_clean))
        bus.fail($sformatf("replica write outcome not monotonic over the reset offset: pslverr %b at offset %0d, first clean %0d",
                       outcome[i], i, first_clean));
    if (!outcome[0] || outcome[span - 1])
      bus.fail("a core reset at the start of a replica write must refuse it, one after it must not");
    $display("reset sweep: pslverr up to offset %0d of %0d", first_clean - 1, span);

    // register reset at every pclk cycle of it
    for (int offset = 0; offset < HANDSHAKE_PCLK + 4; offset++) begin
      reg_write(replica_lo(1), bus.case_replicas[1][31:0]);
      fork
        apb_transfer(1'b1, replica_hi(1), bus.case_replicas[1][63:32], rdata, error, waits, dropped);
        begin
          wait (bus.apb_psel === 1'b1 && bus.apb_penable === 1'b0);
          wait_pclk(offset);
          #3.1;
          reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
        end
      join
      if (!dropped && error)
        bus.fail($sformatf("replica write refused although the register reset came %0d pclk cycles later", offset));
      check_register_defaults();
      wait_core_confirmed($sformatf("register reset at offset %0d", offset));
      check_reset_status();
      reg_write(replica_lo(1), bus.case_replicas[1][31:0]);
      reg_write(replica_hi(1), bus.case_replicas[1][63:32]);
      write_case_settings();
    end

    // core reset at every pclk cycle of an enable
    for (int offset = 0; offset < HANDSHAKE_PCLK + 4; offset++) begin
      fork
        apb_transfer(1'b1, ADDR_CONTROL, CONTROL_ENABLE, rdata, error, waits, dropped);
        begin
          wait (bus.apb_psel === 1'b1 && bus.apb_penable === 1'b0);
          wait_pclk(offset);
          #1.3;
          reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
        end
      join
      wait_core_confirmed($sformatf("core reset during an enable at offset %0d", offset));
      reg_read(ADDR_CONTROL, 32'h0);
      check_reset_status();
    end

    enable_detector();
    run_case("after the reset sweep", 0, 1'b0, latency);
  endtask

  // Resets of random kind, time and length in random traffic
  task automatic test_reset_random();
    int iterations = 4;
    longint latency;
    load_case("single");
    load_replicas();
    void'($value$plusargs("iterations=%d", iterations));

    for (int iteration = 0; iteration < iterations; iteration++) begin
      int candidates = random_range(1, 2);
      int kind = random_range(1, 3);
      bit core = kind[0];
      bit registers = kind[1];
      real length_ns = RESET_MIN_NS + random_range(0, 72);
      longint delay = random_range(100, 3 * int'(occasion_cycles_nominal(candidates)) / 2);
      int access_delay = random_range(0, 3);
      logic [31:0] rdata;
      bit error;
      bit dropped;
      int waits;

      write_settings(candidates, random_range(6, 12), random_range(1, 2), random_range(1, 400));
      enable_detector();
      bus.m_ready_mode = 2;
      feed_abort = 1'b0;
      fork
        while (!feed_abort) begin
          longint accepted;
          send_beat({1'b0, random32() % 500 == 0}, random_sample(), accepted);
          wait_core_edges(random_range(0, 3));
        end
        begin
          wait_core_edges(delay);
          #(bus.period_ns * random_range(1, 9) / 10.0);
          $display("reset_random: %s reset of %0.0f ns after %0d cycles",
                   kind == 1 ? "core" : kind == 2 ? "register" : "both", length_ns, delay);
          feed_abort = 1'b1;
          reset_pulse(core, registers, length_ns);
          wait_pclk(access_delay);
          apb_transfer(1'b1, ADDR_CONTROL, CONTROL_ENABLE, rdata, error, waits, dropped);
          if (access_delay == 0 && !error)
            bus.fail("enable accepted in the first cycle after a reset");
        end
      join
      feed_abort = 1'b0;
      bus.m_ready_mode = 1;
      wait_core_confirmed("after a random reset");
      reg_write(ADDR_CONTROL, 32'h0);
      wait_pclk(STATUS_AGE_PCLK + 1);
      if (registers)
        check_register_defaults();
      check_reset_status();
      wait_core_edges(200);
      flush_received();
      expect_silence(400, "after a random reset");
    end

    write_case_settings();
    enable_detector();
    run_case("after random resets", 0, 1'b0, latency);
  endtask

  // Run selection, watchdog and verdict
  task automatic run();
    longint watchdog_ns;
    int seed;
    if (!$value$plusargs("test=%s", bus.test_name))
      bus.test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (!$value$plusargs("max_errors=%d", bus.max_errors))
      bus.max_errors = 1;
    void'(random32());
    $display("test %s, clk_core %0.3f ns, pclk phase %0.3f ns", bus.test_name, bus.period_ns, bus.pclk_phase_ns);

    // about twice the longest run at each size, longer for fewer lanes
    case (bus.test_name)
      "workload": watchdog_ns = 250_000;
      "probe", "registers": watchdog_ns = 40_000;
      default: watchdog_ns = 150_000;
    endcase
    watchdog_ns = watchdog_ns * 16 / LANES;
    fork
      begin
        #(watchdog_ns * 1.0);
        $display("BENCH FAIL: %s: watchdog after %0d ns", bus.test_name, watchdog_ns);
        $fatal(1, "BENCH FAIL");
      end
    join_none

    start_up();
    case (bus.test_name)
      "workload": test_workload();
      "probe": test_probe();
      "ring": test_ring();
      "lockout": test_lockout();
      "overflow": test_overflow();
      "saturate": test_saturate();
      "registers": test_registers();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      default: bus.fail($sformatf("unknown test %s", bus.test_name));
    endcase
    finish_run();
  endtask

endclass

module rim_tb;

  rim_tb_bus bus ();

  logic scan_en = 1'b0;
  logic [TOP_SCAN_IN-1:0] scan_in = '0;
  logic [TOP_SCAN_OUT-1:0] scan_out;

  rim_top dut (
    .clk_core(bus.clk_core),
    .pclk(bus.pclk),
    .rst_core_n(bus.rst_core_n),
    .preset_n(bus.preset_n),
    .s_axis_tdata(bus.s_axis_tdata),
    .s_axis_tuser(bus.s_axis_tuser),
    .s_axis_tvalid(bus.s_axis_tvalid),
    .s_axis_tready(bus.s_axis_tready),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tready(bus.m_axis_tready),
    .apb_psel(bus.apb_psel),
    .apb_penable(bus.apb_penable),
    .apb_pwrite(bus.apb_pwrite),
    .apb_paddr(bus.apb_paddr),
    .apb_pwdata(bus.apb_pwdata),
    .apb_prdata(bus.apb_prdata),
    .apb_pready(bus.apb_pready),
    .apb_pslverr(bus.apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files. They are read into arrays of the module and copied to the interface, because
  // $readmemh into an array that a virtual interface reaches fails to build in Verilator.
  logic [99:0] stream_file [0:8191];
  logic [63:0] replicas_file [0:255];
  logic [31:0] settings_file [0:3];
  logic [63:0] report_file [0:1023];
  logic [31:0] meta_file [0:63];

  initial forever begin
    wait (bus.case_request);
    for (int i = 0; i < 8192; i++)
      stream_file[i] = {4'hF, 96'h0};
    for (int i = 0; i < 1024; i++)
      report_file[i] = 64'hFF00_0000_0000_0000;
    for (int i = 0; i < 256; i++)
      replicas_file[i] = 'x;
    for (int i = 0; i < 4; i++)
      settings_file[i] = 'x;
    for (int i = 0; i < 64; i++)
      meta_file[i] = 'x;
    $readmemh({bus.case_directory, "/stream.hex"}, stream_file);
    $readmemh({bus.case_directory, "/replicas.hex"}, replicas_file);
    $readmemh({bus.case_directory, "/settings.hex"}, settings_file);
    $readmemh({bus.case_directory, "/report.hex"}, report_file);
    $readmemh({bus.case_directory, "/meta.hex"}, meta_file);
    bus.case_stream = stream_file;
    bus.case_replicas = replicas_file;
    bus.case_settings = settings_file;
    bus.case_report = report_file;
    bus.case_meta = meta_file;
    bus.case_request = 1'b0;
  end

  initial begin : main
    rim_tb_bench bench;
    bench = new(bus);
    bench.run();
  end

endmodule
