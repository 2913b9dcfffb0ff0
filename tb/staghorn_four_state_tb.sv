`timescale 1ns/1ps

module staghorn_four_state_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real DISP_PERIOD_NS = 13.468;
  localparam integer STREAM_DEPTH = 8192;
  localparam integer FRAME_BEATS = 1024;                 // first frame of the surfaces case, 64 x 64
  localparam integer CYCLE_LIMIT = 40000;

  reg         clk_core = 1'b0;
  reg         clk_disp = 1'b0;
  reg         rst_core_n = 1'b1;
  reg         rst_disp_n = 1'b1;
  reg  [63:0] s_axis_tdata = 64'd0;
  reg         s_axis_tvalid = 1'b0;
  reg         s_axis_tlast = 1'b0;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        m_axis_tuser;
  reg         m_axis_tready = 1'b1;
  wire [8:0]  scan_out;

  staghorn dut (
    .clk_core      (clk_core),
    .clk_disp      (clk_disp),
    .rst_core_n    (rst_core_n),
    .rst_disp_n    (rst_disp_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  reg [64:0] stream [0:STREAM_DEPTH-1];
  reg [65:0] expected [0:FRAME_BEATS-1];                 // tuser, tlast, tdata
  integer    sent = 0;
  integer    taken = 0;
  integer    wrong = 0;
  integer    unknown = 0;
  integer    core_cycles = 0;
  reg        watching = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

  initial begin
    #5.171;
    forever #(DISP_PERIOD_NS / 2.0) clk_disp = !clk_disp;
  end

  // UNKNOWN CONTROL OUTPUTS
  always @(negedge clk_core) begin
    if (watching && ^s_axis_tready === 1'bx) begin
      if (unknown < 10) $display("s_axis_tready is %b at %0.3f ns", s_axis_tready, $realtime);
      unknown = unknown + 1;
    end
  end

  always @(negedge clk_disp) begin
    if (watching && ^{m_axis_tvalid, m_axis_tlast, m_axis_tuser} === 1'bx) begin
      if (unknown < 10) $display("m_axis tvalid %b tlast %b tuser %b at %0.3f ns", m_axis_tvalid, m_axis_tlast,
                                 m_axis_tuser, $realtime);
      unknown = unknown + 1;
    end
  end

  // SOURCE
  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
    if (s_axis_tvalid && s_axis_tready) sent = sent + 1;
  end

  always @(negedge clk_core) begin
    if (rst_core_n && sent < STREAM_DEPTH && stream[sent] !== 65'bx) begin
      s_axis_tdata <= stream[sent][63:0];
      s_axis_tlast <= stream[sent][64];
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // SINK
  always @(posedge clk_disp) begin
    if (watching && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (^m_axis_tdata === 1'bx) begin
        if (unknown < 10) $display("m_axis_tdata %h in beat %0d", m_axis_tdata, taken);
        unknown = unknown + 1;
      end
      if (taken < FRAME_BEATS && {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== expected[taken]) begin
        if (wrong < 10) $display("beat %0d: got %b %b %h, expected %b %b %h", taken, m_axis_tuser, m_axis_tlast,
                                 m_axis_tdata, expected[taken][65], expected[taken][64], expected[taken][63:0]);
        wrong = wrong + 1;
      end
      taken = taken + 1;
    end
  end

  // MAIN
  initial begin
    $readmemh("tests/cases/surfaces.stream.hex", stream);
    $readmemh("tests/cases/surfaces.expect.hex", expected, 0, FRAME_BEATS - 1);
    #2;
    rst_core_n = 1'b0;
    rst_disp_n = 1'b0;
    #10;
    watching = 1'b1;
    #140;
    rst_core_n = 1'b1;
    #17;
    rst_disp_n = 1'b1;

    wait (taken >= FRAME_BEATS || core_cycles >= CYCLE_LIMIT);
    repeat (20) @(posedge clk_disp);
    $display("%0d input beats, %0d output beats, %0d core cycles", sent, taken, core_cycles);
    if (taken < FRAME_BEATS) $display("FOUR STATE FAIL only %0d of %0d output beats", taken, FRAME_BEATS);
    else if (unknown != 0) $display("FOUR STATE FAIL %0d unknown samples", unknown);
    else if (wrong != 0) $display("FOUR STATE FAIL %0d output beats differ from the model", wrong);
    else $display("FOUR STATE PASS");
    $finish;
  end

endmodule
