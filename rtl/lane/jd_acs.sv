// ============================================================================
// jd_acs.sv  Radix-4 add-compare-select array, 16 states
// ============================================================================

module jd_acs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               step,
  input  logic [16*14-1:0]   metric_u0,
  input  logic [16*14-1:0]   metric_u2,
  output logic [16*16-1:0]   path_metric,
  output logic               word_valid,
  output logic [16*14-1:0]   word
);

  // ==========================================================================
  // Add, compare and select
  // ==========================================================================

  logic        metric_clock;
  logic        candidate_clock;
  logic [15:0] metric [16];
  logic [15:0] candidate [16][4];
  logic [15:0] contest [16][6];
  logic        greater [16][6];
  logic        select [16][4];
  logic [15:0] selected [16];

  // Pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3). The sign of the difference
  // is set when the higher w is strictly larger, so a tie goes to the lower w.
  always_comb begin
    for (int state = 0; state < 16; state++) begin
      for (int w = 0; w < 4; w++) begin
        case (state >> 2)
          0:       candidate[state][w] = metric[4*(state%4)+w] + 16'($signed(metric_u0[(4*(state%4)+w)*14 +: 14]));
          1:       candidate[state][w] = metric[4*(state%4)+w] - 16'($signed(metric_u2[(4*(state%4)+w)*14 +: 14]));
          2:       candidate[state][w] = metric[4*(state%4)+w] + 16'($signed(metric_u2[(4*(state%4)+w)*14 +: 14]));
          default: candidate[state][w] = metric[4*(state%4)+w] - 16'($signed(metric_u0[(4*(state%4)+w)*14 +: 14]));
        endcase
      end

      contest[state][0] = candidate[state][0] - candidate[state][1];
      contest[state][1] = candidate[state][0] - candidate[state][2];
      contest[state][2] = candidate[state][0] - candidate[state][3];
      contest[state][3] = candidate[state][1] - candidate[state][2];
      contest[state][4] = candidate[state][1] - candidate[state][3];
      contest[state][5] = candidate[state][2] - candidate[state][3];
      for (int pair = 0; pair < 6; pair++) begin
        greater[state][pair] = contest[state][pair][15];
      end

      select[state][0] = !greater[state][0] && !greater[state][1] && !greater[state][2];
      select[state][1] = greater[state][0] && !greater[state][3] && !greater[state][4];
      select[state][2] = greater[state][1] && greater[state][3] && !greater[state][5];
      select[state][3] = greater[state][2] && greater[state][4] && greater[state][5];

      selected[state] = ({16{select[state][0]}} & candidate[state][0])
                      | ({16{select[state][1]}} & candidate[state][1])
                      | ({16{select[state][2]}} & candidate[state][2])
                      | ({16{select[state][3]}} & candidate[state][3]);
    end
  end

  // ==========================================================================
  // Path metric registers
  // ==========================================================================

  jd_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (step || clear),
    .test_enable (scan_en),
    .gated_clk   (metric_clock)
  );

  // Every state starts a field at 0
  always_ff @(posedge metric_clock) begin
    for (int state = 0; state < 16; state++) begin
      metric[state] <= clear ? 16'd0 : selected[state];
    end
  end

  always_comb begin
    for (int state = 0; state < 16; state++) begin
      path_metric[state*16 +: 16] = metric[state];
    end
  end

  // ==========================================================================
  // Candidate registers
  // ==========================================================================

  // The winner is the path metric itself, so the low 15 bits of each
  // candidate are enough for differences below 2^15.
  logic [14:0] held_candidate [16][4];
  logic        held_greater [16][6];

  jd_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    for (int state = 0; state < 16; state++) begin
      for (int w = 0; w < 4; w++) begin
        held_candidate[state][w] <= candidate[state][w][14:0];
      end
      held_greater[state] <= greater[state];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= step;
    end
  end

  // ==========================================================================
  // Decisions and differences
  // ==========================================================================

  logic [1:0]  decision [16];
  logic [14:0] rival [16][2];
  logic [14:0] spread [16][2];
  logic [5:0]  difference [16][2];

  always_comb begin
    for (int state = 0; state < 16; state++) begin
      decision[state][0] = (held_greater[state][0] && !held_greater[state][3] && !held_greater[state][4])
                         || (held_greater[state][2] && held_greater[state][4] && held_greater[state][5]);
      decision[state][1] = (held_greater[state][1] && held_greater[state][3] && !held_greater[state][5])
                         || (held_greater[state][2] && held_greater[state][4] && held_greater[state][5]);

      // Largest candidate whose bit 0 differs from the winner
      if (decision[state][0]) begin
        rival[state][0] = held_greater[state][1] ? held_candidate[state][2] : held_candidate[state][0];
      end else begin
        rival[state][0] = held_greater[state][4] ? held_candidate[state][3] : held_candidate[state][1];
      end

      // Largest candidate whose bit 1 differs from the winner
      if (decision[state][1]) begin
        rival[state][1] = held_greater[state][0] ? held_candidate[state][1] : held_candidate[state][0];
      end else begin
        rival[state][1] = held_greater[state][5] ? held_candidate[state][3] : held_candidate[state][2];
      end

      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        spread[state][bit_index] = metric[state][14:0] - rival[state][bit_index];
        if (spread[state][bit_index][14:9] != 6'd0) begin
          difference[state][bit_index] = 6'd63;
        end else begin
          difference[state][bit_index] = spread[state][bit_index][8:3];
        end
      end

      word[state*14 +: 14] = {difference[state][1], difference[state][0], decision[state]};
    end
  end

endmodule
