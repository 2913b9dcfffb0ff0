// Subpixel fit: surface minimum, parabola per axis and the point's shift.
module staghorn_subpixel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        frame_start,
  input  logic [5:0]  width_blocks,

  input  logic        surface_valid,
  output logic [3:0]  surface_dy,
  output logic [3:0]  surface_dx,
  input  logic [19:0] surface_sum,

  output logic        shift_valid,
  output logic [4:0]  shift_gx,
  output logic [4:0]  shift_gy,
  output logic [11:0] shift_x,
  output logic [11:0] shift_y,
  output logic        point_fitted
);

  import staghorn_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    DRAIN,
    LAST_SAMPLE,
    PROBE_LOW,
    PROBE_HIGH,
    LOW_EXCESS,
    HIGH_EXCESS,
    DENOMINATOR,
    DIVIDE,
    RESULT
  } state_t;

  state_t state;

  logic                axis;             // 0 for x, 1 for y
  logic [2:0]          iteration;
  logic [3:0]          scan_dy;
  logic [3:0]          scan_dx;

  logic                read_valid;
  logic [3:0]          read_dy;
  logic [3:0]          read_dx;

  logic [SAD_BITS-1:0] sample;
  logic                sample_valid;
  logic [3:0]          sample_dy;
  logic [3:0]          sample_dx;

  logic [SAD_BITS-1:0] best_sum;
  logic [3:0]          best_dy;
  logic [3:0]          best_dx;

  logic [SAD_BITS+1:0] remainder;
  logic [SAD_BITS:0]   denominator;
  logic [8:0]          quotient;

  // SURFACE INDEX
  // The matcher registers the index ahead of its 81-way select, so a sample
  // arrives two cycles after its index.
  always_comb begin
    surface_dy = best_dy;
    surface_dx = best_dx;
    case (state)
      SCAN: begin
        surface_dy = scan_dy;
        surface_dx = scan_dx;
      end
      PROBE_LOW: begin
        if (axis)
          surface_dy = best_dy - 4'd1;
        else
          surface_dx = best_dx - 4'd1;
      end
      default: begin
        if (axis)
          surface_dy = best_dy + 4'd1;
        else
          surface_dx = best_dx + 4'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    sample <= surface_sum;
  end

  // MINIMUM SEARCH
  // Samples arrive in scan order, so a later sample only wins on a smaller
  // sum, or on an equal sum nearer the centre.
  function automatic logic [4:0] square(input logic [3:0] index);
    case (index)
      4'd0, 4'd8: square = 5'd16;
      4'd1, 4'd7: square = 5'd9;
      4'd2, 4'd6: square = 5'd4;
      4'd3, 4'd5: square = 5'd1;
      default: square = 5'd0;
    endcase
  endfunction

  function automatic logic [5:0] radius(input logic [3:0] dy, input logic [3:0] dx);
    radius = {1'b0, square(dy)} + {1'b0, square(dx)};
  endfunction

  logic [SAD_BITS:0] excess;             // sample - best_sum
  logic              sample_wins;

  assign excess = {1'b0, sample} - {1'b0, best_sum};
  assign sample_wins = (sample_dy == 4'd0 && sample_dx == 4'd0)
                    || excess[SAD_BITS]
                    || (excess == '0 && radius(sample_dy, sample_dx) < radius(best_dy, best_dx));

  always_ff @(posedge clk) begin
    if (sample_valid && sample_wins)
      best_sum <= sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_dy <= '0;
      read_dx <= '0;
      sample_valid <= 1'b0;
      sample_dy <= '0;
      sample_dx <= '0;
      best_dy <= '0;
      best_dx <= '0;
    end else begin
      read_valid <= state == SCAN;
      read_dy <= scan_dy;
      read_dx <= scan_dx;
      sample_valid <= read_valid;
      sample_dy <= read_dy;
      sample_dx <= read_dx;
      if (sample_valid && sample_wins) begin
        best_dy <= sample_dy;
        best_dx <= sample_dx;
      end
    end
  end

  // PARABOLA
  // With p = a - b and q = c - b, both non-negative, the divider forms
  // Q = floor(256 p / (p + q)) and the offset is Q - 128. Below 128 the
  // offset is negative and a non-zero remainder rounds it up, toward zero.
  // The top quotient bit, p >= p + q, equals q == 0 and is taken while the
  // denominator is formed, so every divide step shifts the remainder.
  logic [SAD_BITS+1:0] dividend;
  logic [SAD_BITS+2:0] trial;

  assign dividend = {remainder[SAD_BITS:0], 1'b0};
  assign trial = {1'b0, dividend} - {2'b00, denominator};

  always_ff @(posedge clk) begin
    case (state)
      LOW_EXCESS: begin
        remainder <= {1'b0, excess};
      end
      HIGH_EXCESS: begin
        denominator <= excess;
      end
      DENOMINATOR: begin
        denominator <= remainder[SAD_BITS:0] + denominator;
        if (denominator == '0)
          remainder <= '0;
        quotient <= {8'd0, denominator == '0};
      end
      DIVIDE: begin
        if (!trial[SAD_BITS+2])
          remainder <= trial[SAD_BITS+1:0];
        else
          remainder <= dividend;
        quotient <= {quotient[7:0], !trial[SAD_BITS+2]};
      end
      default: begin
      end
    endcase
  end

  // SHIFT
  logic [3:0]            centre;
  logic                  offset_zero;
  logic                  round_up;
  logic [SHIFT_BITS-1:0] shift;

  assign centre = axis ? best_dy : best_dx;
  assign offset_zero = centre == 4'd0 || centre == 4'd8 || denominator == '0;
  assign round_up = quotient[8:7] == 2'b00 && remainder != '0;

  // 256 dm + Q - 128 is formed as 256 (dm - 1) + 128 + Q
  always_comb begin
    if (offset_zero)
      shift = {centre - 4'd4, 8'd0};
    else
      shift = {centre - 4'd5, 8'd128} + {3'd0, quotient} + {11'd0, round_up};
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 1'b0;
      iteration <= '0;
      scan_dy <= '0;
      scan_dx <= '0;
      shift_valid <= 1'b0;
      shift_x <= '0;
      shift_y <= '0;
    end else if (flush) begin
      state <= IDLE;
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (surface_valid) begin
            state <= SCAN;
            scan_dy <= '0;
            scan_dx <= '0;
          end
        end
        SCAN: begin
          if (scan_dx == 4'd8) begin
            scan_dx <= '0;
            scan_dy <= scan_dy + 4'd1;
          end else begin
            scan_dx <= scan_dx + 4'd1;
          end
          if (scan_dy == 4'd8 && scan_dx == 4'd8)
            state <= DRAIN;
        end
        DRAIN: begin
          state <= LAST_SAMPLE;
        end
        LAST_SAMPLE: begin
          axis <= 1'b0;
          state <= PROBE_LOW;
        end
        PROBE_LOW: begin
          state <= PROBE_HIGH;
        end
        PROBE_HIGH: begin
          state <= LOW_EXCESS;
        end
        LOW_EXCESS: begin
          state <= HIGH_EXCESS;
        end
        HIGH_EXCESS: begin
          state <= DENOMINATOR;
        end
        DENOMINATOR: begin
          iteration <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          iteration <= iteration + 3'd1;
          if (iteration == 3'd7)
            state <= RESULT;
        end
        RESULT: begin
          if (axis) begin
            shift_y <= shift;
            shift_valid <= 1'b1;
            state <= IDLE;
          end else begin
            shift_x <= shift;
            axis <= 1'b1;
            state <= PROBE_LOW;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // POINT COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_gx <= '0;
      shift_gy <= '0;
    end else if (flush || frame_start) begin
      shift_gx <= '0;
      shift_gy <= '0;
    end else if (shift_valid) begin
      if ({1'b0, shift_gx} + 6'd1 == width_blocks) begin
        shift_gx <= '0;
        shift_gy <= shift_gy + 5'd1;
      end else begin
        shift_gx <= shift_gx + 5'd1;
      end
    end
  end

  assign point_fitted = shift_valid;

endmodule
