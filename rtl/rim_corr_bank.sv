// Ring bank of the correlator partition, served to the crossbar. A request registered in xbq_ is read at the next edge
// and the word registered in xbd_ at the one after. Samples for this bank wait in a one-word pending register and are
// written in the first cycle without a read, because a read always wins the single port.
module rim_corr_bank
  import rim_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic [2:0]           partition,

  // crossbar
  input  logic                 xbq_valid,
  input  logic [7:0]           xbq_addr,
  output logic                 xbd_valid,
  output logic [WORD_BITS-1:0] xbd_data,

  // sample writes from the load bus
  input  logic                 load_valid,
  input  logic [1:0]           load_kind,
  input  logic [2:0]           load_bank,
  input  logic [7:0]           load_address,
  input  logic [WORD_BITS-1:0] load_data
);

  localparam int MACRO_BITS = 128;

  logic                  pending_clock;
  logic                  data_clock;

  logic                  request_valid;
  logic [7:0]            request_address;
  logic                  read_made;
  logic                  pending_full;
  logic [7:0]            pending_address;
  logic [WORD_BITS-1:0]  pending_data;
  logic                  sample_load;
  logic                  write;
  // the macro's upper 32 bits are never written or read
  // verilator lint_off UNUSEDSIGNAL
  logic [MACRO_BITS-1:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  // request port registers, without reset like every input
  always_ff @(posedge clk) begin
    request_valid <= xbq_valid;
    request_address <= xbq_addr;
  end

  // pending sample
  assign sample_load = load_valid && load_kind == LD_SAMPLE && load_bank == partition;
  assign write = pending_full && !request_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_full <= 1'b0;
    end else if (sample_load) begin
      pending_full <= 1'b1;
    end else if (write) begin
      pending_full <= 1'b0;
    end
  end

  rim_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (sample_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_address <= load_address;
    pending_data <= load_data;
  end

  // bank
  rim_sram_256x128 u_bank (
    .clk          (clk),
    .chip_enable  (request_valid || write),
    .write_enable (write),
    .address      (request_valid ? request_address : pending_address),
    .write_data   (MACRO_BITS'(pending_data)),
    .read_data    (read_word)
  );

  // data port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_made <= 1'b0;
      xbd_valid <= 1'b0;
    end else begin
      read_made <= request_valid;
      xbd_valid <= read_made;
    end
  end

  rim_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_made || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    xbd_data <= read_word[WORD_BITS-1:0];
  end

endmodule
