// Peak merge at the east end. The partitions' readout words reach it over two register stages, and for each candidate
// it takes the largest of the eight peaks (the lowest partition, and so the lowest delay, on a tie), adds the eight
// 38-bit sums into 41 bits and tests peak * 2^13 > T * sum. A candidate's words arrive every three cycles, and each
// step below is one register stage. The product T * sum takes two: its sixteen rows are reduced to a carry-save pair,
// then added.
module rim_merge
  import rim_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // partitions
  input  logic [PARTITIONS-1:0]                 pk_valid,
  input  logic [PARTITIONS-1:0][31:0]           pk_data,

  // settings from the centre
  input  logic [3:0]                            candidates,
  input  logic [15:0]                           threshold,

  // report
  input  logic                                  probe_frame,
  output logic                                  result_valid,
  output logic [2:0]                            result_index,
  output logic                                  result_detect,
  output logic [8:0]                            result_delay,
  output logic [31:0]                           result_peak,
  output logic [TOTAL_SUM_BITS-1:0]             result_sum,
  output logic                                  echo_valid,
  output logic [PARTITIONS-1:0][31:0]           echo_words
);

  localparam int PRODUCT_BITS = TOTAL_SUM_BITS + 16;
  localparam int HIGH_BITS = PART_SUM_BITS - 32;
  localparam int STEPS = 7;

  logic                                  local_reset;
  logic                                  stage_a_clock;
  logic                                  stage_a_enable;
  logic                                  pipeline_clock;
  logic                                  pipeline_enable;
  logic                                  stage_b_clock;
  logic                                  hold_clock;
  logic                                  candidate_clock;
  logic                                  sum_clock;
  logic                                  late_clock;

  logic [3:0]                            candidates_east;
  logic [15:0]                           threshold_east;

  logic [PARTITIONS-1:0]                 valid_a;
  logic [PARTITIONS-1:0][31:0]           data_a;
  logic [PARTITIONS-1:0]                 valid_b;
  logic [PARTITIONS-1:0][31:0]           data_b;

  logic                                  word_valid;
  logic [1:0]                            phase;
  logic [STEPS-1:0]                      step;
  logic [2:0]                            index;

  logic [3:0][31:0]                      peak_1;
  logic [3:0][2:0]                       winner_1;
  logic [1:0][31:0]                      peak_2;
  logic [1:0][2:0]                       winner_2;
  logic [31:0]                           peak_3;
  logic [2:0]                            winner_3;

  logic [PARTITIONS-1:0][8:0]            delay_hold;
  logic [PARTITIONS-1:0][HIGH_BITS-1:0]  high_hold;
  logic [PARTITIONS-1:0][PART_SUM_BITS-1:0] partition_sum;
  logic [3:0][PART_SUM_BITS:0]           sum_1;
  logic [1:0][PART_SUM_BITS+1:0]         sum_2;
  logic [TOTAL_SUM_BITS-1:0]             sum_3;

  logic [8:0]                            delay_a;
  logic [31:0]                           peak_a;
  logic [TOTAL_SUM_BITS-1:0]             sum_a;
  logic [8:0]                            delay_b;
  logic [31:0]                           peak_b;

  logic [15:0][PRODUCT_BITS-1:0]         product_row;
  logic [7:0][PRODUCT_BITS-1:0]          reduced_1;
  logic [3:0][PRODUCT_BITS-1:0]          reduced_2;
  logic [1:0][PRODUCT_BITS-1:0]          reduced_3;
  logic [1:0][PRODUCT_BITS-1:0]          carry_save;
  logic [PRODUCT_BITS-1:0]               product;

  // four rows to a sum and a carry row, by two levels of full adders
  function automatic logic [1:0][PRODUCT_BITS-1:0] compress(input logic [3:0][PRODUCT_BITS-1:0] rows);
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    compress[0] = sum ^ carry ^ rows[3];
    compress[1] = ((sum & carry) | (sum & rows[3]) | (carry & rows[3])) << 1;
  endfunction

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // settings, quasi-static
  always_ff @(posedge clk) begin
    candidates_east <= candidates;
    threshold_east <= threshold;
  end

  // stage A, between the partitions and the east end
  always_ff @(posedge clk) begin
    if (local_reset) begin
      valid_a <= '0;
    end else begin
      valid_a <= pk_valid;
    end
  end

  // Stage B takes these only after a valid word or in reset, so they load only then.
  assign stage_a_enable = |pk_valid || reset;

  rim_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (stage_a_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clock)
  );

  always_ff @(posedge stage_a_clock) begin
    data_a <= pk_data;
  end

  // stage B, at the east end
  always_ff @(posedge clk) begin
    if (local_reset) begin
      valid_b <= '0;
    end else begin
      valid_b <= valid_a;
    end
  end

  rim_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (|valid_a || local_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clock)
  );

  always_ff @(posedge stage_b_clock) begin
    data_b <= data_a;
  end

  assign echo_words = data_b;

  assign echo_valid = probe_frame && |valid_b;

  // word position in the readout: peak, delay and high sum bits, low sum bits
  assign word_valid = !probe_frame && |valid_b;

  always_ff @(posedge clk) begin
    if (local_reset || !word_valid) begin
      phase <= 2'd0;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // step k is high in the cycle k + 1 after a candidate's peak word reached stage B
  always_ff @(posedge clk) begin
    if (local_reset) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-2:0], word_valid && phase == 2'd0};
    end
  end

  // Peaks, sums and the product run only while a readout is in the merge: from a word in stage A until the last
  // step, which is seven cycles after the last word reached stage B and covers every stage that the result reads.
  assign pipeline_enable = |valid_a || |valid_b || |step || local_reset;

  rim_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  // peaks: three levels of pairs
  always_ff @(posedge pipeline_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (data_b[2*i+1] > data_b[2*i]) begin
        peak_1[i] <= data_b[2*i+1];
        winner_1[i] <= 3'(2*i+1);
      end else begin
        peak_1[i] <= data_b[2*i];
        winner_1[i] <= 3'(2*i);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (peak_1[2*i+1] > peak_1[2*i]) begin
        peak_2[i] <= peak_1[2*i+1];
        winner_2[i] <= winner_1[2*i+1];
      end else begin
        peak_2[i] <= peak_1[2*i];
        winner_2[i] <= winner_1[2*i];
      end
    end
    if (peak_2[1] > peak_2[0]) begin
      peak_3 <= peak_2[1];
      winner_3 <= winner_2[1];
    end else begin
      peak_3 <= peak_2[0];
      winner_3 <= winner_2[0];
    end
  end

  // delay word held for the peak's winner and the sum's high bits
  rim_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (step[0] || local_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      delay_hold[p] <= data_b[p][8:0];
      high_hold[p] <= data_b[p][31:32-HIGH_BITS];
    end
  end

  // sums: three levels of pairs
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      partition_sum[p] = {high_hold[p], data_b[p]};
    end
  end

  always_ff @(posedge pipeline_clock) begin
    for (int i = 0; i < 4; i++) begin
      sum_1[i] <= (PART_SUM_BITS+1)'(partition_sum[2*i]) + (PART_SUM_BITS+1)'(partition_sum[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      sum_2[i] <= (PART_SUM_BITS+2)'(sum_1[2*i]) + (PART_SUM_BITS+2)'(sum_1[2*i+1]);
    end
    sum_3 <= TOTAL_SUM_BITS'(sum_2[0]) + TOTAL_SUM_BITS'(sum_2[1]);
  end

  // candidate's peak and delay, once the winner is known
  rim_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (step[2] || local_reset),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    peak_a <= peak_3;
    delay_a <= delay_hold[winner_3];
  end

  rim_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step[4] || local_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_a <= sum_3;
  end

  rim_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (step[5] || local_reset),
    .test_enable (scan_en),
    .gated_clk   (late_clock)
  );

  always_ff @(posedge late_clock) begin
    peak_b <= peak_a;
    delay_b <= delay_a;
  end

  // threshold product T * sum: carry-save rows, then one add. The true product is below 2^57, so carries out of the
  // top bit can be dropped.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      product_row[j] = threshold_east[j] ? PRODUCT_BITS'(sum_3) << j : '0;
    end
    for (int i = 0; i < 4; i++) begin
      reduced_1[2*i +: 2] = compress(product_row[4*i +: 4]);
    end
    for (int i = 0; i < 2; i++) begin
      reduced_2[2*i +: 2] = compress(reduced_1[4*i +: 4]);
    end
    reduced_3 = compress(reduced_2);
  end

  always_ff @(posedge pipeline_clock) begin
    carry_save <= reduced_3;
    product <= carry_save[0] + carry_save[1];
  end

  // result of each candidate, written at the end of step 6
  always_ff @(posedge clk) begin
    if (local_reset) begin
      index <= 3'd0;
    end else if (step[6]) begin
      index <= index + 3'd1;
    end
  end

  assign result_valid = step[6];
  assign result_index = index;
  assign result_peak = peak_b;
  assign result_delay = delay_b;
  assign result_sum = sum_a;
  assign result_detect = {1'b0, index} < candidates_east && PRODUCT_BITS'({peak_b, 13'd0}) > product;

endmodule
