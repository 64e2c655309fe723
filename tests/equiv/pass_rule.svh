// A pass may end only after its first word has reached the sums since the last reset. The flag copies the lane's
// first-word register and is set by an accumulation of a first word.
logic first_copy;
logic summed_first;

always_ff @(posedge clk) begin
  if (product_enable || !reset_n) first_copy <= product_first;
  summed_first <= reset_n && (summed_first || (accumulate_enable && first_copy));
end
