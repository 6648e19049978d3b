// Co-phasing, quantization, report FIFO and AXI4-Stream output.
module csi_report (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  // control
  input  logic         rpt_start,
  input  logic [2:0]   rpt_group,
  input  logic [3:0]   rpt_ports_m1,
  input  logic [3:0]   rpt_limit_m1,
  input  logic [2:0]   rpt_atoms_m1,
  input  logic [4:0]   rpt_discards,
  input  logic [4:0]   rpt_drops,
  output logic         rpt_done,
  // back-substitution on csi_mgs
  output logic         solve_start,
  output logic [2:0]   solve_atoms_m1,
  input  logic         solve_valid,
  input  logic [2:0]   solve_iter,
  input  logic         solve_half,
  input  logic [63:0]  solve_data,
  // co-phasing sums from csi_mgs
  output logic         cophase_start,
  output logic [2:0]   cophase_strongest,
  output logic         cophase_step,
  output logic [2:0]   cophase_atom,
  input  logic         cophase_valid,
  input  logic [71:0]  cophase_z,
  // chosen atoms
  input  logic [31:0]  iter_port,
  input  logic [47:0]  iter_atom,
  // report stream
  output logic [31:0]  rpt_tdata,
  output logic         rpt_tvalid,
  output logic         rpt_tlast,
  input  logic         rpt_tready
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

  localparam logic [15:0] THRESHOLD [7] = '{
    16'd46396, 16'd23253, 16'd11654, 16'd5841, 16'd2927, 16'd1467, 16'd735
  };

  localparam int FIFO_DEPTH = 17;   // plus the output register, 18 beats

  // CLOCK GATE

  logic gated_clk;
  logic busy;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rpt_start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCER

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ROOM,        // wait for room for the whole report
    ST_SOLVE,       // back-substitution on csi_mgs, atom powers here
    ST_SETUP,
    ST_FORMAT       // thresholds, then one atom every three cycles
  } state_t;

  state_t     state;
  logic [5:0] count;
  logic [2:0] atoms_m1;
  logic [3:0] seq;
  logic [31:0] header;
  logic       report_room;
  logic       start_room;
  logic [31:0] header_now;

  // OUTPUT FIFO

  logic        fifo_write;
  logic [32:0] fifo_wdata;
  logic [32:0] fifo_mem [FIFO_DEPTH];
  logic [4:0]  fifo_head;
  logic [4:0]  fifo_tail;
  logic [4:0]  fifo_count;
  logic        fifo_pop;
  logic [4:0]  fifo_free;

  assign fifo_pop = (fifo_count != 5'd0) && (!rpt_tvalid || rpt_tready);
  assign fifo_free = 5'(FIFO_DEPTH + 1) - fifo_count - {4'd0, rpt_tvalid};
  assign report_room = fifo_free >= {2'b00, atoms_m1} + 5'd2;
  assign start_room = fifo_free >= {2'b00, rpt_atoms_m1} + 5'd2;

  function automatic logic [4:0] fifo_next(input logic [4:0] pointer);
    return (pointer == 5'(FIFO_DEPTH - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fifo_head <= 5'd0;
      fifo_tail <= 5'd0;
      fifo_count <= 5'd0;
      rpt_tvalid <= 1'b0;
      rpt_tlast <= 1'b0;
    end else begin
      if (fifo_write) begin
        fifo_tail <= fifo_next(fifo_tail);
      end
      if (fifo_pop) begin
        fifo_head <= fifo_next(fifo_head);
      end
      fifo_count <= fifo_count + {4'd0, fifo_write} - {4'd0, fifo_pop};
      if (fifo_pop) begin
        rpt_tvalid <= 1'b1;
        rpt_tlast <= fifo_mem[fifo_head][32];
      end else if (rpt_tready) begin
        rpt_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_write) begin
      fifo_mem[fifo_tail] <= fifo_wdata;
    end
    if (fifo_pop) begin
      rpt_tdata <= fifo_mem[fifo_head][31:0];
    end
  end

  // MULTIPLIER LAUNCH
  // Two 17x17 multipliers, M0 and M1, combined in stage 2 as a sum, a
  // difference or a threshold (M1 x 2^16 + M0, rounded up to units of 2^16).

  typedef enum logic [2:0] {
    MUL_POWER,
    MUL_SQUARE_ZS,
    MUL_THRESHOLD,
    MUL_AMPLITUDE,
    MUL_DIFF_1,
    MUL_DIFF_2
  } mul_kind_t;

  logic               mul_valid;
  mul_kind_t          mul_kind;
  logic [2:0]         mul_index;
  logic               mul_first;
  logic               mul_last;
  logic [2:0]         mul_octant;
  logic signed [16:0] m0_a;
  logic signed [16:0] m0_b;
  logic signed [16:0] m1_a;
  logic signed [16:0] m1_b;

  // Power launch: four antennas over four cycles from the two halves
  logic [63:0] power_pair [2];
  logic [2:0]  power_iter;
  logic [2:0]  power_step;
  logic        power_busy;
  logic [31:0] power_entry;

  always_ff @(posedge gated_clk) begin
    if (solve_valid) begin
      power_pair[solve_half] <= solve_data;
    end
    if (solve_valid && !solve_half) begin
      power_iter <= solve_iter;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      power_busy <= 1'b0;
      power_step <= 3'd0;
    end else begin
      if (solve_valid && !solve_half) begin
        power_busy <= 1'b1;
        power_step <= 3'd0;
      end else if (power_busy) begin
        power_step <= power_step + 3'd1;
        power_busy <= power_step != 3'd3;
      end
    end
  end

  assign power_entry = power_pair[power_step[1]][32*power_step[0] +: 32];

  // Atom stage: z shifted to 17 bits and its octant
  logic [4:0]         shift;
  logic [15:0]        strongest_zs;
  logic signed [16:0] z_re;
  logic signed [16:0] z_im;
  logic [2:0]         z_octant;
  logic [2:0]         z_atom;
  logic [1:0]         atom_phase;
  logic               atom_active;
  logic [31:0]        zs_square;

  function automatic logic [2:0] octant_of(input logic signed [16:0] x, input logic signed [16:0] y);
    logic signed [17:0] wide_x;
    logic signed [17:0] wide_y;
    wide_x = 18'(x);
    wide_y = 18'(y);
    if (!y[16] && !x[16]) begin
      return (wide_y <= wide_x) ? 3'd0 : 3'd1;
    end else if (!y[16]) begin
      return (wide_y >= -wide_x) ? 3'd2 : 3'd3;
    end else if (x[16]) begin
      return (wide_y >= wide_x) ? 3'd4 : 3'd5;
    end else begin
      return (-wide_y >= wide_x) ? 3'd6 : 3'd7;
    end
  endfunction

  // Twiddle differences between neighbouring candidates 2k, 2k+1, 2k+2
  function automatic logic signed [16:0] delta_c(input logic [2:0] octant, input logic second);
    logic [3:0] low;
    logic [3:0] high;
    low = {octant, second};
    high = low + 4'd1;
    return 17'(TWIDDLE_C[high]) - 17'(TWIDDLE_C[low]);
  endfunction

  function automatic logic signed [16:0] delta_s(input logic [2:0] octant, input logic second);
    logic [3:0] low;
    logic [3:0] high;
    low = {octant, second};
    high = low + 4'd1;
    return 17'(TWIDDLE_S[high]) - 17'(TWIDDLE_S[low]);
  endfunction

  logic               threshold_launch;
  logic [2:0]         threshold_index;
  logic [15:0]        threshold_operand;
  logic signed [16:0] delta [4];

  // Operands that come from tables are looked up a cycle ahead
  always_ff @(posedge gated_clk) begin
    if ((count >= 6'd2) && (count <= 6'd8)) begin
      threshold_operand <= THRESHOLD[3'(count - 6'd2)];
    end
    if (atom_active && (atom_phase == 2'd0)) begin
      z_octant <= octant_of(z_re, z_im);
      delta[0] <= delta_c(octant_of(z_re, z_im), 1'b0);
      delta[1] <= delta_s(octant_of(z_re, z_im), 1'b0);
      delta[2] <= delta_c(octant_of(z_re, z_im), 1'b1);
      delta[3] <= delta_s(octant_of(z_re, z_im), 1'b1);
    end
  end

  assign threshold_launch = (state == ST_FORMAT) && (count >= 6'd3) && (count <= 6'd9);
  assign threshold_index = 3'(count - 6'd3);

  always_comb begin
    mul_valid = 1'b0;
    mul_kind = MUL_POWER;
    mul_index = 3'd0;
    mul_first = 1'b0;
    mul_last = 1'b0;
    mul_octant = z_octant;
    m0_a = 17'sd0;
    m0_b = 17'sd0;
    m1_a = 17'sd0;
    m1_b = 17'sd0;
    if (power_busy) begin
      mul_valid = 1'b1;
      mul_kind = MUL_POWER;
      mul_index = power_iter;
      mul_first = power_step == 3'd0;
      mul_last = power_step == 3'd3;
      m0_a = 17'($signed(power_entry[15:0]));
      m0_b = m0_a;
      m1_a = 17'($signed(power_entry[31:16]));
      m1_b = m1_a;
    end else if (state == ST_SETUP) begin
      mul_valid = 1'b1;
      mul_kind = MUL_SQUARE_ZS;
      m0_a = $signed({1'b0, strongest_zs});
      m0_b = m0_a;
    end else if (threshold_launch) begin
      mul_valid = 1'b1;
      mul_kind = MUL_THRESHOLD;
      mul_index = threshold_index;
      m0_a = $signed({1'b0, zs_square[15:0]});
      m0_b = $signed({1'b0, threshold_operand});
      m1_a = $signed({1'b0, zs_square[31:16]});
      m1_b = m0_b;
    end else if (atom_active) begin
      mul_valid = 1'b1;
      mul_index = z_atom;
      m0_a = z_re;
      m1_a = z_im;
      case (atom_phase)
        2'd0: begin
          mul_kind = MUL_AMPLITUDE;
          m0_b = z_re;
          m1_b = z_im;
        end
        2'd1: begin
          mul_kind = MUL_DIFF_1;
          m0_b = delta[0];
          m1_b = delta[1];
        end
        default: begin
          mul_kind = MUL_DIFF_2;
          m0_b = delta[2];
          m1_b = delta[3];
        end
      endcase
    end
  end

  // OPERAND REGISTERS

  logic               s0_valid;
  mul_kind_t          s0_kind;
  logic [2:0]         s0_index;
  logic               s0_first;
  logic               s0_last;
  logic [2:0]         s0_octant;
  logic signed [16:0] s0_m0_a;
  logic signed [16:0] s0_m0_b;
  logic signed [16:0] s0_m1_a;
  logic signed [16:0] s0_m1_b;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= mul_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s0_kind <= mul_kind;
    s0_index <= mul_index;
    s0_first <= mul_first;
    s0_last <= mul_last;
    s0_octant <= mul_octant;
    s0_m0_a <= m0_a;
    s0_m0_b <= m0_b;
    s0_m1_a <= m1_a;
    s0_m1_b <= m1_b;
  end

  // MULTIPLY STAGE 1
  // Each product is split on the second operand into a signed high part
  // and an unsigned low byte, so that a stage holds a 17x9 multiply.

  logic               s1_valid;
  mul_kind_t          s1_kind;
  logic [2:0]         s1_index;
  logic               s1_first;
  logic               s1_last;
  logic [2:0]         s1_octant;
  logic               s1_threshold;
  logic               s1_difference;
  logic signed [25:0] s1_high [2];
  logic signed [25:0] s1_low [2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_kind <= s0_kind;
    s1_threshold <= s0_kind == MUL_THRESHOLD;
    s1_difference <= (s0_kind == MUL_DIFF_1) || (s0_kind == MUL_DIFF_2);
    s1_index <= s0_index;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_octant <= s0_octant;
    s1_high[0] <= s0_m0_a * $signed(s0_m0_b[16:8]);
    s1_low[0] <= s0_m0_a * $signed({1'b0, s0_m0_b[7:0]});
    s1_high[1] <= s0_m1_a * $signed(s0_m1_b[16:8]);
    s1_low[1] <= s0_m1_a * $signed({1'b0, s0_m1_b[7:0]});
  end

  // MULTIPLY STAGE 2

  logic signed [33:0] product [2];
  logic signed [49:0] combined;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      product[k] = 34'(s1_high[k] <<< 8) + 34'(s1_low[k]);
    end
    if (s1_threshold) begin
      combined = (50'(product[1]) <<< 16) + 50'(product[0]) + 50'sd65535;
    end else if (s1_difference) begin
      combined = 50'(product[0]) - 50'(product[1]);
    end else begin
      combined = 50'(product[0]) + 50'(product[1]);
    end
  end

  logic               s2_valid;
  mul_kind_t          s2_kind;
  logic [2:0]         s2_index;
  logic               s2_first;
  logic               s2_last;
  logic [2:0]         s2_octant;
  logic signed [49:0] s2_value;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_kind <= s1_kind;
    s2_index <= s1_index;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_octant <= s1_octant;
    s2_value <= combined;
  end

  // ATOM POWERS AND THE STRONGEST ATOM
  // Powers arrive from K - 1 down to 0, so a tie replaces the best.

  logic [33:0] power_acc;
  logic        power_done;
  logic [2:0]  power_done_iter;
  logic [33:0] best_power;
  logic [2:0]  best_iter;
  logic [2:0]  powers_seen;
  logic        powers_complete;

  always_ff @(posedge gated_clk) begin
    if (s2_valid && (s2_kind == MUL_POWER)) begin
      power_acc <= (s2_first ? 34'd0 : power_acc) + 34'(s2_value);
      power_done_iter <= s2_index;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      power_done <= 1'b0;
    end else begin
      power_done <= s2_valid && (s2_kind == MUL_POWER) && s2_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (power_done && ((powers_seen == 3'd0) || (power_acc >= best_power))) begin
      best_power <= power_acc;
      best_iter <= power_done_iter;
    end
  end

  // THRESHOLDS
  // Code n counts when A x 65536 < B x TH[n], that is A < ceil(B x TH[n] / 2^16).

  logic [32:0] threshold_ceiling [7];

  always_ff @(posedge gated_clk) begin
    if (s2_valid && (s2_kind == MUL_SQUARE_ZS)) begin
      zs_square <= 32'(s2_value);
    end
    if (s2_valid && (s2_kind == MUL_THRESHOLD)) begin
      threshold_ceiling[s2_index] <= 33'(s2_value >>> 16);
    end
  end

  // AMPLITUDE CODE AND PHASE

  logic [33:0]        amplitude;
  logic signed [29:0] diff_first;
  logic               beat_valid;
  logic               beat_last;
  logic [31:0]        beat;

  always_ff @(posedge gated_clk) begin
    if (s2_valid && (s2_kind == MUL_AMPLITUDE)) begin
      amplitude <= 34'(s2_value);
    end
    if (s2_valid && (s2_kind == MUL_DIFF_1)) begin
      diff_first <= 30'(s2_value);
    end
  end

  // Candidates 2k, 2k+1 and 2k+2 relative to the first; ties to the lower index
  always_comb begin
    logic signed [30:0] value [3];
    logic [3:0]         index [3];
    logic signed [30:0] best_value;
    logic [3:0]         best_index;
    logic [2:0]         code;
    logic [2:0]         m;
    value[0] = 31'sd0;
    value[1] = 31'(diff_first);
    value[2] = 31'(diff_first) + 31'(s2_value);
    index[0] = {s2_octant, 1'b0};
    index[1] = {s2_octant, 1'b1};
    index[2] = {s2_octant, 1'b0} + 4'd2;
    if (s2_octant == 3'd7) begin
      best_value = value[2];
      best_index = index[2];
      if (value[0] > best_value) begin
        best_value = value[0];
        best_index = index[0];
      end
      if (value[1] > best_value) begin
        best_index = index[1];
      end
    end else begin
      best_value = value[0];
      best_index = index[0];
      if (value[1] > best_value) begin
        best_value = value[1];
        best_index = index[1];
      end
      if (value[2] > best_value) begin
        best_index = index[2];
      end
    end
    code = 3'd0;
    for (int n = 0; n < 7; n++) begin
      if ({1'b0, amplitude} < {2'b00, threshold_ceiling[n]}) begin
        code = code + 3'd1;
      end
    end
    m = s2_index;
    beat = {1'b0, 11'd0, m, iter_port[4*m +: 4], iter_atom[6*m +: 4], iter_atom[6*m+4 +: 2], code, best_index};
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s2_valid && (s2_kind == MUL_DIFF_2);
    end
  end

  logic [31:0] beat_q;

  always_ff @(posedge gated_clk) begin
    beat_q <= beat;
    beat_last <= s2_index == atoms_m1;
  end

  assign header_now = {1'b1, seq, rpt_group, rpt_ports_m1, rpt_limit_m1, rpt_atoms_m1, rpt_discards, rpt_drops, 3'b000};
  assign fifo_write = beat_valid || ((state == ST_ROOM) && report_room) || ((state == ST_IDLE) && rpt_start && start_room);
  assign fifo_wdata = beat_valid ? {beat_last, beat_q} : {1'b0, (state == ST_IDLE) ? header_now : header};

  // Shift of the strongest power to 16 bits
  function automatic logic [4:0] power_shift(input logic [33:0] power);
    logic [4:0] value;
    value = 5'd0;
    for (int k = 16; k < 34; k++) begin
      if (power[k]) begin
        value = 5'(k - 15);
      end
    end
    return value;
  endfunction

  // z >> sh, arithmetic, kept to 17 bits
  logic signed [16:0] shifted_re;
  logic signed [16:0] shifted_im;

  assign shifted_re = 17'($signed(cophase_z[35:0]) >>> shift);
  assign shifted_im = 17'($signed(cophase_z[71:36]) >>> shift);

  always_ff @(posedge gated_clk) begin
    if (cophase_valid) begin
      z_re <= shifted_re;
      z_im <= shifted_im;
    end
  end

  // SEQUENCER
  // z of atom m is requested at count 1 + 3m and reaches the multipliers
  // at count 10 + 3m, after the last threshold launch.

  logic [3:0] steps_sent;
  logic       step_due;

  assign step_due = ({2'b00, count} == 8'd1 + 8'd3 * {4'd0, steps_sent}) && (steps_sent <= {1'b0, atoms_m1});

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= ST_IDLE;
      count <= 6'd0;
      seq <= 4'd0;
      rpt_done <= 1'b0;
      solve_start <= 1'b0;
      cophase_start <= 1'b0;
      cophase_step <= 1'b0;
      powers_seen <= 3'd0;
      powers_complete <= 1'b0;
      atom_active <= 1'b0;
      atom_phase <= 2'd0;
      steps_sent <= 4'd0;
      z_atom <= 3'd0;
    end else begin
      rpt_done <= 1'b0;
      solve_start <= 1'b0;
      cophase_start <= 1'b0;
      cophase_step <= 1'b0;

      if (power_done) begin
        powers_seen <= powers_seen + 3'd1;
        powers_complete <= powers_seen == atoms_m1;
      end

      // One z every three cycles, each using the multipliers three times
      if (atom_active && (atom_phase == 2'd2)) begin
        z_atom <= z_atom + 3'd1;
      end
      if (cophase_valid) begin
        atom_active <= 1'b1;
        atom_phase <= 2'd0;
      end else if (atom_active) begin
        atom_phase <= atom_phase + 2'd1;
        atom_active <= atom_phase != 2'd2;
      end

      case (state)
        ST_IDLE: begin
          if (rpt_start && start_room) begin
            solve_start <= 1'b1;
            powers_seen <= 3'd0;
            powers_complete <= 1'b0;
            state <= ST_SOLVE;
          end else if (rpt_start) begin
            state <= ST_ROOM;
          end
        end
        ST_ROOM: begin
          if (report_room) begin
            solve_start <= 1'b1;
            powers_seen <= 3'd0;
            powers_complete <= 1'b0;
            state <= ST_SOLVE;
          end
        end
        ST_SOLVE: begin
          if (powers_complete) begin
            cophase_start <= 1'b1;
            state <= ST_SETUP;
          end
        end
        ST_SETUP: begin
          count <= 6'd0;
          steps_sent <= 4'd0;
          z_atom <= 3'd0;
          state <= ST_FORMAT;
        end
        ST_FORMAT: begin
          if (count != 6'h3f) begin
            count <= count + 6'd1;
          end
          if (step_due) begin
            cophase_step <= 1'b1;
            cophase_atom <= steps_sent[2:0];
            steps_sent <= steps_sent + 4'd1;
          end
          if (beat_valid && beat_last) begin
            rpt_done <= 1'b1;
            seq <= seq + 4'd1;
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Report parameters and strongest atom
  always_ff @(posedge gated_clk) begin
    if ((state == ST_IDLE) && rpt_start) begin
      atoms_m1 <= rpt_atoms_m1;
      header <= header_now;
      solve_atoms_m1 <= rpt_atoms_m1;
    end
    if (state == ST_SOLVE) begin
      cophase_strongest <= best_iter;
      shift <= power_shift(best_power);
      strongest_zs <= 16'(best_power >> power_shift(best_power));
    end
  end

  // ACTIVITY

  assign busy = (state != ST_IDLE) | (fifo_count != 5'd0) | rpt_tvalid | rpt_done | solve_valid
              | cophase_valid | power_busy | s0_valid | s1_valid | s2_valid | power_done | beat_valid
              | atom_active | cophase_step | cophase_start | solve_start;

  // ASSERTIONS

  power_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(solve_valid && !solve_half && power_busy && (power_step != 3'd3)));

  fifo_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fifo_write && (fifo_count == 5'(FIFO_DEPTH)) && !fifo_pop));

  one_multiplier_launch: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(power_busy) + 32'(threshold_launch) + 32'(atom_active) + 32'(state == ST_SETUP) <= 1);

endmodule
