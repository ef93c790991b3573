// ============================================================================
// jd_lane_scan_tb.sv  Scan shift testbench of the lane netlist
// ============================================================================

`timescale 1ns/1ps

module jd_lane_scan_tb;

  // Shift clock, 10 ns
  logic core_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // Stream inputs idle, scan enable and test mode held high
  jd_lane dut (
    .core_clk         (core_clk),
    .rst_n            (1'b1),
    .res_valid        (1'b0),
    .res_ready        (),
    .res_data         (160'd0),
    .cor_valid        (),
    .cor_ready        (1'b0),
    .cor_data         (),
    .sig_valid        (1'b0),
    .sig_ready        (),
    .sig_data         (64'd0),
    .sig_addr         (8'd0),
    .sig_bank         (1'b0),
    .job_valid        (1'b0),
    .job_ready        (),
    .job_active       (1'b0),
    .job_buffer       (1'b0),
    .job_sig_base     (7'd0),
    .job_soft_base    (7'd0),
    .job_sf           (2'd0),
    .job_shift        (4'd0),
    .job_field        (1'b0),
    .job_first        (1'b0),
    .job_zero_apriori (1'b0),
    .job_done         (),
    .ext_valid        (),
    .ext_ready        (1'b0),
    .ext_data         (),
    .ext_last         (),
    .apr_valid        (1'b0),
    .apr_ready        (),
    .apr_addr         (7'd0),
    .apr_data         (64'd0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_driver #(.WIDTH(2)) u_driver (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
