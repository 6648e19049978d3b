// Top of one CSI engine instance: units, distance pipelines and reset tree.
module kangaroo_csi #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  instance_id,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [63:0] chain_in_data,
  input  logic        chain_in_valid,
  input  logic        chain_in_last,
  input  logic [3:0]  chain_in_tag,
  output logic [63:0] chain_out_data,
  output logic        chain_out_valid,
  output logic        chain_out_last,
  output logic [3:0]  chain_out_tag,
  output logic [31:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready
);

  // Registered stages on streams that cross the length of the block.
  localparam int WRITE_PIPE = 2;        // ingest to the bank pairs
  localparam int INTER_PIPE = 2;        // lanes to and from the intermediate memory
  localparam int POWER_PIPE = 2;        // lanes to selection
  localparam int STREAM_PIPE = 2;       // q stream and coefficients, each way

  // RESET TREE
  localparam int LEAF_INGEST = 0;
  localparam int LEAF_CONTROL = 1;
  localparam int LEAF_SELECT = 2;
  localparam int LEAF_INTER = 3;
  localparam int LEAF_MGS = 4;
  localparam int LEAF_REPORT = 5;
  localparam int LEAF_PAIR = 6;         // four leaves
  localparam int LEAF_RESIDUAL = 10;    // four leaves
  localparam int LEAF_LANE = 14;        // LANES leaves
  localparam int LEAVES = LEAF_LANE + LANES;

  logic [LEAVES-1:0] rst;

  csi_reset #(
    .LEAVES (LEAVES)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // CHAIN
  logic [63:0] copy_data;
  logic        copy_valid;
  logic        copy_last;
  logic [3:0]  copy_tag;

  csi_chain u_chain (
    .clk             (clk),
    .chain_in_data   (chain_in_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_last   (chain_in_last),
    .chain_in_tag    (chain_in_tag),
    .chain_out_data  (chain_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_last  (chain_out_last),
    .chain_out_tag   (chain_out_tag),
    .copy_data       (copy_data),
    .copy_valid      (copy_valid),
    .copy_last       (copy_last),
    .copy_tag        (copy_tag)
  );

  // INGEST
  logic [1:0]  set_free;
  logic        claim;
  logic        claim_set;
  logic        done;
  logic        done_set;
  logic        done_good;
  logic [2:0]  pkt_group;
  logic [3:0]  pkt_ports_m1;
  logic [2:0]  pkt_atoms_m1;
  logic [3:0]  pkt_limit_m1;
  logic [4:0]  pkt_discards;
  logic [4:0]  pkt_drops;
  logic        wr_valid;
  logic        wr_set;
  logic [1:0]  wr_antenna;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;

  csi_ingest u_ingest (
    .clk          (clk),
    .rst          (rst[LEAF_INGEST]),
    .instance_id  (instance_id),
    .copy_data    (copy_data),
    .copy_valid   (copy_valid),
    .copy_last    (copy_last),
    .copy_tag     (copy_tag),
    .set_free     (set_free),
    .claim        (claim),
    .claim_set    (claim_set),
    .done         (done),
    .done_set     (done_set),
    .done_good    (done_good),
    .pkt_group    (pkt_group),
    .pkt_ports_m1 (pkt_ports_m1),
    .pkt_atoms_m1 (pkt_atoms_m1),
    .pkt_limit_m1 (pkt_limit_m1),
    .pkt_discards (pkt_discards),
    .pkt_drops    (pkt_drops),
    .wr_valid     (wr_valid),
    .wr_set       (wr_set),
    .wr_antenna   (wr_antenna),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  // CONTROL
  logic       report_set;
  logic       report_busy;
  logic       pass_start;
  logic [3:0] pass_port;
  logic [3:0] pass_ports_m1;
  logic       pass_full;
  logic [3:0] cfg_ports_m1;
  logic [3:0] cfg_limit_m1;
  logic       choice_valid;
  logic [3:0] choice_port;
  logic [5:0] choice_atom;
  logic       upd_start;
  logic [2:0] upd_iter;
  logic [3:0] upd_port;
  logic [5:0] upd_atom;
  logic       upd_last;
  logic       upd_done;
  logic       rpt_start;
  logic [2:0] rpt_group;
  logic [3:0] rpt_ports_m1;
  logic [3:0] rpt_limit_m1;
  logic [2:0] rpt_atoms_m1;
  logic [4:0] rpt_discards;
  logic [4:0] rpt_drops;
  logic       rpt_done;

  csi_control #(
    .LANES (LANES)
  ) u_control (
    .clk           (clk),
    .rst           (rst[LEAF_CONTROL]),
    .set_free      (set_free),
    .claim         (claim),
    .claim_set     (claim_set),
    .done          (done),
    .done_set      (done_set),
    .done_good     (done_good),
    .pkt_group     (pkt_group),
    .pkt_ports_m1  (pkt_ports_m1),
    .pkt_atoms_m1  (pkt_atoms_m1),
    .pkt_limit_m1  (pkt_limit_m1),
    .pkt_discards  (pkt_discards),
    .pkt_drops     (pkt_drops),
    .report_set    (report_set),
    .report_busy   (report_busy),
    .pass_start    (pass_start),
    .pass_port     (pass_port),
    .pass_ports_m1 (pass_ports_m1),
    .pass_full     (pass_full),
    .cfg_ports_m1  (cfg_ports_m1),
    .cfg_limit_m1  (cfg_limit_m1),
    .choice_valid  (choice_valid),
    .choice_port   (choice_port),
    .choice_atom   (choice_atom),
    .upd_start     (upd_start),
    .upd_iter      (upd_iter),
    .upd_port      (upd_port),
    .upd_atom      (upd_atom),
    .upd_last      (upd_last),
    .upd_done      (upd_done),
    .rpt_start     (rpt_start),
    .rpt_group     (rpt_group),
    .rpt_ports_m1  (rpt_ports_m1),
    .rpt_limit_m1  (rpt_limit_m1),
    .rpt_atoms_m1  (rpt_atoms_m1),
    .rpt_discards  (rpt_discards),
    .rpt_drops     (rpt_drops),
    .rpt_done      (rpt_done)
  );

  // BANK PAIRS AND RESIDUALS
  logic [LANES-1:0][1:0] lane_bank_rd;
  logic [LANES-1:0][7:0] lane_bank_addr;
  logic [3:0][63:0]      pair_rdata;

  logic        q_request;
  logic        q_rewrite;
  logic [7:0]  q_addr;
  logic [63:0] q_data;
  logic [3:0]  coef_valid;
  logic [127:0] coef;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    localparam int LANE = a * LANES / 4;
    localparam int LANE_PORT = (LANES == 2) ? a % 2 : 0;

    logic        pair_wr_valid;
    logic        pair_wr_set;
    logic [7:0]  pair_wr_addr;
    logic [63:0] pair_wr_data;

    csi_pipe #(
      .WIDTH  (74),
      .STAGES (WRITE_PIPE)
    ) u_write_pipe (
      .clk (clk),
      .d   ({wr_valid && wr_antenna == 2'(a), wr_set, wr_addr, wr_data}),
      .q   ({pair_wr_valid, pair_wr_set, pair_wr_addr, pair_wr_data})
    );

    logic        res_rd;
    logic        res_wr;
    logic [7:0]  res_addr;
    logic [63:0] res_wdata;

    csi_bank_pair u_bank_pair (
      .clk         (clk),
      .rst         (rst[LEAF_PAIR + a]),
      .wr_valid    (pair_wr_valid),
      .wr_set      (pair_wr_set),
      .wr_addr     (pair_wr_addr),
      .wr_data     (pair_wr_data),
      .report_set  (report_set),
      .report_busy (report_busy),
      .lane_rd     (lane_bank_rd[LANE][LANE_PORT]),
      .lane_addr   (lane_bank_addr[LANE]),
      .res_rd      (res_rd),
      .res_wr      (res_wr),
      .res_addr    (res_addr),
      .res_wdata   (res_wdata),
      .rdata       (pair_rdata[a])
    );

    logic        stream_request;
    logic        stream_rewrite;
    logic [7:0]  stream_addr;
    logic [63:0] stream_data;

    csi_pipe #(
      .WIDTH  (74),
      .STAGES (STREAM_PIPE)
    ) u_stream_pipe (
      .clk (clk),
      .d   ({q_request, q_rewrite, q_addr, q_data}),
      .q   ({stream_request, stream_rewrite, stream_addr, stream_data})
    );

    logic        res_coef_valid;
    logic [31:0] res_coef;

    csi_residual u_residual (
      .clk        (clk),
      .rst        (rst[LEAF_RESIDUAL + a]),
      .scan_en    (scan_en),
      .q_request  (stream_request),
      .q_rewrite  (stream_rewrite),
      .q_addr     (stream_addr),
      .q_data     (stream_data),
      .res_rd     (res_rd),
      .res_wr     (res_wr),
      .res_addr   (res_addr),
      .res_wdata  (res_wdata),
      .rdata      (pair_rdata[a]),
      .coef_valid (res_coef_valid),
      .coef       (res_coef)
    );

    csi_pipe #(
      .WIDTH  (33),
      .STAGES (STREAM_PIPE)
    ) u_coef_pipe (
      .clk (clk),
      .d   ({res_coef_valid, res_coef}),
      .q   ({coef_valid[a], coef[32*a +: 32]})
    );
  end

  // LANES
  logic [LANES-1:0]       inter_req;
  logic [LANES-1:0]       inter_we;
  logic [LANES-1:0][6:0]  inter_addr;
  logic [LANES-1:0][63:0] inter_wdata;
  logic [63:0]            inter_rdata;
  logic [LANES-1:0]       power_valid;
  logic [LANES-1:0]       power_last;
  logic [LANES-1:0][5:0]  power_atom;
  logic [LANES-1:0][33:0] power;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [1:0][63:0] bank_rdata;

    if (LANES == 2) begin : g_two_pairs
      assign bank_rdata[0] = pair_rdata[2 * i];
      assign bank_rdata[1] = pair_rdata[2 * i + 1];
    end else begin : g_one_pair
      assign bank_rdata[0] = pair_rdata[i * 4 / LANES];
      assign bank_rdata[1] = '0;
    end

    logic        lane_inter_req;
    logic        lane_inter_we;
    logic [6:0]  lane_inter_addr;
    logic [63:0] lane_inter_wdata;
    logic [63:0] lane_inter_rdata;
    logic        lane_power_valid;
    logic        lane_power_last;
    logic [5:0]  lane_power_atom;
    logic [33:0] lane_power;

    csi_lane #(
      .LANES      (LANES),
      .INDEX      (i),
      .INTER_PIPE (INTER_PIPE)
    ) u_lane (
      .clk           (clk),
      .rst           (rst[LEAF_LANE + i]),
      .scan_en       (scan_en),
      .pass_start    (pass_start),
      .pass_port     (pass_port),
      .pass_ports_m1 (pass_ports_m1),
      .bank_rd       (lane_bank_rd[i]),
      .bank_addr     (lane_bank_addr[i]),
      .bank_rdata    (bank_rdata),
      .inter_req     (lane_inter_req),
      .inter_we      (lane_inter_we),
      .inter_addr    (lane_inter_addr),
      .inter_wdata   (lane_inter_wdata),
      .inter_rdata   (lane_inter_rdata),
      .power_valid   (lane_power_valid),
      .power_last    (lane_power_last),
      .power_atom    (lane_power_atom),
      .power         (lane_power)
    );

    csi_pipe #(
      .WIDTH  (73),
      .STAGES (INTER_PIPE)
    ) u_inter_request_pipe (
      .clk (clk),
      .d   ({lane_inter_req, lane_inter_we, lane_inter_addr, lane_inter_wdata}),
      .q   ({inter_req[i], inter_we[i], inter_addr[i], inter_wdata[i]})
    );

    csi_pipe #(
      .WIDTH  (64),
      .STAGES (INTER_PIPE)
    ) u_inter_data_pipe (
      .clk (clk),
      .d   (inter_rdata),
      .q   (lane_inter_rdata)
    );

    csi_pipe #(
      .WIDTH  (42),
      .STAGES (POWER_PIPE)
    ) u_power_pipe (
      .clk (clk),
      .d   ({lane_power_valid, lane_power_last, lane_power_atom, lane_power}),
      .q   ({power_valid[i], power_last[i], power_atom[i], power[i]})
    );
  end

  // INTERMEDIATE MEMORY
  csi_inter #(
    .LANES (LANES)
  ) u_inter (
    .clk        (clk),
    .rst        (rst[LEAF_INTER]),
    .lane_req   (inter_req),
    .lane_we    (inter_we),
    .lane_addr  (inter_addr),
    .lane_wdata (inter_wdata),
    .rdata      (inter_rdata)
  );

  // SELECTION
  csi_select #(
    .LANES (LANES)
  ) u_select (
    .clk           (clk),
    .rst           (rst[LEAF_SELECT]),
    .pass_start    (pass_start),
    .pass_port     (pass_port),
    .pass_ports_m1 (pass_ports_m1),
    .pass_full     (pass_full),
    .cfg_ports_m1  (cfg_ports_m1),
    .cfg_limit_m1  (cfg_limit_m1),
    .power_valid   (power_valid),
    .power_last    (power_last),
    .power_atom    (power_atom),
    .power         (power),
    .choice_valid  (choice_valid),
    .choice_port   (choice_port),
    .choice_atom   (choice_atom)
  );

  // UPDATE
  logic        solve_start;
  logic [2:0]  solve_atoms_m1;
  logic        solve_valid;
  logic [2:0]  solve_iter;
  logic        solve_half;
  logic [63:0] solve_data;
  logic        cophase_start;
  logic [2:0]  cophase_strongest;
  logic        cophase_step;
  logic [2:0]  cophase_atom;
  logic        cophase_valid;
  logic [71:0] cophase_z;
  logic [31:0] iter_port;
  logic [47:0] iter_atom;

  csi_mgs #(
    .PIPE_STAGES (STREAM_PIPE)
  ) u_mgs (
    .clk               (clk),
    .rst               (rst[LEAF_MGS]),
    .scan_en           (scan_en),
    .upd_start         (upd_start),
    .upd_iter          (upd_iter),
    .upd_port          (upd_port),
    .upd_atom          (upd_atom),
    .upd_last          (upd_last),
    .upd_done          (upd_done),
    .q_request         (q_request),
    .q_rewrite         (q_rewrite),
    .q_addr            (q_addr),
    .q_data            (q_data),
    .coef_valid        (coef_valid),
    .coef              (coef),
    .solve_start       (solve_start),
    .solve_atoms_m1    (solve_atoms_m1),
    .solve_valid       (solve_valid),
    .solve_iter        (solve_iter),
    .solve_half        (solve_half),
    .solve_data        (solve_data),
    .cophase_start     (cophase_start),
    .cophase_strongest (cophase_strongest),
    .cophase_step      (cophase_step),
    .cophase_atom      (cophase_atom),
    .cophase_valid     (cophase_valid),
    .cophase_z         (cophase_z),
    .iter_port         (iter_port),
    .iter_atom         (iter_atom)
  );

  // REPORT
  csi_report u_report (
    .clk               (clk),
    .rst               (rst[LEAF_REPORT]),
    .scan_en           (scan_en),
    .rpt_start         (rpt_start),
    .rpt_group         (rpt_group),
    .rpt_ports_m1      (rpt_ports_m1),
    .rpt_limit_m1      (rpt_limit_m1),
    .rpt_atoms_m1      (rpt_atoms_m1),
    .rpt_discards      (rpt_discards),
    .rpt_drops         (rpt_drops),
    .rpt_done          (rpt_done),
    .solve_start       (solve_start),
    .solve_atoms_m1    (solve_atoms_m1),
    .solve_valid       (solve_valid),
    .solve_iter        (solve_iter),
    .solve_half        (solve_half),
    .solve_data        (solve_data),
    .cophase_start     (cophase_start),
    .cophase_strongest (cophase_strongest),
    .cophase_step      (cophase_step),
    .cophase_atom      (cophase_atom),
    .cophase_valid     (cophase_valid),
    .cophase_z         (cophase_z),
    .iter_port         (iter_port),
    .iter_atom         (iter_atom),
    .rpt_tdata         (rpt_tdata),
    .rpt_tvalid        (rpt_tvalid),
    .rpt_tlast         (rpt_tlast),
    .rpt_tready        (rpt_tready)
  );

endmodule
