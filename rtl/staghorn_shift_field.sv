// Grid shift store and bilinear interpolation of one shift pair per output pixel.
module staghorn_shift_field
  import staghorn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FRAME CONTROL AND CONFIGURATION
  input  logic        frame_start,
  input  logic        flush,
  input  logic        field_ready,
  input  logic [5:0]  width_blocks,
  input  logic [5:0]  height_blocks,

  // POINT SHIFTS
  input  logic        shift_valid,
  input  logic [4:0]  shift_gx,
  input  logic [4:0]  shift_gy,
  input  logic [11:0] shift_x,
  input  logic [11:0] shift_y,

  // PIXEL SHIFTS
  output logic        pixel_shift_valid,
  input  logic        pixel_shift_ready,
  output logic [11:0] pixel_shift_x,
  output logic [11:0] pixel_shift_y
);

  // FRAME LIMITS
  // The configuration settles at least eleven cycles before frame_start, so these copies
  // are loaded every cycle and keep the subtractions off the sequencing paths.
  logic [5:0]  last_block;                           // GW - 1
  logic [3:0]  final_pair;                           // last pair of grid columns
  logic [9:0]  last_row;                             // H - 1
  logic [10:0] vertical_limit;                       // 32 (GH - 1)
  logic [4:0]  limit_row;                            // GH - 2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_block <= 6'd1;
      final_pair <= 4'd0;
      last_row <= 10'd63;
      vertical_limit <= 11'd32;
      limit_row <= 5'd0;
    end else begin
      last_block <= width_blocks - 6'd1;
      final_pair <= 4'((width_blocks - 6'd1) >> 1);
      last_row <= 10'({height_blocks, 5'd0} - 11'd1);
      vertical_limit <= {height_blocks - 6'd1, 5'd0};
      limit_row <= 5'(height_blocks - 6'd2);
    end
  end

  // POINT WRITES
  // Two points share a word and the macro has no bit mask, so an even point waits for its odd neighbour.
  logic [23:0] incoming_point;
  logic [23:0] even_point;
  logic        point_write;
  logic [63:0] point_word;
  logic        point_word_clk;

  assign incoming_point = {shift_y, shift_x};
  assign point_write = shift_valid & (shift_gx[0] | ({1'b0, shift_gx} == last_block));

  always_ff @(posedge clk) begin
    if (shift_valid & ~shift_gx[0]) begin
      even_point <= incoming_point;
    end
  end

  staghorn_clock_gate u_point_word_gate (
    .clk       (clk),
    .enable    (point_write),
    .scan_en   (scan_en),
    .gated_clk (point_word_clk)
  );

  always_ff @(posedge point_word_clk) begin
    if (shift_gx[0]) begin
      point_word <= {{4{shift_y[11]}}, shift_y, {4{shift_x[11]}}, shift_x,
                     {4{even_point[23]}}, even_point[23:12], {4{even_point[11]}}, even_point[11:0]};
    end else begin
      point_word <= {32'd0, {4{shift_y[11]}}, shift_y, {4{shift_x[11]}}, shift_x};
    end
  end

  // MACRO PORT
  logic        read_issue;
  logic [8:0]  read_address;
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [63:0] ram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
    end else begin
      ram_enable <= point_write | read_issue;
      ram_write <= point_write;
      if (point_write) begin
        ram_address <= {shift_gy, shift_gx[4:1]};
      end else if (read_issue) begin
        ram_address <= read_address;
      end
    end
  end

  staghorn_sram_512x64 shift_field_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (point_word),
    .read_data  (ram_read_data)
  );

  // BLEND ROW OF THE PRODUCER
  // The producer blends grid rows gy0 and gy0 + 1 into one value per grid column, in the order
  // the interpolator uses them, and may run one frame row ahead of it.
  logic [9:0]  producer_row;
  logic [3:0]  producer_pair;
  logic [2:0]  producer_step;
  logic        producer_done;
  logic [10:0] vertical_position;
  logic [4:0]  blend_row;
  logic [5:0]  blend_weight;
  logic [5:0]  row_weight;                           // fy, registered for the blend
  logic        last_pair;

  always_comb begin
    if (producer_row < 10'd16) begin
      vertical_position = '0;
    end else if ({1'b0, producer_row} - 11'd16 >= vertical_limit) begin
      vertical_position = vertical_limit;
    end else begin
      vertical_position = {1'b0, producer_row} - 11'd16;
    end

    if (vertical_position == vertical_limit) begin
      blend_row = limit_row;
      blend_weight = 6'd32;
    end else begin
      blend_row = vertical_position[9:5];
      blend_weight = {1'b0, vertical_position[4:0]};
    end
  end

  // The row is stable for at least four cycles before a blend uses its weight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_weight <= '0;
    end else begin
      row_weight <= blend_weight;
    end
  end

  assign last_pair = producer_pair >= final_pair;

  // PRODUCER SEQUENCE
  // The pair starts by reading row gy0, step 1 reads row gy0 + 1, steps 2 and 3 capture
  // the words, step 4 blends the even column and step 5 the odd one.
  logic [1:0]  blend_count;
  logic        blend_push;
  logic        pair_start;

  assign pair_start = field_ready & ~producer_done & (producer_step == 3'd0) & (blend_count == 2'd0);
  assign read_issue = pair_start | (producer_step == 3'd1);
  assign read_address = (producer_step == 3'd1) ? {blend_row + 5'd1, producer_pair} : {blend_row, producer_pair};
  assign blend_push = (producer_step == 3'd4) | (producer_step == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      producer_row <= '0;
      producer_pair <= '0;
      producer_step <= '0;
      producer_done <= 1'b0;
    end else if (frame_start | flush) begin
      producer_row <= '0;
      producer_pair <= '0;
      producer_step <= '0;
      producer_done <= 1'b0;
    end else begin
      if (pair_start) begin
        producer_step <= 3'd1;
      end else if (producer_step == 3'd4 && last_pair && width_blocks[0]) begin
        producer_step <= 3'd0;
      end else if (producer_step == 3'd5) begin
        producer_step <= 3'd0;
      end else if (producer_step != 3'd0) begin
        producer_step <= producer_step + 3'd1;
      end

      if ((producer_step == 3'd5) || (producer_step == 3'd4 && last_pair && width_blocks[0])) begin
        if (last_pair) begin
          producer_pair <= '0;
          if (producer_row == last_row) begin
            producer_done <= 1'b1;
          end else begin
            producer_row <= producer_row + 10'd1;
          end
        end else begin
          producer_pair <= producer_pair + 4'd1;
        end
      end
    end
  end

  // WORD CAPTURE
  // After the even column the odd points move down, so the blend always takes the low half.
  logic        first_word_clk;
  logic        second_word_clk;
  logic [63:0] first_word;
  logic [63:0] second_word;

  staghorn_clock_gate u_first_word_gate (
    .clk       (clk),
    .enable    ((producer_step == 3'd2) | (producer_step == 3'd4)),
    .scan_en   (scan_en),
    .gated_clk (first_word_clk)
  );

  staghorn_clock_gate u_second_word_gate (
    .clk       (clk),
    .enable    ((producer_step == 3'd3) | (producer_step == 3'd4)),
    .scan_en   (scan_en),
    .gated_clk (second_word_clk)
  );

  always_ff @(posedge first_word_clk) begin
    if (producer_step == 3'd4) begin
      first_word[31:0] <= first_word[63:32];
    end else begin
      first_word <= ram_read_data;
    end
  end

  always_ff @(posedge second_word_clk) begin
    if (producer_step == 3'd4) begin
      second_word[31:0] <= second_word[63:32];
    end else begin
      second_word <= ram_read_data;
    end
  end

  // VERTICAL BLEND
  // V = (32 - fy) * S0 + fy * S1, written as 32 * S0 + fy * (S1 - S0)
  logic [31:0]        upper_point;
  logic [31:0]        lower_point;
  logic signed [16:0] blend_x;
  logic signed [16:0] blend_y;

  assign upper_point = first_word[31:0];
  assign lower_point = second_word[31:0];

  always_comb begin
    logic signed [12:0] difference_x;
    logic signed [12:0] difference_y;
    logic signed [19:0] product_x;
    logic signed [19:0] product_y;
    difference_x = signed'({lower_point[11], lower_point[11:0]}) - signed'({upper_point[11], upper_point[11:0]});
    difference_y = signed'({lower_point[27], lower_point[27:16]}) - signed'({upper_point[27], upper_point[27:16]});
    product_x = difference_x * signed'({1'b0, row_weight});
    product_y = difference_y * signed'({1'b0, row_weight});
    blend_x = 17'(signed'({upper_point[11:0], 5'd0}) + product_x);
    blend_y = 17'(signed'({upper_point[27:16], 5'd0}) + product_y);
  end

  // BLEND QUEUE
  logic [33:0] blend_head;
  logic [33:0] blend_next;
  logic        pop_one;
  logic        pop_two;
  logic [1:0]  blend_left;
  logic        head_clk;
  logic        next_clk;

  assign blend_left = blend_count - {pop_two, pop_one};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_count <= '0;
    end else if (frame_start | flush) begin
      blend_count <= '0;
    end else begin
      blend_count <= blend_left + {1'b0, blend_push};
    end
  end

  staghorn_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (pop_one | (blend_push & (blend_left == 2'd0))),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  staghorn_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (blend_push & (blend_left == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (blend_push & (blend_left == 2'd0)) begin
      blend_head <= {blend_y, blend_x};
    end else begin
      blend_head <= blend_next;
    end
  end

  always_ff @(posedge next_clk) begin
    blend_next <= {blend_y, blend_x};
  end

  // HORIZONTAL INTERPOLATION
  // Along a row T steps by V[g + 1] - V[g] between the grid columns and stays flat
  // beyond the outer ones. T carries the rounding constant 512, so the shift is T >> 10.
  typedef enum logic [1:0] {
    ROW_WAIT,
    RUN,
    SEGMENT_WAIT,
    DONE
  } consumer_state_t;

  consumer_state_t     consumer_state;
  logic [9:0]          column;
  logic [9:0]          row;
  logic signed [21:0]  total_x;
  logic signed [21:0]  total_y;
  logic signed [17:0]  step_x;
  logic signed [17:0]  step_y;
  logic signed [16:0]  right_x;
  logic signed [16:0]  right_y;

  logic                handshake;
  logic                last_column;
  logic                ramp;
  logic                boundary;
  logic                row_load;
  logic                segment_load;
  logic                row_end;

  assign pixel_shift_valid = (consumer_state == RUN);
  assign pixel_shift_x = total_x[21:10];
  assign pixel_shift_y = total_y[21:10];

  assign handshake = pixel_shift_valid & pixel_shift_ready;
  // Column tests on the 32-pixel block index: T ramps from x = 16 to W - 16, and the
  // segment changes after x = 32b + 15 for b = 1 to GW - 2.
  logic [5:0] column_block;

  assign column_block = {1'b0, column[9:5]};
  assign last_column = (column_block == last_block) && (column[4:0] == 5'd31);
  assign ramp = ((column_block != 6'd0) || column[4]) && ((column_block < last_block) || ((column_block == last_block) && !column[4]));
  assign boundary = (column[4:0] == 5'd15) && (column_block != 6'd0) && (column_block < last_block);
  assign row_end = handshake & last_column & (row != last_row);

  assign row_load = field_ready & (blend_count == 2'd2) & ((consumer_state == ROW_WAIT) | row_end);
  assign segment_load = (blend_count != 2'd0)
                      & ((consumer_state == SEGMENT_WAIT) | (handshake & ~last_column & boundary));
  assign pop_two = row_load;
  assign pop_one = segment_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumer_state <= ROW_WAIT;
      column <= '0;
      row <= '0;
    end else if (frame_start | flush) begin
      consumer_state <= ROW_WAIT;
      column <= '0;
      row <= '0;
    end else begin
      case (consumer_state)
        ROW_WAIT: begin
          if (row_load) begin
            consumer_state <= RUN;
          end
        end
        RUN: begin
          if (handshake) begin
            if (last_column) begin
              column <= '0;
              if (row_end) begin
                row <= row + 10'd1;
                if (!row_load) begin
                  consumer_state <= ROW_WAIT;
                end
              end else begin
                consumer_state <= DONE;
              end
            end else begin
              column <= column + 10'd1;
              if (boundary && !segment_load) begin
                consumer_state <= SEGMENT_WAIT;
              end
            end
          end
        end
        SEGMENT_WAIT: begin
          if (segment_load) begin
            consumer_state <= RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // T, step and right-hand blend registers
  logic total_clk;
  logic blend_clk;

  staghorn_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (row_load | (handshake & ramp)),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  staghorn_clock_gate u_blend_gate (
    .clk       (clk),
    .enable    (row_load | segment_load),
    .scan_en   (scan_en),
    .gated_clk (blend_clk)
  );

  always_ff @(posedge total_clk) begin
    if (row_load) begin
      total_x <= 22'(signed'(blend_head[16:0]) * 32) + 22'sd512;
      total_y <= 22'(signed'(blend_head[33:17]) * 32) + 22'sd512;
    end else begin
      total_x <= total_x + 22'(step_x);
      total_y <= total_y + 22'(step_y);
    end
  end

  // A row load takes V[0] and V[1] from the queue, a segment load takes V[m + 1] behind V[m].
  // Both differences are formed ahead of the load decision, which arrives late from the warp.
  always_ff @(posedge blend_clk) begin
    if (row_load) begin
      right_x <= blend_next[16:0];
      right_y <= blend_next[33:17];
      step_x <= 18'(signed'(blend_next[16:0])) - 18'(signed'(blend_head[16:0]));
      step_y <= 18'(signed'(blend_next[33:17])) - 18'(signed'(blend_head[33:17]));
    end else begin
      right_x <= blend_head[16:0];
      right_y <= blend_head[33:17];
      step_x <= 18'(signed'(blend_head[16:0])) - 18'(right_x);
      step_y <= 18'(signed'(blend_head[33:17])) - 18'(right_y);
    end
  end

endmodule
