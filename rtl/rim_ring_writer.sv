// Ring writer at the west end, beside the sample pins. Every accepted sample goes to the next ring index, whose bank
// and address it sends on the load bus, and every probe beat becomes a probe command or is ignored. A mirror of each
// bank's pending register keeps s_axis_tready low while the bank of the next ring index still holds an unwritten
// sample, and a replica write takes the bus in a cycle that no beat needs. The bus is registered here and again at the
// centre, which feeds every partition and the sequencer.
module rim_ring_writer
  import rim_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // sample stream
  input  logic [WORD_BITS-1:0]  s_axis_tdata,
  input  logic [1:0]            s_axis_tuser,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  // state from the centre and the east
  input  logic                  probe_allowed,
  input  logic [PARTITIONS-1:0] bank_busy,
  input  logic                  probe_done,

  // replica writes
  input  logic                  replica_request,
  input  logic [7:0]            replica_index,
  input  logic [63:0]           replica_word,
  output logic                  replica_done,

  // load bus at the centre
  output logic                  ld_valid,
  output logic [1:0]            ld_kind,
  output logic [2:0]            ld_bank,
  output logic [7:0]            ld_addr,
  output logic [WORD_BITS-1:0]  ld_data,
  output logic                  ld_window_start,
  output logic                  ld_ignored
);

  // A bank's pending word is taken as written once the crossbar shows the bank without a read at least this many
  // cycles after the sample left, which covers the load bus and the partition's pending register.
  localparam logic [2:0] MIRROR_AGE = 3'd4;

  localparam int INDEX_BITS = $clog2(RING_SAMPLES);

  logic                  local_reset;
  logic                  port_clock;
  logic                  west_clock;
  logic                  centre_clock;

  logic [WORD_BITS-1:0]  beat_data;
  logic [1:0]            beat_user;
  logic                  beat_valid;
  logic                  ready_before;

  logic                  probe_allowed_west;
  logic [PARTITIONS-1:0] bank_busy_west;
  logic                  probe_done_middle;
  logic                  probe_done_west;
  logic                  replica_request_west;
  logic                  replica_pending;
  logic                  probe_in_flight;

  logic [INDEX_BITS-1:0] ring_index;
  logic [2:0]            ring_bank;
  logic [7:0]            ring_addr;
  logic [INDEX_BITS-1:0] next_index;
  logic [2:0]            next_bank;

  logic [PARTITIONS-1:0] full;
  logic [2:0]            age [PARTITIONS];

  logic                  taken;
  logic                  sample_taken;
  logic                  probe_taken;
  logic                  probe_ignored;
  logic                  replica_taken;
  logic                  load;
  logic                  in_flight_next;

  logic                  west_valid;
  logic                  west_ignored;
  logic [1:0]            west_kind;
  logic [2:0]            west_bank;
  logic [7:0]            west_addr;
  logic [WORD_BITS-1:0]  west_data;
  logic                  west_window_start;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // port registers
  rim_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (s_axis_tready || local_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    beat_valid <= s_axis_tvalid;
  end

  // state from far away
  always_ff @(posedge clk) begin
    if (local_reset) begin
      probe_allowed_west <= 1'b0;
      bank_busy_west <= '0;
      probe_done_middle <= 1'b0;
      probe_done_west <= 1'b0;
      replica_request_west <= 1'b0;
    end else begin
      probe_allowed_west <= probe_allowed;
      bank_busy_west <= bank_busy;
      probe_done_middle <= probe_done;
      probe_done_west <= probe_done_middle;
      replica_request_west <= replica_request;
    end
  end

  // beat decode
  assign taken = beat_valid && ready_before;
  assign sample_taken = taken && !beat_user[1];
  assign probe_taken = taken && beat_user[1] && probe_allowed_west;
  assign probe_ignored = taken && beat_user[1] && !probe_allowed_west;
  assign replica_taken = replica_pending && !sample_taken && !probe_taken;
  assign load = sample_taken || probe_taken || replica_taken;

  // ring position
  assign ring_bank = ring_index[2:0] + ring_index[8:6];
  assign ring_addr = ring_index[10:3];
  assign next_index = ring_index + INDEX_BITS'(sample_taken);
  assign next_bank = next_index[2:0] + next_index[8:6];

  always_ff @(posedge clk) begin
    if (local_reset) begin
      ring_index <= '0;
    end else if (sample_taken) begin
      ring_index <= next_index;
    end
  end

  // pending mirror
  always_ff @(posedge clk) begin
    for (int b = 0; b < PARTITIONS; b++) begin
      if (local_reset) begin
        full[b] <= 1'b0;
        age[b] <= 3'd0;
      end else if (sample_taken && ring_bank == 3'(b)) begin
        full[b] <= 1'b1;
        age[b] <= MIRROR_AGE;
      end else begin
        if (age[b] != 3'd0) begin
          age[b] <= age[b] - 3'd1;
        end
        if (age[b] == 3'd0 && !bank_busy_west[b]) begin
          full[b] <= 1'b0;
        end
      end
    end
  end

  // probe in flight until its whole response has left
  assign in_flight_next = probe_taken || (probe_in_flight && !probe_done_west);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      probe_in_flight <= 1'b0;
    end else begin
      probe_in_flight <= in_flight_next;
    end
  end

  // Ready is never high in two cycles running, because the beat taken in the first is decoded only in the second and
  // may be a probe, after which no beat may be taken.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      s_axis_tready <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      s_axis_tready <= !s_axis_tready && !in_flight_next && !full[next_bank];
      ready_before <= s_axis_tready;
    end
  end

  // replica writes wait for a free cycle of the bus
  always_ff @(posedge clk) begin
    if (local_reset) begin
      replica_pending <= 1'b0;
      replica_done <= 1'b0;
    end else begin
      replica_pending <= replica_request_west || (replica_pending && !replica_taken);
      replica_done <= replica_taken;
    end
  end

  // load bus, west stage
  rim_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (load || local_reset),
    .test_enable (scan_en),
    .gated_clk   (west_clock)
  );

  always_ff @(posedge west_clock) begin
    if (sample_taken) begin
      west_kind <= LD_SAMPLE;
      west_bank <= ring_bank;
      west_addr <= ring_addr;
    end else if (probe_taken) begin
      west_kind <= LD_PROBE;
      west_bank <= beat_data[10:8];
      west_addr <= beat_data[23:16];
    end else begin
      west_kind <= LD_REPLICA;
      west_bank <= beat_data[10:8];
      west_addr <= replica_index;
    end
    west_data[WORD_BITS-1:64] <= beat_data[WORD_BITS-1:64];
    west_data[63:0] <= replica_taken ? replica_word : beat_data[63:0];
    west_window_start <= beat_user[0];
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      west_valid <= 1'b0;
      west_ignored <= 1'b0;
    end else begin
      west_valid <= load;
      west_ignored <= probe_ignored;
    end
  end

  // load bus, centre stage
  rim_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (west_valid || local_reset),
    .test_enable (scan_en),
    .gated_clk   (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    ld_kind <= west_kind;
    ld_bank <= west_bank;
    ld_addr <= west_addr;
    ld_data <= west_data;
    ld_window_start <= west_window_start;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      ld_valid <= 1'b0;
      ld_ignored <= 1'b0;
    end else begin
      ld_valid <= west_valid;
      ld_ignored <= west_ignored;
    end
  end

endmodule
