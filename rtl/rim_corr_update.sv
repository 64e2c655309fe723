// Partial-sum update of the correlator partition. Entry (k, d) sits in half d[0] of word 32k + d/2 of the 256x64 store,
// which has no write mask, so each term is a read-modify-write of its word that keeps the other half. The read is made
// from the magnitude unit's early strobe, the new entry is the saturated sum (or the term alone in the first occasion),
// and the write follows three cycles later, before the next entry's read.
module rim_corr_update
  import rim_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // occasion
  input  logic                  start,
  input  logic                  first_occasion,
  input  logic [3:0]            candidates,

  // terms
  input  logic                  read_ahead,
  input  logic [1:0]            read_delay,
  input  logic                  term_valid,
  input  logic [PSUM_BITS-1:0]  term,

  // updated entry
  output logic                  entry_valid,
  output logic [CANDIDATES-1:0] entry_select,
  output logic                  entry_first,
  output logic [5:0]            entry_delay,
  output logic [PSUM_BITS-1:0]  entry_value,
  output logic                  occasion_done
);

  localparam int GROUPS = DELAYS_PER_PARTITION / DELAYS_PER_PASS;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic                  address_clock;
  logic                  old_clock;
  logic                  write_clock;

  logic [2:0]            pass_candidate;
  logic [GROUP_BITS-1:0] pass_group;
  logic                  last_pass;
  logic [5:0]            delay;

  logic                  store_enable;
  logic                  store_write;
  logic [7:0]            store_address;
  logic                  entry_last_delay;
  logic                  old_capture;
  logic [63:0]           read_word;
  logic [63:0]           old_word;
  logic [63:0]           write_word;
  logic [PSUM_BITS-1:0]  old_value;
  logic [PSUM_BITS:0]    total;
  logic [PSUM_BITS-1:0]  new_value;

  // pass of the terms
  assign last_pass = {1'b0, pass_candidate} == candidates - 4'd1 && pass_group == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      pass_candidate <= 3'd0;
      pass_group <= '0;
    end else if (store_write && entry_last_delay) begin
      if ({1'b0, pass_candidate} == candidates - 4'd1) begin
        pass_candidate <= 3'd0;
        pass_group <= pass_group + GROUP_BITS'(1);
      end else begin
        pass_candidate <= pass_candidate + 3'd1;
      end
    end
  end

  if (DELAYS_PER_PASS > 1) begin : g_delay
    assign delay = 6'({pass_group, read_delay[$clog2(DELAYS_PER_PASS)-1:0]});
  end else begin : g_single_delay
    assign delay = 6'(pass_group);
  end

  // store access: read, then write three cycles later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
      old_capture <= 1'b0;
      occasion_done <= 1'b0;
    end else begin
      store_enable <= read_ahead || term_valid;
      store_write <= term_valid;
      old_capture <= store_enable && !store_write;
      occasion_done <= store_write && entry_last_delay && last_pass;
    end
  end

  rim_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_ahead || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    store_address <= {pass_candidate, delay[5:1]};
    entry_delay <= delay;
    entry_last_delay <= read_delay == 2'(DELAYS_PER_PASS - 1);
  end

  rim_sram_256x64 u_store (
    .clk          (clk),
    .chip_enable  (store_enable),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (write_word),
    .read_data    (read_word)
  );

  rim_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_capture || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (old_clock)
  );

  always_ff @(posedge old_clock) begin
    old_word <= read_word;
  end

  // saturating sum, the first occasion adding to zero
  assign old_value = entry_delay[0] ? old_word[63:32] : old_word[31:0];
  assign total = {1'b0, old_value} + {1'b0, term};
  assign new_value = first_occasion ? term : (total[PSUM_BITS] ? '1 : total[PSUM_BITS-1:0]);

  rim_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (term_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_word <= entry_delay[0] ? {new_value, old_word[31:0]} : {old_word[63:32], new_value};
    entry_value <= new_value;
    entry_select <= CANDIDATES'(1) << pass_candidate;
    entry_first <= entry_delay == 6'd0;
  end

  // entry for the search, in the cycle of its write
  assign entry_valid = store_write;

endmodule
