// ============================================================================
// jd_lane.sv  Joint-detector lane: ports, pass control and units
// ============================================================================

module jd_lane #(
  parameter int MULTIPLIERS = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  // residual broadcast
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [159:0] res_data,
  // corrections
  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [159:0] cor_data,
  // signature SRAM writes
  input  logic         sig_valid,
  output logic         sig_ready,
  input  logic [63:0]  sig_data,
  input  logic [7:0]   sig_addr,
  input  logic         sig_bank,
  // pass commands
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_active,
  input  logic         job_buffer,
  input  logic [6:0]   job_sig_base,
  input  logic [6:0]   job_soft_base,
  input  logic [1:0]   job_sf,
  input  logic [3:0]   job_shift,
  input  logic         job_field,
  input  logic         job_first,
  input  logic         job_zero_apriori,
  output logic         job_done,
  // extrinsic words
  output logic         ext_valid,
  input  logic         ext_ready,
  output logic [63:0]  ext_data,
  output logic         ext_last,
  // a priori words
  input  logic         apr_valid,
  output logic         apr_ready,
  input  logic [6:0]   apr_addr,
  input  logic [63:0]  apr_data,
  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int LAST_CHIP = 367;

  assign scan_out = 2'b00;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         chip_valid;
  logic         chip_pop;
  logic [159:0] chip_data;
  logic         tap_valid;
  logic         tap_pop;
  logic [72:0]  tap_entry;
  logic         apriori_valid;
  logic         apriori_pop;
  logic [70:0]  apriori_entry;
  logic         cor_write;
  logic [159:0] cor_word;
  logic         cor_pop;
  logic         ext_write;
  logic [64:0]  ext_word;
  logic         ext_pop;

  jd_skid_buffer #(
    .WIDTH (160)
  ) u_res_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (res_valid),
    .in_ready  (res_ready),
    .in_data   (res_data),
    .out_valid (chip_valid),
    .out_ready (chip_pop),
    .out_data  (chip_data)
  );

  // Signature and a priori words need no more than a word every two cycles
  jd_port_register #(
    .WIDTH (73)
  ) u_sig_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sig_valid),
    .in_ready  (sig_ready),
    .in_data   ({sig_bank, sig_addr, sig_data}),
    .out_valid (tap_valid),
    .out_ready (tap_pop),
    .out_data  (tap_entry)
  );

  jd_port_register #(
    .WIDTH (71)
  ) u_apr_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (apr_valid),
    .in_ready  (apr_ready),
    .in_data   ({apr_addr, apr_data}),
    .out_valid (apriori_valid),
    .out_ready (apriori_pop),
    .out_data  (apriori_entry)
  );

  // The engine starts a chip only with a free entry, so no ready is needed
  jd_fifo #(
    .WIDTH (160),
    .DEPTH (4)
  ) u_cor_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cor_write),
    .in_data   (cor_word),
    .out_valid (cor_valid),
    .out_ready (cor_ready),
    .out_data  (cor_data)
  );

  assign cor_pop = cor_valid && cor_ready;

  // One word is read ahead of the port
  logic ext_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ext_valid <= 1'b0;
      ext_last  <= 1'b0;
    end
    else if (ext_write) begin
      ext_valid <= 1'b1;
      ext_last  <= ext_word[64];
    end
    else if (ext_ready) begin
      ext_valid <= 1'b0;
    end
  end

  jd_clock_gate u_ext_gate (
    .clk         (core_clk),
    .enable      (ext_write),
    .test_enable (scan_en),
    .gated_clk   (ext_clock)
  );

  always_ff @(posedge ext_clock) begin
    ext_data <= ext_word[63:0];
  end

  assign ext_pop = ext_valid && ext_ready;

  // ==========================================================================
  // Pass command
  // ==========================================================================

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_ACK,
    PASS_START,
    PASS_DETECT,
    PASS_REGENERATE
  } pass_state_t;

  pass_state_t state;
  logic        accept;
  logic        job_clock;
  logic        pass_buffer;
  logic [6:0]  pass_sig_base;
  logic [6:0]  pass_soft_base;
  logic [1:0]  pass_sf;
  logic [3:0]  pass_shift;
  logic        pass_field;
  logic        pass_first;
  logic        pass_zero_apriori;
  logic        ext_busy;
  logic        mapper_done;
  logic        core_done;
  logic        core_finished;
  logic [8:0]  cor_count;
  logic        correlate_start;
  logic        regenerate_start;

  assign accept = job_valid && job_ready;

  jd_clock_gate u_job_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    pass_buffer       <= job_buffer;
    pass_sig_base     <= job_sig_base;
    pass_soft_base    <= job_soft_base;
    pass_sf           <= job_sf;
    pass_shift        <= job_shift;
    pass_field        <= job_field;
    pass_first        <= job_first;
    pass_zero_apriori <= job_zero_apriori;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state            <= PASS_IDLE;
      job_ready        <= 1'b0;
      job_done         <= 1'b0;
      correlate_start  <= 1'b0;
      regenerate_start <= 1'b0;
      core_finished    <= 1'b0;
      cor_count        <= '0;
    end
    else begin
      job_ready        <= state == PASS_IDLE && !accept && !ext_busy;
      job_done         <= 1'b0;
      correlate_start  <= 1'b0;
      regenerate_start <= 1'b0;
      if (core_done) begin
        core_finished <= 1'b1;
      end
      case (state)
        PASS_IDLE: begin
          if (accept) begin
            state <= job_active ? PASS_START : PASS_ACK;
          end
        end
        PASS_ACK: begin
          job_done <= 1'b1;
          state    <= PASS_IDLE;
        end
        PASS_START: begin
          correlate_start <= 1'b1;
          core_finished   <= 1'b0;
          state           <= PASS_DETECT;
        end
        PASS_DETECT: begin
          if (mapper_done && core_finished && !correlate_start) begin
            regenerate_start <= 1'b1;
            cor_count        <= '0;
            state            <= PASS_REGENERATE;
          end
        end
        PASS_REGENERATE: begin
          if (cor_pop) begin
            cor_count <= cor_count + 9'd1;
            if (cor_count == 9'(LAST_CHIP)) begin
              job_done <= 1'b1;
              state    <= PASS_IDLE;
            end
          end
        end
        default: begin
          state <= PASS_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Pass constants
  // ==========================================================================

  logic [2:0] pass_spread_log;
  logic [1:0] pass_phase_mask;
  logic [4:0] pass_length;
  logic [6:0] pass_symbols;
  logic [4:0] pass_words;
  logic [6:0] pass_soft_word;

  always_comb begin
    case (pass_sf)
      2'd0: begin
        pass_spread_log = 3'd2;
        pass_phase_mask = 2'd3;
        pass_length     = 5'd19;
        pass_symbols    = 7'd92;
        pass_words      = 5'd23;
      end
      2'd1: begin
        pass_spread_log = 3'd3;
        pass_phase_mask = 2'd1;
        pass_length     = 5'd23;
        pass_symbols    = 7'd46;
        pass_words      = 5'd12;
      end
      default: begin
        pass_spread_log = 3'd4;
        pass_phase_mask = 2'd0;
        pass_length     = 5'd31;
        pass_symbols    = 7'd23;
        pass_words      = 5'd6;
      end
    endcase
  end

  assign pass_soft_word = pass_soft_base + (pass_field ? 7'(pass_words) : 7'd0);

  // ==========================================================================
  // Units
  // ==========================================================================

  logic               sym_valid;
  logic               sym_ready;
  logic signed [10:0] sym_y_i;
  logic signed [10:0] sym_y_q;
  logic signed [8:0]  sym_r1_i;
  logic signed [8:0]  sym_r1_q;
  logic signed [8:0]  sym_r2_i;
  logic signed [8:0]  sym_r2_q;
  logic signed [7:0]  sym_apriori0;
  logic signed [7:0]  sym_apriori1;
  logic               out_valid;
  logic               out_ready;
  logic [6:0]         out_position;
  logic [1:0]         out_symbol;
  logic [5:0]         out_reliability0;
  logic [5:0]         out_reliability1;

  logic               engine_request;
  logic [7:0]         engine_address;
  logic [1:0]         engine_tag;
  logic               engine_grant;
  logic               engine_read_valid;
  logic               mapper_request;
  logic               mapper_write;
  logic [7:0]         mapper_address;
  logic [63:0]        mapper_data;
  logic [1:0]         mapper_tag;
  logic               mapper_grant;
  logic               mapper_read_valid;
  logic [1:0]         read_tag;
  logic [63:0]        read_data;
  logic [4:0]         window_words;

  jd_chip_engine #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_engine (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_buffer       (pass_buffer),
    .pass_sig_base     (pass_sig_base),
    .pass_spread_log   (pass_spread_log),
    .pass_phase_mask   (pass_phase_mask),
    .pass_length       (pass_length),
    .pass_symbols      (pass_symbols),
    .pass_words        (pass_words),
    .pass_shift        (pass_shift),
    .pass_soft_word    (pass_soft_word),
    .pass_first        (pass_first),
    .pass_zero_apriori (pass_zero_apriori),
    .correlate_start   (correlate_start),
    .regenerate_start  (regenerate_start),
    .res_valid         (chip_valid),
    .res_pop           (chip_pop),
    .res_data          (chip_data),
    .sig_valid         (tap_valid),
    .sig_pop           (tap_pop),
    .sig_data          (tap_entry[63:0]),
    .sig_addr          (tap_entry[71:64]),
    .sig_bank          (tap_entry[72]),
    .soft_request      (engine_request),
    .soft_address      (engine_address),
    .soft_tag          (engine_tag),
    .soft_grant        (engine_grant),
    .apriori_pending   (apriori_valid),
    .soft_read_valid   (engine_read_valid),
    .soft_read_tag     (read_tag),
    .soft_read_data    (read_data),
    .window_words      (window_words),
    .sym_valid         (sym_valid),
    .sym_ready         (sym_ready),
    .sym_y_i           (sym_y_i),
    .sym_y_q           (sym_y_q),
    .sym_r1_i          (sym_r1_i),
    .sym_r1_q          (sym_r1_q),
    .sym_r2_i          (sym_r2_i),
    .sym_r2_q          (sym_r2_q),
    .sym_apriori0      (sym_apriori0),
    .sym_apriori1      (sym_apriori1),
    .cor_write         (cor_write),
    .cor_word          (cor_word),
    .cor_pop           (cor_pop)
  );

  jd_sova u_sova (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (correlate_start),
    .num_symbols      (pass_symbols),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_y_i          (sym_y_i),
    .sym_y_q          (sym_y_q),
    .sym_r1_i         (sym_r1_i),
    .sym_r1_q         (sym_r1_q),
    .sym_r2_i         (sym_r2_i),
    .sym_r2_q         (sym_r2_q),
    .sym_apriori0     (sym_apriori0),
    .sym_apriori1     (sym_apriori1),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_position     (out_position),
    .out_symbol       (out_symbol),
    .out_reliability0 (out_reliability0),
    .out_reliability1 (out_reliability1),
    .done             (core_done)
  );

  jd_mapper u_mapper (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (correlate_start),
    .pass_symbols      (pass_symbols),
    .pass_words        (pass_words),
    .pass_soft_word    (pass_soft_word),
    .pass_first        (pass_first),
    .pass_zero_apriori (pass_zero_apriori),
    .window_words      (window_words),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_position      (out_position),
    .out_symbol        (out_symbol),
    .out_reliability0  (out_reliability0),
    .out_reliability1  (out_reliability1),
    .request           (mapper_request),
    .write             (mapper_write),
    .address           (mapper_address),
    .write_data        (mapper_data),
    .tag               (mapper_tag),
    .grant             (mapper_grant),
    .read_valid        (mapper_read_valid),
    .read_tag          (read_tag),
    .read_data         (read_data),
    .done              (mapper_done)
  );

  jd_soft_memory u_soft_memory (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .engine_request    (engine_request),
    .engine_address    (engine_address),
    .engine_tag        (engine_tag),
    .engine_grant      (engine_grant),
    .mapper_request    (mapper_request),
    .mapper_write      (mapper_write),
    .mapper_address    (mapper_address),
    .mapper_data       (mapper_data),
    .mapper_tag        (mapper_tag),
    .mapper_grant      (mapper_grant),
    .ext_start         (regenerate_start),
    .ext_words         (pass_words),
    .ext_write         (ext_write),
    .ext_word          (ext_word),
    .ext_pop           (ext_pop),
    .ext_busy          (ext_busy),
    .apr_request       (apriori_valid),
    .apr_address       (apriori_entry[70:64]),
    .apr_data          (apriori_entry[63:0]),
    .apr_grant         (apriori_pop),
    .engine_read_valid (engine_read_valid),
    .mapper_read_valid (mapper_read_valid),
    .read_tag          (read_tag),
    .read_data         (read_data)
  );

endmodule
