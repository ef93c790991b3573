// ============================================================================
// jd_correlator.sv  Antenna adder tree and matched-filter accumulators
// ============================================================================

module jd_correlator #(
  parameter int MULTIPLIERS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               item_valid,
  input  logic [6:0]         item_symbol,
  input  logic               item_init,
  input  logic               item_finish,
  input  logic signed [18:0] product_i [MULTIPLIERS],
  input  logic signed [18:0] product_q [MULTIPLIERS],
  input  logic [2:0]         read_slot,
  output logic signed [26:0] read_i,
  output logic signed [26:0] read_q,
  output logic [6:0]         finished
);

  // ==========================================================================
  // Adder tree, first level
  // ==========================================================================

  logic               tree_valid;
  logic [2:0]         tree_slot;
  logic               tree_finish;
  logic signed [20:0] low_i;
  logic signed [20:0] low_q;
  logic signed [20:0] high_i;
  logic signed [20:0] high_q;
  logic signed [26:0] base_i;
  logic signed [26:0] base_q;
  logic signed [26:0] next_i;
  logic signed [26:0] next_q;
  logic               forward;
  logic               tree_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end
    else begin
      tree_valid <= item_valid;
    end
  end

  jd_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (item_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clock)
  );

  logic signed [26:0] accumulator_i [8];
  logic signed [26:0] accumulator_q [8];

  // The accumulator is read a stage early; a sum still being formed for the
  // same slot is taken from the adder
  assign forward = tree_valid && tree_slot == item_symbol[2:0];

  // Antennas 0 to 3 and 4 upward
  always_ff @(posedge tree_clock) begin
    logic signed [20:0] sum_i;
    logic signed [20:0] sum_q;

    tree_slot   <= item_symbol[2:0];
    tree_finish <= item_finish;
    low_i       <= 21'(product_i[0]) + 21'(product_i[1]) + 21'(product_i[2]) + 21'(product_i[3]);
    low_q       <= 21'(product_q[0]) + 21'(product_q[1]) + 21'(product_q[2]) + 21'(product_q[3]);
    sum_i = '0;
    sum_q = '0;
    for (int index = 4; index < MULTIPLIERS; index++) begin
      sum_i = sum_i + 21'(product_i[index]);
      sum_q = sum_q + 21'(product_q[index]);
    end
    high_i <= sum_i;
    high_q <= sum_q;
    base_i <= item_init ? '0 : forward ? next_i : accumulator_i[item_symbol[2:0]];
    base_q <= item_init ? '0 : forward ? next_q : accumulator_q[item_symbol[2:0]];
  end

  // ==========================================================================
  // Accumulators, one a symbol modulo 8
  // ==========================================================================

  assign next_i = base_i + 27'(low_i) + 27'(high_i);
  assign next_q = base_q + 27'(low_q) + 27'(high_q);

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic               slot_clock;
    logic signed [26:0] sum_i;
    logic signed [26:0] sum_q;

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (tree_valid & (tree_slot == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      sum_i <= next_i;
      sum_q <= next_q;
    end

    assign accumulator_i[slot] = sum_i;
    assign accumulator_q[slot] = sum_q;
  end

  // Symbols complete, in order
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      finished <= '0;
    end
    else if (tree_valid && tree_finish) begin
      finished <= finished + 1'b1;
    end
  end

  assign read_i = accumulator_i[read_slot];
  assign read_q = accumulator_q[read_slot];

endmodule
