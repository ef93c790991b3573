// ============================================================================
// jd_broadcast.sv  Residual fork to the lanes and correction join
// ============================================================================

module jd_broadcast (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [3:0]        lane_active,

  // Residual chips
  input  logic              chip_valid,
  output logic              chip_ready,
  input  logic [159:0]      chip_data,
  output logic [3:0]        res_valid,
  input  logic [3:0]        res_ready,
  output logic [3:0][159:0] res_data,

  // Corrections
  input  logic [3:0]        cor_valid,
  output logic [3:0]        cor_ready,
  input  logic [3:0][159:0] cor_data,
  output logic              sum_valid,
  input  logic              sum_ready,
  output logic [191:0]      sum_data
);

  // ==========================================================================
  // Fork
  // ==========================================================================
  logic [3:0] lane_free;
  logic       chip_taken;

  assign lane_free  = ~res_valid | res_ready;
  assign chip_ready = &(lane_free | ~lane_active);
  assign chip_taken = chip_valid & chip_ready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fork
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        res_valid[lane] <= 1'b0;
      end else if (chip_taken) begin
        res_valid[lane] <= lane_active[lane];
      end else if (res_ready[lane]) begin
        res_valid[lane] <= 1'b0;
      end
    end

    logic res_clock;

    jd_clock_gate u_res_gate (
      .clk         (core_clk),
      .enable      (chip_taken & lane_active[lane]),
      .test_enable (scan_en),
      .gated_clk   (res_clock)
    );

    logic [159:0] chip_held;

    always_ff @(posedge res_clock) begin
      chip_held <= chip_data;
    end

    assign res_data[lane] = chip_held;
  end

  // ==========================================================================
  // Join
  // ==========================================================================
  logic [3:0]        lane_full;
  logic [3:0][159:0] held;
  logic              pop;

  assign pop = (|lane_active) & (&(lane_full | ~lane_active)) & (~sum_valid | sum_ready);

  for (genvar lane = 0; lane < 4; lane++) begin : g_join
    logic push;
    logic full_next;
    logic cor_ready_q;

    assign push            = cor_valid[lane] & cor_ready_q;
    assign full_next       = (lane_full[lane] & ~(pop & lane_active[lane])) | push;
    assign cor_ready[lane] = cor_ready_q & core_rst_n;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        lane_full[lane] <= 1'b0;
        cor_ready_q     <= 1'b0;
      end else begin
        lane_full[lane] <= full_next;
        cor_ready_q     <= ~full_next;
      end
    end

    logic held_clock;

    jd_clock_gate u_held_gate (
      .clk         (core_clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    logic [159:0] correction;

    always_ff @(posedge held_clock) begin
      correction <= cor_data[lane];
    end

    assign held[lane] = correction;
  end

  // Sum of the active lanes' corrections
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sum_valid <= 1'b0;
    end else if (pop) begin
      sum_valid <= 1'b1;
    end else if (sum_ready) begin
      sum_valid <= 1'b0;
    end
  end

  logic sum_clock;

  jd_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  for (genvar part = 0; part < 16; part++) begin : g_sum
    logic signed [9:0]  term [4];
    logic signed [10:0] pair_low;
    logic signed [10:0] pair_high;

    for (genvar lane = 0; lane < 4; lane++) begin : g_term
      assign term[lane] = held[lane][10*part +: 10] & {10{lane_active[lane]}};
    end

    assign pair_low  = 11'(term[0]) + 11'(term[1]);
    assign pair_high = 11'(term[2]) + 11'(term[3]);

    always_ff @(posedge sum_clock) begin
      sum_data[12*part +: 12] <= 12'(pair_low) + 12'(pair_high);
    end
  end

endmodule
