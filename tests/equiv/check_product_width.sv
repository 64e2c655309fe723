// Release 2.1's lane forms each product in 17 bits, release 2.0's in 16. For a 12-bit sample and a chip part of five
// bits other than -16, which check_chip_range excludes, both give the same value.
module check_product_width
  import rim_pkg::*;
(
  input  logic                          clk,
  input  logic signed [SAMPLE_BITS-1:0] sample,
  input  logic signed [4:0]             chip
);

  logic signed [15:0] released;
  logic signed [16:0] changed;

  assign released = 16'(sample) * 16'(chip);
  assign changed = 17'(sample) * 17'(chip);

  always_comb begin
    assume (chip != 5'b10000);
    assert (changed == 17'(released));
  end

endmodule
