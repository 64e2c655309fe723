// Replica chip path: after a reset as long as the interface asks for, no chip on the way to the lanes has -16 as its
// conjugate Q, whatever the replica store returns. A stage is fresh once it has loaded from a fresh stage, the first
// from the store's word, and every stage is fresh a few cycles into a reset, since the reset opens the path's gate.
module check_chip_range
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        occasion,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic [2:0]  read_candidate,
  input  logic        load_valid,
  input  logic [1:0]  load_kind,
  input  logic [7:0]  load_address,
  input  logic [63:0] load_data
);

  localparam int STAGES = 8;

  logic              reset_n;
  logic [8:0]        chip_copy [DELAYS_PER_PASS];
  logic [8:0]        stage [STAGES];
  logic [STAGES-1:0] fresh = '0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  rim_corr_replica u_replica (.scan_en(1'b0), .*);

  `include "check_reset.svh"

  // the path in order: select, five delays, root, and the first copy (the others load with it)
  always_comb begin
    stage[0] = u_replica.chip_selected;
    for (int k = 0; k < 5; k++) stage[k + 1] = u_replica.chip_delayed[k];
    stage[6] = u_replica.chip_root;
    stage[7] = chip_copy[0];
  end

  always_ff @(posedge clk) begin
    if (occasion || !reset_n) fresh <= {fresh[STAGES-2:0], 1'b1};
  end

  always_comb begin
    assert (reset_count <= 8'(RESET_CYCLES));
    if (!reset_done) for (int k = 0; k < STAGES; k++) if (reset_count >= 8'(k + 2)) assert (fresh[k]);
    if (reset_done) assert (&fresh);
    for (int k = 0; k < STAGES; k++) if (fresh[k]) assert (stage[k][8:4] != 5'b10000);
    for (int delay = 1; delay < DELAYS_PER_PASS; delay++) if (fresh[7]) assert (chip_copy[delay][8:4] != 5'b10000);
  end

endmodule
