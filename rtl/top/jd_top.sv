// ============================================================================
// jd_top.sv  Joint detector top with four lanes and residual SRAMs
// ============================================================================

module jd_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fe_clk,
  input  logic         fe_rst_n,

  // Chip stream
  input  logic         chip_tvalid,
  output logic         chip_tready,
  input  logic [127:0] chip_tdata,
  input  logic         chip_tlast,
  input  logic [8:0]   chip_tuser,

  // Configuration stream
  input  logic         sig_valid,
  output logic         sig_ready,
  input  logic [63:0]  sig_data,
  input  logic         sig_last,

  // Extrinsic LLRs
  output logic         llr_out_valid,
  input  logic         llr_out_ready,
  output logic [63:0]  llr_out_data,
  output logic         llr_out_last,

  // A priori LLRs
  input  logic         llr_in_valid,
  output logic         llr_in_ready,
  input  logic [63:0]  llr_in_data,
  input  logic         llr_in_last,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // ==========================================================================
  // Resets, each synchronized into both domains
  // ==========================================================================
  logic core_rst_core_n;
  logic fe_rst_core_n;
  logic fe_rst_fe_n;
  logic core_rst_fe_n;
  logic fe_side_rst_n;
  logic core_side_rst_n;

  jd_reset_sync u_core_reset_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_core_n)
  );

  jd_reset_sync u_fe_reset_core (
    .clk         (core_clk),
    .async_rst_n (fe_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fe_rst_core_n)
  );

  jd_reset_sync u_fe_reset_fe (
    .clk         (fe_clk),
    .async_rst_n (fe_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fe_rst_fe_n)
  );

  jd_reset_sync u_core_reset_fe (
    .clk         (fe_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_fe_n)
  );

  // Either reset clears both sides of the chip path
  assign fe_side_rst_n   = fe_rst_fe_n & core_rst_fe_n;
  assign core_side_rst_n = core_rst_core_n & fe_rst_core_n;

  // Lane resets, registered beside each lane
  logic [3:0] lane_rst_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= {4{core_rst_core_n}};
  end

  // ==========================================================================
  // Lane port signals
  // ==========================================================================
  logic [3:0]          res_valid;
  logic [3:0]          res_ready;
  logic [3:0][159:0]   res_data;
  logic [3:0]          cor_valid;
  logic [3:0]          cor_ready;
  logic [3:0][159:0]   cor_data;
  logic [3:0]          lane_sig_valid;
  logic [3:0]          lane_sig_ready;
  logic [63:0]         lane_sig_data;
  logic [7:0]          lane_sig_address;
  logic                lane_sig_bank;
  logic [3:0]          job_valid;
  logic [3:0]          job_ready;
  logic [3:0]          job_active;
  logic                job_buffer;
  logic [3:0][6:0]     job_sig_base;
  logic [3:0][6:0]     job_soft_base;
  logic [3:0][1:0]     job_sf;
  logic [3:0][3:0]     job_shift;
  logic                job_field;
  logic                job_first;
  logic [3:0]          job_zero_apriori;
  logic [3:0]          job_done;
  logic [3:0]          ext_valid;
  logic [3:0]          ext_ready;
  logic [3:0][63:0]    ext_data;
  logic [3:0]          ext_last;
  logic [3:0]          apr_valid;
  logic [3:0]          apr_ready;
  logic [6:0]          apr_address;
  logic [63:0]         apr_data;
  logic [3:0][1:0]     lane_scan_out;

  // ==========================================================================
  // Front-end receiver and packer
  // ==========================================================================
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [7:0]   beat_slot;
  logic         beat_first;
  logic         beat_complete;
  logic         beat_abort;
  logic         fill_valid;
  logic         fill_ready;
  logic [7:0]   fill_address;
  logic [767:0] fill_data;
  logic         slot_valid;
  logic         slot_half;
  logic [7:0]   slot_number;
  logic         slot_take;
  logic         slot_drop;
  logic         slot_release;
  logic         slot_release_half;

  jd_fe_receiver u_receiver (
    .scan_en         (scan_en),
    .fe_clk          (fe_clk),
    .fe_side_rst_n   (fe_side_rst_n),
    .chip_tvalid     (chip_tvalid),
    .chip_tready     (chip_tready),
    .chip_tdata      (chip_tdata),
    .chip_tlast      (chip_tlast),
    .chip_tuser      (chip_tuser),
    .core_clk        (core_clk),
    .core_side_rst_n (core_side_rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_slot       (beat_slot),
    .beat_first      (beat_first),
    .beat_complete   (beat_complete),
    .beat_abort      (beat_abort)
  );

  jd_slot_packer u_packer (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_core_n),
    .scan_en           (scan_en),
    .packer_rst_n      (core_side_rst_n),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_slot         (beat_slot),
    .beat_first        (beat_first),
    .beat_complete     (beat_complete),
    .beat_abort        (beat_abort),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .slot_valid        (slot_valid),
    .slot_half         (slot_half),
    .slot_number       (slot_number),
    .slot_take         (slot_take),
    .slot_drop         (slot_drop),
    .slot_release      (slot_release),
    .slot_release_half (slot_release_half)
  );

  // ==========================================================================
  // Residual controller and SRAMs
  // ==========================================================================
  logic                pass_start;
  logic                pass_field;
  logic                pass_half;
  logic                pass_written;
  logic                chip_valid;
  logic                chip_ready;
  logic [159:0]        chip_data;
  logic                sum_valid;
  logic                sum_ready;
  logic [191:0]        sum_data;
  logic                sram_enable;
  logic                sram_write;
  logic [7:0]          sram_address;
  logic [7:0][127:0]   sram_write_data;
  logic [7:0][127:0]   sram_read_data;

  jd_residual_controller u_residual_controller (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_core_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_address    (fill_address),
    .fill_data       (fill_data),
    .pass_start      (pass_start),
    .pass_field      (pass_field),
    .pass_half       (pass_half),
    .pass_written    (pass_written),
    .chip_valid      (chip_valid),
    .chip_ready      (chip_ready),
    .chip_data       (chip_data),
    .sum_valid       (sum_valid),
    .sum_ready       (sum_ready),
    .sum_data        (sum_data),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  jd_sram_256x128 u_residual0 (
    .clk          (core_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  jd_sram_256x128 u_residual1 (
    .clk          (core_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  jd_sram_256x128 u_residual2 (
    .clk          (core_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2])
  );

  jd_sram_256x128 u_residual3 (
    .clk          (core_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[3]),
    .read_data    (sram_read_data[3])
  );

  jd_sram_256x128 u_residual4 (
    .clk          (core_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[4]),
    .read_data    (sram_read_data[4])
  );

  jd_sram_256x128 u_residual5 (
    .clk          (core_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[5]),
    .read_data    (sram_read_data[5])
  );

  jd_sram_256x128 u_residual6 (
    .clk          (core_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[6]),
    .read_data    (sram_read_data[6])
  );

  jd_sram_256x128 u_residual7 (
    .clk          (core_clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data[7]),
    .read_data    (sram_read_data[7])
  );

  // ==========================================================================
  // Fork and join
  // ==========================================================================
  logic [3:0]   lane_active;
  logic         slice_valid;
  logic         slice_ready;
  logic [159:0] slice_data;

  // The lanes' res_ready reach the slice's handshake flops only, so the
  // residual controller's chip acceptance and word load start from a flop
  jd_skid_buffer #(
    .WIDTH (160)
  ) u_chip_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .in_valid  (chip_valid),
    .in_ready  (chip_ready),
    .in_data   (chip_data),
    .out_valid (slice_valid),
    .out_ready (slice_ready),
    .out_data  (slice_data)
  );

  jd_broadcast u_broadcast (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_core_n),
    .scan_en     (scan_en),
    .lane_active (lane_active),
    .chip_valid  (slice_valid),
    .chip_ready  (slice_ready),
    .chip_data   (slice_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .cor_valid   (cor_valid),
    .cor_ready   (cor_ready),
    .cor_data    (cor_data),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_data    (sum_data)
  );

  // ==========================================================================
  // Configuration parser
  // ==========================================================================
  logic [1:0]         stored_ready;
  logic [1:0][7:0]    stored_slot;
  logic               stored_older;
  logic               config_select;
  logic               config_valid;
  logic               config_buffer;
  logic [7:0]         config_slot;
  logic [4:0]         config_users;
  logic [1:0]         config_iterations;
  logic [2:0]         config_groups;
  logic               config_take;
  logic               config_drop;
  logic               config_release;
  logic               config_release_buffer;
  logic               pass_buffer;
  logic [1:0]         pass_group;
  logic [3:0]         pass_active;
  logic [3:0][3:0]    pass_user;
  logic [3:0][1:0]    pass_sf;
  logic [3:0][3:0]    pass_shift;
  logic [3:0][6:0]    pass_sig_base;
  logic [3:0][6:0]    pass_soft_base;
  logic [3:0]         lookup_user;
  logic [1:0]         lookup_lane;
  logic [1:0]         lookup_group;
  logic [1:0]         lookup_sf;
  logic [6:0]         lookup_soft_base;

  jd_config_parser u_config_parser (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_core_n),
    .scan_en               (scan_en),
    .sig_valid             (sig_valid),
    .sig_ready             (sig_ready),
    .sig_data              (sig_data),
    .sig_last              (sig_last),
    .lane_sig_valid        (lane_sig_valid),
    .lane_sig_ready        (lane_sig_ready),
    .lane_sig_data         (lane_sig_data),
    .lane_sig_address      (lane_sig_address),
    .lane_sig_bank         (lane_sig_bank),
    .stored_ready          (stored_ready),
    .stored_slot           (stored_slot),
    .stored_older          (stored_older),
    .config_select         (config_select),
    .config_valid          (config_valid),
    .config_buffer         (config_buffer),
    .config_slot           (config_slot),
    .config_users          (config_users),
    .config_iterations     (config_iterations),
    .config_groups         (config_groups),
    .config_take           (config_take),
    .config_drop           (config_drop),
    .config_release        (config_release),
    .config_release_buffer (config_release_buffer),
    .pass_buffer           (pass_buffer),
    .pass_group            (pass_group),
    .pass_active           (pass_active),
    .pass_user             (pass_user),
    .pass_sf               (pass_sf),
    .pass_shift            (pass_shift),
    .pass_sig_base         (pass_sig_base),
    .pass_soft_base        (pass_soft_base),
    .lookup_user           (lookup_user),
    .lookup_lane           (lookup_lane),
    .lookup_group          (lookup_group),
    .lookup_sf             (lookup_sf),
    .lookup_soft_base      (lookup_soft_base)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================
  logic            arrive_valid;
  logic [3:0]      arrive_user;
  logic            arrive_field;
  logic            clear_valid;
  logic [3:0]      clear_user;
  logic            clear_field;
  logic            detecting;
  logic [7:0]      detect_slot;
  logic [4:0]      detect_users;
  logic [1:0]      detect_iterations;
  logic [2:0]      detect_groups;
  logic [4:0]      passes_started;
  logic [4:0]      passes_finished;
  logic            record_load;
  logic [1:0]      record_iteration;
  logic [3:0][3:0] record_user;
  logic [3:0]      record_missing;

  jd_scheduler u_scheduler (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_core_n),
    .scan_en               (scan_en),
    .slot_valid            (slot_valid),
    .slot_half             (slot_half),
    .slot_number           (slot_number),
    .slot_take             (slot_take),
    .slot_drop             (slot_drop),
    .slot_release          (slot_release),
    .slot_release_half     (slot_release_half),
    .stored_ready          (stored_ready),
    .stored_slot           (stored_slot),
    .stored_older          (stored_older),
    .config_select         (config_select),
    .config_valid          (config_valid),
    .config_buffer         (config_buffer),
    .config_slot           (config_slot),
    .config_users          (config_users),
    .config_iterations     (config_iterations),
    .config_groups         (config_groups),
    .config_take           (config_take),
    .config_drop           (config_drop),
    .config_release        (config_release),
    .config_release_buffer (config_release_buffer),
    .pass_buffer           (pass_buffer),
    .pass_group            (pass_group),
    .pass_active           (pass_active),
    .pass_user             (pass_user),
    .pass_sf               (pass_sf),
    .pass_shift            (pass_shift),
    .pass_sig_base         (pass_sig_base),
    .pass_soft_base        (pass_soft_base),
    .pass_start            (pass_start),
    .pass_field            (pass_field),
    .pass_half             (pass_half),
    .pass_written          (pass_written),
    .lane_active           (lane_active),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_active            (job_active),
    .job_buffer            (job_buffer),
    .job_sig_base          (job_sig_base),
    .job_soft_base         (job_soft_base),
    .job_sf                (job_sf),
    .job_shift             (job_shift),
    .job_field             (job_field),
    .job_first             (job_first),
    .job_zero_apriori      (job_zero_apriori),
    .job_done              (job_done),
    .arrive_valid          (arrive_valid),
    .arrive_user           (arrive_user),
    .arrive_field          (arrive_field),
    .clear_valid           (clear_valid),
    .clear_user            (clear_user),
    .clear_field           (clear_field),
    .detecting             (detecting),
    .detect_slot           (detect_slot),
    .detect_users          (detect_users),
    .detect_iterations     (detect_iterations),
    .detect_groups         (detect_groups),
    .passes_started        (passes_started),
    .passes_finished       (passes_finished),
    .record_load           (record_load),
    .record_iteration      (record_iteration),
    .record_user           (record_user),
    .record_missing        (record_missing)
  );

  // ==========================================================================
  // LLR interface
  // ==========================================================================
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic        port_last;

  jd_llr_interface u_llr_interface (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_core_n),
    .scan_en           (scan_en),
    .llr_out_valid     (out_valid),
    .llr_out_ready     (out_ready),
    .llr_out_data      (out_data),
    .llr_out_last      (out_last),
    .ext_valid         (ext_valid),
    .ext_ready         (ext_ready),
    .ext_data          (ext_data),
    .ext_last          (ext_last),
    .record_load       (record_load),
    .record_iteration  (record_iteration),
    .record_field      (job_field),
    .record_active     (job_active),
    .record_user       (record_user),
    .record_sf         (job_sf),
    .record_missing    (record_missing),
    .llr_in_valid      (llr_in_valid),
    .llr_in_ready      (llr_in_ready),
    .llr_in_data       (llr_in_data),
    .llr_in_last       (llr_in_last),
    .apr_valid         (apr_valid),
    .apr_ready         (apr_ready),
    .apr_address       (apr_address),
    .apr_data          (apr_data),
    .detecting         (detecting),
    .detect_slot       (detect_slot),
    .detect_users      (detect_users),
    .detect_iterations (detect_iterations),
    .detect_groups     (detect_groups),
    .passes_started    (passes_started),
    .passes_finished   (passes_finished),
    .lookup_user       (lookup_user),
    .lookup_lane       (lookup_lane),
    .lookup_group      (lookup_group),
    .lookup_sf         (lookup_sf),
    .lookup_soft_base  (lookup_soft_base),
    .arrive_valid      (arrive_valid),
    .arrive_user       (arrive_user),
    .arrive_field      (arrive_field),
    .clear_valid       (clear_valid),
    .clear_user        (clear_user),
    .clear_field       (clear_field)
  );

  // Output slice: llr_out_ready reaches the slice's handshake flops only,
  // and the last flag reads 0 while no word is valid, so it leaves reset known
  jd_skid_buffer #(
    .WIDTH (65)
  ) u_llr_out_slice (
    .clk       (core_clk),
    .rst_n     (core_rst_core_n),
    .scan_en   (scan_en),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   ({out_last, out_data}),
    .out_valid (llr_out_valid),
    .out_ready (llr_out_ready),
    .out_data  ({port_last, llr_out_data})
  );

  assign llr_out_last = port_last & llr_out_valid;

  // ==========================================================================
  // Lanes
  // ==========================================================================
  jd_lane u_lane0 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[0]),
    .res_valid        (res_valid[0]),
    .res_ready        (res_ready[0]),
    .res_data         (res_data[0]),
    .cor_valid        (cor_valid[0]),
    .cor_ready        (cor_ready[0]),
    .cor_data         (cor_data[0]),
    .sig_valid        (lane_sig_valid[0]),
    .sig_ready        (lane_sig_ready[0]),
    .sig_data         (lane_sig_data),
    .sig_addr         (lane_sig_address),
    .sig_bank         (lane_sig_bank),
    .job_valid        (job_valid[0]),
    .job_ready        (job_ready[0]),
    .job_active       (job_active[0]),
    .job_buffer       (job_buffer),
    .job_sig_base     (job_sig_base[0]),
    .job_soft_base    (job_soft_base[0]),
    .job_sf           (job_sf[0]),
    .job_shift        (job_shift[0]),
    .job_field        (job_field),
    .job_first        (job_first),
    .job_zero_apriori (job_zero_apriori[0]),
    .job_done         (job_done[0]),
    .ext_valid        (ext_valid[0]),
    .ext_ready        (ext_ready[0]),
    .ext_data         (ext_data[0]),
    .ext_last         (ext_last[0]),
    .apr_valid        (apr_valid[0]),
    .apr_ready        (apr_ready[0]),
    .apr_addr         (apr_address),
    .apr_data         (apr_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (lane_scan_out[0])
  );

  jd_lane u_lane1 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[1]),
    .res_valid        (res_valid[1]),
    .res_ready        (res_ready[1]),
    .res_data         (res_data[1]),
    .cor_valid        (cor_valid[1]),
    .cor_ready        (cor_ready[1]),
    .cor_data         (cor_data[1]),
    .sig_valid        (lane_sig_valid[1]),
    .sig_ready        (lane_sig_ready[1]),
    .sig_data         (lane_sig_data),
    .sig_addr         (lane_sig_address),
    .sig_bank         (lane_sig_bank),
    .job_valid        (job_valid[1]),
    .job_ready        (job_ready[1]),
    .job_active       (job_active[1]),
    .job_buffer       (job_buffer),
    .job_sig_base     (job_sig_base[1]),
    .job_soft_base    (job_soft_base[1]),
    .job_sf           (job_sf[1]),
    .job_shift        (job_shift[1]),
    .job_field        (job_field),
    .job_first        (job_first),
    .job_zero_apriori (job_zero_apriori[1]),
    .job_done         (job_done[1]),
    .ext_valid        (ext_valid[1]),
    .ext_ready        (ext_ready[1]),
    .ext_data         (ext_data[1]),
    .ext_last         (ext_last[1]),
    .apr_valid        (apr_valid[1]),
    .apr_ready        (apr_ready[1]),
    .apr_addr         (apr_address),
    .apr_data         (apr_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (lane_scan_out[1])
  );

  jd_lane u_lane2 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[2]),
    .res_valid        (res_valid[2]),
    .res_ready        (res_ready[2]),
    .res_data         (res_data[2]),
    .cor_valid        (cor_valid[2]),
    .cor_ready        (cor_ready[2]),
    .cor_data         (cor_data[2]),
    .sig_valid        (lane_sig_valid[2]),
    .sig_ready        (lane_sig_ready[2]),
    .sig_data         (lane_sig_data),
    .sig_addr         (lane_sig_address),
    .sig_bank         (lane_sig_bank),
    .job_valid        (job_valid[2]),
    .job_ready        (job_ready[2]),
    .job_active       (job_active[2]),
    .job_buffer       (job_buffer),
    .job_sig_base     (job_sig_base[2]),
    .job_soft_base    (job_soft_base[2]),
    .job_sf           (job_sf[2]),
    .job_shift        (job_shift[2]),
    .job_field        (job_field),
    .job_first        (job_first),
    .job_zero_apriori (job_zero_apriori[2]),
    .job_done         (job_done[2]),
    .ext_valid        (ext_valid[2]),
    .ext_ready        (ext_ready[2]),
    .ext_data         (ext_data[2]),
    .ext_last         (ext_last[2]),
    .apr_valid        (apr_valid[2]),
    .apr_ready        (apr_ready[2]),
    .apr_addr         (apr_address),
    .apr_data         (apr_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (lane_scan_out[2])
  );

  jd_lane u_lane3 (
    .core_clk         (core_clk),
    .rst_n            (lane_rst_n[3]),
    .res_valid        (res_valid[3]),
    .res_ready        (res_ready[3]),
    .res_data         (res_data[3]),
    .cor_valid        (cor_valid[3]),
    .cor_ready        (cor_ready[3]),
    .cor_data         (cor_data[3]),
    .sig_valid        (lane_sig_valid[3]),
    .sig_ready        (lane_sig_ready[3]),
    .sig_data         (lane_sig_data),
    .sig_addr         (lane_sig_address),
    .sig_bank         (lane_sig_bank),
    .job_valid        (job_valid[3]),
    .job_ready        (job_ready[3]),
    .job_active       (job_active[3]),
    .job_buffer       (job_buffer),
    .job_sig_base     (job_sig_base[3]),
    .job_soft_base    (job_soft_base[3]),
    .job_sf           (job_sf[3]),
    .job_shift        (job_shift[3]),
    .job_field        (job_field),
    .job_first        (job_first),
    .job_zero_apriori (job_zero_apriori[3]),
    .job_done         (job_done[3]),
    .ext_valid        (ext_valid[3]),
    .ext_ready        (ext_ready[3]),
    .ext_data         (ext_data[3]),
    .ext_last         (ext_last[3]),
    .apr_valid        (apr_valid[3]),
    .apr_ready        (apr_ready[3]),
    .apr_addr         (apr_address),
    .apr_data         (apr_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:10]),
    .scan_out         (lane_scan_out[3])
  );

  // Top chains are stitched after synthesis, lane chains pass through
  assign scan_out = {lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0], 4'h0};

endmodule
