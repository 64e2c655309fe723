// Requester and taps: every pass ends after its first word was summed, when the crossbar answers every streamed read
module check_pass_rule
  import rim_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           partition,
  input  logic                 start,
  input  logic                 first,
  input  logic                 last,
  input  logic [10:0]          base,
  input  logic                 hold,
  input  logic [3:0]           candidates,
  input  logic                 occasion_done,
  input  logic                 load_valid,
  input  logic [1:0]           load_kind,
  input  logic [2:0]           load_bank,
  input  logic [7:0]           load_address,
  input  logic [7:0]           load_mask,
  input  logic                 read_extra,
  input  logic [WORD_BITS-1:0] read_data
);

  logic                 reset_n;
  logic                 read_valid;
  logic                 xrq_valid;
  logic [2:0]           xrq_bank;
  logic [7:0]           xrq_addr;
  logic                 replica_read;
  logic [7:0]           replica_address;
  logic [2:0]           replica_candidate;
  logic                 occasion;
  logic                 first_occasion;
  logic                 last_occasion;
  logic                 probe_start;
  logic                 word_stream;
  logic                 word_first;
  logic                 word_last;
  logic                 word_capture;
  logic [1:0]           word_index;
  logic [WORD_BITS-1:0] delay_sample [DELAYS_PER_PASS];
  logic                 product_enable;
  logic                 product_first;
  logic                 accumulate_enable;
  logic                 pass_end;
  logic [WORD_BITS-1:0] newest_word;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The crossbar answers every read of an occasion, so a streamed word always arrives. Other reads may or may not.
  assign read_valid = word_stream || read_extra;

  rim_corr_requester u_requester (.scan_en(1'b0), .load_mask(load_mask), .*);

  rim_corr_taps u_taps (.scan_en(1'b0), .*);

  `include "check_reset.svh"
  `include "pass_rule.svh"

  always_comb if (reset_done && pass_end) assert (summed_first);

  // Strengthening, so that the rule is inductive: a last word anywhere in flight has its first word summed or ahead
  // of it, and so has a running pass past its first chip.
  localparam int STAGES = 9;

  logic first_older [STAGES];
  logic first_issued;

  always_comb begin
    first_older[STAGES - 1] = summed_first || (accumulate_enable && first_copy) || (product_enable && product_first);
    for (int stage = STAGES - 2; stage >= 0; stage--) begin
      first_older[stage] = first_older[stage + 1] || u_requester.tag[stage + 1][1];
    end
    first_issued = first_older[0] || u_requester.tag[0][1];
  end

  always_comb begin
    if (reset_done) begin
      assert (!u_taps.accumulate_last || summed_first);
      assert (!u_taps.product_last || summed_first || (accumulate_enable && first_copy));
      for (int stage = 0; stage < STAGES; stage++) begin
        assert (!u_requester.tag[stage][2] || first_older[stage]);
        assert (!u_requester.tag[stage][1] || u_requester.tag[stage][0]);
      end
      assert (!u_requester.heading || u_requester.chip == 8'd0);
      assert (!(occasion && u_requester.running && !u_requester.heading && u_requester.chip != 8'd0) || first_issued);
    end
  end

endmodule
