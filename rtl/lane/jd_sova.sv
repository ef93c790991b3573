// ============================================================================
// jd_sova.sv  Soft-output detector core: metrics, trellis, traceback
// ============================================================================

module jd_sova (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [6:0]         num_symbols,
  input  logic               sym_valid,
  output logic               sym_ready,
  input  logic signed [10:0] sym_y_i,
  input  logic signed [10:0] sym_y_q,
  input  logic signed [8:0]  sym_r1_i,
  input  logic signed [8:0]  sym_r1_q,
  input  logic signed [8:0]  sym_r2_i,
  input  logic signed [8:0]  sym_r2_q,
  input  logic signed [7:0]  sym_apriori0,
  input  logic signed [7:0]  sym_apriori1,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [6:0]         out_position,
  output logic [1:0]         out_symbol,
  output logic [5:0]         out_reliability0,
  output logic [5:0]         out_reliability1,
  output logic               done
);

  // ==========================================================================
  // Field state and symbol flow
  // ==========================================================================

  // A symbol k is taken only while k is at most 60 steps above the lowest
  // step that the traceback still has to read, so the circular decision
  // memory never overwrites a step in use.
  logic [6:0] symbol_count;
  logic [6:0] last_step;
  logic [6:0] accepted;
  logic [6:0] accepted_next;
  logic [6:0] read_floor;
  logic       load;

  assign load          = sym_valid && sym_ready;
  assign accepted_next = load ? accepted + 7'd1 : accepted;

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_count <= num_symbols;
      last_step    <= num_symbols - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      accepted  <= 7'd0;
      sym_ready <= 1'b1;
    end else begin
      accepted  <= accepted_next;
      sym_ready <= {1'b0, accepted_next} <= {1'b0, read_floor} + 8'd60;
    end
  end

  // ==========================================================================
  // Branch metrics and trellis
  // ==========================================================================

  logic               metric_valid;
  logic [16*14-1:0]   metric_u0;
  logic [16*14-1:0]   metric_u2;
  logic [16*16-1:0]   path_metric;
  logic               word_valid;
  logic [16*14-1:0]   word;
  logic [6:0]         written;

  jd_bmu u_bmu (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (start),
    .load         (load),
    .symbol_index (accepted),
    .y_i          (sym_y_i),
    .y_q          (sym_y_q),
    .r1_i         (sym_r1_i),
    .r1_q         (sym_r1_q),
    .r2_i         (sym_r2_i),
    .r2_q         (sym_r2_q),
    .apriori0     (sym_apriori0),
    .apriori1     (sym_apriori1),
    .metric_valid (metric_valid),
    .metric_u0    (metric_u0),
    .metric_u2    (metric_u2)
  );

  jd_acs u_acs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (start),
    .step        (metric_valid),
    .metric_u0   (metric_u0),
    .metric_u2   (metric_u2),
    .path_metric (path_metric),
    .word_valid  (word_valid),
    .word        (word)
  );

  // Step index of the word being written
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      written <= 7'd0;
    end else if (word_valid) begin
      written <= written + 7'd1;
    end
  end

  // ==========================================================================
  // Best state and final metrics
  // ==========================================================================

  logic             best_valid;
  logic [6:0]       best_step;
  logic [3:0]       best_state;
  logic             final_valid;
  logic [4*6-1:0]   final_reliability;

  jd_best_state u_best_state (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (start),
    .metric_valid      (word_valid),
    .metric_step       (written),
    .last_step         (last_step),
    .path_metric       (path_metric),
    .best_valid        (best_valid),
    .best_step         (best_step),
    .best_state        (best_state),
    .final_valid       (final_valid),
    .final_reliability (final_reliability)
  );

  // ==========================================================================
  // Decision memory
  // ==========================================================================

  // Step writes win, traceback reads use the free cycles
  logic         read_request;
  logic [5:0]   read_address;
  logic [255:0] read_data;

  jd_sram_64x256 u_decision_sram (
    .clk          (clk),
    .chip_enable  (word_valid || read_request),
    .write_enable (word_valid),
    .address      (word_valid ? written[5:0] : read_address),
    .write_data   ({32'd0, word}),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Traceback
  // ==========================================================================

  jd_traceback u_traceback (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (start),
    .symbol_count      (symbol_count),
    .last_step         (last_step),
    .best_valid        (best_valid),
    .best_step         (best_step),
    .best_state        (best_state),
    .final_valid       (final_valid),
    .final_reliability (final_reliability),
    .write_busy        (word_valid),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_word         (read_data[16*14-1:0]),
    .read_floor        (read_floor),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_position      (out_position),
    .out_symbol        (out_symbol),
    .out_reliability0  (out_reliability0),
    .out_reliability1  (out_reliability1),
    .done              (done)
  );

endmodule
