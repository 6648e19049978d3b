// Lanes and residual slices of one antenna as release 2.0 builds them.
module csi_antenna_group #(
  parameter int  LANES       = 4,
  localparam int GROUP_LANES = LANES == 8 ? 2 : 1,
  localparam int SLICES      = LANES == 2 ? 2 : 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       update,          // update step, else correlation

  // Lane side
  input  logic                       pass_start,
  input  logic [3:0]                 pass_port,
  input  logic [3:0]                 pass_ports_m1,
  output logic [GROUP_LANES-1:0][1:0]  bank_rd,
  output logic [GROUP_LANES-1:0][7:0]  bank_addr,
  output logic [GROUP_LANES-1:0]       inter_req,
  output logic [GROUP_LANES-1:0]       inter_we,
  output logic [GROUP_LANES-1:0][6:0]  inter_addr,
  output logic [GROUP_LANES-1:0][63:0] inter_wdata,
  input  logic [GROUP_LANES-1:0][63:0] inter_rdata,
  output logic [GROUP_LANES-1:0]       power_valid,
  output logic [GROUP_LANES-1:0]       power_last,
  output logic [GROUP_LANES-1:0][5:0]  power_atom,
  output logic [GROUP_LANES-1:0][33:0] power,

  // Residual side
  input  logic                       q_request,
  input  logic                       q_rewrite,
  input  logic [7:0]                 q_addr,
  input  logic [63:0]                q_data,
  output logic [SLICES-1:0]          res_rd,
  output logic [SLICES-1:0]          res_wr,
  output logic [SLICES-1:0][7:0]     res_addr,
  output logic [SLICES-1:0][63:0]    res_wdata,
  output logic [SLICES-1:0]          coef_valid,
  output logic [SLICES-1:0][31:0]    coef,

  // Bank pairs of the group's antennas
  input  logic [SLICES-1:0][63:0]    pair_rdata
);

  // STEPS
  // The engine runs correlation and update one at a time. Each step starts
  // with a one-cycle reset of the other step's unit, which leaves it as
  // drained as the real schedule does, and the other step's requests are
  // held off.
  logic update_q;
  logic lane_rst;
  logic residual_rst;
  logic lane_start;
  logic residual_request;

  always_ff @(posedge clk) begin
    if (rst)
      update_q <= 1'b0;
    else
      update_q <= update;
  end

  assign lane_rst         = rst | (update & !update_q);
  assign residual_rst     = rst | (!update & update_q);
  assign lane_start       = pass_start & !update;
  assign residual_request = q_request & update;

  // RESIDUAL SLICES
  for (genvar a = 0; a < SLICES; a++) begin : g_slice
    csi_residual u_residual (
      .clk        (clk),
      .rst        (residual_rst),
      .scan_en    (scan_en),
      .q_request  (residual_request),
      .q_rewrite  (q_rewrite),
      .q_addr     (q_addr),
      .q_data     (q_data),
      .res_rd     (res_rd[a]),
      .res_wr     (res_wr[a]),
      .res_addr   (res_addr[a]),
      .res_wdata  (res_wdata[a]),
      .rdata      (pair_rdata[a]),
      .coef_valid (coef_valid[a]),
      .coef       (coef[a])
    );
  end

  // LANES
  for (genvar i = 0; i < GROUP_LANES; i++) begin : g_lane
    logic [1:0][63:0] bank_rdata;

    assign bank_rdata[0] = pair_rdata[0];
    assign bank_rdata[1] = LANES == 2 ? pair_rdata[SLICES-1] : '0;

    csi_lane #(
      .LANES      (LANES),
      .INDEX      (i),
      .INTER_PIPE (2)
    ) u_lane (
      .clk           (clk),
      .rst           (lane_rst),
      .scan_en       (scan_en),
      .pass_start    (lane_start),
      .pass_port     (pass_port),
      .pass_ports_m1 (pass_ports_m1),
      .bank_rd       (bank_rd[i]),
      .bank_addr     (bank_addr[i]),
      .bank_rdata    (bank_rdata),
      .inter_req     (inter_req[i]),
      .inter_we      (inter_we[i]),
      .inter_addr    (inter_addr[i]),
      .inter_wdata   (inter_wdata[i]),
      .inter_rdata   (inter_rdata[i]),
      .power_valid   (power_valid[i]),
      .power_last    (power_last[i]),
      .power_atom    (power_atom[i]),
      .power         (power[i])
    );
  end

endmodule
