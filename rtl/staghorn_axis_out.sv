// Output stream register on the display clock.
module staghorn_axis_out (
  input  logic        disp_clk,
  input  logic        disp_rst_n,
  input  logic        scan_en,
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [63:0] read_data,
  input  logic        read_last,
  input  logic        read_first,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready
);

  logic beat_load;
  logic beat_clk;

  assign read_ready = !m_axis_tvalid || m_axis_tready;
  assign beat_load = read_valid && read_ready;

  staghorn_clock_gate u_beat_gate (
    .clk       (disp_clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    m_axis_tdata <= read_data;
  end

  always_ff @(posedge beat_clk or negedge disp_rst_n) begin
    if (!disp_rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      m_axis_tlast <= read_last;
      m_axis_tuser <= read_first;
    end
  end

  always_ff @(posedge disp_clk or negedge disp_rst_n) begin
    if (!disp_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (read_ready) begin
      m_axis_tvalid <= read_valid;
    end
  end

endmodule
