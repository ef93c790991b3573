// ============================================================================
// jd_async_fifo.sv  Eight-entry Gray-pointer asynchronous FIFO
// ============================================================================

module jd_async_fifo #(
  parameter int WIDTH = 138
) (
  input  logic             scan_en,
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  // Each side waits this many of its own cycles after reset, so that the
  // other side's cleared pointer has crossed before the first compare.
  localparam int SETTLE_CYCLES = 15;

  logic [WIDTH-1:0] memory [8];
  logic [3:0]       write_gray;
  logic [3:0]       read_gray;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_synced;
  logic [3:0] write_settle;
  logic       write_settled;
  logic       write_accept;
  logic       write_full_next;
  logic       write_ready_q;

  jd_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign write_accept       = write_valid & write_ready_q;
  assign write_pointer_next = write_pointer + {3'b000, write_accept};
  assign write_full_next    = (write_pointer_next ^ (write_pointer_next >> 1))
                              == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_settled      = write_settle == 4'(SETTLE_CYCLES);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
      write_settle  <= 4'd0;
      write_ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      if (!write_settled) begin
        write_settle <= write_settle + 4'd1;
      end
      write_ready_q <= write_settled & ~write_full_next;
    end
  end

  // Storage, one clock gate an entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clock;

    jd_clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_accept & (write_pointer[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= write_data;
    end

    assign memory[entry] = stored;
  end

  // Ready gated by the reset as well, so that assertion shows at once
  assign write_ready = write_ready_q & write_rst_n;

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_synced;
  logic [3:0] read_settle;
  logic       read_settled;

  jd_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_settled      = read_settle == 4'(SETTLE_CYCLES);
  assign read_valid        = read_settled & (read_gray != write_gray_synced);
  assign read_pointer_next = read_pointer + {3'b000, read_valid & read_ready};
  assign read_data         = memory[read_pointer[2:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
      read_settle  <= 4'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      if (!read_settled) begin
        read_settle <= read_settle + 4'd1;
      end
    end
  end

endmodule
