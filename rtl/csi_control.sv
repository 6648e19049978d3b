// Set roles, full pass, iteration loop and hand-off to the report.
module csi_control #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst,

  // Assumed latencies. None on the pass, update and report handshakes, which
  // wait for their pulses. The first lane read of a set comes at least
  // SETTLE cycles after its done. pass_port, pass_ports_m1 and pass_full hold
  // from pass_start to the next pass_start, and cfg_ports_m1 and cfg_limit_m1
  // for the whole report.

  // Ingest
  output logic [1:0] set_free,
  input  logic       claim,
  input  logic       claim_set,
  input  logic       done,
  input  logic       done_set,
  input  logic       done_good,
  input  logic [2:0] pkt_group,
  input  logic [3:0] pkt_ports_m1,
  input  logic [2:0] pkt_atoms_m1,
  input  logic [3:0] pkt_limit_m1,
  input  logic [4:0] pkt_discards,
  input  logic [4:0] pkt_drops,

  // Bank pairs
  output logic       report_set,
  output logic       report_busy,

  // Lanes and selection
  output logic       pass_start,
  output logic [3:0] pass_port,
  output logic [3:0] pass_ports_m1,
  output logic       pass_full,
  output logic [3:0] cfg_ports_m1,
  output logic [3:0] cfg_limit_m1,
  input  logic       choice_valid,
  input  logic [3:0] choice_port,
  input  logic [5:0] choice_atom,

  // Update
  output logic       upd_start,
  output logic [2:0] upd_iter,
  output logic [3:0] upd_port,
  output logic [5:0] upd_atom,
  output logic       upd_last,
  input  logic       upd_done,

  // Report
  output logic       rpt_start,
  output logic [2:0] rpt_group,
  output logic [3:0] rpt_ports_m1,
  output logic [3:0] rpt_limit_m1,
  output logic [2:0] rpt_atoms_m1,
  output logic [4:0] rpt_discards,
  output logic [4:0] rpt_drops,
  input  logic       rpt_done
);

  // The ingest write bus is pipelined to the pairs, so a set is first read
  // this many cycles after its done pulse at the earliest.
  localparam logic [3:0] SETTLE = 4'd8;

  typedef struct packed {
    logic [2:0] group;
    logic [3:0] ports_m1;
    logic [2:0] atoms_m1;
    logic [3:0] limit_m1;
    logic [4:0] discards;
    logic [4:0] drops;
  } packet_t;

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    UPDATE,
    REPORT
  } state_t;

  // SET ROLES
  logic [1:0]          filling;
  logic [1:0]          queued;
  logic [1:0][3:0]     settle;
  logic                older;                  // set that completed first
  logic                engine_busy;
  packet_t [1:0]       packet;
  packet_t             current;
  state_t              state;
  logic                take;

  assign take = state == IDLE && queued[older] && settle[older] == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= '0;
      queued  <= '0;
      settle  <= '0;
      older   <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++)
        if (settle[s] != 4'd0)
          settle[s] <= settle[s] - 4'd1;

      if (claim)
        filling[claim_set] <= 1'b1;

      if (take) begin
        queued[older] <= 1'b0;
        older         <= !older;
      end

      if (done) begin
        filling[done_set] <= 1'b0;
        if (done_good) begin
          queued[done_set] <= 1'b1;
          settle[done_set] <= SETTLE;
          if (!queued[!done_set] || take)
            older <= done_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done && done_good) begin
      packet[done_set].group    <= pkt_group;
      packet[done_set].ports_m1 <= pkt_ports_m1;
      packet[done_set].atoms_m1 <= pkt_atoms_m1;
      packet[done_set].limit_m1 <= pkt_limit_m1;
      packet[done_set].discards <= pkt_discards;
      packet[done_set].drops    <= pkt_drops;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_free
    assign set_free[s] = !filling[s] && !queued[s] && !(engine_busy && report_set == 1'(s));
  end

  // ENGINE SEQUENCE
  logic [2:0] iteration;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      engine_busy <= 1'b0;
      report_set  <= 1'b0;
      iteration   <= '0;
      pass_start  <= 1'b0;
      upd_start   <= 1'b0;
      rpt_start   <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      upd_start  <= 1'b0;
      rpt_start  <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state       <= PASS;
            engine_busy <= 1'b1;
            report_set  <= older;
            iteration   <= '0;
            pass_start  <= 1'b1;
          end
        end
        PASS: begin
          if (choice_valid) begin
            state     <= UPDATE;
            upd_start <= 1'b1;
          end
        end
        UPDATE: begin
          if (upd_done) begin
            if (upd_last) begin
              state     <= REPORT;
              rpt_start <= 1'b1;
            end else begin
              state      <= PASS;
              iteration  <= iteration + 3'd1;
              pass_start <= 1'b1;
            end
          end
        end
        default: begin
          if (rpt_done) begin
            state       <= IDLE;
            engine_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge clk) begin
    if (take) begin
      current       <= packet[older];
      pass_port     <= 4'd0;
      pass_ports_m1 <= packet[older].ports_m1;
      pass_full     <= 1'b1;
    end else if (state == PASS && choice_valid) begin
      upd_iter <= iteration;
      upd_port <= choice_port;
      upd_atom <= choice_atom;
      upd_last <= iteration == current.atoms_m1;
    end else if (state == UPDATE && upd_done && !upd_last) begin
      pass_port     <= upd_port;
      pass_ports_m1 <= 4'd0;
      pass_full     <= 1'b0;
    end
  end

  assign report_busy  = engine_busy;
  assign cfg_ports_m1 = current.ports_m1;
  assign cfg_limit_m1 = current.limit_m1;
  assign rpt_group    = current.group;
  assign rpt_ports_m1 = current.ports_m1;
  assign rpt_limit_m1 = current.limit_m1;
  assign rpt_atoms_m1 = current.atoms_m1;
  assign rpt_discards = current.discards;
  assign rpt_drops    = current.drops;

  // CHECKS
  // An unknown reset disables them, so four-state runs start quietly.
  claim_of_free_set: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(claim && !set_free[claim_set]));
  choice_in_pass: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(choice_valid && state != PASS));
  update_done_in_update: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(upd_done && state != UPDATE));
  report_done_in_report: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(rpt_done && state != REPORT));

endmodule
