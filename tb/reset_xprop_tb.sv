// Four-state check that the control outputs are known after a minimum-length reset.
`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam int UNKNOWN_CYCLES = 2;  // every input X, clock running
  localparam int RESET_CYCLES = 8;    // the specification's minimum reset length
  localparam int CHECKED_CYCLES = 40; // after rst_n rises
  localparam int CHAIN_DELAY = 2;

  // DUT
  // Every input starts at X and every register of the DUT starts at X.
  logic        clk;
  logic        rst_n;
  logic [1:0]  instance_id;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [63:0] chain_in_data;
  logic        chain_in_valid;
  logic        chain_in_last;
  logic [3:0]  chain_in_tag;
  logic [63:0] chain_out_data;
  logic        chain_out_valid;
  logic        chain_out_last;
  logic [3:0]  chain_out_tag;
  logic [31:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic        rpt_tready;

  kangaroo_csi dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // STIMULUS AND CHECKS
  // Outputs are sampled on the falling edge. chain_out_valid is checked from
  // CHAIN_DELAY cycles after the inputs are known, rpt_tvalid and rpt_tlast
  // from the cycle in which rst_n rises.
  int cycle;
  int unknown;
  string first_unknown;

  task automatic sample(bit report_checked);
    if ($isunknown(chain_out_valid)) begin
      unknown++;
      if (first_unknown == "")
        first_unknown = $sformatf("chain_out_valid=%b in cycle %0d", chain_out_valid, cycle);
    end
    if (report_checked && $isunknown({rpt_tvalid, rpt_tlast})) begin
      unknown++;
      if (first_unknown == "")
        first_unknown = $sformatf("rpt_tvalid=%b rpt_tlast=%b in cycle %0d", rpt_tvalid, rpt_tlast, cycle);
    end
  endtask

  initial begin
    unknown = 0;
    first_unknown = "";

    repeat (UNKNOWN_CYCLES) @(negedge clk);

    // Reset with the chain idle.
    rst_n = 1'b0;
    instance_id = 2'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    chain_in_data = '0;
    chain_in_valid = 1'b0;
    chain_in_last = 1'b0;
    chain_in_tag = '0;
    rpt_tready = 1'b1;

    for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle + 1 >= CHAIN_DELAY)
        sample(1'b0);
    end

    rst_n = 1'b1;
    for (cycle = RESET_CYCLES; cycle < RESET_CYCLES + CHECKED_CYCLES; cycle++) begin
      sample(1'b1);
      @(negedge clk);
    end

    $display("CHECK reset_xprop %s reset_cycles=%0d checked_cycles=%0d unknown=%0d%s",
             unknown != 0 ? "FAIL" : "PASS", RESET_CYCLES, CHECKED_CYCLES, unknown,
             unknown != 0 ? {" first: ", first_unknown} : "");
    if (unknown != 0)
      $fatal(1);
    $finish;
  end

endmodule
