// ============================================================================
// jd_scheduler.sv  Slot pairing, pass sequencing and lane commands
// ============================================================================

module jd_scheduler (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  // Oldest complete slot
  input  logic            slot_valid,
  input  logic            slot_half,
  input  logic [7:0]      slot_number,
  output logic            slot_take,
  output logic            slot_drop,
  output logic            slot_release,
  output logic            slot_release_half,

  // Stored configurations, one a buffer
  input  logic [1:0]      stored_ready,
  input  logic [1:0][7:0] stored_slot,
  input  logic            stored_older,

  // Configuration chosen for pairing
  output logic            config_select,
  input  logic            config_valid,
  input  logic            config_buffer,
  input  logic [7:0]      config_slot,
  input  logic [4:0]      config_users,
  input  logic [1:0]      config_iterations,
  input  logic [2:0]      config_groups,
  output logic            config_take,
  output logic            config_drop,
  output logic            config_release,
  output logic            config_release_buffer,

  // Users of the current group
  output logic            pass_buffer,
  output logic [1:0]      pass_group,
  input  logic [3:0]      pass_active,
  input  logic [3:0][3:0] pass_user,
  input  logic [3:0][1:0] pass_sf,
  input  logic [3:0][3:0] pass_shift,
  input  logic [3:0][6:0] pass_sig_base,
  input  logic [3:0][6:0] pass_soft_base,

  // Residual controller and fork
  output logic            pass_start,
  output logic            pass_field,
  output logic            pass_half,
  input  logic            pass_written,
  output logic [3:0]      lane_active,

  // Lane commands
  output logic [3:0]      job_valid,
  input  logic [3:0]      job_ready,
  output logic [3:0]      job_active,
  output logic            job_buffer,
  output logic [3:0][6:0] job_sig_base,
  output logic [3:0][6:0] job_soft_base,
  output logic [3:0][1:0] job_sf,
  output logic [3:0][3:0] job_shift,
  output logic            job_field,
  output logic            job_first,
  output logic [3:0]      job_zero_apriori,
  input  logic [3:0]      job_done,

  // A priori arrivals
  input  logic            arrive_valid,
  input  logic [3:0]      arrive_user,
  input  logic            arrive_field,
  input  logic            clear_valid,
  input  logic [3:0]      clear_user,
  input  logic            clear_field,

  // Slot in detection
  output logic            detecting,
  output logic [7:0]      detect_slot,
  output logic [4:0]      detect_users,
  output logic [1:0]      detect_iterations,
  output logic [2:0]      detect_groups,
  output logic [4:0]      passes_started,
  output logic [4:0]      passes_finished,

  // Extrinsic packet record of the pass
  output logic            record_load,
  output logic [1:0]      record_iteration,
  output logic [3:0][3:0] record_user,
  output logic [3:0]      record_missing
);

  // A pass waits this long for missing a priori packets
  localparam int WAIT_LIMIT = 16384;

  // ==========================================================================
  // Slot pairing
  // ==========================================================================
  // Slots arrive in number order, so a configuration older by modulo-256
  // order than the oldest complete slot (the difference, taken mod 256, lies
  // in 1 to 127) has lost its slot. A slot has lost its configuration when
  // both buffers hold configurations newer than it, since the parser takes
  // no further header until one of them is freed.
  logic [1:0] stored_match;
  logic [1:0] stored_stale;
  logic       select_next;
  logic       unpaired;
  logic       both;
  logic       match;
  logic       config_older;
  logic       start_slot;

  function automatic logic slot_older(input logic [7:0] newer, input logic [7:0] older);
    slot_older = (8'(newer - older) >= 8'd1) & (8'(newer - older) <= 8'd127);
  endfunction

  // Of two flagged buffers the one stored first, else the flagged one
  function automatic logic pick(input logic [1:0] flags, input logic first);
    pick = (flags == 2'b11) ? first : flags[1];
  endfunction

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_stored
    assign stored_match[buffer] = stored_ready[buffer] & (stored_slot[buffer] == slot_number);
    assign stored_stale[buffer] = stored_ready[buffer] & slot_older(slot_number, stored_slot[buffer]);
  end

  // The choice is registered: a stale configuration first, then one of the
  // slot's number, then the one stored first. Every decision below checks
  // the chosen configuration again, so a choice a cycle old only delays it.
  assign select_next = |stored_stale ? pick(stored_stale, stored_older)
                     : |stored_match ? pick(stored_match, stored_older)
                     : pick(stored_ready, stored_older);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_select <= 1'b0;
    end else begin
      config_select <= select_next;
    end
  end

  assign unpaired     = slot_valid & (&stored_ready) & ~(|stored_match) & ~(|stored_stale);
  assign both         = slot_valid & config_valid;
  assign match        = slot_number == config_slot;
  assign config_older = slot_older(slot_number, config_slot);
  assign start_slot   = both & match & (config_users != 5'd0) & ~detecting;

  // A slot without users is complete as soon as it is paired
  assign slot_take   = start_slot;
  assign config_take = start_slot;
  assign slot_drop   = (both & match & (config_users == 5'd0)) | unpaired;
  assign config_drop = both & (match ? (config_users == 5'd0) : config_older);

  // ==========================================================================
  // Pass sequence
  // ==========================================================================
  logic        running;
  logic [1:0]  iteration;
  logic [1:0]  group;
  logic        field;
  logic [14:0] wait_count;
  logic        wait_over;
  logic [3:0]  job_ready_q;
  logic [3:0]  done_seen;
  logic        start_q;
  logic        apriori_in;
  logic        lanes_ready;
  logic        start;
  logic        finish;
  logic        last_pass;
  logic [15:0] arrived [2];
  logic [3:0]  missing;

  assign pass_buffer = job_buffer;
  assign pass_group  = group;
  assign wait_over   = wait_count == 15'(WAIT_LIMIT);

  always_comb begin
    apriori_in = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      missing[lane] = (iteration != 2'd1) & pass_active[lane] & ~arrived[field][pass_user[lane]];
      if (missing[lane]) begin
        apriori_in = 1'b0;
      end
    end
  end

  // The wait for a priori packets counts only once the lanes are ready
  assign lanes_ready = detecting & ~running & (&job_ready_q) & ~(|job_valid);
  assign start       = lanes_ready & (apriori_in | wait_over);
  assign finish      = running & ~start_q & ~(|job_valid) & (&done_seen) & pass_written;
  assign last_pass   = field & (group == 2'(detect_groups - 3'd1)) & (iteration == detect_iterations);

  assign slot_release          = finish & last_pass;
  assign slot_release_half     = pass_half;
  assign config_release        = finish & last_pass;
  assign config_release_buffer = job_buffer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      detecting       <= 1'b0;
      running         <= 1'b0;
      iteration       <= 2'd1;
      group           <= 2'd0;
      field           <= 1'b0;
      passes_started  <= 5'd0;
      passes_finished <= 5'd0;
      wait_count      <= 15'd0;
    end else if (start_slot) begin
      detecting       <= 1'b1;
      running         <= 1'b0;
      iteration       <= 2'd1;
      group           <= 2'd0;
      field           <= 1'b0;
      passes_started  <= 5'd0;
      passes_finished <= 5'd0;
      wait_count      <= 15'd0;
    end else if (start) begin
      running        <= 1'b1;
      passes_started <= passes_started + 5'd1;
    end else if (finish) begin
      running         <= 1'b0;
      passes_finished <= passes_finished + 5'd1;
      wait_count      <= 15'd0;
      field           <= ~field;
      if (last_pass) begin
        detecting <= 1'b0;
      end else if (field) begin
        if (group == 2'(detect_groups - 3'd1)) begin
          group     <= 2'd0;
          iteration <= iteration + 2'd1;
        end else begin
          group <= group + 2'd1;
        end
      end
    end else if (lanes_ready & ~wait_over & (iteration != 2'd1)) begin
      wait_count <= wait_count + 15'd1;
    end
  end

  // Slot in detection
  logic slot_clock;

  jd_clock_gate u_slot_gate (
    .clk         (core_clk),
    .enable      (start_slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    detect_slot       <= slot_number;
    detect_users      <= config_users;
    detect_iterations <= config_iterations;
    detect_groups     <= config_groups;
    job_buffer        <= config_buffer;
    pass_half         <= slot_half;
  end

  // ==========================================================================
  // A priori arrival flags, one a user and field
  // ==========================================================================
  for (genvar index = 0; index < 2; index++) begin : g_arrived
    for (genvar user = 0; user < 16; user++) begin : g_user
      logic used;

      always_comb begin
        used = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          if (pass_active[lane] && pass_user[lane] == 4'(user)) begin
            used = 1'b1;
          end
        end
      end

      // A pass of iteration 2 or 3 consumes the flag, and a new header clears
      // it until its last word. An iteration-1 pass reads no a priori LLRs and
      // leaves the flag for the iteration-2 pass.
      always_ff @(posedge core_clk) begin
        if (!core_rst_n | start_slot) begin
          arrived[index][user] <= 1'b0;
        end else if (start & used & (field == 1'(index)) & (iteration != 2'd1)) begin
          arrived[index][user] <= 1'b0;
        end else if (clear_valid & (clear_user == 4'(user)) & (clear_field == 1'(index))) begin
          arrived[index][user] <= 1'b0;
        end else if (arrive_valid & (arrive_user == 4'(user)) & (arrive_field == 1'(index))) begin
          arrived[index][user] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Lane commands
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_valid   <= 4'h0;
      job_ready_q <= 4'h0;
      lane_active <= 4'h0;
      done_seen   <= 4'h0;
      start_q     <= 1'b0;
    end else begin
      job_ready_q <= job_ready;
      start_q     <= start;
      if (start) begin
        job_valid   <= 4'hF;
        done_seen   <= 4'h0;
        lane_active <= pass_active;
      end else begin
        job_valid <= job_valid & ~job_ready;
        done_seen <= done_seen | job_done;
      end
    end
  end

  logic job_clock;

  jd_clock_gate u_job_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    job_active       <= pass_active;
    job_sig_base     <= pass_sig_base;
    job_soft_base    <= pass_soft_base;
    job_sf           <= pass_sf;
    job_shift        <= pass_shift;
    job_field        <= field;
    job_first        <= iteration == 2'd1;
    job_zero_apriori <= missing;
    pass_field       <= field;
    record_iteration <= iteration;
    record_user      <= pass_user;
    record_missing   <= missing;
  end

  assign pass_start  = start_q;
  assign record_load = start_q;

endmodule
