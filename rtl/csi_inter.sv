// Intermediate memory with its time-slotted lane access.
module csi_inter #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       lane_req,
  input  logic [LANES-1:0]       lane_we,
  input  logic [LANES-1:0][6:0]  lane_addr,
  input  logic [LANES-1:0][63:0] lane_wdata,
  output logic [63:0]            rdata
);

  // REQUEST MERGE
  // The lanes run one cycle apart and each keeps to its own slot, so at most
  // one request arrives per cycle and an OR of the gated requests selects it.
  logic        merged_req;
  logic        merged_we;
  logic [6:0]  merged_addr;
  logic [63:0] merged_wdata;

  always_comb begin
    merged_req   = 1'b0;
    merged_we    = 1'b0;
    merged_addr  = '0;
    merged_wdata = '0;
    for (int i = 0; i < LANES; i++) begin
      merged_req   = merged_req | lane_req[i];
      merged_we    = merged_we | (lane_req[i] & lane_we[i]);
      merged_addr  = merged_addr | ({7{lane_req[i]}} & lane_addr[i]);
      merged_wdata = merged_wdata | ({64{lane_req[i] & lane_we[i]}} & lane_wdata[i]);
    end
  end

  // PIN REGISTERS
  logic        pin_ce;
  logic        pin_we;
  logic [6:0]  pin_addr;
  logic [63:0] pin_wdata;
  logic        read_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ce      <= 1'b0;
      pin_we      <= 1'b0;
      read_return <= 1'b0;
    end else begin
      pin_ce      <= merged_req;
      pin_we      <= merged_we;
      read_return <= pin_ce && !pin_we;
    end
  end

  always_ff @(posedge clk) begin
    if (merged_req) begin
      pin_addr  <= merged_addr;
      pin_wdata <= merged_wdata;
    end
  end

  // MACRO
  logic [63:0] macro_rdata;

  sram_128x64 u_inter (
    .clk   (clk),
    .ce    (pin_ce),
    .we    (pin_we),
    .addr  (pin_addr),
    .wdata (pin_wdata),
    .rdata (macro_rdata)
  );

  // OUTPUT REGISTER
  logic [63:0] rdata_hold;

  always_ff @(posedge clk) begin
    if (read_return)
      rdata_hold <= macro_rdata;
  end

  assign rdata = rdata_hold;

  // CHECKS
  // An unknown reset disables it, so four-state runs start quietly.
  one_lane_a_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (lane_req & (lane_req - 1'b1)) == '0);

endmodule
