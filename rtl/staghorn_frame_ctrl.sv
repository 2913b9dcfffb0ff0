// Frame sequencing from configuration to the last written output beat.
module staghorn_frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] width_blocks,
  input  logic [5:0] height_blocks,
  input  logic       config_taken,
  input  logic       config_ended,
  input  logic       block_taken,
  input  logic       raster_taken,
  input  logic       point_fitted,
  input  logic       frame_written,
  output logic       frame_start,
  output logic       flush,
  output logic       field_ready,
  output logic       config_held,
  output logic       block_expected,
  output logic       raster_expected,
  output logic       raster_mask,
  output logic       raster_contrast,
  output logic [9:0] raster_mask_row
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_COMPLETE
  } frame_state_t;

  frame_state_t frame_state;

  logic [4:0]  block_column;
  logic [4:0]  block_row;
  logic        blocks_started;
  logic        blocks_done;
  logic [10:0] raster_count;                 // y + 8 of the next raster packet
  logic [4:0]  fitted_column;
  logic [4:0]  fitted_row;
  logic        fitted_done;

  logic [4:0] last_column;
  logic [4:0] last_row;
  logic       last_block;
  logic       last_raster;
  logic       last_fitted;

  assign last_column = 5'(width_blocks - 6'd1);
  assign last_row = 5'(height_blocks - 6'd1);
  assign last_block = block_column == last_column && block_row == last_row;
  assign last_raster = raster_count == {height_blocks, 5'd7};
  assign last_fitted = fitted_column == last_column && fitted_row == last_row;

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      frame_start <= 1'b0;
      flush <= 1'b0;
    end else begin
      frame_start <= config_ended;
      flush <= config_taken && frame_state == FRAME_OPEN;

      case (frame_state)
        FRAME_IDLE: begin
          if (config_ended) begin
            frame_state <= FRAME_OPEN;
          end
        end
        FRAME_OPEN: begin
          if (config_taken) begin
            frame_state <= FRAME_IDLE;
          end else if (raster_taken && last_raster) begin
            frame_state <= FRAME_COMPLETE;
          end
        end
        FRAME_COMPLETE: begin
          if (frame_written) begin
            frame_state <= FRAME_IDLE;
          end
        end
        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // PACKET COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_column <= 5'd0;
      block_row <= 5'd0;
      blocks_started <= 1'b0;
      blocks_done <= 1'b0;
      raster_count <= 11'd0;
    end else if (config_taken) begin
      block_column <= 5'd0;
      block_row <= 5'd0;
      blocks_started <= 1'b0;
      blocks_done <= 1'b0;
      raster_count <= 11'd0;
    end else begin
      if (block_taken) begin
        blocks_started <= 1'b1;
        if (last_block) begin
          blocks_done <= 1'b1;
        end
        if (block_column == last_column) begin
          block_column <= 5'd0;
          block_row <= block_row + 5'd1;
        end else begin
          block_column <= block_column + 5'd1;
        end
      end

      if (raster_taken) begin
        raster_count <= raster_count + 11'd1;
      end
    end
  end

  // EXPECTED PACKETS
  // Mask-only rasters R(-8) to R(-1) may arrive between block packets, the rest only after the last one.
  assign config_held = frame_state == FRAME_COMPLETE;
  assign block_expected = frame_state == FRAME_OPEN && !blocks_done;
  assign raster_expected = frame_state == FRAME_OPEN && (raster_contrast ? blocks_done : blocks_started);
  assign raster_mask = raster_count[10:5] < height_blocks;
  assign raster_contrast = raster_count[10:3] != 8'd0;
  assign raster_mask_row = raster_count[9:0];

  // FITTED POINTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitted_column <= 5'd0;
      fitted_row <= 5'd0;
      fitted_done <= 1'b0;
      field_ready <= 1'b0;
    end else if (flush || frame_start) begin
      fitted_column <= 5'd0;
      fitted_row <= 5'd0;
      fitted_done <= 1'b0;
      field_ready <= 1'b0;
    end else begin
      if (point_fitted) begin
        if (last_fitted) begin
          fitted_done <= 1'b1;
        end
        if (fitted_column == last_column) begin
          fitted_column <= 5'd0;
          fitted_row <= fitted_row + 5'd1;
        end else begin
          fitted_column <= fitted_column + 5'd1;
        end
      end

      if (fitted_done) begin
        field_ready <= 1'b1;
      end
    end
  end

endmodule
