// Shared magnitude unit of the correlator partition. After each pass it shifts the 8 sums of every delay out of the
// lanes' holding chain, one a cycle, squares them and adds them into the delay's 50-bit power, then scales and
// saturates the power to the 32-bit term. The square is built from six products of 8-bit pieces, and the scale shift
// is split into a coarse and a fine stage, so that no stage holds more than one carry chain in series.
module rim_corr_magnitude
  import rim_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [5:0]           shift,

  // holding chain
  input  logic                 pass_end,
  input  logic [ACC_BITS-1:0]  hold_value,
  output logic                 hold_shift,

  // partial-sum read, three cycles ahead of the term
  output logic                 read_ahead,
  output logic [1:0]           read_delay,

  // scaled term
  output logic                 term_valid,
  output logic [PSUM_BITS-1:0] term
);

  localparam int VALUES = 2 * LANES;
  localparam int COUNT_BITS = $clog2(VALUES);
  localparam int PIECE_BITS = 8;
  localparam int MAGNITUDE_BITS = 3 * PIECE_BITS;
  localparam int SQUARE_BITS = 2 * MAGNITUDE_BITS;
  localparam int POWER_BITS = 50;

  logic                       magnitude_clock;
  logic                       product_clock;
  logic                       square_clock;
  logic                       power_clock;
  logic                       coarse_clock;
  logic                       term_clock;

  logic                       active;
  logic [COUNT_BITS-1:0]      count;

  logic                       magnitude_valid;
  logic                       magnitude_first;
  logic                       magnitude_last;
  logic [1:0]                 magnitude_delay;
  logic [MAGNITUDE_BITS-1:0]  magnitude;
  logic [PIECE_BITS-1:0]      piece [3];

  logic                       product_valid;
  logic                       product_first;
  logic                       product_last;
  logic [1:0]                 product_delay;
  logic [2*PIECE_BITS-1:0]    piece_square [3];
  logic [2*PIECE_BITS-1:0]    high_cross;
  logic [2*PIECE_BITS-1:0]    middle_cross;
  logic [2*PIECE_BITS-1:0]    low_cross;

  logic                       square_valid;
  logic                       square_first;
  logic                       square_last;
  logic [SQUARE_BITS-1:0]     square;

  logic                       power_done;
  logic [POWER_BITS-1:0]      power;
  logic                       coarse_valid;
  logic [POWER_BITS-1:0]      coarse;
  logic [POWER_BITS-1:0]      scaled;

  // value counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (pass_end) begin
      active <= 1'b1;
      count <= '0;
    end else if (active) begin
      active <= count != COUNT_BITS'(VALUES - 1);
      count <= count + COUNT_BITS'(1);
    end
  end

  assign hold_shift = active;

  // stage tags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
      magnitude_delay <= 2'd0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_delay <= 2'd0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      read_delay <= 2'd0;
      power_done <= 1'b0;
      coarse_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      magnitude_valid <= active;
      magnitude_first <= count[2:0] == 3'd0;
      magnitude_last <= count[2:0] == 3'd7;
      magnitude_delay <= 2'(5'(count) >> 3);
      product_valid <= magnitude_valid;
      product_first <= magnitude_first;
      product_last <= magnitude_last;
      product_delay <= magnitude_delay;
      square_valid <= product_valid;
      square_first <= product_first;
      square_last <= product_last;
      read_delay <= product_delay;
      power_done <= square_valid && square_last;
      coarse_valid <= power_done;
      term_valid <= coarse_valid;
    end
  end

  assign read_ahead = square_valid && square_last;

  // absolute value
  rim_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (active || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    magnitude <= hold_value[ACC_BITS-1] ? MAGNITUDE_BITS'(-hold_value) : MAGNITUDE_BITS'(hold_value);
  end

  // piece products
  rim_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (magnitude_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  for (genvar index = 0; index < 3; index++) begin : g_piece
    assign piece[index] = magnitude[PIECE_BITS*index +: PIECE_BITS];
  end

  always_ff @(posedge product_clock) begin
    for (int index = 0; index < 3; index++) begin
      piece_square[index] <= piece[index] * piece[index];
    end
    high_cross <= piece[2] * piece[1];
    middle_cross <= piece[2] * piece[0];
    low_cross <= piece[1] * piece[0];
  end

  // square
  rim_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (product_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (square_clock)
  );

  // the cross terms count twice, and the high and low ones do not overlap
  always_ff @(posedge square_clock) begin
    square <= {piece_square[2], piece_square[1], piece_square[0]}
            + (SQUARE_BITS'({high_cross, low_cross}) << (PIECE_BITS + 1))
            + (SQUARE_BITS'(middle_cross) << (2 * PIECE_BITS + 1));
  end

  // power of one delay
  rim_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (square_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge power_clock) begin
    power <= (square_first ? '0 : power) + POWER_BITS'(square);
  end

  // scale by whole bytes, then by bits, and saturate
  rim_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (power_done || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    coarse <= power >> {shift[5:3], 3'd0};
  end

  assign scaled = coarse >> shift[2:0];

  rim_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (coarse_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  always_ff @(posedge term_clock) begin
    term <= |scaled[POWER_BITS-1:PSUM_BITS] ? '1 : scaled[PSUM_BITS-1:0];
  end

endmodule
