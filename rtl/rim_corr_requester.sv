// Read requester of the correlator partition. An occasion starts with the head words of the first delay group and then
// streams 256 samples a pass, candidates inner and delay groups outer, one request a cycle unless the sequencer holds it.
// Every request carries a tag down a pipeline as long as the crossbar read, so the taps and lanes know each returned
// word without counting, and the replica store is read in the same cycle as the request.
module rim_corr_requester
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [2:0]  partition,

  // sequencer
  input  logic        start,
  input  logic        first,
  input  logic        last,
  input  logic [10:0] base,
  input  logic        hold,
  input  logic [3:0]  candidates,
  input  logic        occasion_done,

  // probe commands
  input  logic        load_valid,
  input  logic [1:0]  load_kind,
  input  logic [2:0]  load_bank,
  input  logic [7:0]  load_address,
  input  logic [7:0]  load_mask,

  // crossbar request
  output logic        xrq_valid,
  output logic [2:0]  xrq_bank,
  output logic [7:0]  xrq_addr,

  // replica read
  output logic        replica_read,
  output logic [7:0]  replica_address,
  output logic [2:0]  replica_candidate,

  // occasion
  output logic        occasion,
  output logic        first_occasion,
  output logic        last_occasion,
  output logic        probe_start,

  // tag of the word now in the read-data register
  output logic        word_stream,
  output logic        word_first,
  output logic        word_last,
  output logic        word_capture,
  output logic [1:0]  word_index
);

  localparam int HEAD_WORDS = DELAYS_PER_PASS - 1;
  localparam int GROUPS = DELAYS_PER_PARTITION / DELAYS_PER_PASS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int TAG_BITS = 6;
  localparam int XBAR_EDGES = 8;

  logic                  schedule_clock;
  logic                  request_clock;
  logic                  tag_clock;

  logic                  running;
  logic                  heading;
  logic [1:0]            head_index;
  logic [10:0]           sample;
  logic [10:0]           pass_sample;
  logic [7:0]            chip;
  logic [2:0]            candidate;
  logic [GROUP_BITS-1:0] group;

  logic                  advance;
  logic                  streaming;
  logic                  last_chip;
  logic                  last_candidate;
  logic                  last_group;
  logic                  last_head;
  logic                  capture;
  logic [1:0]            capture_index;
  logic [10:0]           partition_base;
  logic                  probe;

  logic [TAG_BITS-1:0]   request_tag;
  logic [TAG_BITS-1:0]   tag [XBAR_EDGES + 1];

  // schedule steps
  assign advance = running && !hold;
  assign streaming = advance && !heading;
  assign last_chip = chip == 8'd255;
  assign last_candidate = {1'b0, candidate} == candidates - 4'd1;
  assign last_group = group == GROUP_BITS'(GROUPS - 1);
  assign last_head = head_index == 2'(HEAD_WORDS - 1);
  assign partition_base = {base[10:6] + {2'b00, partition}, base[5:0]};

  // head words of the next group come from the last pass of this one
  if (HEAD_WORDS > 0) begin : g_capture
    assign capture = advance && (heading || (last_candidate && chip != 8'd0 && chip <= 8'(HEAD_WORDS)));
    assign capture_index = heading ? head_index : 2'(chip - 8'd1);
  end else begin : g_no_capture
    assign capture = 1'b0;
    assign capture_index = 2'd0;
  end

  // schedule state
  rim_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (start || advance || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (schedule_clock)
  );

  always_ff @(posedge schedule_clock) begin
    if (!reset_n) begin
      running <= 1'b0;
      heading <= 1'b0;
      head_index <= 2'd0;
      sample <= 11'd0;
      pass_sample <= 11'd0;
      chip <= 8'd0;
      candidate <= 3'd0;
      group <= '0;
    end else if (start) begin
      running <= 1'b1;
      heading <= 1'(HEAD_WORDS > 0);
      head_index <= 2'd0;
      sample <= partition_base;
      pass_sample <= partition_base + 11'(HEAD_WORDS);
      chip <= 8'd0;
      candidate <= 3'd0;
      group <= '0;
    end else if (heading) begin
      sample <= sample + 11'd1;
      head_index <= head_index + 2'd1;
      heading <= !last_head;
    end else if (!last_chip) begin
      chip <= chip + 8'd1;
      sample <= sample + 11'd1;
    end else if (!last_candidate) begin
      chip <= 8'd0;
      candidate <= candidate + 3'd1;
      sample <= pass_sample;
    end else begin
      chip <= 8'd0;
      candidate <= 3'd0;
      group <= group + GROUP_BITS'(1);
      sample <= pass_sample + 11'(DELAYS_PER_PASS);
      pass_sample <= pass_sample + 11'(DELAYS_PER_PASS);
      running <= !last_group;
    end
  end

  // occasion flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occasion <= 1'b0;
      first_occasion <= 1'b0;
      last_occasion <= 1'b0;
    end else if (start) begin
      occasion <= 1'b1;
      first_occasion <= first;
      last_occasion <= last;
    end else if (occasion_done) begin
      occasion <= 1'b0;
    end
  end

  // probe commands, which come only while no occasion runs
  assign probe = load_valid && load_kind == LD_PROBE && load_mask[partition];

  // request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xrq_valid <= 1'b0;
      probe_start <= 1'b0;
    end else begin
      xrq_valid <= advance || probe;
      probe_start <= probe;
    end
  end

  rim_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (advance || probe || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (advance) begin
      xrq_bank <= sample[2:0] + sample[8:6];
      xrq_addr <= sample[10:3];
    end else begin
      xrq_bank <= load_bank;
      xrq_addr <= load_address;
    end
    replica_candidate <= candidate;
  end

  // replica read beside the request
  assign replica_read = streaming;
  assign replica_address = chip;

  // word tags, from the request register to the read-data register
  assign request_tag = {capture_index, capture, last_chip && streaming, chip == 8'd0 && streaming, streaming};

  rim_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (occasion || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (!reset_n) begin
      tag[0] <= '0;
    end else begin
      tag[0] <= request_tag;
    end
  end

  for (genvar stage = 1; stage <= XBAR_EDGES; stage++) begin : g_tag
    always_ff @(posedge tag_clock) begin
      if (!reset_n) begin
        tag[stage] <= '0;
      end else begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  assign word_stream = tag[XBAR_EDGES][0];
  assign word_first = tag[XBAR_EDGES][1];
  assign word_last = tag[XBAR_EDGES][2];
  assign word_capture = tag[XBAR_EDGES][3];
  assign word_index = tag[XBAR_EDGES][5:4];

endmodule
