// Status reads across resets: while the core is in reset, STATUS reads CORE_RESET alone and OCCASION_CYCLES reads 0,
// also at the pclk edge where the reset first arrives and the copy still holds the fields from before it
// (Hinsdale-RIM interface, sections Registers and Resets).
`timescale 1ns/1ps

module status_reset_tb;
  import rim_pkg::*;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CANDIDATES = 12'h014;
  localparam logic [11:0] ADDRESS_OCCASIONS = 12'h01C;
  localparam logic [11:0] ADDRESS_OCCASION_CYCLES = 12'h024;
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;

  localparam int RESET_CORE = 0;
  localparam int RESET_REGISTER = 1;
  localparam int RESET_BOTH = 2;

  localparam int ROUNDS = 96;
  localparam int OCCASION_EVERY = 4;
  localparam int WINDOW_SAMPLES = 767;
  localparam int OCCASION_CANDIDATES = 1;
  localparam int OCCASION_MINIMUM = 65536 * OCCASION_CANDIDATES / LANES;
  localparam int OCCASION_FILL = 1000;
  localparam int AFTER_READS = 4;
  localparam int ROUND_READS = 400;
  localparam int POLL_READS = 3000;
  // An access waits through a register reset, which lasts up to 60 pclk cycles here.
  localparam int WAIT_LIMIT = 100;

  // coverage for a pass
  localparam int MIN_RESET_READS = 50;
  localparam int MIN_EDGE_READS = 5;
  localparam int MIN_OCCASIONS = 3;
  localparam int MIN_CYCLES_RESET_READS = 5;

  logic                    clk_core = 1'b0;
  logic                    pclk = 1'b0;
  logic                    rst_core_n = 1'b0;
  logic                    preset_n = 1'b0;
  logic [WORD_BITS-1:0]    s_axis_tdata = '0;
  logic [1:0]              s_axis_tuser = '0;
  logic                    s_axis_tvalid = 1'b0;
  logic                    s_axis_tready;
  logic [63:0]             m_axis_tdata;
  logic                    m_axis_tlast;
  logic                    m_axis_tvalid;
  logic                    m_axis_tready = 1'b1;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [11:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    scan_en = 1'b0;
  logic [TOP_SCAN_IN-1:0]  scan_in = '0;
  logic [TOP_SCAN_OUT-1:0] scan_out;

  rim_top u_dut (.*);

  real period_ns = 0.833;
  int unsigned random_state = 1;
  int failures = 0;
  int round = 0;

  // round state
  bit released;
  bit round_saw_reset;
  int clear_run;

  // counts
  int resets_by_kind [3];
  int status_reads = 0;
  int reset_reads = 0;
  int edge_reads = 0;
  int cycles_reads = 0;
  int cycles_reset_reads = 0;
  int cycles_edge_reads = 0;
  int occasions = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // The pclk side's core_ready, sampled ahead of each rising pclk edge, is the only signal read inside the block. The
  // ports cannot show whether the edge that took an OCCASION_CYCLES read had the core in reset, nor which edge first
  // saw a reset, and the checks and coverage below depend on both.
  bit ready_at_edge;
  bit ready_at_previous_edge;

  always @(posedge pclk) begin
    ready_at_previous_edge = ready_at_edge;
    ready_at_edge = u_dut.core_ready;
  end

  function automatic void fail(input string message);
    failures++;
    $error("STATUS_RESET: round %0d: %s", round, message);
  endfunction

  // xorshift, so that a seed gives the same run in any simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned draw(input int unsigned limit);
    return next_random() % limit;
  endfunction

  // APB, entered and left at a falling pclk edge so that accesses follow back to back
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read,
                     output bit error, output bit in_reset, output bit first_in_reset);
    int waits = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      if (++waits > WAIT_LIMIT) begin
        fail($sformatf("access to %h never completed", address));
        break;
      end
    end while (apb_pready !== 1'b1);

    // The read data was taken at the last rising edge.
    read = apb_prdata;
    error = apb_pslverr;
    in_reset = !ready_at_edge;
    first_in_reset = !ready_at_edge && ready_at_previous_edge;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read;
    bit error;
    bit in_reset;
    bit first_in_reset;
    apb(1'b1, address, data, read, error, in_reset, first_in_reset);
    if (error) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit in_reset,
                               output bit first_in_reset);
    bit error;
    apb(1'b0, address, '0, value, error, in_reset, first_in_reset);
    if (error) fail($sformatf("read of %h refused", address));
  endtask

  // checks
  function automatic void check_status(input logic [31:0] status, input bit in_reset, input bit first_in_reset);
    string where;
    where = first_in_reset ? " at the first edge in reset" : "";
    status_reads++;
    if (first_in_reset) edge_reads++;
    if (status[2] !== in_reset)
      fail($sformatf("STATUS read %h, but the core was %s at the edge that took it", status,
                     in_reset ? "in reset" : "running"));
    if (status[2] === 1'b1) begin
      reset_reads++;
      if (status !== STATUS_CORE_RESET)
        fail($sformatf("STATUS read %h with CORE_RESET set%s, expected %h", status, where, STATUS_CORE_RESET));
      round_saw_reset = 1'b1;
      clear_run = 0;
    end else if (round_saw_reset) begin
      if (clear_run == 0 && status !== 32'h0)
        fail($sformatf("first STATUS read after the reset gave %h, expected 0", status));
      clear_run++;
    end
  endfunction

  function automatic void check_cycles(input logic [31:0] cycles, input bit in_reset, input bit first_in_reset);
    cycles_reads++;
    if (in_reset) begin
      cycles_reset_reads++;
      if (first_in_reset) cycles_edge_reads++;
      if (cycles !== 32'h0)
        fail($sformatf("OCCASION_CYCLES read %h with the core in reset%s, expected 0", cycles,
                       first_in_reset ? " at the first edge in reset" : ""));
    end else if (round_saw_reset && cycles !== 32'h0) begin
      fail($sformatf("OCCASION_CYCLES read %h after the reset, expected 0", cycles));
    end
  endfunction

  // Beats on s_axis, the first with its own tuser; left at a falling pclk edge
  task automatic send_beats(input int count, input logic [1:0] first_user, input logic [1:0] user);
    @(negedge clk_core);
    for (int i = 0; i < count; i++) begin
      s_axis_tdata = {next_random(), next_random(), next_random()};
      s_axis_tuser = i == 0 ? first_user : user;
      s_axis_tvalid = 1'b1;
      do @(posedge clk_core); while (s_axis_tready !== 1'b1);
      @(negedge clk_core);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    @(negedge pclk);
  endtask

  // Enable, count some ignored probe beats and, in an occasion round, finish the first of two occasions, so that
  // the copy holds non-zero fields when the reset comes.
  task automatic prepare(input bit occasion);
    logic [31:0] value;
    logic [31:0] expected;
    bit in_reset;
    bit first_in_reset;
    int probes;
    int polls;

    if (occasion) begin
      write_register(ADDRESS_CANDIDATES, 32'(OCCASION_CANDIDATES));
      write_register(ADDRESS_OCCASIONS, 32'd2);
    end
    write_register(ADDRESS_CONTROL, CONTROL_ENABLE);

    probes = 1 + draw(4);
    send_beats(probes, 2'b10, 2'b10);
    expected = {8'd0, 8'(probes), 8'd0, 8'h01};
    if (occasion) begin
      send_beats(WINDOW_SAMPLES, 2'b01, 2'b00);
      expected = {8'd0, 8'(probes), 8'd1, 8'h03};
    end

    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, value, in_reset, first_in_reset);
      check_status(value, in_reset, first_in_reset);
    end while (value !== expected && ++polls < POLL_READS);
    if (value !== expected) fail($sformatf("STATUS reads %h before the reset, expected %h", value, expected));

    // One snapshot may show the occasion done before its cycle count.
    if (occasion) begin
      polls = 0;
      do begin
        read_register(ADDRESS_OCCASION_CYCLES, value, in_reset, first_in_reset);
        check_cycles(value, in_reset, first_in_reset);
      end while (value === 32'h0 && ++polls < 40);
      if ($isunknown(value) || value < OCCASION_MINIMUM || value >= OCCASION_MINIMUM + OCCASION_FILL)
        fail($sformatf("OCCASION_CYCLES reads %0d before the reset, expected %0d plus holds and fill", value,
                       OCCASION_MINIMUM));
      else
        occasions++;
    end
  endtask

  // Lengths from the 48 ns minimum, which may end before the pclk side sees the reset, to far beyond confirmation
  function automatic real reset_length();
    case (draw(3))
      0: return 48.0 + draw(12000) / 1000.0;
      1: return 60.0 + draw(90000) / 1000.0;
      default: return 150.0 + draw(450000) / 1000.0;
    endcase
  endfunction

  task automatic pulse(input bit register_reset, input real delay_ns, input real length_ns);
    #(delay_ns);
    if (register_reset) preset_n = 1'b0;
    else rst_core_n = 1'b0;
    #(length_ns);
    if (register_reset) preset_n = 1'b1;
    else rst_core_n = 1'b1;
  endtask

  task automatic read_across(input bit occasion);
    logic [31:0] value;
    bit in_reset;
    bit first_in_reset;
    bit cycles_turn;
    int reads;

    cycles_turn = occasion && draw(2) == 0;
    reads = 0;
    while (!(released && round_saw_reset && clear_run >= AFTER_READS)) begin
      if (cycles_turn) begin
        read_register(ADDRESS_OCCASION_CYCLES, value, in_reset, first_in_reset);
        check_cycles(value, in_reset, first_in_reset);
      end else begin
        read_register(ADDRESS_STATUS, value, in_reset, first_in_reset);
        check_status(value, in_reset, first_in_reset);
      end
      cycles_turn = occasion && !cycles_turn;
      if (++reads > ROUND_READS) begin
        fail(round_saw_reset ? "CORE_RESET never cleared" : "CORE_RESET never read set");
        break;
      end
    end
  endtask

  // One reset, with STATUS read back to back from before it until after the core is confirmed
  task automatic reset_round(input int kind, input bit occasion);
    real lead_ns;
    real length_ns;
    real offset_ns;
    real other_length_ns;

    lead_ns = 20.0 + draw(60000) / 1000.0;
    length_ns = reset_length();
    offset_ns = draw(40000) / 1000.0;
    other_length_ns = reset_length();
    resets_by_kind[kind]++;

    released = 1'b0;
    fork
      begin
        case (kind)
          RESET_CORE: pulse(1'b0, lead_ns, length_ns);
          RESET_REGISTER: pulse(1'b1, lead_ns, length_ns);
          default: begin
            fork
              pulse(1'b0, lead_ns, length_ns);
              pulse(1'b1, lead_ns + offset_ns, other_length_ns);
            join
          end
        endcase
        released = 1'b1;
      end
      read_across(occasion);
    join
  endtask

  initial begin
    logic [31:0] status;
    bit in_reset;
    bit first_in_reset;
    bit occasion;
    int kind;
    int reads;
    string summary;

    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 1;

    // bring-up
    #60.0;
    rst_core_n = 1'b1;
    preset_n = 1'b1;
    @(negedge pclk);
    reads = 0;
    do begin
      read_register(ADDRESS_STATUS, status, in_reset, first_in_reset);
      check_status(status, in_reset, first_in_reset);
    end while (status[2] !== 1'b0 && ++reads < 100);
    if (status[2] !== 1'b0) fail("core never confirmed");

    for (round = 1; round <= ROUNDS; round++) begin
      occasion = round % OCCASION_EVERY == 0;
      if (occasion) begin
        kind = RESET_CORE;
      end else begin
        case (draw(10))
          0, 1: kind = RESET_REGISTER;
          2, 3: kind = RESET_BOTH;
          default: kind = RESET_CORE;
        endcase
      end
      round_saw_reset = 1'b0;
      clear_run = 0;
      prepare(occasion);
      reset_round(kind, occasion);
    end

    // coverage
    if (reset_reads < MIN_RESET_READS)
      fail($sformatf("only %0d STATUS reads with CORE_RESET set", reset_reads));
    if (edge_reads < MIN_EDGE_READS)
      fail($sformatf("only %0d STATUS reads at the first edge in reset", edge_reads));
    if (occasions < MIN_OCCASIONS)
      fail($sformatf("only %0d non-zero OCCASION_CYCLES reads before a reset", occasions));
    if (cycles_reset_reads < MIN_CYCLES_RESET_READS)
      fail($sformatf("only %0d OCCASION_CYCLES reads in reset", cycles_reset_reads));

    summary = $sformatf("%0d resets (%0d core, %0d register, %0d both)", ROUNDS, resets_by_kind[RESET_CORE],
                        resets_by_kind[RESET_REGISTER], resets_by_kind[RESET_BOTH]);
    summary = {summary, $sformatf(", %0d STATUS reads, %0d with CORE_RESET, %0d at the first edge in reset",
                                  status_reads, reset_reads, edge_reads)};
    summary = {summary, $sformatf(", %0d occasions read before a reset, %0d OCCASION_CYCLES reads in reset",
                                  occasions, cycles_reset_reads)};
    summary = {summary, $sformatf(", %0d at the first edge", cycles_edge_reads)};
    $display("STATUS_RESET: %s, %0d failures", summary, failures);
    if (failures == 0) $display("STATUS_RESET PASS");
    else $display("STATUS_RESET FAIL");
    $finish;
  end

  initial begin
    #2ms;
    fail("time-out");
    $display("STATUS_RESET FAIL");
    $finish;
  end

endmodule
