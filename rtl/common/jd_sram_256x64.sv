// ============================================================================
// jd_sram_256x64.sv  Registered wrapper of the 256x64 single-port SRAM
// ============================================================================

module jd_sram_256x64 #(
  parameter bit WRITE_REGISTER = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        chip_enable_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_done;
  logic [63:0] macro_data;
  logic        read_clock;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable_q  <= 1'b0;
      write_enable_q <= 1'b0;
      read_done      <= 1'b0;
    end
    else begin
      chip_enable_q  <= chip_enable;
      write_enable_q <= write_enable;
      read_done      <= chip_enable_q & ~write_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  // Without the write register the caller holds the word a cycle longer
  if (WRITE_REGISTER) begin : g_write_register
    logic write_clock;

    jd_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (chip_enable & write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_data_q <= write_data;
    end
  end
  else begin : g_write_direct
    assign write_data_q = write_data;
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_enable_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (chip_enable_q)
  );

  // Read data register, loaded only after a read
  jd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
