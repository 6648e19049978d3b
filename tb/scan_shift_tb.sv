// Shifts a pseudo-random pattern through every scan chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 64;    // bits compared on each chain
  localparam real PERIOD = 10.0; // shift clock, 100 MHz

  // DUT
  logic        clk;
  logic        rst_n = 1'b1;
  logic [1:0]  instance_id = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] chain_in_data = '0;
  logic        chain_in_valid = 1'b0;
  logic        chain_in_last = 1'b0;
  logic [3:0]  chain_in_tag = '0;
  logic [63:0] chain_out_data;
  logic        chain_out_valid;
  logic        chain_out_last;
  logic [3:0]  chain_out_tag;
  logic [31:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic        rpt_tready = 1'b0;

  kangaroo_csi dut (.*);

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // CHAIN DESCRIPTION
  // Lengths and polarities come from the netlist, one plusarg pair a chain.
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) begin
        $display("CHECK scan_shift FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("chain_invert%0d=%%d", chain), value)) begin
        $display("CHECK scan_shift FAIL no polarity for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      if (length[chain] < 1) begin
        $display("CHECK scan_shift FAIL chain %0d has length %0d", chain, length[chain]);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERN
  // One 32-bit Galois LFSR a chain, each from its own seed, so that a chain
  // one flop short or long fails the comparison.
  function automatic logic [31:0] step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
  endfunction

  logic [31:0] state [CHAINS];
  bit          pattern [CHAINS][$];

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge. A bit driven before rising edge k
  // is in the last flop after edge k + length - 1.
  int matched [CHAINS];
  int missed [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      matched[chain] = 0;
      missed[chain] = 0;
      pattern[chain].push_back(state[chain][0]);
      scan_in[chain] = state[chain][0];
    end

    for (int edge_count = 0; edge_count < longest + WINDOW - 1; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_count - length[chain] + 1;
        if (index >= 0 && index < WINDOW) begin
          if (scan_out[chain] === (pattern[chain][index] ^ invert[chain]))
            matched[chain]++;
          else
            missed[chain]++;
        end
        state[chain] = step(state[chain]);
        pattern[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    begin
      int failed;
      string figures;
      failed = 0;
      figures = "";
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (matched[chain] != WINDOW) begin
          failed++;
          $display("chain %0d (length %0d) does not shift: %0d of %0d bits wrong",
                   chain, length[chain], missed[chain], WINDOW);
        end
        figures = {figures, $sformatf("%s%0d", chain != 0 ? "," : "", length[chain])};
      end
      $display("CHECK scan_shift %s chains=%0d failed=%0d lengths=%s bits=%0d",
               failed != 0 ? "FAIL" : "PASS", CHAINS, failed, figures, WINDOW);
      if (failed != 0)
        $fatal(1);
      $finish;
    end
  end

endmodule
