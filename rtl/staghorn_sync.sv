// Multi-flop synchronizer with a synchronous clear.
module staghorn_sync #(
  parameter int   WIDTH = 1,
  parameter int   STAGES = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,                      // holds every stage at RESET_VALUE
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= {WIDTH{RESET_VALUE}};
      end
    end else if (clear) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= {WIDTH{RESET_VALUE}};
      end
    end else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
