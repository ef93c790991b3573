// ============================================================================
// jd_config_parser.sv  Configuration packets, user placement, signature routing
// ============================================================================

module jd_config_parser (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  // Configuration stream
  input  logic            sig_valid,
  output logic            sig_ready,
  input  logic [63:0]     sig_data,
  input  logic            sig_last,

  // Lane signature writes
  output logic [3:0]      lane_sig_valid,
  input  logic [3:0]      lane_sig_ready,
  output logic [63:0]     lane_sig_data,
  output logic [7:0]      lane_sig_address,
  output logic            lane_sig_bank,

  // Stored configurations, one a buffer
  output logic [1:0]      stored_ready,
  output logic [1:0][7:0] stored_slot,
  output logic            stored_older,

  // Configuration chosen by the scheduler
  input  logic            config_select,
  output logic            config_valid,
  output logic            config_buffer,
  output logic [7:0]      config_slot,
  output logic [4:0]      config_users,
  output logic [1:0]      config_iterations,
  output logic [2:0]      config_groups,
  input  logic            config_take,
  input  logic            config_drop,
  input  logic            config_release,
  input  logic            config_release_buffer,

  // Users of one group, one a lane
  input  logic            pass_buffer,
  input  logic [1:0]      pass_group,
  output logic [3:0]      pass_active,
  output logic [3:0][3:0] pass_user,
  output logic [3:0][1:0] pass_sf,
  output logic [3:0][3:0] pass_shift,
  output logic [3:0][6:0] pass_sig_base,
  output logic [3:0][6:0] pass_soft_base,

  // Placement of one user
  input  logic [3:0]      lookup_user,
  output logic [1:0]      lookup_lane,
  output logic [1:0]      lookup_group,
  output logic [1:0]      lookup_sf,
  output logic [6:0]      lookup_soft_base
);

  localparam logic [7:0] KIND_CONFIG = 8'hC5;

  typedef enum logic [1:0] {
    BUFFER_FREE  = 2'd0,
    BUFFER_FILL  = 2'd1,
    BUFFER_READY = 2'd2,
    BUFFER_BUSY  = 2'd3
  } buffer_state_t;

  typedef enum logic [1:0] {
    PARSE_HEADER     = 2'd0,
    PARSE_DESCRIPTOR = 2'd1,
    PARSE_BODY       = 2'd2,
    PARSE_DROP       = 2'd3
  } parse_state_t;

  // ==========================================================================
  // Stored configurations
  // ==========================================================================
  buffer_state_t buffer_state      [2];
  buffer_state_t buffer_state_next [2];
  logic [7:0]    buffer_slot       [2];
  logic [4:0]    buffer_users      [2];
  logic [1:0]    buffer_iterations [2];
  logic [2:0]    buffer_groups     [2];
  logic          older_buffer;

  // Entry of lane l, group g, and the placement of each user
  logic [3:0]    entry_user        [2][4][4];
  logic [1:0]    entry_sf          [2][4][4];
  logic [3:0]    entry_shift       [2][4][4];
  logic [6:0]    entry_sig_base    [2][4][4];
  logic [6:0]    entry_soft_base   [2][4][4];
  logic [2:0]    lane_users        [2][4];
  logic [1:0]    user_lane         [2][16];
  logic [1:0]    user_group        [2][16];

  // ==========================================================================
  // Input word register
  // ==========================================================================
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;
  logic        word_done;
  logic        word_valid_next;
  logic        sig_ready_q;
  logic        sig_taken;

  assign sig_taken       = sig_valid & sig_ready_q;
  assign word_valid_next = (word_valid & ~word_done) | sig_taken;
  assign sig_ready       = sig_ready_q & core_rst_n;

  logic word_clock;

  jd_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (sig_taken),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word      <= sig_data;
    word_last <= sig_last;
  end

  // ==========================================================================
  // Parser state
  // ==========================================================================
  parse_state_t state;
  parse_state_t state_next;
  logic         fill_buffer;
  logic [4:0]   user;
  logic [4:0]   users;
  logic [15:0]  length;
  logic [11:0]  body_count;
  logic [2:0]   place_count [4];
  logic [7:0]   place_words [4];
  logic [6:0]   place_soft  [4];
  logic [1:0]   user_lane_q;
  logic [2:0]   correlations_left;
  logic [7:0]   block_left;
  logic [6:0]   address;
  logic         bank;

  // Header fields
  logic [7:0]  header_kind;
  logic [7:0]  header_slot;
  logic [7:0]  header_users;
  logic [7:0]  header_iterations;
  logic [15:0] header_length;
  logic        header_good;
  logic        free_buffer;

  assign header_kind       = word[63:56];
  assign header_slot       = word[55:48];
  assign header_users      = word[47:40];
  assign header_iterations = word[39:32];
  assign header_length     = word[31:16];
  assign header_good       = (header_kind == KIND_CONFIG) & (word[15:0] == 16'h0000)
                             & (header_users <= 8'd16)
                             & (header_iterations >= 8'd1) & (header_iterations <= 8'd3);
  assign free_buffer       = buffer_state[0] != BUFFER_FREE;

  // Descriptor and placement
  logic [1:0]  descriptor_sf;
  logic [3:0]  descriptor_shift;
  logic        descriptor_good;
  logic [7:0]  footprint;
  logic [6:0]  soft_words;
  logic [2:0]  phases;
  logic [7:0]  block_words;
  logic        lane_found;
  logic [1:0]  lane_chosen;

  assign descriptor_sf    = word[1:0];
  assign descriptor_shift = word[7:4];
  assign descriptor_good  = (descriptor_sf != 2'd3) & (word[63:8] == 56'h0) & (word[3:2] == 2'b00);

  always_comb begin
    case (descriptor_sf)
      2'd0: begin
        footprint   = 8'd80;
        soft_words  = 7'd46;
        phases      = 3'd4;
        block_words = 8'd156;
      end
      2'd1: begin
        footprint   = 8'd48;
        soft_words  = 7'd24;
        phases      = 3'd2;
        block_words = 8'd94;
      end
      default: begin
        footprint   = 8'd32;
        soft_words  = 7'd12;
        phases      = 3'd1;
        block_words = 8'd63;
      end
    endcase
  end

  // Fewest users first, lowest lane on a tie
  always_comb begin
    lane_found  = 1'b0;
    lane_chosen = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if ((place_count[lane] < 3'd4) && ({1'b0, place_words[lane]} + {1'b0, footprint} <= 9'd128)
          && (!lane_found || (place_count[lane] < place_count[lane_chosen]))) begin
        lane_found  = 1'b1;
        lane_chosen = 2'(lane);
      end
    end
  end

  // Body word routing
  logic out_busy;
  logic route;
  logic block_end;
  logic users_end;

  assign out_busy  = |(lane_sig_valid & ~lane_sig_ready);
  assign block_end = block_left == 8'd1;
  assign users_end = user + 5'd1 == users;

  // ==========================================================================
  // Word handling
  // ==========================================================================
  logic alloc;
  logic alloc_ready;
  logic complete;
  logic discard;
  logic place;

  always_comb begin
    state_next  = state;
    word_done   = 1'b0;
    alloc       = 1'b0;
    alloc_ready = 1'b0;
    complete    = 1'b0;
    discard     = 1'b0;
    place       = 1'b0;
    route       = 1'b0;
    if (word_valid) begin
      case (state)
        PARSE_HEADER: begin
          word_done = 1'b1;
          if (header_good && header_users == 8'd0 && word_last && header_length == 16'h0000) begin
            alloc_ready = 1'b1;
          end else if (header_good && header_users != 8'd0 && !word_last) begin
            alloc      = 1'b1;
            state_next = PARSE_DESCRIPTOR;
          end else if (!word_last) begin
            state_next = PARSE_DROP;
          end
        end
        PARSE_DESCRIPTOR: begin
          word_done = 1'b1;
          if (descriptor_good && lane_found && !word_last) begin
            place      = 1'b1;
            state_next = PARSE_BODY;
          end else begin
            discard    = 1'b1;
            state_next = word_last ? PARSE_HEADER : PARSE_DROP;
          end
        end
        PARSE_BODY: begin
          if (!out_busy) begin
            word_done = 1'b1;
            route     = 1'b1;
            if (block_end && users_end) begin
              if (word_last && length == {4'h0, body_count + 12'd1}) begin
                complete   = 1'b1;
                state_next = PARSE_HEADER;
              end else begin
                discard    = 1'b1;
                state_next = word_last ? PARSE_HEADER : PARSE_DROP;
              end
            end else if (word_last) begin
              discard    = 1'b1;
              state_next = PARSE_HEADER;
            end else if (block_end) begin
              state_next = PARSE_DESCRIPTOR;
            end
          end
        end
        default: begin
          word_done = 1'b1;
          if (word_last) begin
            state_next = PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Parser registers
  // ==========================================================================
  logic any_free_next;

  assign any_free_next = (buffer_state_next[0] == BUFFER_FREE) | (buffer_state_next[1] == BUFFER_FREE);

  // A header is taken only while a buffer is free
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state       <= PARSE_HEADER;
      word_valid  <= 1'b0;
      sig_ready_q <= 1'b0;
    end else begin
      state       <= state_next;
      word_valid  <= word_valid_next;
      sig_ready_q <= ~word_valid_next & ((state_next != PARSE_HEADER) | any_free_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc) begin
      fill_buffer <= free_buffer;
      user        <= 5'd0;
      users       <= header_users[4:0];
      length      <= header_length;
      body_count  <= 12'd0;
      for (int lane = 0; lane < 4; lane++) begin
        place_count[lane] <= 3'd0;
        place_words[lane] <= 8'd0;
        place_soft[lane]  <= 7'd0;
      end
    end else begin
      if (place | route) begin
        body_count <= body_count + 12'd1;
      end
      if (place) begin
        place_count[lane_chosen] <= place_count[lane_chosen] + 3'd1;
        place_words[lane_chosen] <= place_words[lane_chosen] + footprint;
        place_soft[lane_chosen]  <= place_soft[lane_chosen] + soft_words;
      end
      if (route & block_end) begin
        user <= user + 5'd1;
      end
    end
  end

  // Block position: P correlation words, then the signature pairs
  always_ff @(posedge core_clk) begin
    if (place) begin
      user_lane_q       <= lane_chosen;
      correlations_left <= phases;
      block_left        <= block_words;
      address           <= place_words[lane_chosen][6:0];
      bank              <= 1'b0;
    end else if (route) begin
      block_left <= block_left - 8'd1;
      if (correlations_left != 3'd0) begin
        correlations_left <= correlations_left - 3'd1;
        address           <= address + 7'd1;
      end else begin
        bank <= ~bank;
        if (bank) begin
          address <= address + 7'd1;
        end
      end
    end
  end

  // Lane write register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_sig_valid <= 4'h0;
    end else if (route) begin
      lane_sig_valid <= 4'b0001 << user_lane_q;
    end else begin
      lane_sig_valid <= lane_sig_valid & ~lane_sig_ready;
    end
  end

  logic route_clock;

  jd_clock_gate u_route_gate (
    .clk         (core_clk),
    .enable      (route),
    .test_enable (scan_en),
    .gated_clk   (route_clock)
  );

  always_ff @(posedge route_clock) begin
    lane_sig_data    <= word;
    lane_sig_address <= {fill_buffer, address};
    lane_sig_bank    <= bank;
  end

  // ==========================================================================
  // Stored entries
  // ==========================================================================
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      for (genvar group = 0; group < 4; group++) begin : g_group
        logic entry_clock;

        jd_clock_gate u_entry_gate (
          .clk         (core_clk),
          .enable      (place & (fill_buffer == 1'(buffer)) & (lane_chosen == 2'(lane))
                        & (place_count[lane] == 3'(group))),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
        );

        logic [3:0] user_index;
        logic [1:0] sf;
        logic [3:0] shift;
        logic [6:0] sig_base;
        logic [6:0] soft_base;

        always_ff @(posedge entry_clock) begin
          user_index <= user[3:0];
          sf         <= descriptor_sf;
          shift      <= descriptor_shift;
          sig_base   <= place_words[lane][6:0];
          soft_base  <= place_soft[lane];
        end

        assign entry_user[buffer][lane][group]      = user_index;
        assign entry_sf[buffer][lane][group]        = sf;
        assign entry_shift[buffer][lane][group]     = shift;
        assign entry_sig_base[buffer][lane][group]  = sig_base;
        assign entry_soft_base[buffer][lane][group] = soft_base;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (place) begin
      user_lane[fill_buffer][user[3:0]]  <= lane_chosen;
      user_group[fill_buffer][user[3:0]] <= place_count[lane_chosen][1:0];
    end
  end

  // Lane counts and group count on completion
  logic [2:0] groups_final;

  always_comb begin
    groups_final = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (place_count[lane] > groups_final) begin
        groups_final = place_count[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc | alloc_ready) begin
      buffer_slot[free_buffer]       <= header_slot;
      buffer_users[free_buffer]      <= header_users[4:0];
      buffer_iterations[free_buffer] <= header_iterations[1:0];
      buffer_groups[free_buffer]     <= 3'd0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_users[free_buffer][lane] <= 3'd0;
      end
    end else if (complete) begin
      buffer_groups[fill_buffer] <= groups_final;
      for (int lane = 0; lane < 4; lane++) begin
        lane_users[fill_buffer][lane] <= place_count[lane];
      end
    end
  end

  // ==========================================================================
  // Buffer states
  // ==========================================================================
  // Both buffers are open to pairing; the scheduler chooses one from its own
  // register, so the choice and the load behind it start from flops
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_stored
    assign stored_ready[buffer] = buffer_state[buffer] == BUFFER_READY;
    assign stored_slot[buffer]  = buffer_slot[buffer];
  end

  assign stored_older      = older_buffer;
  assign config_buffer     = config_select;
  assign config_valid      = stored_ready[config_select];
  assign config_slot       = buffer_slot[config_buffer];
  assign config_users      = buffer_users[config_buffer];
  assign config_iterations = buffer_iterations[config_buffer];
  assign config_groups     = buffer_groups[config_buffer];

  logic       ready_event;
  logic       ready_buffer;

  assign ready_event  = alloc_ready | complete;
  assign ready_buffer = alloc_ready ? free_buffer : fill_buffer;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      buffer_state_next[index] = buffer_state[index];
      if (alloc && free_buffer == 1'(index)) begin
        buffer_state_next[index] = BUFFER_FILL;
      end else if (ready_event && ready_buffer == 1'(index)) begin
        buffer_state_next[index] = BUFFER_READY;
      end else if (discard && fill_buffer == 1'(index)) begin
        buffer_state_next[index] = BUFFER_FREE;
      end else if ((config_take || config_drop) && config_buffer == 1'(index)) begin
        buffer_state_next[index] = config_take ? BUFFER_BUSY : BUFFER_FREE;
      end else if (config_release && config_release_buffer == 1'(index)) begin
        buffer_state_next[index] = BUFFER_FREE;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      older_buffer    <= 1'b0;
    end else begin
      buffer_state[0] <= buffer_state_next[0];
      buffer_state[1] <= buffer_state_next[1];
      if (ready_event) begin
        older_buffer <= (buffer_state[~ready_buffer] == BUFFER_READY) ? ~ready_buffer : ready_buffer;
      end
    end
  end

  // ==========================================================================
  // Lookups for the scheduler and the LLR interface
  // ==========================================================================
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pass_active[lane]    = {1'b0, pass_group} < lane_users[pass_buffer][lane];
      pass_user[lane]      = entry_user[pass_buffer][lane][pass_group];
      pass_sf[lane]        = entry_sf[pass_buffer][lane][pass_group];
      pass_shift[lane]     = entry_shift[pass_buffer][lane][pass_group];
      pass_sig_base[lane]  = entry_sig_base[pass_buffer][lane][pass_group];
      pass_soft_base[lane] = entry_soft_base[pass_buffer][lane][pass_group];
    end
  end

  assign lookup_lane      = user_lane[pass_buffer][lookup_user];
  assign lookup_group     = user_group[pass_buffer][lookup_user];
  assign lookup_sf        = entry_sf[pass_buffer][lookup_lane][lookup_group];
  assign lookup_soft_base = entry_soft_base[pass_buffer][lookup_lane][lookup_group];

endmodule
