// Frame configuration registers loaded from the configuration packet.
module staghorn_config
  import staghorn_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 config_write,
  input  logic [3:0]                           config_index,
  input  logic [63:0]                          config_data,
  output logic [5:0]                           width_blocks,
  output logic [5:0]                           height_blocks,
  output logic [15:0]                          output_offset,
  output logic [TABLE_ENTRIES*LOG_BITS-1:0]    log_table
);

  localparam int TABLE_BEATS = TABLE_ENTRIES / 3;

  // FRAME PARAMETERS
  logic       parameter_clk;
  logic [5:0] width_limited;
  logic [5:0] height_limited;

  staghorn_clock_gate u_parameter_gate (
    .clk       (clk),
    .enable    (config_write && config_index == 4'd1),
    .scan_en   (scan_en),
    .gated_clk (parameter_clk)
  );

  always_comb begin
    width_limited = config_data[5:0];
    if (config_data[5:0] < 6'd2) begin
      width_limited = 6'd2;
    end else if (config_data[5:0] > 6'd32) begin
      width_limited = 6'd32;
    end

    height_limited = config_data[21:16];
    if (config_data[21:16] < 6'd2) begin
      height_limited = 6'd2;
    end else if (config_data[21:16] > 6'd32) begin
      height_limited = 6'd32;
    end
  end

  always_ff @(posedge parameter_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_blocks <= 6'd2;
      height_blocks <= 6'd2;
      output_offset <= 16'd0;
    end else begin
      width_blocks <= width_limited;
      height_blocks <= height_limited;
      output_offset <= config_data[47:32];
    end
  end

  // LOG TABLE
  // Beat b of the packet carries entries 3(b-2) to 3(b-2)+2.
  for (genvar beat = 0; beat < TABLE_BEATS; beat++) begin : g_table_beat
    logic        table_clk;
    logic [47:0] entries;

    staghorn_clock_gate u_table_gate (
      .clk       (clk),
      .enable    (config_write && config_index == 4'(beat + 2)),
      .scan_en   (scan_en),
      .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk) begin
      entries <= config_data[47:0];
    end

    assign log_table[48*beat +: 48] = entries;
  end

endmodule
