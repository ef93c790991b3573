// ============================================================================
// jd_broadcast.sv  Residual fork to the lanes and correction join
// ============================================================================

module jd_broadcast (
  input  logic              core_clk,
  input  logic              core_rst_n,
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

    always_ff @(posedge core_clk) begin
      if (chip_taken & lane_active[lane]) begin
        res_data[lane] <= chip_data;
      end
    end
  end

  // ==========================================================================
  // Join, two entries a lane so that the registered ready keeps full rate
  // ==========================================================================
  logic [3:0]         lane_has;
  logic [3:0][159:0]  head;
  logic [3:0][159:0]  spare;
  logic [3:0][1:0]    count;
  logic               pop;

  assign pop = (|lane_active) & (&(lane_has | ~lane_active)) & (~sum_valid | sum_ready);

  for (genvar lane = 0; lane < 4; lane++) begin : g_join
    logic       push;
    logic [1:0] count_next;
    logic       cor_ready_q;

    assign lane_has[lane] = count[lane] != 2'd0;
    assign push           = cor_valid[lane] & cor_ready_q;
    assign count_next     = count[lane] + {1'b0, push} - {1'b0, pop & lane_active[lane]};
    assign cor_ready[lane] = cor_ready_q & core_rst_n;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        count[lane] <= 2'd0;
        cor_ready_q <= 1'b0;
      end else begin
        count[lane] <= count_next;
        cor_ready_q <= count_next != 2'd2;
      end
    end

    // Head moves up from the spare entry, or takes the new word directly
    always_ff @(posedge core_clk) begin
      if (pop & lane_active[lane] & (count[lane] == 2'd2)) begin
        head[lane] <= spare[lane];
      end else if (push & ((count[lane] == 2'd0) | (pop & lane_active[lane]))) begin
        head[lane] <= cor_data[lane];
      end
      if (push & (count[lane] == 2'd1) & ~(pop & lane_active[lane])) begin
        spare[lane] <= cor_data[lane];
      end
    end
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

  for (genvar part = 0; part < 16; part++) begin : g_sum
    logic signed [9:0]  term [4];
    logic signed [10:0] pair_low;
    logic signed [10:0] pair_high;

    for (genvar lane = 0; lane < 4; lane++) begin : g_term
      assign term[lane] = head[lane][10*part +: 10] & {10{lane_active[lane]}};
    end

    assign pair_low  = 11'(term[0]) + 11'(term[1]);
    assign pair_high = 11'(term[2]) + 11'(term[3]);

    always_ff @(posedge core_clk) begin
      if (pop) begin
        sum_data[12*part +: 12] <= 12'(pair_low) + 12'(pair_high);
      end
    end
  end

endmodule
