// Checks bound to the memory macros, bank pairs, residual slices and intermediate memory.
`default_nettype none

package area_bench_pkg;

  int  cycle = 0;
  int  errors = 0;
  bit  settled = 1'b0;        // set by the bench once the first internal reset holds
  int  memory_checks = 0;
  int  requester_checks = 0;
  int  residual_writes = 0;
  int  rewrite_pairs = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

endpackage

// MEMORY PINS
// Bound to the macros themselves, so it finds them in the design's hierarchy
// and in a flattened one alike. The read-modify-write rules apply to the
// measurement banks only.
module area_memory_check #(
  parameter int  ADDR_BITS = 8,
  parameter bit  RESIDUAL = 1'b1
) (
  input wire                 clk,
  input wire                 ce,
  input wire                 we,
  input wire [ADDR_BITS-1:0] addr
);

  string where;

  initial where = $sformatf("%m");

  localparam int WINDOW = 15;       // cycles of history
  localparam int DISTANCE = 7;      // read to write of one residual word at the pins

  logic [WINDOW:1]                read_seen;
  logic [WINDOW:1][ADDR_BITS-1:0] read_addr;

  initial begin
    read_seen = '0;
    area_bench_pkg::memory_checks++;
  end

  always @(posedge clk) begin
    logic reading;
    logic writing;
    int   since_read;

    reading = 1'b0;
    writing = 1'b0;
    since_read = 0;
    if (area_bench_pkg::settled) begin
      if ($isunknown({ce, we})) begin
        area_bench_pkg::fail($sformatf("%s: ce %b, we %b unknown", where, ce, we));
      end else if (ce && $isunknown(addr)) begin
        area_bench_pkg::fail($sformatf("%s: address %b unknown", where, addr));
      end else begin
        reading = ce && !we;
        writing = ce && we;
      end
    end

    if (RESIDUAL && writing) begin
      // a write that follows a read of its own word must be exactly 7 cycles behind it
      for (int k = WINDOW; k >= 1; k--)
        if (read_seen[k] && read_addr[k] == addr)
          since_read = k;
      if (since_read != 0 && since_read != DISTANCE)
        area_bench_pkg::fail($sformatf("%s: word %0d written %0d cycles after its read, not %0d", where,
                                       addr, since_read, DISTANCE));
      if (since_read == DISTANCE)
        area_bench_pkg::rewrite_pairs++;

      // reads of a rewrite stream on even cycles, writes on odd ones
      if (since_read == DISTANCE)
        for (int k = 2; k < DISTANCE; k += 2)
          if (read_seen[k])
            area_bench_pkg::fail($sformatf("%s: read %0d cycles before a rewrite write", where, k));
    end

    read_seen  <= {read_seen[WINDOW-1:1], reading};
    read_addr  <= {read_addr[WINDOW-1:1], addr};
  end

endmodule

// REQUESTS TO ONE BANK PAIR
// Ingest writes, lane reads and residual reads and writes, at most one per
// bank in a cycle, and the engine's requesters one at a time.
module area_bank_check (
  input wire clk,
  input wire rst,
  input wire wr_valid,
  input wire wr_set,
  input wire report_set,
  input wire lane_rd,
  input wire res_rd,
  input wire res_wr
);

  string where;

  initial where = $sformatf("%m");

  initial area_bench_pkg::requester_checks++;

  always @(posedge clk) begin
    if (area_bench_pkg::settled && rst === 1'b0) begin
      if ($isunknown({wr_valid, lane_rd, res_rd, res_wr}))
        area_bench_pkg::fail($sformatf("%s: request unknown: ingest %b, lane %b, residual read %b, write %b", where,
                                       wr_valid, lane_rd, res_rd, res_wr));
      else begin
        if (int'(lane_rd) + int'(res_rd) + int'(res_wr) > 1)
          area_bench_pkg::fail($sformatf("%s: lane read %b, residual read %b and write %b in one cycle", where,
                                         lane_rd, res_rd, res_wr));
        if (wr_valid && (lane_rd || res_rd || res_wr) && wr_set === report_set)
          area_bench_pkg::fail($sformatf("%s: ingest write and engine access on set %0d in one cycle", where, wr_set));
      end
    end
  end

endmodule

// ONE RESIDUAL SLICE
// Every write has its read of the same word exactly 7 cycles earlier, and no
// cycle carries both.
module area_residual_check (
  input wire       clk,
  input wire       rst,
  input wire       res_rd,
  input wire       res_wr,
  input wire [7:0] res_addr
);

  string where;

  initial where = $sformatf("%m");

  localparam int DISTANCE = 7;

  logic [DISTANCE:1]      read_seen;
  logic [DISTANCE:1][7:0] read_addr;

  initial area_bench_pkg::requester_checks++;

  always @(posedge clk) begin
    logic reading;
    reading = 1'b0;
    if (rst !== 1'b0) begin
      read_seen <= '0;
    end else begin
      if (area_bench_pkg::settled) begin
        if ($isunknown({res_rd, res_wr}) || ((res_rd || res_wr) && $isunknown(res_addr)))
          area_bench_pkg::fail($sformatf("%s: request unknown: read %b, write %b, address %b", where,
                                         res_rd, res_wr, res_addr));
        else begin
          reading = res_rd;
          if (res_rd && res_wr)
            area_bench_pkg::fail($sformatf("%s: residual read and write in one cycle", where));
          if (res_wr) begin
            area_bench_pkg::residual_writes++;
            if (!(read_seen[DISTANCE] && read_addr[DISTANCE] == res_addr))
              area_bench_pkg::fail($sformatf("%s: write of word %0d without its read %0d cycles earlier", where,
                                             res_addr, DISTANCE));
          end
          for (int k = 1; k < DISTANCE; k++)
            if (read_seen[k] && read_addr[k] == res_addr && res_wr)
              area_bench_pkg::fail($sformatf("%s: word %0d written %0d cycles after its read", where, res_addr, k));
        end
      end
      read_seen <= {read_seen[DISTANCE-1:1], reading};
      read_addr <= {read_addr[DISTANCE-1:1], res_addr};
    end
  end

endmodule

// INTERMEDIATE MEMORY
// The lanes share its port in fixed slots, one request a cycle, and the
// working vector of csi_mgs uses it only while the lanes are stopped.
module area_inter_check (
  input wire       clk,
  input wire       rst,
  input wire [7:0] lane_req,
  input wire       work_req,
  input wire       work_we,
  input wire [3:0] work_addr
);

  string where;

  initial where = $sformatf("%m");

  initial area_bench_pkg::requester_checks++;

  always @(posedge clk) begin
    if (area_bench_pkg::settled && rst === 1'b0) begin
      if ($isunknown({lane_req, work_req}))
        area_bench_pkg::fail($sformatf("%s: requests unknown: lanes %b, working vector %b", where, lane_req, work_req));
      else if (work_req && $isunknown({work_we, work_addr}))
        area_bench_pkg::fail($sformatf("%s: working-vector access unknown: write %b, word %b", where,
                                       work_we, work_addr));
      else begin
        if ($countones(lane_req) > 1)
          area_bench_pkg::fail($sformatf("%s: lane requests %b in one cycle", where, lane_req));
        if (work_req && lane_req != '0) begin
          string access;
          access = work_we ? "write" : "read";
          area_bench_pkg::fail($sformatf("%s: working-vector %s of word %0d and lane requests %b in one cycle", where,
                                         access, work_addr, lane_req));
        end
      end
    end
  end

endmodule

bind fakeram_256x64 area_memory_check #(.ADDR_BITS(8), .RESIDUAL(1'b1)) u_area_memory_check (
  .clk  (clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);

bind fakeram7_128x64 area_memory_check #(.ADDR_BITS(7), .RESIDUAL(1'b0)) u_area_memory_check (
  .clk  (clk),
  .ce   (ce_in),
  .we   (we_in),
  .addr (addr_in)
);

bind csi_bank_pair area_bank_check u_area_bank_check (
  .clk        (clk),
  .rst        (rst),
  .wr_valid   (wr_valid),
  .wr_set     (wr_set),
  .report_set (report_set),
  .lane_rd    (lane_rd),
  .res_rd     (res_rd),
  .res_wr     (res_wr)
);

bind csi_residual area_residual_check u_area_residual_check (
  .clk      (clk),
  .rst      (rst),
  .res_rd   (res_rd),
  .res_wr   (res_wr),
  .res_addr (res_addr)
);

bind csi_inter area_inter_check u_area_inter_check (
  .clk       (clk),
  .rst       (rst),
  .lane_req  (8'(lane_req)),
  .work_req  (work_req),
  .work_we   (work_we),
  .work_addr (work_addr)
);

`default_nettype wire
