#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Writes a small RTL stand-in with the block's ports.")
parser.add_argument("path")
parser.add_argument("--tree-depth", type=int, default=2, help="registers of the reset tree after the synchronizer")
parser.add_argument("--gate-without-reset", action="store_true",
                    help="leave the reset out of the clock gate's enable")
parser.add_argument("--tlast-unreset", action="store_true", help="leave rpt_tlast out of the reset")
args = parser.parse_args()

gate_enable = "take | rpt_tvalid" if args.gate_without_reset else "take | rpt_tvalid | rst"
tlast_reset = "" if args.tlast_unreset else "\n      rpt_tlast <= 1'b0;"
text = f"""// Stand-in with the block's ports: reset tree, chain registers and a gated report register.
module kangaroo_csi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  instance_id,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [63:0] chain_in_data,
  input  logic        chain_in_valid,
  input  logic        chain_in_last,
  input  logic [3:0]  chain_in_tag,
  output logic [63:0] chain_out_data,
  output logic        chain_out_valid,
  output logic        chain_out_last,
  output logic [3:0]  chain_out_tag,
  output logic [31:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready
);

  logic [1:0] sync;
  logic [{args.tree_depth - 1}:0] tree;
  logic rst;

  always_ff @(posedge clk) begin
    sync <= {{sync[0], rst_n}};
    tree <= {{tree, !(test_mode ? rst_n : sync[1])}};
  end

  assign rst = tree[{args.tree_depth - 1}];

  logic [69:0] west;
  logic [69:0] east;

  always_ff @(posedge clk) begin
    west <= {{chain_in_valid, chain_in_last, chain_in_tag, chain_in_data}};
    east <= west;
  end

  assign {{chain_out_valid, chain_out_last, chain_out_tag, chain_out_data}} = east;

  logic take;
  logic gated_clk;

  assign take = west[69] && west[67:64] == {{2'b10, instance_id}};

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA({gate_enable}), .SE(scan_en), .GCLK(gated_clk));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rpt_tvalid <= 1'b0;{tlast_reset}
    end else if (take) begin
      rpt_tvalid <= 1'b1;
      rpt_tdata <= west[31:0];
      rpt_tlast <= west[68];
    end else if (rpt_tready) begin
      rpt_tvalid <= 1'b0;
    end
  end

  assign scan_out = '0;

endmodule
"""
open(args.path, "w").write(text)
