// Replica store of the correlator partition. Word n holds chip n of all eight candidates and is read in the cycle of
// the request for sample n of a pass. The chip of the pass's candidate is picked from the registered word, its Q is
// negated in five bits to form the conjugate, and the result is delayed to meet the returned sample and fanned out to
// the lanes through registered copies, one for each delay of the pass.
module rim_corr_replica
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        occasion,

  // reads
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic [2:0]  read_candidate,

  // replica writes from the load bus
  input  logic        load_valid,
  input  logic [1:0]  load_kind,
  input  logic [7:0]  load_address,
  input  logic [63:0] load_data,

  // chips for the lanes, as {conjugate Q, I}
  output logic [8:0]  chip_copy [DELAYS_PER_PASS]
);

  // edges from the request: select at 1, delay to 6, root at 7, copies at 8
  localparam int DELAY_STAGES = 5;

  logic                 chip_clock;
  logic                 write;
  logic [63:0]          read_word;
  logic [7:0]           candidate_chip;
  logic [8:0]           chip_selected;
  logic [8:0]           chip_delayed [DELAY_STAGES];
  logic [8:0]           chip_root;

  // store
  assign write = load_valid && load_kind == LD_REPLICA && !occasion;

  rim_sram_256x64 u_store (
    .clk          (clk),
    .chip_enable  (read || write),
    .write_enable (write),
    .address      (read ? read_address : load_address),
    .write_data   (load_data),
    .read_data    (read_word)
  );

  // conjugate chip
  assign candidate_chip = read_word[8 * read_candidate +: 8];

  rim_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (occasion || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (chip_clock)
  );

  always_ff @(posedge chip_clock) begin
    chip_selected <= {5'd0 - {candidate_chip[7], candidate_chip[7:4]}, candidate_chip[3:0]};
  end

  // alignment with the returned sample
  always_ff @(posedge chip_clock) begin
    chip_delayed[0] <= chip_selected;
  end

  for (genvar stage = 1; stage < DELAY_STAGES; stage++) begin : g_delay
    always_ff @(posedge chip_clock) begin
      chip_delayed[stage] <= chip_delayed[stage - 1];
    end
  end

  // fan-out
  always_ff @(posedge chip_clock) begin
    chip_root <= chip_delayed[DELAY_STAGES - 1];
  end

  for (genvar delay = 0; delay < DELAYS_PER_PASS; delay++) begin : g_copy
    (* keep *) logic [8:0] copy;

    always_ff @(posedge chip_clock) begin
      copy <= chip_root;
    end

    assign chip_copy[delay] = copy;
  end

endmodule
