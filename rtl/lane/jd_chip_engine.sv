// ============================================================================
// jd_chip_engine.sv  Correlation, add-back and regeneration of one lane
// ============================================================================

module jd_chip_engine #(
  parameter int MULTIPLIERS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // pass
  input  logic               pass_buffer,
  input  logic [6:0]         pass_sig_base,
  input  logic [2:0]         pass_spread_log,
  input  logic [1:0]         pass_phase_mask,
  input  logic [4:0]         pass_length,
  input  logic [6:0]         pass_symbols,
  input  logic [4:0]         pass_words,
  input  logic [3:0]         pass_shift,
  input  logic [6:0]         pass_soft_word,
  input  logic               pass_first,
  input  logic               pass_zero_apriori,
  input  logic               correlate_start,
  input  logic               regenerate_start,
  // residual chips
  input  logic               res_valid,
  output logic               res_pop,
  input  logic [159:0]       res_data,
  // signature writes
  input  logic               sig_valid,
  output logic               sig_pop,
  input  logic [63:0]        sig_data,
  input  logic [7:0]         sig_addr,
  input  logic               sig_bank,
  // soft-symbol SRAM reads
  output logic               soft_request,
  output logic [7:0]         soft_address,
  output logic [1:0]         soft_tag,
  input  logic               soft_grant,
  input  logic               apriori_pending,
  input  logic               soft_read_valid,
  input  logic [1:0]         soft_read_tag,
  input  logic [63:0]        soft_read_data,
  output logic [4:0]         window_words,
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
  output logic signed [7:0]  sym_apriori1,
  // corrections
  output logic               cor_write,
  output logic [159:0]       cor_word,
  input  logic               cor_pop
);

  localparam int         M            = MULTIPLIERS;
  localparam int         LAST_CHIP    = 367;
  localparam int         COR_SLOTS    = 4;
  localparam logic [7:0] APRIORI_WORD = 8'd80;
  localparam logic [7:0] CHANGE_WORD  = 8'd184;

  // ==========================================================================
  // Pass constants
  // ==========================================================================

  logic [4:0] spread;
  logic [2:0] phase_count;

  assign spread      = 5'd1 << pass_spread_log;
  assign phase_count = 3'(pass_phase_mask) + 3'd1;

  // ==========================================================================
  // Pair sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_LOAD,
    ENGINE_CORRELATE,
    ENGINE_REGENERATE
  } engine_state_t;

  engine_state_t state;
  logic [1:0]    load_phase;
  logic [8:0]    chip;
  logic [6:0]    low_symbol;
  logic [4:0]    low_offset;
  logic [1:0]    low_phase;
  logic [6:0]    low_row;
  logic [6:0]    high_symbol;
  logic [6:0]    pair_symbol;
  logic [4:0]    pair_offset;
  logic [1:0]    pair_phase;
  logic [6:0]    pair_row;
  logic          pair_half;
  logic          chip_open;
  logic [2:0]    cor_outstanding;
  logic [6:0]    consumed;
  logic [4:0]    window_arrived;

  logic chip_ready;
  logic issue_pair;
  logic issue_load;
  logic last_pair;
  logic last_half;
  logic last_chip;
  logic low_ends;
  logic sram_read;
  logic sig_write;

  logic [6:0] next_low_symbol;
  logic [4:0] next_low_offset;
  logic [1:0] next_low_phase;
  logic [6:0] next_low_row;
  logic [8:0] next_chip;
  logic [6:0] next_high_symbol;

  assign last_pair = pair_symbol == high_symbol;
  assign last_half = M == 8 || pair_half;
  assign last_chip = chip == 9'(LAST_CHIP);

  // A new chip needs its residual beat and a free accumulator, or the
  // change words of its symbols and room for its correction
  always_comb begin
    chip_ready = 1'b0;
    if (state == ENGINE_CORRELATE) begin
      chip_ready = res_valid && 8'(high_symbol) < 8'(consumed) + 8'd8;
    end
    else if (state == ENGINE_REGENERATE) begin
      chip_ready = 5'(high_symbol >> 2) < window_arrived && cor_outstanding < 3'(COR_SLOTS);
    end
  end

  assign issue_load = state == ENGINE_LOAD;
  assign issue_pair = (state == ENGINE_CORRELATE || state == ENGINE_REGENERATE)
                      && (chip_open || chip_ready);
  assign res_pop    = state == ENGINE_CORRELATE && issue_pair && !chip_open;

  // Window of the next chip
  assign low_ends         = low_offset == pass_length - 5'd1;
  assign next_low_symbol  = low_ends ? low_symbol + 7'd1 : low_symbol;
  assign next_low_offset  = low_ends ? low_offset + 5'd1 - spread : low_offset + 5'd1;
  assign next_low_phase   = low_ends ? (low_phase + 2'd1) & pass_phase_mask : low_phase;
  assign next_low_row     = !low_ends ? low_row
                          : low_phase == pass_phase_mask ? 7'(phase_count)
                          : low_row + 7'(pass_length);
  assign next_chip        = chip + 9'd1;
  assign next_high_symbol = (next_chip & 9'(spread - 5'd1)) == 9'd0 ? high_symbol + 7'd1 : high_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= ENGINE_IDLE;
      load_phase <= '0;
      chip_open  <= 1'b0;
      pair_half  <= 1'b0;
    end
    else if (correlate_start) begin
      state      <= ENGINE_LOAD;
      load_phase <= '0;
      chip_open  <= 1'b0;
      pair_half  <= 1'b0;
    end
    else if (regenerate_start) begin
      state     <= ENGINE_REGENERATE;
      chip_open <= 1'b0;
      pair_half <= 1'b0;
    end
    else if (issue_load) begin
      load_phase <= load_phase + 2'd1;
      if (load_phase == pass_phase_mask) begin
        state <= ENGINE_CORRELATE;
      end
    end
    else if (issue_pair) begin
      if (!last_half) begin
        pair_half <= 1'b1;
        chip_open <= 1'b1;
      end
      else if (!last_pair) begin
        pair_half <= 1'b0;
        chip_open <= 1'b1;
      end
      else begin
        pair_half <= 1'b0;
        chip_open <= 1'b0;
        if (last_chip) begin
          state <= ENGINE_IDLE;
        end
      end
    end
  end

  // Chip and pair counters
  always_ff @(posedge clk) begin
    if (correlate_start || regenerate_start) begin
      chip        <= '0;
      low_symbol  <= '0;
      low_offset  <= '0;
      low_phase   <= '0;
      low_row     <= 7'(phase_count);
      high_symbol <= '0;
      pair_symbol <= '0;
      pair_offset <= '0;
      pair_phase  <= '0;
      pair_row    <= 7'(phase_count);
    end
    else if (issue_pair && last_half) begin
      if (!last_pair) begin
        pair_symbol <= pair_symbol + 7'd1;
        pair_offset <= pair_offset - spread;
        pair_phase  <= (pair_phase + 2'd1) & pass_phase_mask;
        pair_row    <= pair_phase == pass_phase_mask ? 7'(phase_count) : pair_row + 7'(pass_length);
      end
      else if (!last_chip) begin
        chip        <= next_chip;
        low_symbol  <= next_low_symbol;
        low_offset  <= next_low_offset;
        low_phase   <= next_low_phase;
        low_row     <= next_low_row;
        high_symbol <= next_high_symbol;
        pair_symbol <= next_low_symbol;
        pair_offset <= next_low_offset;
        pair_phase  <= next_low_phase;
        pair_row    <= next_low_row;
      end
    end
  end

  // Corrections issued and not yet taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_outstanding <= '0;
    end
    else begin
      cor_outstanding <= cor_outstanding
                         + 3'(state == ENGINE_REGENERATE && issue_pair && !chip_open)
                         - 3'(cor_pop);
    end
  end

  // ==========================================================================
  // Signature SRAMs
  // ==========================================================================

  logic [6:0]  read_word;
  logic [7:0]  sram_address;
  logic [63:0] tap_word [2];

  logic        write_pending;

  assign read_word    = pass_sig_base + (issue_load ? 7'(load_phase) : pair_row + 7'(pair_offset));
  assign sram_read    = issue_load || (issue_pair && !pair_half);
  assign sig_write    = !sram_read && sig_valid && !write_pending;
  assign sram_address = sram_read ? {pass_buffer, read_word} : sig_addr;

  // The port register holds the word until the macro has written it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end
    else begin
      write_pending <= sig_write;
    end
  end

  assign sig_pop = write_pending;

  // Bank 0: antennas 0 to 3 and correlation words, bank 1: antennas 4 to 7
  jd_sram_256x64 #(
    .WRITE_REGISTER (1'b0)
  ) u_tap_sram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .chip_enable  (sram_read || (sig_write && !sig_bank)),
    .write_enable (sig_write),
    .address      (sram_address),
    .write_data   (sig_data),
    .read_data    (tap_word[0])
  );

  jd_sram_256x64 #(
    .WRITE_REGISTER (1'b0)
  ) u_tap_sram1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .chip_enable  ((sram_read && !issue_load) || (sig_write && sig_bank)),
    .write_enable (sig_write),
    .address      (sram_address),
    .write_data   (sig_data),
    .read_data    (tap_word[1])
  );

  // ==========================================================================
  // Item pipeline: SRAM inputs, macro, read data, products, sums
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        load;
    logic        regenerate;
    logic        first_item;
    logic        first_pair;
    logic        last_pair;
    logic        last_item;
    logic        half;
    logic        init;
    logic        finish;
    logic [6:0]  symbol;
    logic [1:0]  phase;
    logic [13:0] change;
  } item_t;

  item_t issue_item;
  item_t item_a;
  item_t item_b;
  item_t item_c;
  item_t item_d;
  logic [55:0] window_word [4];
  logic [55:0] change_word;
  logic [1:0]  change_slot;

  assign change_word = window_word[pair_symbol[3:2]];
  assign change_slot = pair_symbol[1:0];

  always_comb begin
    issue_item            = '0;
    issue_item.valid      = issue_load || issue_pair;
    issue_item.load       = issue_load;
    issue_item.regenerate = state == ENGINE_REGENERATE;
    issue_item.first_item = !chip_open;
    issue_item.first_pair = pair_symbol == low_symbol;
    issue_item.last_pair  = last_pair;
    issue_item.last_item  = last_pair && last_half;
    issue_item.half       = pair_half;
    issue_item.init       = pair_offset == 5'd0 && !pair_half;
    issue_item.finish     = (pair_offset == pass_length - 5'd1 || last_chip) && last_half;
    issue_item.symbol     = pair_symbol;
    issue_item.phase      = load_phase;
    issue_item.change     = change_word[14*change_slot +: 14];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_a <= '0;
      item_b <= '0;
      item_c <= '0;
      item_d <= '0;
    end
    else begin
      item_a <= issue_item;
      item_b <= item_a;
      item_c <= item_b;
      item_d <= item_c;
    end
  end

  // ==========================================================================
  // Residual chip, delayed to meet its taps
  // ==========================================================================

  logic [159:0] chip_hold;
  logic [159:0] chip_delay;
  logic [159:0] sample_word;
  logic         hold_clock;
  logic         delay_clock;
  logic         sample_clock;
  logic         load_delay;
  logic         load_sample;
  logic [159:0] change_sample;

  assign load_delay  = item_a.valid && item_a.first_item && !item_a.regenerate && !item_a.load;
  assign load_sample = item_b.valid && !item_b.load && (item_b.regenerate || item_b.first_item);

  jd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (res_pop),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  jd_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (load_delay),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  jd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (load_sample),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge hold_clock) begin
    chip_hold <= res_data;
  end

  always_ff @(posedge delay_clock) begin
    chip_delay <= chip_hold;
  end

  // With x = (dQ, dI), conj(h) x is (Im h d, Re h d), so no sign changes
  always_comb begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      change_sample[20*antenna +: 10]      = 10'(signed'(item_b.change[13:7]));
      change_sample[20*antenna + 10 +: 10] = 10'(signed'(item_b.change[6:0]));
    end
  end

  always_ff @(posedge sample_clock) begin
    sample_word <= item_b.regenerate ? change_sample : chip_delay;
  end

  // ==========================================================================
  // Complex multipliers
  // ==========================================================================

  logic signed [7:0]  tap_i [8];
  logic signed [7:0]  tap_q [8];
  logic signed [9:0]  sample_i [8];
  logic signed [9:0]  sample_q [8];
  logic signed [18:0] product_i [M];
  logic signed [18:0] product_q [M];
  logic signed [18:0] total_i [M];
  logic signed [18:0] total_q [M];

  always_comb begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      tap_i[antenna]    = tap_word[antenna / 4][16*(antenna % 4) +: 8];
      tap_q[antenna]    = tap_word[antenna / 4][16*(antenna % 4) + 8 +: 8];
      sample_i[antenna] = sample_word[20*antenna +: 10];
      sample_q[antenna] = sample_word[20*antenna + 10 +: 10];
    end
  end

  // Regeneration sums a chip's pairs in the multipliers, from the rounding
  // offset 16. With 8 multipliers an antenna comes every item, so its sum is
  // fed back in carry-save form. Below 8 it comes every second item, and the
  // sum two items back is fed back from a product register.
  logic partial_clock;
  logic product_clock;

  jd_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (item_c.valid && !item_c.load),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  if (M < 8) begin : g_product_gate
    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (item_d.valid && item_d.regenerate),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );
  end
  else begin : g_no_product_gate
    assign product_clock = 1'b0;
  end

  // Below 8 multipliers a pair takes two items: antennas 0 to M-1, then M to 7
  for (genvar index = 0; index < M; index++) begin : g_multiplier
    logic signed [7:0] operand_tap_i;
    logic signed [7:0] operand_tap_q;
    logic signed [9:0] operand_sample_i;
    logic signed [9:0] operand_sample_q;
    logic [18:0]       partial_i_sum;
    logic [18:0]       partial_i_carry;
    logic [18:0]       partial_q_sum;
    logic [18:0]       partial_q_carry;
    logic [18:0]       feedback_i_sum;
    logic [18:0]       feedback_i_carry;
    logic [18:0]       feedback_q_sum;
    logic [18:0]       feedback_q_carry;
    logic              accumulate;
    logic              restart;

    if (M == 8) begin : g_full
      assign operand_tap_i    = tap_i[index];
      assign operand_tap_q    = tap_q[index];
      assign operand_sample_i = sample_i[index];
      assign operand_sample_q = sample_q[index];
      assign feedback_i_sum   = partial_i_sum;
      assign feedback_i_carry = partial_i_carry;
      assign feedback_q_sum   = partial_q_sum;
      assign feedback_q_carry = partial_q_carry;
      assign product_i[index] = '0;
      assign product_q[index] = '0;
    end
    else begin : g_half
      if (index < 8 - M) begin : g_shared
        assign operand_tap_i    = item_c.half ? tap_i[index + M] : tap_i[index];
        assign operand_tap_q    = item_c.half ? tap_q[index + M] : tap_q[index];
        assign operand_sample_i = item_c.half ? sample_i[index + M] : sample_i[index];
        assign operand_sample_q = item_c.half ? sample_q[index + M] : sample_q[index];
      end
      else begin : g_single
        assign operand_tap_i    = item_c.half ? '0 : tap_i[index];
        assign operand_tap_q    = item_c.half ? '0 : tap_q[index];
        assign operand_sample_i = sample_i[index];
        assign operand_sample_q = sample_q[index];
      end
      logic signed [18:0] sum_i;
      logic signed [18:0] sum_q;

      always_ff @(posedge product_clock) begin
        sum_i <= total_i[index];
        sum_q <= total_q[index];
      end

      assign product_i[index] = sum_i;
      assign product_q[index] = sum_q;
      assign feedback_i_sum   = product_i[index];
      assign feedback_i_carry = '0;
      assign feedback_q_sum   = product_q[index];
      assign feedback_q_carry = '0;
    end

    assign accumulate = item_c.valid && item_c.regenerate && !item_c.first_pair;
    assign restart    = item_c.valid && item_c.regenerate && item_c.first_pair;

    jd_complex_multiplier u_multiplier (
      .clk             (partial_clock),
      .tap_i           (operand_tap_i),
      .tap_q           (operand_tap_q),
      .sample_i        (operand_sample_i),
      .sample_q        (operand_sample_q),
      .addend_i_sum    (accumulate ? feedback_i_sum : restart ? 19'd16 : 19'd0),
      .addend_i_carry  (accumulate ? feedback_i_carry : 19'd0),
      .addend_q_sum    (accumulate ? feedback_q_sum : restart ? 19'd16 : 19'd0),
      .addend_q_carry  (accumulate ? feedback_q_carry : 19'd0),
      .partial_i_sum   (partial_i_sum),
      .partial_i_carry (partial_i_carry),
      .partial_q_sum   (partial_q_sum),
      .partial_q_carry (partial_q_carry),
      .total_i         (total_i[index]),
      .total_q         (total_q[index])
    );
  end

  // ==========================================================================
  // Correlation words
  // ==========================================================================

  logic signed [8:0] r0 [4];
  logic signed [8:0] r1_i [4];
  logic signed [8:0] r1_q [4];
  logic signed [8:0] r2_i [4];
  logic signed [8:0] r2_q [4];

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    logic        phase_clock;
    logic [44:0] word;

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (item_c.valid && item_c.load && item_c.phase == 2'(phase)),
      .test_enable (scan_en),
      .gated_clk   (phase_clock)
    );

    always_ff @(posedge phase_clock) begin
      word <= tap_word[0][44:0];
    end

    assign r0[phase]   = word[8:0];
    assign r1_i[phase] = word[17:9];
    assign r1_q[phase] = word[26:18];
    assign r2_i[phase] = word[35:27];
    assign r2_q[phase] = word[44:36];
  end

  // ==========================================================================
  // Correlation and regeneration sums
  // ==========================================================================

  logic [6:0]         finished;
  logic [2:0]         accumulator_slot;
  logic signed [26:0] accumulator_i;
  logic signed [26:0] accumulator_q;

  jd_correlator #(
    .MULTIPLIERS (M)
  ) u_correlator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (correlate_start),
    .item_valid  (item_d.valid && !item_d.load && !item_d.regenerate),
    .item_symbol (item_d.symbol),
    .item_init   (item_d.init),
    .item_finish (item_d.finish),
    .product_i   (total_i),
    .product_q   (total_q),
    .read_slot   (accumulator_slot),
    .read_i      (accumulator_i),
    .read_q      (accumulator_q),
    .finished    (finished)
  );

  jd_regenerator #(
    .MULTIPLIERS (M)
  ) u_regenerator (
    .item_last   (item_d.valid && item_d.regenerate && item_d.last_item),
    .total_i     (total_i),
    .total_q     (total_q),
    .product_i   (product_i),
    .product_q   (product_q),
    .cor_write   (cor_write),
    .cor_word    (cor_word)
  );

  // ==========================================================================
  // Soft-symbol window: old soft symbols, then change words
  // ==========================================================================

  logic       fetch_enable;
  logic       fetch_change;
  logic [4:0] window_requested;
  logic [4:0] apriori_requested;
  logic [4:0] apriori_arrived;
  logic [6:0] addback_symbol;
  logic [6:0] oldest_symbol;
  logic       want_window;
  logic       want_apriori;
  logic [4:0] window_limit;
  logic [4:0] apriori_limit;

  // A word may replace the word four back once no symbol in use needs it
  assign oldest_symbol = fetch_change ? low_symbol
                       : addback_symbol < 7'd2 ? 7'd0 : addback_symbol - 7'd2;
  assign window_limit  = 5'(oldest_symbol >> 2) + 5'd3;
  assign apriori_limit = 5'(addback_symbol >> 2);

  assign want_window  = fetch_enable && (fetch_change || !pass_first)
                        && window_requested < pass_words && window_requested <= window_limit;

  // An a priori word taken at the port is written before any a priori read
  assign want_apriori = fetch_enable && !fetch_change && !pass_first && !pass_zero_apriori
                        && !apriori_pending
                        && apriori_requested < pass_words && apriori_requested <= apriori_limit;

  always_comb begin
    soft_request = want_window || want_apriori;
    soft_tag     = 2'd0;
    soft_address = fetch_change ? CHANGE_WORD + 8'(window_requested)
                 : 8'(pass_soft_word) + 8'(window_requested);
    if (!want_window) begin
      soft_tag     = 2'd1;
      soft_address = APRIORI_WORD + 8'(pass_soft_word) + 8'(apriori_requested);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_enable      <= 1'b0;
      fetch_change      <= 1'b0;
      window_requested  <= '0;
      window_arrived    <= '0;
      apriori_requested <= '0;
      apriori_arrived   <= '0;
    end
    else if (correlate_start || regenerate_start) begin
      fetch_enable      <= 1'b1;
      fetch_change      <= regenerate_start;
      window_requested  <= '0;
      window_arrived    <= '0;
      apriori_requested <= '0;
      apriori_arrived   <= '0;
    end
    else begin
      // Every change word has arrived once the last chip is issued
      if (state == ENGINE_REGENERATE && issue_pair && last_pair && last_half && last_chip) begin
        fetch_enable <= 1'b0;
      end
      if (soft_grant && want_window) begin
        window_requested <= window_requested + 5'd1;
      end
      else if (soft_grant) begin
        apriori_requested <= apriori_requested + 5'd1;
      end
      if (soft_read_valid && soft_read_tag == 2'd0) begin
        window_arrived <= window_arrived + 5'd1;
      end
      if (soft_read_valid && soft_read_tag == 2'd1) begin
        apriori_arrived <= apriori_arrived + 5'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_window
    logic        window_clock;
    logic [55:0] word;

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (soft_read_valid && soft_read_tag == 2'd0 && window_arrived[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (window_clock)
    );

    always_ff @(posedge window_clock) begin
      word <= soft_read_data[55:0];
    end

    assign window_word[entry] = word;
  end

  assign window_words = window_arrived;

  // The a priori word of the current symbol only
  logic        apriori_clock;
  logic [63:0] apriori_word;

  jd_clock_gate u_apriori_gate (
    .clk         (clk),
    .enable      (soft_read_valid && soft_read_tag == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (apriori_clock)
  );

  always_ff @(posedge apriori_clock) begin
    apriori_word <= soft_read_data;
  end

  // ==========================================================================
  // Add-back and core feed
  // ==========================================================================

  logic [6:0]  soft_index;
  logic [55:0] soft_word;
  logic [1:0]  soft_slot;

  assign soft_word = window_word[soft_index[3:2]];
  assign soft_slot = soft_index[1:0];

  jd_addback u_addback (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (correlate_start),
    .pass_symbols      (pass_symbols),
    .pass_shift        (pass_shift),
    .pass_phase_mask   (pass_phase_mask),
    .pass_first        (pass_first),
    .pass_zero_apriori (pass_zero_apriori),
    .r0                (r0),
    .r1_i              (r1_i),
    .r1_q              (r1_q),
    .r2_i              (r2_i),
    .r2_q              (r2_q),
    .finished          (finished),
    .accumulator_slot  (accumulator_slot),
    .accumulator_i     (accumulator_i),
    .accumulator_q     (accumulator_q),
    .consumed          (consumed),
    .symbol            (addback_symbol),
    .soft_arrived      (window_arrived),
    .apriori_arrived   (apriori_arrived),
    .soft_index        (soft_index),
    .soft_i            (soft_word[12*soft_slot +: 6]),
    .soft_q            (soft_word[12*soft_slot + 6 +: 6]),
    .apriori_pair      (apriori_word[16*addback_symbol[1:0] +: 16]),
    .sym_valid         (sym_valid),
    .sym_ready         (sym_ready),
    .sym_y_i           (sym_y_i),
    .sym_y_q           (sym_y_q),
    .sym_r1_i          (sym_r1_i),
    .sym_r1_q          (sym_r1_q),
    .sym_r2_i          (sym_r2_i),
    .sym_r2_q          (sym_r2_q),
    .sym_apriori0      (sym_apriori0),
    .sym_apriori1      (sym_apriori1)
  );

endmodule
