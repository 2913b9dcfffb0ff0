`timescale 1ns/1ps

module staghorn_scan_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int PATTERN_BITS = 256;                     // bits checked at each scan output
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 40.0;
  localparam real DISP_PHASE_NS = 11.0;

  logic        clk_core = 1'b0;
  logic        clk_disp = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_disp_n = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        s_axis_tready;

  staghorn dut (
    .clk_core      (clk_core),
    .clk_disp      (clk_disp),
    .rst_core_n    (rst_core_n),
    .rst_disp_n    (rst_disp_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int chain_length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int checked [CHAINS];
  int errors = 0;
  bit released = 1'b0;

  // CLOCKS
  initial forever begin
    #(PERIOD_NS / 2.0);
    clk_core = !clk_core;
  end

  initial begin
    #(DISP_PHASE_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      clk_disp = !clk_disp;
    end
  end

  // CHECK AND DRIVE
  // Bit n is driven at falling edge n, so after falling edge n the last flop
  // of a chain of length L holds bit n - L.
  task automatic step_chain(int chain, int edge_count);
    int position;
    position = edge_count - chain_length[chain];
    if (position >= 0 && position < PATTERN_BITS) begin
      if (scan_out[chain] !== pattern[chain][position]) begin
        if (errors < 10) $display("chain %0d: bit %0d came out as %b, shifted in as %b", chain, position, scan_out[chain],
                                  pattern[chain][position]);
        errors++;
      end
      checked[chain]++;
    end
    scan_in[chain] = pattern[chain][edge_count];
  endtask

  int core_edges = -1;
  int disp_edges = -1;

  always @(negedge clk_core) begin
    if (released) begin
      core_edges++;
      for (int chain = 0; chain < CORE_CHAINS; chain++) step_chain(chain, core_edges);
    end
  end

  always @(negedge clk_disp) begin
    if (released) begin
      disp_edges++;
      step_chain(CORE_CHAINS, disp_edges);
    end
  end

  // MAIN
  initial begin
    int longest;
    logic [31:0] state;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d out of range", chain, chain_length[chain]);
        $finish;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
      checked[chain] = 0;
      state = 32'h1234567 * (chain + 1);
      for (int index = 0; index < MAX_LENGTH + PATTERN_BITS; index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][index] = state[7];
      end
    end

    // Reset through the pins, as test_mode passes them to every flop
    #200;
    rst_core_n = 1'b1;
    rst_disp_n = 1'b1;
    #5;
    released = 1'b1;

    wait (core_edges >= longest + PATTERN_BITS && disp_edges >= chain_length[CORE_CHAINS] + PATTERN_BITS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, chain_length[chain], checked[chain]);
      if (checked[chain] != PATTERN_BITS) errors++;
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d bits wrong", errors);
    $finish;
  end

endmodule
