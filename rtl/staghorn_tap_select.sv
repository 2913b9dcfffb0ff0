// Selection of the bicubic taps from the captured bank words.
module staghorn_tap_select
  import staghorn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [5:0]                    width_blocks,
  input  logic [5:0]                    height_blocks,

  // SOURCE POSITION AND STAGE STROBES
  input  logic                          tap_position_load,
  input  logic [11:0]                   tap_source_column,   // x0, signed
  input  logic [11:0]                   tap_source_row,      // y0, signed
  input  logic                          tap_code_load,
  input  logic                          tap_column_load,
  input  logic                          tap_row_load,
  input  logic [1:0]                    tap_row_group,

  // DATA
  input  logic [511:0]                  bank_data,
  output logic [MULTIPLIERS / 5 * 64 - 1:0] tap_data
);

  localparam int ROWS_PER_CYCLE = MULTIPLIERS / 5;

  logic        [11:0]     source_row;
  logic signed [11:0]     frame_width;
  logic signed [11:0]     frame_height;

  logic        [3:0][2:0] column_select_next;
  logic        [3:0]      column_zero_next;
  logic        [3:0][1:0] row_class_next;
  logic        [3:0]      row_zero_next;

  logic        [3:0][2:0] column_select_pending;
  logic        [3:0]      column_zero_pending;

  logic   [3:0][3:0][2:0] tap_column_select;           // per row class: pixel 0 to 3 of the even word, 4 to 7 of the odd word
  logic        [3:0][3:0] tap_column_zero;             // per row class
  logic        [3:0][1:0] tap_row_class;
  logic        [3:0]      tap_row_zero;

  logic        [63:0]     class_taps [4];

  // SOURCE POSITION
  always_ff @(posedge clk) begin
    if (tap_position_load) begin
      source_row <= tap_source_row;
    end
  end

  // SELECT CODES
  assign frame_width = signed'({1'b0, width_blocks, 5'd0});
  assign frame_height = signed'({1'b0, height_blocks, 5'd0});

  // An out-of-frame tap selects pixel 0 of class 0. Without that, taps 0 and 2 (and 1 and 3)
  // would share their low code bits, and synthesis would merge their code registers.
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      logic signed [11:0] column;
      logic signed [11:0] row;
      column = signed'(tap_source_column) - 12'sd1 + 12'(tap);
      row = signed'(source_row) - 12'sd1 + 12'(tap);
      column_zero_next[tap] = column[11] | (column >= frame_width);
      row_zero_next[tap] = row[11] | (row >= frame_height);
      column_select_next[tap] = column_zero_next[tap] ? 3'd0 : column[2:0];
      row_class_next[tap] = row_zero_next[tap] ? 2'd0 : row[1:0];
    end
  end

  // The column codes are computed as the source position arrives and held one stage, so that
  // the wires out to the row classes start at a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_select_pending <= '0;
      column_zero_pending <= '0;
    end else if (tap_position_load) begin
      column_select_pending <= column_select_next;
      column_zero_pending <= column_zero_next;
    end
  end

  // Each row class keeps its own copy of the column codes, next to its banks. One shared copy
  // fanned out to all four classes across the macro columns and missed setup by 2.8 ns once
  // routed. The keep stops synthesis from merging the equal copies again.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_column_select <= '0;
      tap_column_zero <= '0;
    end else if (tap_code_load) begin
      for (int row_class = 0; row_class < 4; row_class++) begin
        tap_column_select[row_class] <= column_select_pending;
        tap_column_zero[row_class] <= column_zero_pending;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_row_class <= '0;
      tap_row_zero <= '0;
    end else begin
      if (tap_column_load) begin
        tap_row_class <= row_class_next;
        tap_row_zero <= row_zero_next;
      end
    end
  end

  // COLUMN SELECT PER ROW CLASS
  for (genvar row_class = 0; row_class < 4; row_class++) begin : gen_class
    logic [127:0]     words;
    logic [3:0][15:0] selected;
    logic             column_clk;
    logic [63:0]      taps;

    assign words = bank_data[128 * row_class +: 128];

    always_comb begin
      for (int tap = 0; tap < 4; tap++) begin
        selected[tap] = tap_column_zero[row_class][tap] ? 16'd0 : words[16 * tap_column_select[row_class][tap] +: 16];
      end
    end

    staghorn_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (tap_column_load),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      taps <= selected;
    end

    assign class_taps[row_class] = taps;
  end

  // ROW-BANK SELECT
  logic                                   row_clk;
  logic [ROWS_PER_CYCLE - 1:0][63:0]      row_taps;

  always_comb begin
    for (int row = 0; row < ROWS_PER_CYCLE; row++) begin
      logic [1:0] tap_row;
      tap_row = 2'(tap_row_group * ROWS_PER_CYCLE + row);
      row_taps[row] = tap_row_zero[tap_row] ? 64'd0 : class_taps[tap_row_class[tap_row]];
    end
  end

  staghorn_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (tap_row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    tap_data <= row_taps;
  end

endmodule
