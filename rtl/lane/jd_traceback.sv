// ============================================================================
// jd_traceback.sv  Soft-output block traceback over the decision SRAM
// ============================================================================

module jd_traceback (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic [6:0]         symbol_count,
  input  logic [6:0]         last_step,
  input  logic               best_valid,
  input  logic [6:0]         best_step,
  input  logic [3:0]         best_state,
  input  logic               final_valid,
  input  logic [4*6-1:0]     final_reliability,
  input  logic               write_busy,
  output logic               read_request,
  output logic [5:0]         read_address,
  input  logic [16*14-1:0]   read_word,
  output logic [6:0]         read_floor,
  output logic               out_valid,
  input  logic               out_ready,
  output logic [6:0]         out_position,
  output logic [1:0]         out_symbol,
  output logic [5:0]         out_reliability0,
  output logic [5:0]         out_reliability1,
  output logic               done
);

  localparam int DEPTH  = 16;
  localparam int UPDATE = 8;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    READ,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic [2:0] block;
  logic       start_block;
  logic       reads_done;
  logic       drained;
  logic       output_done;
  logic       pipeline_empty;

  // ==========================================================================
  // Block bounds
  // ==========================================================================

  logic [7:0] bound_low;
  logic [7:0] bound_high;
  logic [7:0] bound_end;
  logic       bound_last;
  logic [6:0] block_low;
  logic [6:0] block_high;
  logic [6:0] block_end;
  logic [6:0] block_stop;
  logic [7:0] merge_limit;
  logic       block_last;
  logic       block_final;
  logic       block_empty;

  assign bound_low  = {1'b0, block, 4'd0};
  assign bound_last = bound_low + 8'd16 >= {1'b0, symbol_count};
  assign bound_high = bound_last ? {1'b0, last_step} : bound_low + 8'd15;
  assign bound_end  = bound_high + 8'(2 + UPDATE + DEPTH) >= {1'b0, last_step} ? {1'b0, last_step} : bound_high + 8'(2 + UPDATE + DEPTH);

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      block_low   <= bound_low[6:0];
      block_high  <= bound_high[6:0];
      block_end   <= bound_end[6:0];
      block_stop  <= 7'(bound_low + 8'd2);
      merge_limit <= bound_high + 8'(UPDATE + 2);
      block_last  <= bound_last;
      block_final <= bound_end[6:0] == last_step;
      block_empty <= bound_end < bound_low + 8'd2;
    end
  end

  // ==========================================================================
  // Best states at the block ends
  // ==========================================================================

  // Block n ends at step 16 n + 41 unless it is cut at N-1. Two blocks that
  // end before N-1 can be waiting at once, so they alternate by parity.
  logic [3:0] slot_state [2];
  logic [1:0] slot_valid;
  logic [3:0] final_state;
  logic       final_state_valid;
  logic       capture_final;
  logic       capture_slot;
  logic       best_ready;
  logic [3:0] start_state;

  assign capture_final = best_valid && best_step == last_step;
  assign capture_slot  = best_valid && best_step != last_step;
  assign best_ready    = block_final ? final_state_valid : slot_valid[block[0]];
  assign start_state   = block_final ? final_state : slot_state[block[0]];

  always_ff @(posedge clk) begin
    if (capture_slot) begin
      slot_state[best_step[4]] <= best_state;
    end
    if (capture_final) begin
      final_state <= best_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_valid        <= 2'b00;
      final_state_valid <= 1'b0;
    end else begin
      if (start_block && !block_final) begin
        slot_valid[block[0]] <= 1'b0;
      end
      if (capture_slot) begin
        slot_valid[best_step[4]] <= 1'b1;
      end
      if (capture_final) begin
        final_state_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Block sequence
  // ==========================================================================

  // A block is read while the previous one is still leaving. Positions come
  // back in descending order, so a read is issued only when the entry it
  // will write has already been passed to the output.
  logic [6:0] read_step;
  logic [6:0] read_position;
  logic       read_allowed;
  logic       output_busy;
  logic [6:0] output_position;
  logic [6:0] output_high;
  logic       output_final;
  logic       load_output;

  assign start_block  = phase == WAIT && best_ready;
  assign read_allowed = !output_busy || read_position > block_high || read_position[3:0] < output_position[3:0];
  assign read_request = phase == READ && !write_busy && read_allowed;
  assign read_address = read_step[5:0];
  assign reads_done   = read_request && read_step == block_stop;
  assign drained      = phase == DRAIN && pipeline_empty && !output_busy && (!block_final || final_valid);
  assign load_output  = output_busy && (!out_valid || out_ready);
  assign output_done  = load_output && output_position == output_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= IDLE;
      block      <= 3'd0;
      read_floor <= 7'd2;
    end else if (clear) begin
      phase      <= LOAD;
      block      <= 3'd0;
      read_floor <= 7'd2;
    end else begin
      case (phase)
        LOAD: begin
          phase <= WAIT;
        end
        WAIT: begin
          if (start_block && block_empty) begin
            phase      <= DRAIN;
            read_floor <= block_last ? 7'd127 : block_low + 7'd18;
          end else if (start_block) begin
            phase <= READ;
          end
        end
        READ: begin
          if (reads_done) begin
            phase      <= DRAIN;
            read_floor <= block_last ? 7'd127 : block_low + 7'd18;
          end
        end
        DRAIN: begin
          if (drained) begin
            phase <= block_last ? IDLE : LOAD;
            block <= block + 3'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      read_step     <= block_end;
      read_position <= block_end - 7'd2;
    end else if (read_request) begin
      read_step     <= read_step - 7'd1;
      read_position <= read_position - 7'd1;
    end
  end

  // Output of a drained block
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      output_busy <= 1'b0;
    end else if (drained) begin
      output_busy <= 1'b1;
    end else if (output_done) begin
      output_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drained) begin
      output_position <= block_low;
      output_high     <= block_high;
      output_final    <= block_final;
    end else if (load_output) begin
      output_position <= output_position + 7'd1;
    end
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // The wrapper registers the request and the read data, so a word arrives
  // three cycles after its request.
  logic [2:0] tag_valid;
  logic [6:0] tag_step [3];
  logic       word_valid;
  logic [6:0] word_step;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_valid <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    tag_step[0] <= read_step;
    tag_step[1] <= tag_step[0];
    tag_step[2] <= tag_step[1];
  end

  assign word_valid = tag_valid[2];
  assign word_step  = tag_step[2];

  // ==========================================================================
  // Survivor and competitor paths
  // ==========================================================================

  // Competitor slot a holds the pair started at the merge a + 1 steps above
  // the word being read. Each pair lives for U - 1 reads.
  logic [3:0]  survivor;
  logic [1:0]  survivor_symbol;
  logic [11:0] survivor_delta;
  logic        merge;
  logic [3:0]  competitor_state [7][2];
  logic        competitor_live [7][2];
  logic [5:0]  competitor_delta [8][2];
  logic [1:0]  competitor_symbol [7][2];
  logic        competitor_clock;

  always_comb begin
    survivor_symbol = read_word[survivor*14 +: 2];
    survivor_delta  = read_word[survivor*14+2 +: 12];
    merge           = {1'b0, word_step} <= merge_limit;
    for (int slot = 0; slot < UPDATE - 1; slot++) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        competitor_symbol[slot][bit_index] = read_word[competitor_state[slot][bit_index]*14 +: 2];
      end
    end
  end

  jd_clock_gate u_competitor_gate (
    .clk         (clk),
    .enable      (word_valid || start_block),
    .test_enable (scan_en),
    .gated_clk   (competitor_clock)
  );

  // A block starts with the best state and no live competitors
  always_ff @(posedge competitor_clock) begin
    if (start_block) begin
      survivor <= start_state;
    end else begin
      survivor <= {survivor[1:0], survivor_symbol};
    end
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      competitor_live[0][bit_index]  <= merge && !start_block;
      competitor_state[0][bit_index] <= {survivor[1:0], survivor_symbol ^ 2'(1 << bit_index)};
      competitor_delta[0][bit_index] <= survivor_delta[bit_index*6 +: 6];
      for (int slot = 1; slot < UPDATE - 1; slot++) begin
        competitor_live[slot][bit_index]  <= competitor_live[slot-1][bit_index] && !start_block;
        competitor_state[slot][bit_index] <= {competitor_state[slot-1][bit_index][1:0], competitor_symbol[slot-1][bit_index]};
      end
      for (int slot = 1; slot < UPDATE; slot++) begin
        competitor_delta[slot][bit_index] <= competitor_delta[slot-1][bit_index];
      end
    end
  end

  // ==========================================================================
  // Reliability of the decided position
  // ==========================================================================

  // The competitor deltas shift with each word, so the stage after the word finds
  // the delta of slot a in slot a + 1.
  logic        held_valid;
  logic [6:0]  held_position;
  logic [1:0]  held_symbol;
  logic [5:0]  held_merge [2];
  logic [1:0]  held_differ [7][2];

  always_ff @(posedge clk) begin
    held_position <= word_step - 7'd2;
    held_symbol   <= survivor_symbol;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      held_merge[bit_index] <= merge ? survivor_delta[bit_index*6 +: 6] : 6'd63;
      for (int slot = 0; slot < UPDATE - 1; slot++) begin
        held_differ[slot][bit_index] <= competitor_live[slot][bit_index] ? competitor_symbol[slot][bit_index] ^ survivor_symbol : 2'b00;
      end
    end
  end

  function automatic logic [5:0] smaller(input logic [5:0] first, input logic [5:0] second);
    return second < first ? second : first;
  endfunction

  logic [5:0] offer [2][15];
  logic [5:0] group_minimum [2][4];
  logic [5:0] grouped [2][4];
  logic       grouped_valid;
  logic [6:0] grouped_position;
  logic [1:0] grouped_symbol;

  // Offers per bit: the merge delta, then each competitor that differs in the bit
  always_comb begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      offer[bit_index][0] = held_merge[bit_index];
      for (int slot = 0; slot < UPDATE - 1; slot++) begin
        for (int competitor = 0; competitor < 2; competitor++) begin
          offer[bit_index][1+2*slot+competitor] = held_differ[slot][competitor][bit_index] ? competitor_delta[slot+1][competitor] : 6'd63;
        end
      end
      group_minimum[bit_index][0] = smaller(offer[bit_index][0], smaller(offer[bit_index][1], offer[bit_index][2]));
      for (int group = 1; group < 4; group++) begin
        group_minimum[bit_index][group] = smaller(smaller(offer[bit_index][4*group-1], offer[bit_index][4*group]),
                                                  smaller(offer[bit_index][4*group+1], offer[bit_index][4*group+2]));
      end
    end
  end

  always_ff @(posedge clk) begin
    grouped          <= group_minimum;
    grouped_position <= held_position;
    grouped_symbol   <= held_symbol;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_valid    <= 1'b0;
      grouped_valid <= 1'b0;
    end else begin
      held_valid    <= word_valid;
      grouped_valid <= held_valid;
    end
  end

  assign pipeline_empty = tag_valid == 3'b000 && !word_valid && !held_valid && !grouped_valid;

  // ==========================================================================
  // Block buffer
  // ==========================================================================

  logic [5:0]  reliability [2];
  logic [13:0] entry_data;
  logic        entry_write;
  logic [13:0] entry [16];

  always_comb begin
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      reliability[bit_index] = smaller(smaller(grouped[bit_index][0], grouped[bit_index][1]),
                                       smaller(grouped[bit_index][2], grouped[bit_index][3]));
    end
  end

  assign entry_data  = {reliability[1], reliability[0], grouped_symbol};
  assign entry_write = grouped_valid && grouped_position <= block_high;

  for (genvar slot = 0; slot < 16; slot++) begin : g_entry
    logic        entry_clock;
    logic [13:0] stored;

    jd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write && grouped_position[3:0] == slot),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_data;
    end

    assign entry[slot] = stored;
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  // Positions N-1 and N-2 come from the best state at N-1 and the final
  // metric differences.
  logic [13:0] next_entry;
  logic [6:0]  last_step_less_one;

  assign last_step_less_one = last_step - 7'd1;

  always_comb begin
    next_entry = entry[output_position[3:0]];
    if (output_final && output_position == last_step) begin
      next_entry = {final_reliability[3*6 +: 6], final_reliability[2*6 +: 6], final_state[3:2]};
    end
    if (output_final && output_position == last_step_less_one) begin
      next_entry = {final_reliability[1*6 +: 6], final_reliability[0*6 +: 6], final_state[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_position     <= output_position;
      out_symbol       <= next_entry[1:0];
      out_reliability0 <= next_entry[7:2];
      out_reliability1 <= next_entry[13:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      if (load_output) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      done <= out_valid && out_ready && out_position == last_step;
    end
  end

endmodule
