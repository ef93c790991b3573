// ============================================================================
// jd_regenerator.sv  Soft-chip change accumulators and correction rounding
// ============================================================================

module jd_regenerator #(
  parameter int MULTIPLIERS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                item_valid,
  input  logic                item_half,
  input  logic                item_first_pair,
  input  logic                item_last,
  input  logic signed [18:0]  product_i [MULTIPLIERS],
  input  logic signed [18:0]  product_q [MULTIPLIERS],
  output logic                cor_write,
  output logic [159:0]        cor_word
);

  localparam int M = MULTIPLIERS;

  logic signed [18:0] change_i [8];
  logic signed [18:0] change_q [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_write <= 1'b0;
    end
    else begin
      cor_write <= item_valid & item_last;
    end
  end

  // ==========================================================================
  // Accumulators, one an antenna
  // ==========================================================================

  // The multipliers form conj(h d), so the Q part is subtracted. Antenna a
  // takes multiplier a in the first half and a - M in the second. Sums start
  // at 16, the rounding offset of the correction.
  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_antenna
    localparam int SOURCE = antenna < M ? antenna : antenna - M;
    localparam bit HALF   = antenna >= M;

    logic               antenna_clock;
    logic signed [18:0] base_i;
    logic signed [18:0] base_q;
    logic signed [18:0] sum_i;
    logic signed [18:0] sum_q;

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (item_valid & (item_half == HALF)),
      .test_enable (scan_en),
      .gated_clk   (antenna_clock)
    );

    assign base_i = item_first_pair ? 19'sd16 : sum_i;
    assign base_q = item_first_pair ? 19'sd16 : sum_q;

    always_ff @(posedge antenna_clock) begin
      sum_i <= base_i + product_i[SOURCE];
      sum_q <= base_q - product_q[SOURCE];
    end

    assign change_i[antenna] = sum_i;
    assign change_q[antenna] = sum_q;
  end

  // ==========================================================================
  // Rounding, cor = sat10((g + 16) >>> 5)
  // ==========================================================================

  function automatic logic [9:0] round_chip(input logic signed [18:0] value);
    if (value[18:14] == {5{value[18]}}) begin
      round_chip = value[14:5];
    end
    else begin
      round_chip = value[18] ? 10'h200 : 10'h1FF;
    end
  endfunction

  always_comb begin
    for (int antenna = 0; antenna < 8; antenna++) begin
      cor_word[20*antenna +: 10]      = round_chip(change_i[antenna]);
      cor_word[20*antenna + 10 +: 10] = round_chip(change_q[antenna]);
    end
  end

endmodule
