// Request and acknowledge crossing of register commands (CONTROL, CLEAR and replica writes) from pclk to clk_core. The
// pclk side holds the command bundle stable from a cycle before it toggles the request until the acknowledge returns.
// The core side executes the command, lets its effect reach the status bundle, and toggles the acknowledge together
// with the detector's busy state at that moment. A core reset freezes the core side and realigns it to the request
// when the reset ends, so a command caught by the reset is never executed and never acknowledged before pclk has seen
// the reset and answered it with an error.
module rim_handshake_command
  import rim_pkg::*;
(
  // pclk side
  input  logic       pclk,
  input  logic       pclk_reset,
  input  logic       core_ready,
  input  logic       request,
  output logic       done,
  output logic       aborted,
  output logic       epoch,

  // clk_core side
  input  logic       clk_core,
  input  logic       core_reset,
  input  logic [1:0] kind,
  input  logic [2:0] clear_bits,
  input  logic       busy,
  input  logic       replica_done,
  output logic       control_write,
  output logic       overflow_clear,
  output logic       conflict_clear,
  output logic       ignored_clear,
  output logic       replica_request,
  output logic       acknowledge,
  output logic       busy_at_acknowledge
);

  // cycles for a clear to reach the east end and come back into the status bundle
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic       request_toggle;
  logic       acknowledge_synced;
  logic       waiting;

  logic       local_reset;
  logic       request_synced;
  logic       realign;
  logic       seen;
  logic       active;
  logic       replica_active;
  logic [2:0] settle;
  logic       replica_done_centre;
  logic       execute;
  logic       complete;

  // pclk: request and wait
  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (request) begin
      request_toggle <= !request_toggle;
      waiting <= 1'b1;
    end else if (done || aborted) begin
      waiting <= 1'b0;
    end
  end

  rim_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign done = waiting && core_ready && acknowledge_synced == request_toggle;
  assign aborted = waiting && !core_ready;
  assign epoch = request_toggle;

  // clk_core: see, execute, settle, acknowledge
  always_ff @(posedge clk_core) begin
    local_reset <= core_reset;
  end

  rim_sync u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_synced)
  );

  assign execute = !local_reset && !realign && !active && request_synced != seen;
  assign complete = active && (replica_active ? replica_done_centre : settle == 3'd0);

  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      realign <= 1'b1;
    end else begin
      realign <= 1'b0;
    end
  end

  // held through a core reset and realigned to the request when it ends
  always_ff @(posedge clk_core) begin
    if (realign && !local_reset) begin
      seen <= request_synced;
      acknowledge <= request_synced;
    end else begin
      if (execute) begin
        seen <= request_synced;
      end
      if (complete) begin
        acknowledge <= seen;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (local_reset) begin
      active <= 1'b0;
      replica_active <= 1'b0;
      settle <= 3'd0;
      replica_done_centre <= 1'b0;
      control_write <= 1'b0;
      overflow_clear <= 1'b0;
      conflict_clear <= 1'b0;
      ignored_clear <= 1'b0;
      replica_request <= 1'b0;
    end else begin
      replica_done_centre <= replica_done;
      control_write <= execute && kind == COMMAND_CONTROL;
      overflow_clear <= execute && kind == COMMAND_CLEAR && clear_bits[0];
      conflict_clear <= execute && kind == COMMAND_CLEAR && clear_bits[1];
      ignored_clear <= execute && kind == COMMAND_CLEAR && clear_bits[2];
      replica_request <= execute && kind == COMMAND_REPLICA;
      if (execute) begin
        active <= 1'b1;
        replica_active <= kind == COMMAND_REPLICA;
        settle <= SETTLE_CYCLES;
      end else begin
        if (complete) begin
          active <= 1'b0;
        end
        if (settle != 3'd0) begin
          settle <= settle - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (complete) begin
      busy_at_acknowledge <= busy;
    end
  end

endmodule
