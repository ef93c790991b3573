// ============================================================================
// jd_decoder_standin.sv  Turbo decoder stand-in with a priori faults
// ============================================================================

`timescale 1ns/1ps

module jd_decoder_standin (
  input  logic        core_clk,
  input  logic        clear,
  input  logic        resume,
  input  logic [31:0] latency,
  input  logic [31:0] seed,
  input  logic [31:0] hold_after,
  input  logic        observe_valid,
  input  logic [63:0] observe_data,
  input  logic        observe_last,
  output logic        llr_in_valid,
  input  logic        llr_in_ready,
  output logic [63:0] llr_in_data,
  output logic        llr_in_last,
  output logic        idle,
  output logic        hold,
  output int          errors
);

  localparam int USERS        = 16;
  localparam int PACKET_WORDS = 32;
  localparam int QUEUE_WORDS  = 8192;
  localparam int FAULTS       = 1024;

  // The late half of a split packet arrives well after the a priori wait
  // limit of 16,384 cycles has started its pass, yet soon enough that the
  // packets queued behind it meet their own passes in time.
  localparam int LATE_DELAY = 24_000;

  localparam logic [7:0] KIND_EXTRINSIC = 8'hE5;
  localparam logic [7:0] KIND_APRIORI   = 8'hA5;
  localparam logic [7:0] KIND_WRONG     = 8'h5A;

  localparam logic [63:0] STRAY_WORD = 64'h0;

  // ==========================================================================
  // Fault list
  // ==========================================================================
  logic [79:0] fault_entries [0:FAULTS-1];
  logic        fault_used    [0:FAULTS-1];
  int          fault_count = 0;

  initial begin
    string cases_root;
    string run_name;

    errors = 0;
    for (int index = 0; index < FAULTS; index++) begin
      fault_entries[index] = {4'hE, 76'h0};
      fault_used[index]    = 1'b0;
    end
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases/top";
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    $readmemh({cases_root, "/", run_name, "/faults.hex"}, fault_entries);

    while (fault_count < FAULTS && fault_entries[fault_count][79:76] == 4'h0)
      fault_count++;
    if (fault_count == FAULTS || fault_entries[fault_count][79:76] != 4'hF) begin
      $display("BENCH FAIL: faults.hex of run %s is missing or has no end entry", run_name);
      errors = 1;
    end
  end

  // A fault applies to every slot, or with bit 72 set to the slot in 71:64
  function automatic int fault_code(input int user, input int field, input int iteration,
                                    input logic [7:0] slot);
    fault_code = 0;
    for (int index = 0; index < fault_count; index++) begin
      if (fault_code == 0 && fault_entries[index][39:32] != 8'd11
          && (!fault_entries[index][72] || fault_entries[index][71:64] == slot)
          && fault_entries[index][23:16] == user[7:0]
          && fault_entries[index][15:8]  == field[7:0]
          && fault_entries[index][7:0]   == iteration[7:0])
        fault_code = int'(fault_entries[index][39:32]);
    end
  endfunction

  // ==========================================================================
  // Received extrinsic packets
  // ==========================================================================
  logic        stored_valid     [0:USERS-1][0:1];
  logic [7:0]  stored_slot      [0:USERS-1][0:1];
  logic [7:0]  stored_iteration [0:USERS-1][0:1];
  logic [7:0]  stored_words     [0:USERS-1][0:1];
  logic [63:0] stored_data      [0:USERS-1][0:1][0:PACKET_WORDS-1];

  logic        receive_in_packet = 1'b0;
  logic [63:0] receive_header    = 64'h0;
  int          receive_count     = 0;
  logic [63:0] receive_data [0:PACKET_WORDS-1];

  // ==========================================================================
  // Output queue
  // ==========================================================================
  logic [63:0] queue_data    [0:QUEUE_WORDS-1];
  logic        queue_last    [0:QUEUE_WORDS-1];
  int unsigned queue_release [0:QUEUE_WORDS-1];
  int unsigned queue_head = 0;
  int unsigned queue_tail = 0;
  int unsigned cycle      = 0;
  int unsigned gap        = 0;
  logic [31:0] random_state = 32'h1;

  assign idle = (queue_head == queue_tail) && !receive_in_packet;

  // ==========================================================================
  // Coupled sink
  // ==========================================================================
  // With hold_after set, llr_out_ready is held low while an llr_in_ word has
  // waited more than hold_after cycles. Any sink may do so, so llr_in_ready
  // must never wait for a transfer on llr_out_.
  int unsigned waited = 0;

  assign hold = hold_after != 32'hFFFF_FFFF && llr_in_valid && !llr_in_ready && waited >= hold_after;

  always @(posedge core_clk) begin
    if (clear || !llr_in_valid || llr_in_ready)
      waited <= 0;
    else
      waited <= waited + 1;
  end

  initial begin
    llr_in_valid = 1'b0;
    llr_in_data  = 64'h0;
    llr_in_last  = 1'b0;
    for (int user = 0; user < USERS; user++) begin
      for (int field = 0; field < 2; field++) begin
        stored_valid[user][field] = 1'b0;
        stored_words[user][field] = 8'd0;
      end
    end
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    next_random = value;
  endfunction

  // Each LLR halved, floor
  function automatic logic [63:0] apriori_word(input logic [63:0] extrinsic);
    for (int lane = 0; lane < 8; lane++)
      apriori_word[8*lane +: 8] = {extrinsic[8*lane+7], extrinsic[8*lane+1 +: 7]};
  endfunction

  task automatic push_word(input logic [63:0] data, input logic last, input int unsigned release_cycle);
    if (queue_tail - queue_head >= QUEUE_WORDS) begin
      $display("BENCH FAIL: decoder stand-in queue overflow");
      errors = errors + 1;
    end
    else begin
      queue_data[queue_tail % QUEUE_WORDS]    = data;
      queue_last[queue_tail % QUEUE_WORDS]    = last;
      queue_release[queue_tail % QUEUE_WORDS] = release_cycle;
      queue_tail = queue_tail + 1;
    end
  endtask

  // Length offset: -1 one word short, +1 one word long. Words from late_from on
  // are held back by LATE_DELAY.
  task automatic push_packet(input logic [63:0] header, input int user, input int field,
                             input int length_offset, input int unsigned release_cycle,
                             input int late_from = PACKET_WORDS);
    int          words;
    int          count;
    int unsigned word_release;
    words = int'(stored_words[user][field]);
    count = words + length_offset;
    push_word(header, count == 0, release_cycle);
    for (int index = 0; index < count; index++) begin
      word_release = index >= late_from ? release_cycle + LATE_DELAY : release_cycle;
      if (index < words)
        push_word(apriori_word(stored_data[user][field][index]), index == count - 1, word_release);
      else
        push_word(64'h0, index == count - 1, word_release);
    end
  endtask

  // A priori packet of the user and field with the LLRs of the given
  // extrinsic packet halved, each complemented when invert is set
  task automatic push_from(input logic [63:0] header, input int user, input int source_field,
                           input logic invert, input int unsigned release_cycle);
    int          words;
    logic [63:0] data;
    words = int'(stored_words[user][source_field]);
    push_word(header, words == 0, release_cycle);
    for (int index = 0; index < words; index++) begin
      data = apriori_word(stored_data[user][source_field][index]);
      push_word(invert ? ~data : data, index == words - 1, release_cycle);
    end
  endtask

  // Field 0 of the given iteration, zero LLRs and one word short, so that it
  // is dropped once taken
  task automatic push_early(input int user, input logic [7:0] slot, input logic [7:0] iteration,
                            input int unsigned release_cycle);
    int words;
    words = int'(stored_words[user][0]);
    push_word({KIND_APRIORI, slot, user[7:0], 8'd0, iteration, stored_words[user][0], 16'h0},
              words == 1, release_cycle);
    for (int index = 0; index < words - 1; index++)
      push_word(64'h0, index == words - 2, release_cycle);
  endtask

  task automatic send_apriori(input int user, input logic [7:0] slot, input logic [7:0] iteration);
    int unsigned release_cycle;
    logic [63:0] header;
    logic [63:0] wrong_kind;
    logic [63:0] wrong_slot;
    int          code;

    release_cycle = cycle + latency;

    // Code 9 sent both fields' packets when field 0's extrinsic packet came
    if (fault_code(user, 1, int'(iteration), slot) == 9)
      return;

    for (int field = 0; field < 2; field++) begin
      header     = {KIND_APRIORI, slot, user[7:0], field[7:0], iteration, stored_words[user][field], 16'h0};
      wrong_kind = {KIND_WRONG, header[55:0]};
      wrong_slot = {header[63:56], slot + 8'd1, header[47:0]};
      code       = fault_code(user, field, int'(iteration), slot);
      case (code)
        1: push_packet(header, user, field, -1, release_cycle);
        2: begin
          push_packet(header, user, field, -1, release_cycle);
          push_packet(header, user, field, 0, release_cycle);
        end
        3: begin
          push_packet(wrong_kind, user, field, 0, release_cycle);
          push_packet(header, user, field, 0, release_cycle);
        end
        4: begin
          push_packet(header, user, field, 0, release_cycle);
          push_packet(header, user, field, 0, release_cycle);
        end
        5: begin
          push_packet(wrong_slot, user, field, 0, release_cycle);
          push_packet(header, user, field, 0, release_cycle);
        end
        6: begin
          push_packet(header, user, field, 1, release_cycle);
          push_packet(header, user, field, 0, release_cycle);
        end
        7: push_packet(header, user, field, 0, release_cycle, int'(stored_words[user][field]) / 2);

        // The early copy meets the field 0 pass of this iteration still running
        8: begin
          push_packet(header, user, field, 0, release_cycle);
          if (iteration < 8'd3)
            push_early(user, slot, iteration + 8'd1, release_cycle);
        end

        // Sent early with the packets of the iteration before, never again
        10: ;
        default: push_packet(header, user, field, 0, release_cycle);
      endcase
    end

    // Code 10: field 1's packet for the next iteration follows at once, with
    // the LLRs of this one complemented, before this iteration's field 1 pass
    if (iteration < 8'd3 && fault_code(user, 1, int'(iteration) + 1, slot) == 10)
      push_from({KIND_APRIORI, slot, user[7:0], 8'd1, iteration + 8'd1, stored_words[user][1], 16'h0},
                user, 1, 1'b1, release_cycle);
  endtask

  // Code 9: the packets for the next iteration of fields 1 and 0, in that
  // order, both with field 0's LLRs, as soon as field 0's extrinsic packet
  // has come, before the field 1 pass of its iteration has begun
  task automatic send_early_pair(input int user, input logic [7:0] slot, input logic [7:0] iteration);
    for (int field = 1; field >= 0; field--)
      push_from({KIND_APRIORI, slot, user[7:0], field[7:0], iteration, stored_words[user][0], 16'h0},
                user, 0, 1'b0, cycle);
  endtask

  // Code 11: after a core reset, a packet for the slot named by the fault,
  // which the reset has ended, released the cycles in 63:40 after the reset.
  // Nothing is sent before the user's field 0 packet has come.
  task automatic send_stale();
    int          user;
    logic [63:0] header;
    for (int index = 0; index < fault_count; index++) begin
      if (fault_entries[index][39:32] == 8'd11) begin
        user = int'(fault_entries[index][23:16]);
        if (stored_words[user][0] != 8'd0) begin
          header = {KIND_APRIORI, fault_entries[index][71:64], fault_entries[index][23:16],
                    fault_entries[index][15:8], fault_entries[index][7:0], stored_words[user][0], 16'h0};
          push_from(header, user, 0, 1'b0, cycle + fault_entries[index][63:40]);
        end
      end
    end
  endtask

  task automatic store_packet();
    int          user;
    int          field;
    logic [7:0]  slot;
    logic [7:0]  iteration;

    user      = int'(receive_header[47:40]);
    field     = int'(receive_header[39:32]);
    slot      = receive_header[55:48];
    iteration = receive_header[31:24];
    if (receive_header[63:56] != KIND_EXTRINSIC || user >= USERS || field > 1)
      return;

    stored_valid[user][field]     = 1'b1;
    stored_slot[user][field]      = slot;
    stored_iteration[user][field] = iteration;
    stored_words[user][field]     = receive_count > PACKET_WORDS ? 8'(PACKET_WORDS) : 8'(receive_count);
    for (int index = 0; index < PACKET_WORDS; index++)
      stored_data[user][field][index] = receive_data[index];

    if (field == 0 && iteration < 8'd3 && fault_code(user, 1, int'(iteration) + 1, slot) == 9)
      send_early_pair(user, slot, iteration + 8'd1);

    if (stored_valid[user][1-field]
        && stored_slot[user][1-field] == slot
        && stored_iteration[user][1-field] == iteration) begin
      if (iteration < 8'd3)
        send_apriori(user, slot, iteration + 8'd1);
      stored_valid[user][0] = 1'b0;
      stored_valid[user][1] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Observe llr_out_ and send llr_in_
  // ==========================================================================
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (clear) begin
      receive_in_packet = 1'b0;
      receive_count     = 0;
      queue_head        = 0;
      queue_tail        = 0;
      gap               = 0;
      random_state      = seed == 32'h0 ? 32'h1 : seed ^ 32'h5bd1_e995;
      for (int user = 0; user < USERS; user++) begin
        stored_valid[user][0] = 1'b0;
        stored_valid[user][1] = 1'b0;
      end

      // A one-word packet of no kind meets the parser as the reset ends
      if (resume) begin
        push_word(STRAY_WORD, 1'b1, 0);
        send_stale();
        llr_in_valid <= 1'b1;
        llr_in_data  <= STRAY_WORD;
        llr_in_last  <= 1'b1;
      end
      else
        llr_in_valid <= 1'b0;
    end
    else begin

      // Extrinsic packets
      if (observe_valid) begin
        if (!receive_in_packet) begin
          receive_header = observe_data;
          receive_count  = 0;
        end
        else begin
          if (receive_count < PACKET_WORDS)
            receive_data[receive_count] = observe_data;
          receive_count = receive_count + 1;
        end
        receive_in_packet = !observe_last;
        if (observe_last)
          store_packet();
      end

      // A priori words
      if (llr_in_valid && llr_in_ready) begin
        queue_head = queue_head + 1;
        if (seed != 32'h0) begin
          random_state = next_random(random_state);
          gap = random_state[1:0] == 2'd0 ? int'(random_state[4:2]) : 0;
        end
      end
      if (!(llr_in_valid && !llr_in_ready)) begin
        if (gap != 0) begin
          gap = gap - 1;
          llr_in_valid <= 1'b0;
        end
        else if (queue_head != queue_tail
                 && int'(cycle - queue_release[queue_head % QUEUE_WORDS]) >= 0) begin
          llr_in_valid <= 1'b1;
          llr_in_data  <= queue_data[queue_head % QUEUE_WORDS];
          llr_in_last  <= queue_last[queue_head % QUEUE_WORDS];
        end
        else
          llr_in_valid <= 1'b0;
      end
    end
  end

endmodule
