#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Writes a small clocked netlist, its SPEF and SDC.")
parser.add_argument("prefix", help="output path without extension")
parser.add_argument("--trunk", type=int, default=1, help="buffers between clk and the two branches")
parser.add_argument("--late-launch", type=int, default=0, help="extra buffers ahead of the chain_out register")
parser.add_argument("--late-register", type=int, default=0, help="extra buffers ahead of one inner register")
parser.add_argument("--clock-slew-limit", type=float, help="clock-path max transition in the SDC, ps")
parser.add_argument("--gates", type=int, default=0, help="clock gates in series ahead of one inner register")
args = parser.parse_args()

cells = []
wires = []


def buffers(name, source, count):
    net = source
    for index in range(count):
        output = f"{name}_{index}"
        wires.append(output)
        cells.append(f"  BUFx2_ASAP7_75t_L {name}_buf_{index} (.A({net}), .Y({output}));")
        net = output
    return net


def gates(name, source, count):
    net = source
    for index in range(count):
        output = f"{name}_{index}"
        wires.append(output)
        cells.append(f"  ICGx1_ASAP7_75t_R {name}_icg_{index} (.CLK({net}), .ENA(gate_enable), .SE(scan_en), "
                     f".GCLK({output}));")
        net = output
    return net


def flop(name, clock, data, output):
    wires.append(output)
    cells.append(f"  DFFHQNx1_ASAP7_75t_L {name} (.CLK({clock}), .D({data}), .QN({output}));")


# Two branches of the same depth, west with the chain_in register and east
# with the chain_out register, and two inner registers on each.
trunk = buffers("trunk", "clk", args.trunk)
west = buffers("west", trunk, 1)
east = buffers("east", trunk, 1)
flop("chain_west", west, "chain_in_valid", "west_q")
flop("inner_0", gates("gate", west, args.gates), "west_q", "inner_0_q")
flop("inner_1", buffers("late", west, args.late_register), "inner_0_q", "inner_1_q")
flop("inner_2", east, "inner_1_q", "inner_2_q")
flop("inner_3", east, "inner_2_q", "inner_3_q")
flop("chain_east", buffers("launch", east, args.late_launch), "inner_3_q", "east_q")
cells.append("  INVx1_ASAP7_75t_L out_inv (.A(east_q), .Y(chain_out_valid));")

# The gates' enables are ports, since OpenSTA passes no clock edge through a
# gate whose enable is tied.
enables = ["gate_enable", "scan_en"] if args.gates else []
with open(args.prefix + ".v", "w") as handle:
    handle.write(f"module kangaroo_csi ({', '.join(['clk', 'chain_in_valid', 'chain_out_valid'] + enables)});\n")
    handle.write("  input clk;\n  input chain_in_valid;\n  output chain_out_valid;\n")
    for enable in enables:
        handle.write(f"  input {enable};\n")
    for wire in wires:
        handle.write(f"  wire {wire};\n")
    handle.write("\n".join(cells) + "\nendmodule\n")

# One annotated net, the clock input. Every other net has no parasitics, so
# the delays are the cells' alone.
with open(args.prefix + ".spef", "w") as handle:
    handle.write('*SPEF "IEEE 1481-1998"\n*DESIGN "kangaroo_csi"\n*DATE "-"\n*VENDOR "-"\n*PROGRAM "-"\n'
                 '*VERSION "-"\n*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                 '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n'
                 '*D_NET clk 0.5\n*CONN\n*P clk I\n*I trunk_buf_0:A I\n*CAP\n1 clk 0.5\n*END\n')

with open(args.prefix + ".sdc", "w") as handle:
    handle.write("create_clock -name clk -period 1000 [get_ports clk]\n")
    handle.write("set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]\n")
    handle.write("set_load 4 [all_outputs]\n")
    if args.clock_slew_limit is not None:
        handle.write(f"set_max_transition {args.clock_slew_limit} -clock_path [get_clocks clk]\n")
