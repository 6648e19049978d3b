// Coefficient and read-modify-write of one antenna's residual.
module csi_residual (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // q stream from csi_mgs
  input  logic        q_request,
  input  logic        q_rewrite,
  input  logic [7:0]  q_addr,
  input  logic [63:0] q_data,      // follows its request by DATA_DELAY cycles
  // bank pair
  output logic        res_rd,
  output logic        res_wr,
  output logic [7:0]  res_addr,
  output logic [63:0] res_wdata,
  input  logic [63:0] rdata,
  // coefficient to csi_mgs
  output logic        coef_valid,
  output logic [31:0] coef
);

  localparam int DATA_DELAY = 4;
  localparam int REWRITE_DELAY = 3;
  localparam int WRITE_DELAY = 7;

  // CLOCK GATE

  logic gated_clk;
  logic busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | q_request | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTERS

  logic        request_q;
  logic        rewrite_q;
  logic [7:0]  addr_q;
  logic [31:0] q_now;       // q entry in the multiplier this cycle
  logic [31:0] q_next;      // second entry of the word

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= q_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    rewrite_q <= q_rewrite;
    addr_q <= q_addr;
  end

  // REQUEST TAGS
  // Stage k holds the request that was in the input register k cycles ago.

  logic [DATA_DELAY:1] tag_valid;
  logic [DATA_DELAY:1] tag_rewrite;
  logic [DATA_DELAY:1] tag_first;
  logic [DATA_DELAY:1] tag_last;
  logic [7:0]          tag_addr [1:REWRITE_DELAY];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DATA_DELAY-1:1], request_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_rewrite <= {tag_rewrite[DATA_DELAY-1:1], rewrite_q};
    tag_first <= {tag_first[DATA_DELAY-1:1], addr_q[3:0] == 4'd0};
    tag_last <= {tag_last[DATA_DELAY-1:1], addr_q[3:0] == 4'd15};
    tag_addr[1] <= addr_q;
    for (int k = 2; k <= REWRITE_DELAY; k++) begin
      tag_addr[k] <= tag_addr[k-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tag_valid[DATA_DELAY-1]) begin
      q_now <= q_data[31:0];
      q_next <= q_data[63:32];
    end else begin
      q_now <= q_next;
    end
  end

  // READ REQUESTS
  // Coefficient reads go out at once. Rewrite reads wait REWRITE_DELAY
  // cycles, so that the word returns in the cycle c q of its second entry
  // leaves the multiplier.

  logic       coef_read;
  logic       rewrite_read;
  logic       read_now;
  logic [7:0] read_addr;

  assign coef_read = request_q & ~rewrite_q;
  assign rewrite_read = tag_valid[REWRITE_DELAY] & tag_rewrite[REWRITE_DELAY];
  assign read_now = coef_read | rewrite_read;
  assign read_addr = coef_read ? addr_q : tag_addr[REWRITE_DELAY];

  // WRITE-BACK TRACK
  // Stage k holds the rewrite read presented at the bank pair k cycles ago;
  // its write goes out at stage WRITE_DELAY.

  logic                 read_rewrite_q;
  logic [3:1]           read_pending;
  logic [WRITE_DELAY:1] wb_valid;
  logic [7:0]           wb_addr [1:WRITE_DELAY];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_pending <= '0;
      wb_valid <= '0;
    end else begin
      read_pending <= {read_pending[2:1], res_rd};
      wb_valid <= {wb_valid[WRITE_DELAY-1:1], res_rd & read_rewrite_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    wb_addr[1] <= res_addr;
    for (int k = 2; k <= WRITE_DELAY; k++) begin
      wb_addr[k] <= wb_addr[k-1];
    end
  end

  // BANK PAIR PORT

  logic [63:0] rounded;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      res_rd <= 1'b0;
      res_wr <= 1'b0;
    end else begin
      res_rd <= read_now;
      res_wr <= wb_valid[WRITE_DELAY-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    read_rewrite_q <= rewrite_read;
    if (read_now) begin
      res_addr <= read_addr;
    end else begin
      res_addr <= wb_addr[WRITE_DELAY-1];
    end
    if (wb_valid[WRITE_DELAY-2]) begin
      res_wdata <= rounded;
    end
  end

  // High entry of a coefficient read, used one cycle after rdata
  logic [31:0] r_high;

  always_ff @(posedge gated_clk) begin
    if (read_pending[3] & ~wb_valid[3]) begin
      r_high <= rdata[63:32];
    end
  end

  // MULTIPLIER OPERANDS
  // The second operand, which the multiplier encodes, is always q from a
  // register. Coefficient pass: r conj(q). Rewrite pass: c q. Entry 0 of a
  // word enters in the cycle its q data lands, entry 1 in the next.

  logic        launch_valid;
  logic        launch_entry;
  logic        launch_rewrite;
  logic        launch_first;
  logic        launch_last;
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [15:0] y_re;
  logic [15:0] y_im;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= tag_valid[DATA_DELAY-1] | tag_valid[DATA_DELAY];
    end
  end

  always_ff @(posedge gated_clk) begin
    launch_entry <= tag_valid[DATA_DELAY];
    launch_rewrite <= tag_valid[DATA_DELAY] ? tag_rewrite[DATA_DELAY] : tag_rewrite[DATA_DELAY-1];
    launch_first <= tag_valid[DATA_DELAY-1] & tag_first[DATA_DELAY-1];
    launch_last <= tag_valid[DATA_DELAY] & tag_last[DATA_DELAY];
  end

  always_comb begin
    y_re = q_now[15:0];
    y_im = q_now[31:16];
    if (launch_rewrite) begin
      x_re = coef[15:0];
      x_im = coef[31:16];
    end else if (launch_entry) begin
      x_re = r_high[15:0];
      x_im = r_high[31:16];
    end else begin
      x_re = rdata[15:0];
      x_im = rdata[31:16];
    end
  end

  // MULTIPLY STAGE 1
  // Each 16x16 product is split on the second operand into a signed high
  // byte and an unsigned low byte, so that a stage holds a 16x9 multiply.

  logic               s1_valid;
  logic               s1_rewrite;
  logic               s1_entry;
  logic               s1_first;
  logic               s1_last;
  logic signed [23:0] s1_high [4];
  logic signed [24:0] s1_low [4];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_rewrite <= launch_rewrite;
    s1_entry <= launch_entry;
    s1_first <= launch_first;
    s1_last <= launch_last;
    s1_high[0] <= $signed(x_re) * $signed(y_re[15:8]);
    s1_low[0] <= $signed(x_re) * $signed({1'b0, y_re[7:0]});
    s1_high[1] <= $signed(x_im) * $signed(y_im[15:8]);
    s1_low[1] <= $signed(x_im) * $signed({1'b0, y_im[7:0]});
    s1_high[2] <= $signed(x_re) * $signed(y_im[15:8]);
    s1_low[2] <= $signed(x_re) * $signed({1'b0, y_im[7:0]});
    s1_high[3] <= $signed(x_im) * $signed(y_re[15:8]);
    s1_low[3] <= $signed(x_im) * $signed({1'b0, y_re[7:0]});
  end

  // MULTIPLY STAGE 2

  logic signed [31:0] product [4];
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = 32'(s1_high[k] <<< 8) + 32'(s1_low[k]);
    end
    if (s1_rewrite) begin
      sum_re = 33'(product[0]) - 33'(product[1]);
      sum_im = 33'(product[2]) + 33'(product[3]);
    end else begin
      sum_re = 33'(product[0]) + 33'(product[1]);
      sum_im = 33'(product[3]) - 33'(product[2]);
    end
  end

  logic               s2_valid;
  logic               s2_rewrite;
  logic               s2_entry;
  logic               s2_first;
  logic               s2_last;
  logic signed [32:0] s2_re;
  logic signed [32:0] s2_im;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_rewrite <= s1_rewrite;
    s2_entry <= s1_entry;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_re <= sum_re;
    s2_im <= sum_im;
  end

  // COEFFICIENT ACCUMULATOR

  function automatic logic signed [31:0] sat32(input logic signed [33:0] value);
    if (value > 34'sd2147483647) begin
      return 32'sh7fffffff;
    end else if (value < -34'sd2147483648) begin
      return 32'sh80000000;
    end else begin
      return 32'(value);
    end
  endfunction

  function automatic logic [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end else begin
      return 16'(value);
    end
  endfunction

  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic signed [31:0] acc_base_re;
  logic signed [31:0] acc_base_im;
  logic signed [31:0] term_re;
  logic signed [31:0] term_im;
  logic               acc_done;

  assign acc_base_re = s2_first ? 32'sd0 : acc_re;
  assign acc_base_im = s2_first ? 32'sd0 : acc_im;
  assign term_re = sat32(34'(s2_re));
  assign term_im = sat32(34'(s2_im));

  always_ff @(posedge gated_clk) begin
    if (s2_valid & ~s2_rewrite) begin
      acc_re <= sat32(34'(acc_base_re) + 34'(term_re));
      acc_im <= sat32(34'(acc_base_im) + 34'(term_im));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      acc_done <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      acc_done <= s2_valid & ~s2_rewrite & s2_last;
      coef_valid <= acc_done;
    end
  end

  // c = sat16(rnd(acc, 18)), held for the rewrite pass
  always_ff @(posedge gated_clk) begin
    if (acc_done) begin
      coef[15:0] <= sat16((34'(acc_re) + 34'sd131072) >>> 18);
      coef[31:16] <= sat16((34'(acc_im) + 34'sd131072) >>> 18);
    end
  end

  // REWRITE DATAPATH
  // c q of entry 0 is held one cycle; entry 1 meets the word in stage 2.

  logic signed [32:0] cq_re_first;
  logic signed [32:0] cq_im_first;

  always_ff @(posedge gated_clk) begin
    if (s2_valid & s2_rewrite & ~s2_entry) begin
      cq_re_first <= s2_re;
      cq_im_first <= s2_im;
    end
  end

  // sat16(rnd(r x 2^12 - c q, 12))
  logic signed [15:0] r_part [4];
  logic signed [32:0] cq_part [4];
  logic signed [33:0] difference [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      r_part[k] = rdata[16*k +: 16];
    end
    cq_part[0] = cq_re_first;
    cq_part[1] = cq_im_first;
    cq_part[2] = s2_re;
    cq_part[3] = s2_im;
    for (int k = 0; k < 4; k++) begin
      difference[k] = (34'(r_part[k]) <<< 12) + 34'sd2048 - 34'(cq_part[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (wb_valid[3]) begin
      for (int k = 0; k < 4; k++) begin
        rounded[16*k +: 16] <= sat16(difference[k] >>> 12);
      end
    end
  end

  // ACTIVITY

  assign busy = request_q | (|tag_valid) | (|read_pending) | (|wb_valid) | res_rd | res_wr
              | launch_valid | s1_valid | s2_valid | acc_done | coef_valid;

  // ASSERTIONS

  requests_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(request_q && tag_valid[1]));

  no_read_with_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(res_rd && res_wr));

  write_within_eight: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !res_wr
    || ($past(res_rd, 1) && $past(res_addr, 1) == res_addr)
    || ($past(res_rd, 2) && $past(res_addr, 2) == res_addr)
    || ($past(res_rd, 3) && $past(res_addr, 3) == res_addr)
    || ($past(res_rd, 4) && $past(res_addr, 4) == res_addr)
    || ($past(res_rd, 5) && $past(res_addr, 5) == res_addr)
    || ($past(res_rd, 6) && $past(res_addr, 6) == res_addr)
    || ($past(res_rd, 7) && $past(res_addr, 7) == res_addr)
    || ($past(res_rd, 8) && $past(res_addr, 8) == res_addr));

endmodule
