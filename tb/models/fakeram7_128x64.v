// Behavioural model of the 128 x 64 single-port SRAM macro.
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // Read data is held for one cycle only. Every cycle without a read
  // drives X, so a user that samples it at the wrong time fails in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 64'bx;
  end

endmodule
