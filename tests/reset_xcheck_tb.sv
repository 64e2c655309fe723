// Four-state reset check of rim_top, in which every register starts unknown and no control output may stay unknown
`timescale 1ns/1ps

module reset_xcheck_tb;
  import rim_pkg::*;

  // Edges after the resets fall from which the ports are held in reset (Hinsdale-RIM specification, section Top
  // level, Resets). The logic also stays in reset for a few edges after the release, so the check runs on through
  // the release without a gap.
  localparam int CORE_RESET_EDGES = 5;
  localparam int PCLK_RESET_EDGES = 4;

  localparam realtime RESET_FALL_NS = 5.0;
  localparam realtime RESET_LENGTH_NS = 48.0;
  localparam int IDLE_PCLK_CYCLES = 300;
  localparam int AFTER_READ_PCLK_CYCLES = 100;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;

  // Release 1.0's ID unless +expected_id gives the release's own
  logic [31:0] expected_id = 32'h5249_4D01;
  initial void'($value$plusargs("expected_id=%h", expected_id));

  // ports
  logic                    clk_core = 1'b0;
  logic                    pclk = 1'b0;
  logic                    rst_core_n = 1'b1;
  logic                    preset_n = 1'b1;
  logic [WORD_BITS-1:0]    s_axis_tdata = '0;
  logic [1:0]              s_axis_tuser = '0;
  logic                    s_axis_tvalid = 1'b0;
  logic                    s_axis_tready;
  logic [63:0]             m_axis_tdata;
  logic                    m_axis_tlast;
  logic                    m_axis_tvalid;
  logic                    m_axis_tready = 1'b0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [11:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    scan_en = 1'b0;
  logic [TOP_SCAN_IN-1:0]  scan_in = '0;
  logic [TOP_SCAN_OUT-1:0] scan_out;

  rim_top u_dut (.*);

  // run state
  bit released = 1'b0;
  int core_edges_in_reset = 0;
  int pclk_edges_in_reset = 0;
  int core_cycles_checked = 0;
  int pclk_cycles_checked = 0;
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("%s", message);
    end
  endfunction

  function automatic void check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s unknown at %0t ps (%h)", name, $realtime, value));
    end
  endfunction

  function automatic void check_low(input string name, input logic value);
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b in reset at %0t ps, expected 0", name, value, $realtime));
    end
  endfunction

  // clocks
  // clk_core is 941 ps, split into whole picoseconds. pclk starts at an offset so its edges drift against clk_core.
  always begin
    #0.471 clk_core = 1'b1;
    #0.470 clk_core = 1'b0;
  end

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  // resets
  initial begin
    #RESET_FALL_NS;
    rst_core_n = 1'b0;
    preset_n = 1'b0;

    #RESET_LENGTH_NS;
    rst_core_n = 1'b1;
    preset_n = 1'b1;
    released = 1'b1;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_in_reset++;
    end
  end

  always @(posedge pclk) begin
    if (!preset_n) begin
      pclk_edges_in_reset++;
    end
  end

  // start state
  // Just before the resets fall the outputs must still be unknown, or the run did not start from X and proves nothing.
  initial begin
    #(RESET_FALL_NS - 0.1);
    if (!$isunknown(s_axis_tready) || !$isunknown(m_axis_tvalid) || !$isunknown(apb_pready)) begin
      fail($sformatf("outputs known before the resets reached them (tready %b, tvalid %b, pready %b)",
                     s_axis_tready, m_axis_tvalid, apb_pready));
    end
  end

  // clk_core monitor
  always @(negedge clk_core) begin
    if (!rst_core_n || !preset_n) begin
      if (core_edges_in_reset >= CORE_RESET_EDGES) begin
        check_low("s_axis_tready", s_axis_tready);
        check_low("m_axis_tvalid", m_axis_tvalid);
      end
    end else if (released) begin
      check_known("s_axis_tready", 64'(s_axis_tready));
      check_known("m_axis_tvalid", 64'(m_axis_tvalid));
      check_known("m_axis_tlast", 64'(m_axis_tlast));
      if (m_axis_tvalid === 1'b1) begin
        check_known("m_axis_tdata", m_axis_tdata);
      end
      core_cycles_checked++;
    end
  end

  // pclk monitor
  always @(negedge pclk) begin
    if (!preset_n) begin
      if (pclk_edges_in_reset >= PCLK_RESET_EDGES) begin
        check_low("apb_pready", apb_pready);
      end
    end else if (released) begin
      check_known("apb_pready", 64'(apb_pready));
      check_known("apb_pslverr", 64'(apb_pslverr));
      pclk_cycles_checked++;
    end
  end

  // APB read
  // Inputs change on falling edges of pclk, and the outputs read there are those that the next rising edge samples.
  task automatic apb_read(input string name, input logic [11:0] address, output logic [31:0] data);
    int waits;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;

    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      waits++;
    end

    data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("read of %s: no apb_pready after %0d wait states", name, waits));
    end else begin
      check_known({"apb_prdata of ", name}, 64'(apb_prdata));
      if (apb_pslverr !== 1'b0) begin
        fail($sformatf("read of %s: apb_pslverr is %b", name, apb_pslverr));
      end
    end

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // sequence
  initial begin
    logic [31:0] id;
    logic [31:0] status;

    wait (released);

    // idle, first with the report sink stalled and then with it ready
    repeat (IDLE_PCLK_CYCLES / 2) @(posedge pclk);
    @(negedge clk_core);
    m_axis_tready = 1'b1;
    repeat (IDLE_PCLK_CYCLES / 2) @(posedge pclk);

    apb_read("ID", ADDRESS_ID, id);
    if (id !== expected_id) begin
      fail($sformatf("ID reads %h, expected %h", id, expected_id));
    end
    apb_read("STATUS", ADDRESS_STATUS, status);

    repeat (AFTER_READ_PCLK_CYCLES) @(posedge pclk);

    $display("xcheck: %0d clk_core and %0d pclk cycles checked after the release, ID %h, STATUS %h",
             core_cycles_checked, pclk_cycles_checked, id, status);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown or wrong output samples", failures);
    end
    $finish;
  end

  // A hung run must end as a failure.
  initial begin
    #10us;
    fail("time limit of 10 us reached");
    $display("XCHECK FAIL time limit reached with %0d failures", failures);
    $finish;
  end

endmodule
