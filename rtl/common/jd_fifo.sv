// ============================================================================
// jd_fifo.sv  Register FIFO with a registered head word
// ============================================================================

module jd_fifo #(
  parameter int WIDTH = 160,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // DEPTH from 2 to 5
  localparam int ENTRIES     = DEPTH - 1;
  localparam int INDEX_WIDTH = ENTRIES > 2 ? 2 : 1;

  logic [WIDTH-1:0]       entry_data [ENTRIES];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   stored;
  logic                   load_head;
  logic                   from_store;
  logic                   to_store;
  logic                   head_clock;

  assign load_head  = ~out_valid | out_ready;
  assign from_store = load_head & (stored != '0);
  assign to_store   = in_valid & ~(load_head & (stored == '0));

  // Pointers and head state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
    end
    else begin
      if (load_head) begin
        out_valid <= (stored != '0) | in_valid;
      end
      if (to_store) begin
        write_index <= write_index == INDEX_WIDTH'(ENTRIES - 1) ? '0 : write_index + 1'b1;
      end
      if (from_store) begin
        read_index <= read_index == INDEX_WIDTH'(ENTRIES - 1) ? '0 : read_index + 1'b1;
      end
      stored <= stored + (INDEX_WIDTH + 1)'(to_store) - (INDEX_WIDTH + 1)'(from_store);
    end
  end

  // Stored entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] word;

    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_store & (write_index == INDEX_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= in_data;
    end

    assign entry_data[entry] = word;
  end

  // Head word
  jd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head & ((stored != '0) | in_valid)),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= from_store ? entry_data[read_index] : in_data;
  end

endmodule
