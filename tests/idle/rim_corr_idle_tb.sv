// Testbench of one rim_corr between occasions, with its ports driven as the top drives them
`timescale 1ns/1ps

module rim_corr_idle_tb;
  import rim_pkg::*;

  // The load bus carries every sample to all eight partitions, one beat every 312.5 cycles at
  // 3.84 Msps and 1.2 GHz, so beat k reaches the ports at tick k * 625 / 2 of the feed. The ring
  // writer sends ring index i to bank (i[2:0] + i[8:6]) mod 8, so eight running indices fill eight
  // banks and the own bank takes one sample in eight, every 2,500 cycles.
  localparam int BEAT_HALF_CYCLES = 625;
  localparam int WARM_BEATS = 8;

  // clock from +period_ns, in whole picoseconds so that the period is exact
  real period_ns = 0.833;
  logic clk_core = 1'b0;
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

  // Between occasions the top's crossbar registers no read, so its bank address and read data
  // stay 0, and the gated load-bus and sequencer registers hold their last values.
  logic                        rst_n = 1'b0;
  logic [2:0]                  part_id = '0;
  logic                        xrq_valid;
  logic [2:0]                  xrq_bank;
  logic [7:0]                  xrq_addr;
  logic                        xrd_valid = 1'b0;
  logic [WORD_BITS-1:0]        xrd_data = '0;
  logic                        xbq_valid = 1'b0;
  logic [7:0]                  xbq_addr = '0;
  logic                        xbd_valid;
  logic [WORD_BITS-1:0]        xbd_data;
  logic                        ld_valid = 1'b0;
  logic [1:0]                  ld_kind = '0;
  logic [2:0]                  ld_bank = '0;
  logic [7:0]                  ld_addr = '0;
  logic [WORD_BITS-1:0]        ld_data = '0;
  logic                        seq_start = 1'b0;
  logic                        seq_first = 1'b0;
  logic                        seq_last = 1'b0;
  logic [10:0]                 seq_base = '0;
  logic                        seq_hold = 1'b0;
  logic                        seq_readout = 1'b0;
  logic [3:0]                  cfg_candidates = 4'd8;
  logic [5:0]                  cfg_shift = '0;
  logic                        pk_valid;
  logic [31:0]                 pk_data;
  logic                        pk_done;
  logic                        scan_en = 1'b0;
  logic [CORR_SCAN_CHAINS-1:0] scan_in = '0;
  logic [CORR_SCAN_CHAINS-1:0] scan_out;

  rim_corr dut (.*);

  // run state
  int part = 6;
  int idle_beats = 128;
  string fault = "";
  string case_folder = "tests/cases/workload";
  int errors = 0;
  longint tick = 0;
  bit watching = 1'b0;
  int unsigned random_state = 32'h2545_F491;
  logic [63:0] replicas [CHIPS];
  logic [31:0] settings [5];
  logic [WORD_BITS-1:0] own_words [256];
  int own_samples = 0;
  int last_own_address = -1;

  // set once the bench reads the bank itself, which then answers
  bit xbq_valid_seen = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL tick %0d: %s", tick, message);
    if (errors >= 20) $fatal(1, "BENCH FAIL: stopped after 20 errors");
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // one clock cycle; outputs are judged on falling edges
  task automatic next();
    @(negedge clk_core);
    tick++;
    ld_valid = 1'b0;
    seq_start = 1'b0;
    if (watching) begin
      if ($isunknown({xrq_valid, xbd_valid, pk_valid, pk_done}))
        fail("an output valid or pk_done is unknown");
      else if (xrq_valid || pk_valid || pk_done || (xbd_valid && !xbq_valid_seen))
        fail($sformatf("activity between occasions: xrq_valid %b xbd_valid %b pk_valid %b pk_done %b", xrq_valid,
                       xbd_valid, pk_valid, pk_done));
    end
  endtask

  // load-bus write of ring index i
  task automatic load_sample(input int ring_index);
    logic [2:0] bank;
    bank = 3'(ring_index) + 3'(ring_index >> 6);
    ld_valid = 1'b1;
    ld_kind = LD_SAMPLE;
    ld_bank = bank;
    ld_addr = 8'(ring_index >> 3);
    ld_data = {random32(), random32(), random32()};
    if (bank == 3'(part)) begin
      own_words[ring_index >> 3] = ld_data;
      last_own_address = ring_index >> 3;
      own_samples++;
    end
  endtask

  // beats first to first + count - 1 of the feed that starts at tick origin
  task automatic feed(input longint origin, input int first, input int count);
    for (int k = first; k < first + count; k++) begin
      while (tick < origin + longint'(k) * BEAT_HALF_CYCLES / 2) next();
      next();
      load_sample(k % RING_SAMPLES);
      if (fault == "start" && k == first + count / 2) begin
        seq_start = 1'b1;
        seq_first = 1'b1;
        seq_last = 1'b1;
      end
    end
  endtask

  initial begin : main
    int handle;
    longint origin;
    longint start_tick;
    longint end_tick;
    realtime idle_start;
    realtime idle_end;

    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("idle_beats=%d", idle_beats));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("case=%s", case_folder));
    handle = $fopen({case_folder, "/replicas.hex"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: no case in %s", case_folder);
      $fatal(1, "BENCH FAIL");
    end
    $fclose(handle);
    for (int i = 0; i < 5; i++) settings[i] = 32'hFFFF_FFFF;
    $readmemh({case_folder, "/replicas.hex"}, replicas);
    $readmemh({case_folder, "/settings.hex"}, settings);
    if (settings[0] < 1 || settings[0] > CANDIDATES || settings[1] > 63) begin
      $display("BENCH FAIL: the settings of %s are incomplete", case_folder);
      $fatal(1, "BENCH FAIL");
    end

    // watchdog, about twice the run
    fork
      begin
        #(2000.0 + 2.0 * (idle_beats + WARM_BEATS) * 312.5 * period_ns);
        $display("BENCH FAIL: watchdog");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    // reset with the inputs at rest, and the settings that the sequencer committed at enable
    part_id = 3'(part);
    cfg_candidates = 4'(settings[0]);
    cfg_shift = 6'(settings[1]);
    repeat (10) next();
    rst_n = 1'b1;
    repeat (4) next();
    watching = 1'b1;

    // replicas, with junk above bit 63 as the ring writer sends it
    for (int n = 0; n < CHIPS; n++) begin
      next();
      ld_valid = 1'b1;
      ld_kind = LD_REPLICA;
      ld_addr = 8'(n);
      ld_data = {random32(), replicas[n]};
    end
    repeat (20) next();

    // samples; the window leaves out the warm-up beats
    origin = tick;
    feed(origin, 0, WARM_BEATS);
    while (tick < origin + longint'(WARM_BEATS) * BEAT_HALF_CYCLES / 2) next();
    idle_start = $realtime;
    start_tick = tick;
    feed(origin, WARM_BEATS, idle_beats);
    while (tick < origin + longint'(WARM_BEATS + idle_beats) * BEAT_HALF_CYCLES / 2) next();
    idle_end = $realtime;
    end_tick = tick;

    // the last own sample is in the bank, read as the crossbar reads it
    repeat (8) next();
    if (last_own_address < 0) begin
      fail("no sample reached the own bank");
    end else begin
      xbq_valid_seen = 1'b1;
      next();
      xbq_valid = 1'b1;
      xbq_addr = 8'(last_own_address);
      next();
      xbq_valid = 1'b0;
      xbq_addr = '0;
      repeat (2) next();
      if (xbd_valid !== 1'b1 || xbd_data !== own_words[last_own_address])
        fail($sformatf("bank read of address %0d: valid %b data %h, expected %h", last_own_address, xbd_valid,
                       xbd_data, own_words[last_own_address]));
      next();
    end

    $display("idle: partition %0d, %0d beats in %0d cycles, %0d to the own bank", part, idle_beats,
             end_tick - start_tick, own_samples);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE idle_beats %0d", idle_beats);
    $display("FIGURE cycles %0d", end_tick - start_tick);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d error(s)", errors);
    $finish;
  end

endmodule
