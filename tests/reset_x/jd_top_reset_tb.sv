// ============================================================================
// jd_top_reset_tb.sv  Four-state reset testbench of the top netlist
// ============================================================================

`timescale 1ns/1ps

module jd_top_reset_tb;

  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES  = 400;
  localparam int CONTROLS     = 5;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic fe_clk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n   = 1'b0;

  always #0.5555  core_clk = ~core_clk;
  always #1.01725 fe_clk   = ~fe_clk;

  // ==========================================================================
  // DUT with every input known and the streams idle
  // ==========================================================================
  wire        chip_tready;
  wire        sig_ready;
  wire        llr_out_valid;
  wire [63:0] llr_out_data;
  wire        llr_out_last;
  wire        llr_in_ready;
  wire [11:0] scan_out;

  jd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .chip_tvalid   (1'b0),
    .chip_tready   (chip_tready),
    .chip_tdata    (128'd0),
    .chip_tlast    (1'b0),
    .chip_tuser    (9'd0),
    .sig_valid     (1'b0),
    .sig_ready     (sig_ready),
    .sig_data      (64'd0),
    .sig_last      (1'b0),
    .llr_out_valid (llr_out_valid),
    .llr_out_ready (1'b1),
    .llr_out_data  (llr_out_data),
    .llr_out_last  (llr_out_last),
    .llr_in_valid  (1'b0),
    .llr_in_ready  (llr_in_ready),
    .llr_in_data   (64'd0),
    .llr_in_last   (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  wire                sample_clk = core_clk;
  wire [CONTROLS-1:0] control    = {chip_tready, sig_ready, llr_out_valid, llr_out_last, llr_in_ready};
  string              names [CONTROLS];

  initial begin
    names[4] = "chip_tready";
    names[3] = "sig_ready";
    names[2] = "llr_out_valid";
    names[1] = "llr_out_last";
    names[0] = "llr_in_ready";
  end

  `include "reset_check.svh"

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Both resets held for RESET_CYCLES core cycles (about 20 front-end
  // cycles) and released together, then checked over IDLE_CYCLES.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fe_rst_n   = 1'b1;
    check_control(IDLE_CYCLES);
    report_data("llr_out_data", llr_out_data, 64);
    report_data("scan_out", scan_out, 12);
    finish_check(IDLE_CYCLES);
  end

endmodule
