// Mask registration and subtraction engine: top level.
module staghorn
  import staghorn_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_disp,
  input  logic        rst_core_n,
  input  logic        rst_disp_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic disp_rst_n;

  staghorn_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  staghorn_reset_sync u_reset_disp (
    .clk       (clk_disp),
    .rst_in_n  (rst_disp_n),
    .test_mode (test_mode),
    .rst_out_n (disp_rst_n)
  );

  // Chains are stitched after placement; the ports are driven low until then
  assign scan_out = 9'd0;

  // CONFIGURATION
  logic                                 config_write;
  logic [3:0]                           config_index;
  logic [63:0]                          config_data;
  logic [5:0]                           width_blocks;
  logic [5:0]                           height_blocks;
  logic [15:0]                          output_offset;
  logic [TABLE_ENTRIES*LOG_BITS-1:0]    log_table;

  staghorn_config u_config (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .config_write  (config_write),
    .config_index  (config_index),
    .config_data   (config_data),
    .width_blocks  (width_blocks),
    .height_blocks (height_blocks),
    .output_offset (output_offset),
    .log_table     (log_table)
  );

  // FRAME CONTROL
  logic       frame_start;
  logic       flush;
  logic       field_ready;
  logic       config_held;
  logic       block_expected;
  logic       raster_expected;
  logic       raster_mask;
  logic       raster_contrast;
  logic [9:0] raster_mask_row;
  logic       config_taken;
  logic       config_ended;
  logic       block_taken;
  logic       raster_taken;
  logic       point_fitted;
  logic       frame_written;

  staghorn_frame_ctrl u_frame_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .width_blocks    (width_blocks),
    .height_blocks   (height_blocks),
    .config_taken    (config_taken),
    .config_ended    (config_ended),
    .block_taken     (block_taken),
    .raster_taken    (raster_taken),
    .point_fitted    (point_fitted),
    .frame_written   (frame_written),
    .frame_start     (frame_start),
    .flush           (flush),
    .field_ready     (field_ready),
    .config_held     (config_held),
    .block_expected  (block_expected),
    .raster_expected (raster_expected),
    .raster_mask     (raster_mask),
    .raster_contrast (raster_contrast),
    .raster_mask_row (raster_mask_row)
  );

  // INPUT STREAM
  logic        load_valid;
  logic        load_ready;
  logic [63:0] load_data;
  logic        load_last;
  logic        mask_valid;
  logic        mask_ready;
  logic [63:0] mask_data;
  logic [9:0]  mask_row;
  logic [7:0]  mask_word;
  logic        contrast_valid;
  logic        contrast_ready;
  logic [63:0] contrast_data;

  staghorn_unpacker u_unpacker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .width_blocks    (width_blocks),
    .log_table       (log_table),
    .config_write    (config_write),
    .config_index    (config_index),
    .config_data     (config_data),
    .frame_start     (frame_start),
    .flush           (flush),
    .config_held     (config_held),
    .block_expected  (block_expected),
    .raster_expected (raster_expected),
    .raster_mask     (raster_mask),
    .raster_contrast (raster_contrast),
    .raster_mask_row (raster_mask_row),
    .config_taken    (config_taken),
    .config_ended    (config_ended),
    .block_taken     (block_taken),
    .raster_taken    (raster_taken),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .load_last       (load_last),
    .mask_valid      (mask_valid),
    .mask_ready      (mask_ready),
    .mask_data       (mask_data),
    .mask_row        (mask_row),
    .mask_word       (mask_word),
    .contrast_valid  (contrast_valid),
    .contrast_ready  (contrast_ready),
    .contrast_data   (contrast_data)
  );

  // BLOCK MATCHING
  logic        point_ready;
  logic        match_start;
  logic        read_request;
  logic [7:0]  read_offset;
  logic        read_busy;
  logic        read_final_pass;
  logic        buffer_read_valid;
  logic [63:0] buffer_read_data;
  logic        surface_valid;
  logic [3:0]  surface_dy;
  logic [3:0]  surface_dx;
  logic [19:0] surface_sum;

  staghorn_block_buffer u_block_buffer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .frame_start     (frame_start),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .load_last       (load_last),
    .point_ready     (point_ready),
    .match_start     (match_start),
    .read_request    (read_request),
    .read_offset     (read_offset),
    .read_busy       (read_busy),
    .read_final_pass (read_final_pass),
    .read_valid      (buffer_read_valid),
    .read_data       (buffer_read_data)
  );

  staghorn_matcher u_matcher (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .point_ready     (point_ready),
    .match_start     (match_start),
    .read_request    (read_request),
    .read_offset     (read_offset),
    .read_busy       (read_busy),
    .read_final_pass (read_final_pass),
    .read_valid      (buffer_read_valid),
    .read_data       (buffer_read_data),
    .surface_valid   (surface_valid),
    .surface_dy      (surface_dy),
    .surface_dx      (surface_dx),
    .surface_sum     (surface_sum)
  );

  logic        shift_valid;
  logic [4:0]  shift_gx;
  logic [4:0]  shift_gy;
  logic [11:0] shift_x;
  logic [11:0] shift_y;

  staghorn_subpixel u_subpixel (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .frame_start   (frame_start),
    .width_blocks  (width_blocks),
    .surface_valid (surface_valid),
    .surface_dy    (surface_dy),
    .surface_dx    (surface_dx),
    .surface_sum   (surface_sum),
    .shift_valid   (shift_valid),
    .shift_gx      (shift_gx),
    .shift_gy      (shift_gy),
    .shift_x       (shift_x),
    .shift_y       (shift_y),
    .point_fitted  (point_fitted)
  );

  // SHIFT FIELD
  logic        pixel_shift_valid;
  logic        pixel_shift_ready;
  logic [11:0] pixel_shift_x;
  logic [11:0] pixel_shift_y;

  staghorn_shift_field u_shift_field (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .flush             (flush),
    .field_ready       (field_ready),
    .width_blocks      (width_blocks),
    .height_blocks     (height_blocks),
    .shift_valid       (shift_valid),
    .shift_gx          (shift_gx),
    .shift_gy          (shift_gy),
    .shift_x           (shift_x),
    .shift_y           (shift_y),
    .pixel_shift_valid (pixel_shift_valid),
    .pixel_shift_ready (pixel_shift_ready),
    .pixel_shift_x     (pixel_shift_x),
    .pixel_shift_y     (pixel_shift_y)
  );

  // LINE BANKS AND TAP SELECT
  logic                              bank_read;
  logic                              bank_read_next;
  logic [6:0]                        bank_read_even_address;
  logic [6:0]                        bank_read_odd_address;
  logic [7:0]                        bank_read_slot;
  logic [511:0]                      bank_data;
  logic                              tap_position_load;
  logic [11:0]                       tap_source_column;
  logic [11:0]                       tap_source_row;
  logic                              tap_code_load;
  logic                              tap_column_load;
  logic                              tap_row_load;
  logic [1:0]                        tap_row_group;
  logic [MULTIPLIERS / 5 * 64 - 1:0] tap_data;

  staghorn_line_banks u_line_banks (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .mask_valid             (mask_valid),
    .mask_ready             (mask_ready),
    .mask_data              (mask_data),
    .mask_row               (mask_row),
    .mask_word              (mask_word),
    .bank_read              (bank_read),
    .bank_read_next         (bank_read_next),
    .bank_read_even_address (bank_read_even_address),
    .bank_read_odd_address  (bank_read_odd_address),
    .bank_read_slot         (bank_read_slot),
    .bank_data              (bank_data)
  );

  staghorn_tap_select u_tap_select (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .width_blocks      (width_blocks),
    .height_blocks     (height_blocks),
    .tap_position_load (tap_position_load),
    .tap_source_column (tap_source_column),
    .tap_source_row    (tap_source_row),
    .tap_code_load     (tap_code_load),
    .tap_column_load   (tap_column_load),
    .tap_row_load      (tap_row_load),
    .tap_row_group     (tap_row_group),
    .bank_data         (bank_data),
    .tap_data          (tap_data)
  );

  // WARP
  logic        beat_push;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_first;
  logic        fifo_full;
  logic        display_reset;

  staghorn_warp u_warp (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .frame_start            (frame_start),
    .flush                  (flush),
    .width_blocks           (width_blocks),
    .height_blocks          (height_blocks),
    .output_offset          (output_offset),
    .frame_written          (frame_written),
    .pixel_shift_valid      (pixel_shift_valid),
    .pixel_shift_ready      (pixel_shift_ready),
    .pixel_shift_x          (pixel_shift_x),
    .pixel_shift_y          (pixel_shift_y),
    .contrast_valid         (contrast_valid),
    .contrast_ready         (contrast_ready),
    .contrast_data          (contrast_data),
    .beat_push              (beat_push),
    .beat_data              (beat_data),
    .beat_last              (beat_last),
    .beat_first             (beat_first),
    .fifo_full              (fifo_full),
    .display_reset          (display_reset),
    .bank_read              (bank_read),
    .bank_read_next         (bank_read_next),
    .bank_read_even_address (bank_read_even_address),
    .bank_read_odd_address  (bank_read_odd_address),
    .bank_read_slot         (bank_read_slot),
    .tap_position_load      (tap_position_load),
    .tap_source_column      (tap_source_column),
    .tap_source_row         (tap_source_row),
    .tap_code_load          (tap_code_load),
    .tap_column_load        (tap_column_load),
    .tap_row_load           (tap_row_load),
    .tap_row_group          (tap_row_group),
    .tap_data               (tap_data)
  );

  // OUTPUT CROSSING
  logic        fifo_read_valid;
  logic        fifo_read_ready;
  logic [63:0] fifo_read_data;
  logic        fifo_read_last;
  logic        fifo_read_first;

  staghorn_out_fifo u_out_fifo (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_push     (beat_push),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_first    (beat_first),
    .fifo_full     (fifo_full),
    .display_reset (display_reset),
    .disp_clk      (clk_disp),
    .disp_rst_n    (disp_rst_n),
    .read_valid    (fifo_read_valid),
    .read_ready    (fifo_read_ready),
    .read_data     (fifo_read_data),
    .read_last     (fifo_read_last),
    .read_first    (fifo_read_first)
  );

  staghorn_axis_out u_axis_out (
    .disp_clk      (clk_disp),
    .disp_rst_n    (disp_rst_n),
    .scan_en       (scan_en),
    .read_valid    (fifo_read_valid),
    .read_ready    (fifo_read_ready),
    .read_data     (fifo_read_data),
    .read_last     (fifo_read_last),
    .read_first    (fifo_read_first),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

endmodule
