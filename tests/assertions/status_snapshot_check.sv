// Bound into the status crossing: the snapshot is held data (Hinsdale-RIM specification, sections Registers and clock
// crossings, and Resets), so it changes only at a clk_core edge that toggles the request, or at an edge before which
// no request was outstanding, in a core reset as well. A request is outstanding while the request, its pclk copy
// and the acknowledge do not all agree. Counts what it saw, so that a run which never meets a core reset with a
// request outstanding is seen as such.
module status_snapshot_check #(
  parameter int WIDTH = 1
) (
  input logic             clk_core,
  input logic             local_reset,
  input logic             request,
  input logic             request_synced,
  input logic             acknowledge,
  input logic [WIDTH-1:0] snapshot
);

  logic [WIDTH-1:0] last_snapshot;
  logic             last_request;
  logic             last_outstanding;
  logic             last_reset;
  bit               last_known = 1'b0;

  longint changes = 0;
  longint reset_outstanding_edges = 0;
  longint misses = 0;

  // Each edge reads the values from before it, so the edge before is judged by what changed across it.
  always @(posedge clk_core) begin
    automatic bit known = !$isunknown({request, request_synced, acknowledge, local_reset}) && !$isunknown(snapshot);
    if (known && last_known) begin
      if (last_reset && last_outstanding) reset_outstanding_edges++;
      if (snapshot !== last_snapshot) begin
        changes++;
        if (request === last_request && last_outstanding) begin
          misses++;
          if (misses <= 10) begin
            $error("STATUS SNAPSHOT CHECK: the snapshot changed at %0t ps with a request outstanding and not toggled%s",
                   $realtime, last_reset ? ", in a core reset" : "");
          end
        end
      end
    end
    last_known <= known;
    last_snapshot <= snapshot;
    last_request <= request;
    last_outstanding <= request !== acknowledge || request_synced !== acknowledge;
    last_reset <= local_reset;
  end

  final $display("STATUS SNAPSHOT CHECK: %0d changes, %0d core reset edges with a request outstanding, %0d misses",
                 changes, reset_outstanding_edges, misses);

endmodule

bind rim_handshake_status status_snapshot_check #(.WIDTH(WIDTH)) u_status_snapshot_check (
  .clk_core       (clk_core),
  .local_reset    (local_reset),
  .request        (request),
  .request_synced (request_synced),
  .acknowledge    (acknowledge),
  .snapshot       (snapshot)
);
