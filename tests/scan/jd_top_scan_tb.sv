// ============================================================================
// jd_top_scan_tb.sv  Scan shift testbench of the top netlist with its lanes
// ============================================================================

`timescale 1ns/1ps

module jd_top_scan_tb;

  // Both shift clocks at 10 ns and in phase, as the tester drives them
  logic core_clk = 1'b0;
  logic fe_clk   = 1'b0;

  always #5 core_clk = ~core_clk;
  always #5 fe_clk   = ~fe_clk;

  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // Resets released, streams idle, scan enable and test mode held high
  jd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fe_clk        (fe_clk),
    .fe_rst_n      (1'b1),
    .chip_tvalid   (1'b0),
    .chip_tready   (),
    .chip_tdata    (128'd0),
    .chip_tlast    (1'b0),
    .chip_tuser    (9'd0),
    .sig_valid     (1'b0),
    .sig_ready     (),
    .sig_data      (64'd0),
    .sig_last      (1'b0),
    .llr_out_valid (),
    .llr_out_ready (1'b0),
    .llr_out_data  (),
    .llr_out_last  (),
    .llr_in_valid  (1'b0),
    .llr_in_ready  (),
    .llr_in_data   (64'd0),
    .llr_in_last   (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_driver #(.WIDTH(12)) u_driver (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
