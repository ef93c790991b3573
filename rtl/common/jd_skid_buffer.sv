// ============================================================================
// jd_skid_buffer.sv  Two-entry register slice with registered ready
// ============================================================================

module jd_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             load_main;
  logic             skid_valid_next;
  logic             main_clock;
  logic             skid_clock;

  assign accept          = in_valid & in_ready;
  assign load_main       = ~out_valid | out_ready;
  assign skid_valid_next = load_main ? 1'b0 : (skid_valid | accept);

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end
    else begin
      if (load_main) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Output word, refilled from the skid entry first
  jd_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main & (skid_valid | accept)),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid entry, taken while the output word is held
  jd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~load_main & accept),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule
