// Register stages on a stream that crosses the block.
module csi_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES == 0) begin : g_wire
    logic unused_clk;

    assign unused_clk = clk;
    assign q = d;
  end else begin : g_stages
    logic [STAGES-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int i = 1; i < STAGES; i++)
        stage[i] <= stage[i-1];
    end

    assign q = stage[STAGES-1];
  end

endmodule
