// ============================================================================
// jd_sram_64x256.sv  Registered wrapper of the 64x256 single-port SRAM
// ============================================================================

module jd_sram_64x256 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         chip_enable_q;
  logic         write_enable_q;
  logic [5:0]   address_q;
  logic [255:0] write_data_q;
  logic [255:0] macro_data;

  // Input registers
  always_ff @(posedge clk) begin
    chip_enable_q  <= chip_enable;
    write_enable_q <= write_enable;
    address_q      <= address;
    write_data_q   <= write_data;
  end

  fakeram7_64x256 u_macro (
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
