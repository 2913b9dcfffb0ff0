// Input stream unpacker with log conversion and steering of words to their units.
module staghorn_unpacker
  import staghorn_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [63:0]                          s_axis_tdata,
  input  logic                                 s_axis_tvalid,
  input  logic                                 s_axis_tlast,
  output logic                                 s_axis_tready,

  input  logic [5:0]                           width_blocks,
  input  logic [TABLE_ENTRIES*LOG_BITS-1:0]    log_table,
  output logic                                 config_write,
  output logic [3:0]                           config_index,
  output logic [63:0]                          config_data,

  input  logic                                 frame_start,
  input  logic                                 flush,
  input  logic                                 config_held,
  input  logic                                 block_expected,
  input  logic                                 raster_expected,
  input  logic                                 raster_mask,
  input  logic                                 raster_contrast,
  input  logic [9:0]                           raster_mask_row,
  output logic                                 config_taken,
  output logic                                 config_ended,
  output logic                                 block_taken,
  output logic                                 raster_taken,

  output logic                                 load_valid,
  input  logic                                 load_ready,
  output logic [63:0]                          load_data,
  output logic                                 load_last,

  output logic                                 mask_valid,
  input  logic                                 mask_ready,
  output logic [63:0]                          mask_data,
  output logic [9:0]                           mask_row,
  output logic [7:0]                           mask_word,

  output logic                                 contrast_valid,
  input  logic                                 contrast_ready,
  output logic [63:0]                          contrast_data
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_RASTER = 2'd2;

  localparam logic [1:0] TO_LOAD = 2'd0;
  localparam logic [1:0] TO_MASK = 2'd1;
  localparam logic [1:0] TO_CONTRAST = 2'd2;

  typedef enum logic [2:0] {
    SEEK_CONFIG,
    WAIT_HEADER,
    TAKE_PAYLOAD,
    PAD_PAYLOAD,
    DISCARD_PACKET,
    WAIT_START
  } parse_state_t;

  // INPUT BUFFER
  // The spare register catches the beat already in flight when the head stalls.
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        head_pop;
  logic        input_accept;
  logic        head_load;
  logic        spare_load;
  logic        spare_valid_next;
  logic        head_clk;
  logic        spare_clk;

  assign input_accept = s_axis_tvalid && s_axis_tready;
  assign head_load = (!head_valid || head_pop) && (spare_valid || input_accept);
  assign spare_load = input_accept && head_valid && (spare_valid || !head_pop);
  assign spare_valid_next = spare_load || (spare_valid && !head_pop);

  staghorn_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  staghorn_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : s_axis_tdata;
    head_last <= spare_valid ? spare_last : s_axis_tlast;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= s_axis_tdata;
    spare_last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      head_valid <= (head_valid && !head_pop) || spare_valid || input_accept;
      spare_valid <= spare_valid_next;
      s_axis_tready <= !spare_valid_next;
    end
  end

  // PACKET PARSER
  parse_state_t parse_state;
  logic [1:0]   packet_kind;
  logic         packet_mask;                 // raster packet carries a mask row
  logic         packet_contrast;             // raster packet carries a contrast row
  logic [9:0]   packet_row;
  logic [8:0]   beat_index;
  logic [8:0]   last_index;
  logic [4:0]   last_block_column;
  logic         last_payload;
  logic         header_beat;
  logic [1:0]   header_kind;
  logic         header_wanted;
  logic         padding;
  logic         word_emit;
  logic         advance;

  assign header_beat = head_data[63];
  assign header_kind = head_data[57:56];
  assign padding = parse_state == PAD_PAYLOAD;
  assign last_block_column = 5'(width_blocks - 6'd1);

  always_comb begin
    case (packet_kind)
      KIND_CONFIG: last_index = 9'd11;
      KIND_BLOCK: last_index = 9'(WORDS_PER_POINT - 1);
      default: last_index = (packet_mask && packet_contrast) ? {last_block_column, 4'hf} : {1'b0, last_block_column, 3'h7};
    endcase
  end

  assign last_payload = beat_index == last_index;

  always_comb begin
    case (header_kind)
      KIND_CONFIG: header_wanted = !config_held;
      KIND_BLOCK: header_wanted = block_expected;
      KIND_RASTER: header_wanted = raster_expected;
      default: header_wanted = 1'b0;
    endcase
  end

  always_comb begin
    head_pop = 1'b0;
    word_emit = 1'b0;
    config_write = 1'b0;
    case (parse_state)
      SEEK_CONFIG, WAIT_HEADER: begin
        head_pop = head_valid && !(header_beat && header_kind == KIND_CONFIG && config_held);
      end
      TAKE_PAYLOAD: begin
        if (packet_kind == KIND_CONFIG) begin
          head_pop = head_valid;
          config_write = head_valid;
        end else begin
          head_pop = head_valid && advance;
          word_emit = head_pop;
        end
      end
      PAD_PAYLOAD: begin
        if (packet_kind == KIND_CONFIG) begin
          config_write = 1'b1;
        end else begin
          word_emit = advance;
        end
      end
      DISCARD_PACKET: begin
        head_pop = head_valid;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= SEEK_CONFIG;
      packet_kind <= KIND_CONFIG;
      packet_mask <= 1'b0;
      packet_contrast <= 1'b0;
      packet_row <= 10'd0;
      beat_index <= 9'd0;
      config_taken <= 1'b0;
      config_ended <= 1'b0;
      block_taken <= 1'b0;
      raster_taken <= 1'b0;
    end else begin
      config_taken <= 1'b0;
      config_ended <= 1'b0;
      block_taken <= 1'b0;
      raster_taken <= 1'b0;

      case (parse_state)
        // Until the first configuration header only that header is recognised
        SEEK_CONFIG, WAIT_HEADER: begin
          if (head_pop && header_beat) begin
            if (header_wanted && (parse_state == WAIT_HEADER || header_kind == KIND_CONFIG)) begin
              packet_kind <= header_kind;
              packet_mask <= raster_mask;
              packet_contrast <= raster_contrast;
              packet_row <= raster_mask_row;
              beat_index <= 9'd0;
              config_taken <= header_kind == KIND_CONFIG;
              block_taken <= header_kind == KIND_BLOCK;
              raster_taken <= header_kind == KIND_RASTER;
              if (head_last) begin
                parse_state <= PAD_PAYLOAD;
              end else begin
                parse_state <= TAKE_PAYLOAD;
              end
            end else if (parse_state == WAIT_HEADER && !head_last) begin
              parse_state <= DISCARD_PACKET;
            end
          end
        end

        TAKE_PAYLOAD, PAD_PAYLOAD: begin
          if (word_emit || config_write) begin
            beat_index <= beat_index + 9'd1;
            if (last_payload) begin
              config_ended <= packet_kind == KIND_CONFIG;
              if (parse_state == TAKE_PAYLOAD && !head_last) begin
                parse_state <= DISCARD_PACKET;
              end else if (packet_kind == KIND_CONFIG) begin
                parse_state <= WAIT_START;
              end else begin
                parse_state <= WAIT_HEADER;
              end
            end else if (parse_state == TAKE_PAYLOAD && head_last) begin
              parse_state <= PAD_PAYLOAD;
            end
          end
        end

        DISCARD_PACKET: begin
          if (head_pop && head_last) begin
            parse_state <= WAIT_HEADER;
          end
        end

        // Headers wait until frame control has opened the new frame
        WAIT_START: begin
          if (frame_start) begin
            parse_state <= WAIT_HEADER;
          end
        end

        default: begin
          parse_state <= SEEK_CONFIG;
        end
      endcase
    end
  end

  // CONFIGURATION BEATS
  logic [63:0] payload_data;

  assign payload_data = padding ? 64'd0 : head_data;
  assign config_index = beat_index[3:0] + 4'd1;
  assign config_data = payload_data;

  // WORD STEERING
  logic [1:0] word_destination;
  logic [7:0] word_column;

  always_comb begin
    if (packet_kind == KIND_BLOCK) begin
      word_destination = TO_LOAD;
    end else if (packet_mask && packet_contrast) begin
      word_destination = beat_index[0] ? TO_MASK : TO_CONTRAST;
    end else if (packet_mask) begin
      word_destination = TO_MASK;
    end else begin
      word_destination = TO_CONTRAST;
    end
  end

  assign word_column = packet_contrast ? beat_index[8:1] : beat_index[7:0];

  // CONVERSION PIPELINE
  // Each lane registers its raw pixel ahead of the table lookup, so that the parser state
  // reaches only registers and never the table selects.
  logic        raw_valid;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        output_valid;
  logic [1:0]  raw_destination;
  logic [1:0]  stage1_destination;
  logic [1:0]  stage2_destination;
  logic [1:0]  stage3_destination;
  logic [1:0]  output_destination;
  logic        raw_last;
  logic        stage1_last;
  logic        stage2_last;
  logic        stage3_last;
  logic [9:0]  raw_row;
  logic [9:0]  stage1_row;
  logic [9:0]  stage2_row;
  logic [9:0]  stage3_row;
  logic [7:0]  raw_column;
  logic [7:0]  stage1_column;
  logic [7:0]  stage2_column;
  logic [7:0]  stage3_column;
  logic        raw_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        output_clk;
  logic        output_taken;
  logic [63:0] output_data;

  assign output_taken = (load_valid && load_ready) || (mask_valid && mask_ready) || (contrast_valid && contrast_ready);
  assign advance = !output_valid || output_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      output_valid <= 1'b0;
    end else if (flush) begin
      raw_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      output_valid <= 1'b0;
    end else if (advance) begin
      raw_valid <= word_emit;
      stage1_valid <= raw_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      output_valid <= stage3_valid;
    end
  end

  staghorn_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (word_emit),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  staghorn_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (advance && raw_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  staghorn_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (advance && stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  staghorn_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (advance && stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  staghorn_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (advance && stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_destination <= word_destination;
    raw_last <= packet_kind == KIND_BLOCK && last_payload;
    raw_row <= packet_row;
    raw_column <= word_column;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_destination <= raw_destination;
    stage1_last <= raw_last;
    stage1_row <= raw_row;
    stage1_column <= raw_column;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_destination <= stage1_destination;
    stage2_last <= stage1_last;
    stage2_row <= stage1_row;
    stage2_column <= stage1_column;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_destination <= stage2_destination;
    stage3_last <= stage2_last;
    stage3_row <= stage2_row;
    stage3_column <= stage2_column;
  end

  always_ff @(posedge output_clk) begin
    output_destination <= stage3_destination;
    load_last <= stage3_last;
    mask_row <= stage3_row;
    mask_word <= stage3_column;
  end

  // LOG CONVERSION LANES
  // Entries are split by parity so that T[s] and T[s+1] come from three 16-way selects on s >> 1.
  logic [LOG_BITS-1:0] even_entry [TABLE_ENTRIES/2];
  logic [LOG_BITS-1:0] odd_entry [TABLE_ENTRIES/2];
  logic [LOG_BITS-1:0] next_even_entry [TABLE_ENTRIES/2];

  for (genvar pair = 0; pair < TABLE_ENTRIES / 2; pair++) begin : g_pair
    assign even_entry[pair] = log_table[2*LOG_BITS*pair +: LOG_BITS];
    assign odd_entry[pair] = log_table[2*LOG_BITS*pair+LOG_BITS +: LOG_BITS];
    assign next_even_entry[pair] = log_table[2*LOG_BITS*pair+2*LOG_BITS +: LOG_BITS];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [RAW_BITS-1:0] raw_pixel;
    logic [3:0]          pair;
    logic                odd_segment;
    logic [8:0]          fraction;
    logic [LOG_BITS-1:0] even_lower;
    logic [LOG_BITS-1:0] odd_middle;
    logic [LOG_BITS-1:0] even_upper;
    logic [LOG_BITS-1:0] lower_entry;
    logic [LOG_BITS-1:0] upper_entry;
    logic [LOG_BITS-1:0] stage1_lower;
    logic [LOG_BITS-1:0] stage1_upper;
    logic [8:0]          stage1_fraction;
    logic [LOG_BITS-1:0] stage2_base;
    logic [LOG_BITS:0]   stage2_slope;               // signed difference of adjacent entries
    logic [8:0]          stage2_fraction;
    logic [LOG_BITS-1:0] stage3_base;
    logic [17:0]         stage3_product;             // product >>> 8
    logic signed [25:0]  product;
    logic [17:0]         rounded_sum;

    always_ff @(posedge raw_clk) begin
      raw_pixel <= payload_data[16*lane +: RAW_BITS];
    end

    // TABLE LOOKUP
    assign pair = raw_pixel[13:10];
    assign odd_segment = raw_pixel[9];
    assign fraction = raw_pixel[8:0];
    assign even_lower = even_entry[pair];
    assign odd_middle = odd_entry[pair];
    assign even_upper = next_even_entry[pair];
    assign lower_entry = odd_segment ? odd_middle : even_lower;
    assign upper_entry = odd_segment ? even_upper : odd_middle;

    always_ff @(posedge stage1_clk) begin
      stage1_lower <= lower_entry;
      stage1_upper <= upper_entry;
      stage1_fraction <= fraction;
    end

    // SUBTRACT
    always_ff @(posedge stage2_clk) begin
      stage2_base <= stage1_lower;
      stage2_slope <= {1'b0, stage1_upper} - {1'b0, stage1_lower};
      stage2_fraction <= stage1_fraction;
    end

    // MULTIPLY
    assign product = $signed(stage2_slope) * $signed({1'b0, stage2_fraction});

    always_ff @(posedge stage3_clk) begin
      stage3_base <= stage2_base;
      stage3_product <= product[25:8];
    end

    // ROUND AND ADD
    // (slope * fraction + 256) >> 9 plus the base is ((product >> 8) + 2 * base + 1) >> 1.
    assign rounded_sum = stage3_product + {1'b0, stage3_base, 1'b1};

    always_ff @(posedge output_clk) begin
      output_data[LOG_BITS*lane +: LOG_BITS] <= rounded_sum[16:1];
    end
  end

  // DESTINATIONS
  assign load_valid = output_valid && output_destination == TO_LOAD;
  assign mask_valid = output_valid && output_destination == TO_MASK;
  assign contrast_valid = output_valid && output_destination == TO_CONTRAST;
  assign load_data = output_data;
  assign mask_data = output_data;
  assign contrast_data = output_data;

endmodule
