// ============================================================================
// jd_regenerator.sv  Correction rounding and antenna order of a chip
// ============================================================================

module jd_regenerator #(
  parameter int MULTIPLIERS = 8
) (
  input  logic               item_last,
  input  logic signed [18:0] total_i [MULTIPLIERS],
  input  logic signed [18:0] total_q [MULTIPLIERS],
  input  logic signed [18:0] product_i [MULTIPLIERS],
  input  logic signed [18:0] product_q [MULTIPLIERS],
  output logic               cor_write,
  output logic [159:0]       cor_word
);

  localparam int M = MULTIPLIERS;

  // cor = sat10(g >>> 5), the offset 16 being already in g
  function automatic logic [9:0] round_chip(input logic signed [18:0] value);
    if (value[18:14] == {5{value[18]}}) begin
      round_chip = value[14:5];
    end
    else begin
      round_chip = value[18] ? 10'h200 : 10'h1FF;
    end
  endfunction

  // The correction is taken as the last item's sums are formed, so below 8
  // multipliers the first-half antennas are already in the product registers
  assign cor_write = item_last;

  // A multiplier's I sum holds Im g and its Q sum Re g
  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_antenna
    logic signed [18:0] real_sum;
    logic signed [18:0] imag_sum;

    if (M == 8) begin : g_full
      assign real_sum = total_q[antenna];
      assign imag_sum = total_i[antenna];
    end
    else if (antenna >= M) begin : g_second
      assign real_sum = total_q[antenna - M];
      assign imag_sum = total_i[antenna - M];
    end
    else begin : g_first
      assign real_sum = product_q[antenna];
      assign imag_sum = product_i[antenna];
    end

    assign cor_word[20*antenna +: 10]      = round_chip(real_sum);
    assign cor_word[20*antenna + 10 +: 10] = round_chip(imag_sum);
  end

endmodule
