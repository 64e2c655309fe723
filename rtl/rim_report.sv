// Report and probe-response output at the east end. Merged candidates, or the words that probed partitions echo, fill a
// staging area of eight slots, and a complete report moves into the report buffer when the buffer is free and is
// dropped with a sticky overflow otherwise, while a probe response waits for the buffer. The buffer sends its beats
// through one output register at the east pins, whose clock gate is the only load of m_axis_tready besides a few flags.
module rim_report
  import rim_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // merge
  input  logic                              result_valid,
  input  logic [2:0]                        result_index,
  input  logic                              result_detect,
  input  logic [8:0]                        result_delay,
  input  logic [31:0]                       result_peak,
  input  logic [TOTAL_SUM_BITS-1:0]         result_sum,
  input  logic                              echo_valid,
  input  logic [PARTITIONS-1:0][31:0]       echo_words,
  output logic                              probe_frame,

  // probe commands on the load bus at the centre
  input  logic                              ld_valid,
  input  logic [1:0]                        ld_kind,
  input  logic [2:0]                        ld_bank,
  input  logic [PARTITIONS-1:0]             ld_mask,

  // from the centre
  input  logic [3:0]                        candidates,
  input  logic [7:0]                        occasions,
  input  logic [10:0]                       report_base,
  input  logic                              overflow_clear,

  // to the centre and the west
  output logic                              overflow,
  output logic                              report_done,
  output logic                              probe_done,

  // report stream
  output logic [63:0]                       m_axis_tdata,
  output logic                              m_axis_tlast,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready
);

  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_FIRST = 2'd1;
  localparam logic [1:0] BEAT_SECOND = 2'd2;

  logic                            local_reset;
  logic                            command_clock;
  logic                            header_clock;
  logic                            output_clock;

  logic [3:0]                      candidates_east;
  logic [7:0]                      occasions_east;
  logic [10:0]                     base_east;
  logic                            overflow_clear_east;

  logic                            command_east;
  logic [PARTITIONS-1:0]           mask_east;
  logic [2:0]                      bank_east;
  logic                            probe_seen;
  logic [PARTITIONS-1:0]           probe_mask;
  logic [2:0]                      probe_bank;
  logic [1:0]                      echo_count;

  logic                            staging_full;
  logic                            staging_probe;
  logic                            staged;
  logic                            transfer;
  logic                            drop;
  logic [7:0]                      sequence_number;

  logic [PARTITIONS-1:0]           slot_flag;
  logic [PARTITIONS-1:0][8:0]      slot_mid;
  logic [PARTITIONS-1:0][31:0]     slot_high;
  logic [PARTITIONS-1:0][63:0]     slot_low;

  logic                            buffer_probe;
  logic [3:0]                      buffer_count;
  logic [7:0]                      buffer_occasions;
  logic [7:0]                      buffer_sequence;
  logic [10:0]                     buffer_base;
  logic [PARTITIONS-1:0]           remaining;
  logic [2:0]                      slot_index;
  logic [1:0]                      beat_phase;
  logic                            has_beats;
  logic                            busy;
  logic                            output_final;

  logic [PARTITIONS-1:0]           first_remaining;
  logic [PARTITIONS-1:0]           remaining_after;
  logic [63:0]                     header_beat;
  logic [63:0]                     first_beat;
  logic [63:0]                     beat;
  logic                            beat_last;
  logic                            beat_final;
  logic                            load_output;
  logic                            advance;
  logic                            accepted_final;

  function automatic logic [2:0] lowest(input logic [PARTITIONS-1:0] mask);
    lowest = 3'd0;
    for (int i = PARTITIONS - 1; i >= 0; i--) begin
      if (mask[i]) begin
        lowest = 3'(i);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // from the centre, quasi-static
  always_ff @(posedge clk) begin
    candidates_east <= candidates;
    occasions_east <= occasions;
    base_east <= report_base;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      overflow_clear_east <= 1'b0;
      command_east <= 1'b0;
      probe_seen <= 1'b0;
    end else begin
      overflow_clear_east <= overflow_clear;
      command_east <= ld_valid && ld_kind == LD_PROBE;
      probe_seen <= command_east;
    end
  end

  // probe command, copied from the load bus at the centre before it is decoded here
  always_ff @(posedge clk) begin
    mask_east <= ld_mask;
    bank_east <= ld_bank;
  end

  rim_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_east || local_reset),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    probe_mask <= mask_east;
    probe_bank <= bank_east;
  end

  // a probe is pending from its command until its response has left, at once when no partition was named
  assign accepted_final = m_axis_tvalid && m_axis_tready && output_final;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      probe_frame <= 1'b0;
      probe_done <= 1'b0;
    end else begin
      probe_frame <= (probe_seen && probe_mask != '0) || (probe_frame && !(accepted_final && buffer_probe));
      probe_done <= (probe_seen && probe_mask == '0) || (accepted_final && buffer_probe);
    end
  end

  // staging slots
  always_ff @(posedge clk) begin
    if (local_reset) begin
      echo_count <= 2'd0;
    end else if (echo_valid) begin
      echo_count <= echo_count + 2'd1;
    end
  end

  assign staged = (result_valid && result_index == 3'(PARTITIONS - 1)) || (echo_valid && echo_count == 2'd3);

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_slot
    logic        staging_clock;
    logic        buffer_clock;
    logic        staging_flag;
    logic [8:0]  staging_mid;
    logic [31:0] staging_high;
    logic [63:0] staging_low;
    logic        buffer_flag;
    logic [8:0]  buffer_mid;
    logic [31:0] buffer_high;
    logic [63:0] buffer_low;

    rim_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      ((result_valid && result_index == 3'(p)) || echo_valid || local_reset),
      .test_enable (scan_en),
      .gated_clk   (staging_clock)
    );

    // an echo shifts in four words: status with latency, then word bits 31:0, 63:32 and 95:64
    always_ff @(posedge staging_clock) begin
      if (probe_frame) begin
        staging_flag <= staging_low[31];
        staging_mid <= {1'b0, staging_low[7:0]};
        staging_low <= {staging_high, staging_low[63:32]};
        staging_high <= echo_words[p];
      end else begin
        staging_flag <= result_detect;
        staging_mid <= result_delay;
        staging_low <= 64'(result_sum);
        staging_high <= result_peak;
      end
    end

    rim_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (transfer || local_reset),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffer_flag <= staging_flag;
      buffer_mid <= staging_mid;
      buffer_high <= staging_high;
      buffer_low <= staging_low;
    end

    assign slot_flag[p] = buffer_flag;
    assign slot_mid[p] = buffer_mid;
    assign slot_high[p] = buffer_high;
    assign slot_low[p] = buffer_low;
  end

  // a complete report goes to the buffer if the buffer is free, else it is dropped; a probe response waits
  assign transfer = staging_full && !busy;
  assign drop = staging_full && !staging_probe && busy;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      staging_full <= 1'b0;
      staging_probe <= 1'b0;
    end else if (staged) begin
      staging_full <= 1'b1;
      staging_probe <= probe_frame;
    end else if (transfer || drop) begin
      staging_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      sequence_number <= 8'd0;
      report_done <= 1'b0;
      overflow <= 1'b0;
    end else begin
      report_done <= (transfer || drop) && !staging_probe;
      if ((transfer || drop) && !staging_probe) begin
        sequence_number <= sequence_number + 8'd1;
      end
      if (drop) begin
        overflow <= 1'b1;
      end else if (overflow_clear_east) begin
        overflow <= 1'b0;
      end
    end
  end

  // buffer header
  rim_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (transfer || local_reset),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    buffer_probe <= staging_probe;
    buffer_count <= staging_probe ? {1'b0, probe_bank} : candidates_east;
    buffer_occasions <= occasions_east;
    buffer_sequence <= sequence_number;
    buffer_base <= base_east;
  end

  // beats: report header, then two beats for each remaining slot in ascending order
  assign first_remaining = staging_probe ? probe_mask : PARTITIONS'((9'd1 << candidates_east) - 9'd1);
  assign remaining_after = remaining & ~(PARTITIONS'(1) << slot_index);

  assign header_beat = {8'h01, slot_flag, 4'd0, buffer_count, buffer_occasions, buffer_sequence, 13'd0, buffer_base};

  always_comb begin
    if (buffer_probe) begin
      first_beat = {8'h02, slot_flag[slot_index], 4'd0, slot_index, 5'd0, buffer_count[2:0], slot_mid[slot_index][7:0],
                    slot_high[slot_index]};
    end else begin
      first_beat = {slot_flag[slot_index], 4'd0, slot_index, 15'd0, slot_mid[slot_index], slot_high[slot_index]};
    end
  end

  always_comb begin
    case (beat_phase)
      BEAT_HEADER: beat = header_beat;
      BEAT_FIRST:  beat = first_beat;
      default:     beat = slot_low[slot_index];
    endcase
  end

  assign beat_final = beat_phase == BEAT_SECOND && remaining_after == '0;
  assign beat_last = beat_phase == BEAT_SECOND && (buffer_probe || remaining_after == '0);

  // m_axis_tready reaches the output register's clock gate and the pointer below, nothing more
  assign load_output = !m_axis_tvalid || m_axis_tready;
  assign advance = load_output && has_beats;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      remaining <= '0;
      slot_index <= 3'd0;
      beat_phase <= BEAT_HEADER;
      has_beats <= 1'b0;
      busy <= 1'b0;
    end else if (transfer) begin
      remaining <= first_remaining;
      slot_index <= lowest(first_remaining);
      beat_phase <= staging_probe ? BEAT_FIRST : BEAT_HEADER;
      has_beats <= 1'b1;
      busy <= 1'b1;
    end else begin
      if (advance) begin
        case (beat_phase)
          BEAT_HEADER: beat_phase <= BEAT_FIRST;
          BEAT_FIRST:  beat_phase <= BEAT_SECOND;
          default: begin
            beat_phase <= BEAT_FIRST;
            remaining <= remaining_after;
            slot_index <= lowest(remaining_after);
            has_beats <= remaining_after != '0;
          end
        endcase
      end
      if (accepted_final) begin
        busy <= 1'b0;
      end
    end
  end

  // output register at the east pins
  rim_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output || local_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    m_axis_tdata <= beat;
    m_axis_tlast <= beat_last;
    output_final <= beat_final;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_output) begin
      m_axis_tvalid <= has_beats;
    end
  end

endmodule
