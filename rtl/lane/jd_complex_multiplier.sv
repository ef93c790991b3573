// ============================================================================
// jd_complex_multiplier.sv  Registered conj(h) x plus addend, one antenna
// ============================================================================

module jd_complex_multiplier (
  input  logic               clk,
  input  logic signed [7:0]  tap_i,
  input  logic signed [7:0]  tap_q,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic signed [18:0] addend_i,
  input  logic signed [18:0] addend_q,
  output logic signed [18:0] product_i,
  output logic signed [18:0] product_q
);

  // ==========================================================================
  // Radix-4 Booth digits of the taps
  // ==========================================================================

  logic [3:0] one_i;
  logic [3:0] two_i;
  logic [3:0] negative_i;
  logic [3:0] one_q;
  logic [3:0] two_q;
  logic [3:0] negative_q;

  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      logic [2:0] group_i;
      logic [2:0] group_q;

      group_i = {tap_i[2*digit+1], tap_i[2*digit], digit == 0 ? 1'b0 : tap_i[2*digit-1]};
      group_q = {tap_q[2*digit+1], tap_q[2*digit], digit == 0 ? 1'b0 : tap_q[2*digit-1]};

      one_i[digit]      = group_i[1] ^ group_i[0];
      two_i[digit]      = group_i == 3'b011 || group_i == 3'b100;
      negative_i[digit] = group_i[2];
      one_q[digit]      = group_q[1] ^ group_q[0];
      two_q[digit]      = group_q == 3'b011 || group_q == 3'b100;
      negative_q[digit] = group_q[2];
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // A row is 0, x or 2x, inverted when negative, with the sign bit flipped so
  // that no row needs sign extension. The +1 of each inversion sits in the
  // free low bits of the next row, and one constant removes the flipped signs.
  function automatic logic [10:0] booth_row(
    input logic signed [9:0] sample,
    input logic              one,
    input logic              two,
    input logic              negative
  );
    logic [10:0] magnitude;

    magnitude = one ? {sample[9], sample} : two ? {sample, 1'b0} : 11'd0;
    magnitude = negative ? ~magnitude : magnitude;
    booth_row = {~magnitude[10], magnitude[9:0]};
  endfunction

  localparam logic [18:0] ROW_BIAS = 19'(-2 * (32'h400 + 32'h1000 + 32'h4000 + 32'h10000));

  // The Q product of the imaginary part is subtracted, so its digits are negated
  logic [3:0]  negative_q_sub;
  logic [18:0] real_row [8];
  logic [18:0] imag_row [8];
  logic [18:0] real_tail;
  logic [18:0] imag_tail;

  assign negative_q_sub = ~negative_q;

  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      real_row[digit]     = 19'(booth_row(sample_i, one_i[digit], two_i[digit], negative_i[digit])) << (2 * digit);
      real_row[digit + 4] = 19'(booth_row(sample_q, one_q[digit], two_q[digit], negative_q[digit])) << (2 * digit);
      imag_row[digit]     = 19'(booth_row(sample_q, one_i[digit], two_i[digit], negative_i[digit])) << (2 * digit);
      imag_row[digit + 4] = 19'(booth_row(sample_i, one_q[digit], two_q[digit], negative_q_sub[digit])) << (2 * digit);
      if (digit > 0) begin
        real_row[digit][2*digit-2]     = negative_i[digit-1];
        real_row[digit + 4][2*digit-2] = negative_q[digit-1];
        imag_row[digit][2*digit-2]     = negative_i[digit-1];
        imag_row[digit + 4][2*digit-2] = negative_q_sub[digit-1];
      end
    end
    real_tail = ROW_BIAS + (19'({negative_i[3] & negative_q[3], negative_i[3] ^ negative_q[3]}) << 6);
    imag_tail = ROW_BIAS + (19'({negative_i[3] & negative_q_sub[3], negative_i[3] ^ negative_q_sub[3]}) << 6);
  end

  // ==========================================================================
  // Product register
  // ==========================================================================

  always_ff @(posedge clk) begin
    product_i <= real_row[0] + real_row[1] + real_row[2] + real_row[3]
               + real_row[4] + real_row[5] + real_row[6] + real_row[7] + real_tail + addend_i;
    product_q <= imag_row[0] + imag_row[1] + imag_row[2] + imag_row[3]
               + imag_row[4] + imag_row[5] + imag_row[6] + imag_row[7] + imag_tail + addend_q;
  end

endmodule
