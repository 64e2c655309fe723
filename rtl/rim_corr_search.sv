// Local search of the correlator partition, run on the entries of the last occasion. Entries of one candidate arrive
// in rising delay order, so a peak is replaced only by a larger value and keeps the lowest delay that reaches it.
module rim_corr_search
  import rim_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     enable,

  // updated entry
  input  logic                     entry_valid,
  input  logic [CANDIDATES-1:0]    entry_select,
  input  logic                     entry_first,
  input  logic [5:0]               entry_delay,
  input  logic [PSUM_BITS-1:0]     entry_value,

  // results
  output logic [PSUM_BITS-1:0]     peak [CANDIDATES],
  output logic [5:0]               peak_delay [CANDIDATES],
  output logic [PART_SUM_BITS-1:0] total [CANDIDATES]
);

  logic [PSUM_BITS-1:0]     selected_peak;
  logic [5:0]               selected_delay;
  logic [PART_SUM_BITS-1:0] selected_total;
  logic                     larger;
  logic [PSUM_BITS-1:0]     next_peak;
  logic [5:0]               next_delay;
  logic [PART_SUM_BITS-1:0] next_total;

  // candidate of the entry
  always_comb begin
    selected_peak = '0;
    selected_delay = '0;
    selected_total = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      selected_peak = selected_peak | (entry_select[candidate] ? peak[candidate] : '0);
      selected_delay = selected_delay | (entry_select[candidate] ? peak_delay[candidate] : '0);
      selected_total = selected_total | (entry_select[candidate] ? total[candidate] : '0);
    end
  end

  // shared compare and sum
  assign larger = entry_first || entry_value > selected_peak;
  assign next_peak = larger ? entry_value : selected_peak;
  assign next_delay = larger ? entry_delay : selected_delay;
  assign next_total = (entry_first ? '0 : selected_total) + PART_SUM_BITS'(entry_value);

  // one register set a candidate
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    logic                     candidate_clock;
    logic [PSUM_BITS-1:0]     peak_value;
    logic [5:0]               delay_value;
    logic [PART_SUM_BITS-1:0] total_value;

    rim_clock_gate u_gate (
      .clk         (clk),
      .enable      ((enable && entry_valid && entry_select[candidate]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      peak_value <= next_peak;
      delay_value <= next_delay;
      total_value <= next_total;
    end

    assign peak[candidate] = peak_value;
    assign peak_delay[candidate] = delay_value;
    assign total[candidate] = total_value;
  end

endmodule
