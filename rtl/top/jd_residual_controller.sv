// ============================================================================
// jd_residual_controller.sv  Residual SRAMs, broadcast reads and corrections
// ============================================================================

module jd_residual_controller (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // Fill writes from the packer
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [7:0]        fill_address,
  input  logic [767:0]      fill_data,

  // Pass control
  input  logic              pass_start,
  input  logic              pass_field,
  input  logic              pass_half,
  output logic              pass_written,

  // Broadcast chips
  output logic              chip_valid,
  input  logic              chip_ready,
  output logic [159:0]      chip_data,

  // Summed corrections, 12+12 bits an antenna
  input  logic              sum_valid,
  output logic              sum_ready,
  input  logic [191:0]      sum_data,

  // Residual SRAMs, antenna a on index a
  output logic              sram_enable,
  output logic              sram_write,
  output logic [7:0]        sram_address,
  output logic [7:0][127:0] sram_write_data,
  input  logic [7:0][127:0] sram_read_data
);

  typedef enum logic [1:0] {
    MODE_IDLE      = 2'd0,
    MODE_BROADCAST = 2'd1,
    MODE_CORRECT   = 2'd2
  } mode_t;

  mode_t      mode;
  logic       half;
  logic       field;
  logic [6:0] first_word;
  logic [6:0] last_word;
  logic [2:0] first_position;
  logic [2:0] last_position;

  // Field 0 is words 0 to 61, field 1 words 61 to 122, sharing word 61
  assign first_word     = field ? 7'd61 : 7'd0;
  assign last_word      = field ? 7'd122 : 7'd61;
  assign first_position = field ? 3'd2 : 3'd0;
  assign last_position  = field ? 3'd3 : 3'd1;

  // ==========================================================================
  // Word reader
  // ==========================================================================
  // The read data register follows the macro, which returns the old word on
  // every write, so no other request may run between a read and the load of
  // its word. A fill write waits for that gap, and one that has waited too
  // long goes first and the read is repeated.
  localparam int FILL_PATIENCE = 15;

  logic       read_issue;
  logic [6:0] read_word;
  logic       read_more;
  logic       read_pending;
  logic [1:0] in_flight;
  logic       landed;
  logic [6:0] landed_word;
  logic       flush;
  logic       word_load;
  logic       fill_go;
  logic       fill_overdue;
  logic [3:0] fill_wait;
  logic       cancel;

  assign read_pending = in_flight[0] | in_flight[1] | landed;
  assign fill_overdue = fill_wait == 4'(FILL_PATIENCE);
  assign fill_go      = fill_valid & ~flush & (~read_pending | fill_overdue);
  assign cancel       = fill_go & read_pending & ~word_load;
  assign read_more    = (mode != MODE_IDLE) & (read_word <= last_word);
  assign read_issue   = read_more & ~flush & ~read_pending & ~fill_go;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_flight <= 2'b00;
      landed    <= 1'b0;
      fill_wait <= 4'd0;
    end else begin
      if (cancel) begin
        in_flight <= 2'b00;
        landed    <= 1'b0;
      end else begin
        in_flight <= {in_flight[0], read_issue};
        if (in_flight[1]) begin
          landed <= 1'b1;
        end else if (word_load) begin
          landed <= 1'b0;
        end
      end
      if (fill_go | ~fill_valid) begin
        fill_wait <= 4'd0;
      end else if (!fill_overdue) begin
        fill_wait <= fill_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issue) begin
      landed_word <= read_word;
    end
  end

  // ==========================================================================
  // Word register, turned a chip a step so that the chip in use is in slot 0
  // ==========================================================================
  logic [159:0] word_chip [6];
  logic         word_valid;
  logic [6:0]   word_address;
  logic [2:0]   position;
  logic [2:0]   position_first;
  logic [2:0]   position_last;
  logic         in_field;
  logic         chip_taken;
  logic         sum_taken;
  logic         idle_turn;
  logic         turn;
  logic         word_free;
  logic [159:0] corrected_chip;

  assign in_field   = (position >= position_first) & (position <= position_last);
  assign chip_valid = (mode == MODE_BROADCAST) & word_valid & in_field;
  assign chip_data  = word_chip[0];
  assign chip_taken = chip_valid & chip_ready;
  assign sum_ready  = (mode == MODE_CORRECT) & word_valid & in_field;
  assign sum_taken  = sum_valid & sum_ready;
  assign flush      = (mode == MODE_CORRECT) & word_valid & (position == 3'd6);
  assign word_free  = ~word_valid | (chip_taken & (position == position_last)) | flush;
  assign word_load  = landed & word_free;

  // Chips of the other field turn by unchanged, so that a written word is whole
  assign idle_turn = word_valid & ~in_field & (position != 3'd6)
                     & ((mode == MODE_CORRECT) | (position < position_first));
  assign turn      = chip_taken | sum_taken | idle_turn;

  // Residual less the summed corrections
  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_correct
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [9:0]  residual;
      logic signed [11:0] total;
      logic signed [12:0] difference;

      assign residual   = word_chip[0][20*antenna+10*part +: 10];
      assign total      = sum_data[24*antenna+12*part +: 12];
      assign difference = 13'(residual) - 13'(total);
      assign corrected_chip[20*antenna+10*part +: 10] =
          (difference > 13'sd511)  ? 10'sd511 :
          (difference < -13'sd512) ? -10'sd512 : difference[9:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else if (pass_start) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (word_free) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_load) begin
      word_address   <= landed_word;
      position       <= 3'd0;
      position_first <= (landed_word == first_word) ? first_position : 3'd0;
      position_last  <= (landed_word == last_word) ? last_position : 3'd5;
    end else if (turn) begin
      position <= position + 3'd1;
    end
  end

  // Word chips, antenna a of chip slot i in bits 20i+19 to 20i of SRAM a
  logic word_clock;

  jd_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_load | turn),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    always_ff @(posedge word_clock) begin
      if (word_load) begin
        for (int antenna = 0; antenna < 8; antenna++) begin
          word_chip[slot][20*antenna +: 20] <= sram_read_data[antenna][20*slot +: 20];
        end
      end else if (slot < 5) begin
        word_chip[slot] <= word_chip[(slot+1)%6];
      end else begin
        word_chip[slot] <= sum_taken ? corrected_chip : word_chip[0];
      end
    end
  end

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================
  logic broadcast_done;
  logic correct_done;

  assign broadcast_done = chip_taken & (position == position_last) & (word_address == last_word);
  assign correct_done   = flush & (word_address == last_word);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mode         <= MODE_IDLE;
      half         <= 1'b0;
      field        <= 1'b0;
      read_word    <= 7'd0;
      pass_written <= 1'b0;
    end else if (pass_start) begin
      mode         <= MODE_BROADCAST;
      half         <= pass_half;
      field        <= pass_field;
      read_word    <= pass_field ? 7'd61 : 7'd0;
      pass_written <= 1'b0;
    end else begin
      if (broadcast_done) begin
        mode      <= MODE_CORRECT;
        read_word <= first_word;
      end else if (cancel) begin
        read_word <= landed_word;
      end else if (read_issue) begin
        read_word <= read_word + 7'd1;
      end
      if (correct_done) begin
        mode         <= MODE_IDLE;
        pass_written <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request arbitration: correction write, then fill write, then read
  // ==========================================================================
  assign fill_ready = fill_go;

  always_comb begin
    sram_enable  = flush | read_issue | fill_go;
    sram_write   = ~read_issue;
    sram_address = flush      ? {half, word_address} :
                   read_issue ? {half, read_word}    : fill_address;
    for (int antenna = 0; antenna < 8; antenna++) begin
      sram_write_data[antenna][127:120] = 8'h00;
      for (int slot = 0; slot < 6; slot++) begin
        if (flush) begin
          sram_write_data[antenna][20*slot +: 20] = word_chip[slot][20*antenna +: 20];
        end else begin
          sram_write_data[antenna][20*slot +: 20] = {
            {2{fill_data[128*slot+16*antenna+15]}}, fill_data[128*slot+16*antenna+8 +: 8],
            {2{fill_data[128*slot+16*antenna+7]}},  fill_data[128*slot+16*antenna +: 8]
          };
        end
      end
    end
  end

endmodule
