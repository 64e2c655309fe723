// Unit testbench of one correlator partition against the reference model's case files
`timescale 1ns / 1ps

module rim_corr_tb;
  import rim_pkg::*;

  localparam int STREAM_MAX = 16384;
  localparam int WINDOW = DELAYS + CHIPS - 1;
  localparam int ERROR_LIMIT = 20;

  // A pending sample counts as written only at a free bank cycle this many ticks after its load or later, so the bench
  // never relies on a faster pending register than the interface promises.
  localparam int PENDING_SETUP = 3;

  // clock
  real period_ns = 0.941;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // partition ports
  logic                        rst_n;
  logic [2:0]                  part_id;
  logic                        xrq_valid;
  logic [2:0]                  xrq_bank;
  logic [7:0]                  xrq_addr;
  logic                        xrd_valid;
  logic [WORD_BITS-1:0]        xrd_data;
  logic                        xbq_valid;
  logic [7:0]                  xbq_addr;
  logic                        xbd_valid;
  logic [WORD_BITS-1:0]        xbd_data;
  logic                        ld_valid;
  logic [1:0]                  ld_kind;
  logic [2:0]                  ld_bank;
  logic [7:0]                  ld_addr;
  logic [WORD_BITS-1:0]        ld_data;
  logic                        seq_start;
  logic                        seq_first;
  logic                        seq_last;
  logic [10:0]                 seq_base;
  logic                        seq_hold;
  logic                        seq_readout;
  logic [3:0]                  cfg_candidates;
  logic [5:0]                  cfg_shift;
  logic                        pk_valid;
  logic [31:0]                 pk_data;
  logic                        pk_done;
  logic                        scan_en;
  logic [CORR_SCAN_CHAINS-1:0] scan_in;
  logic [CORR_SCAN_CHAINS-1:0] scan_out;

  rim_corr dut (.*);

  // case data
  logic [99:0] stream [STREAM_MAX];
  logic [63:0] replicas [CHIPS];
  logic [31:0] settings [4];
  logic [31:0] partitions [PARTITIONS * 24 * 64];
  logic [31:0] meta [64 + 2 * STREAM_MAX / WINDOW];
  int beats;
  int starts [$];
  int candidates;
  int occasions;
  int accumulations;
  int part;
  int hold_phase;
  int reset_tick;
  int reset_ticks;
  bit reset_done = 0;

  // ring banks: the partition's own one is a shadow of what it should hold
  logic [WORD_BITS-1:0] bank_words [PARTITIONS][256];
  bit settled [256];
  int version [256];

  // bench state
  int tick = 0;
  int errors = 0;
  bit active = 0;
  bit pk_data_known = 0;
  bit reset_sampled = 0;
  logic [31:0] pk_data_last;
  bit feeding = 0;
  int fed = 0;
  int guard_start = 0;
  bit pending_busy = 0;
  int pending_tick = 0;
  int pending_free_tick = 0;
  int pending_addr = 0;
  int pending_index = 0;
  bit in_occasion = 0;
  int occasion_start_tick = 0;
  int occasion_done_tick = 0;
  int occasion_holds = 0;
  int occasion_early_holds = 0;
  int occasions_done = 0;
  int occasion_samples = 0;
  int window_base = 0;
  int watchdog = 0;
  int unsigned random_state = 32'h2545f491;

  // crossbar pipeline, index = ticks since the request was seen
  bit                   request_valid [8];
  logic [2:0]           request_bank [8];
  logic [7:0]           request_addr [8];
  bit                   request_drop [8];
  logic [WORD_BITS-1:0] request_word [8];

  // bank requests driven, index = ticks since driven
  bit         bank_read_valid [3];
  logic [7:0] bank_read_addr [3];
  bit         bank_read_check [3];
  int         bank_read_version [3];
  bit [7:0]   hold_history;

  // expected partition outputs by tick
  logic [31:0] pk_expect [int];
  logic [10:0] probe_expect [int];
  bit          probe_drop [int];

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [WORD_BITS-1:0] random_data();
    return {random_word(), random_word(), random_word()};
  endfunction

  function automatic int bank_of(int ring_index);
    return (ring_index + ring_index / 64) % 8;
  endfunction

  function automatic int ring_index_of(logic [2:0] bank, logic [7:0] addr);
    return 8 * int'(addr) + ((int'(bank) - int'(addr) / 8) & 7);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL tick %0d: %s", tick, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "partition bench failed");
    end
    $finish;
    forever @(negedge clk_core);
  endtask

  // output checks
  task automatic check_outputs();
    // pk_data keeps its word while pk_valid is low. It may change only at an edge that follows one that sampled
    // rst_n low, and it is unknown from the first reset until then.
    if (pk_data_known && !reset_sampled && pk_valid !== 1'b1 && pk_data !== pk_data_last) begin
      fail($sformatf("pk_data changed from %h to %h with pk_valid low", pk_data_last, pk_data));
    end
    pk_data_last = pk_data;
    reset_sampled = rst_n !== 1'b1;
    pk_data_known = pk_data_known || reset_sampled;

    if (!active) return;

    if (xbd_valid !== bank_read_valid[2]) begin
      fail($sformatf("xbd_valid %b, expected %b (xbq driven three ticks before)", xbd_valid, bank_read_valid[2]));
    end else if (bank_read_valid[2] && bank_read_check[2] && settled[bank_read_addr[2]]
                 && version[bank_read_addr[2]] == bank_read_version[2]
                 && xbd_data !== bank_words[part][bank_read_addr[2]]) begin
      fail($sformatf("xbd_data at address %0d is %h, expected %h", bank_read_addr[2], xbd_data,
                     bank_words[part][bank_read_addr[2]]));
    end

    if (hold_history[1] && xrq_valid !== 1'b0) fail("read request registered in the cycle after seq_hold");
    if (xrq_valid === 1'b1) begin
      if (probe_expect.exists(tick)) begin
        if ({xrq_bank, xrq_addr} !== probe_expect[tick]) begin
          fail($sformatf("probe request to bank %0d address %0d, expected bank %0d address %0d", xrq_bank, xrq_addr,
                         probe_expect[tick][10:8], probe_expect[tick][7:0]));
        end
      end else if (in_occasion) begin
        int offset;
        offset = (ring_index_of(xrq_bank, xrq_addr) - window_base - DELAYS_PER_PARTITION * part) & (RING_SAMPLES - 1);
        if (offset > DELAYS_PER_PARTITION + CHIPS - 2) begin
          fail($sformatf("read of bank %0d address %0d (ring index %0d) lies outside the samples of this partition",
                         xrq_bank, xrq_addr, ring_index_of(xrq_bank, xrq_addr)));
        end
      end else begin
        fail($sformatf("read request to bank %0d address %0d outside an occasion", xrq_bank, xrq_addr));
      end
    end else if (xrq_valid !== 1'b0) begin
      fail("xrq_valid unknown");
    end else if (probe_expect.exists(tick)) begin
      fail("probe request missing");
    end
    if (probe_expect.exists(tick)) probe_expect.delete(tick);

    if (pk_expect.exists(tick)) begin
      if (pk_valid !== 1'b1 || pk_data !== pk_expect[tick]) begin
        fail($sformatf("pk_valid %b pk_data %h, expected %h", pk_valid, pk_data, pk_expect[tick]));
      end
      pk_expect.delete(tick);
    end else if (pk_valid !== 1'b0) begin
      fail($sformatf("pk_valid %b with no word due (pk_data %h)", pk_valid, pk_data));
    end

    if (pk_done === 1'b1) begin
      if (in_occasion) begin
        in_occasion = 1'b0;
        occasion_done_tick = tick;
        occasions_done++;
      end else begin
        fail("pk_done outside an occasion");
      end
    end else if (pk_done !== 1'b0) begin
      fail("pk_done unknown");
    end
  endtask

  // own pending sample
  task automatic watch_pending();
    if (!pending_busy) return;
    if (pending_free_tick < 0) begin
      if (tick - 1 >= pending_tick + PENDING_SETUP && !xbq_valid) pending_free_tick = tick - 1;
    end else if (tick >= pending_free_tick + 3) begin
      settled[pending_addr] = 1'b1;
      pending_busy = 1'b0;
    end
  endtask

  // crossbar and the other partitions
  task automatic crossbar();
    bit foreign;

    for (int age = 7; age > 0; age--) begin
      request_valid[age] = request_valid[age - 1];
      request_bank[age] = request_bank[age - 1];
      request_addr[age] = request_addr[age - 1];
      request_drop[age] = request_drop[age - 1];
      request_word[age] = request_word[age - 1];
    end
    request_valid[0] = active && xrq_valid === 1'b1;
    request_bank[0] = xrq_bank;
    request_addr[0] = xrq_addr;
    request_drop[0] = probe_drop.exists(tick);
    if (probe_drop.exists(tick)) probe_drop.delete(tick);

    for (int age = 2; age > 0; age--) begin
      bank_read_valid[age] = bank_read_valid[age - 1];
      bank_read_addr[age] = bank_read_addr[age - 1];
      bank_read_check[age] = bank_read_check[age - 1];
      bank_read_version[age] = bank_read_version[age - 1];
    end

    // Every cycle of an occasion that the partition leaves free, another partition reads this bank, except in write
    // slots. Its pending sample can therefore only be written in a slot.
    foreign = in_occasion && !hold_history[3];
    xbq_addr = 8'(random_word());
    if (request_valid[2] && !request_drop[2] && request_bank[2] == 3'(part)) begin
      xbq_valid = 1'b1;
      xbq_addr = request_addr[2];
    end else begin
      xbq_valid = foreign;
    end
    bank_read_valid[0] = xbq_valid;
    bank_read_addr[0] = xbq_addr;
    bank_read_check[0] = settled[xbq_addr];
    bank_read_version[0] = version[xbq_addr];

    if (request_valid[5]) begin
      if (request_bank[5] == 3'(part)) begin
        request_word[5] = xbd_data;
      end else begin
        request_word[5] = bank_words[request_bank[5]][request_addr[5]];
      end
    end

    xrd_valid = request_valid[7] && !request_drop[7];
    xrd_data = xrd_valid ? request_word[7] : random_data();
  endtask

  // write slots
  task automatic sequencer_holds();
    int age;
    hold_history = hold_history << 1;
    if (!in_occasion) return;
    age = tick - occasion_start_tick;
    if (age > 0 && age % 1024 == hold_phase) begin
      seq_hold = 1'b1;
      hold_history[0] = 1'b1;
      occasion_holds++;
      if (age < 65536 * candidates / LANES) occasion_early_holds++;
    end
  endtask

  // sample stream onto the load bus
  task automatic feed();
    int ring_index;
    int bank;
    int addr;
    if (!feeding || fed >= beats || fed >= guard_start + RING_SAMPLES) return;
    ring_index = fed % RING_SAMPLES;
    bank = bank_of(ring_index);
    addr = ring_index / 8;
    if (bank == part) begin
      if (pending_busy) return;
      pending_busy = 1'b1;
      pending_tick = tick;
      pending_free_tick = -1;
      pending_addr = addr;
      pending_index = fed;
      settled[addr] = 1'b0;
      version[addr]++;
    end
    bank_words[bank][addr] = stream[fed][95:0];
    ld_valid = 1'b1;
    ld_kind = LD_SAMPLE;
    ld_bank = 3'(bank);
    ld_addr = 8'(addr);
    ld_data = stream[fed][95:0];
    if (in_occasion && bank == part) occasion_samples++;
    fed++;
  endtask

  // one clock cycle
  task automatic next();
    @(negedge clk_core);
    tick++;
    check_outputs();
    watch_pending();

    seq_start = 1'b0;
    seq_hold = 1'b0;
    seq_readout = 1'b0;
    ld_valid = 1'b0;
    ld_kind = 2'(random_word());
    ld_bank = 3'(random_word());
    ld_addr = 8'(random_word());
    ld_data = random_data();

    crossbar();
    sequencer_holds();
    feed();

    if (tick > watchdog) begin
      fail("watchdog expired");
      finish_run();
    end
  endtask

  task automatic wait_ticks(int count);
    repeat (count) next();
  endtask

  // an address of a bank whose content the bench knows
  function automatic int known_address(int bank);
    for (int index = fed - 1; index >= 0 && index >= fed - RING_SAMPLES; index--) begin
      int ring_index;
      ring_index = index % RING_SAMPLES;
      if (bank_of(ring_index) == bank && (bank != part || settled[ring_index / 8])) return ring_index / 8;
    end
    return -1;
  endfunction

  // probe read over the load bus, with the echo expected 16 edges after the request
  task automatic probe(logic [7:0] mask, int bank, bit drop);
    int addr;
    logic [WORD_BITS-1:0] word;
    addr = known_address(bank);
    if (addr < 0) begin
      fail($sformatf("no known word in bank %0d to probe", bank));
      return;
    end
    word = drop ? '0 : bank_words[bank][addr];

    next();
    ld_valid = 1'b1;
    ld_kind = LD_PROBE;
    ld_bank = 3'(bank);
    ld_addr = 8'(addr);
    ld_data[7:0] = mask;
    if (mask[part]) begin
      probe_expect[tick + 2] = {3'(bank), 8'(addr)};
      if (drop) probe_drop[tick + 2] = 1'b1;
      pk_expect[tick + 18] = {!drop, 23'b0, drop ? 8'd0 : 8'd8};
      pk_expect[tick + 19] = word[31:0];
      pk_expect[tick + 20] = word[63:32];
      pk_expect[tick + 21] = word[95:64];
    end
    wait_ticks(30);
  endtask

  task automatic probes(int first_bank);
    feeding = 1'b0;
    while (pending_busy) next();
    probe(8'(1 << part), part, 1'b0);
    probe(8'(1 << part), (part + first_bank) % 8, 1'b0);
    probe(~8'(1 << part), (part + 2) % 8, 1'b0);
    probe(8'(1 << part), (part + 1) % 8, 1'b1);
    probe(8'hff, (part + 3) % 8, 1'b0);
    probe(8'(1 << part), part, 1'b1);
    feeding = 1'b1;
  endtask

  // Reset in mid-traffic, with the inputs at rest as the top holds them. The top's crossbar drops the reads in
  // flight, and a sample still pending for the own bank may be lost, so the stream is fed again from that sample.
  task automatic partition_reset();
    $display("reset for %0d ticks, %0d ticks into the occasion", reset_ticks, tick - occasion_start_tick);
    feeding = 1'b0;
    in_occasion = 1'b0;
    active = 1'b0;
    for (int age = 0; age < 8; age++) request_valid[age] = 1'b0;
    bank_read_valid[0] = 1'b0;
    xbq_valid = 1'b0;
    xrd_valid = 1'b0;
    ld_valid = 1'b0;
    if (pending_busy) begin
      $display("sample %0d was pending for the own bank and is sent again", pending_index);
      settled[pending_addr] = 1'b0;
      fed = pending_index;
      pending_busy = 1'b0;
    end
    rst_n = 1'b0;

    // quiet from the second edge on
    for (int count = 0; count < reset_ticks; count++) begin
      next();
      if (count >= 1 && (xrq_valid !== 1'b0 || xbd_valid !== 1'b0 || pk_valid !== 1'b0 || pk_done !== 1'b0)) begin
        fail($sformatf("outputs in reset: xrq_valid %b xbd_valid %b pk_valid %b pk_done %b", xrq_valid, xbd_valid,
                       pk_valid, pk_done));
      end
    end

    rst_n = 1'b1;
    wait_ticks(2);
    active = 1'b1;
    feeding = 1'b1;
    reset_done = 1'b1;
  endtask

  // one occasion of window w, cut short by the reset if one is due in it
  task automatic run_occasion(int w, bit first, bit last, output bit aborted);
    int base_cycles;
    int length;
    int window_end;

    window_end = starts[w] + WINDOW;
    while (fed < window_end || (pending_busy && pending_index < window_end)) next();

    next();
    seq_start = 1'b1;
    seq_first = first;
    seq_last = last;
    seq_base = 11'(starts[w] % RING_SAMPLES);
    window_base = starts[w] % RING_SAMPLES;
    guard_start = starts[w];
    occasion_start_tick = tick;
    occasion_holds = 0;
    occasion_early_holds = 0;
    occasion_samples = 0;
    in_occasion = 1'b1;

    // Replica writes must be ignored during an occasion, so one is sent with a wrong word.
    if (w == 0) begin
      wait_ticks(299);
      feeding = 1'b0;
      next();
      ld_valid = 1'b1;
      ld_kind = LD_REPLICA;
      ld_addr = 8'd17;
      ld_data = {random_word(), ~replicas[17]};
      feeding = 1'b1;
    end

    aborted = 1'b0;
    while (in_occasion) begin
      next();
      if (w == 0 && !reset_done && reset_tick > 0 && tick - occasion_start_tick == reset_tick) begin
        partition_reset();
        aborted = 1'b1;
        return;
      end
    end
    if (w + 1 < starts.size()) guard_start = starts[w + 1];

    base_cycles = 65536 * candidates / LANES;
    length = occasion_done_tick - occasion_start_tick - 1;
    $display("occasion %0d: %0d cycles from seq_start to pk_done (schedule %0d, %0d write slots, %0d own samples)", w,
             length, base_cycles, occasion_holds, occasion_samples);
    if (length < base_cycles + occasion_early_holds || length >= base_cycles + 1000) begin
      fail($sformatf("occasion %0d took %0d cycles, expected %0d to %0d", w, length,
                     base_cycles + occasion_early_holds, base_cycles + 999));
    end
    seq_first = 1'b0;
    seq_last = 1'b0;
  endtask

  // result readout of accumulation a
  task automatic readout(int a);
    wait_ticks(5);
    next();
    seq_readout = 1'b1;
    for (int index = 0; index < 24; index++) begin
      pk_expect[tick + 3 + index] = partitions[192 * a + 24 * part + index];
    end
    wait_ticks(40);
  endtask

  task automatic load_case();
    string name;
    string folder;
    int handle;

    if (!$value$plusargs("case=%s", name)) name = "fourlane";
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (!$value$plusargs("hold_phase=%d", hold_phase)) hold_phase = 700;
    if (!$value$plusargs("reset_tick=%d", reset_tick)) reset_tick = 0;
    if (!$value$plusargs("reset_ticks=%d", reset_ticks)) reset_ticks = 10;
    folder = {"tests/cases/", name};
    handle = $fopen({folder, "/partitions.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot read the case in ", folder});
      finish_run();
    end
    $fclose(handle);

    for (int index = 0; index < STREAM_MAX; index++) stream[index] = {4'hf, 96'h0};
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/replicas.hex"}, replicas);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/partitions.hex"}, partitions);
    $readmemh({folder, "/meta.hex"}, meta);

    beats = 0;
    while (beats < STREAM_MAX && stream[beats][99:96] != 4'hf) beats++;
    for (int index = 0; index < beats; index++) begin
      if (stream[index][96] && (starts.size() == 0 || index >= starts[$] + WINDOW)) starts.push_back(index);
    end
    candidates = settings[0];
    occasions = settings[2];
    accumulations = starts.size() / occasions;
    if (accumulations == 0 || meta[accumulations] != 32'(beats) || meta[accumulations + 1] != 32'(starts.size())) begin
      fail($sformatf("case %s: %0d beats and %0d windows do not match meta.hex", name, beats, starts.size()));
      finish_run();
    end
    $display("case %s: partition %0d, LANES %0d, C %0d, S %0d, %0d occasions, %0d accumulations, %0d beats", name, part,
             LANES, candidates, settings[1], occasions, accumulations, beats);
    watchdog = 20000 + starts.size() * (2 * 65536 * candidates / LANES + 4000) + 4 * beats + reset_tick;
    if (reset_tick > 0 && reset_tick <= 300) begin
      fail("reset_tick must come after the replica write at tick 300 of the first occasion");
      finish_run();
    end
  endtask

  initial begin
    load_case();

    part_id = 3'(part);
    cfg_candidates = 4'(candidates);
    cfg_shift = 6'(settings[1]);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    seq_start = 1'b0;
    seq_first = 1'b0;
    seq_last = 1'b0;
    seq_base = '0;
    seq_hold = 1'b0;
    seq_readout = 1'b0;
    ld_valid = 1'b0;
    ld_kind = '0;
    ld_bank = '0;
    ld_addr = '0;
    ld_data = '0;
    xbq_valid = 1'b0;
    xbq_addr = '0;
    xrd_valid = 1'b0;
    xrd_data = '0;
    hold_history = '0;
    for (int age = 0; age < 8; age++) begin
      request_valid[age] = 1'b0;
      request_drop[age] = 1'b0;
    end
    for (int age = 0; age < 3; age++) begin
      bank_read_valid[age] = 1'b0;
      bank_read_check[age] = 1'b0;
      bank_read_version[age] = 0;
    end
    guard_start = starts[0];
    for (int addr = 0; addr < 256; addr++) begin
      settled[addr] = 1'b0;
      version[addr] = 0;
    end

    // reset
    wait_ticks(10);
    rst_n = 1'b1;
    wait_ticks(2);
    active = 1'b1;
    wait_ticks(4);

    // replicas, with junk above bit 63
    for (int n = 0; n < CHIPS; n++) begin
      next();
      ld_valid = 1'b1;
      ld_kind = LD_REPLICA;
      ld_addr = 8'(n);
      ld_data = {random_word(), replicas[n]};
    end

    // first window, then probes while idle
    feeding = 1'b1;
    while (fed < starts[0] + WINDOW) next();
    probes(5);

    // A reset in the first occasion starts the first accumulation again, whose window is still in the ring.
    for (int a = 0; a < accumulations; a++) begin
      int o;
      o = 0;
      while (o < occasions) begin
        bit aborted;
        run_occasion(a * occasions + o, o == 0, o == occasions - 1, aborted);
        o = aborted ? 0 : o + 1;
      end
      readout(a);
    end

    probes(6);
    wait_ticks(40);
    if (occasions_done != starts.size()) begin
      fail($sformatf("%0d pk_done pulses for %0d occasions", occasions_done, starts.size()));
    end
    if (pk_expect.num() != 0) fail($sformatf("%0d partition words never checked", pk_expect.num()));
    $display("%0d cycles, %0d samples loaded", tick, fed);
    finish_run();
  end

endmodule
