// ============================================================================
// jd_slot_packer.sv  Chip packing and residual half bookkeeping
// ============================================================================

module jd_slot_packer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         packer_rst_n,
  input  logic         scan_en,

  // Framed beats
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_slot,
  input  logic         beat_first,
  input  logic         beat_complete,
  input  logic         beat_abort,

  // Fill writes, six raw chips of eight antennas
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [7:0]   fill_address,
  output logic [767:0] fill_data,

  // Oldest complete slot
  output logic         slot_valid,
  output logic         slot_half,
  output logic [7:0]   slot_number,
  input  logic         slot_take,
  input  logic         slot_drop,
  input  logic         slot_release,
  input  logic         slot_release_half
);

  typedef enum logic [1:0] {
    HALF_FREE = 2'd0,
    HALF_FILL = 2'd1,
    HALF_FULL = 2'd2,
    HALF_BUSY = 2'd3
  } half_state_t;

  half_state_t half_state  [2];
  logic [7:0]  half_number [2];
  logic        older_half;

  logic        filling;
  logic        filling_half;
  logic [6:0]  word;
  logic [2:0]  position;
  logic        pending_complete;
  logic [127:0] chips [6];

  // ==========================================================================
  // Beat intake
  // ==========================================================================
  logic any_free;
  logic free_half;
  logic target_half;
  logic take;
  logic word_done;
  logic fill_accept;

  // A new slot waits for a free half
  assign any_free    = (half_state[0] == HALF_FREE) | (half_state[1] == HALF_FREE);
  assign free_half   = half_state[0] != HALF_FREE;
  assign target_half = filling ? filling_half : free_half;
  assign beat_ready  = ~fill_valid & (~beat_first | filling | any_free | beat_abort);
  assign take        = beat_valid & beat_ready;
  assign word_done   = (position == 3'd5) | beat_complete;
  assign fill_accept = fill_valid & fill_ready;

  always_ff @(posedge core_clk) begin
    if (!packer_rst_n) begin
      filling          <= 1'b0;
      filling_half     <= 1'b0;
      word             <= 7'd0;
      position         <= 3'd0;
      fill_valid       <= 1'b0;
      pending_complete <= 1'b0;
    end else if (fill_accept) begin
      fill_valid       <= 1'b0;
      pending_complete <= 1'b0;
      position         <= 3'd0;
      word             <= word + 7'd1;
      if (pending_complete) begin
        filling <= 1'b0;
      end
    end else if (take) begin
      if (beat_abort) begin
        filling <= 1'b0;
      end else if (beat_first) begin
        filling      <= 1'b1;
        filling_half <= target_half;
        word         <= 7'd0;
        position     <= 3'd1;
      end else if (filling) begin
        position         <= position + 3'd1;
        fill_valid       <= word_done;
        pending_complete <= beat_complete;
      end
    end
  end

  // Packing register, one clock gate a chip
  logic       chip_write;
  logic [2:0] chip_slot;

  assign chip_write = take & ~beat_abort & (beat_first | filling);
  assign chip_slot  = beat_first ? 3'd0 : position;

  for (genvar slot = 0; slot < 6; slot++) begin : g_chip
    logic chip_clock;

    jd_clock_gate u_chip_gate (
      .clk         (core_clk),
      .enable      (chip_write & (chip_slot == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (chip_clock)
    );

    logic [127:0] stored;

    always_ff @(posedge chip_clock) begin
      stored <= beat_data;
    end

    assign chips[slot] = stored;
  end

  assign fill_address = {filling_half, word};
  assign fill_data    = {chips[5], chips[4], chips[3], chips[2], chips[1], chips[0]};

  // ==========================================================================
  // Half states
  // ==========================================================================
  logic claim;
  logic finish;

  assign claim  = take & beat_first & ~beat_abort;
  assign finish = fill_accept & pending_complete;

  assign slot_valid  = (half_state[0] == HALF_FULL) | (half_state[1] == HALF_FULL);
  assign slot_half   = (half_state[0] == HALF_FULL) & (half_state[1] == HALF_FULL) ? older_half
                                                                                   : half_state[0] != HALF_FULL;
  assign slot_number = half_number[slot_half];

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        half_state[half] <= HALF_FREE;
      end else if (!packer_rst_n & (half_state[half] == HALF_FILL)) begin
        half_state[half] <= HALF_FREE;
      end else if (claim & (target_half == 1'(half))) begin
        half_state[half] <= HALF_FILL;
      end else if (take & beat_abort & filling & (filling_half == 1'(half))) begin
        half_state[half] <= HALF_FREE;
      end else if (finish & (filling_half == 1'(half))) begin
        half_state[half] <= HALF_FULL;
      end else if ((slot_take | slot_drop) & (slot_half == 1'(half))) begin
        half_state[half] <= slot_take ? HALF_BUSY : HALF_FREE;
      end else if (slot_release & (slot_release_half == 1'(half))) begin
        half_state[half] <= HALF_FREE;
      end
    end

    always_ff @(posedge core_clk) begin
      if (claim & (target_half == 1'(half))) begin
        half_number[half] <= beat_slot;
      end
    end
  end

  // Arrival order of complete slots
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      older_half <= 1'b0;
    end else if (finish) begin
      older_half <= (half_state[~filling_half] == HALF_FULL) ? ~filling_half : filling_half;
    end
  end

endmodule
