// ============================================================================
// jd_lane_tb.sv  Testbench of one detector lane
// ============================================================================

`timescale 1ns/1ps

module jd_lane_tb;

  localparam int ENTRIES       = 1 << 15;
  localparam int PASSES        = 256;
  localparam int RESET_CYCLES  = 10;
  localparam int READY_SETTLE  = 3;
  localparam int IDLE_DONE     = 4;
  localparam int QUIET_CYCLES  = 1000;
  localparam int STALL_LIMIT   = 30_000;
  localparam int FAILURE_LIMIT = 8;
  localparam int RESETS        = 3;

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic core_clk     = 1'b0;
  real  core_half_ns = 0.55555;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_half_ns = period_ns / 2.0;
    forever
      #(core_half_ns) core_clk = ~core_clk;
  end

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic         rst_n            = 1'b0;
  logic         res_valid        = 1'b0;
  logic         res_ready;
  logic [159:0] res_data         = '0;
  logic         cor_valid;
  logic         cor_ready        = 1'b0;
  logic [159:0] cor_data;
  logic         sig_valid        = 1'b0;
  logic         sig_ready;
  logic [63:0]  sig_data         = '0;
  logic [7:0]   sig_addr         = '0;
  logic         sig_bank         = 1'b0;
  logic         job_valid        = 1'b0;
  logic         job_ready;
  logic         job_active       = 1'b0;
  logic         job_buffer       = 1'b0;
  logic [6:0]   job_sig_base     = '0;
  logic [6:0]   job_soft_base    = '0;
  logic [1:0]   job_sf           = '0;
  logic [3:0]   job_shift        = '0;
  logic         job_field        = 1'b0;
  logic         job_first        = 1'b0;
  logic         job_zero_apriori = 1'b0;
  logic         job_done;
  logic         ext_valid;
  logic         ext_ready        = 1'b0;
  logic [63:0]  ext_data;
  logic         ext_last;
  logic         apr_valid        = 1'b0;
  logic         apr_ready;
  logic [6:0]   apr_addr         = '0;
  logic [63:0]  apr_data         = '0;
  logic         scan_en          = 1'b0;
  logic         test_mode        = 1'b0;
  logic [1:0]   scan_in          = '0;
  logic [1:0]   scan_out;

  jd_lane dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .cor_valid        (cor_valid),
    .cor_ready        (cor_ready),
    .cor_data         (cor_data),
    .sig_valid        (sig_valid),
    .sig_ready        (sig_ready),
    .sig_data         (sig_data),
    .sig_addr         (sig_addr),
    .sig_bank         (sig_bank),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_active       (job_active),
    .job_buffer       (job_buffer),
    .job_sig_base     (job_sig_base),
    .job_soft_base    (job_soft_base),
    .job_sf           (job_sf),
    .job_shift        (job_shift),
    .job_field        (job_field),
    .job_first        (job_first),
    .job_zero_apriori (job_zero_apriori),
    .job_done         (job_done),
    .ext_valid        (ext_valid),
    .ext_ready        (ext_ready),
    .ext_data         (ext_data),
    .ext_last         (ext_last),
    .apr_valid        (apr_valid),
    .apr_ready        (apr_ready),
    .apr_addr         (apr_addr),
    .apr_data         (apr_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  string        run_name;
  string        case_path;
  logic [31:0]  params      [0:15];
  logic [95:0]  sig_entries [0:ENTRIES-1];
  logic [95:0]  apr_entries [0:ENTRIES-1];
  logic [31:0]  job_entries [0:PASSES-1];
  logic [175:0] res_entries [0:ENTRIES-1];
  logic [175:0] cor_entries [0:ENTRIES-1];
  logic [79:0]  ext_entries [0:ENTRIES-1];

  int          cor_expected [0:PASSES-1];
  int          ext_expected [0:PASSES-1];
  int          cor_first    [0:PASSES-1];
  int          ext_first    [0:PASSES-1];
  int          res_first    [0:PASSES-1];
  logic        pass_active  [0:PASSES-1];
  int          pass_count  = 0;
  logic [31:0] random_seed = 32'd0;
  logic [31:0] reset_point [0:RESETS-1];

  int failures = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    failures = failures + 1;
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: run %s stopped after %0d failures", run_name, failures);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    next_random = value;
  endfunction

  // Entry count up to the end entry, -1 when missing or unterminated
  function automatic int entry_count(input string name);
    entry_count = -1;
    for (int index = 0; index < ENTRIES; index++) begin
      logic [3:0] kind;
      case (name)
        "sig":   kind = sig_entries[index][95:92];
        "apr":   kind = apr_entries[index][95:92];
        "job":   kind = index < PASSES ? job_entries[index][31:28] : 4'hE;
        "res":   kind = res_entries[index][175:172];
        "cor":   kind = cor_entries[index][175:172];
        default: kind = ext_entries[index][79:76];
      endcase
      if (kind == 4'hE)
        return -1;
      if (kind == 4'hF)
        return index;
    end
  endfunction

  // Beats and words of each pass
  task automatic count_passes();
    int cor_index;
    int ext_index;
    int res_index;

    cor_index = 0;
    ext_index = 0;
    res_index = 0;
    for (int pass = 0; pass < pass_count; pass++) begin
      cor_expected[pass] = 0;
      ext_expected[pass] = 0;
      cor_first[pass]    = cor_index;
      ext_first[pass]    = ext_index;
      res_first[pass]    = res_index;
      pass_active[pass]  = job_entries[pass][24];
      while (res_entries[res_index][175:172] == 4'h0)
        res_index++;
      if (res_entries[res_index][175:172] == 4'h1)
        res_index++;
      while (cor_entries[cor_index][175:172] == 4'h0) begin
        cor_expected[pass]++;
        cor_index++;
      end
      if (cor_entries[cor_index][175:172] == 4'h1)
        cor_index++;
      while (ext_entries[ext_index][79:76] == 4'h0) begin
        ext_expected[pass]++;
        ext_index++;
      end
      if (ext_entries[ext_index][79:76] == 4'h1)
        ext_index++;
    end
  endtask

  initial begin
    int counts [0:5];

    if (!$value$plusargs("test=%s", run_name))
      run_name = "sf16";
    if (!$value$plusargs("cases=%s", case_path))
      case_path = "tests/cases/lane";
    case_path = {case_path, "/", run_name, "/"};

    // Sentinel kind E marks entries that no file wrote
    for (int index = 0; index < ENTRIES; index++) begin
      sig_entries[index] = {4'hE, 92'h0};
      apr_entries[index] = {4'hE, 92'h0};
      res_entries[index] = {4'hE, 172'h0};
      cor_entries[index] = {4'hE, 172'h0};
      ext_entries[index] = {4'hE, 76'h0};
    end
    for (int index = 0; index < PASSES; index++)
      job_entries[index] = {4'hE, 28'h0};
    for (int index = 0; index < 16; index++)
      params[index] = {4'hE, 28'h0};
    $readmemh({case_path, "sig.hex"}, sig_entries);
    $readmemh({case_path, "apr.hex"}, apr_entries);
    $readmemh({case_path, "job.hex"}, job_entries);
    $readmemh({case_path, "res.hex"}, res_entries);
    $readmemh({case_path, "cor.hex"}, cor_entries);
    $readmemh({case_path, "ext.hex"}, ext_entries);
    $readmemh({case_path, "params.hex"}, params);

    counts[0] = entry_count("sig");
    counts[1] = entry_count("apr");
    counts[2] = entry_count("job");
    counts[3] = entry_count("res");
    counts[4] = entry_count("cor");
    counts[5] = entry_count("ext");
    if (counts[0] < 0 || counts[1] < 0 || counts[2] < 0 || counts[3] < 0
        || counts[4] < 0 || counts[5] < 0 || params[RESETS+1] != 32'hF000_0000) begin
      $display("BENCH FAIL: case files of run %s in %s are missing or unterminated", run_name, case_path);
      $finish;
    end
    pass_count  = counts[2];
    random_seed = params[0];
    for (int index = 0; index < RESETS; index++)
      reset_point[index] = params[1+index];
    void'($value$plusargs("seed=%d", random_seed));
    count_passes();
    $display("run %s: %0d signature writes, %0d passes, seed %0d", run_name, counts[0], pass_count, random_seed);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  int   reset_count     = 0;
  int   reset_remaining = 0;
  logic rerun_active    = 1'b0;
  logic reset_taken [0:RESETS-1] = '{default: 1'b0};

  // ==========================================================================
  // Cycle count and random readies
  // ==========================================================================
  int unsigned cycle               = 0;
  int unsigned last_progress_cycle = 0;
  logic [31:0] ready_random        = 32'h1;

  always @(posedge core_clk) begin : readies
    cycle = cycle + 1;
    if (!rst_n) begin
      ready_random = random_seed == 32'h0 ? 32'h1 : random_seed ^ 32'h2545_f491;
      cor_ready <= 1'b0;
      ext_ready <= 1'b0;
    end
    else if (random_seed != 32'h0) begin
      ready_random = next_random(ready_random);
      cor_ready <= ready_random[1:0] != 2'd0;
      ext_ready <= ready_random[3:2] != 2'd0;
    end
    else begin
      cor_ready <= 1'b1;
      ext_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Pass monitor
  // ==========================================================================
  int          pass_number     = 0;
  logic        job_outstanding = 1'b0;
  logic        job_was_active  = 1'b0;
  int          job_age         = 0;
  int          pass_cors       = 0;
  int          pass_exts       = 0;
  int          done_count      = 0;
  int          accepted_count  = 0;

  // Counts refer to the last accepted pass
  always @(posedge core_clk) begin : pass_monitor
    int pass;

    pass = accepted_count == 0 ? 0 : accepted_count - 1;
    if (!rst_n && rerun_active) begin
      job_outstanding = 1'b0;
      job_was_active  = 1'b0;
      pass_cors       = 0;
      pass_exts       = 0;
      accepted_count  = pass_number;
      done_count      = pass_number;
    end
    if (rst_n) begin
      if (job_outstanding)
        job_age = job_age + 1;

      if (job_done) begin
        if (!job_outstanding)
          fail($sformatf("job_done with no pass outstanding, cycle %0d", cycle));
        else if (job_was_active && pass_cors != cor_expected[pass])
          fail($sformatf("job_done of pass %0d after %0d of %0d corrections",
                         pass, pass_cors, cor_expected[pass]));
        job_outstanding = 1'b0;
        done_count      = done_count + 1;
      end
      else if (job_outstanding && !job_was_active && job_age == IDLE_DONE + 1)
        fail($sformatf("idle pass %0d not done within %0d cycles", pass, IDLE_DONE));

      if (job_ready && job_outstanding && job_was_active)
        fail($sformatf("job_ready high while pass %0d runs, cycle %0d", pass, cycle));
      if (job_ready && job_was_active && accepted_count > 0 && pass_exts < ext_expected[pass])
        fail($sformatf("job_ready high before the extrinsic words of pass %0d were sent", pass));

      if (cor_valid && cor_ready) begin
        last_progress_cycle = cycle;
        pass_cors = pass_cors + 1;
      end
      if (ext_valid && ext_ready) begin
        last_progress_cycle = cycle;
        pass_exts = pass_exts + 1;
      end

      if (job_valid && job_ready) begin
        last_progress_cycle = cycle;
        if (job_outstanding)
          fail($sformatf("job accepted while pass %0d is outstanding", pass));
        job_outstanding = 1'b1;
        job_was_active  = job_active;
        job_age         = 0;
        pass_cors       = 0;
        pass_exts       = 0;
        accepted_count  = accepted_count + 1;
      end
    end
  end

  // ==========================================================================
  // Correction and extrinsic checks
  // ==========================================================================
  int cor_index = 0;
  int cor_pass  = 0;
  int ext_index = 0;
  int ext_pass  = 0;

  always @(posedge core_clk) begin : cor_check
    while (cor_pass < pass_number && cor_entries[cor_index][175:172] == 4'h1) begin
      cor_index = cor_index + 1;
      cor_pass  = cor_pass + 1;
    end
    if (!rst_n && rerun_active)
      cor_index = cor_first[pass_number];
    if (rst_n && cor_valid && cor_ready) begin
      if (cor_entries[cor_index][175:172] != 4'h0)
        fail($sformatf("extra correction %h in pass %0d", cor_data, cor_pass));
      else begin
        if (cor_data != cor_entries[cor_index][159:0])
          fail($sformatf("correction %0d of pass %0d: got %h, expected %h",
                         cor_expected[cor_pass] - remaining_cors(cor_index), cor_pass,
                         cor_data, cor_entries[cor_index][159:0]));
        cor_index = cor_index + 1;
      end
    end
  end

  always @(posedge core_clk) begin : ext_check
    while (ext_pass < pass_number && ext_entries[ext_index][79:76] == 4'h1) begin
      ext_index = ext_index + 1;
      ext_pass  = ext_pass + 1;
    end
    if (!rst_n && rerun_active)
      ext_index = ext_first[pass_number];
    if (rst_n && ext_valid && ext_ready) begin
      if (ext_entries[ext_index][79:76] != 4'h0)
        fail($sformatf("extra extrinsic word %h in pass %0d", ext_data, ext_pass));
      else begin
        if ({ext_last, ext_data} != ext_entries[ext_index][64:0])
          fail($sformatf("extrinsic word %0d of pass %0d: got %h last %b, expected %h last %b",
                         ext_expected[ext_pass] - remaining_exts(ext_index), ext_pass,
                         ext_data, ext_last, ext_entries[ext_index][63:0], ext_entries[ext_index][64]));
        ext_index = ext_index + 1;
      end
    end
  end

  function automatic int remaining_cors(input int index);
    remaining_cors = 0;
    while (cor_entries[index + remaining_cors][175:172] == 4'h0)
      remaining_cors++;
  endfunction

  function automatic int remaining_exts(input int index);
    remaining_exts = 0;
    while (ext_entries[index + remaining_exts][79:76] == 4'h0)
      remaining_exts++;
  endfunction

  // ==========================================================================
  // Port protocol
  // ==========================================================================
  int cor_violations;
  int ext_violations;

  jd_stream_check u_cor_check (
    .clock      (core_clk),
    .enable     (rst_n),
    .valid      (cor_valid),
    .ready      (cor_ready),
    .data       (cor_data),
    .violations (cor_violations)
  );

  jd_stream_check u_ext_check (
    .clock      (core_clk),
    .enable     (rst_n),
    .valid      (ext_valid),
    .ready      (ext_ready),
    .data       ({95'h0, ext_last, ext_data}),
    .violations (ext_violations)
  );

  // Nothing accepted or sent in reset
  int reset_edges   = 0;
  int release_edges = 1000;

  always @(posedge core_clk) begin : reset_ports
    if (!rst_n) begin
      reset_edges   = reset_edges + 1;
      release_edges = 0;
    end
    else begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges = release_edges + 1;
    end
    if (reset_edges >= READY_SETTLE || (rst_n && release_edges <= 1)) begin
      if (res_ready || sig_ready || job_ready || apr_ready)
        fail($sformatf("ready high in reset: res %b sig %b job %b apr %b",
                       res_ready, sig_ready, job_ready, apr_ready));
      if (cor_valid || ext_valid || job_done)
        fail($sformatf("output active in reset: cor_valid %b ext_valid %b job_done %b",
                       cor_valid, ext_valid, job_done));
    end
  end

  // ==========================================================================
  // Signature source
  // ==========================================================================
  int   sig_index       = 0;
  logic signatures_done = 1'b0;

  // The first word is presented while the lane is still in reset
  always @(posedge core_clk) begin : signature_source
    if (rst_n && sig_valid && sig_ready) begin
      last_progress_cycle = cycle;
      sig_index = sig_index + 1;
    end
    if (reset_count > RESET_CYCLES / 2 && sig_entries[sig_index][95:92] == 4'h0) begin
      sig_valid <= 1'b1;
      sig_data  <= sig_entries[sig_index][63:0];
      sig_addr  <= sig_entries[sig_index][71:64];
      sig_bank  <= sig_entries[sig_index][72];
    end
    else begin
      sig_valid <= 1'b0;
      sig_data  <= ~sig_data;
    end
    signatures_done = rst_n && sig_entries[sig_index][95:92] != 4'h0;
  end

  // ==========================================================================
  // Pass sequencer
  // ==========================================================================
  typedef enum int {
    STEP_SIGNATURES,
    STEP_APRIORI,
    STEP_JOB,
    STEP_WAIT,
    STEP_RESET,
    STEP_RELEASE,
    STEP_QUIET
  } step_t;

  step_t step        = STEP_SIGNATURES;
  int    apr_index   = 0;
  int    quiet_count = 0;
  int    step_exts   = 0;

  // A reset inside a pass asserts rst_n in the cycle after a chosen
  // extrinsic word. The pass is then issued again and expected in full, so
  // only passes of iteration 1 qualify.
  always @(posedge core_clk) begin : sequencer
    logic [31:0] job;
    int          due;

    if (reset_count < RESET_CYCLES)
      reset_count = reset_count + 1;
    if (reset_remaining > 0)
      reset_remaining = reset_remaining - 1;
    if (rst_n && ext_valid && ext_ready)
      step_exts = step_exts + 1;

    due = -1;
    for (int index = 0; index < RESETS; index++) begin
      if (reset_point[index] != 32'hFFFF_FFFF && !reset_taken[index]
          && int'(reset_point[index][31:16]) == pass_number)
        due = index;
    end

    job = job_entries[pass_number];
    case (step)
      STEP_SIGNATURES: begin
        if (signatures_done)
          step = pass_count == 0 ? STEP_QUIET : STEP_APRIORI;
      end

      STEP_APRIORI: begin
        if (apr_valid && apr_ready) begin
          last_progress_cycle = cycle;
          apr_index = apr_index + 1;
        end
        if (apr_entries[apr_index][95:92] == 4'h0) begin
          apr_valid <= 1'b1;
          apr_addr  <= apr_entries[apr_index][70:64];
          apr_data  <= apr_entries[apr_index][63:0];
        end
        else begin
          if (apr_entries[apr_index][95:92] == 4'h1)
            apr_index = apr_index + 1;
          apr_valid <= 1'b0;
          apr_data  <= ~apr_data;
          step = STEP_JOB;
        end
      end

      // Fields are scrambled after the handshake, so a late capture shows
      STEP_JOB: begin
        if (rst_n && rerun_active && (cor_valid || ext_valid || job_done))
          fail($sformatf("output after the reset in pass %0d: cor_valid %b ext_valid %b job_done %b",
                         pass_number, cor_valid, ext_valid, job_done));
        if (job_valid && job_ready) begin
          rerun_active = 1'b0;
          step_exts    = 0;
          job_valid        <= 1'b0;
          job_active       <= ~job[24];
          job_buffer       <= ~job[23];
          job_sig_base     <= ~job[22:16];
          job_soft_base    <= ~job[15:9];
          job_sf           <= ~job[8:7];
          job_shift        <= ~job[6:3];
          job_field        <= ~job[2];
          job_first        <= ~job[1];
          job_zero_apriori <= ~job[0];
          step = STEP_WAIT;
        end
        else begin
          job_valid        <= 1'b1;
          job_active       <= job[24];
          job_buffer       <= job[23];
          job_sig_base     <= job[22:16];
          job_soft_base    <= job[15:9];
          job_sf           <= job[8:7];
          job_shift        <= job[6:3];
          job_field        <= job[2];
          job_first        <= job[1];
          job_zero_apriori <= job[0];
        end
      end

      STEP_WAIT: begin
        if (due >= 0 && rst_n && ext_valid && ext_ready && step_exts == int'(reset_point[due][7:0])) begin
          $display("reset of %0d cycles in pass %0d after %0d extrinsic words, cycle %0d",
                   reset_point[due][15:8], pass_number, step_exts, cycle);
          reset_taken[due] = 1'b1;
          reset_remaining  = int'(reset_point[due][15:8]);
          rerun_active     = 1'b1;
          step = STEP_RESET;
        end
        else if (done_count > pass_number
            && cor_pass == pass_number && cor_entries[cor_index][175:172] != 4'h0
            && ext_pass == pass_number && ext_entries[ext_index][79:76] != 4'h0) begin
          pass_number = pass_number + 1;
          step = pass_number == pass_count ? STEP_QUIET : STEP_APRIORI;
        end
      end

      STEP_RESET: begin
        if (!rst_n)
          step = STEP_RELEASE;
      end

      STEP_RELEASE: begin
        if (rst_n)
          step = STEP_JOB;
      end

      STEP_QUIET: begin
        quiet_count = quiet_count + 1;
        if (cor_valid || ext_valid || job_done)
          fail($sformatf("output after the last pass: cor_valid %b ext_valid %b job_done %b",
                         cor_valid, ext_valid, job_done));
        if (quiet_count == QUIET_CYCLES) begin
          if (cor_entries[cor_index][175:172] != 4'hF || ext_entries[ext_index][79:76] != 4'hF)
            fail("expected corrections or extrinsic words were not consumed");
          finish_run();
        end
      end

      default: step = STEP_SIGNATURES;
    endcase

    rst_n <= reset_count == RESET_CYCLES && reset_remaining == 0;
  end

  // ==========================================================================
  // Residual source
  // ==========================================================================
  int          res_index  = 0;
  int          res_pass   = 0;
  int unsigned res_gap    = 0;
  logic [31:0] res_random = 32'h1;

  // Beats of a pass go out once its job has been accepted
  always @(posedge core_clk) begin : residual_source
    if (!rst_n) begin
      res_random = random_seed == 32'h0 ? 32'h1 : random_seed ^ 32'h9e37_79b9;
      res_gap    = 0;
      if (rerun_active)
        res_index = res_first[pass_number];
    end

    if (rst_n && res_valid && res_ready) begin
      last_progress_cycle = cycle;
      res_index = res_index + 1;
      if (random_seed != 32'h0) begin
        res_random = next_random(res_random);
        res_gap    = res_random[1:0] == 2'd0 ? int'(res_random[4:2]) : 0;
      end
    end
    if (res_entries[res_index][175:172] == 4'h1 && accepted_count > res_pass + 1) begin
      res_index = res_index + 1;
      res_pass  = res_pass + 1;
    end

    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= ~res_data;
    end
    else if (res_valid && !res_ready) begin
    end
    else if (res_gap != 0) begin
      res_gap = res_gap - 1;
      res_valid <= 1'b0;
      res_data  <= ~res_data;
    end
    else if (accepted_count > res_pass && res_entries[res_index][175:172] == 4'h0) begin
      res_valid <= 1'b1;
      res_data  <= res_entries[res_index][159:0];
    end
    else begin
      res_valid <= 1'b0;
      res_data  <= ~res_data;
    end
  end

  task automatic finish_run();
    $display("run %s: %0d passes, %0d job_done pulses, %0d cycles", run_name, pass_count, done_count, cycle);
    if (failures + cor_violations + ext_violations != 0)
      $display("BENCH FAIL: run %s, %0d failures, %0d protocol violations",
               run_name, failures, cor_violations + ext_violations);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge core_clk) begin : watchdog
    if (cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog at cycle %0d in pass %0d: outstanding %b, %0d corrections and %0d extrinsic words",
                     cycle, pass_number, job_outstanding, pass_cors, pass_exts));
      finish_run();
    end
  end

endmodule
