// Atom power sum, running maximum, per-port best and port choice.
module csi_select #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // Assumed latencies. Lane i's powers arrive i cycles after lane 0's, with
  // the same delay from every lane. pass_start and its fields arrive before
  // the first power of the pass, and cfg_ports_m1 and cfg_limit_m1 hold for
  // the whole report.

  // Pass request from control
  input  logic                   pass_start,
  input  logic [3:0]             pass_port,
  input  logic [3:0]             pass_ports_m1,
  input  logic                   pass_full,
  input  logic [3:0]             cfg_ports_m1,
  input  logic [3:0]             cfg_limit_m1,

  // Atom powers from the lanes
  input  logic [LANES-1:0]       power_valid,
  input  logic [LANES-1:0]       power_last,
  input  logic [LANES-1:0][5:0]  power_atom,
  input  logic [LANES-1:0][33:0] power,

  // Choice to control
  output logic                   choice_valid,
  output logic [3:0]             choice_port,
  output logic [5:0]             choice_atom
);

  // CHAINS
  // Lanes that see the same atoms form a chain: all lanes up to four lanes,
  // and at eight lanes the even lanes (delay bins 0 to 7) and the odd lanes
  // (delay bins 8 to 15). Each chain has its own running maximum.
  localparam int CHAINS  = LANES == 8 ? 2 : 1;
  localparam int LENGTH  = LANES / CHAINS;
  localparam int SPACING = CHAINS;                // cycles between lanes of a chain

  // INPUT REGISTERS
  logic [LANES-1:0][33:0] input_power;

  always_ff @(posedge clk)
    input_power <= power;

  // SELECTION STATE
  logic [3:0]       select_port;
  logic [3:0]       ports_left;
  logic [7:0]       same_port;                      // chosen atom j belongs to select_port
  logic [7:0][5:0]  chosen_atom;

  // POWER SUMS AND RUNNING MAXIMUM
  logic [CHAINS-1:0][39:0] best;
  logic [CHAINS-1:0]       chain_last;
  logic                    clear_best;

  for (genvar e = 0; e < CHAINS; e++) begin : g_chain
    localparam int TAIL = e + (LENGTH - 1) * CHAINS;

    // Systolic sum: stage c holds the sum over the chain's first c + 1 lanes.
    // Lanes two cycles apart get one more register per link.
    logic [LENGTH-1:0][33:0] sum;

    always_ff @(posedge clk)
      sum[0] <= input_power[e];

    for (genvar c = 1; c < LENGTH; c++) begin : g_stage
      logic [33:0] link;

      if (SPACING == 2) begin : g_link
        always_ff @(posedge clk)
          link <= sum[c-1];
      end else begin : g_direct
        assign link = sum[c-1];
      end

      always_ff @(posedge clk)
        sum[c] <= link + input_power[e + c * CHAINS];
    end

    // Tail lane tags, aligned with the full sum
    logic       tail_valid;
    logic       tail_last;
    logic [5:0] tail_atom;
    logic       end_valid;
    logic       end_last;
    logic [5:0] end_atom;

    always_ff @(posedge clk) begin
      if (rst) begin
        tail_valid <= 1'b0;
        tail_last  <= 1'b0;
        end_valid  <= 1'b0;
        end_last   <= 1'b0;
      end else begin
        tail_valid <= power_valid[TAIL];
        tail_last  <= power_valid[TAIL] && power_last[TAIL];
        end_valid  <= tail_valid;
        end_last   <= tail_last;
      end
    end

    always_ff @(posedge clk) begin
      tail_atom <= power_atom[TAIL];
      end_atom  <= tail_atom;
    end

    // Mask of the atoms already chosen for this port
    logic [7:0] hit;
    logic       masked;

    for (genvar j = 0; j < 8; j++) begin : g_mask
      assign hit[j] = same_port[j] && chosen_atom[j] == end_atom;
    end

    assign masked = hit != 8'd0;

    // Loop operands
    logic        candidate_valid;
    logic        candidate_last;
    logic [39:0] candidate_key;

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate_valid <= 1'b0;
        candidate_last  <= 1'b0;
      end else begin
        candidate_valid <= end_valid && !masked;
        candidate_last  <= end_last;
      end
    end

    always_ff @(posedge clk)
      candidate_key <= {sum[LENGTH-1], ~end_atom};

    // Compare-and-select loop: one 40-bit compare and a select per cycle.
    // The key puts the inverted atom index under the power, so equal powers
    // go to the lower index whatever the order of arrival.
    always_ff @(posedge clk) begin
      if (clear_best)
        best[e] <= '0;
      else if (candidate_valid && candidate_key > best[e])
        best[e] <= candidate_key;
    end

    assign chain_last[e] = candidate_last;
  end

  // PORT END
  // The last chain's last atom is the last of the port.
  logic        store;
  logic [39:0] port_key;

  always_ff @(posedge clk) begin
    if (rst)
      store <= 1'b0;
    else
      store <= chain_last[CHAINS-1];
  end

  if (CHAINS == 2) begin : g_two_chains
    assign port_key = best[0] > best[1] ? best[0] : best[1];
  end else begin : g_one_chain
    assign port_key = best[0];
  end

  assign clear_best = store || pass_start;

  // PER-PORT BEST
  logic [15:0][33:0] entry_power;
  logic [15:0][5:0]  entry_atom;

  always_ff @(posedge clk) begin
    if (store) begin
      entry_power[select_port] <= port_key[39:6];
      entry_atom[select_port]  <= ~port_key[5:0];
    end
  end

  logic        stored_valid;
  logic        stored_end;
  logic [3:0]  stored_port;
  logic [33:0] stored_power;
  logic [5:0]  stored_atom;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
      stored_end   <= 1'b0;
    end else begin
      stored_valid <= store;
      stored_end   <= store && ports_left == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      stored_port  <= select_port;
      stored_power <= port_key[39:6];
      stored_atom  <= ~port_key[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_port <= '0;
      ports_left  <= '0;
    end else if (pass_start) begin
      select_port <= pass_port;
      ports_left  <= pass_ports_m1;
    end else if (store) begin
      select_port <= select_port + 4'd1;
      ports_left  <= ports_left - 4'd1;
    end
  end

  // CHOSEN ATOMS OF THE REPORT
  logic [7:0]       chosen_valid;
  logic [7:0][3:0]  chosen_port;
  logic [2:0]       iteration;
  logic [15:0]      port_chosen;
  logic [3:0]       distinct_ports;

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid   <= '0;
      iteration      <= '0;
      port_chosen    <= '0;
      distinct_ports <= '0;
    end else if (pass_start && pass_full) begin
      chosen_valid   <= '0;
      iteration      <= '0;
      port_chosen    <= '0;
      distinct_ports <= '0;
    end else if (choice_valid) begin
      chosen_valid[iteration] <= 1'b1;
      iteration               <= iteration + 3'd1;
      port_chosen[choice_port] <= 1'b1;
      if (!port_chosen[choice_port])
        distinct_ports <= distinct_ports + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      chosen_port[iteration] <= choice_port;
      chosen_atom[iteration] <= choice_atom;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++)
      same_port[j] <= chosen_valid[j] && chosen_port[j] == select_port;
  end

  // ELIGIBLE PORTS
  // Once Le = min(L, P) distinct ports are in the report only they can be
  // chosen again.
  logic [3:0]  limit_m1;
  logic [15:0] below_ports;
  logic [15:0] eligible;

  assign limit_m1 = cfg_limit_m1 < cfg_ports_m1 ? cfg_limit_m1 : cfg_ports_m1;

  assign below_ports = 16'hffff >> (4'd15 - cfg_ports_m1);

  assign eligible = distinct_ports > limit_m1 ? port_chosen : below_ports;

  // RUNNING CHOICE
  // A full pass compares each port as it is stored. A recompute of port p
  // first scans the other eligible ports (16 cycles, long before p is
  // stored), so the choice follows p's store by two cycles.
  logic        scan_active;
  logic [3:0]  scan_port;
  logic        scan_take;
  logic [3:0]  recompute_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= 1'b0;
      scan_port   <= '0;
    end else if (pass_start && !pass_full) begin
      scan_active <= 1'b1;
      scan_port   <= '0;
    end else if (scan_active) begin
      scan_active <= scan_port != 4'd15;
      scan_port   <= scan_port + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      recompute_port <= pass_port;
  end

  assign scan_take = scan_active && eligible[scan_port] && scan_port != recompute_port;

  logic        offer_valid;
  logic [3:0]  offer_port;
  logic [33:0] offer_power;
  logic [5:0]  offer_atom;

  assign offer_valid = scan_take || stored_valid;
  assign offer_port  = scan_active ? scan_port : stored_port;
  assign offer_power = scan_active ? entry_power[scan_port] : stored_power;
  assign offer_atom  = scan_active ? entry_atom[scan_port] : stored_atom;

  logic        running_valid;
  logic [3:0]  running_port;
  logic [33:0] running_power;
  logic [5:0]  running_atom;
  logic        offer_wins;

  assign offer_wins = !running_valid || offer_power > running_power
                   || (offer_power == running_power && offer_port < running_port);

  always_ff @(posedge clk) begin
    if (rst)
      running_valid <= 1'b0;
    else if (pass_start)
      running_valid <= 1'b0;
    else if (offer_valid)
      running_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (offer_valid && offer_wins) begin
      running_port  <= offer_port;
      running_power <= offer_power;
      running_atom  <= offer_atom;
    end
  end

  // CHOICE
  always_ff @(posedge clk) begin
    if (rst)
      choice_valid <= 1'b0;
    else
      choice_valid <= stored_end;
  end

  assign choice_port = running_port;
  assign choice_atom = running_atom;

  // UNUSED
  // Only a chain's tail lane passes its valid, last and atom on, since the
  // other lanes of the chain deliver the same atoms in lockstep.
  logic [LANES-1:0] unused_lane;

  for (genvar i = 0; i < LANES; i++) begin : g_unused
    assign unused_lane[i] = power_valid[i] ^ power_last[i] ^ (^power_atom[i]);
  end

  logic unused;

  assign unused = ^unused_lane;

  // CHECKS
  // An unknown reset disables them, so four-state runs start quietly.
  no_store_during_scan: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(scan_active && stored_valid));
  lanes_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (power_valid[LANES-1:1] & ~$past(power_valid[LANES-2:0])) == '0);

endmodule
