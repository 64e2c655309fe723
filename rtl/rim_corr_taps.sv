// Sample taps of the correlator partition. Every returned word shifts into a line of one tap for each delay of the pass,
// so lane delay i sees the sample i words behind the newest one. At the first word of a pass the older taps are loaded
// from the head words instead, which were read at start-up for the first group and are captured from the last pass of
// each group for the next.
module rim_corr_taps
  import rim_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // returned word and its tag
  input  logic                 read_valid,
  input  logic [WORD_BITS-1:0] read_data,
  input  logic                 word_stream,
  input  logic                 word_first,
  input  logic                 word_last,
  // unread at one delay a pass, which has no head words
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 word_capture,
  input  logic [1:0]           word_index,
  // verilator lint_on UNUSEDSIGNAL

  // lane inputs
  output logic [WORD_BITS-1:0] delay_sample [DELAYS_PER_PASS],
  output logic                 product_enable,
  output logic                 product_first,
  output logic                 accumulate_enable,
  output logic                 pass_end,

  // newest word, for the probe echo
  output logic [WORD_BITS-1:0] newest_word
);

  localparam int HEAD_WORDS = DELAYS_PER_PASS - 1;

  logic                 tap_clock;
  logic [WORD_BITS-1:0] tap [DELAYS_PER_PASS];
  logic                 product_last;
  logic                 accumulate_last;

  // taps
  rim_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (read_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    tap[0] <= read_data;
  end

  if (HEAD_WORDS > 0) begin : g_head
    logic [WORD_BITS-1:0] head [HEAD_WORDS];

    for (genvar word = 0; word < HEAD_WORDS; word++) begin : g_word
      logic                 head_clock;
      logic [WORD_BITS-1:0] head_word;

      rim_clock_gate u_head_gate (
        .clk         (clk),
        .enable      ((read_valid && word_capture && word_index == 2'(word)) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
      );

      always_ff @(posedge head_clock) begin
        head_word <= read_data;
      end

      assign head[word] = head_word;
    end

    for (genvar stage = 1; stage < DELAYS_PER_PASS; stage++) begin : g_tap
      always_ff @(posedge tap_clock) begin
        tap[stage] <= word_first ? head[DELAYS_PER_PASS - 1 - stage] : tap[stage - 1];
      end
    end
  end

  for (genvar delay = 0; delay < DELAYS_PER_PASS; delay++) begin : g_delay
    assign delay_sample[delay] = tap[DELAYS_PER_PASS - 1 - delay];
  end

  assign newest_word = tap[0];

  // lane control, one stage for the taps, the product and the accumulator each
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_enable <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      accumulate_enable <= 1'b0;
      accumulate_last <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      product_enable <= read_valid && word_stream;
      product_first <= word_first;
      product_last <= word_last;
      accumulate_enable <= product_enable;
      accumulate_last <= product_last;
      pass_end <= accumulate_last;
    end
  end

endmodule
