// Correlator lane: one antenna at one delay. It forms the complex product of the sample and the conjugate chip in one
// stage, as a 17-bit real and imaginary part, and adds it into the 25-bit real and imaginary sums in the next. At the
// end of a pass the sums move to a holding pair that shifts on to the shared magnitude unit, real part first, while the
// sums start the next pass.
module rim_corr_lane
  import rim_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // chip and sample
  input  logic                     chip_enable,
  input  logic [8:0]               chip_in,
  input  logic [2*SAMPLE_BITS-1:0] sample,

  // control
  input  logic                     product_enable,
  input  logic                     product_first,
  input  logic                     accumulate_enable,
  input  logic                     hold_load,
  input  logic                     hold_shift,

  // holding chain
  input  logic [ACC_BITS-1:0]      hold_in,
  output logic [ACC_BITS-1:0]      hold_out
);

  localparam int PRODUCT_BITS = 16;
  localparam int TERM_BITS = PRODUCT_BITS + 1;

  logic                              chip_clock;
  logic                              product_clock;
  logic                              accumulate_clock;
  logic                              hold_clock;

  (* keep *) logic [8:0]             chip;
  (* keep *) logic                   first;
  logic signed [PRODUCT_BITS-1:0]    sample_real;
  logic signed [PRODUCT_BITS-1:0]    sample_imag;
  logic signed [PRODUCT_BITS-1:0]    chip_real;
  logic signed [PRODUCT_BITS-1:0]    chip_imag;
  logic signed [TERM_BITS-1:0]       term_real;
  logic signed [TERM_BITS-1:0]       term_imag;
  logic signed [ACC_BITS-1:0]        sum_real;
  logic signed [ACC_BITS-1:0]        sum_imag;
  logic [ACC_BITS-1:0]               hold_real;
  logic [ACC_BITS-1:0]               hold_imag;

  // clock gates
  rim_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (chip_clock)
  );

  rim_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  rim_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clock)
  );

  rim_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load || hold_shift || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  // chip copy
  always_ff @(posedge chip_clock) begin
    chip <= chip_in;
  end

  // products with the conjugate chip; the first-word flag is copied into every lane to keep its fan-out local
  assign sample_real = PRODUCT_BITS'($signed(sample[SAMPLE_BITS-1:0]));
  assign sample_imag = PRODUCT_BITS'($signed(sample[2*SAMPLE_BITS-1:SAMPLE_BITS]));
  assign chip_real = PRODUCT_BITS'($signed(chip[3:0]));
  assign chip_imag = PRODUCT_BITS'($signed(chip[8:4]));

  // Each part's two products are summed before the register, which holds 34 bits where four products took 64, and
  // synthesis builds each part as one sum of products. The conjugate chip's Q never reaches -16, so every product
  // fits in 16 bits as before.
  always_ff @(posedge product_clock) begin
    term_real <= TERM_BITS'(sample_real) * TERM_BITS'(chip_real) - TERM_BITS'(sample_imag) * TERM_BITS'(chip_imag);
    term_imag <= TERM_BITS'(sample_imag) * TERM_BITS'(chip_real) + TERM_BITS'(sample_real) * TERM_BITS'(chip_imag);
    first <= product_first;
  end

  // accumulation
  always_ff @(posedge accumulate_clock) begin
    sum_real <= (first ? '0 : sum_real) + ACC_BITS'(term_real);
    sum_imag <= (first ? '0 : sum_imag) + ACC_BITS'(term_imag);
  end

  // holding pair
  always_ff @(posedge hold_clock) begin
    hold_real <= hold_load ? sum_real : hold_imag;
    hold_imag <= hold_load ? sum_imag : hold_in;
  end

  assign hold_out = hold_real;

endmodule
