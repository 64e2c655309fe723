// Crossbar of release 2.2 against release 2.0's: every output but the read words and the conflict flag equal after
// reset, and each partition's read word equal in every cycle that the partition's port register passes it on, which
// is when it is valid or the partition is in reset. The partitions leave reset one cycle after the crossbar, as in
// the top. Release 2.2's conflict flag follows the interface's rule (Hinsdale-RIM interface, section Diagnostic
// reads): it is set when two or more valid requests meet at one bank in one cycle, and by nothing else, so a lone
// requester never sets it. Release 2.0's flag also takes an idle requester's last bank, and differs there.
module check_xbar_release
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [PARTITIONS-1:0]                request_valid,
  input  logic [PARTITIONS-1:0][2:0]           request_bank,
  input  logic [PARTITIONS-1:0][7:0]           request_addr,
  input  logic [PARTITIONS-1:0]                bank_data_valid,
  input  logic [PARTITIONS-1:0][WORD_BITS-1:0] bank_data,
  input  logic                                 conflict_clear
);

  typedef struct packed {
    logic [PARTITIONS-1:0]      bank_valid;
    logic [PARTITIONS-1:0][7:0] bank_addr;
    logic [PARTITIONS-1:0]      read_valid;
  } xbar_t;

  logic                                 core_reset;
  logic                                 corr_rst_n;
  logic                                 port_reset_n;
  xbar_t                                released;
  xbar_t                                changed;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] released_data;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] changed_data;
  logic [PARTITIONS-1:0]                port_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] released_port;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] changed_port;
  logic                                 released_conflict;
  logic                                 changed_conflict;
  logic                                 rule_reset;
  logic [PARTITIONS-1:0]                rule_valid;
  logic [PARTITIONS-1:0][2:0]           rule_bank;
  logic                                 rule_meet;
  logic                                 rule_conflict;

  // reset as the top's synchronizer gives it, a cycle later to the partitions
  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
    corr_rst_n <= !core_reset;
  end

  rim_xbar u_released (
    .clk(clk), .reset(core_reset), .request_valid(request_valid), .request_bank(request_bank),
    .request_addr(request_addr), .bank_valid(released.bank_valid), .bank_addr(released.bank_addr),
    .bank_data_valid(bank_data_valid), .bank_data(bank_data), .read_valid(released.read_valid),
    .read_data(released_data), .conflict_clear(conflict_clear), .conflict(released_conflict)
  );

  mutant_rim_xbar u_changed (
    .clk(clk), .reset(core_reset), .scan_en(scan_en), .request_valid(request_valid), .request_bank(request_bank),
    .request_addr(request_addr), .bank_valid(changed.bank_valid), .bank_addr(changed.bank_addr),
    .bank_data_valid(bank_data_valid), .bank_data(bank_data), .read_valid(changed.read_valid),
    .read_data(changed_data), .conflict_clear(conflict_clear), .conflict(changed_conflict)
  );

  // each partition's port registers
  always_ff @(posedge clk) begin
    port_reset_n <= corr_rst_n;
    port_valid <= released.read_valid;
    released_port <= released_data;
    changed_port <= changed_data;
  end

  // The rule: the requests of one cycle, as the crossbar takes them in, and a sticky flag of their meeting, cleared
  // by the crossbar's reset and by a clear without a meeting
  always_ff @(posedge clk) begin
    rule_reset <= core_reset;
    rule_valid <= rule_reset ? '0 : request_valid;
    rule_bank <= request_bank;
  end

  always_comb begin
    rule_meet = 1'b0;
    for (int r = 0; r < PARTITIONS; r++) begin
      for (int other = r + 1; other < PARTITIONS; other++) begin
        rule_meet = rule_meet || (rule_valid[r] && rule_valid[other] && rule_bank[r] == rule_bank[other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rule_reset) rule_conflict <= 1'b0;
    else if (rule_meet) rule_conflict <= 1'b1;
    else if (conflict_clear) rule_conflict <= 1'b0;
  end

  `include "check_reset.svh"

  always_comb if (reset_done) assume (!scan_en);

  always_comb if (reset_done) assert (changed == released);

  always_comb if (reset_done) assert (changed_conflict == rule_conflict);

  for (genvar r = 0; r < PARTITIONS; r++) begin : g_port
    always_comb if (reset_done && (port_valid[r] || !port_reset_n)) assert (changed_port[r] == released_port[r]);
  end

endmodule
