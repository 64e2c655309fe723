// Reset held for the first RESET_CYCLES edges, then free
logic [7:0] reset_count = '0;
logic       reset_done;

assign reset_done = reset_count == 8'(RESET_CYCLES);

always_ff @(posedge clk) begin
  if (!reset_done) reset_count <= reset_count + 8'd1;
end

always_comb if (!reset_done) assume (!rst_n);
