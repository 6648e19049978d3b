// Correlator lane: delay DFT, Doppler DFT and atom powers of its antennas.
module csi_lane #(
  parameter int LANES      = 4,
  parameter int INDEX      = 0,
  parameter int INTER_PIPE = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Assumed latencies. pass_start reaches every lane in the same cycle, and
  // its fields hold until the next pass_start. Requests reach csi_inter
  // INTER_PIPE cycles after they leave the lane and read data takes as long
  // back, so a read returns 2 x INTER_PIPE + 3 cycles after its request.
  // bank_rdata follows bank_rd by 3 cycles. The powers may take any delay to
  // csi_select that is the same for every lane. At eight lanes the even lane
  // of an antenna drives its pair, and the odd lane's bank_rd is left open.

  // Pass request from control
  input  logic             pass_start,
  input  logic [3:0]       pass_port,
  input  logic [3:0]       pass_ports_m1,

  // Bank pairs of the lane's antennas (index 1 only at two lanes)
  output logic [1:0]       bank_rd,
  output logic [7:0]       bank_addr,
  input  logic [1:0][63:0] bank_rdata,

  // Intermediate memory
  output logic             inter_req,
  output logic             inter_we,
  output logic [6:0]       inter_addr,
  output logic [63:0]      inter_wdata,
  input  logic [63:0]      inter_rdata,

  // Atom powers to selection
  output logic             power_valid,
  output logic             power_last,
  output logic [5:0]       power_atom,
  output logic [33:0]      power
);

  // SIZES
  localparam int ANTENNAS     = LANES == 2 ? 2 : 1;
  localparam int BINS         = LANES == 8 ? 8 : 16;         // delay bins of this lane
  localparam int BIN_BASE     = LANES == 8 ? 8 * (INDEX % 2) : 0;
  localparam int BIN_BITS     = $clog2(BINS);
  localparam int PAIR_BITS    = BIN_BITS - 1;
  localparam int PAIRS        = BINS / 2;
  localparam int BLOCK_BITS   = $clog2(4 * ANTENNAS);
  localparam int MAC_CYCLES   = 2048 / LANES;
  localparam int PORT_CYCLES  = 3072 / LANES;
  localparam int WORDS        = 128 / LANES;                 // intermediate words per port
  localparam int REGION       = INDEX * WORDS;
  localparam int MAC_OFFSET   = 5;                           // phase of the first MAC
  localparam int READ_LATENCY = 2 * INTER_PIPE + 3;

  // TWIDDLES
  function automatic logic [11:0] twiddle_cos(input logic [3:0] m);
    case (m)
      4'd0:    twiddle_cos = 12'sd2047;
      4'd1:    twiddle_cos = 12'sd1892;
      4'd2:    twiddle_cos = 12'sd1448;
      4'd3:    twiddle_cos = 12'sd784;
      4'd4:    twiddle_cos = 12'sd0;
      4'd5:    twiddle_cos = -12'sd784;
      4'd6:    twiddle_cos = -12'sd1448;
      4'd7:    twiddle_cos = -12'sd1892;
      4'd8:    twiddle_cos = -12'sd2048;
      4'd9:    twiddle_cos = -12'sd1892;
      4'd10:   twiddle_cos = -12'sd1448;
      4'd11:   twiddle_cos = -12'sd784;
      4'd12:   twiddle_cos = 12'sd0;
      4'd13:   twiddle_cos = 12'sd784;
      4'd14:   twiddle_cos = 12'sd1448;
      default: twiddle_cos = 12'sd1892;
    endcase
  endfunction

  function automatic logic [11:0] twiddle_sin(input logic [3:0] m);
    case (m)
      4'd0:    twiddle_sin = 12'sd0;
      4'd1:    twiddle_sin = -12'sd784;
      4'd2:    twiddle_sin = -12'sd1448;
      4'd3:    twiddle_sin = -12'sd1892;
      4'd4:    twiddle_sin = -12'sd2048;
      4'd5:    twiddle_sin = -12'sd1892;
      4'd6:    twiddle_sin = -12'sd1448;
      4'd7:    twiddle_sin = -12'sd784;
      4'd8:    twiddle_sin = 12'sd0;
      4'd9:    twiddle_sin = 12'sd784;
      4'd10:   twiddle_sin = 12'sd1448;
      4'd11:   twiddle_sin = 12'sd1892;
      4'd12:   twiddle_sin = 12'sd2047;
      4'd13:   twiddle_sin = 12'sd1892;
      4'd14:   twiddle_sin = 12'sd1448;
      default: twiddle_sin = 12'sd784;
    endcase
  endfunction

  // START AND CLOCK GATE
  // Lane i starts i cycles after pass_start, which puts its intermediate
  // memory accesses in slot i. The delay line runs on the free clock because
  // it has to open the gate.
  logic start;

  if (INDEX == 0) begin : g_start_now
    assign start = pass_start;
  end else begin : g_start_delay
    logic [INDEX-1:0] start_line;

    always_ff @(posedge clk) begin
      if (rst)
        start_line <= '0;
      else
        for (int i = 0; i < INDEX; i++)
          start_line[i] <= i == 0 ? pass_start : start_line[i-1];
    end

    assign start = start_line[INDEX-1];
  end

  logic active;
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (start || active || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PORT SEQUENCE
  logic [10:0] phase;
  logic [3:0]  port;
  logic [3:0]  ports_left;
  logic        feeding;
  logic        port_begin;
  logic        busy;

  assign port_begin = feeding && phase == 11'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active     <= 1'b0;
      feeding    <= 1'b0;
      phase      <= '0;
      port       <= '0;
      ports_left <= '0;
    end else if (start) begin
      active     <= 1'b1;
      feeding    <= 1'b1;
      phase      <= '0;
      port       <= pass_port;
      ports_left <= pass_ports_m1;
    end else begin
      active <= busy;
      if (phase == 11'(PORT_CYCLES - 1)) begin
        phase <= '0;
        if (ports_left == 4'd0) begin
          feeding <= 1'b0;
        end else begin
          port       <= port + 4'd1;
          ports_left <= ports_left - 4'd1;
        end
      end else if (active) begin
        phase <= phase + 11'd1;
      end
    end
  end

  // BANK READS
  // Word fp of block b is asked for at phase 128 b + 2 fp (64 b at eight
  // lanes) and lands in the sample register just before its first use, after
  // its last use by the previous block.
  logic                  bank_read;
  logic [1:0]            bank_word;
  logic [BLOCK_BITS-1:0] bank_block;

  assign bank_read  = feeding && phase < 11'(MAC_CYCLES) && phase[3 +: BIN_BITS] == '0 && !phase[0];
  assign bank_word  = phase[2:1];
  assign bank_block = phase[3 + BIN_BITS +: BLOCK_BITS];

  logic [3:0]      bank_line;
  logic [3:0][1:0] bank_line_word;
  logic [3:0]      bank_line_antenna;
  logic            bank_antenna;

  if (ANTENNAS == 2) begin : g_two_antennas
    assign bank_antenna = bank_block[2];
  end else begin : g_one_antenna
    assign bank_antenna = 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bank_rd   <= '0;
      bank_line <= '0;
    end else begin
      bank_rd   <= {bank_read && bank_antenna, bank_read && !bank_antenna};
      bank_line <= {bank_line[2:0], bank_read};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bank_read)
      bank_addr <= {port, bank_block[1:0], bank_word};
    bank_line_word    <= {bank_line_word[2:0], bank_word};
    bank_line_antenna <= {bank_line_antenna[2:0], bank_antenna};
  end

  // SAMPLE REGISTER
  logic [3:0][63:0] sample;

  always_ff @(posedge gated_clk) begin
    if (bank_line[3])
      sample[bank_line_word[3]] <= bank_rdata[bank_line_antenna[3]];
  end

  // DELAY STAGE OPERANDS
  logic                mac_on;
  logic [BIN_BITS+2:0] mac_step;
  logic [2:0]          mac_unit;
  logic [BIN_BITS-1:0] mac_bin;
  logic [3:0]          mac_delay;
  logic [3:0]          mac_twiddle;
  logic [31:0]         mac_sample;

  assign mac_on      = feeding && phase >= 11'(MAC_OFFSET) && phase < 11'(MAC_OFFSET + MAC_CYCLES);
  assign mac_step    = (BIN_BITS + 3)'(phase - 11'(MAC_OFFSET));
  assign mac_unit    = mac_step[2:0];
  assign mac_bin     = mac_step[3 +: BIN_BITS];
  assign mac_delay   = 4'(BIN_BASE) + 4'(mac_bin);
  assign mac_twiddle = 4'(mac_unit * mac_delay);
  assign mac_sample  = sample[mac_unit[2:1]][32 * mac_unit[0] +: 32];

  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic        operand_odd;
  logic [15:0] operand_re;
  logic [15:0] operand_im;
  logic [11:0] operand_cos;
  logic [11:0] operand_sin;

  always_ff @(posedge gated_clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= mac_on;
  end

  always_ff @(posedge gated_clk) begin
    operand_first <= mac_unit == 3'd0;
    operand_last  <= mac_unit == 3'd7;
    operand_odd   <= mac_bin[0];
    operand_re    <= mac_sample[15:0];
    operand_im    <= mac_sample[31:16];
    operand_cos   <= twiddle_cos(mac_twiddle);
    operand_sin   <= twiddle_sin(mac_twiddle);
  end

  // COMPLEX MULTIPLY, FIRST STAGE
  // Each twiddle is split into a signed upper and an unsigned lower six bits,
  // so the first stage forms eight 16 x 6 partial products.
  logic signed [5:0] cos_high;
  logic signed [6:0] cos_low;
  logic signed [5:0] sin_high;
  logic signed [6:0] sin_low;

  assign cos_high = operand_cos[11:6];
  assign cos_low  = {1'b0, operand_cos[5:0]};
  assign sin_high = operand_sin[11:6];
  assign sin_low  = {1'b0, operand_sin[5:0]};

  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic               partial_odd;
  logic signed [21:0] re_cos_high;
  logic signed [22:0] re_cos_low;
  logic signed [21:0] im_sin_high;
  logic signed [22:0] im_sin_low;
  logic signed [21:0] re_sin_high;
  logic signed [22:0] re_sin_low;
  logic signed [21:0] im_cos_high;
  logic signed [22:0] im_cos_low;

  always_ff @(posedge gated_clk) begin
    if (rst)
      partial_valid <= 1'b0;
    else
      partial_valid <= operand_valid;
  end

  always_ff @(posedge gated_clk) begin
    partial_first <= operand_first;
    partial_last  <= operand_last;
    partial_odd   <= operand_odd;
    re_cos_high   <= $signed(operand_re) * cos_high;
    re_cos_low    <= $signed(operand_re) * cos_low;
    im_sin_high   <= $signed(operand_im) * sin_high;
    im_sin_low    <= $signed(operand_im) * sin_low;
    re_sin_high   <= $signed(operand_re) * sin_high;
    re_sin_low    <= $signed(operand_re) * sin_low;
    im_cos_high   <= $signed(operand_im) * cos_high;
    im_cos_low    <= $signed(operand_im) * cos_low;
  end

  // COMPLEX MULTIPLY, SECOND STAGE
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic               term_odd;
  logic signed [29:0] term_re;
  logic signed [29:0] term_im;

  always_ff @(posedge gated_clk) begin
    if (rst)
      term_valid <= 1'b0;
    else
      term_valid <= partial_valid;
  end

  always_ff @(posedge gated_clk) begin
    term_first <= partial_first;
    term_last  <= partial_last;
    term_odd   <= partial_odd;
    term_re    <= ((30'(re_cos_high) - 30'(im_sin_high)) <<< 6) + 30'(re_cos_low) - 30'(im_sin_low);
    term_im    <= ((30'(re_sin_high) + 30'(im_cos_high)) <<< 6) + 30'(re_sin_low) + 30'(im_cos_low);
  end

  // SATURATING ACCUMULATOR
  function automatic logic signed [31:0] add_sat32(input logic signed [31:0] base,
                                                   input logic signed [29:0] term);
    logic signed [32:0] sum;
    sum = 33'(base) + 33'(term);
    if (sum > 33'sh0_7fff_ffff)
      add_sat32 = 32'sh7fff_ffff;
    else if (sum < -33'sh0_8000_0000)
      add_sat32 = -32'sh8000_0000;
    else
      add_sat32 = sum[31:0];
  endfunction

  logic               acc_valid;
  logic               acc_last;
  logic               acc_odd;
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;

  always_ff @(posedge gated_clk) begin
    if (rst)
      acc_valid <= 1'b0;
    else
      acc_valid <= term_valid;
  end

  always_ff @(posedge gated_clk) begin
    acc_last <= term_last;
    acc_odd  <= term_odd;
    if (term_valid) begin
      acc_re <= add_sat32(term_first ? 32'sd0 : acc_re, term_re);
      acc_im <= add_sat32(term_first ? 32'sd0 : acc_im, term_im);
    end
  end

  // ROUNDING
  function automatic logic [15:0] round_delay(input logic signed [31:0] value);
    logic signed [32:0] biased;
    logic signed [17:0] shifted;
    biased  = 33'(value) + 33'sd16384;
    shifted = 18'(biased >>> 15);
    if (shifted > 18'sd32767)
      round_delay = 16'h7fff;
    else if (shifted < -18'sd32768)
      round_delay = 16'h8000;
    else
      round_delay = shifted[15:0];
  endfunction

  logic        word_done;
  logic        half_done;
  logic [31:0] delay_result;

  assign word_done    = acc_valid && acc_last && acc_odd;
  assign half_done    = acc_valid && acc_last && !acc_odd;
  assign delay_result = {round_delay(acc_im), round_delay(acc_re)};

  logic [31:0] even_result;

  always_ff @(posedge gated_clk) begin
    if (half_done)
      even_result <= delay_result;
  end

  // DOPPLER READ SEQUENCE
  // A word is read once its write has left the lane, in a read slot (phase a
  // multiple of 8) that carries no write. Writes leave at phase 16 j + 24, so
  // every access of lane i falls in slot i modulo 8 and the lanes never meet.
  // A Doppler group is read as soon as its words are written, not after the
  // whole delay stage, so a single port ends inside 3,072/N cycles.
  logic                 read_active;
  logic [1:0]           read_instance;
  logic [PAIR_BITS-1:0] read_pair;
  logic                 read_antenna;
  logic [6:0]           read_word;
  logic [6:0]           write_count;
  logic                 read_now;
  logic                 read_final;

  assign read_word  = 7'({read_antenna, read_instance, read_pair});
  assign read_now   = read_active && phase[2:0] == 3'd0 && !word_done && read_word < write_count;
  assign read_final = read_instance == 2'd3 && read_pair == PAIR_BITS'(PAIRS - 1) && read_antenna == 1'(ANTENNAS - 1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_active   <= 1'b0;
      read_instance <= '0;
      read_pair     <= '0;
      read_antenna  <= 1'b0;
      write_count   <= '0;
    end else begin
      if (port_begin) begin
        read_active <= 1'b1;
        write_count <= '0;
      end else begin
        if (word_done)
          write_count <= write_count + 7'd1;
        if (read_now && read_final)
          read_active <= 1'b0;
      end

      if (read_now) begin
        read_instance <= read_instance + 2'd1;
        if (read_instance == 2'd3) begin
          if (ANTENNAS == 2 && !read_antenna) begin
            read_antenna <= 1'b1;
          end else begin
            read_antenna <= 1'b0;
            read_pair    <= read_pair + 1'b1;
          end
        end
      end
    end
  end

  // INTERMEDIATE MEMORY REQUESTS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      inter_req <= 1'b0;
      inter_we  <= 1'b0;
    end else begin
      inter_req <= word_done || read_now;
      inter_we  <= word_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_done) begin
      inter_addr  <= 7'(REGION) + write_count;
      inter_wdata <= {delay_result, even_result};
    end else if (read_now) begin
      inter_addr  <= 7'(REGION) + read_word;
    end
  end

  // READ RETURN
  logic [READ_LATENCY:0] return_line;
  logic                  return_valid;

  always_ff @(posedge gated_clk) begin
    if (rst)
      return_line <= '0;
    else
      return_line <= {return_line[READ_LATENCY-1:0], read_now};
  end

  assign return_valid = return_line[READ_LATENCY];

  logic [1:0]           return_instance;
  logic [PAIR_BITS-1:0] return_pair;
  logic                 return_antenna;
  logic                 return_final;

  assign return_final = return_pair == PAIR_BITS'(PAIRS - 1) && return_antenna == 1'(ANTENNAS - 1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      return_instance <= '0;
      return_pair     <= '0;
      return_antenna  <= 1'b0;
    end else if (return_valid) begin
      return_instance <= return_instance + 2'd1;
      if (return_instance == 2'd3) begin
        if (ANTENNAS == 2 && !return_antenna) begin
          return_antenna <= 1'b1;
        end else begin
          return_antenna <= 1'b0;
          return_pair    <= return_pair + 1'b1;
        end
      end
    end
  end

  // DOPPLER ACCUMULATORS
  // Bin k adds X[t] turned by (-j)^(t k). The sums are exact in 18 bits.
  function automatic logic [35:0] rotate(input logic [31:0] value, input logic [1:0] turns);
    logic signed [17:0] re;
    logic signed [17:0] im;
    re = 18'($signed(value[15:0]));
    im = 18'($signed(value[31:16]));
    case (turns)
      2'd0:    rotate = {im, re};
      2'd1:    rotate = {-re, im};
      2'd2:    rotate = {-im, -re};
      default: rotate = {re, -im};
    endcase
  endfunction

  logic [3:0][1:0][35:0] doppler;

  always_ff @(posedge gated_clk) begin
    if (return_valid) begin
      for (int k = 0; k < 4; k++) begin
        for (int h = 0; h < 2; h++) begin
          logic [35:0] turned;
          logic [35:0] base;
          turned = rotate(inter_rdata[32 * h +: 32], 2'(return_instance * 2'(k)));
          base   = return_instance == 2'd0 ? 36'd0 : doppler[k][h];
          doppler[k][h][17:0]  <= base[17:0] + turned[17:0];
          doppler[k][h][35:18] <= base[35:18] + turned[35:18];
        end
      end
    end
  end

  // READOUT
  // The eight sums of a group are read out in the eight cycles after its last
  // word, before the next group's first word can return.
  logic                 readout_active;
  logic [2:0]           readout_index;
  logic [PAIR_BITS-1:0] readout_pair;
  logic                 readout_antenna;
  logic                 readout_final;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      readout_active <= 1'b0;
      readout_index  <= '0;
    end else if (return_valid && return_instance == 2'd3) begin
      readout_active <= 1'b1;
      readout_index  <= '0;
    end else if (readout_active) begin
      readout_active <= readout_index != 3'd7;
      readout_index  <= readout_index + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_valid && return_instance == 2'd3) begin
      readout_pair    <= return_pair;
      readout_antenna <= return_antenna;
      readout_final   <= return_final;
    end
  end

  function automatic logic [15:0] round_doppler(input logic signed [17:0] value);
    logic signed [18:0] biased;
    logic signed [16:0] shifted;
    biased  = 19'(value) + 19'sd2;
    shifted = 17'(biased >>> 2);
    if (shifted > 17'sd32767)
      round_doppler = 16'h7fff;
    else if (shifted < -17'sd32768)
      round_doppler = 16'h8000;
    else
      round_doppler = shifted[15:0];
  endfunction

  logic [35:0] readout_sum;
  logic [3:0]  readout_delay;

  assign readout_sum   = doppler[readout_index[2:1]][readout_index[0]];
  assign readout_delay = 4'(BIN_BASE) + {readout_pair, readout_index[0]};

  logic        rounded_valid;
  logic        rounded_last;
  logic        rounded_antenna;
  logic [5:0]  rounded_atom;
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;

  always_ff @(posedge gated_clk) begin
    if (rst)
      rounded_valid <= 1'b0;
    else
      rounded_valid <= readout_active;
  end

  always_ff @(posedge gated_clk) begin
    rounded_last    <= readout_final && readout_index == 3'd7;
    rounded_antenna <= readout_antenna;
    rounded_atom    <= {readout_index[2:1], readout_delay};
    rounded_re      <= round_doppler(readout_sum[17:0]);
    rounded_im      <= round_doppler(readout_sum[35:18]);
  end

  // SQUARES, FIRST STAGE
  // Each value is split into a signed upper and an unsigned lower byte.
  logic               square_valid;
  logic               square_last;
  logic               square_antenna;
  logic [5:0]         square_atom;
  logic signed [23:0] re_high;
  logic signed [24:0] re_low;
  logic signed [23:0] im_high;
  logic signed [24:0] im_low;

  always_ff @(posedge gated_clk) begin
    if (rst)
      square_valid <= 1'b0;
    else
      square_valid <= rounded_valid;
  end

  always_ff @(posedge gated_clk) begin
    square_last    <= rounded_last;
    square_antenna <= rounded_antenna;
    square_atom    <= rounded_atom;
    re_high        <= $signed(rounded_re) * $signed(rounded_re[15:8]);
    re_low         <= $signed(rounded_re) * $signed({1'b0, rounded_re[7:0]});
    im_high        <= $signed(rounded_im) * $signed(rounded_im[15:8]);
    im_low         <= $signed(rounded_im) * $signed({1'b0, rounded_im[7:0]});
  end

  // SQUARES, SECOND STAGE
  logic        energy_valid;
  logic        energy_last;
  logic        energy_antenna;
  logic [5:0]  energy_atom;
  logic [31:0] energy_re;
  logic [31:0] energy_im;

  always_ff @(posedge gated_clk) begin
    if (rst)
      energy_valid <= 1'b0;
    else
      energy_valid <= square_valid;
  end

  always_ff @(posedge gated_clk) begin
    energy_last    <= square_last;
    energy_antenna <= square_antenna;
    energy_atom    <= square_atom;
    energy_re      <= 32'((33'(re_high) <<< 8) + 33'(re_low));
    energy_im      <= 32'((33'(im_high) <<< 8) + 33'(im_low));
  end

  // ANTENNA SUM AND OUTPUT
  // At two lanes the first antenna's eight powers of a group wait in a shift
  // register for the second antenna's.
  logic        emit;
  logic [32:0] held_power;

  if (ANTENNAS == 2) begin : g_hold
    logic [7:0][31:0] hold;

    always_ff @(posedge gated_clk) begin
      if (energy_valid) begin
        for (int i = 0; i < 7; i++)
          hold[i] <= hold[i+1];
        hold[7] <= energy_re + energy_im;
      end
    end

    assign emit       = energy_valid && energy_antenna;
    assign held_power = {1'b0, hold[0]};
  end else begin : g_no_hold
    logic unused_antenna;

    assign emit           = energy_valid;
    assign held_power     = '0;
    assign unused_antenna = energy_antenna;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      power_valid <= 1'b0;
      power_last  <= 1'b0;
    end else begin
      power_valid <= emit;
      power_last  <= emit && energy_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit) begin
      power_atom <= energy_atom;
      power      <= 34'(energy_re) + 34'(energy_im) + 34'(held_power);
    end
  end

  // ACTIVITY
  assign busy = feeding || read_active || bank_line != '0 || operand_valid || partial_valid
             || term_valid || acc_valid || return_line != '0 || readout_active || rounded_valid
             || square_valid || energy_valid || power_valid || inter_req || bank_rd != '0;

  // CHECKS
  // An unknown reset disables them, so four-state runs start quietly.
  start_when_idle: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    !(start && active));
  port_after_reads: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    !(port_begin && read_active));
  return_after_readout: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    !(return_valid && readout_active && readout_index != 3'd7));

endmodule
