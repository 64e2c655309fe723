// Testbench of rim_top between occasions: set up for an occasion, then samples at the line rate and no window
`timescale 1ns/1ps

module rim_idle_tb;
  import rim_pkg::*;

  // Line rate: 3.84 Msps at 1.2 GHz is one beat every 312.5 clk_core cycles, so beat k is offered
  // at cycle k * 625 / 2 of the feed and the gaps alternate 312 and 313.
  localparam int BEAT_HALF_CYCLES = 625;
  localparam int WARM_BEATS = 8;
  localparam int HANDSHAKE_WAITS = 8;
  localparam int STATUS_AGE_PCLK = 12;
  localparam int XBAR_LATENCY = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CAPABILITY = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CANDIDATES = 12'h014;
  localparam logic [11:0] ADDR_SCALE = 12'h018;
  localparam logic [11:0] ADDR_OCCASIONS = 12'h01C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h020;
  localparam logic [11:0] ADDR_OCCASION_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_CARRIER = 12'h028;
  localparam logic [11:0] ADDR_REPLICA = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h5249_4D02;
  localparam logic [31:0] STATUS_ENABLED = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_DEFINED = 32'h00FF_FF1F;

  // ports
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
  logic scan_en = 1'b0;
  logic [TOP_SCAN_IN-1:0] scan_in = '0;
  logic [TOP_SCAN_OUT-1:0] scan_out;

  rim_top dut (.*);

  // clk_core from +period_ns, in whole picoseconds so that the period is exact
  real period_ns = 0.833;
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0) clk_core = 1'b1;
      #(high_ps / 1000.0) clk_core = 1'b0;
    end
  end

  // pclk at 10 ns, with the phase of the workload's bench
  initial begin
    #3.7;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // run state
  int errors = 0;
  int idle_beats = 128;
  string fault = "";
  longint core_edges = 0;
  longint beats_taken = 0;
  longint last_taken_edge = 0;
  bit armed = 1'b0;
  bit report_seen = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  // case data
  logic [63:0] replicas [256];
  logic [31:0] settings [5];

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (clk_core edge %0d, %0t)", message, core_edges, $time);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // monitors
  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (rst_core_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
      beats_taken <= beats_taken + 1;
      last_taken_edge <= core_edges;
    end
    if (armed) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("s_axis_tready or m_axis_tvalid unknown");
      else if (m_axis_tvalid)
        report_seen <= 1'b1;
    end
  end

  // APB master, driving on falling edges of pclk
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        break;
      end
      waits++;
      if (waits > HANDSHAKE_WAITS + 2) begin
        fail($sformatf("APB access to %h: no ready after %0d wait states", address, waits));
        error = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write %h to %h refused", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb(1'b0, address, 32'h0, value, error);
    if (error !== 1'b0 || $isunknown(value))
      fail($sformatf("read of %h: pslverr %b, value %h", address, error, value));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("read of %h: %h, expected %h", address, value, expected));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value) return;
      repeat (2) @(posedge pclk);
    end
    fail($sformatf("%s: STATUS %h, waited for %h under mask %h", what, status, value, mask));
  endtask

  // Sample feed. A beat is offered on a falling edge and held until an edge takes it; tdata keeps
  // its value after the beat, as a source that only drops tvalid would.
  task automatic send_beat(input logic [1:0] user, input logic [WORD_BITS-1:0] data, output longint taken);
    longint count_before = beats_taken;
    longint offered = core_edges;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tvalid = 1'b1;
    do @(negedge clk_core); while (beats_taken == count_before && core_edges < offered + 8);
    s_axis_tvalid = 1'b0;
    taken = last_taken_edge;
    if (beats_taken == count_before)
      fail("a beat offered at the line rate was not taken within 8 cycles");
  endtask

  function automatic logic [WORD_BITS-1:0] random_sample();
    return {random32(), random32(), random32()};
  endfunction

  // Offer beats first to first + count - 1 of the feed that starts at edge origin
  logic [WORD_BITS-1:0] last_sample;
  task automatic feed(input longint origin, input int first, input int count);
    longint taken;
    for (int k = first; k < first + count; k++) begin
      while (core_edges < origin + longint'(k) * BEAT_HALF_CYCLES / 2)
        @(negedge clk_core);
      last_sample = random_sample();
      send_beat({1'b0, fault == "window" && k == WARM_BEATS}, last_sample, taken);
    end
  endtask

  // Probe of the last sample's bank word, read back through requester 0
  task automatic probe_last(input int ring_index);
    logic [WORD_BITS-1:0] beat = '0;
    logic [63:0] first;
    logic [63:0] expected;
    logic [2:0] bank;
    logic [7:0] address;
    longint taken;
    longint limit;
    bank = 3'(ring_index) + 3'(ring_index >> 6);
    address = 8'(ring_index >> 3);
    beat[7:0] = 8'h01;
    beat[10:8] = bank;
    beat[23:16] = address;
    @(negedge clk_core);
    send_beat(2'b10, beat, taken);
    limit = core_edges + 200;
    while (!(m_axis_tvalid === 1'b1) && core_edges < limit) @(negedge clk_core);
    if (m_axis_tvalid !== 1'b1) begin
      fail("no probe response");
      return;
    end
    first = m_axis_tdata;
    expected = {8'h02, 1'b1, 4'b0, 3'd0, 5'b0, bank, 8'(XBAR_LATENCY), last_sample[95:64]};
    if (first !== expected)
      fail($sformatf("probe header %h, expected %h", first, expected));
    @(negedge clk_core);
    while (!(m_axis_tvalid === 1'b1) && core_edges < limit) @(negedge clk_core);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== last_sample[63:0] || m_axis_tlast !== 1'b1)
      fail($sformatf("probe data %h, expected %h", m_axis_tdata, last_sample[63:0]));
  endtask

  initial begin : main
    logic [31:0] value;
    logic [31:0] tag;
    longint origin;
    realtime idle_start;
    realtime idle_end;
    longint start_edge;
    longint end_edge;
    longint beats_before;
    int handle;
    string case_folder = "tests/cases/workload";

    void'($value$plusargs("idle_beats=%d", idle_beats));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("case=%s", case_folder));
    // Cases written before release 1.1 hold no TAG, so the settings' fifth word keeps its marker.
    handle = $fopen({case_folder, "/replicas.hex"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no case in %s", case_folder);
      $fatal(1, "BENCH FAIL");
    end
    $fclose(handle);
    for (int i = 0; i < 5; i++) settings[i] = 32'hFFFF_FFFF;
    $readmemh({case_folder, "/replicas.hex"}, replicas);
    $readmemh({case_folder, "/settings.hex"}, settings);
    if (settings[0] < 1 || settings[0] > CANDIDATES || settings[3] == 32'hFFFF_FFFF) begin
      $display("BENCH FAIL: the settings of %s are incomplete", case_folder);
      $fatal(1, "BENCH FAIL");
    end
    tag = settings[4] == 32'hFFFF_FFFF ? 32'h0 : settings[4];

    // watchdog, about twice the run
    fork
      begin
        #(60_000.0 + 2.0 * idle_beats * 312.5 * period_ns);
        $display("BENCH FAIL: watchdog");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    // reset and the core's confirmation
    #100.0;
    rst_core_n = 1'b1;
    preset_n = 1'b1;
    repeat (4) @(posedge pclk);
    armed = 1'b1;
    wait_status(STATUS_CORE_RESET, 32'h0, "core confirmation");
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CAPABILITY, {8'h0, 8'(CANDIDATES), 8'(PARTITIONS), 8'(LANES)});

    // replicas, settings and TAG of the workload case, then enable
    for (int n = 0; n < 256; n++) begin
      reg_write(ADDR_REPLICA + 12'(8 * n), replicas[n][31:0]);
      reg_write(ADDR_REPLICA + 12'(8 * n + 4), replicas[n][63:32]);
    end
    reg_write(ADDR_CANDIDATES, settings[0]);
    reg_write(ADDR_SCALE, settings[1]);
    reg_write(ADDR_OCCASIONS, settings[2]);
    reg_write(ADDR_THRESHOLD, settings[3]);
    reg_write(ADDR_CARRIER, tag);
    expect_read(ADDR_CANDIDATES, settings[0]);
    expect_read(ADDR_SCALE, settings[1]);
    expect_read(ADDR_OCCASIONS, settings[2]);
    expect_read(ADDR_THRESHOLD, settings[3]);
    expect_read(ADDR_CARRIER, tag);
    reg_write(ADDR_CONTROL, STATUS_ENABLED);
    wait_status(STATUS_DEFINED, STATUS_ENABLED, "enable");

    // samples at the line rate; the window leaves out the warm-up beats
    @(negedge clk_core);
    origin = core_edges;
    feed(origin, 0, WARM_BEATS);
    while (core_edges < origin + longint'(WARM_BEATS) * BEAT_HALF_CYCLES / 2) @(negedge clk_core);
    idle_start = $realtime;
    start_edge = core_edges;
    beats_before = beats_taken;
    feed(origin, WARM_BEATS, idle_beats);
    while (core_edges < origin + longint'(WARM_BEATS + idle_beats) * BEAT_HALF_CYCLES / 2) @(negedge clk_core);
    idle_end = $realtime;
    end_edge = core_edges;
    if (beats_taken - beats_before != idle_beats)
      fail($sformatf("%0d beats taken in the window, %0d offered", beats_taken - beats_before, idle_beats));

    // nothing ran: enabled and idle, no report, no flag, OCCASION_CYCLES still 0
    repeat (2 * STATUS_AGE_PCLK) @(posedge pclk);
    wait_status(STATUS_DEFINED, STATUS_ENABLED, "after the window");
    expect_read(ADDR_OCCASION_CYCLES, 32'h0);
    if (report_seen)
      fail("m_axis_tvalid rose between occasions");

    // the last sample is in its bank
    reg_write(ADDR_CONTROL, 32'h0);
    wait_status(STATUS_DEFINED, 32'h0, "disable");
    reg_write(ADDR_CONTROL, 32'h2);
    repeat (STATUS_AGE_PCLK) @(posedge pclk);
    probe_last(int'(beats_taken - 1) % RING_SAMPLES);

    $display("idle: %0d beats in %0d clk_core cycles, %0d beats in all", idle_beats, end_edge - start_edge,
             beats_taken);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE idle_beats %0d", idle_beats);
    $display("FIGURE cycles %0d", end_edge - start_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s)", errors);
    $finish;
  end

endmodule
