#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Writes a small gate-level stand-in with the block's ports.")
parser.add_argument("path")
parser.add_argument("--gate-without-reset", action="store_true",
                    help="leave the reset out of the clock gate's enable")
args = parser.parse_args()

# Synchronizer and tree of SDFH flops, chain registers, and rpt_tvalid and
# rpt_tlast behind a clock gate, with synchronous reset in their D logic.
# SDFH has only QN, so every stage inverts.
cells = [
    "SDFHx1_ASAP7_75t_R sync_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(sync_0_qn));",
    "SDFHx1_ASAP7_75t_R sync_1 (.CLK(clk), .D(sync_0_qn), .SE(scan_en), .SI(sync_0_qn), .QN(rst_n_sync));",
    "SDFHx1_ASAP7_75t_R tree_0 (.CLK(clk), .D(rst_n_sync), .SE(scan_en), .SI(rst_n_sync), .QN(tree_0_qn));",
    "SDFHx1_ASAP7_75t_L tree_1 (.CLK(clk), .D(tree_0_qn), .SE(scan_en), .SI(tree_0_qn), .QN(rst_b));",
    "INVx1_ASAP7_75t_R rst_inv (.A(rst_b), .Y(rst));",
    "SDFHx1_ASAP7_75t_SL west_valid (.CLK(clk), .D(chain_in_valid), .SE(scan_en), .SI(rst_b), .QN(west_valid_qn));",
    "SDFHx1_ASAP7_75t_SL east_valid (.CLK(clk), .D(west_valid_qn), .SE(scan_en), .SI(west_valid_qn), .QN(chain_out_valid));",
    "INVx1_ASAP7_75t_R take_inv (.A(west_valid_qn), .Y(take));",
    "AND2x2_ASAP7_75t_R valid_next (.A(rst_b), .B(take), .Y(valid_d));",
    "AND2x2_ASAP7_75t_R last_next (.A(rst_b), .B(chain_in_last), .Y(last_d));",
    "SDFHx1_ASAP7_75t_R valid_reg (.CLK(gated_clk), .D(valid_d), .SE(scan_en), .SI(chain_out_valid), .QN(valid_qn));",
    "SDFHx1_ASAP7_75t_R last_reg (.CLK(gated_clk), .D(last_d), .SE(scan_en), .SI(valid_qn), .QN(last_qn));",
    "INVx1_ASAP7_75t_R valid_inv (.A(valid_qn), .Y(rpt_tvalid));",
    "INVx1_ASAP7_75t_R last_inv (.A(last_qn), .Y(rpt_tlast));",
    "ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clk));",
]
if args.gate_without_reset:
    cells.append("BUFx2_ASAP7_75t_R enable_buf (.A(rpt_tvalid), .Y(gate_enable));")
else:
    cells.append("OR2x2_ASAP7_75t_R enable_or (.A(rpt_tvalid), .B(rst), .Y(gate_enable));")
wires = ["sync_0_qn", "rst_n_sync", "tree_0_qn", "rst_b", "rst", "west_valid_qn", "take", "valid_d",
         "last_d", "valid_qn", "last_qn", "gated_clk", "gate_enable"]

with open(args.path, "w") as handle:
    handle.write("module kangaroo_csi (clk, rst_n, instance_id, test_mode, scan_en, scan_in, scan_out,\n"
                 "  chain_in_data, chain_in_valid, chain_in_last, chain_in_tag, chain_out_data, chain_out_valid,\n"
                 "  chain_out_last, chain_out_tag, rpt_tdata, rpt_tvalid, rpt_tlast, rpt_tready);\n")
    for declaration in ["input clk", "input rst_n", "input [1:0] instance_id", "input test_mode", "input scan_en",
                        "input [7:0] scan_in", "output [7:0] scan_out", "input [63:0] chain_in_data",
                        "input chain_in_valid", "input chain_in_last", "input [3:0] chain_in_tag",
                        "output [63:0] chain_out_data", "output chain_out_valid", "output chain_out_last",
                        "output [3:0] chain_out_tag", "output [31:0] rpt_tdata", "output rpt_tvalid",
                        "output rpt_tlast", "input rpt_tready"]:
        handle.write(f"  {declaration};\n")
    for wire in wires:
        handle.write(f"  wire {wire};\n")
    for cell in cells:
        handle.write(f"  {cell}\n")
    handle.write("endmodule\n")
