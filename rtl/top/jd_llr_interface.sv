// ============================================================================
// jd_llr_interface.sv  Extrinsic packets out, a priori packets in
// ============================================================================

module jd_llr_interface (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // Extrinsic stream to the decoder
  output logic             llr_out_valid,
  input  logic             llr_out_ready,
  output logic [63:0]      llr_out_data,
  output logic             llr_out_last,

  // Lane extrinsic ports
  input  logic [3:0]       ext_valid,
  output logic [3:0]       ext_ready,
  input  logic [3:0][63:0] ext_data,
  input  logic [3:0]       ext_last,

  // Record of the pass just started
  input  logic             record_load,
  input  logic [1:0]       record_iteration,
  input  logic             record_field,
  input  logic [3:0]       record_active,
  input  logic [3:0][3:0]  record_user,
  input  logic [3:0][1:0]  record_sf,
  input  logic [3:0]       record_missing,

  // A priori stream from the decoder
  input  logic             llr_in_valid,
  output logic             llr_in_ready,
  input  logic [63:0]      llr_in_data,
  input  logic             llr_in_last,

  // Lane a priori ports
  output logic [3:0]       apr_valid,
  input  logic [3:0]       apr_ready,
  output logic [6:0]       apr_address,
  output logic [63:0]      apr_data,

  // Slot in detection
  input  logic             detecting,
  input  logic [7:0]       detect_slot,
  input  logic [4:0]       detect_users,
  input  logic [1:0]       detect_iterations,
  input  logic [2:0]       detect_groups,
  input  logic [4:0]       passes_started,
  input  logic [4:0]       passes_finished,

  // Placement of the user in a header
  output logic [3:0]       lookup_user,
  input  logic [1:0]       lookup_lane,
  input  logic [1:0]       lookup_group,
  input  logic [1:0]       lookup_sf,
  input  logic [6:0]       lookup_soft_base,

  // A priori flags
  output logic             arrive_valid,
  output logic [3:0]       arrive_user,
  output logic             arrive_field,
  output logic             clear_valid,
  output logic [3:0]       clear_user,
  output logic             clear_field
);

  localparam logic [7:0] KIND_APRIORI   = 8'hA5;
  localparam logic [7:0] KIND_EXTRINSIC = 8'hE5;

  // Words a field: 23 at SF 4, 12 at SF 8, 6 at SF 16
  function automatic logic [4:0] field_words(input logic [1:0] sf);
    case (sf)
      2'd0:    field_words = 5'd23;
      2'd1:    field_words = 5'd12;
      default: field_words = 5'd6;
    endcase
  endfunction

  // ==========================================================================
  // Extrinsic packets in pass order, then lane order
  // ==========================================================================
  logic [7:0]      record_slot_q;
  logic [1:0]      record_iteration_q;
  logic            record_field_q;
  logic [3:0][3:0] record_user_q;
  logic [3:0][1:0] record_sf_q;
  logic [3:0]      record_missing_q;
  logic [3:0]      pending;
  logic [3:0]      pending_next;
  logic [1:0]      lane;
  logic [1:0]      lane_next;
  logic            body;
  logic            body_next;
  logic            out_free;
  logic            header_load;
  logic            word_load;
  logic            out_valid_next;
  logic [3:0]      ext_ready_q;
  logic [63:0]     header;

  always_comb begin
    lane = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (pending[index]) begin
        lane = 2'(index);
      end
    end
  end

  assign header = {KIND_EXTRINSIC, record_slot_q, 4'h0, record_user_q[lane], 7'h00, record_field_q,
                   6'h00, record_iteration_q, 3'h0, field_words(record_sf_q[lane]),
                   7'h00, record_missing_q[lane], 8'h00};

  assign out_free    = ~llr_out_valid | llr_out_ready;
  assign header_load = pending[lane] & ~body & ext_valid[lane] & out_free;
  assign word_load   = |(ext_valid & ext_ready_q);

  always_comb begin
    pending_next = pending;
    body_next    = body;
    if (record_load) begin
      pending_next = record_active;
      body_next    = 1'b0;
    end else if (header_load) begin
      body_next = 1'b1;
    end else if (word_load & ext_last[lane]) begin
      pending_next[lane] = 1'b0;
      body_next          = 1'b0;
    end
  end

  always_comb begin
    lane_next = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (pending_next[index]) begin
        lane_next = 2'(index);
      end
    end
  end

  assign out_valid_next = (llr_out_valid & ~llr_out_ready) | header_load | word_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending       <= 4'h0;
      body          <= 1'b0;
      llr_out_valid <= 1'b0;
      ext_ready_q   <= 4'h0;
    end else begin
      pending       <= pending_next;
      body          <= body_next;
      llr_out_valid <= out_valid_next;
      ext_ready_q   <= (4'b0001 << lane_next) & {4{body_next & ~out_valid_next & pending_next[lane_next]}};
    end
  end

  assign ext_ready = ext_ready_q & {4{core_rst_n}};

  logic out_clock;
  logic record_clock;

  jd_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (header_load | word_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (header_load) begin
      llr_out_data <= header;
    end else begin
      llr_out_data <= ext_data[lane];
    end
  end

  // The last flag is a control output, so it leaves reset known
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      llr_out_last <= 1'b0;
    end
    else if (header_load) begin
      llr_out_last <= 1'b0;
    end
    else if (word_load) begin
      llr_out_last <= ext_last[lane];
    end
  end

  jd_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_slot_q      <= detect_slot;
    record_iteration_q <= record_iteration;
    record_field_q     <= record_field;
    record_user_q      <= record_user;
    record_sf_q        <= record_sf;
    record_missing_q   <= record_missing;
  end

  // ==========================================================================
  // A priori packets
  // ==========================================================================
  typedef enum logic [1:0] {
    APR_HEADER = 2'd0,
    APR_DATA   = 2'd1,
    APR_DROP   = 2'd2
  } apr_state_t;

  apr_state_t  state;
  apr_state_t  state_next;
  logic        word_valid;
  logic        word_valid_next;
  logic [63:0] word;
  logic        word_last;
  logic        word_done;
  logic        llr_in_ready_q;
  logic        llr_in_taken;

  assign llr_in_taken    = llr_in_valid & llr_in_ready_q;
  assign word_valid_next = (word_valid & ~word_done) | llr_in_taken;
  assign llr_in_ready    = llr_in_ready_q & core_rst_n;

  logic word_clock;

  jd_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (llr_in_taken),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word      <= llr_in_data;
    word_last <= llr_in_last;
  end

  // Header check against the slot in detection
  logic [7:0] header_user;
  logic [7:0] header_field;
  logic [7:0] header_iteration;
  logic [4:0] header_words;
  logic       header_good;
  logic [3:0] group_base;
  logic [3:0] group_index;
  logic [4:0] pass_index;
  logic [4:0] previous_index;
  logic       not_started;
  logic       previous_finished;
  logic       previous_running;
  logic       previous_clear;

  assign header_user      = word[47:40];
  assign header_field     = word[39:32];
  assign header_iteration = word[31:24];
  assign header_words     = field_words(lookup_sf);
  assign lookup_user      = header_user[3:0];

  assign header_good = detecting
                       & (word[63:56] == KIND_APRIORI) & (word[15:0] == 16'h0000)
                       & (word[55:48] == detect_slot)
                       & (header_user < {3'h0, detect_users})
                       & (header_field <= 8'd1)
                       & (header_iteration >= 8'd2) & (header_iteration <= {6'h00, detect_iterations})
                       & (word[23:16] == {3'h0, header_words});

  // Pass index 2 (groups (iteration - 1) + group) + field
  assign group_base        = (header_iteration[1:0] == 2'd3) ? {detect_groups, 1'b0} : {1'b0, detect_groups};
  assign group_index       = group_base + {2'b00, lookup_group};
  assign pass_index        = {group_index, header_field[0]};
  assign previous_index    = pass_index - {1'b0, detect_groups, 1'b0};
  assign not_started       = pass_index >= passes_started;
  assign previous_finished = previous_index < passes_finished;
  assign previous_running  = (previous_index < passes_started) & ~previous_finished;

  // The pass before an iteration-2 packet's own belongs to iteration 1, which
  // reads no a priori LLRs, so such a packet is taken at once, whether that
  // pass has begun, runs or has finished. Iterations 2 and 3 share the a
  // priori range, so an iteration-3 packet is taken only once the iteration-2
  // pass has finished.
  assign previous_clear    = previous_finished | (header_iteration[1:0] == 2'd2);

  // Open packet
  logic [3:0] packet_user;
  logic       packet_field;
  logic [1:0] packet_lane;
  logic [6:0] packet_address;
  logic [4:0] packet_words;
  logic [4:0] packet_index;
  logic [4:0] packet_pass;
  logic       packet_live;
  logic       apr_busy;
  logic       apr_load;
  logic       packet_open;
  logic       final_word;

  assign apr_busy   = |(apr_valid & ~apr_ready);
  assign final_word = packet_index == packet_words - 5'd1;

  always_comb begin
    state_next  = state;
    word_done   = 1'b0;
    packet_open = 1'b0;
    apr_load    = 1'b0;
    if (word_valid) begin
      case (state)
        // An iteration-3 header whose iteration-2 pass runs is held rather
        // than dropped, since the decoder may answer early. The hold waits
        // only for a pass that has begun, which ends without any transfer on
        // llr_out_, so llr_in_ready never waits for llr_out_.
        APR_HEADER: begin
          if (header_good & not_started & previous_clear) begin
            word_done   = 1'b1;
            packet_open = ~word_last;
            state_next  = word_last ? APR_HEADER : APR_DATA;
          end else if (!(header_good & not_started & previous_running)) begin
            word_done  = 1'b1;
            state_next = word_last ? APR_HEADER : APR_DROP;
          end
        end
        APR_DATA: begin
          if (!packet_live) begin
            word_done  = 1'b1;
            state_next = word_last ? APR_HEADER : APR_DROP;
          end else if (!apr_busy) begin
            word_done  = 1'b1;
            apr_load   = 1'b1;
            state_next = word_last ? APR_HEADER : (final_word ? APR_DROP : APR_DATA);
          end
        end
        default: begin
          word_done = 1'b1;
          if (word_last) begin
            state_next = APR_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state          <= APR_HEADER;
      word_valid     <= 1'b0;
      llr_in_ready_q <= 1'b0;
    end else begin
      state          <= state_next;
      word_valid     <= word_valid_next;
      llr_in_ready_q <= ~word_valid_next;
    end
  end

  // The packet stays live until its pass starts or the slot ends
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_live <= 1'b0;
    end else if (packet_open) begin
      packet_live <= 1'b1;
    end else if (~detecting | (packet_pass < passes_started)) begin
      packet_live <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (packet_open) begin
      packet_user    <= header_user[3:0];
      packet_field   <= header_field[0];
      packet_lane    <= lookup_lane;
      packet_address <= lookup_soft_base + (header_field[0] ? {2'b00, header_words} : 7'd0);
      packet_words   <= header_words;
      packet_index   <= 5'd0;
      packet_pass    <= pass_index;
    end else if (apr_load) begin
      packet_index <= packet_index + 5'd1;
    end
  end

  assign clear_valid = packet_open;
  assign clear_user  = header_user[3:0];
  assign clear_field = header_field[0];

  // ==========================================================================
  // Lane a priori register
  // ==========================================================================
  logic       apr_live;
  logic [3:0] apr_user;
  logic       apr_field;
  logic [4:0] apr_pass;
  logic       apr_accepted;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      apr_valid <= 4'h0;
    end else if (apr_load) begin
      apr_valid <= 4'b0001 << packet_lane;
    end else begin
      apr_valid <= apr_valid & ~apr_ready;
    end
  end

  // A last word still waiting when its pass starts or the slot ends sets no flag
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      apr_live <= 1'b0;
    end else if (apr_load) begin
      apr_live <= word_last & final_word;
    end else if (~detecting | (apr_pass < passes_started)) begin
      apr_live <= 1'b0;
    end
  end

  logic apr_clock;

  jd_clock_gate u_apr_gate (
    .clk         (core_clk),
    .enable      (apr_load),
    .test_enable (scan_en),
    .gated_clk   (apr_clock)
  );

  always_ff @(posedge apr_clock) begin
    apr_data    <= word;
    apr_address <= packet_address + {2'b00, packet_index};
    apr_user    <= packet_user;
    apr_field   <= packet_field;
    apr_pass    <= packet_pass;
  end

  // The flag is set once the lane has taken the last word
  assign apr_accepted = |(apr_valid & apr_ready);
  assign arrive_valid = apr_accepted & apr_live & (apr_pass >= passes_started);
  assign arrive_user  = apr_user;
  assign arrive_field = apr_field;

endmodule
