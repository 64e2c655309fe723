// Release 2.1's gated SRAM wrappers against release 2.0's, on random accesses: the read word must be equal in every
// cycle, which holds only if every edge that the gate drops is one at which the macro is disabled
module sram_gate_tb;

  localparam int CYCLES = 200000;

  logic         clk = 1'b0;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [63:0]  released_narrow;
  logic [63:0]  changed_narrow;
  logic [127:0] released_wide;
  logic [127:0] changed_wide;
  int           errors = 0;
  int           reads = 0;

  released_rim_sram_256x64 u_released_narrow (
    .clk(clk), .chip_enable(chip_enable), .write_enable(write_enable), .address(address),
    .write_data(write_data[63:0]), .read_data(released_narrow)
  );

  rim_sram_256x64 u_changed_narrow (
    .clk(clk), .chip_enable(chip_enable), .write_enable(write_enable), .address(address),
    .write_data(write_data[63:0]), .read_data(changed_narrow)
  );

  released_rim_sram_256x128 u_released_wide (
    .clk(clk), .chip_enable(chip_enable), .write_enable(write_enable), .address(address),
    .write_data(write_data), .read_data(released_wide)
  );

  rim_sram_256x128 u_changed_wide (
    .clk(clk), .chip_enable(chip_enable), .write_enable(write_enable), .address(address),
    .write_data(write_data), .read_data(changed_wide)
  );

  always #1 clk = !clk;

  // Every word is written once first, so that both copies hold the same contents.
  initial begin
    chip_enable = 1'b1;
    write_enable = 1'b1;
    for (int word = 0; word < 256; word++) begin
      address = 8'(word);
      write_data = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      chip_enable = ($urandom % 4) == 0;
      write_enable = ($urandom % 3) == 0;
      address = 8'($urandom);
      write_data = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
      if (released_narrow !== changed_narrow || released_wide !== changed_wide) begin
        errors++;
        if (errors <= 5) $display("read word differs in cycle %0d", cycle);
      end
      if (chip_enable && !write_enable) reads++;
    end
    $display("%0d cycles, %0d reads, %0d differences", CYCLES, reads, errors);
    if (errors == 0 && reads > CYCLES / 10) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
