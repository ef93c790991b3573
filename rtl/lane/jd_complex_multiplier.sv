// ============================================================================
// jd_complex_multiplier.sv  Carry-save conj(h) x plus addend, one antenna
// ============================================================================

module jd_complex_multiplier (
  input  logic               clk,
  input  logic signed [7:0]  tap_i,
  input  logic signed [7:0]  tap_q,
  input  logic signed [9:0]  sample_i,
  input  logic signed [9:0]  sample_q,
  input  logic [18:0]        addend_i_sum,
  input  logic [18:0]        addend_i_carry,
  input  logic [18:0]        addend_q_sum,
  input  logic [18:0]        addend_q_carry,
  output logic [18:0]        partial_i_sum,
  output logic [18:0]        partial_i_carry,
  output logic [18:0]        partial_q_sum,
  output logic [18:0]        partial_q_carry,
  output logic signed [18:0] total_i,
  output logic signed [18:0] total_q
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
  logic [18:0] real_row [11];
  logic [18:0] imag_row [11];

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
    real_row[8]  = ROW_BIAS + (19'({negative_i[3] & negative_q[3], negative_i[3] ^ negative_q[3]}) << 6);
    imag_row[8]  = ROW_BIAS + (19'({negative_i[3] & negative_q_sub[3], negative_i[3] ^ negative_q_sub[3]}) << 6);
    real_row[9]  = addend_i_sum;
    real_row[10] = addend_i_carry;
    imag_row[9]  = addend_q_sum;
    imag_row[10] = addend_q_carry;
  end

  // ==========================================================================
  // Carry-save reduction, eleven rows to two
  // ==========================================================================

  function automatic logic [37:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;

    sum       = a ^ b ^ c;
    carry     = ((a & b) | (a & c) | (b & c)) << 1;
    compress  = {carry, sum};
  endfunction

  function automatic logic [37:0] reduce(input logic [18:0] row [11]);
    logic [18:0] level1 [8];
    logic [18:0] level2 [6];
    logic [18:0] level3 [4];
    logic [18:0] level4 [3];

    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    level1[6] = row[9];
    level1[7] = row[10];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    reduce = compress(level4[0], level4[1], level4[2]);
  endfunction

  // ==========================================================================
  // Carry-save register and final adder
  // ==========================================================================

  always_ff @(posedge clk) begin
    {partial_i_carry, partial_i_sum} <= reduce(real_row);
    {partial_q_carry, partial_q_sum} <= reduce(imag_row);
  end

  assign total_i = partial_i_sum + partial_i_carry;
  assign total_q = partial_q_sum + partial_q_carry;

endmodule
