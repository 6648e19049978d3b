#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Writes a small stitched netlist with the block's ports.")
parser.add_argument("path")
parser.add_argument("--lengths", default="5,6,5,5,7,5,5,5", help="flops of each of the eight chains")
parser.add_argument("--se-low", type=int, metavar="CHAIN", help="tie one flop's SE of this chain low")
parser.add_argument("--gate-closed", action="store_true", help="tie the clock gate's SE low")
parser.add_argument("--cross-outputs", action="store_true", help="swap the ends of chains 6 and 7")
args = parser.parse_args()

lengths = [int(length) for length in args.lengths.split(",")]
flavours = ["R", "L", "SL"]
cells = []
wires = ["gated_clk"]

# Chain 2 sits behind a clock gate that is closed in the bench, so only its
# test enable lets it shift.
gate_se = "1'b0" if args.gate_closed else "scan_en"
cells.append(f"  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(chain_in_valid), .SE({gate_se}), .GCLK(gated_clk));")

for chain, length in enumerate(lengths):
    clock = "gated_clk" if chain == 2 else "clk"
    net = f"scan_in[{chain}]"
    for position in range(length):
        name = f"chain{chain}_flop{position}"
        output = f"{name}_qn"
        wires.append(output)
        enable = "1'b0" if args.se_low == chain and position == 1 else "scan_en"
        master = f"SDFHx1_ASAP7_75t_{flavours[(chain + position) % 3]}"
        cells.append(f"  {master} {name} (.CLK({clock}), .D(chain_in_data[{chain * 8 + position % 8}]), "
                     f".SE({enable}), .SI({net}), .QN({output}));")
        net = output
        # A hold buffer on chain 1 and an inverter on chain 3, as repair may leave.
        if position == 2 and chain in (1, 3):
            cell = "HB1xp67_ASAP7_75t_R" if chain == 1 else "INVx1_ASAP7_75t_R"
            wires.append(f"{name}_hop")
            cells.append(f"  {cell} {name}_hop_cell (.A({net}), .Y({name}_hop));")
            net = f"{name}_hop"
    end = chain
    if args.cross_outputs and chain in (6, 7):
        end = 13 - chain
    cells.append(f"  BUFx2_ASAP7_75t_R out{chain} (.A({net}), .Y(scan_out[{end}]));")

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
    handle.write("\n".join(cells) + "\nendmodule\n")
