// ============================================================================
// jd_port_register.sv  One-entry input register with registered ready
// ============================================================================

module jd_port_register #(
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

  logic accept;
  logic valid_next;
  logic data_clock;

  // Ready is taken back for a cycle after each word, so a word every two cycles
  assign accept     = in_valid & in_ready;
  assign valid_next = accept | (out_valid & ~out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end
    else begin
      out_valid <= valid_next;
      in_ready  <= ~valid_next;
    end
  end

  jd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= in_data;
  end

endmodule
