// Tag filter, configuration, packet check and set claim on the chain copy.
module csi_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  instance_id,
  input  logic [63:0] copy_data,
  input  logic        copy_valid,
  input  logic        copy_last,
  input  logic [3:0]  copy_tag,
  input  logic [1:0]  set_free,
  output logic        claim,
  output logic        claim_set,
  output logic        done,
  output logic        done_set,
  output logic        done_good,
  output logic [2:0]  pkt_group,
  output logic [3:0]  pkt_ports_m1,
  output logic [2:0]  pkt_atoms_m1,
  output logic [3:0]  pkt_limit_m1,
  output logic [4:0]  pkt_discards,
  output logic [4:0]  pkt_drops,
  output logic        wr_valid,
  output logic        wr_set,
  output logic [1:0]  wr_antenna,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data
);

  typedef struct packed {
    logic       enable;
    logic [2:0] group;
    logic [3:0] ports_m1;
    logic [2:0] atoms_m1;
    logic [3:0] limit_m1;
  } config_t;

  // A discarded set is taken as free for this many cycles, until the
  // release has gone round control and back on set_free.
  localparam logic [2:0] FREED_HOLD = 3'd7;

  // RESET ALIGNMENT
  // The copy arrives two cycles after the chain input. Words are also refused
  // while the reset delayed by two is high, so that a chain word is taken
  // exactly when the internal reset was low in the cycle it entered the block.
  logic rst_delay1;
  logic rst_delay2;

  always_ff @(posedge clk) begin
    rst_delay1 <= rst;
    rst_delay2 <= rst_delay1;
  end

  // INPUT STAGE
  logic        in_valid;
  logic        in_last;
  logic [3:0]  in_tag;
  logic [63:0] in_data;
  logic [1:0]  set_free_in;

  always_ff @(posedge clk) begin
    in_valid    <= copy_valid && !rst && !rst_delay2;
    in_last     <= copy_last;
    in_tag      <= copy_tag;
    in_data     <= copy_data;
    set_free_in <= set_free;
  end

  // STATE
  config_t     pending_config;
  config_t     active_config;
  logic        packet_open;
  logic        packet_kept;                    // open packet holds a set
  logic        packet_set;
  logic [9:0]  word_count;
  logic        past_end;
  logic [4:0]  discard_count;
  logic [4:0]  drop_count;
  logic [1:0][2:0] freed_wait;

  // WORD DECODE
  config_t config_word;
  config_t packet_config;
  logic    is_config;
  logic    is_own;
  logic    first;
  logic    closing;

  assign config_word.enable   = in_data[0];
  assign config_word.group    = in_data[3:1];
  assign config_word.ports_m1 = in_data[7:4];
  assign config_word.atoms_m1 = in_data[10:8];
  assign config_word.limit_m1 = in_data[15:12];

  assign is_config     = in_valid && in_tag[3:2] == 2'b10 && in_tag[1:0] == instance_id;
  assign packet_config = packet_open ? active_config : pending_config;
  assign is_own        = in_valid && !in_tag[3] && in_tag[2:0] == packet_config.group && packet_config.enable;
  assign first         = is_own && !packet_open;
  assign closing       = is_own && in_last;

  // SET CLAIM
  logic [1:0] set_free_now;
  logic       take;
  logic       take_set;

  assign set_free_now[0] = set_free_in[0] || freed_wait[0] != 3'd0;
  assign set_free_now[1] = set_free_in[1] || freed_wait[1] != 3'd0;
  assign take            = first && set_free_now != 2'b00;
  assign take_set        = !set_free_now[0];

  // LENGTH CHECK
  logic [9:0] word_index;
  logic [9:0] end_index;
  logic       at_end;
  logic       in_range;
  logic       kept;
  logic       word_set;
  logic       good;
  logic       discard;
  logic       drop;

  assign word_index = first ? 10'd0 : word_count;
  assign end_index  = {packet_config.ports_m1, 6'h3f};
  assign at_end     = word_index == end_index;
  assign in_range   = first || !past_end;
  assign kept       = first ? take : packet_kept;
  assign word_set   = first ? take_set : packet_set;
  assign good       = closing && kept && in_range && at_end;
  assign discard    = closing && kept && !good;
  assign drop       = first && !take;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_config <= '0;
      active_config  <= '0;
    end else begin
      if (is_config)
        pending_config <= config_word;
      if (!packet_open)
        active_config <= pending_config;
    end
  end

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_kept <= 1'b0;
      packet_set  <= 1'b0;
    end else if (is_own) begin
      packet_open <= !in_last;
      packet_kept <= kept;
      packet_set  <= word_set;
    end
  end

  always_ff @(posedge clk) begin
    if (is_own) begin
      word_count <= word_index + 10'd1;
      past_end   <= !in_range || at_end;
    end
  end

  // DISCARD AND DROP COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_count <= 5'd0;
      drop_count    <= 5'd0;
    end else if (good) begin
      discard_count <= 5'd0;
      drop_count    <= 5'd0;
    end else begin
      if (discard && discard_count != 5'd31)
        discard_count <= discard_count + 5'd1;
      if (drop && drop_count != 5'd31)
        drop_count <= drop_count + 5'd1;
    end
  end

  // FREED SETS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst)
        freed_wait[s] <= 3'd0;
      else if (discard && word_set == 1'(s))
        freed_wait[s] <= FREED_HOLD;
      else if (freed_wait[s] != 3'd0)
        freed_wait[s] <= freed_wait[s] - 3'd1;
    end
  end

  // OUTPUTS TO CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      claim <= 1'b0;
      done  <= 1'b0;
    end else begin
      claim <= take;
      done  <= closing && kept;
    end
  end

  always_ff @(posedge clk) begin
    claim_set    <= take_set;
    done_set     <= word_set;
    done_good    <= good;
    pkt_group    <= packet_config.group;
    pkt_ports_m1 <= packet_config.ports_m1;
    pkt_atoms_m1 <= packet_config.atoms_m1;
    pkt_limit_m1 <= packet_config.limit_m1;
    pkt_discards <= discard_count;
    pkt_drops    <= drop_count;
  end

  // WRITE BUS
  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= is_own && kept && in_range;
  end

  always_ff @(posedge clk) begin
    wr_set     <= word_set;
    wr_antenna <= word_index[5:4];
    wr_addr    <= {word_index[9:6], word_index[3:0]};
    wr_data    <= in_data;
  end

endmodule
