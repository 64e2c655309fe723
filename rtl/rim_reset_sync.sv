// Reset synchronizers of both domains. Each asynchronous reset level passes two plain flops in every domain that it
// resets, and preset_n joins the core reset, so the core never runs on with settings the registers no longer show. The
// pclk side also watches the core leave reset, and confirms it only after a few cycles, so accesses that start right
// after a reset still find the core unconfirmed.
module rim_reset_sync (
  input  logic clk_core,
  input  logic pclk,
  input  logic rst_core_n,
  input  logic preset_n,

  // clk_core
  output logic core_reset,
  output logic corr_rst_n,

  // pclk
  output logic pclk_reset,
  output logic core_ready
);

  localparam int CONFIRM_CYCLES = 3;

  logic core_running;
  logic core_rst_synced;
  logic core_preset_synced;
  logic pclk_preset_synced;
  logic running_synced;
  logic [1:0] confirm_count;

  // core reset
  rim_sync u_core_rst (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_rst_synced)
  );

  rim_sync u_core_preset (
    .clk (clk_core),
    .d   (preset_n),
    .q   (core_preset_synced)
  );

  always_ff @(posedge clk_core) begin
    core_reset <= !(core_rst_synced && core_preset_synced);
  end

  // partitions and the running flag leave reset with the core's own local reset registers
  always_ff @(posedge clk_core) begin
    corr_rst_n <= !core_reset;
    core_running <= !core_reset;
  end

  // register reset
  rim_sync u_pclk_preset (
    .clk (pclk),
    .d   (preset_n),
    .q   (pclk_preset_synced)
  );

  always_ff @(posedge pclk) begin
    pclk_reset <= !pclk_preset_synced;
  end

  // core state seen from pclk
  rim_sync u_running (
    .clk (pclk),
    .d   (core_running),
    .q   (running_synced)
  );

  always_ff @(posedge pclk) begin
    if (pclk_reset || !running_synced) begin
      confirm_count <= 2'd0;
      core_ready <= 1'b0;
    end else if (confirm_count != 2'(CONFIRM_CYCLES)) begin
      confirm_count <= confirm_count + 2'd1;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

endmodule
