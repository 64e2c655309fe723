// Partition port registers of release 2.1 against release 2.0's: every output equal after reset, the load word
// equal whenever the load is valid, which is when every reader takes it, and the read word whenever it is valid or
// the partition is in reset, which is when the taps take it
module check_ports_release
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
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
  input  logic [5:0]           cfg_shift
);

  typedef struct packed {
    logic                 reset_n;
    logic [2:0]           partition;
    logic                 read_valid;
    logic                 load_valid;
    logic [1:0]           load_kind;
    logic [2:0]           load_bank;
    logic [7:0]           load_address;
    logic                 start;
    logic                 first;
    logic                 last;
    logic [10:0]          base;
    logic                 hold;
    logic                 readout;
    logic [3:0]           candidates;
    logic [5:0]           shift;
  } ports_t;

  ports_t               released;
  ports_t               changed;
  logic [WORD_BITS-1:0] released_load_data;
  logic [WORD_BITS-1:0] changed_load_data;
  logic [WORD_BITS-1:0] released_read_data;
  logic [WORD_BITS-1:0] changed_read_data;

  rim_corr_ports u_design (
    .clk(clk), .rst_n(rst_n), .part_id(part_id), .xrd_valid(xrd_valid), .xrd_data(xrd_data), .ld_valid(ld_valid),
    .ld_kind(ld_kind), .ld_bank(ld_bank), .ld_addr(ld_addr), .ld_data(ld_data), .seq_start(seq_start),
    .seq_first(seq_first), .seq_last(seq_last), .seq_base(seq_base), .seq_hold(seq_hold), .seq_readout(seq_readout),
    .cfg_candidates(cfg_candidates), .cfg_shift(cfg_shift),
    .reset_n(released.reset_n), .partition(released.partition), .read_valid(released.read_valid),
    .read_data(released_read_data), .load_valid(released.load_valid), .load_kind(released.load_kind),
    .load_bank(released.load_bank), .load_address(released.load_address), .load_data(released_load_data),
    .start(released.start), .first(released.first), .last(released.last), .base(released.base), .hold(released.hold),
    .readout(released.readout), .candidates(released.candidates), .shift(released.shift)
  );

  mutant_rim_corr_ports u_changed (
    .clk(clk), .scan_en(scan_en), .rst_n(rst_n), .part_id(part_id), .xrd_valid(xrd_valid), .xrd_data(xrd_data),
    .ld_valid(ld_valid), .ld_kind(ld_kind), .ld_bank(ld_bank), .ld_addr(ld_addr), .ld_data(ld_data),
    .seq_start(seq_start), .seq_first(seq_first), .seq_last(seq_last), .seq_base(seq_base), .seq_hold(seq_hold),
    .seq_readout(seq_readout), .cfg_candidates(cfg_candidates), .cfg_shift(cfg_shift),
    .reset_n(changed.reset_n), .partition(changed.partition), .read_valid(changed.read_valid),
    .read_data(changed_read_data), .load_valid(changed.load_valid), .load_kind(changed.load_kind),
    .load_bank(changed.load_bank), .load_address(changed.load_address), .load_data(changed_load_data),
    .start(changed.start), .first(changed.first), .last(changed.last), .base(changed.base), .hold(changed.hold),
    .readout(changed.readout), .candidates(changed.candidates), .shift(changed.shift)
  );

  `include "check_reset.svh"

  always_comb if (reset_done) assume (!scan_en);

  always_comb if (reset_done) assert (changed == released);
  always_comb if (reset_done && released.load_valid) assert (changed_load_data == released_load_data);
  always_comb if (reset_done && (released.read_valid || !released.reset_n)) assert (changed_read_data == released_read_data);

endmodule
