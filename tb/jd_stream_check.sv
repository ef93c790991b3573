// ============================================================================
// jd_stream_check.sv  Valid/ready protocol checker for DUT outputs
// ============================================================================

`timescale 1ns/1ps

module jd_stream_check (
  input  logic         clock,
  input  logic         enable,
  input  logic         valid,
  input  logic         ready,
  input  logic [159:0] data,
  output int           violations
);

  int transfers = 0;

  initial violations = 0;

  always @(posedge clock) begin
    if (enable && valid && ready)
      transfers <= transfers + 1;
  end

  // Hold until transfer
  property hold_until_transfer;
    @(posedge clock) disable iff (!enable)
      valid && !ready |=> valid && $stable(data);
  endproperty

  assert property (hold_until_transfer)
    else begin
      $display("BENCH FAIL: %m: valid dropped or data changed before the transfer (transfer %0d)",
               transfers);
      violations <= violations + 1;
    end

endmodule
