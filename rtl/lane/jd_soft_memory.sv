// ============================================================================
// jd_soft_memory.sv  Soft-symbol SRAM, its arbiter and the extrinsic reader
// ============================================================================

module jd_soft_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // chip engine reads, first priority
  input  logic        engine_request,
  input  logic [7:0]  engine_address,
  input  logic [1:0]  engine_tag,
  output logic        engine_grant,
  // mapper reads and writes, second priority
  input  logic        mapper_request,
  input  logic        mapper_write,
  input  logic [7:0]  mapper_address,
  input  logic [63:0] mapper_data,
  input  logic [1:0]  mapper_tag,
  output logic        mapper_grant,
  // extrinsic packet, third priority
  input  logic        ext_start,
  input  logic [4:0]  ext_words,
  output logic        ext_write,
  output logic [64:0] ext_word,
  input  logic        ext_pop,
  output logic        ext_busy,
  // a priori writes, last priority
  input  logic        apr_request,
  input  logic [6:0]  apr_address,
  input  logic [63:0] apr_data,
  output logic        apr_grant,
  // read data
  output logic        engine_read_valid,
  output logic        mapper_read_valid,
  output logic [1:0]  read_tag,
  output logic [63:0] read_data
);

  localparam logic [7:0] APRIORI_WORD   = 8'd80;
  localparam logic [7:0] EXTRINSIC_WORD = 8'd160;

  // ==========================================================================
  // Extrinsic reader
  // ==========================================================================

  logic [4:0] ext_requested;
  logic [4:0] ext_sent;
  logic       ext_outstanding;
  logic       ext_request;
  logic       ext_grant;

  // One word in flight or waiting at the port
  assign ext_request = ext_busy && ext_requested < ext_words && !ext_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_busy        <= 1'b0;
      ext_requested   <= '0;
      ext_sent        <= '0;
      ext_outstanding <= 1'b0;
    end
    else if (ext_start) begin
      ext_busy        <= 1'b1;
      ext_requested   <= '0;
      ext_sent        <= '0;
      ext_outstanding <= 1'b0;
    end
    else begin
      if (ext_grant) begin
        ext_requested <= ext_requested + 5'd1;
      end
      if (ext_pop) begin
        ext_sent <= ext_sent + 5'd1;
        if (ext_sent == ext_words - 5'd1) begin
          ext_busy <= 1'b0;
        end
      end
      if (ext_grant) begin
        ext_outstanding <= 1'b1;
      end
      else if (ext_pop) begin
        ext_outstanding <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [1:0]  requester;
  logic [1:0]  tag;

  assign engine_grant = engine_request;
  assign mapper_grant = mapper_request && !engine_request;
  assign ext_grant    = ext_request && !engine_request && !mapper_request;
  assign apr_grant    = apr_request && !engine_request && !mapper_request && !ext_request;

  always_comb begin
    chip_enable  = engine_request || mapper_request || ext_request || apr_request;
    write_enable = 1'b0;
    address      = engine_address;
    write_data   = mapper_data;
    requester    = 2'd0;
    tag          = engine_tag;
    if (!engine_request && mapper_request) begin
      write_enable = mapper_write;
      address      = mapper_address;
      requester    = 2'd1;
      tag          = mapper_tag;
    end
    else if (!engine_request && ext_request) begin
      address   = EXTRINSIC_WORD + 8'(ext_requested);
      requester = 2'd2;
      tag       = {1'b0, ext_requested == ext_words - 5'd1};
    end
    else if (!engine_request && apr_request) begin
      write_enable = 1'b1;
      address      = APRIORI_WORD + 8'(apr_address);
      write_data   = apr_data;
      requester    = 2'd3;
    end
  end

  jd_sram_256x64 u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Read return, three cycles after the grant
  // ==========================================================================

  logic       read_stage [3];
  logic [1:0] requester_stage [3];
  logic [1:0] tag_stage [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        read_stage[stage] <= 1'b0;
      end
    end
    else begin
      read_stage[0] <= chip_enable && !write_enable;
      read_stage[1] <= read_stage[0];
      read_stage[2] <= read_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    requester_stage[0] <= requester;
    tag_stage[0]       <= tag;
    for (int stage = 1; stage < 3; stage++) begin
      requester_stage[stage] <= requester_stage[stage - 1];
      tag_stage[stage]       <= tag_stage[stage - 1];
    end
  end

  assign engine_read_valid = read_stage[2] && requester_stage[2] == 2'd0;
  assign mapper_read_valid = read_stage[2] && requester_stage[2] == 2'd1;
  assign read_tag          = tag_stage[2];
  assign ext_write         = read_stage[2] && requester_stage[2] == 2'd2;
  assign ext_word          = {tag_stage[2][0], read_data};

endmodule
