// ============================================================================
// jd_addback.sv  Matched-filter scaling, soft-symbol add-back, core feed
// ============================================================================

module jd_addback (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [6:0]         pass_symbols,
  input  logic [3:0]         pass_shift,
  input  logic [1:0]         pass_phase_mask,
  input  logic               pass_first,
  input  logic               pass_zero_apriori,
  // correlation words of the user, phase p in entry p
  input  logic signed [8:0]  r0 [4],
  input  logic signed [8:0]  r1_i [4],
  input  logic signed [8:0]  r1_q [4],
  input  logic signed [8:0]  r2_i [4],
  input  logic signed [8:0]  r2_q [4],
  // matched-filter accumulators
  input  logic [6:0]         finished,
  output logic [2:0]         accumulator_slot,
  input  logic signed [26:0] accumulator_i,
  input  logic signed [26:0] accumulator_q,
  output logic [6:0]         consumed,
  // old soft symbols and a priori words
  output logic [6:0]         symbol,
  input  logic [4:0]         soft_arrived,
  input  logic [4:0]         apriori_arrived,
  output logic [6:0]         soft_index,
  input  logic signed [5:0]  soft_i,
  input  logic signed [5:0]  soft_q,
  input  logic [15:0]        apriori_pair,
  // detector core
  output logic               sym_valid,
  input  logic               sym_ready,
  output logic signed [10:0] sym_y_i,
  output logic signed [10:0] sym_y_q,
  output logic signed [8:0]  sym_r1_i,
  output logic signed [8:0]  sym_r1_q,
  output logic signed [8:0]  sym_r2_i,
  output logic signed [8:0]  sym_r2_q,
  output logic signed [7:0]  sym_apriori0,
  output logic signed [7:0]  sym_apriori1
);

  // ==========================================================================
  // Symbol sequence
  // ==========================================================================

  logic       busy;
  logic [3:0] step;
  logic [6:0] last_needed;
  logic       soft_ready;
  logic       apriori_ready;
  logic       launch;
  logic [1:0] phase;

  assign phase       = symbol[1:0] & pass_phase_mask;
  assign last_needed = symbol + 7'd2 > pass_symbols - 7'd1 ? pass_symbols - 7'd1 : symbol + 7'd2;

  assign soft_ready    = pass_first || (5'(last_needed >> 2) < soft_arrived);
  assign apriori_ready = pass_first || pass_zero_apriori || (5'(symbol >> 2) < apriori_arrived);

  assign launch = !busy && symbol < pass_symbols && finished > symbol
                  && soft_ready && apriori_ready && !sym_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      busy     <= 1'b0;
      step     <= '0;
      symbol   <= '0;
      consumed <= '0;
    end
    else if (launch) begin
      busy     <= 1'b1;
      step     <= 4'd1;
      consumed <= symbol + 1'b1;
    end
    else if (busy) begin
      step <= step + 1'b1;
      // The tenth half-term reaches the sums at step 12
      if (step == 4'd12) begin
        busy   <= 1'b0;
        symbol <= symbol + 1'b1;
      end
    end
  end

  assign accumulator_slot = symbol[2:0];

  // ==========================================================================
  // Add-back terms, real part then imaginary part
  // ==========================================================================

  // Term t uses symbol k, k-1, k-2, k+1, k+2 with R0, R1, R2, conj R1, conj R2
  logic [3:0]        term_step;
  logic [2:0]        term;
  logic              part;
  logic              term_valid;
  logic [1:0]        term_phase;
  logic signed [8:0] coefficient_i;
  logic signed [8:0] coefficient_q;
  logic              conjugate;

  assign term_step  = launch ? 4'd0 : step;
  assign term       = term_step[3:1];
  assign part       = term_step[0];
  assign term_valid = launch || (busy && step <= 4'd9);

  always_comb begin
    term_phase    = phase;
    coefficient_i = r0[phase];
    coefficient_q = '0;
    conjugate     = 1'b0;
    case (term)
      3'd1: begin
        coefficient_i = r1_i[phase];
        coefficient_q = r1_q[phase];
      end
      3'd2: begin
        coefficient_i = r2_i[phase];
        coefficient_q = r2_q[phase];
      end
      3'd3: begin
        term_phase    = (phase + 2'd1) & pass_phase_mask;
        coefficient_i = r1_i[term_phase];
        coefficient_q = r1_q[term_phase];
        conjugate     = 1'b1;
      end
      3'd4: begin
        term_phase    = (phase + 2'd2) & pass_phase_mask;
        coefficient_i = r2_i[term_phase];
        coefficient_q = r2_q[term_phase];
        conjugate     = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The soft symbol of the term is addressed a cycle ahead, so the window
  // read is not behind an adder
  logic [6:0] next_symbol;
  logic [2:0] next_term;
  logic [7:0] next_index;
  logic [6:0] term_index;
  logic       in_field;

  assign next_symbol = busy && step == 4'd12 ? symbol + 7'd1 : symbol;
  assign next_term   = launch ? 3'd0 : busy ? 3'((step + 4'd1) >> 1) : 3'd0;

  always_comb begin
    case (next_term)
      3'd1:    next_index = {1'b0, next_symbol} - 8'd1;
      3'd2:    next_index = {1'b0, next_symbol} - 8'd2;
      3'd3:    next_index = {1'b0, next_symbol} + 8'd1;
      3'd4:    next_index = {1'b0, next_symbol} + 8'd2;
      default: next_index = {1'b0, next_symbol};
    endcase
  end

  // Symbols outside the field count as 0, and so does every symbol in iteration 1
  always_ff @(posedge clk) begin
    term_index <= next_index[6:0];
    in_field   <= !next_index[7] && next_index[6:0] < pass_symbols && !pass_first;
  end

  assign soft_index = term_index;

  logic               operand_valid;
  logic               operand_first;
  logic               operand_part;
  logic               operand_last;
  logic signed [8:0]  operand_c_i;
  logic signed [9:0]  operand_c_q;
  logic signed [5:0]  operand_u;
  logic signed [5:0]  operand_v;
  logic               product_valid;
  logic               product_first;
  logic               product_part;
  logic               product_last;
  logic signed [14:0] product_u;
  logic signed [15:0] product_v;
  logic signed [16:0] product;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic               sum_done;
  logic               term_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_done      <= 1'b0;
    end
    else begin
      operand_valid <= term_valid;
      product_valid <= operand_valid;
      sum_done      <= product_valid & product_last;
    end
  end

  jd_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_valid | operand_valid | product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  assign product_u = operand_c_i * operand_u;
  assign product_v = operand_c_q * operand_v;

  // With c' = (cI, +-cQ) for the conjugate, the real part is cI xI - c'Q xQ
  // and the imaginary part cI xQ + c'Q xI
  always_ff @(posedge term_clock) begin
    operand_first <= term == 3'd0;
    operand_part  <= part;
    operand_last  <= term_step == 4'd9;
    operand_c_i   <= coefficient_i;
    operand_c_q   <= conjugate ? -10'(coefficient_q) : 10'(coefficient_q);
    operand_u     <= !in_field ? '0 : part ? soft_q : soft_i;
    operand_v     <= !in_field ? '0 : part ? soft_i : soft_q;
    product_first <= operand_first;
    product_part  <= operand_part;
    product_last  <= operand_last;
    product       <= operand_part ? 17'(product_u) + product_v : 17'(product_u) - product_v;
    if (product_valid && !product_part) begin
      sum_i <= (product_first ? 19'sd0 : sum_i) + 19'(product);
    end
    if (product_valid && product_part) begin
      sum_q <= (product_first ? 19'sd0 : sum_q) + 19'(product);
    end
  end

  // ==========================================================================
  // Scaling and output
  // ==========================================================================

  function automatic logic signed [10:0] saturate_11(input logic signed [26:0] value);
    if (value[26:10] == {17{value[26]}}) begin
      saturate_11 = value[10:0];
    end
    else begin
      saturate_11 = value[26] ? 11'sh400 : 11'sh3FF;
    end
  endfunction

  logic               scaled_clock;
  logic signed [10:0] scaled_i;
  logic signed [10:0] scaled_q;
  logic               output_clock;
  logic [15:0]        apriori_used;

  jd_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (scaled_clock)
  );

  // z = sat11(m >>> S), taken as the accumulator is released
  always_ff @(posedge scaled_clock) begin
    scaled_i <= saturate_11(accumulator_i >>> pass_shift);
    scaled_q <= saturate_11(accumulator_q >>> pass_shift);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sym_valid <= 1'b0;
    end
    else if (sum_done) begin
      sym_valid <= 1'b1;
    end
    else if (sym_ready) begin
      sym_valid <= 1'b0;
    end
  end

  jd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sum_done),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // The a priori word of the symbol stays in its window until the symbol leaves
  assign apriori_used = pass_first || pass_zero_apriori ? 16'h0 : apriori_pair;

  // y = sat11(z + (a >>> 5))
  always_ff @(posedge output_clock) begin
    sym_y_i      <= saturate_11(27'(scaled_i) + 27'(sum_i >>> 5));
    sym_y_q      <= saturate_11(27'(scaled_q) + 27'(sum_q >>> 5));
    sym_r1_i     <= r1_i[phase];
    sym_r1_q     <= r1_q[phase];
    sym_r2_i     <= r2_i[phase];
    sym_r2_q     <= r2_q[phase];
    sym_apriori0 <= apriori_used[7:0];
    sym_apriori1 <= apriori_used[15:8];
  end

endmodule
