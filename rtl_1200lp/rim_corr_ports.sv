// Input port registers of the correlator partition
module rim_corr_ports
  import rim_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // ports
  input  logic                 rst_n,
  input  logic [2:0]           part_id,
  input  logic                 xrd_valid,
  input  logic [WORD_BITS-1:0] xrd_data,
  input  logic                 ld_valid,
  input  logic [1:0]           ld_kind,
  input  logic [2:0]           ld_bank,
  input  logic [7:0]           ld_addr,
  input  logic [WORD_BITS-1:0] ld_data,
  input  logic                 seq_start,
  input  logic                 seq_first,
  input  logic                 seq_last,
  input  logic [10:0]          seq_base,
  input  logic                 seq_hold,
  input  logic                 seq_readout,
  input  logic [3:0]           cfg_candidates,
  input  logic [5:0]           cfg_shift,

  // registered
  output logic                 reset_n,
  output logic [2:0]           partition,
  output logic                 read_valid,
  output logic [WORD_BITS-1:0] read_data,
  output logic                 load_valid,
  output logic [1:0]           load_kind,
  output logic [2:0]           load_bank,
  output logic [7:0]           load_address,
  output logic [WORD_BITS-1:0] load_data,
  output logic                 start,
  output logic                 first,
  output logic                 last,
  output logic [10:0]          base,
  output logic                 hold,
  output logic                 readout,
  output logic [3:0]           candidates,
  output logic [5:0]           shift
);

  // No reset here, so that nothing stands in front of a port register. The top holds these inputs at rest while it
  // resets the partition.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    partition <= part_id;
    read_valid <= xrd_valid;
    load_valid <= ld_valid;
    start <= seq_start;
    hold <= seq_hold;
    readout <= seq_readout;
    load_kind <= ld_kind;
    load_bank <= ld_bank;
    load_address <= ld_addr;
    first <= seq_first;
    last <= seq_last;
    base <= seq_base;
    candidates <= cfg_candidates;
    shift <= cfg_shift;
  end

  // read and load data
  // Every reader of the load word also needs load_valid, so the word is taken only with a valid beat and holds still
  // between beats. The read word is read with read_valid, and by the taps in reset, so it loads in both.
  logic read_clock;
  logic load_clock;

  rim_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (xrd_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= xrd_data;
  end

  rim_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_data <= ld_data;
  end

endmodule
