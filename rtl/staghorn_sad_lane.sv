// One SAD lane: absolute difference, then a saturating 20-bit accumulate.
module staghorn_sad_lane (
  input  logic        clk,
  input  logic [15:0] block_pixel,
  input  logic [15:0] window_pixel,
  input  logic        restart,           // the registered difference opens a new sum
  output logic [19:0] sum
);

  logic [15:0] difference;
  logic [20:0] total;

  // ABSOLUTE DIFFERENCE
  always_ff @(posedge clk) begin
    if (block_pixel >= window_pixel)
      difference <= block_pixel - window_pixel;
    else
      difference <= window_pixel - block_pixel;
  end

  // ACCUMULATE
  // Restart takes effect at the register rather than at the adder input, so that its
  // wide fanout is buffered while the carry ripples.
  assign total = {1'b0, sum} + {5'd0, difference};

  always_ff @(posedge clk) begin
    if (restart)
      sum <= {4'd0, difference};
    else if (total[20])
      sum <= '1;
    else
      sum <= total[19:0];
  end

endmodule
