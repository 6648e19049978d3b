// Set 0 and set 1 measurement banks of one antenna, with their pin registers.
module csi_bank_pair (
  input  logic        clk,
  input  logic        rst,

  // Ingest write port, already decoded for this antenna
  input  logic        wr_valid,
  input  logic        wr_set,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  // Engine port on the reported set
  input  logic        report_set,
  input  logic        report_busy,         // report_set holds a packet being reported
  input  logic        lane_rd,
  input  logic [7:0]  lane_addr,
  input  logic        res_rd,
  input  logic        res_wr,
  input  logic [7:0]  res_addr,
  input  logic [63:0] res_wdata,
  output logic [63:0] rdata
);

  // ENGINE REQUEST
  logic        engine_req;
  logic        engine_we;
  logic [7:0]  engine_addr;

  assign engine_req  = lane_rd || res_rd || res_wr;
  assign engine_we   = res_wr;
  assign engine_addr = lane_rd ? lane_addr : res_addr;

  // PIN REGISTERS AND MACROS
  logic [1:0]       pin_ce;
  logic [1:0]       pin_we;
  logic [1:0][7:0]  pin_addr;
  logic [1:0][63:0] pin_wdata;
  logic [1:0][63:0] macro_rdata;
  logic [1:0]       read_return;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic ingest_hit;
    logic engine_hit;

    assign ingest_hit = wr_valid && wr_set == 1'(s);
    assign engine_hit = engine_req && report_set == 1'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        pin_ce[s]      <= 1'b0;
        pin_we[s]      <= 1'b0;
        read_return[s] <= 1'b0;
      end else begin
        pin_ce[s]      <= ingest_hit || engine_hit;
        pin_we[s]      <= ingest_hit || (engine_hit && engine_we);
        read_return[s] <= pin_ce[s] && !pin_we[s];
      end
    end

    always_ff @(posedge clk) begin
      if (ingest_hit) begin
        pin_addr[s]  <= wr_addr;
        pin_wdata[s] <= wr_data;
      end else if (engine_hit) begin
        pin_addr[s]  <= engine_addr;
        pin_wdata[s] <= res_wdata;
      end
    end

    sram_256x64 u_bank (
      .clk   (clk),
      .ce    (pin_ce[s]),
      .we    (pin_we[s]),
      .addr  (pin_addr[s]),
      .wdata (pin_wdata[s]),
      .rdata (macro_rdata[s])
    );
  end

  // OUTPUT REGISTER
  // Captured only in the cycle after a read, so it holds its word until the
  // next read returns. At eight lanes the odd lane of an antenna takes the word
  // one cycle after the even lane that asked for it.
  logic [63:0] rdata_hold;

  always_ff @(posedge clk) begin
    if (read_return[0])
      rdata_hold <= macro_rdata[0];
    else if (read_return[1])
      rdata_hold <= macro_rdata[1];
  end

  assign rdata = rdata_hold;

  // CHECKS
  // An unknown reset disables them, so four-state runs start quietly.
  ingest_apart_from_engine: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(wr_valid && engine_req && wr_set == report_set));
  no_read_with_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(res_wr && (res_rd || lane_rd)));
  lane_apart_from_residual: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(lane_rd && (res_rd || res_wr)));
  ingest_apart_from_report: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(wr_valid && report_busy && wr_set == report_set));

endmodule
