// ============================================================================
// jd_lane_reset_tb.sv  Four-state reset testbench of the lane netlist
// ============================================================================

`timescale 1ns/1ps

module jd_lane_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES  = 300;
  localparam int CONTROLS     = 8;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;

  always #0.5555 core_clk = ~core_clk;

  // ==========================================================================
  // DUT with every input known and the streams idle
  // ==========================================================================
  wire         res_ready;
  wire         cor_valid;
  wire [159:0] cor_data;
  wire         sig_ready;
  wire         job_ready;
  wire         job_done;
  wire         ext_valid;
  wire [63:0]  ext_data;
  wire         ext_last;
  wire         apr_ready;
  wire [1:0]   scan_out;

  jd_lane dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .res_valid        (1'b0),
    .res_ready        (res_ready),
    .res_data         (160'd0),
    .cor_valid        (cor_valid),
    .cor_ready        (1'b1),
    .cor_data         (cor_data),
    .sig_valid        (1'b0),
    .sig_ready        (sig_ready),
    .sig_data         (64'd0),
    .sig_addr         (8'd0),
    .sig_bank         (1'b0),
    .job_valid        (1'b0),
    .job_ready        (job_ready),
    .job_active       (1'b0),
    .job_buffer       (1'b0),
    .job_sig_base     (7'd0),
    .job_soft_base    (7'd0),
    .job_sf           (2'd0),
    .job_shift        (4'd0),
    .job_field        (1'b0),
    .job_first        (1'b0),
    .job_zero_apriori (1'b0),
    .job_done         (job_done),
    .ext_valid        (ext_valid),
    .ext_ready        (1'b1),
    .ext_data         (ext_data),
    .ext_last         (ext_last),
    .apr_valid        (1'b0),
    .apr_ready        (apr_ready),
    .apr_addr         (7'd0),
    .apr_data         (64'd0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  wire                sample_clk = core_clk;
  wire [CONTROLS-1:0] control    = {res_ready, cor_valid, sig_ready, job_ready,
                                    job_done, ext_valid, ext_last, apr_ready};
  string              names [CONTROLS];

  initial begin
    names[7] = "res_ready";
    names[6] = "cor_valid";
    names[5] = "sig_ready";
    names[4] = "job_ready";
    names[3] = "job_done";
    names[2] = "ext_valid";
    names[1] = "ext_last";
    names[0] = "apr_ready";
  end

  `include "reset_check.svh"

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Reset held for RESET_CYCLES, then checked over IDLE_CYCLES from release
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    check_control(IDLE_CYCLES);
    report_data("cor_data", cor_data, 160);
    report_data("ext_data", ext_data, 64);
    report_data("scan_out", scan_out, 2);
    finish_check(IDLE_CYCLES);
  end

endmodule
