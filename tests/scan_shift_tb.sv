// Scan shift of a routed netlist through every chain, the partition's or with RIM_TOP the block top's
`timescale 1ns/1ps

module scan_shift_tb;

  // SCAN_INPUTS, CHAINS, chain_input() and chain_length(), written from the stitching's chain lists.
  // Chain c ends at scan_out[c].
  `include "scan_chains.svh"

  // The stitching caps a chain at 500 flops. Every chain is shifted for that many edges and 64 more, so
  // that a chain longer than its list entry can still be measured.
  localparam int LONGEST = 500;
  localparam int EXTRA = 64;
  localparam int EDGES = LONGEST + EXTRA;
  localparam realtime PERIOD = 10.0;
  localparam realtime INPUT_DELAY = 4.0;
  localparam int SEED = 20260;

  // Every port but the clocks and scan_en changes at random each cycle, INPUT_DELAY after the rising
  // edge as the shift constraints have it, so the chains must not depend on functional inputs or resets.
  logic                    clock = 1'b0;
  logic                    scan_en = 1'b1;
  logic [SCAN_INPUTS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]       scan_out;
  int                      seed = SEED;

`ifdef RIM_TOP
  logic                    rst_core_n;
  logic                    preset_n;
  logic [95:0]             s_axis_tdata;
  logic [1:0]              s_axis_tuser;
  logic                    s_axis_tvalid;
  wire                     s_axis_tready;
  wire  [63:0]             m_axis_tdata;
  wire                     m_axis_tlast;
  wire                     m_axis_tvalid;
  logic                    m_axis_tready;
  logic                    apb_psel;
  logic                    apb_penable;
  logic                    apb_pwrite;
  logic [11:0]             apb_paddr;
  logic [31:0]             apb_pwdata;
  wire  [31:0]             apb_prdata;
  wire                     apb_pready;
  wire                     apb_pslverr;

  rim_top u_dut (
    .clk_core(clock), .pclk(clock), .rst_core_n(rst_core_n), .preset_n(preset_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tlast(m_axis_tlast), .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  task automatic drive_ports();
    {rst_core_n, preset_n, s_axis_tvalid, m_axis_tready, apb_psel, apb_penable, apb_pwrite} = $random(seed);
    s_axis_tdata = {$random(seed), $random(seed), $random(seed)};
    s_axis_tuser = $random(seed);
    apb_paddr = $random(seed);
    apb_pwdata = $random(seed);
  endtask
`else
  logic                    rst_n;
  logic                    ld_valid;
  logic [1:0]              ld_kind;
  logic [2:0]              ld_bank;
  logic [7:0]              ld_addr;
  logic [95:0]             ld_data;
  logic [2:0]              part_id;
  logic [3:0]              cfg_candidates;
  logic [5:0]              cfg_shift;
  logic                    seq_start;
  logic                    seq_first;
  logic                    seq_last;
  logic                    seq_hold;
  logic                    seq_readout;
  logic [10:0]             seq_base;
  logic                    xbq_valid;
  logic [7:0]              xbq_addr;
  logic                    xrd_valid;
  logic [95:0]             xrd_data;
  wire                     pk_done;
  wire                     pk_valid;
  wire  [31:0]             pk_data;
  wire                     xbd_valid;
  wire  [95:0]             xbd_data;
  wire                     xrq_valid;
  wire  [7:0]              xrq_addr;
  wire  [2:0]              xrq_bank;

  rim_corr u_dut (
    .clk_core(clock), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .ld_valid(ld_valid), .ld_kind(ld_kind), .ld_bank(ld_bank), .ld_addr(ld_addr), .ld_data(ld_data),
    .part_id(part_id), .cfg_candidates(cfg_candidates), .cfg_shift(cfg_shift),
    .seq_start(seq_start), .seq_first(seq_first), .seq_last(seq_last), .seq_hold(seq_hold),
    .seq_readout(seq_readout), .seq_base(seq_base),
    .xbq_valid(xbq_valid), .xbq_addr(xbq_addr), .xrd_valid(xrd_valid), .xrd_data(xrd_data),
    .pk_done(pk_done), .pk_valid(pk_valid), .pk_data(pk_data), .xbd_valid(xbd_valid), .xbd_data(xbd_data),
    .xrq_valid(xrq_valid), .xrq_addr(xrq_addr), .xrq_bank(xrq_bank)
  );

  task automatic drive_ports();
    {rst_n, ld_valid, seq_start, seq_first, seq_last, seq_hold, seq_readout, xbq_valid, xrd_valid} = $random(seed);
    {ld_kind, ld_bank, ld_addr, part_id, cfg_candidates, cfg_shift} = $random(seed);
    ld_data = {$random(seed), $random(seed), $random(seed)};
    seq_base = $random(seed);
    xbq_addr = $random(seed);
    xrd_data = {$random(seed), $random(seed), $random(seed)};
  endtask
`endif

  // history of the shift, by edge
  // driven[n] is what scan_in held before edge n+1, and seen[n] what scan_out showed after edge n.
  logic [SCAN_INPUTS-1:0] driven [EDGES];
  logic [CHAINS-1:0] seen [EDGES+1];

  // Bits of one chain that differ from its scan input delayed by a given number of edges. A chain of
  // odd length inverts, because every flop gives out QN.
  function automatic int mismatches(input int chain, input int delay);
    int count = 0;
    int source = chain_input(chain);
    for (int n = delay; n <= EDGES; n++) begin
      if (seen[n][chain] !== (driven[n-delay][source] ^ delay[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // run state
  int failures = 0;
  int flops = 0;

  // shift
  initial begin
    drive_ports();
    for (int n = 0; n < EDGES; n++) begin
      for (int input_index = 0; input_index < SCAN_INPUTS; input_index++) begin
        scan_in[input_index] = $random(seed);
      end
      driven[n] = scan_in;
      #(PERIOD / 2) clock = 1'b1;
      #(INPUT_DELAY) drive_ports();
      #(PERIOD / 2 - INPUT_DELAY) clock = 1'b0;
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
          $display("chain %0d: scan_in[%0d], %0d flops, %0d bits out inverted after exactly %0d edges", chain,
                   chain_input(chain), length, EDGES - length + 1, length);
        end else begin
          $display("chain %0d: scan_in[%0d], %0d flops, %0d bits out after exactly %0d edges", chain,
                   chain_input(chain), length, EDGES - length + 1, length);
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
