// Atom generation, modified Gram-Schmidt, atom memory, R factor and the report's arithmetic.
module csi_mgs #(
  parameter int PIPE_STAGES = 2      // csi_pipe stages each way to the residuals
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // control
  input  logic         upd_start,
  input  logic [2:0]   upd_iter,
  input  logic [3:0]   upd_port,
  input  logic [5:0]   upd_atom,
  input  logic         upd_last,
  output logic         upd_done,
  // q stream to the residuals
  output logic         q_request,
  output logic         q_rewrite,
  output logic [7:0]   q_addr,
  output logic [63:0]  q_data,
  // coefficients from the residuals, antenna a in bits 32a+31:32a
  input  logic [3:0]   coef_valid,
  input  logic [127:0] coef,
  // back-substitution for csi_report
  input  logic         solve_start,
  input  logic [2:0]   solve_atoms_m1,
  output logic         solve_valid,
  output logic [2:0]   solve_iter,
  output logic         solve_half,
  output logic [63:0]  solve_data,
  // co-phasing sums for csi_report
  input  logic         cophase_start,
  input  logic [2:0]   cophase_strongest,
  input  logic         cophase_step,
  input  logic [2:0]   cophase_atom,
  output logic         cophase_valid,
  output logic [71:0]  cophase_z,
  // chosen atoms, iteration i in bits 4i+3:4i and 6i+5:6i
  output logic [31:0]  iter_port,
  output logic [47:0]  iter_atom
);

  // TABLES

  localparam logic signed [11:0] TWIDDLE_C [16] = '{
    12'sd2047, 12'sd1892, 12'sd1448, 12'sd784, 12'sd0, -12'sd784, -12'sd1448, -12'sd1892,
    -12'sd2048, -12'sd1892, -12'sd1448, -12'sd784, 12'sd0, 12'sd784, 12'sd1448, 12'sd1892
  };

  localparam logic signed [11:0] TWIDDLE_S [16] = '{
    12'sd0, -12'sd784, -12'sd1448, -12'sd1892, -12'sd2048, -12'sd1892, -12'sd1448, -12'sd784,
    12'sd0, 12'sd784, 12'sd1448, 12'sd1892, 12'sd2047, 12'sd1892, 12'sd1448, 12'sd784
  };

  typedef logic [9:0] rsq_table_t [256];

  // RSQ[i] = min(1023, floor(512 sqrt(256 / (i + 0.5)) + 0.5)) for i >= 64,
  // which is the largest k with (2k - 1)^2 (2i + 1) <= 2^29.
  function automatic rsq_table_t make_rsq_table();
    rsq_table_t table_out;
    longint low;
    longint high;
    longint middle;
    for (int i = 0; i < 256; i++) begin
      table_out[i] = 10'd0;
      if (i >= 64) begin
        low = 1;
        high = 2048;
        while (high - low > 1) begin
          middle = (low + high) / 2;
          if ((2 * middle - 1) * (2 * middle - 1) * (2 * i + 1) <= 64'd536870912) begin
            low = middle;
          end else begin
            high = middle;
          end
        end
        table_out[i] = (low > 1023) ? 10'd1023 : 10'(low);
      end
    end
    return table_out;
  endfunction

  localparam rsq_table_t RSQ = make_rsq_table();

  // Triangular index of R[j][i], j < i
  function automatic logic [4:0] triangle(input logic [2:0] i);
    logic [5:0] wide;
    wide = {3'd0, i};
    return 5'((wide * (wide - 6'd1)) >> 1);
  endfunction

  function automatic logic [2:0] first_set(input logic [7:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (mask[k]) begin
        index = 3'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] count_set(input logic [7:0] mask);
    logic [3:0] count;
    count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      count = count + {3'd0, mask[k]};
    end
    return count;
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [35:0] value);
    if (value > 36'sd2147483647) begin
      return 32'sh7fffffff;
    end else if (value < -36'sd2147483648) begin
      return 32'sh80000000;
    end else begin
      return 32'(value);
    end
  endfunction

  function automatic logic [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'h7fff;
    end else if (value < -48'sd32768) begin
      return 16'h8000;
    end else begin
      return 16'(value);
    end
  endfunction

  // OPERATIONS ON THE TWO LANES

  typedef enum logic [2:0] {
    OP_PROJECT,     // R accumulation, conj(q) v
    OP_SUBTRACT,    // v update, R q
    OP_NORM,        // conj(v) v
    OP_SCALE,       // v T, then shift and round to q
    OP_TERM,        // back-substitution term R b, subtracted
    OP_SOLVE,       // u T, then shift and round to b
    OP_COPHASE      // conj(b_s) b
  } lane_op_t;

  // CLOCK GATE

  logic gated_clk;
  logic busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | upd_start | solve_start | cophase_start | cophase_step | (|coef_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCER STATE

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_PROJECT,     // R and v update against each earlier atom of the port
    ST_NORM,
    ST_STREAM,      // scale to q, coefficient stream, rewrite stream
    ST_SOLVE
  } state_t;

  state_t     state;
  logic [7:0] count;
  logic       gen_active;
  logic [3:0] gen_word;

  logic [2:0] cur_iter;
  logic [3:0] cur_port;
  logic [5:0] cur_atom;
  logic       cur_last;
  logic [2:0] cur_j;
  logic [7:0] pending_mask;

  logic [3:0] list_port [8];
  logic [5:0] list_atom [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      iter_port[4*i +: 4] = list_port[i];
      iter_atom[6*i +: 6] = list_atom[i];
    end
  end

  // Earlier iterations of the port being started
  logic [7:0] start_mask;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      start_mask[j] = (3'(j) < upd_iter) && (list_port[j] == upd_port);
    end
  end

  // Back-substitution level
  logic [2:0]  level;
  logic [4:0]  step;
  logic        solve_pre;
  logic [3:0]  level_terms;
  logic [7:0]  next_mask;
  logic [31:0] r_operand;
  logic [9:0]  level_t;
  logic [3:0]  level_shift;

  // Later iterations of the same port as level m
  function automatic logic [7:0] later_mask(input logic [2:0] m, input logic [2:0] last);
    logic [7:0] mask;
    for (int j = 0; j < 8; j++) begin
      mask[j] = (3'(j) > m) && (3'(j) <= last) && (list_port[j] == list_port[m]);
    end
    return mask;
  endfunction

  logic [2:0] solve_last;
  logic       term_launch;
  logic [4:0] step_u0;     // 2n + 1: u of half 0
  logic [4:0] step_u1;     // 2n + 2: u of half 1, b of half 0 launched
  logic [4:0] step_last;   // 2n + 4

  assign term_launch = (state == ST_SOLVE) && !solve_pre && (step < {level_terms, 1'b0});

  // R FACTOR AND NORMALIZATION STORE

  logic [31:0] r_store [28];
  logic [9:0]  t_store [8];
  logic [3:0]  shift_store [8];
  logic [31:0] r_hold;
  logic [9:0]  t_current;
  logic [3:0]  shift_current;

  // ATOM MEMORY PORT

  logic        mem_ce;
  logic        mem_we;
  logic [6:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_ce_q;
  logic        mem_we_q;
  logic [6:0]  mem_addr_q;
  logic [63:0] mem_wdata_q;
  logic [63:0] mem_rdata;
  logic [63:0] rdata_q;

  sram_128x64 u_atoms (
    .clk   (gated_clk),
    .ce    (mem_ce_q),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata (mem_wdata_q),
    .rdata (mem_rdata)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
    end else begin
      mem_ce_q <= mem_ce;
      mem_we_q <= mem_we;
    end
  end

  always_ff @(posedge gated_clk) begin
    mem_addr_q <= mem_addr;
    mem_wdata_q <= mem_wdata;
  end

  // Read tags: stage k belongs to the read requested k cycles ago
  typedef enum logic [1:0] {
    READ_PROJECT,
    READ_SUBTRACT,
    READ_COEF
  } read_kind_t;

  logic       read_request;
  read_kind_t read_kind;
  logic [3:0] read_word;
  logic [3:1] read_valid;
  read_kind_t read_kind_pipe [1:3];
  logic [3:0] read_word_pipe [1:3];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:1], read_request};
    end
  end

  always_ff @(posedge gated_clk) begin
    read_kind_pipe[1] <= read_kind;
    read_word_pipe[1] <= read_word;
    for (int k = 2; k <= 3; k++) begin
      read_kind_pipe[k] <= read_kind_pipe[k-1];
      read_word_pipe[k] <= read_word_pipe[k-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid[2]) begin
      rdata_q <= mem_rdata;
    end
  end

  // WORKING VECTOR
  // 16 words of two complex entries, the layout of the atom memory. It holds
  // v and then q during a slot, and b during back-substitution.

  logic [63:0] work [16];
  logic [3:0]  work_read_addr;
  logic [63:0] work_read;
  logic [63:0] work_data;           // the word read in the previous cycle
  logic        work_write;
  logic [3:0]  work_write_addr;
  logic [63:0] work_write_data;

  assign work_read = work[work_read_addr];

  always_ff @(posedge gated_clk) begin
    work_data <= work_read;
  end

  always_ff @(posedge gated_clk) begin
    if (work_write) begin
      work[work_write_addr] <= work_write_data;
    end
  end

  // ATOM GENERATION
  // Entry e = 8t + f is (4 C[m], -4 S[m]) with m = (f d + 4 t k) mod 16.

  logic [63:0] gen_data;

  always_comb begin
    logic [3:0] phase;
    logic [3:0] freq;
    logic [1:0] inst;
    gen_data = '0;
    for (int k = 0; k < 2; k++) begin
      inst = gen_word[3:2];
      freq = {1'b0, gen_word[1:0], 1'(k)};
      phase = 4'(freq * cur_atom[3:0]) + {2'(inst * cur_atom[5:4]), 2'b00};
      gen_data[32*k +: 16] = 16'(TWIDDLE_C[phase]) <<< 2;
      gen_data[32*k+16 +: 16] = -(16'(TWIDDLE_S[phase]) <<< 2);
    end
  end

  // Shift-and-round output, also a bypass into the lanes
  logic        post_valid;
  lane_op_t    post_op;
  logic [3:0]  post_word;
  logic        post_half;
  logic [2:0]  post_level;
  logic [63:0] post_data;

  // LANE LAUNCH
  // One operation enters the lanes per cycle. Lane L takes the complex entry
  // in bits 32L+31:32L of a word.

  logic        launch_valid;
  lane_op_t    launch_op;
  logic [3:0]  launch_word;
  logic        launch_half;
  logic        launch_first;
  logic        launch_last;
  logic [3:0]  launch_shift;
  logic [2:0]  launch_level;
  logic [31:0] x_operand [2];
  logic [31:0] y_operand [2];

  logic        cophase_start_q;
  logic        cophase_load_second;
  logic        cophase_load_third;
  logic        cophase_third;
  logic [2:0]  cophase_strongest_q;
  logic        cophase_step_q;
  logic        cophase_second;
  logic [2:0]  cophase_atom_q;
  logic [31:0] u_value [2][2];

  // Next cycle's launch, decoded a cycle ahead so that the operand selects
  // come straight from registers.
  logic        next_valid;
  lane_op_t    next_op;
  logic [3:0]  next_word;
  logic        next_half;
  logic [3:0]  next_shift;
  logic        next_bypass;
  logic        next_project;
  logic        next_norm;
  logic        next_scale;
  logic        next_term;
  logic        next_solve;
  logic        next_cophase;
  logic        level_load;
  logic [2:0]  next_j;
  logic [2:0]  s2_level_view;
  logic        s2_half_view;
  logic        s2_solve_view;

  assign level_load = (state == ST_SOLVE) && (solve_pre ? (step == 5'd2) : ((step == step_last) && (level != 3'd0)));

  always_comb begin
    next_project = read_valid[2] && (read_kind_pipe[2] != READ_COEF);
    next_norm = (state == ST_NORM) && (count >= 8'd2) && (count <= 8'd17);
    next_scale = (state == ST_STREAM) && (count <= 8'd31) && count[0];
    next_solve = (state == ST_SOLVE) && !solve_pre && ((step == step_u0) || (step == step_u1));
    next_cophase = cophase_step_q || cophase_second;
    if (level_load) begin
      next_term = next_mask != 8'd0;
      next_j = first_set(next_mask);
      next_half = 1'b0;
    end else begin
      next_term = (state == ST_SOLVE) && !solve_pre && ((step + 5'd1) < {level_terms, 1'b0});
      next_j = step[0] ? first_set(pending_mask) : cur_j;
      next_half = ~step[0];
    end
    next_bypass = next_term && s2_solve_view && (s2_level_view == next_j) && (s2_half_view == next_half);

    next_valid = 1'b1;
    next_op = OP_NORM;
    next_word = 4'd0;
    next_shift = 4'd0;
    if (next_project) begin
      next_op = (read_kind_pipe[2] == READ_PROJECT) ? OP_PROJECT : OP_SUBTRACT;
      next_word = read_word_pipe[2];
      next_half = 1'b0;
    end else if (next_norm) begin
      next_op = OP_NORM;
      next_word = 4'(count - 8'd2);
      next_half = 1'b0;
    end else if (next_scale) begin
      next_op = OP_SCALE;
      next_word = 4'(count >> 1);
      next_shift = shift_current;
      next_half = 1'b0;
    end else if (next_term) begin
      next_op = OP_TERM;
    end else if (next_solve) begin
      next_op = OP_SOLVE;
      next_half = step == step_u1;
      next_shift = level_shift;
    end else if (next_cophase) begin
      next_op = OP_COPHASE;
      next_half = cophase_second;
    end else begin
      next_valid = 1'b0;
      next_half = 1'b0;
    end
  end

  // Working vector fetch, decoded two cycles before the data is used: the
  // address is registered, then the word read is registered.
  logic [3:0] fetch_addr;
  logic [4:0] fetch_step;
  logic       project_fetch;

  assign project_fetch = read_valid[1] && (read_kind_pipe[1] == READ_PROJECT);

  always_comb begin
    // Back-substitution terms: the pair after the current one, or the first
    // pair of the next level when this level is about to end.
    fetch_addr = 4'd0;
    fetch_step = step + 5'd2;
    if ((state == ST_SOLVE) && solve_pre) begin
      fetch_addr = {first_set(next_mask), step == 5'd2};
    end else if ((state == ST_SOLVE) && (level != 3'd0) && ((step == step_last) || (step == step_u1 + 5'd1))) begin
      fetch_addr = {first_set(next_mask), step == step_last};
    end else if ((state == ST_SOLVE) && (fetch_step < {level_terms, 1'b0})) begin
      fetch_addr = {first_set(pending_mask), step[0]};
    end
    if (project_fetch) begin
      fetch_addr = read_word_pipe[1];
    end else if (launch_valid && (launch_op == OP_SUBTRACT)) begin
      fetch_addr = launch_word;
    end else if ((state == ST_NORM) && (count >= 8'd1) && (count <= 8'd16)) begin
      fetch_addr = 4'(count - 8'd1);
    end else if ((state == ST_STREAM) && (count <= 8'd30) && !count[0]) begin
      fetch_addr = count[4:1];
    end else if ((state == ST_STREAM) && (count >= 8'd39)) begin
      fetch_addr = 4'((count - 8'd39) >> 1);
    end else if (cophase_step || cophase_step_q) begin
      fetch_addr = cophase_step_q ? {cophase_atom_q, 1'b1} : {cophase_atom, 1'b0};
    end else if (cophase_start || cophase_start_q) begin
      fetch_addr = cophase_start_q ? {cophase_strongest_q, 1'b1} : {cophase_strongest, 1'b0};
    end
  end

  always_ff @(posedge gated_clk) begin
    work_read_addr <= fetch_addr;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= next_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    launch_op <= next_op;
    launch_word <= next_word;
    launch_half <= next_half;
    launch_shift <= next_shift;
    launch_level <= level;
    launch_first <= (next_op != OP_TERM) && (next_word == 4'd0) && !next_half;
    launch_last <= (next_op == OP_COPHASE) ? next_half : (next_word == 4'd15);
  end

  // Operand selects, one-hot and registered with the launch
  typedef enum logic [2:0] {
    X_WORK,
    X_RDATA,
    X_R_HOLD,
    X_R_OPERAND,
    X_U
  } x_source_t;

  typedef enum logic [2:0] {
    Y_WORK,
    Y_RDATA,
    Y_T_CURRENT,
    Y_POST,
    Y_T_LEVEL
  } y_source_t;

  logic [4:0] x_select;
  logic [4:0] y_select;
  logic [4:0] next_x_select;
  logic [4:0] next_y_select;

  always_comb begin
    next_x_select = 5'd1 << X_WORK;
    next_y_select = 5'd1 << Y_WORK;
    case (next_op)
      OP_PROJECT: begin
        next_x_select = 5'd1 << X_RDATA;
      end
      OP_SUBTRACT: begin
        next_x_select = 5'd1 << X_R_HOLD;
        next_y_select = 5'd1 << Y_RDATA;
      end
      OP_SCALE: begin
        next_y_select = 5'd1 << Y_T_CURRENT;
      end
      OP_TERM: begin
        next_x_select = 5'd1 << X_R_OPERAND;
        if (next_bypass) begin
          next_y_select = 5'd1 << Y_POST;
        end
      end
      OP_SOLVE: begin
        next_x_select = 5'd1 << X_U;
        next_y_select = 5'd1 << Y_T_LEVEL;
      end
      OP_COPHASE: begin
        next_x_select = 5'd1 << X_U;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    x_select <= next_x_select;
    y_select <= next_y_select;
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      x_operand[lane] = ({32{x_select[X_WORK]}} & work_data[32*lane +: 32])
                      | ({32{x_select[X_RDATA]}} & rdata_q[32*lane +: 32])
                      | ({32{x_select[X_R_HOLD]}} & r_hold)
                      | ({32{x_select[X_R_OPERAND]}} & r_operand)
                      | ({32{x_select[X_U]}} & u_value[lane][launch_half]);
      y_operand[lane] = ({32{y_select[Y_WORK]}} & work_data[32*lane +: 32])
                      | ({32{y_select[Y_RDATA]}} & rdata_q[32*lane +: 32])
                      | ({32{y_select[Y_T_CURRENT]}} & {22'd0, t_current})
                      | ({32{y_select[Y_POST]}} & post_data[32*lane +: 32])
                      | ({32{y_select[Y_T_LEVEL]}} & {22'd0, level_t});
    end
  end

  // LANE STAGE 1
  // Each 16x16 product is split on the second operand into a signed high
  // byte and an unsigned low byte, so that a stage holds a 16x9 multiply.

  logic               s1_valid;
  lane_op_t           s1_op;
  logic [3:0]         s1_word;
  logic               s1_half;
  logic               s1_first;
  logic               s1_last;
  logic [3:0]         s1_shift;
  logic [2:0]         s1_level;
  logic signed [23:0] s1_high [2][4];
  logic signed [24:0] s1_low [2][4];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    logic signed [15:0] xr;
    logic signed [15:0] xi;
    logic [15:0]        yr;
    logic [15:0]        yi;
    s1_op <= launch_op;
    s1_word <= launch_word;
    s1_half <= launch_half;
    s1_first <= launch_first;
    s1_last <= launch_last;
    s1_shift <= launch_shift;
    s1_level <= launch_level;
    for (int lane = 0; lane < 2; lane++) begin
      xr = x_operand[lane][15:0];
      xi = x_operand[lane][31:16];
      yr = y_operand[lane][15:0];
      yi = y_operand[lane][31:16];
      s1_high[lane][0] <= xr * $signed(yr[15:8]);
      s1_low[lane][0] <= xr * $signed({1'b0, yr[7:0]});
      s1_high[lane][1] <= xi * $signed(yi[15:8]);
      s1_low[lane][1] <= xi * $signed({1'b0, yi[7:0]});
      s1_high[lane][2] <= xr * $signed(yi[15:8]);
      s1_low[lane][2] <= xr * $signed({1'b0, yi[7:0]});
      s1_high[lane][3] <= xi * $signed(yr[15:8]);
      s1_low[lane][3] <= xi * $signed({1'b0, yr[7:0]});
    end
  end

  // LANE STAGE 2
  // Conjugate form: re = xr yr + xi yi, im = xr yi - xi yr.
  // Plain form: re = xr yr - xi yi, im = xr yi + xi yr.

  logic signed [31:0] product [2][4];
  logic signed [32:0] sum_re [2];
  logic signed [32:0] sum_im [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 4; k++) begin
        product[lane][k] = 32'(s1_high[lane][k] <<< 8) + 32'(s1_low[lane][k]);
      end
      case (s1_op)
        OP_PROJECT, OP_NORM, OP_COPHASE: begin
          sum_re[lane] = 33'(product[lane][0]) + 33'(product[lane][1]);
          sum_im[lane] = 33'(product[lane][2]) - 33'(product[lane][3]);
        end
        default: begin
          sum_re[lane] = 33'(product[lane][0]) - 33'(product[lane][1]);
          sum_im[lane] = 33'(product[lane][2]) + 33'(product[lane][3]);
        end
      endcase
    end
  end

  logic               s2_valid;
  lane_op_t           s2_op;
  logic [3:0]         s2_word;
  logic               s2_half;
  logic               s2_first;
  logic               s2_last;
  logic [3:0]         s2_shift;
  logic [2:0]         s2_level;
  logic signed [32:0] s2_re [2];
  logic signed [32:0] s2_im [2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_op <= s1_op;
    s2_word <= s1_word;
    s2_half <= s1_half;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_shift <= s1_shift;
    s2_level <= s1_level;
    s2_re <= sum_re;
    s2_im <= sum_im;
  end

  // What the shift-and-round register will hold next cycle
  assign s2_level_view = s2_level;
  assign s2_half_view = s2_half;
  assign s2_solve_view = s2_valid && (s2_op == OP_SOLVE);

  // ACCUMULATORS
  // Saturating for R and the back-substitution, exact for the norm and z.
  // During back-substitution half h of each lane has its own accumulator,
  // loaded with c x 2^14 from the atom memory.

  logic signed [35:0] acc_re [2][2];
  logic signed [35:0] acc_im [2][2];
  logic               coef_load;
  logic               coef_load_half;

  assign coef_load = read_valid[3] && (read_kind_pipe[3] == READ_COEF);
  assign coef_load_half = read_word_pipe[3][0];

  always_ff @(posedge gated_clk) begin
    logic signed [35:0] base_re;
    logic signed [35:0] base_im;
    logic               slot;
    for (int lane = 0; lane < 2; lane++) begin
      slot = (s2_op == OP_TERM) ? s2_half : 1'b0;
      base_re = s2_first ? 36'sd0 : acc_re[lane][slot];
      base_im = s2_first ? 36'sd0 : acc_im[lane][slot];
      if (s2_valid) begin
        case (s2_op)
          OP_PROJECT: begin
            acc_re[lane][slot] <= 36'(sat32(base_re + 36'(sat32(36'(s2_re[lane])))));
            acc_im[lane][slot] <= 36'(sat32(base_im + 36'(sat32(36'(s2_im[lane])))));
          end
          // The plain product of 16-bit operands lies in (-2^31, 2^31], so
          // its negation needs no saturation of its own.
          OP_TERM: begin
            acc_re[lane][slot] <= 36'(sat32(base_re - 36'(s2_re[lane])));
            acc_im[lane][slot] <= 36'(sat32(base_im - 36'(s2_im[lane])));
          end
          OP_NORM, OP_COPHASE: begin
            acc_re[lane][slot] <= base_re + 36'(s2_re[lane]);
            acc_im[lane][slot] <= base_im + 36'(s2_im[lane]);
          end
          default: begin
          end
        endcase
      end
      if (coef_load) begin
        acc_re[lane][coef_load_half] <= 36'($signed(rdata_q[32*lane +: 16])) <<< 14;
        acc_im[lane][coef_load_half] <= 36'($signed(rdata_q[32*lane+16 +: 16])) <<< 14;
      end
    end
  end

  // u = sat16(rnd(acc, 14)) for the back-substitution. The same registers
  // hold b of the strongest atom for the co-phasing sums.
  logic u_load;
  logic u_half;

  assign u_load = (state == ST_SOLVE) && !solve_pre && ((step == step_u0) || (step == step_u1));
  assign u_half = step == step_u1;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (u_load) begin
        u_value[lane][u_half] <= {sat16((48'(acc_im[lane][u_half]) + 48'sd8192) >>> 14), sat16((48'(acc_re[lane][u_half]) + 48'sd8192) >>> 14)};
      end
      if (cophase_load_second || cophase_load_third) begin
        u_value[lane][cophase_load_third] <= work_data[32*lane +: 32];
      end
    end
  end

  // R[j][i] = sat16(rnd(acc, 16)) from the two lane sums
  logic r_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      r_ready <= 1'b0;
    end else begin
      r_ready <= s2_valid && (s2_op == OP_PROJECT) && s2_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [31:0] value;
    if (r_ready) begin
      value[15:0] = sat16((48'(acc_re[0][0]) + 48'(acc_re[1][0]) + 48'sd32768) >>> 16);
      value[31:16] = sat16((48'(acc_im[0][0]) + 48'(acc_im[1][0]) + 48'sd32768) >>> 16);
      r_hold <= value;
      r_store[triangle(cur_iter) + 5'(cur_j)] <= value;
    end
  end

  // v update: sat16(rnd(v x 2^14 - R q, 14)), v fetched for stage 2
  logic [63:0] subtract_data;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      subtract_data[32*lane +: 16] = sat16(((48'($signed(work_data[32*lane +: 16])) <<< 14) + 48'sd8192 - 48'(s2_re[lane])) >>> 14);
      subtract_data[32*lane+16 +: 16] = sat16(((48'($signed(work_data[32*lane+16 +: 16])) <<< 14) + 48'sd8192 - 48'(s2_im[lane])) >>> 14);
    end
  end

  // NORM AND RECIPROCAL SQUARE ROOT

  logic        norm_ready;
  logic        rsq_ready;
  logic        table_ready;
  logic [35:0] norm;
  logic [7:0]  rsq_index;
  logic [3:0]  rsq_shift;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      norm_ready <= 1'b0;
      rsq_ready <= 1'b0;
      table_ready <= 1'b0;
    end else begin
      norm_ready <= s2_valid && (s2_op == OP_NORM) && s2_last;
      rsq_ready <= norm_ready;
      table_ready <= rsq_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (norm_ready) begin
      norm <= acc_re[0][0] + acc_re[1][0];
    end
  end

  // Smallest s with n 4^s >= 2^30, s = 15 when there is none
  always_ff @(posedge gated_clk) begin
    logic [3:0]  s;
    if (rsq_ready) begin
      s = 4'd15;
      for (int k = 15; k >= 0; k--) begin
        if ((norm >> (30 - 2 * k)) != 36'd0) begin
          s = 4'(k);
        end
      end
      rsq_shift <= s;
      rsq_index <= 8'((norm << (2 * s)) >> 24);
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [9:0] t;
    if (table_ready) begin
      t = (rsq_index >= 8'd64) ? RSQ[rsq_index] : 10'd0;
      t_current <= t;
      shift_current <= rsq_shift;
      t_store[cur_iter] <= t;
      shift_store[cur_iter] <= rsq_shift;
    end
  end

  // SHIFT AND ROUND
  // q or b = sat16(rnd(x T 2^s, 10)), where x T (27 bits) comes out of
  // stage 2.

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= s2_valid && ((s2_op == OP_SCALE) || (s2_op == OP_SOLVE));
    end
  end

  always_ff @(posedge gated_clk) begin
    post_op <= s2_op;
    post_word <= s2_word;
    post_half <= s2_half;
    post_level <= s2_level;
    for (int lane = 0; lane < 2; lane++) begin
      post_data[32*lane +: 16] <= sat16(((48'($signed(s2_re[lane][26:0])) <<< s2_shift) + 48'sd512) >>> 10);
      post_data[32*lane+16 +: 16] <= sat16(((48'($signed(s2_im[lane][26:0])) <<< s2_shift) + 48'sd512) >>> 10);
    end
  end

  // WORKING VECTOR WRITES

  always_comb begin
    work_write = 1'b0;
    work_write_addr = 4'd0;
    work_write_data = gen_data;
    if (gen_active) begin
      work_write = 1'b1;
      work_write_addr = gen_word;
    end else if (s2_valid && (s2_op == OP_SUBTRACT)) begin
      work_write = 1'b1;
      work_write_addr = s2_word;
      work_write_data = subtract_data;
    end else if (post_valid) begin
      work_write = 1'b1;
      work_write_addr = (post_op == OP_SCALE) ? post_word : {post_level, post_half};
      work_write_data = post_data;
    end
  end

  // COEFFICIENT COLLECTION
  // c[i][a] goes to word 112 + 2i + a/2, antenna a even in bits 31:0.

  logic [31:0] coef_hold [4];
  logic [3:0]  coef_have;
  logic [1:0]  coef_write;
  logic        coef_written;

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 4; a++) begin
      if (coef_valid[a]) begin
        coef_hold[a] <= coef[32*a +: 32];
      end
    end
  end

  // MEMORY REQUESTS

  always_comb begin
    read_request = 1'b0;
    read_kind = READ_PROJECT;
    read_word = 4'd0;
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr = 7'd0;
    mem_wdata = post_data;
    if ((state == ST_PROJECT) && (count < 8'd16)) begin
      read_request = 1'b1;
      read_word = count[3:0];
    end else if ((state == ST_PROJECT) && (count >= 8'd19) && (count <= 8'd34)) begin
      read_request = 1'b1;
      read_kind = READ_SUBTRACT;
      read_word = 4'(count - 8'd19);
    end else if ((state == ST_SOLVE) && ((solve_pre && (step <= 5'd1)) || (!solve_pre && (level != 3'd0) && ((step == step_u1) || (step == step_u1 + 5'd1))))) begin
      read_request = 1'b1;
      read_kind = READ_COEF;
      read_word = {3'd0, solve_pre ? step[0] : (step == step_u1 + 5'd1)};
    end
    if (read_request) begin
      mem_ce = 1'b1;
      case (read_kind)
        READ_COEF: mem_addr = {3'b111, solve_pre ? level : level - 3'd1, read_word[0]};
        default: mem_addr = {cur_j, read_word};
      endcase
    end else if (post_valid && (post_op == OP_SCALE) && (cur_iter != 3'd7)) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = {cur_iter, post_word};
    end else if (coef_write != 2'd0) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = {3'b111, cur_iter, coef_write[1]};
      mem_wdata = coef_write[1] ? {coef_hold[3], coef_hold[2]} : {coef_hold[1], coef_hold[0]};
    end
  end

  // SLOT AND BACK-SUBSTITUTION SEQUENCER
  // Slot timeline, in cycles of count within each state:
  //   ST_PROJECT, per earlier atom j: reads of q_j for R at 0-15, for the
  //   v update at 19-34 (R is ready at 22, when that data returns), next j
  //   at 37, so that its first fetch of v follows the last v update's.
  //   ST_NORM: norm launch at 3-18, T ready at 24.
  //   ST_STREAM: scale launch at 2, 4, .. 32, coefficient requests at 1, 3,
  //   .. 31, rewrite requests at 37, 39, .. 67, q data 4 cycles behind each.
  // The last rewrite request reaches a residual PIPE_STAGES + 1 cycles
  // later, and its write 11 cycles after that.

  localparam int SLOT_END = 80 + PIPE_STAGES;

  logic slot_end;

  assign slot_end = (cur_last || (count >= 8'(SLOT_END))) && coef_written;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= ST_IDLE;
      count <= 8'd0;
      gen_active <= 1'b0;
      gen_word <= 4'd0;
      upd_done <= 1'b0;
      coef_have <= '0;
      coef_write <= 2'd0;
      coef_written <= 1'b0;
      solve_pre <= 1'b0;
      step <= 5'd0;
    end else begin
      upd_done <= 1'b0;

      if (gen_active) begin
        gen_word <= gen_word + 4'd1;
        gen_active <= gen_word != 4'd15;
      end

      coef_have <= coef_have | coef_valid;
      coef_write <= 2'd0;
      if ((coef_have == 4'hf) && !coef_written && (coef_write == 2'd0)) begin
        coef_write <= 2'd1;
      end
      if (coef_write == 2'd1) begin
        coef_write <= 2'd2;
      end
      if (coef_write == 2'd2) begin
        coef_written <= 1'b1;
      end

      case (state)
        ST_IDLE: begin
          count <= 8'd0;
          if (upd_start) begin
            gen_active <= 1'b1;
            gen_word <= 4'd0;
            coef_have <= '0;
            coef_written <= 1'b0;
            state <= (start_mask != 8'd0) ? ST_PROJECT : ST_NORM;
          end else if (solve_start) begin
            state <= ST_SOLVE;
            solve_pre <= 1'b1;
            step <= 5'd0;
          end
        end
        ST_PROJECT: begin
          count <= count + 8'd1;
          if (count == 8'd36) begin
            count <= 8'd0;
            if (pending_mask == 8'd0) begin
              state <= ST_NORM;
            end
          end
        end
        ST_NORM: begin
          count <= count + 8'd1;
          if (count == 8'd23) begin
            count <= 8'd0;
            state <= ST_STREAM;
          end
        end
        ST_STREAM: begin
          if (count != 8'hff) begin
            count <= count + 8'd1;
          end
          if (slot_end) begin
            upd_done <= 1'b1;
            state <= ST_IDLE;
          end
        end
        ST_SOLVE: begin
          step <= step + 5'd1;
          if (solve_pre && (step == 5'd2)) begin
            solve_pre <= 1'b0;
            step <= 5'd0;
          end
          if (!solve_pre && (step == step_last)) begin
            step <= 5'd0;
            if (level == 3'd0) begin
              state <= ST_IDLE;
            end
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Slot registers and the list of chosen atoms
  always_ff @(posedge gated_clk) begin
    if ((state == ST_IDLE) && upd_start) begin
      cur_iter <= upd_iter;
      cur_port <= upd_port;
      cur_atom <= upd_atom;
      cur_last <= upd_last;
      list_port[upd_iter] <= upd_port;
      list_atom[upd_iter] <= upd_atom;
      cur_j <= first_set(start_mask);
      pending_mask <= start_mask & ~(8'd1 << first_set(start_mask));
    end
    if ((state == ST_PROJECT) && (count == 8'd36) && (pending_mask != 8'd0)) begin
      cur_j <= first_set(pending_mask);
      pending_mask <= pending_mask & ~(8'd1 << first_set(pending_mask));
    end
    if ((state == ST_IDLE) && solve_start) begin
      level <= solve_atoms_m1;
      solve_last <= solve_atoms_m1;
    end

    // Back-substitution terms run over the later iterations of the level's
    // port in ascending order, R[m][j] registered one pair ahead.
    if (term_launch && step[0]) begin
      cur_j <= first_set(pending_mask);
      pending_mask <= pending_mask & ~(8'd1 << first_set(pending_mask));
      r_operand <= r_store[triangle(first_set(pending_mask)) + 5'(level)];
    end
    if ((state == ST_SOLVE) && (solve_pre ? (step == 5'd0) : (step == step_u1))) begin
      next_mask <= later_mask(solve_pre ? level : level - 3'd1, solve_last);
    end
    if ((state == ST_SOLVE) && (solve_pre ? (step == 5'd2) : ((step == step_last) && (level != 3'd0)))) begin
      logic [2:0] new_level;
      new_level = solve_pre ? level : level - 3'd1;
      level <= new_level;
      level_terms <= count_set(next_mask);
      step_u0 <= {count_set(next_mask), 1'b1};
      step_u1 <= {count_set(next_mask), 1'b0} + 5'd2;
      step_last <= {count_set(next_mask), 1'b0} + 5'd4;
      cur_j <= first_set(next_mask);
      pending_mask <= next_mask & ~(8'd1 << first_set(next_mask));
      r_operand <= r_store[triangle(first_set(next_mask)) + 5'(new_level)];
      level_t <= t_store[new_level];
      level_shift <= shift_store[new_level];
    end
  end

  // Q STREAM

  logic       stream_request;
  logic       stream_rewrite;
  logic [3:0] stream_word;

  always_comb begin
    stream_request = 1'b0;
    stream_rewrite = 1'b0;
    stream_word = count[4:1];
    if ((state == ST_STREAM) && (count <= 8'd31) && count[0]) begin
      stream_request = 1'b1;
    end
    if ((state == ST_STREAM) && !cur_last && (count >= 8'd37) && (count <= 8'd67) && count[0]) begin
      stream_request = 1'b1;
      stream_rewrite = 1'b1;
      stream_word = 4'((count - 8'd37) >> 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      q_request <= 1'b0;
    end else begin
      q_request <= stream_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    q_rewrite <= stream_rewrite;
    q_addr <= {cur_port, stream_word};
    if (post_valid && (post_op == OP_SCALE)) begin
      q_data <= post_data;
    end else if ((state == ST_STREAM) && (count >= 8'd41) && (count <= 8'd71) && count[0]) begin
      q_data <= work_data;
    end
  end

  // SOLVE STREAM TO THE REPORT

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      solve_valid <= 1'b0;
    end else begin
      solve_valid <= s2_valid && (s2_op == OP_SOLVE);
    end
  end

  assign solve_iter = post_level;
  assign solve_half = post_half;
  assign solve_data = post_data;

  // CO-PHASING SUMS
  // z_m = sum over antennas of conj(b_s) b_m, exact, from two launches.

  logic z_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cophase_start_q <= 1'b0;
      cophase_load_second <= 1'b0;
      cophase_load_third <= 1'b0;
      cophase_step_q <= 1'b0;
      cophase_second <= 1'b0;
      cophase_third <= 1'b0;
      z_ready <= 1'b0;
      cophase_valid <= 1'b0;
    end else begin
      cophase_start_q <= cophase_start;
      cophase_load_second <= cophase_start_q;
      cophase_load_third <= cophase_load_second;
      cophase_step_q <= cophase_step;
      cophase_second <= cophase_step_q;
      cophase_third <= cophase_second;
      z_ready <= s2_valid && (s2_op == OP_COPHASE) && s2_last;
      cophase_valid <= z_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cophase_start) begin
      cophase_strongest_q <= cophase_strongest;
    end
    if (cophase_step) begin
      cophase_atom_q <= cophase_atom;
    end
    if (z_ready) begin
      cophase_z <= {acc_im[0][0] + acc_im[1][0], acc_re[0][0] + acc_re[1][0]};
    end
  end

  // ACTIVITY

  assign busy = (state != ST_IDLE) | gen_active | (|read_valid) | mem_ce_q | launch_valid | s1_valid | s2_valid
              | post_valid | r_ready | norm_ready | rsq_ready | table_ready
              | (coef_write != 2'd0) | upd_done | q_request | solve_valid | cophase_start_q
              | cophase_load_second | cophase_load_third | cophase_step_q | cophase_second | cophase_third
              | z_ready | cophase_valid;

  // ASSERTIONS

  one_lane_launch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(next_project) + 32'(next_norm) + 32'(next_scale) + 32'(next_term) + 32'(next_solve) + 32'(next_cophase) <= 1);

  subtract_fetch_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(launch_valid && (launch_op == OP_SUBTRACT) && (project_fetch || ((state == ST_NORM) && (count >= 8'd1) && (count <= 8'd16)))));

  one_memory_request: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(read_request) + 32'(post_valid && (post_op == OP_SCALE) && (cur_iter != 3'd7)) + 32'(coef_write != 2'd0) <= 1);

endmodule
