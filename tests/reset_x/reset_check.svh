// ============================================================================
// reset_check.svh  Unknown-value checks shared by the reset testbenches
// ============================================================================

// The including testbench declares CONTROLS, control, names and sample_clk.

integer unknown_cycles [CONTROLS];
integer first_unknown  [CONTROLS];
integer failures = 0;

function automatic integer unknown_bits(input logic [255:0] value);
  integer count;
  count = 0;
  for (int index = 0; index < 256; index++)
    if (value[index] !== 1'b0 && value[index] !== 1'b1) count++;
  return count;
endfunction

// Every control output is sampled on each falling edge for the given cycles.
task automatic check_control(input integer cycles);
  for (int index = 0; index < CONTROLS; index++) begin
    unknown_cycles[index] = 0;
    first_unknown[index]  = -1;
  end
  for (int cycle = 0; cycle < cycles; cycle++) begin
    @(negedge sample_clk);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        unknown_cycles[index]++;
        if (first_unknown[index] < 0) first_unknown[index] = cycle;
      end
    end
  end
  for (int index = CONTROLS - 1; index >= 0; index--) begin
    $display("output %-14s  last %b  unknown cycles %4d of %4d  first %4d  %s", names[index], control[index],
             unknown_cycles[index], cycles, first_unknown[index], unknown_cycles[index] == 0 ? "PASS" : "FAIL");
    if (unknown_cycles[index] != 0) failures++;
  end
endtask

task automatic report_data(input string name, input logic [255:0] value, input integer width);
  $display("data   %-14s  unknown bits %4d of %4d  not checked", name, unknown_bits(value), width);
endtask

task automatic finish_check(input integer cycles);
  $display("%s reset X: %0d control outputs, %0d unknown after reset, %0d cycles checked",
           failures == 0 ? "PASS" : "FAIL", CONTROLS, failures, cycles);
  $finish;
endtask
