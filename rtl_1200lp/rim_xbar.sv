// Crossbar between the partitions' read ports and their banks, at the centre of the spine. A read takes the same eight
// edges for every requester and bank: request in and bank select out on the request side, data in and data out on the
// data side, with one crossing to or from a partition port between them. When requests meet at one bank in one cycle,
// the lowest requester is served, the others see no read data, and a sticky conflict flag is set.
module rim_xbar
  import rim_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // requests from the partitions
  input  logic [PARTITIONS-1:0]                request_valid,
  input  logic [PARTITIONS-1:0][2:0]           request_bank,
  input  logic [PARTITIONS-1:0][7:0]           request_addr,

  // bank reads to the partitions
  output logic [PARTITIONS-1:0]                bank_valid,
  output logic [PARTITIONS-1:0][7:0]           bank_addr,

  // bank data from the partitions
  input  logic [PARTITIONS-1:0]                bank_data_valid,
  input  logic [PARTITIONS-1:0][WORD_BITS-1:0] bank_data,

  // read data to the partitions
  output logic [PARTITIONS-1:0]                read_valid,
  output logic [PARTITIONS-1:0][WORD_BITS-1:0] read_data,

  // sticky conflict flag
  input  logic                                 conflict_clear,
  output logic                                 conflict
);

  localparam int ROUTE_STAGES = 4;

  logic                                 local_reset;

  logic [PARTITIONS-1:0]                in_valid;
  logic [PARTITIONS-1:0][2:0]           in_bank;
  logic [PARTITIONS-1:0][7:0]           in_addr;

  logic [PARTITIONS-1:0]                beaten;
  logic [PARTITIONS-1:0]                lost;
  logic [PARTITIONS-1:0]                granted;
  logic [PARTITIONS-1:0]                select_valid;
  logic [PARTITIONS-1:0][7:0]           select_addr;

  logic [PARTITIONS-1:0]                route_valid [ROUTE_STAGES];
  logic [PARTITIONS-1:0][2:0]           route_bank [ROUTE_STAGES];
  logic [PARTITIONS-1:0][PARTITIONS-1:0] route_select;

  logic [PARTITIONS-1:0]                in_data_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] in_data;

  logic [PARTITIONS-1:0]                out_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] out_data;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // edge 1: request in
  always_ff @(posedge clk) begin
    if (local_reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_bank <= request_bank;
    in_addr <= request_addr;
  end

  // arbitration: a requester is beaten by any lower requester of the same bank
  always_comb begin
    for (int r = 0; r < PARTITIONS; r++) begin
      beaten[r] = 1'b0;
      for (int lower = 0; lower < r; lower++) begin
        if (in_valid[lower] && in_bank[lower] == in_bank[r]) begin
          beaten[r] = 1'b1;
        end
      end
    end
  end

  assign granted = in_valid & ~beaten;

  // An idle requester keeps its last bank, so only a valid requester that is beaten has lost a read.
  assign lost = in_valid & beaten;

  // bank select
  always_comb begin
    for (int b = 0; b < PARTITIONS; b++) begin
      select_valid[b] = 1'b0;
      select_addr[b] = 8'd0;
      for (int r = 0; r < PARTITIONS; r++) begin
        if (granted[r] && in_bank[r] == 3'(b)) begin
          select_valid[b] = 1'b1;
          select_addr[b] = select_addr[b] | in_addr[r];
        end
      end
    end
  end

  // edge 2: bank select out
  always_ff @(posedge clk) begin
    if (local_reset) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= select_addr;
  end

  // sticky conflict flag
  always_ff @(posedge clk) begin
    if (local_reset) begin
      conflict <= 1'b0;
    end else if (|lost) begin
      conflict <= 1'b1;
    end else if (conflict_clear) begin
      conflict <= 1'b0;
    end
  end

  // edges 2 to 5: route of each granted read, waiting for its data
  always_ff @(posedge clk) begin
    if (local_reset) begin
      for (int s = 0; s < ROUTE_STAGES; s++) begin
        route_valid[s] <= '0;
      end
    end else begin
      route_valid[0] <= granted;
      for (int s = 1; s < ROUTE_STAGES; s++) begin
        route_valid[s] <= route_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    route_bank[0] <= in_bank;
    for (int s = 1; s < ROUTE_STAGES; s++) begin
      route_bank[s] <= route_bank[s-1];
    end
  end

  // edge 6: data in, and the route as a one-hot select
  always_ff @(posedge clk) begin
    if (local_reset) begin
      in_data_valid <= '0;
      route_select <= '0;
    end else begin
      in_data_valid <= bank_data_valid;
      for (int r = 0; r < PARTITIONS; r++) begin
        for (int b = 0; b < PARTITIONS; b++) begin
          route_select[r][b] <= route_valid[ROUTE_STAGES-1][r] && route_bank[ROUTE_STAGES-1][r] == 3'(b);
        end
      end
    end
  end

  // Each bank's word and each partition's read word load only with a valid word, a route or a reset, so the data
  // buses hold still between reads. A partition reads its word only when valid or in its reset, which comes with
  // this reset. A bank's word also loads whenever a route to it is set up, so the switch never passes a stale word.
  for (genvar b = 0; b < PARTITIONS; b++) begin : g_in_data
    logic data_clock;
    logic routed;

    always_comb begin
      routed = 1'b0;
      for (int r = 0; r < PARTITIONS; r++) begin
        routed = routed || (route_valid[ROUTE_STAGES-1][r] && route_bank[ROUTE_STAGES-1][r] == 3'(b));
      end
    end

    rim_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_data_valid[b] || routed || reset || local_reset),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      in_data[b] <= bank_data[b];
    end
  end

  // data switch
  always_comb begin
    for (int r = 0; r < PARTITIONS; r++) begin
      out_valid[r] = |(route_select[r] & in_data_valid);
      out_data[r] = '0;
      for (int b = 0; b < PARTITIONS; b++) begin
        out_data[r] = out_data[r] | ({WORD_BITS{route_select[r][b]}} & in_data[b]);
      end
    end
  end

  // edge 7: data out
  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= out_valid;
    end
  end

  for (genvar r = 0; r < PARTITIONS; r++) begin : g_read_data
    logic data_clock;

    rim_clock_gate u_gate (
      .clk         (clk),
      .enable      (|route_select[r] || reset || local_reset),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      read_data[r] <= out_data[r];
    end
  end

endmodule
