// Bicubic warp of the mask, subtraction from the contrast line and output beats.
module staghorn_warp
  import staghorn_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // FRAME CONTROL AND CONFIGURATION
  input  logic                              frame_start,
  input  logic                              flush,
  input  logic [5:0]                        width_blocks,
  input  logic [5:0]                        height_blocks,
  input  logic [15:0]                       output_offset,
  output logic                              frame_written,

  // PIXEL SHIFTS
  input  logic                              pixel_shift_valid,
  output logic                              pixel_shift_ready,
  input  logic [11:0]                       pixel_shift_x,
  input  logic [11:0]                       pixel_shift_y,

  // CONTRAST STREAM
  input  logic                              contrast_valid,
  output logic                              contrast_ready,
  input  logic [63:0]                       contrast_data,

  // OUTPUT BEATS
  output logic                              beat_push,
  output logic [63:0]                       beat_data,
  output logic                              beat_last,
  output logic                              beat_first,
  input  logic                              fifo_full,
  input  logic                              display_reset,

  // LINE BANK READS
  output logic                              bank_read,
  output logic                              bank_read_next,               // bank_read of the next cycle
  output logic [6:0]                        bank_read_even_address,
  output logic [6:0]                        bank_read_odd_address,
  output logic [7:0]                        bank_read_slot,

  // TAP SELECTOR
  output logic                              tap_position_load,
  output logic [11:0]                       tap_source_column,
  output logic [11:0]                       tap_source_row,
  output logic                              tap_code_load,
  output logic                              tap_column_load,
  output logic                              tap_row_load,
  output logic [1:0]                        tap_row_group,
  input  logic [MULTIPLIERS / 5 * 64 - 1:0] tap_data
);

  localparam int ROWS_PER_CYCLE = MULTIPLIERS / 5;              // tap rows filtered a cycle
  localparam logic [1:0] LAST_PHASE = 2'(CYCLES_PER_PIXEL - 1);
  localparam int STAGES = 11;

  // PHASE TABLE
  function automatic logic [35:0] phase_weights(input int phase);
    int m0;
    int m1;
    int m2;
    int m3;
    m0 = (phase * (32 - phase) * (32 - phase) + 128) >> 8;
    m3 = (phase * phase * (32 - phase) + 128) >> 8;
    m2 = (phase * (1024 + 128 * phase - 3 * phase * phase) + 128) >> 8;
    m1 = 256 + m0 + m3 - m2;
    return {9'(m3), 9'(m2), 9'(m1), 9'(m0)};
  endfunction

  function automatic logic [32 * 36 - 1:0] build_phase_table();
    logic [32 * 36 - 1:0] weights;
    for (int phase = 0; phase < 32; phase++) begin
      weights[36 * phase +: 36] = phase_weights(phase);
    end
    return weights;
  endfunction

  localparam logic [32 * 36 - 1:0] PHASE_TABLE = build_phase_table();

  logic signed [11:0] frame_width;
  logic signed [11:0] frame_height;

  assign frame_width = signed'({1'b0, width_blocks, 5'd0});
  assign frame_height = signed'({1'b0, height_blocks, 5'd0});

  // STAGE VALID AND PHASE
  // Stage s of a pixel in phase g runs in cycle R - 1 + s + g, where R is the cycle in which
  // the line bank pins hold its read. Each pixel spends CYCLES_PER_PIXEL phases in every stage.
  logic [STAGES - 1:0] stage_valid;
  logic [1:0]          stage_phase [STAGES];
  logic [STAGES - 1:0] stage_first;

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_first
    assign stage_first[stage] = stage_valid[stage] & (stage_phase[stage] == 2'd0);
  end

  // ISSUE
  // A pixel is issued only when its contrast word is held here, and that word's entry also
  // keeps the output beat until the FIFO takes it, so the pipeline never stalls.
  logic [9:0]  issue_column;
  logic [9:0]  issue_row;
  logic        issue_slot;
  logic        word_start;
  logic        word_available;
  logic        issue;

  assign issue_slot = ~stage_valid[0] | (stage_phase[0] == LAST_PHASE);
  assign word_start = (issue_column[1:0] == 2'd0);
  assign pixel_shift_ready = issue_slot & (~word_start | word_available);
  assign issue = pixel_shift_valid & pixel_shift_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_phase[stage] <= '0;
      end
    end else if (flush) begin
      stage_valid <= '0;
    end else begin
      if (issue) begin
        stage_valid[0] <= 1'b1;
        stage_phase[0] <= 2'd0;
      end else if (stage_valid[0] && stage_phase[0] != LAST_PHASE) begin
        stage_phase[0] <= stage_phase[0] + 2'd1;
      end else begin
        stage_valid[0] <= 1'b0;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_phase[stage] <= stage_phase[stage - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_column <= '0;
      issue_row <= '0;
    end else if (frame_start | flush) begin
      issue_column <= '0;
      issue_row <= '0;
    end else if (issue) begin
      if ({1'b0, issue_column} == 11'(frame_width) - 11'd1) begin
        issue_column <= '0;
        issue_row <= issue_row + 10'd1;
      end else begin
        issue_column <= issue_column + 10'd1;
      end
    end
  end

  // SOURCE POSITION AND FETCH ADDRESS
  // The fetch window is clamped to the frame, so every in-frame tap is among the fetched words.
  logic signed [11:0] source_column;
  logic signed [11:0] source_row;
  logic signed [11:0] column_base_raw;
  logic signed [11:0] row_base_raw;
  logic [9:0]         column_base;
  logic [9:0]         row_base;
  logic [7:0]         base_word;
  logic [7:0]         slot_next;

  assign source_column = signed'({2'b0, issue_column}) + 12'(signed'(pixel_shift_x[11:8]));
  assign source_row = signed'({2'b0, issue_row}) + 12'(signed'(pixel_shift_y[11:8]));
  assign column_base_raw = source_column - 12'sd1;
  assign row_base_raw = source_row - 12'sd1;

  always_comb begin
    if (column_base_raw < 0) begin
      column_base = '0;
    end else if (column_base_raw > frame_width - 12'sd4) begin
      column_base = 10'(frame_width - 12'sd4);
    end else begin
      column_base = column_base_raw[9:0];
    end

    if (row_base_raw < 0) begin
      row_base = '0;
    end else if (row_base_raw > frame_height - 12'sd4) begin
      row_base = 10'(frame_height - 12'sd4);
    end else begin
      row_base = row_base_raw[9:0];
    end

    for (int row_class = 0; row_class < 4; row_class++) begin
      if (2'(row_class) >= row_base[1:0]) begin
        slot_next[2 * row_class +: 2] = row_base[3:2];
      end else begin
        slot_next[2 * row_class +: 2] = row_base[3:2] + 2'd1;
      end
    end
  end

  assign base_word = column_base[9:2];

  logic [4:0] fetch_phase_x;
  logic [4:0] fetch_phase_y;

  always_ff @(posedge clk) begin
    if (issue) begin
      tap_source_column <= source_column;
      tap_source_row <= source_row;
      fetch_phase_x <= pixel_shift_x[7:3];
      fetch_phase_y <= pixel_shift_y[7:3];
      bank_read_odd_address <= base_word[7:1];
      bank_read_even_address <= base_word[7:1] + 7'(base_word[0]);
      bank_read_slot <= slot_next;
    end
  end

  // STAGE STROBES
  assign bank_read = stage_first[0];

  // An issued pixel enters stage 0 in phase 0, and no other transition leads to phase 0 there.
  assign bank_read_next = issue & ~flush;
  assign tap_position_load = stage_first[1];
  assign tap_code_load = stage_first[2];
  assign tap_column_load = stage_first[3];
  assign tap_row_load = stage_valid[4];
  assign tap_row_group = stage_phase[4];

  // PHASES ALONG THE PIPELINE
  logic [4:0] pin_phase_x;
  logic [4:0] pin_phase_y;
  logic [4:0] capture_phase_x;
  logic [4:0] capture_phase_y;
  logic [4:0] filter_phase_y;

  always_ff @(posedge clk) begin
    if (stage_first[1]) begin
      pin_phase_x <= fetch_phase_x;
      pin_phase_y <= fetch_phase_y;
    end
    if (stage_first[3]) begin
      capture_phase_x <= pin_phase_x;
      capture_phase_y <= pin_phase_y;
    end
    if (stage_first[5]) begin
      filter_phase_y <= capture_phase_y;
    end
  end

  // HORIZONTAL PASS
  logic                                     horizontal_weight_clk;
  logic [35:0]                              horizontal_weights;
  logic                                     horizontal_product_clk;
  logic [ROWS_PER_CYCLE - 1:0][3:0][24:0]   horizontal_products;
  logic                                     horizontal_clk;
  logic [ROWS_PER_CYCLE - 1:0][15:0]        horizontal;

  staghorn_clock_gate u_horizontal_weight_gate (
    .clk       (clk),
    .enable    (stage_first[4]),
    .scan_en   (scan_en),
    .gated_clk (horizontal_weight_clk)
  );

  always_ff @(posedge horizontal_weight_clk) begin
    horizontal_weights <= PHASE_TABLE[36 * capture_phase_x +: 36];
  end

  staghorn_clock_gate u_horizontal_product_gate (
    .clk       (clk),
    .enable    (stage_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (horizontal_product_clk)
  );

  staghorn_clock_gate u_horizontal_gate (
    .clk       (clk),
    .enable    (stage_valid[6]),
    .scan_en   (scan_en),
    .gated_clk (horizontal_clk)
  );

  for (genvar row = 0; row < ROWS_PER_CYCLE; row++) begin : gen_horizontal
    logic signed [26:0] sum;

    for (genvar tap = 0; tap < 4; tap++) begin : gen_tap
      always_ff @(posedge horizontal_product_clk) begin
        horizontal_products[row][tap] <= tap_data[64 * row + 16 * tap +: 16] * horizontal_weights[9 * tap +: 9];
      end
    end

    assign sum = signed'(27'(horizontal_products[row][1])) + signed'(27'(horizontal_products[row][2]))
               - signed'(27'(horizontal_products[row][0])) - signed'(27'(horizontal_products[row][3]))
               + 27'sd128;

    always_ff @(posedge horizontal_clk) begin
      if (sum < 0) begin
        horizontal[row] <= '0;
      end else if (sum[26:24] != 3'd0) begin
        horizontal[row] <= 16'hffff;
      end else begin
        horizontal[row] <= sum[23:8];
      end
    end
  end

  // VERTICAL PASS
  // Tap rows 0 and 3 carry negative weights. The signed terms of a cycle are registered
  // before they are accumulated, and the rounding constant enters with the first of them.
  logic [35:0]                              vertical_table;
  logic [ROWS_PER_CYCLE - 1:0][8:0]         vertical_weights;
  logic                                     vertical_product_clk;
  logic [ROWS_PER_CYCLE - 1:0][24:0]        vertical_products;
  logic signed [27:0]                       vertical_terms_next;
  logic                                     vertical_terms_clk;
  logic signed [27:0]                       vertical_terms;
  logic signed [27:0]                       vertical_sum;
  logic signed [27:0]                       vertical_total;
  logic                                     vertical_sum_clk;
  logic [15:0]                              warped;

  assign vertical_table = PHASE_TABLE[36 * filter_phase_y +: 36];

  always_ff @(posedge horizontal_clk) begin
    for (int row = 0; row < ROWS_PER_CYCLE; row++) begin
      vertical_weights[row] <= vertical_table[9 * (stage_phase[6] * ROWS_PER_CYCLE + row) +: 9];
    end
  end

  staghorn_clock_gate u_vertical_product_gate (
    .clk       (clk),
    .enable    (stage_valid[7]),
    .scan_en   (scan_en),
    .gated_clk (vertical_product_clk)
  );

  for (genvar row = 0; row < ROWS_PER_CYCLE; row++) begin : gen_vertical
    always_ff @(posedge vertical_product_clk) begin
      vertical_products[row] <= horizontal[row] * vertical_weights[row];
    end
  end

  always_comb begin
    vertical_terms_next = (stage_phase[8] == 2'd0) ? 28'sd128 : 28'sd0;
    for (int row = 0; row < ROWS_PER_CYCLE; row++) begin
      int tap_row;
      tap_row = int'(stage_phase[8]) * ROWS_PER_CYCLE + row;
      if (tap_row == 0 || tap_row == 3) begin
        vertical_terms_next = vertical_terms_next - signed'(28'(vertical_products[row]));
      end else begin
        vertical_terms_next = vertical_terms_next + signed'(28'(vertical_products[row]));
      end
    end
  end

  staghorn_clock_gate u_vertical_terms_gate (
    .clk       (clk),
    .enable    (stage_valid[8]),
    .scan_en   (scan_en),
    .gated_clk (vertical_terms_clk)
  );

  always_ff @(posedge vertical_terms_clk) begin
    vertical_terms <= vertical_terms_next;
  end

  assign vertical_total = vertical_sum + vertical_terms;

  staghorn_clock_gate u_vertical_sum_gate (
    .clk       (clk),
    .enable    (stage_valid[9]),
    .scan_en   (scan_en),
    .gated_clk (vertical_sum_clk)
  );

  always_ff @(posedge vertical_sum_clk) begin
    if (stage_phase[9] == 2'd0) begin
      vertical_sum <= vertical_terms;
    end else if (stage_phase[9] != LAST_PHASE) begin
      vertical_sum <= vertical_total;
    end else if (vertical_total < 0) begin
      warped <= '0;
    end else if (vertical_total[27:24] != 4'd0) begin
      warped <= 16'hffff;
    end else begin
      warped <= vertical_total[23:8];
    end
  end

  // CONTRAST ENTRIES
  // Each entry takes a contrast word, has its lanes replaced by output pixels, and is freed
  // when the beat is pushed or dropped.
  logic [2:0]  write_pointer;
  logic [2:0]  claim_pointer;
  logic [2:0]  result_pointer;
  logic [2:0]  head_pointer;
  logic [1:0]  result_lane;
  logic        contrast_write;
  logic        result_write;
  logic [15:0] result;
  logic [63:0] entry [4];

  assign contrast_ready = ~((write_pointer[2] != head_pointer[2]) & (write_pointer[1:0] == head_pointer[1:0]));
  assign contrast_write = contrast_valid & contrast_ready;
  assign word_available = (claim_pointer != write_pointer);
  assign result_write = stage_valid[10] & (stage_phase[10] == LAST_PHASE);

  // The contrast pixel and the offset are added while the warped value is being completed
  logic [16:0] raised_contrast;

  always_ff @(posedge vertical_sum_clk) begin
    if (stage_phase[9] == LAST_PHASE) begin
      raised_contrast <= {1'b0, entry[result_pointer[1:0]][16 * result_lane +: 16]} + {1'b0, output_offset};
    end
  end

  always_comb begin
    logic signed [17:0] difference;
    difference = signed'({1'b0, raised_contrast}) - signed'({2'b0, warped});
    if (difference < 0) begin
      result = '0;
    end else if (difference[17:16] != 2'd0) begin
      result = 16'hffff;
    end else begin
      result = difference[15:0];
    end
  end

  for (genvar index = 0; index < 4; index++) begin : gen_entry
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      logic        arrival;
      logic        lane_clk;
      logic [15:0] lane_data;

      assign arrival = contrast_write & (write_pointer[1:0] == 2'(index));

      staghorn_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (arrival | (result_write & (result_pointer[1:0] == 2'(index)) & (result_lane == 2'(lane)))),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_data <= arrival ? contrast_data[16 * lane +: 16] : result;
      end

      assign entry[index][16 * lane +: 16] = lane_data;
    end
  end

  // OUTPUT BEATS AND DROP RULE
  // After a display reset under a frame that has pushed beats, the rest of that frame is
  // dropped, and output resumes with the next frame's first beat.
  logic       complete;
  logic       release_beat;
  logic       frame_pushed;
  logic       dropping;
  logic [7:0] push_word;
  logic [9:0] push_row;
  logic       frame_end;

  assign complete = (head_pointer != result_pointer);
  assign beat_push = complete & ~dropping & ~fifo_full;
  assign release_beat = complete & (dropping | ~fifo_full);
  assign beat_data = entry[head_pointer[1:0]];
  assign beat_first = (push_word == 8'd0) && (push_row == 10'd0);
  assign beat_last = ({1'b0, push_word} == {width_blocks, 3'd0} - 9'd1);
  assign frame_end = beat_last && ({2'b0, push_row} == 12'(frame_height) - 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      claim_pointer <= '0;
      result_pointer <= '0;
      head_pointer <= '0;
      result_lane <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      claim_pointer <= '0;
      result_pointer <= '0;
      head_pointer <= '0;
      result_lane <= '0;
    end else begin
      if (contrast_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (issue && word_start) begin
        claim_pointer <= claim_pointer + 3'd1;
      end
      if (result_write) begin
        result_lane <= result_lane + 2'd1;
        if (result_lane == 2'd3) begin
          result_pointer <= result_pointer + 3'd1;
        end
      end
      if (release_beat) begin
        head_pointer <= head_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_word <= '0;
      push_row <= '0;
      frame_pushed <= 1'b0;
      dropping <= 1'b0;
      frame_written <= 1'b0;
    end else if (frame_start | flush) begin
      push_word <= '0;
      push_row <= '0;
      frame_pushed <= 1'b0;
      dropping <= 1'b0;
      frame_written <= 1'b0;
    end else begin
      frame_written <= release_beat & frame_end;
      if (beat_push) begin
        frame_pushed <= 1'b1;
      end
      if (display_reset && frame_pushed) begin
        dropping <= 1'b1;
      end
      if (release_beat) begin
        if (beat_last) begin
          push_word <= '0;
          push_row <= push_row + 10'd1;
        end else begin
          push_word <= push_word + 8'd1;
        end
      end
    end
  end

endmodule
