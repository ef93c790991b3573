// ============================================================================
// jd_reset_sync.sv  Reset synchronizer with two retiming flops
// ============================================================================

module jd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;
  logic [1:0] retime;

  // Cleared at once, released after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Ordinary flops, so that assertion also reaches the logic on an edge
  always_ff @(posedge clk) begin
    retime <= {retime[0], stage[1]};
  end

  // Held inactive in test mode
  assign rst_n = retime[1] | test_mode;

endmodule
