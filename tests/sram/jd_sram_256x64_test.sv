// ============================================================================
// jd_sram_256x64_test.sv  Write-over-write test of the 256x64 SRAM wrapper
// ============================================================================

`timescale 1ns/1ps

module jd_sram_256x64_test;

  localparam int WIDTH   = 64;
  localparam int ADDRESS = 8;
  localparam int LATENCY = 6;

  logic               clk          = 1'b0;
  logic               rst_n        = 1'b0;
  logic               scan_en      = 1'b0;
  logic               chip_enable  = 1'b0;
  logic               write_enable = 1'b0;
  logic [ADDRESS-1:0] address      = '0;
  logic [WIDTH-1:0]   write_data   = '0;
  logic [WIDTH-1:0]   read_data;
  int                 failures     = 0;

  always #1 clk = ~clk;

  jd_sram_256x64 dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Inputs change on the falling edge, away from the sampling edge
  task automatic write_word(input logic [ADDRESS-1:0] target, input logic [WIDTH-1:0] data);
    @(negedge clk);
    chip_enable  = 1'b1;
    write_enable = 1'b1;
    address      = target;
    write_data   = data;
  endtask

  // The read is repeated until the wrapper's pipeline has surely delivered it
  task automatic read_word(input logic [ADDRESS-1:0] target, output logic [WIDTH-1:0] data);
    @(negedge clk);
    chip_enable  = 1'b1;
    write_enable = 1'b0;
    address      = target;
    write_data   = '0;
    repeat (LATENCY) @(negedge clk);
    data        = read_data;
    chip_enable = 1'b0;
  endtask

  task automatic check_word(input string step, input logic [ADDRESS-1:0] target,
                            input logic [WIDTH-1:0] expected, input logic [WIDTH-1:0] other);
    logic [WIDTH-1:0] data;
    read_word(target, data);
    if (data !== expected) begin
      failures++;
      if (data === (expected | other))
        $display("FAIL jd_sram_256x64 %s: address %0d holds the OR of both writes, %h", step, target, data);
      else
        $display("FAIL jd_sram_256x64 %s: address %0d got %h, expected %h", step, target, data, expected);
    end
  endtask

  task automatic overwrite(input string step, input logic [ADDRESS-1:0] target,
                           input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second);
    write_word(target, first);
    write_word(target, second);
    check_word(step, target, second, first);
  endtask

  initial begin
    logic [WIDTH-1:0] ones;
    logic [WIDTH-1:0] alternate;
    logic [WIDTH-1:0] neighbour;

    ones      = '1;
    alternate = {(WIDTH/2){2'b01}};
    neighbour = {(WIDTH/8){8'hc3}};

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Back-to-back writes
    overwrite("ones then zero", '0, ones, '0);
    overwrite("alternate bits", '1, alternate, ~alternate);

    // Written, read back, then written over
    write_word(ADDRESS'(5), neighbour);
    write_word(ADDRESS'(6), alternate);
    check_word("first write", ADDRESS'(6), alternate, '0);
    write_word(ADDRESS'(6), ~alternate);
    check_word("second write", ADDRESS'(6), ~alternate, alternate);
    check_word("neighbour kept", ADDRESS'(5), neighbour, '0);

    if (failures == 0)
      $display("PASS jd_sram_256x64");
    else
      $display("FAIL jd_sram_256x64: %0d failures", failures);
    $finish;
  end

endmodule
