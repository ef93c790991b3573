// ============================================================================
// jd_fe_receiver.sv  Chip stream slave, FIFO and slot framing
// ============================================================================

module jd_fe_receiver (
  input  logic         scan_en,

  // Front-end side
  input  logic         fe_clk,
  input  logic         fe_side_rst_n,
  input  logic         chip_tvalid,
  output logic         chip_tready,
  input  logic [127:0] chip_tdata,
  input  logic         chip_tlast,
  input  logic [8:0]   chip_tuser,

  // Core side
  input  logic         core_clk,
  input  logic         core_side_rst_n,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_slot,
  output logic         beat_first,
  output logic         beat_complete,
  output logic         beat_abort
);

  localparam logic [9:0] LAST_CHIP = 10'd735;

  logic         fifo_valid;
  logic         fifo_ready;
  logic [137:0] fifo_data;

  // ==========================================================================
  // Clock crossing
  // ==========================================================================
  jd_async_fifo #(.WIDTH(138)) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (fe_clk),
    .write_rst_n (fe_side_rst_n),
    .write_valid (chip_tvalid),
    .write_ready (chip_tready),
    .write_data  ({chip_tuser, chip_tlast, chip_tdata}),
    .read_clk    (core_clk),
    .read_rst_n  (core_side_rst_n),
    .read_valid  (fifo_valid),
    .read_ready  (fifo_ready),
    .read_data   (fifo_data)
  );

  // ==========================================================================
  // Slot framing
  // ==========================================================================
  logic       in_slot;
  logic [9:0] chip;
  logic       fifo_start;
  logic       fifo_last;
  logic       take;
  logic       kept;
  logic [9:0] chip_now;
  logic       ending;
  logic       good;

  assign fifo_start = fifo_data[137];
  assign fifo_last  = fifo_data[128];
  assign fifo_ready = ~beat_valid | beat_ready;
  assign take       = fifo_valid & fifo_ready;
  assign kept       = fifo_start | in_slot;
  assign chip_now   = fifo_start ? 10'd0 : chip + 10'd1;
  assign ending     = fifo_last | (chip_now == LAST_CHIP);
  assign good       = fifo_last & (chip_now == LAST_CHIP);

  // Beats outside a slot are dropped
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      in_slot    <= 1'b0;
      chip       <= 10'd0;
      beat_valid <= 1'b0;
    end else if (take) begin
      in_slot    <= kept & ~ending;
      chip       <= chip_now;
      beat_valid <= kept;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // Beat register
  logic beat_clock;

  jd_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data     <= fifo_data[127:0];
    beat_slot     <= fifo_data[136:129];
    beat_first    <= fifo_start;
    beat_complete <= good;
    beat_abort    <= ending & ~good;
  end

endmodule
