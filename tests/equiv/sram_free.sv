// SRAM wrapper whose read word is free in every cycle, for proofs of the logic around it
module rim_sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  (* anyseq *) logic [63:0] free_word;

  assign read_data = free_word;

endmodule
