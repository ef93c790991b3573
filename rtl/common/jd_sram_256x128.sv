// ============================================================================
// jd_sram_256x128.sv  Registered wrapper of the 256x128 residual SRAM
// ============================================================================

module jd_sram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable_q;
  logic         write_enable_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic [127:0] macro_data;

  // Input registers
  always_ff @(posedge clk) begin
    chip_enable_q  <= chip_enable;
    write_enable_q <= write_enable;
    address_q      <= address;
    write_data_q   <= write_data;
  end

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_enable_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (chip_enable_q)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
