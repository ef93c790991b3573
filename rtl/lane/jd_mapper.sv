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
    MAP_RUN,
    MAP_STORE,
    MAP_DONE
  } map_state_t;

  map_state_t state;
  logic [4:0] word;
  logic [1:0] store_index;
  logic       soft_wanted;
  logic       apriori_wanted;
  logic       soft_asked;
  logic       apriori_asked;
  logic       soft_here;
  logic       apriori_here;
  logic       accept;
  logic       word_end;

  assign soft_wanted    = !pass_first;
  assign apriori_wanted = !pass_first && !pass_zero_apriori;
  assign out_ready      = state == MAP_RUN;
  assign accept         = out_valid && out_ready;
  assign word_end       = out_position[1:0] == 2'd3 || out_position == pass_symbols - 7'd1;
  assign done           = state == MAP_DONE;

  // ==========================================================================
  // Word sequence: fetch old words, take four positions, store three words
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= MAP_IDLE;
      word        <= '0;
      store_index <= '0;
      soft_asked    <= 1'b0;
      apriori_asked <= 1'b0;
      soft_here     <= 1'b0;
      apriori_here  <= 1'b0;
    end
    else if (start) begin
      state         <= MAP_FETCH;
      word          <= '0;
      soft_asked    <= 1'b0;
      apriori_asked <= 1'b0;
      soft_here     <= 1'b0;
      apriori_here  <= 1'b0;
    end
    else begin
      case (state)
        MAP_FETCH: begin
          if (grant) begin
            if (soft_wanted && !soft_asked) begin
              soft_asked <= 1'b1;
            end
            else begin
              apriori_asked <= 1'b1;
            end
          end
          if (read_valid && read_tag == 2'd0) begin
            soft_here <= 1'b1;
          end
          if (read_valid && read_tag == 2'd1) begin
            apriori_here <= 1'b1;
          end
          if ((soft_here || !soft_wanted) && (apriori_here || !apriori_wanted)) begin
            state <= MAP_RUN;
          end
        end
        MAP_RUN: begin
          if (accept && word_end) begin
            state       <= MAP_STORE;
            store_index <= '0;
          end
        end
        MAP_STORE: begin
          if (grant) begin
            store_index <= store_index + 2'd1;
            if (store_index == 2'd2) begin
              soft_asked    <= 1'b0;
              apriori_asked <= 1'b0;
              soft_here     <= 1'b0;
              apriori_here  <= 1'b0;
              if (word == pass_words - 5'd1) begin
                state <= MAP_DONE;
              end
              else begin
                state <= MAP_FETCH;
                word  <= word + 5'd1;
              end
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
      if (soft_wanted && !soft_asked) begin
        request = 1'b1;
      end
      else if (apriori_wanted && !apriori_asked) begin
        request = 1'b1;
        tag     = 2'd1;
        address = APRIORI_WORD + 8'(pass_soft_word) + 8'(word);
      end
    end
    else if (state == MAP_STORE) begin
      request = 1'b1;
      write   = 1'b1;
      case (store_index)
        2'd0: begin
          write_data = {16'h0, new_soft};
        end
        2'd1: begin
          address    = CHANGE_WORD + 8'(word);
          write_data = {8'h0, change};
        end
        default: begin
          address    = EXTRINSIC_WORD + 8'(word);
          write_data = extrinsic;
        end
      endcase
    end
  end

  // ==========================================================================
  // Old soft symbols and a priori LLRs of the word
  // ==========================================================================

  logic fetch_clock;

  jd_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      ((read_valid && state == MAP_FETCH) || start),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  // Words that are not read stay 0
  always_ff @(posedge fetch_clock) begin
    if (start) begin
      old_soft <= '0;
      apriori  <= '0;
    end
    else if (read_tag == 2'd0) begin
      old_soft <= read_data[47:0];
    end
    else begin
      apriori <= read_data;
    end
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
  logic              word_clock;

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

  jd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept || (state == MAP_FETCH)),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  // Slots past the last symbol stay 0
  always_ff @(posedge word_clock) begin
    if (state == MAP_FETCH) begin
      new_soft  <= '0;
      change    <= '0;
      extrinsic <= '0;
    end
    else begin
      new_soft[12*slot +: 6]     <= soft0;
      new_soft[12*slot + 6 +: 6] <= soft1;
      change[14*slot +: 7]       <= 7'(soft0) - 7'(old0);
      change[14*slot + 7 +: 7]   <= 7'(soft1) - 7'(old1);
      extrinsic[16*slot +: 8]    <= 8'(posterior0) - 8'(limited0);
      extrinsic[16*slot + 8 +: 8] <= 8'(posterior1) - 8'(limited1);
    end
  end

endmodule
