// Scan shift of the correlator partition's netlist through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS and chain_length(), written from the stitching's chain list
  `include "scan_chains.svh"

  // The stitching caps a chain at 500 flops. Every chain is shifted for that many edges and 64 more, so
  // that a chain longer than its list entry can still be measured.
  localparam int LONGEST = 500;
  localparam int EXTRA = 64;
  localparam int EDGES = LONGEST + EXTRA;
  localparam realtime PERIOD = 10.0;
  localparam int SEED = 20260;

  // ports
  logic                clk_core = 1'b0;
  logic                rst_n = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic                ld_valid = 1'b0;
  logic [1:0]          ld_kind = '0;
  logic [2:0]          ld_bank = '0;
  logic [7:0]          ld_addr = '0;
  logic [95:0]         ld_data = '0;
  logic [2:0]          part_id = '0;
  logic [3:0]          cfg_candidates = '0;
  logic [5:0]          cfg_shift = '0;
  logic                seq_start = 1'b0;
  logic                seq_first = 1'b0;
  logic                seq_last = 1'b0;
  logic                seq_hold = 1'b0;
  logic                seq_readout = 1'b0;
  logic [10:0]         seq_base = '0;
  logic                xbq_valid = 1'b0;
  logic [7:0]          xbq_addr = '0;
  logic                xrd_valid = 1'b0;
  logic [95:0]         xrd_data = '0;
  wire                 pk_done;
  wire                 pk_valid;
  wire  [31:0]         pk_data;
  wire                 xbd_valid;
  wire  [95:0]         xbd_data;
  wire                 xrq_valid;
  wire  [7:0]          xrq_addr;
  wire  [2:0]          xrq_bank;

  rim_corr u_dut (
    .clk_core(clk_core), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .ld_valid(ld_valid), .ld_kind(ld_kind), .ld_bank(ld_bank), .ld_addr(ld_addr), .ld_data(ld_data),
    .part_id(part_id), .cfg_candidates(cfg_candidates), .cfg_shift(cfg_shift),
    .seq_start(seq_start), .seq_first(seq_first), .seq_last(seq_last), .seq_hold(seq_hold),
    .seq_readout(seq_readout), .seq_base(seq_base),
    .xbq_valid(xbq_valid), .xbq_addr(xbq_addr), .xrd_valid(xrd_valid), .xrd_data(xrd_data),
    .pk_done(pk_done), .pk_valid(pk_valid), .pk_data(pk_data), .xbd_valid(xbd_valid), .xbd_data(xbd_data),
    .xrq_valid(xrq_valid), .xrq_addr(xrq_addr), .xrq_bank(xrq_bank)
  );

  // history of the shift, by edge
  // driven[n] is what scan_in held before edge n+1, and seen[n] what scan_out showed after edge n.
  logic [CHAINS-1:0] driven [EDGES];
  logic [CHAINS-1:0] seen [EDGES+1];

  // Bits of one chain that differ from its scan_in delayed by a given number of edges. A chain of
  // odd length inverts, because every flop gives out QN.
  function automatic int mismatches(input int chain, input int delay);
    int count = 0;
    for (int n = delay; n <= EDGES; n++) begin
      if (seen[n][chain] !== (driven[n-delay][chain] ^ delay[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // run state
  int seed = SEED;
  int failures = 0;
  int flops = 0;

  // shift
  initial begin
    for (int n = 0; n < EDGES; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $random(seed);
      end
      driven[n] = scan_in;
      #(PERIOD / 2) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
      seen[n+1] = scan_out;
    end
    seen[0] = 'x;

    // check
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int measured;

      length = chain_length(chain);
      measured = 0;

      if (length < 1 || length > LONGEST) begin
        $display("chain %0d: listed with %0d flops, outside 1 to %0d", chain, length, LONGEST);
        failures++;
        continue;
      end
      flops += length;

      wrong = mismatches(chain, length);
      if (wrong == 0) begin
        if (length % 2) begin
          $display("chain %0d: %0d flops, %0d bits out inverted after exactly %0d edges", chain, length,
                   EDGES - length + 1, length);
        end else begin
          $display("chain %0d: %0d flops, %0d bits out after exactly %0d edges", chain, length,
                   EDGES - length + 1, length);
        end
        continue;
      end

      // Look for the delay that the chain really has, to name the fault.
      for (int delay = 1; delay <= LONGEST && measured == 0; delay++) begin
        if (mismatches(chain, delay) == 0) begin
          measured = delay;
        end
      end
      if (measured != 0) begin
        $display("chain %0d: %0d of %0d bits wrong for %0d flops, scan_out follows scan_in after %0d edges",
                 chain, wrong, EDGES - length + 1, length, measured);
      end else begin
        $display("chain %0d: %0d of %0d bits wrong for %0d flops, scan_out follows scan_in at no delay up to %0d",
                 chain, wrong, EDGES - length + 1, length, LONGEST);
      end
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d edges", CHAINS, flops, EDGES);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
