// ============================================================================
// jd_best_state.sv  Best-state scan and final metric differences
// ============================================================================

module jd_best_state (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               metric_valid,
  input  logic [6:0]         metric_step,
  input  logic [6:0]         last_step,
  input  logic [16*16-1:0]   path_metric,
  output logic               best_valid,
  output logic [6:0]         best_step,
  output logic [3:0]         best_state,
  output logic               final_valid,
  output logic [4*6-1:0]     final_reliability
);

  // The metrics after a block end step 16 n + 41 are copied and scanned two
  // states a cycle, well before the next block end 16 steps later. After
  // step N-1 the metrics hold still, so they are copied once the scanner is
  // free, and a second scan finds the final metric differences.

  typedef enum logic [1:0] {
    IDLE,
    BEST,
    FINAL
  } phase_t;

  phase_t     phase;
  logic [4:0] count;
  logic       block_end;
  logic       final_pending;
  logic       take_snapshot;
  logic       scan_final;

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic        snapshot_clock;
  logic [15:0] snapshot [16];

  assign block_end     = metric_valid && metric_step != last_step && metric_step[3:0] == 4'd9 && metric_step >= 7'd41;
  assign take_snapshot = block_end || (final_pending && phase == IDLE);

  jd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    for (int state = 0; state < 16; state++) begin
      snapshot[state] <= path_metric[state*16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      best_step  <= block_end ? metric_step : last_step;
      scan_final <= !block_end;
    end
  end

  // ==========================================================================
  // Scan control
  // ==========================================================================

  // BEST issues pairs 0 to 7 and then drains for two cycles. FINAL issues
  // states 0 to 15 and then drains for three.
  logic issue_pair;
  logic issue_state;
  logic best_done;
  logic final_done;

  assign issue_pair  = phase == BEST && count < 5'd8;
  assign issue_state = phase == FINAL && count < 5'd16;
  assign best_done   = phase == BEST && count == 5'd9;
  assign final_done  = phase == FINAL && count == 5'd18;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      phase         <= IDLE;
      count         <= 5'd0;
      final_pending <= 1'b0;
      best_valid    <= 1'b0;
      final_valid   <= 1'b0;
    end else begin
      best_valid <= best_done;
      if (metric_valid && metric_step == last_step) begin
        final_pending <= 1'b1;
      end
      if (take_snapshot && !block_end) begin
        final_pending <= 1'b0;
      end
      if (final_done) begin
        final_valid <= 1'b1;
      end
      if (take_snapshot) begin
        phase <= BEST;
        count <= 5'd0;
      end else if (best_done) begin
        phase <= scan_final ? FINAL : IDLE;
        count <= 5'd0;
      end else if (final_done) begin
        phase <= IDLE;
        count <= 5'd0;
      end else if (phase != IDLE) begin
        count <= count + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Pair pick
  // ==========================================================================

  logic [2:0]  pair;
  logic [15:0] low_metric;
  logic [15:0] high_metric;
  logic [15:0] pair_contest;
  logic        pick_valid;
  logic        pick_first;
  logic [15:0] picked_metric;
  logic [3:0]  picked_state;

  assign pair         = phase == BEST ? count[2:0] : count[3:1];
  assign low_metric   = snapshot[{pair, 1'b0}];
  assign high_metric  = snapshot[{pair, 1'b1}];
  assign pair_contest = low_metric - high_metric;

  // A pair keeps its lower state unless the higher one is strictly larger
  always_ff @(posedge clk) begin
    pick_first <= count == 5'd0;
    if (issue_pair) begin
      picked_metric <= pair_contest[15] ? high_metric : low_metric;
      picked_state  <= {count[2:0], pair_contest[15]};
    end else begin
      picked_metric <= count[0] ? high_metric : low_metric;
      picked_state  <= count[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= issue_pair;
    end
  end

  // ==========================================================================
  // Running best
  // ==========================================================================

  logic [15:0] best_metric;
  logic [15:0] best_contest;

  assign best_contest = best_metric - picked_metric;

  // Earlier states win ties, as in the sequential scan
  always_ff @(posedge clk) begin
    if (pick_valid && (pick_first || best_contest[15])) begin
      best_metric <= picked_metric;
      best_state  <= picked_state;
    end
  end

  // ==========================================================================
  // Final metric differences
  // ==========================================================================

  // A reliability is the smallest scaled gap to a state whose bit differs
  // from that of the best state. Bits 3 and 2 give position N-1, and bits 1
  // and 0 give position N-2.
  logic        gap_pending;
  logic        gap_valid;
  logic [14:0] spread;
  logic [5:0]  scaled;
  logic [3:0]  scaled_state;
  logic [5:0]  minimum [4];

  assign spread = best_metric[14:0] - picked_metric[14:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      gap_pending <= 1'b0;
      gap_valid   <= 1'b0;
    end else begin
      gap_pending <= issue_state;
      gap_valid   <= gap_pending;
    end
  end

  always_ff @(posedge clk) begin
    scaled       <= spread[14:9] != 6'd0 ? 6'd63 : spread[8:3];
    scaled_state <= picked_state;
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (best_done) begin
        minimum[bit_index] <= 6'd63;
      end else if (gap_valid && scaled_state[bit_index] != best_state[bit_index] && scaled < minimum[bit_index]) begin
        minimum[bit_index] <= scaled;
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      final_reliability[bit_index*6 +: 6] = minimum[bit_index];
    end
  end

endmodule
