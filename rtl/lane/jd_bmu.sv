// ============================================================================
// jd_bmu.sv  Pipelined branch-metric unit, 64 metrics a symbol
// ============================================================================

module jd_bmu (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                clear,
  input  logic                load,
  input  logic [6:0]          symbol_index,
  input  logic signed [10:0]  y_i,
  input  logic signed [10:0]  y_q,
  input  logic signed [8:0]   r1_i,
  input  logic signed [8:0]   r1_q,
  input  logic signed [8:0]   r2_i,
  input  logic signed [8:0]   r2_q,
  input  logic signed [7:0]   apriori0,
  input  logic signed [7:0]   apriori1,
  output logic                metric_valid,
  output logic [16*14-1:0]    metric_u0,
  output logic [16*14-1:0]    metric_u2
);

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic               input_clock;
  logic               input_valid;
  logic signed [10:0] input_y_i;
  logic signed [10:0] input_y_q;
  logic signed [8:0]  input_r1_i;
  logic signed [8:0]  input_r1_q;
  logic signed [8:0]  input_r2_i;
  logic signed [8:0]  input_r2_q;
  logic signed [6:0]  input_a0;
  logic signed [6:0]  input_a1;
  logic               use_r1;
  logic               use_r2;
  logic signed [6:0]  limited_a0;
  logic signed [6:0]  limited_a1;

  jd_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  // R1 dropped at k = 0, R2 at k = 0 and 1
  assign use_r1 = symbol_index != 7'd0;
  assign use_r2 = symbol_index > 7'd1;

  // A priori clamp to -63..63
  always_comb begin
    limited_a0 = apriori0[6:0];
    if (apriori0 > 8'sd63) begin
      limited_a0 = 7'sd63;
    end
    if (apriori0 < -8'sd63) begin
      limited_a0 = -7'sd63;
    end
    limited_a1 = apriori1[6:0];
    if (apriori1 > 8'sd63) begin
      limited_a1 = 7'sd63;
    end
    if (apriori1 < -8'sd63) begin
      limited_a1 = -7'sd63;
    end
  end

  always_ff @(posedge input_clock) begin
    input_y_i  <= y_i;
    input_y_q  <= y_q;
    input_r1_i <= use_r1 ? r1_i : 9'sd0;
    input_r1_q <= use_r1 ? r1_q : 9'sd0;
    input_r2_i <= use_r2 ? r2_i : 9'sd0;
    input_r2_q <= use_r2 ? r2_q : 9'sd0;
    input_a0   <= limited_a0;
    input_a1   <= limited_a1;
  end

  // ==========================================================================
  // Symbol and R1 terms
  // ==========================================================================

  // Only BM(0, .) and BM(2, .) are kept, since BM(3, .) and BM(1, .) are
  // their negatives and the ACS subtracts them. BM(0, 4v+w) is yI + yQ +
  // 4 (A0 + A1) less the real plus imaginary parts of R1 x_v and R2 x_w,
  // each of which is +-2 R_I or +-2 R_Q. BM(2, .) uses the differences.
  logic signed [7:0]  apriori_sum;
  logic signed [7:0]  apriori_difference;
  logic signed [12:0] y_sum;
  logic signed [12:0] y_difference;
  logic signed [13:0] partial_u0 [4];
  logic signed [13:0] partial_u2 [4];
  logic signed [13:0] first_u0 [4];
  logic signed [13:0] first_u2 [4];
  logic signed [8:0]  first_r2_i;
  logic signed [8:0]  first_r2_q;
  logic               first_valid;

  assign apriori_sum        = 8'(input_a0) + 8'(input_a1);
  assign apriori_difference = 8'(input_a0) - 8'(input_a1);
  assign y_sum              = 13'(input_y_i) + 13'(input_y_q) + (13'(apriori_sum) <<< 2);
  assign y_difference       = 13'(input_y_i) - 13'(input_y_q) + (13'(apriori_difference) <<< 2);

  assign partial_u0[0] = 14'(y_sum) - (14'(input_r1_i) <<< 1);
  assign partial_u0[1] = 14'(y_sum) + (14'(input_r1_q) <<< 1);
  assign partial_u0[2] = 14'(y_sum) - (14'(input_r1_q) <<< 1);
  assign partial_u0[3] = 14'(y_sum) + (14'(input_r1_i) <<< 1);

  assign partial_u2[0] = 14'(y_difference) + (14'(input_r1_q) <<< 1);
  assign partial_u2[1] = 14'(y_difference) + (14'(input_r1_i) <<< 1);
  assign partial_u2[2] = 14'(y_difference) - (14'(input_r1_i) <<< 1);
  assign partial_u2[3] = 14'(y_difference) - (14'(input_r1_q) <<< 1);

  always_ff @(posedge clk) begin
    first_u0   <= partial_u0;
    first_u2   <= partial_u2;
    first_r2_i <= input_r2_i;
    first_r2_q <= input_r2_q;
  end

  // ==========================================================================
  // R2 terms and metric registers
  // ==========================================================================

  logic signed [13:0] r2_u0 [4];
  logic signed [13:0] r2_u2 [4];
  logic [16*14-1:0]   next_u0;
  logic [16*14-1:0]   next_u2;

  assign r2_u0[0] = 14'(first_r2_i) <<< 1;
  assign r2_u0[1] = -(14'(first_r2_q) <<< 1);
  assign r2_u0[2] = 14'(first_r2_q) <<< 1;
  assign r2_u0[3] = -(14'(first_r2_i) <<< 1);

  assign r2_u2[0] = -(14'(first_r2_q) <<< 1);
  assign r2_u2[1] = -(14'(first_r2_i) <<< 1);
  assign r2_u2[2] = 14'(first_r2_i) <<< 1;
  assign r2_u2[3] = 14'(first_r2_q) <<< 1;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      for (int w = 0; w < 4; w++) begin
        next_u0[(4*v+w)*14 +: 14] = first_u0[v] - r2_u0[w];
        next_u2[(4*v+w)*14 +: 14] = first_u2[v] - r2_u2[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    metric_u0 <= next_u0;
    metric_u2 <= next_u2;
  end

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      input_valid  <= 1'b0;
      first_valid  <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      input_valid  <= load;
      first_valid  <= input_valid;
      metric_valid <= first_valid;
    end
  end

endmodule
