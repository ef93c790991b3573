// ============================================================================
// jd_mapper.sv  LLRs to soft symbols, changes and extrinsic words
// ============================================================================

module jd_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  pass_symbols,
  input  logic [4:0]  pass_words,
  input  logic [6:0]  pass_soft_word,
  input  logic        pass_first,
  input  logic        pass_zero_apriori,
  input  logic [4:0]  window_words,
  // detector core positions
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [6:0]  out_position,
  input  logic [1:0]  out_symbol,
  input  logic [5:0]  out_reliability0,
  input  logic [5:0]  out_reliability1,
  // soft-symbol SRAM
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [63:0] write_data,
  output logic [1:0]  tag,
  input  logic        grant,
  input  logic        read_valid,
  input  logic [1:0]  read_tag,
  input  logic [63:0] read_data,
  output logic        done
);

  localparam logic [7:0] APRIORI_WORD   = 8'd80;
  localparam logic [7:0] EXTRINSIC_WORD = 8'd160;
  localparam logic [7:0] CHANGE_WORD    = 8'd184;

  typedef enum logic [2:0] {
    MAP_IDLE,
    MAP_FETCH,
    MAP_STORE,
    MAP_WAIT,
    MAP_RUN,
    MAP_DONE
  } map_state_t;

  map_state_t state;
  logic [4:0] word;
  logic [4:0] stored_word;
  logic       store_pending;
  logic [1:0] store_index;
  logic       soft_wanted;
  logic       apriori_wanted;
  logic       soft_asked;
  logic       apriori_asked;
  logic       soft_here;
  logic       apriori_here;
  logic       fetched;
  logic       ask_soft;
  logic       ask_apriori;
  logic       asked;
  logic       accept;
  logic       word_end;
  logic       last_word;
  logic       store_allowed;

  assign soft_wanted    = !pass_first;
  assign apriori_wanted = !pass_first && !pass_zero_apriori;
  assign fetched        = (soft_here || !soft_wanted) && (apriori_here || !apriori_wanted);
  assign ask_soft       = soft_wanted && !soft_asked;
  assign ask_apriori    = !ask_soft && apriori_wanted && !apriori_asked;
  assign asked          = (!ask_soft || grant) && (!apriori_wanted || apriori_asked || (ask_apriori && grant));
  assign out_ready      = state == MAP_RUN;
  assign accept         = out_valid && out_ready;
  assign word_end       = out_position[1:0] == 2'd3 || out_position == pass_symbols - 7'd1;
  assign last_word      = word == pass_words - 5'd1;

  // A soft word is rewritten only after the chip engine has read its old value
  assign store_allowed  = pass_first || stored_word < window_words;
  assign done           = state == MAP_DONE;

  // ==========================================================================
  // Word sequence
  // ==========================================================================

  // The next word's old soft symbols and a priori LLRs are read first, and the
  // finished word is stored while they come back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= MAP_IDLE;
      word          <= '0;
      stored_word   <= '0;
      store_pending <= 1'b0;
      store_index   <= '0;
      soft_asked    <= 1'b0;
      apriori_asked <= 1'b0;
      soft_here     <= 1'b0;
      apriori_here  <= 1'b0;
    end
    else if (start) begin
      state         <= MAP_FETCH;
      word          <= '0;
      store_pending <= 1'b0;
      soft_asked    <= 1'b0;
      apriori_asked <= 1'b0;
      soft_here     <= 1'b0;
      apriori_here  <= 1'b0;
    end
    else begin
      if (read_valid && read_tag == 2'd0) begin
        soft_here <= 1'b1;
      end
      if (read_valid && read_tag == 2'd1) begin
        apriori_here <= 1'b1;
      end
      case (state)
        MAP_FETCH: begin
          if (grant && ask_soft) begin
            soft_asked <= 1'b1;
          end
          if (grant && ask_apriori) begin
            apriori_asked <= 1'b1;
          end
          if (asked) begin
            state       <= store_pending ? MAP_STORE : MAP_WAIT;
            store_index <= '0;
          end
        end
        MAP_STORE: begin
          if (grant && store_allowed) begin
            store_index <= store_index + 2'd1;
            if (store_index == 2'd2) begin
              store_pending <= 1'b0;
              state         <= stored_word == pass_words - 5'd1 ? MAP_DONE : MAP_WAIT;
            end
          end
        end
        MAP_WAIT: begin
          if (fetched) begin
            state <= MAP_RUN;
          end
        end
        MAP_RUN: begin
          if (accept && word_end) begin
            stored_word   <= word;
            store_pending <= 1'b1;
            soft_asked    <= 1'b0;
            apriori_asked <= 1'b0;
            soft_here     <= 1'b0;
            apriori_here  <= 1'b0;
            store_index   <= '0;
            state         <= last_word ? MAP_STORE : MAP_FETCH;
            if (!last_word) begin
              word <= word + 5'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // SRAM requests
  // ==========================================================================

  logic [47:0] old_soft;
  logic [63:0] apriori;
  logic [47:0] new_soft;
  logic [55:0] change;
  logic [63:0] extrinsic;

  always_comb begin
    request    = 1'b0;
    write      = 1'b0;
    address    = 8'(pass_soft_word) + 8'(word);
    write_data = '0;
    tag        = 2'd0;
    if (state == MAP_FETCH) begin
      if (ask_soft) begin
        request = 1'b1;
      end
      else if (ask_apriori) begin
        request = 1'b1;
        tag     = 2'd1;
        address = APRIORI_WORD + 8'(pass_soft_word) + 8'(word);
      end
    end
    else if (state == MAP_STORE) begin
      request = store_allowed;
      write   = 1'b1;
      case (store_index)
        2'd0: begin
          address    = 8'(pass_soft_word) + 8'(stored_word);
          write_data = {16'h0, new_soft};
        end
        2'd1: begin
          address    = CHANGE_WORD + 8'(stored_word);
          write_data = {8'h0, change};
        end
        default: begin
          address    = EXTRINSIC_WORD + 8'(stored_word);
          write_data = extrinsic;
        end
      endcase
    end
  end

  // ==========================================================================
  // Old soft symbols and a priori LLRs of the word
  // ==========================================================================

  logic soft_clock;
  logic apriori_clock;

  jd_clock_gate u_soft_gate (
    .clk         (clk),
    .enable      ((read_valid && read_tag == 2'd0) || start),
    .test_enable (scan_en),
    .gated_clk   (soft_clock)
  );

  jd_clock_gate u_apriori_gate (
    .clk         (clk),
    .enable      ((read_valid && read_tag == 2'd1) || start),
    .test_enable (scan_en),
    .gated_clk   (apriori_clock)
  );

  // Words that are not read stay 0
  always_ff @(posedge soft_clock) begin
    old_soft <= start ? '0 : read_data[47:0];
  end

  always_ff @(posedge apriori_clock) begin
    apriori <= start ? '0 : read_data;
  end

  // ==========================================================================
  // Position arithmetic
  // ==========================================================================

  function automatic logic signed [6:0] posterior(input logic bit_value, input logic [5:0] reliability);
    posterior = bit_value ? -7'(reliability) : 7'(reliability);
  endfunction

  function automatic logic signed [6:0] limit_apriori(input logic signed [7:0] value);
    if (value > 8'sd63) begin
      limit_apriori = 7'sd63;
    end
    else if (value < -8'sd63) begin
      limit_apriori = -7'sd63;
    end
    else begin
      limit_apriori = value[6:0];
    end
  endfunction

  function automatic logic signed [5:0] soft_value(input logic bit_value, input logic [5:0] reliability);
    logic [5:0] magnitude;

    magnitude  = reliability >= 6'd16 ? 6'd31 : {reliability[4:0], 1'b0};
    soft_value = bit_value ? -magnitude : magnitude;
  endfunction

  logic [1:0]        slot;
  logic signed [6:0] posterior0;
  logic signed [6:0] posterior1;
  logic signed [6:0] limited0;
  logic signed [6:0] limited1;
  logic signed [5:0] soft0;
  logic signed [5:0] soft1;
  logic signed [5:0] old0;
  logic signed [5:0] old1;
  logic [15:0]       apriori_pair;
  logic              clear;

  assign slot         = out_position[1:0];
  assign posterior0   = posterior(out_symbol[0], out_reliability0);
  assign posterior1   = posterior(out_symbol[1], out_reliability1);
  assign apriori_pair = apriori[16*slot +: 16];
  assign limited0     = limit_apriori(apriori_pair[7:0]);
  assign limited1     = limit_apriori(apriori_pair[15:8]);
  assign soft0        = soft_value(out_symbol[0], out_reliability0);
  assign soft1        = soft_value(out_symbol[1], out_reliability1);
  assign old0         = old_soft[12*slot +: 6];
  assign old1         = old_soft[12*slot + 6 +: 6];

  // Every slot is cleared as a word starts, so slots past the last symbol stay 0
  assign clear = state == MAP_WAIT && fetched;

  for (genvar index = 0; index < 4; index++) begin : g_slot
    logic        slot_clock;
    logic [11:0] slot_soft;
    logic [13:0] slot_change;
    logic [15:0] slot_extrinsic;

    jd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (clear || (accept && slot == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (clear) begin
        slot_soft      <= '0;
        slot_change    <= '0;
        slot_extrinsic <= '0;
      end
      else begin
        slot_soft      <= {soft1, soft0};
        slot_change    <= {7'(soft1) - 7'(old1), 7'(soft0) - 7'(old0)};
        slot_extrinsic <= {8'(posterior1) - 8'(limited1), 8'(posterior0) - 8'(limited0)};
      end
    end

    assign new_soft[12*index +: 12]  = slot_soft;
    assign change[14*index +: 14]    = slot_change;
    assign extrinsic[16*index +: 16] = slot_extrinsic;
  end

endmodule
