// ============================================================================
// jd_top_tb.sv  Testbench of the joint detector top level
// ============================================================================

`timescale 1ns/1ps

module jd_top_tb;

  localparam int ENTRIES           = 1 << 17;
  localparam int SLOTS             = 1024;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FE_RESET_CYCLES   = 20;
  localparam int READY_SETTLE      = 4;
  localparam int OUTPUT_SETTLE     = 8;
  localparam int READY_RELEASE     = 4;
  localparam int CHIP_RELEASE      = 15;
  localparam int APRIORI_WAIT      = 16_384;
  localparam int FAILURE_LIMIT     = 8;
  localparam int DEADLINES         = 2;
  localparam int PARAMS            = 12 + 3 * DEADLINES;

  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk = 1'b0;
  logic fe_clk   = 1'b0;
  real  core_half_ns = 0.55555;
  real  fe_half_ns   = 1.01725;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    forever
      #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    forever
      #(fe_half_ns) fe_clk = ~fe_clk;
  end

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic         core_rst_n    = 1'b0;
  logic         fe_rst_n      = 1'b0;
  logic         chip_tvalid   = 1'b0;
  logic         chip_tready;
  logic [127:0] chip_tdata    = '0;
  logic         chip_tlast    = 1'b0;
  logic [8:0]   chip_tuser    = '0;
  logic         sig_valid     = 1'b0;
  logic         sig_ready;
  logic [63:0]  sig_data      = '0;
  logic         sig_last      = 1'b0;
  logic         llr_out_valid;
  logic         llr_out_ready = 1'b0;
  logic [63:0]  llr_out_data;
  logic         llr_out_last;
  logic         llr_in_valid;
  logic         llr_in_ready;
  logic [63:0]  llr_in_data;
  logic         llr_in_last;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [11:0]  scan_in       = '0;
  logic [11:0]  scan_out;

  jd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .chip_tvalid   (chip_tvalid),
    .chip_tready   (chip_tready),
    .chip_tdata    (chip_tdata),
    .chip_tlast    (chip_tlast),
    .chip_tuser    (chip_tuser),
    .sig_valid     (sig_valid),
    .sig_ready     (sig_ready),
    .sig_data      (sig_data),
    .sig_last      (sig_last),
    .llr_out_valid (llr_out_valid),
    .llr_out_ready (llr_out_ready),
    .llr_out_data  (llr_out_data),
    .llr_out_last  (llr_out_last),
    .llr_in_valid  (llr_in_valid),
    .llr_in_ready  (llr_in_ready),
    .llr_in_data   (llr_in_data),
    .llr_in_last   (llr_in_last),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  string        run_name;
  string        case_path;
  logic [31:0]  params           [0:PARAMS];
  logic [143:0] chip_entries     [0:ENTRIES-1];
  logic [79:0]  sig_entries      [0:ENTRIES-1];
  logic [79:0]  expected_entries [0:ENTRIES-1];

  logic [31:0] decoder_latency  = 32'd0;
  logic [31:0] fe_reset_after   = NONE;
  logic [31:0] core_reset_after = NONE;
  logic [31:0] random_seed      = 32'd0;
  logic [31:0] stall_after      = NONE;
  logic [31:0] stall_length     = 32'd0;
  logic [31:0] figure_kind      = 32'd0;
  logic [31:0] figure_passes    = 32'd1;
  logic [31:0] figure_first     = 32'd0;
  logic [31:0] figure_slots     = 32'd0;
  logic [31:0] quiet_limit      = 32'd4000;
  logic [31:0] hold_after       = NONE;
  logic [31:0] deadline_after   [DEADLINES];
  logic [31:0] deadline_packets [DEADLINES];
  logic [31:0] deadline_cycles  [DEADLINES];
  int unsigned max_cycles       = 4_000_000;
  int unsigned stall_limit      = 60_000;

  int failures = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    failures = failures + 1;
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: run %s stopped after %0d failures", run_name, failures);
      $finish;
    end
  endtask

  // Entry count before the end entry, -1 when the file is missing or unterminated
  function automatic int entry_count(input string name);
    entry_count = -1;
    for (int index = 0; index < ENTRIES; index++) begin
      logic [3:0] kind;
      case (name)
        "chip":  kind = chip_entries[index][143:140];
        "sig":   kind = sig_entries[index][79:76];
        default: kind = expected_entries[index][79:76];
      endcase
      if (kind == 4'hE)
        return -1;
      if (kind == 4'hF)
        return index;
    end
  endfunction

  initial begin
    int chip_count;
    int sig_count;
    int expected_count;

    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    if (!$value$plusargs("cases=%s", case_path))
      case_path = "tests/cases/top";
    case_path = {case_path, "/", run_name, "/"};

    // Sentinel kind E marks entries that no file wrote
    for (int index = 0; index < ENTRIES; index++) begin
      chip_entries[index]     = {4'hE, 140'h0};
      sig_entries[index]      = {4'hE, 76'h0};
      expected_entries[index] = {4'hE, 76'h0};
    end
    for (int index = 0; index <= PARAMS; index++)
      params[index] = {4'hE, 28'h0};
    $readmemh({case_path, "chip.hex"}, chip_entries);
    $readmemh({case_path, "sig.hex"}, sig_entries);
    $readmemh({case_path, "llr_out.hex"}, expected_entries);
    $readmemh({case_path, "params.hex"}, params);

    chip_count     = entry_count("chip");
    sig_count      = entry_count("sig");
    expected_count = entry_count("expected");
    if (chip_count < 0 || sig_count < 0 || expected_count < 0 || params[PARAMS] != 32'hF000_0000) begin
      $display("BENCH FAIL: case files of run %s in %s are missing or unterminated", run_name, case_path);
      $finish;
    end

    decoder_latency  = params[0];
    fe_reset_after   = params[1];
    core_reset_after = params[2];
    random_seed      = params[3];
    stall_after      = params[4];
    stall_length     = params[5];
    figure_kind      = params[6];
    figure_passes    = params[7];
    figure_first     = params[8];
    figure_slots     = params[9];
    quiet_limit      = params[10];
    hold_after       = params[11];
    for (int index = 0; index < DEADLINES; index++) begin
      deadline_after[index]   = params[12 + 3 * index];
      deadline_packets[index] = params[13 + 3 * index];
      deadline_cycles[index]  = params[14 + 3 * index];
    end
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    stall_limit = 2 * APRIORI_WAIT + 8000 + decoder_latency;

    $display("run %s: %0d chip entries, %0d sig entries, %0d expected entries, seed %0d",
             run_name, chip_count, sig_count, expected_count, random_seed);
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    next_random = value;
  endfunction

  // ==========================================================================
  // Core reset, llr_out_ sink and expected stream
  // ==========================================================================
  int unsigned core_cycle          = 0;
  int unsigned last_progress_cycle = 0;
  int          core_reset_cycles   = CORE_RESET_CYCLES;
  int          segment             = 0;
  int          expected_index      = 0;
  int          segment_words       = 0;
  int          word_count          = 0;
  int          packet_count        = 0;
  int          stall_remaining     = 0;
  logic        header_next         = 1'b1;
  logic [31:0] sink_random         = 32'h1;

  int unsigned slot_start_cycle [0:SLOTS-1];
  int unsigned slot_last_cycle  [0:SLOTS-1];
  int          slot_count   = 0;
  logic [7:0]  current_slot = 8'h0;

  // The packets after packet deadline_after (0 for the start of the run) up
  // to packet deadline_packets end within deadline_cycles core cycles. A
  // deadline whose deadline_packets is NONE is unused.
  logic        deadline_open  [DEADLINES] = '{default: 1'b0};
  logic        deadline_met   [DEADLINES] = '{default: 1'b0};
  int unsigned deadline_cycle [DEADLINES] = '{default: 0};

  always @(posedge core_clk) begin : llr_out_sink
    logic [79:0] expected;
    logic        reset_trigger;
    int          reset_next;

    core_cycle    = core_cycle + 1;
    reset_trigger = 1'b0;

    // Transfer check
    if (core_rst_n && llr_out_valid && llr_out_ready) begin
      last_progress_cycle = core_cycle;
      expected = expected_entries[expected_index];
      if (expected[79:76] != 4'h0)
        fail($sformatf("extra llr_out_ word %h last %b after %0d words of segment %0d",
                       llr_out_data, llr_out_last, segment_words, segment));
      else begin
        if ({llr_out_last, llr_out_data} != expected[64:0])
          fail($sformatf("llr_out_ word %0d of segment %0d (packet %0d): got %h last %b, expected %h last %b",
                         segment_words, segment, packet_count, llr_out_data, llr_out_last,
                         expected[63:0], expected[64]));
        expected_index = expected_index + 1;
      end
      segment_words = segment_words + 1;
      word_count    = word_count + 1;

      // Slot boundaries for the figure
      if (header_next && (slot_count == 0 || llr_out_data[55:48] != current_slot)) begin
        if (slot_count < SLOTS) begin
          slot_start_cycle[slot_count] = core_cycle;
          slot_count = slot_count + 1;
        end
        current_slot = llr_out_data[55:48];
      end
      if (slot_count > 0)
        slot_last_cycle[slot_count-1] = core_cycle;
      header_next = llr_out_last;

      if (llr_out_last) begin
        packet_count = packet_count + 1;
        if (packet_count == int'(core_reset_after))
          reset_trigger = 1'b1;
        if (packet_count == int'(stall_after))
          stall_remaining = int'(stall_length);
        for (int index = 0; index < DEADLINES; index++) begin
          if (packet_count == int'(deadline_after[index]) && deadline_packets[index] != NONE) begin
            deadline_open[index]  = 1'b1;
            deadline_cycle[index] = core_cycle + deadline_cycles[index];
          end
          if (packet_count == int'(deadline_packets[index]) && deadline_open[index]) begin
            deadline_met[index] = 1'b1;
            $display("packet %0d ended at cycle %0d, %0d cycles after packet %0d, deadline %0d cycles",
                     packet_count, core_cycle, core_cycle + deadline_cycles[index] - deadline_cycle[index],
                     deadline_after[index], deadline_cycles[index]);
            if (core_cycle > deadline_cycle[index])
              fail($sformatf("packet %0d ended at cycle %0d, after the deadline at cycle %0d",
                             packet_count, core_cycle, deadline_cycle[index]));
          end
        end
      end
    end

    // Core reset: the rest of the segment is dropped
    reset_next = core_reset_cycles == 0 ? 0 : core_reset_cycles - 1;
    if (reset_trigger) begin
      reset_next = CORE_RESET_CYCLES;
      while (expected_entries[expected_index][79:76] == 4'h0)
        expected_index = expected_index + 1;
      if (expected_entries[expected_index][79:76] == 4'h1)
        expected_index = expected_index + 1;
      $display("core reset after packet %0d at cycle %0d, %0d words of segment %0d matched",
               packet_count, core_cycle, segment_words, segment);
      segment_words = 0;
      header_next   = 1'b1;
      segment      <= segment + 1;
    end
    core_reset_cycles <= reset_next;
    core_rst_n        <= reset_next == 0;

    // Ready for the next cycle
    if (reset_next != 0) begin
      sink_random   = random_seed == 32'h0 ? 32'h1 : random_seed ^ 32'h2545_f491;
      llr_out_ready <= 1'b0;
    end
    else if (stall_remaining != 0) begin
      stall_remaining = stall_remaining - 1;
      llr_out_ready <= 1'b0;
    end
    else if (decoder_hold)
      llr_out_ready <= 1'b0;
    else if (random_seed != 32'h0) begin
      sink_random = next_random(sink_random);
      llr_out_ready <= sink_random[1:0] != 2'd0;
    end
    else
      llr_out_ready <= 1'b1;
  end

  // ==========================================================================
  // Configuration source
  // ==========================================================================
  int          sig_index    = 0;
  int          sig_segment  = 0;
  int unsigned sig_gap      = 0;
  logic [31:0] sig_random   = 32'h1;

  always @(posedge core_clk) begin : sig_source
    logic transferred;
    logic skipped;

    transferred = sig_valid && sig_ready;
    skipped     = 1'b0;
    if (transferred) begin
      last_progress_cycle = core_cycle;
      sig_index = sig_index + 1;
      if (random_seed != 32'h0) begin
        sig_random = next_random(sig_random);
        sig_gap    = sig_random[1:0] == 2'd0 ? int'(sig_random[4:2]) : 0;
      end
    end

    // Next segment after a core reset
    if (sig_segment != segment) begin
      while (sig_entries[sig_index][79:76] != 4'h1 && sig_entries[sig_index][79:76] != 4'hF)
        sig_index = sig_index + 1;
      if (sig_entries[sig_index][79:76] == 4'h1)
        sig_index = sig_index + 1;
      sig_segment = segment;
      sig_gap     = 0;
      skipped     = 1'b1;
    end

    if (core_reset_cycles > 1) begin
      sig_random = random_seed == 32'h0 ? 32'h1 : random_seed ^ 32'h9e37_79b9;
      sig_valid <= 1'b0;
    end
    else if (sig_valid && !transferred && !skipped) begin
    end
    else begin
      if (sig_gap != 0)
        sig_gap = sig_gap - 1;
      while (sig_gap == 0 && sig_entries[sig_index][79:76] == 4'h2) begin
        sig_gap   = sig_entries[sig_index][31:0];
        sig_index = sig_index + 1;
      end
      if (sig_gap == 0 && sig_entries[sig_index][79:76] == 4'h0) begin
        sig_valid <= 1'b1;
        sig_data  <= sig_entries[sig_index][63:0];
        sig_last  <= sig_entries[sig_index][64];
      end
      else
        sig_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Chip source and front-end reset
  // ==========================================================================
  int          chip_index        = 0;
  int          chip_segment      = 0;
  int unsigned chip_gap          = 0;
  int unsigned chip_accepted     = 0;
  int          fe_reset_cycles   = FE_RESET_CYCLES;
  logic        fe_reset_done     = 1'b0;
  logic [31:0] chip_random       = 32'h1;

  always @(posedge fe_clk) begin : chip_source
    logic transferred;
    logic skipped;

    transferred = chip_tvalid && chip_tready;
    skipped     = 1'b0;

    // Front-end reset countdown
    if (fe_reset_cycles != 0) begin
      fe_reset_cycles = fe_reset_cycles - 1;
      if (fe_reset_cycles == 0)
        fe_rst_n <= 1'b1;
    end

    if (transferred) begin
      if (chip_accepted == fe_reset_after && !fe_reset_done) begin
        $display("front-end reset after chip beat %0d", chip_accepted);
        fe_reset_done   = 1'b1;
        fe_reset_cycles = FE_RESET_CYCLES;
        fe_rst_n       <= 1'b0;
      end
      chip_accepted = chip_accepted + 1;
      chip_index    = chip_index + 1;
      if (random_seed != 32'h0) begin
        chip_random = next_random(chip_random);
        chip_gap    = chip_random[1:0] == 2'd0 ? int'(chip_random[4:2]) : 0;
      end
    end

    // Next segment after a core reset
    if (chip_segment != segment) begin
      while (chip_entries[chip_index][143:140] != 4'h1 && chip_entries[chip_index][143:140] != 4'hF)
        chip_index = chip_index + 1;
      if (chip_entries[chip_index][143:140] == 4'h1)
        chip_index = chip_index + 1;
      chip_segment = segment;
      chip_gap     = 0;
      skipped      = 1'b1;
    end

    if (!core_rst_n) begin
      chip_random  = random_seed == 32'h0 ? 32'h1 : random_seed ^ 32'h7f4a_7c15;
      chip_tvalid <= 1'b0;
    end
    else if (chip_tvalid && !transferred && !skipped) begin
    end
    else begin
      if (chip_gap != 0)
        chip_gap = chip_gap - 1;
      while (chip_gap == 0 && chip_entries[chip_index][143:140] == 4'h2) begin
        chip_gap   = chip_entries[chip_index][31:0];
        chip_index = chip_index + 1;
      end
      if (chip_gap == 0 && chip_entries[chip_index][143:140] == 4'h0) begin
        chip_tvalid <= 1'b1;
        chip_tdata  <= chip_entries[chip_index][127:0];
        chip_tlast  <= chip_entries[chip_index][137];
        chip_tuser  <= chip_entries[chip_index][136:128];
      end
      else
        chip_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Decoder stand-in on llr_in_
  // ==========================================================================
  logic decoder_idle;
  logic decoder_hold;
  int   decoder_errors;

  jd_decoder_standin u_decoder (
    .core_clk      (core_clk),
    .clear         (core_reset_cycles != 0),
    .resume        (core_reset_cycles == 1),
    .latency       (decoder_latency),
    .seed          (random_seed),
    .hold_after    (hold_after),
    .observe_valid (core_rst_n && llr_out_valid && llr_out_ready),
    .observe_data  (llr_out_data),
    .observe_last  (llr_out_last),
    .llr_in_valid  (llr_in_valid),
    .llr_in_ready  (llr_in_ready),
    .llr_in_data   (llr_in_data),
    .llr_in_last   (llr_in_last),
    .idle          (decoder_idle),
    .hold          (decoder_hold),
    .errors        (decoder_errors)
  );

  // ==========================================================================
  // Port protocol
  // ==========================================================================
  int llr_out_violations;

  jd_stream_check u_llr_out_check (
    .clock      (core_clk),
    .enable     (core_rst_n),
    .valid      (llr_out_valid),
    .ready      (llr_out_ready),
    .data       ({95'h0, llr_out_last, llr_out_data}),
    .violations (llr_out_violations)
  );

  // Readies low in reset, after the synchronizer and its two flops. The output
  // valid may pass the lane's reset register and an output register as well.
  int core_reset_edges   = 0;
  int core_release_edges = 1000;

  always @(posedge core_clk) begin : core_reset_ports
    if (!core_rst_n) begin
      core_reset_edges   = core_reset_edges + 1;
      core_release_edges = 0;
    end
    else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000)
        core_release_edges = core_release_edges + 1;
    end
    if (core_reset_edges >= READY_SETTLE || (core_rst_n && core_release_edges <= READY_RELEASE)) begin
      if (sig_ready)
        fail($sformatf("sig_ready high in or right after core reset, cycle %0d", core_cycle));
      if (llr_in_ready)
        fail($sformatf("llr_in_ready high in or right after core reset, cycle %0d", core_cycle));
    end
    if (core_reset_edges >= OUTPUT_SETTLE || (core_rst_n && core_release_edges <= READY_RELEASE)) begin
      if (llr_out_valid)
        fail($sformatf("llr_out_valid high in or right after core reset, cycle %0d", core_cycle));
    end
    if (core_rst_n && llr_in_valid && llr_in_ready)
      last_progress_cycle = core_cycle;
  end

  // The FIFO pointers settle for 15 cycles after release before chip_tready rises
  int chip_reset_edges   = 0;
  int chip_release_edges = 1000;

  always @(posedge fe_clk) begin : chip_reset_ports
    if (!(fe_rst_n && core_rst_n)) begin
      chip_reset_edges   = chip_reset_edges + 1;
      chip_release_edges = 0;
    end
    else begin
      chip_reset_edges = 0;
      if (chip_release_edges < 1000)
        chip_release_edges = chip_release_edges + 1;
    end
    if (chip_reset_edges >= READY_SETTLE || (fe_rst_n && core_rst_n && chip_release_edges <= CHIP_RELEASE)) begin
      if (chip_tready)
        fail($sformatf("chip_tready high in or right after reset, beat %0d", chip_accepted));
    end
  end

  // ==========================================================================
  // Completion and watchdog
  // ==========================================================================
  int unsigned quiet_cycles  = 0;
  int unsigned chip_seen     = 0;

  task automatic finish_run();
    int unsigned start_cycle;
    int unsigned end_cycle;
    int unsigned figure;

    if (figure_kind != 32'd0) begin
      if (slot_count < int'(figure_first + figure_slots) || figure_slots == 32'd0 || figure_passes == 32'd0)
        fail($sformatf("figure needs slots %0d to %0d, %0d slots seen",
                       figure_first, figure_first + figure_slots - 1, slot_count));
      else begin
        start_cycle = slot_start_cycle[figure_first];
        if (slot_count > int'(figure_first + figure_slots))
          end_cycle = slot_start_cycle[figure_first + figure_slots];
        else
          end_cycle = slot_last_cycle[figure_first + figure_slots - 1];
        figure = (end_cycle - start_cycle) / (figure_slots * figure_passes);
        if (figure_kind == 32'd1)
          $display("FIGURE field_cycles %0d", figure);
        else
          $display("FIGURE mixed_slot_cycles %0d", figure);
      end
    end

    // Deadlines left open
    for (int index = 0; index < DEADLINES; index++) begin
      if (deadline_packets[index] != NONE && !deadline_met[index])
        fail($sformatf("deadline %0d never closed: %0d packets, packet %0d to end by it",
                       index, packet_count, deadline_packets[index]));
    end

    $display("run %s: %0d llr_out_ words in %0d packets, %0d slots, %0d chip beats, %0d core cycles",
             run_name, word_count, packet_count, slot_count, chip_accepted, core_cycle);
    if (failures + llr_out_violations + decoder_errors != 0)
      $display("BENCH FAIL: run %s, %0d failures, %0d protocol violations, %0d stand-in errors",
               run_name, failures, llr_out_violations, decoder_errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // The quiet period covers one pass at the largest spreading factor of the last
  // slot. An extra pass that first waits out the a priori limit shows in the runs
  // with several slots, ahead of the next slot's packets.
  always @(posedge core_clk) begin : completion
    logic sources_done;

    if (chip_accepted != chip_seen) begin
      chip_seen           = chip_accepted;
      last_progress_cycle = core_cycle;
    end

    sources_done = chip_entries[chip_index][143:140] == 4'hF
                && sig_entries[sig_index][79:76] == 4'hF
                && expected_entries[expected_index][79:76] == 4'hF
                && decoder_idle;
    if (core_reset_cycles == 0 && sources_done) begin
      quiet_cycles = quiet_cycles + 1;
      if (llr_out_valid)
        fail($sformatf("llr_out_ valid after the expected stream ended, %0d packets, cycle %0d",
                       packet_count, core_cycle));
      if (quiet_cycles >= quiet_limit)
        finish_run();
    end
    else
      quiet_cycles = 0;

    if (decoder_errors != 0 || llr_out_violations >= FAILURE_LIMIT)
      finish_run();

    for (int index = 0; index < DEADLINES; index++) begin
      if (deadline_after[index] == 32'd0 && deadline_packets[index] != NONE && !deadline_open[index]) begin
        deadline_open[index]  = 1'b1;
        deadline_cycle[index] = core_cycle + deadline_cycles[index];
      end
      if (deadline_open[index] && !deadline_met[index] && core_cycle > deadline_cycle[index]) begin
        deadline_met[index] = 1'b1;
        fail($sformatf("%0d of %0d packets by the deadline at cycle %0d",
                       packet_count, deadline_packets[index], deadline_cycle[index]));
      end
    end

    if (core_cycle - last_progress_cycle > stall_limit || core_cycle > max_cycles) begin
      fail($sformatf("watchdog at cycle %0d: %0d of the expected words, chip entry %0d, sig entry %0d, decoder idle %b",
                     core_cycle, expected_index, chip_index, sig_index, decoder_idle));
      finish_run();
    end
  end

endmodule
