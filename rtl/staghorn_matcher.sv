// Block matcher: read schedule, row buffers, nine SAD lanes and the SAD surface.
module staghorn_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        point_ready,
  output logic        match_start,
  output logic        read_request,
  output logic [7:0]  read_offset,
  output logic        read_busy,
  output logic        read_final_pass,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  output logic        surface_valid,     // all 81 sums of a point are in place
  input  logic [3:0]  surface_dy,        // dy + 4
  input  logic [3:0]  surface_dx,        // dx + 4
  output logic [19:0] surface_sum
);

  import staghorn_pkg::*;

  localparam int LANES = 9;
  localparam int BLOCK_WORDS = 4;
  localparam int WINDOW_WORDS = 6;
  localparam int ROW_READS = BLOCK_WORDS + WINDOW_WORDS;
  localparam int BLOCK_OFFSET = 144;

  // STEP SEQUENCE
  // A step is one block row of one pass, 16 cycles. The reads of step k + 1
  // go out during step k, so a point takes one read-only step, 143 steps
  // that read and compute, and one compute-only step.
  logic       sequencing;
  logic       computing;
  logic [3:0] slot;
  logic [3:0] read_pass;
  logic [3:0] read_row;
  logic [3:0] compute_pass;
  logic [3:0] compute_row;
  logic       step_end;
  logic       final_read_step;

  assign step_end = slot == 4'd15;
  assign final_read_step = read_pass == 4'd8 && read_row == 4'd15;
  assign match_start = point_ready && !sequencing && !computing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      computing <= 1'b0;
      slot <= '0;
      read_pass <= '0;
      read_row <= '0;
      compute_pass <= '0;
      compute_row <= '0;
    end else if (flush) begin
      sequencing <= 1'b0;
      computing <= 1'b0;
      slot <= '0;
    end else if (match_start) begin
      sequencing <= 1'b1;
      slot <= '0;
      read_pass <= '0;
      read_row <= '0;
    end else if (sequencing || computing) begin
      slot <= slot + 4'd1;
      if (step_end) begin
        computing <= sequencing;
        compute_pass <= read_pass;
        compute_row <= read_row;
        read_row <= read_row + 4'd1;
        if (read_row == 4'd15)
          read_pass <= read_pass + 4'd1;
        if (final_read_step)
          sequencing <= 1'b0;
      end
    end
  end

  // READ REQUESTS
  // Block words go first, then the window words of row read_row + dy + 4
  logic       read_issue;
  logic [4:0] window_row_index;

  assign read_issue = sequencing && slot < 4'(ROW_READS);
  assign window_row_index = {1'b0, read_row} + {1'b0, read_pass};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_offset <= '0;
      read_busy <= 1'b0;
      read_final_pass <= 1'b0;
    end else if (flush) begin
      read_request <= 1'b0;
      read_busy <= 1'b0;
      read_final_pass <= 1'b0;
    end else begin
      read_request <= read_issue;
      if (slot < 4'(BLOCK_WORDS))
        read_offset <= 8'(BLOCK_OFFSET) + {2'b00, read_row, slot[1:0]};
      else
        read_offset <= 8'(window_row_index) * 8'(WINDOW_WORDS) + 8'(slot - 4'(BLOCK_WORDS));
      // Later words of the next point may follow the last request into the port
      read_busy <= match_start || (sequencing && !(final_read_step && slot >= 4'(ROW_READS)));
      read_final_pass <= sequencing && read_pass == 4'd8;
    end
  end

  // ROW BUFFERS
  // Read words fill the shadow words in request order while the lanes work
  // from the shifting row registers, which take the shadow at each step end.
  logic [3:0]  arrival;
  logic [63:0] shadow [ROW_READS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arrival <= '0;
    else if (flush)
      arrival <= '0;
    else if (read_valid)
      arrival <= (arrival == 4'(ROW_READS - 1)) ? 4'd0 : arrival + 4'd1;
  end

  for (genvar word = 0; word < ROW_READS; word++) begin : gen_shadow
    logic        word_clk;
    logic [63:0] word_data;

    staghorn_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_valid && arrival == 4'(word)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= read_data;
    end

    assign shadow[word] = word_data;
  end

  logic        rows_clk;
  logic [15:0] block_row [16];
  logic [15:0] window_row [24];

  staghorn_clock_gate u_rows_gate (
    .clk       (clk),
    .enable    (sequencing || computing),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (step_end) begin
      for (int pixel = 0; pixel < 16; pixel++)
        block_row[pixel] <= shadow[pixel / 4][16 * (pixel % 4) +: 16];
      for (int pixel = 0; pixel < 24; pixel++)
        window_row[pixel] <= shadow[BLOCK_WORDS + pixel / 4][16 * (pixel % 4) +: 16];
    end else begin
      for (int pixel = 0; pixel < 15; pixel++)
        block_row[pixel] <= block_row[pixel + 1];
      for (int pixel = 0; pixel < 23; pixel++)
        window_row[pixel] <= window_row[pixel + 1];
    end
  end

  // LANES
  logic                            lane_restart;
  logic [LANES-1:0][SAD_BITS-1:0] lane_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_restart <= 1'b0;
    else
      lane_restart <= computing && slot == 4'd0 && compute_row == 4'd0;
  end

  staghorn_sad_lane u_lane0 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[0]),
    .restart      (lane_restart),
    .sum          (lane_sum[0])
  );

  staghorn_sad_lane u_lane1 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[1]),
    .restart      (lane_restart),
    .sum          (lane_sum[1])
  );

  staghorn_sad_lane u_lane2 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[2]),
    .restart      (lane_restart),
    .sum          (lane_sum[2])
  );

  staghorn_sad_lane u_lane3 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[3]),
    .restart      (lane_restart),
    .sum          (lane_sum[3])
  );

  staghorn_sad_lane u_lane4 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[4]),
    .restart      (lane_restart),
    .sum          (lane_sum[4])
  );

  staghorn_sad_lane u_lane5 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[5]),
    .restart      (lane_restart),
    .sum          (lane_sum[5])
  );

  staghorn_sad_lane u_lane6 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[6]),
    .restart      (lane_restart),
    .sum          (lane_sum[6])
  );

  staghorn_sad_lane u_lane7 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[7]),
    .restart      (lane_restart),
    .sum          (lane_sum[7])
  );

  staghorn_sad_lane u_lane8 (
    .clk          (clk),
    .block_pixel  (block_row[0]),
    .window_pixel (window_row[8]),
    .restart      (lane_restart),
    .sum          (lane_sum[8])
  );

  // SURFACE CAPTURE
  // The lane sums are final one cycle after the last difference of a pass
  // is registered, which is the cycle the next pass restarts them.
  logic       pass_closing;
  logic       surface_capture;
  logic [3:0] capture_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_closing <= 1'b0;
      surface_capture <= 1'b0;
      surface_valid <= 1'b0;
      capture_pass <= '0;
    end else if (flush) begin
      pass_closing <= 1'b0;
      surface_capture <= 1'b0;
      surface_valid <= 1'b0;
    end else begin
      pass_closing <= computing && step_end && compute_row == 4'd15;
      surface_capture <= pass_closing;
      surface_valid <= surface_capture && capture_pass == 4'd8;
      if (computing && step_end && compute_row == 4'd15)
        capture_pass <= compute_pass;
    end
  end

  logic [LANES-1:0][SAD_BITS-1:0] surface [LANES];

  for (genvar row = 0; row < LANES; row++) begin : gen_surface
    logic                            row_clk;
    logic [LANES-1:0][SAD_BITS-1:0] row_sums;

    staghorn_clock_gate u_gate (
      .clk       (clk),
      .enable    (surface_capture && capture_pass == 4'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_sums <= lane_sum;
    end

    assign surface[row] = row_sums;
  end

  // SURFACE READ
  // The fit reads the surface for about 110 cycles after surface_valid. The
  // next point's first row is captured at least 360 cycles later, so the
  // surface needs no second copy.
  // The index is registered as one-hot row and column selects, which keeps the
  // decode out of the 81-way select. A sum therefore appears the cycle after its index.
  logic [LANES-1:0]    select_row;
  logic [LANES-1:0]    select_column;
  logic [SAD_BITS-1:0] row_sum [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_row <= '0;
      select_column <= '0;
    end else begin
      for (int index = 0; index < LANES; index++) begin
        select_row[index] <= surface_dy == 4'(index);
        select_column[index] <= surface_dx == 4'(index);
      end
    end
  end

  always_comb begin
    for (int row = 0; row < LANES; row++) begin
      row_sum[row] = '0;
      for (int column = 0; column < LANES; column++) begin
        row_sum[row] = row_sum[row] | (surface[row][column] & {SAD_BITS{select_column[column]}});
      end
    end
  end

  always_comb begin
    surface_sum = '0;
    for (int row = 0; row < LANES; row++) begin
      surface_sum = surface_sum | (row_sum[row] & {SAD_BITS{select_row[row]}});
    end
  end

endmodule
