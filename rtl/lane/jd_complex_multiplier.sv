// ============================================================================
// jd_complex_multiplier.sv  Registered product conj(h) x of one antenna
// ============================================================================

module jd_complex_multiplier (
  input  logic               clk,
  input  logic signed [7:0]  tap_i,
  input  logic signed [7:0]  tap_q,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  output logic signed [18:0] product_i,
  output logic signed [18:0] product_q
);

  always_ff @(posedge clk) begin
    product_i <= tap_i * sample_i + tap_q * sample_q;
    product_q <= tap_i * sample_q - tap_q * sample_i;
  end

endmodule
