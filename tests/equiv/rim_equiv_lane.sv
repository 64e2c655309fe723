// One correlator lane behind the taps that steer it
module rim_equiv_lane
  import rim_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // returned word and its tag
  input  logic                     read_valid,
  input  logic [WORD_BITS-1:0]     read_data,
  input  logic                     word_stream,
  input  logic                     word_first,
  input  logic                     word_last,
  input  logic                     word_capture,
  input  logic [1:0]               word_index,

  // rest of the lane
  input  logic                     chip_enable,
  input  logic [8:0]               chip_in,
  input  logic                     hold_shift,
  input  logic [ACC_BITS-1:0]      hold_in,
  output logic                     product_enable,
  output logic                     product_first,
  output logic                     accumulate_enable,
  output logic                     pass_end,
  output logic [ACC_BITS-1:0]      hold_out
);

  logic [WORD_BITS-1:0]       delay_sample [DELAYS_PER_PASS];
  logic [WORD_BITS-1:0]       newest_word;

  rim_corr_taps u_taps (
    .clk               (clk),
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

  rim_corr_lane u_lane (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .chip_enable       (chip_enable),
    .chip_in           (chip_in),
    .sample            (delay_sample[0][2 * SAMPLE_BITS - 1:0]),
    .product_enable    (product_enable),
    .product_first     (product_first),
    .accumulate_enable (accumulate_enable),
    .hold_load         (pass_end),
    .hold_shift        (hold_shift),
    .hold_in           (hold_in),
    .hold_out          (hold_out)
  );

endmodule
