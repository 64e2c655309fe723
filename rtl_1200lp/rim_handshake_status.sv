// Status copy from clk_core to pclk. The core side loads a snapshot of its status and toggles a request whenever the
// previous snapshot has been acknowledged, so a fresh copy crosses every few pclk cycles. The pclk side takes the
// snapshot in the same edge that toggles the acknowledge, while the core still holds it.
module rim_handshake_status #(
  parameter int WIDTH = 1
) (
  // clk_core side
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] snapshot,

  // pclk side
  input  logic             pclk,
  input  logic             pclk_reset,
  output logic             snapshot_valid
);

  logic local_reset;
  logic realign;
  logic request;
  logic acknowledge_synced;
  logic send;
  logic snapshot_clock;

  logic request_synced;
  logic acknowledge;

  // clk_core: a new snapshot whenever the last one was taken
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  rim_sync u_acknowledge_sync (
    .clk (clk_core),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign send = !local_reset && !realign && request == acknowledge_synced;

  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      realign <= 1'b1;
    end else begin
      realign <= 1'b0;
    end
  end

  // held through a core reset and realigned when it ends, like the command crossing
  always_ff @(posedge clk_core) begin
    if (realign && !local_reset) begin
      request <= acknowledge_synced;
    end else if (send) begin
      request <= !request;
    end
  end

  // The snapshot loads only at the edge that toggles the request, never while a request is outstanding, in a core
  // reset as well: the pclk side may take it at any edge until the acknowledge returns.
  rim_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= status;
  end

  // pclk: take the snapshot and acknowledge it
  rim_sync u_request_sync (
    .clk (pclk),
    .d   (request),
    .q   (request_synced)
  );

  assign snapshot_valid = request_synced != acknowledge;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

endmodule
