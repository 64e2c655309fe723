// Result port of the correlator partition. A readout sends peak, delay word and sum of each candidate, 24 words in a
// row. A probe echo watches the read-data register for 15 edges after the probe request and sends the latency and the
// word 16 edges after the request, whether the word came or not.
module rim_corr_readout
  import rim_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [2:0]               partition,
  input  logic [3:0]               candidates,

  // readout
  input  logic                     readout,
  input  logic [PSUM_BITS-1:0]     peak [CANDIDATES],
  input  logic [5:0]               peak_delay [CANDIDATES],
  input  logic [PART_SUM_BITS-1:0] total [CANDIDATES],

  // probe echo
  input  logic                     probe_start,
  input  logic                     read_valid,
  input  logic [WORD_BITS-1:0]     probe_word,

  // result port
  output logic                     pk_valid,
  output logic [31:0]              pk_data
);

  localparam int WATCH_EDGES = 15;

  logic                       data_clock;

  logic                       reading;
  logic [2:0]                 read_candidate;
  logic [1:0]                 field;
  logic                       last_word;
  logic [31:0]                result_word;

  logic                       probing;
  logic [4:0]                 probe_count;
  logic                       received;
  logic [3:0]                 latency;
  logic                       arrived;
  logic                       received_next;
  logic [3:0]                 latency_next;
  logic                       echo_send;
  logic [1:0]                 echo_word;
  logic [31:0]                echo_data;

  // readout sequence
  assign last_word = read_candidate == 3'd7 && field == 2'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_candidate <= 3'd0;
      field <= 2'd0;
    end else if (readout) begin
      reading <= 1'b1;
      read_candidate <= 3'd0;
      field <= 2'd0;
    end else if (reading) begin
      reading <= !last_word;
      read_candidate <= field == 2'd2 ? read_candidate + 3'd1 : read_candidate;
      field <= field == 2'd2 ? 2'd0 : field + 2'd1;
    end
  end

  always_comb begin
    if ({1'b0, read_candidate} >= candidates) begin
      result_word = 32'd0;
    end else if (field == 2'd0) begin
      result_word = peak[read_candidate];
    end else if (field == 2'd1) begin
      result_word = {total[read_candidate][PART_SUM_BITS-1:PSUM_BITS], 17'd0, partition, peak_delay[read_candidate]};
    end else begin
      result_word = total[read_candidate][PSUM_BITS-1:0];
    end
  end

  // probe echo
  assign arrived = probing && read_valid && !received && probe_count <= 5'(WATCH_EDGES);
  assign received_next = received || arrived;
  assign latency_next = arrived ? probe_count[3:0] : latency;
  assign echo_send = probing && probe_count >= 5'(WATCH_EDGES);
  assign echo_word = 2'(probe_count - 5'(WATCH_EDGES));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probing <= 1'b0;
      probe_count <= 5'd0;
      received <= 1'b0;
      latency <= 4'd0;
    end else if (probe_start) begin
      probing <= 1'b1;
      probe_count <= 5'd1;
      received <= 1'b0;
      latency <= 4'd0;
    end else if (probing) begin
      probing <= probe_count != 5'(WATCH_EDGES + 3);
      probe_count <= probe_count + 5'd1;
      received <= received_next;
      latency <= latency_next;
    end
  end

  always_comb begin
    if (echo_word == 2'd0) begin
      echo_data = {received_next, 23'd0, 4'd0, latency_next};
    end else if (!received) begin
      echo_data = 32'd0;
    end else if (echo_word == 2'd1) begin
      echo_data = probe_word[31:0];
    end else if (echo_word == 2'd2) begin
      echo_data = probe_word[63:32];
    end else begin
      echo_data = probe_word[95:64];
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= reading || echo_send;
    end
  end

  rim_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reading || echo_send || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    pk_data <= echo_send ? echo_data : result_word;
  end

endmodule
