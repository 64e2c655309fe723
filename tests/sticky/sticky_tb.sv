// Sticky status bits at the ports: CONFLICT and IGNORED, once set, stay set in every STATUS read until a CLEAR of
// that bit, also after an earlier CLEAR of the same bit (Hinsdale-RIM interface, sections Registers and Diagnostic
// reads). The top-level bench reads each bit once after it is set, so a flag that falls again by itself can pass it.
`timescale 1ns/1ps

module sticky_tb;
  import rim_pkg::*;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CLEAR = 12'h010;
  localparam logic [31:0] CONTROL_PROBE = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_CONFLICT = 32'h10;
  localparam logic [31:0] STATUS_IGNORED = 32'hFF_0000;
  localparam logic [31:0] CLEAR_CONFLICT = 32'h10;
  localparam logic [31:0] CLEAR_IGNORED = 32'h1_0000;

  // A STATUS read is at most 12 pclk cycles old; each bit is read over several such ages.
  localparam int STATUS_AGE_PCLK = 12;
  localparam int HELD_READS = 8;
  localparam int WAIT_LIMIT = 16;

  logic                    clk_core = 1'b0;
  logic                    pclk = 1'b0;
  logic                    rst_core_n = 1'b0;
  logic                    preset_n = 1'b0;
  logic [WORD_BITS-1:0]    s_axis_tdata = '0;
  logic [1:0]              s_axis_tuser = '0;
  logic                    s_axis_tvalid = 1'b0;
  logic                    s_axis_tready;
  logic [63:0]             m_axis_tdata;
  logic                    m_axis_tlast;
  logic                    m_axis_tvalid;
  logic                    m_axis_tready = 1'b1;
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

  real period_ns = 0.833;
  int failures = 0;
  int reads = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  function automatic void fail(input string message);
    failures++;
    $error("STICKY: %s", message);
  endfunction

  // APB, driven on falling pclk edges
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read,
                     output bit error);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      if (++waits > WAIT_LIMIT) begin
        fail($sformatf("access to %h never completed", address));
        break;
      end
    end
    read = apb_prdata;
    error = apb_pslverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read;
    bit error;
    apb(1'b1, address, data, read, error);
    if (error) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    apb(1'b0, ADDRESS_STATUS, '0, status, error);
    reads++;
    if (error) fail("STATUS read refused");
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Every read over several status ages shows the field as expected.
  task automatic expect_held(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    wait_pclk(STATUS_AGE_PCLK + 1);
    for (int i = 0; i < HELD_READS; i++) begin
      read_status(status);
      if ((status & mask) !== expected)
        fail($sformatf("%s: read %0d of STATUS gave %h, expected %h under mask %h", what, i, status, expected, mask));
      wait_pclk(STATUS_AGE_PCLK / 2);
    end
  endtask

  // A probe beat: requester mask, bank and address
  task automatic probe(input logic [7:0] mask, input logic [2:0] bank, input logic [7:0] address);
    @(negedge clk_core);
    s_axis_tdata = '0;
    s_axis_tdata[7:0] = mask;
    s_axis_tdata[10:8] = bank;
    s_axis_tdata[23:16] = address;
    s_axis_tuser = 2'b10;
    s_axis_tvalid = 1'b1;
    do @(posedge clk_core); while (s_axis_tready !== 1'b1);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    repeat (200) @(negedge clk_core);
  endtask

  initial begin
    logic [31:0] status;
    #60.0;
    rst_core_n = 1'b1;
    preset_n = 1'b1;
    do begin
      wait_pclk(4);
      read_status(status);
    end while ((status & STATUS_CORE_RESET) != 0 && reads < 100);
    if ((status & STATUS_CORE_RESET) != 0) fail("core never confirmed");

    write_register(ADDRESS_CONTROL, CONTROL_PROBE);
    for (int round = 0; round < 2; round++) begin
      probe(8'b0010_0100, 3'(6 - round), 8'd77);
      expect_held(STATUS_CONFLICT, STATUS_CONFLICT, $sformatf("conflict %0d", round));
      write_register(ADDRESS_CLEAR, CLEAR_CONFLICT);
      expect_held(STATUS_CONFLICT, 32'h0, $sformatf("conflict %0d cleared", round));
    end
    probe(8'hFF, 3'd1, 8'd200);
    expect_held(STATUS_CONFLICT, STATUS_CONFLICT, "conflict of eight after a clear");

    write_register(ADDRESS_CONTROL, 32'h0);
    for (int round = 0; round < 2; round++) begin
      probe(8'h01, 3'd0, 8'd5);
      expect_held(STATUS_IGNORED, 32'h1_0000, $sformatf("ignored probe %0d", round));
      write_register(ADDRESS_CLEAR, CLEAR_IGNORED);
      expect_held(STATUS_IGNORED, 32'h0, $sformatf("ignored probe %0d cleared", round));
    end

    $display("STICKY: %0d STATUS reads, %0d misses", reads, failures);
    if (failures == 0) $display("STICKY PASS");
    else $display("STICKY FAIL");
    $finish;
  end

  initial begin
    #2ms;
    fail("time-out");
    $display("STICKY FAIL");
    $finish;
  end

endmodule
