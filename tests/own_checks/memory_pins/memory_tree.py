#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Writes a small clocked netlist with memories, its SPEF and SDC.")
parser.add_argument("prefix", help="output path without extension")
parser.add_argument("--memories", type=int, default=10, help="fakeram7_128x64 instances")
parser.add_argument("--late-memories", type=int, default=0, help="extra buffers ahead of the memory clock pins")
parser.add_argument("--unread-memories", action="store_true", help="leave every memory output unconnected")
args = parser.parse_args()

cells = []
wires = []
buses = []


def buffers(name, source, count, cell="BUFx2_ASAP7_75t_L"):
    net = source
    for index in range(count):
        output = f"{name}_{index}"
        wires.append(output)
        cells.append(f"  {cell} {name}_buf_{index} (.A({net}), .Y({output}));")
        net = output
    return net


def flop(name, clock, data, output):
    wires.append(output)
    cells.append(f"  DFFHQNx1_ASAP7_75t_L {name} (.CLK({clock}), .D({data}), .QN({output}));")


# REGISTERS
# A chain register on each of two equal branches, with an inner register
# beside it.
trunk = buffers("trunk", "clk", 1)
west = buffers("west", trunk, 1)
east = buffers("east", trunk, 1)
flop("chain_west", west, "chain_in_valid", "west_q")
flop("inner_west", west, "west_q", "inner_west_q")
flop("inner_east", east, "inner_west_q", "inner_east_q")
flop("chain_east", east, "inner_east_q", "east_q")
cells.append("  INVx1_ASAP7_75t_L out_inv (.A(east_q), .Y(chain_out_valid));")

# MEMORIES
# Each memory has a leaf buffer of its own off the trunk, takes its chip
# enable from the west inner register, and returns bit 0 of its read data to
# a register of its own on the east branch.
for index in range(args.memories):
    late = buffers(f"ram_{index}_late", trunk, args.late_memories)
    memory_clock = buffers(f"ram_{index}_clock", late, 1, "BUFx6f_ASAP7_75t_L")
    ports = [f".clk({memory_clock})", ".ce_in(inner_west_q)"]
    if not args.unread_memories:
        buses.append(f"ram_{index}_read")
        ports.append(f".rd_out(ram_{index}_read)")
        flop(f"capture_{index}", east, f"ram_{index}_read[0]", f"capture_{index}_q")
    cells.append(f"  fakeram7_128x64 ram_{index} ({', '.join(ports)});")

with open(args.prefix + ".v", "w") as handle:
    handle.write("module kangaroo_csi (clk, chain_in_valid, chain_out_valid);\n")
    handle.write("  input clk;\n  input chain_in_valid;\n  output chain_out_valid;\n")
    for wire in wires:
        handle.write(f"  wire {wire};\n")
    for bus in buses:
        handle.write(f"  wire [63:0] {bus};\n")
    handle.write("\n".join(cells) + "\nendmodule\n")

# Only the clock input is annotated, so every delay is the cells' own.
with open(args.prefix + ".spef", "w") as handle:
    handle.write('*SPEF "IEEE 1481-1998"\n*DESIGN "kangaroo_csi"\n*DATE "-"\n*VENDOR "-"\n*PROGRAM "-"\n'
                 '*VERSION "-"\n*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
                 '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n'
                 '*D_NET clk 0.5\n*CONN\n*P clk I\n*I trunk_buf_0:A I\n*CAP\n1 clk 0.5\n*END\n')

with open(args.prefix + ".sdc", "w") as handle:
    handle.write("create_clock -name clk -period 1000 [get_ports clk]\n")
    handle.write("set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]\n")
    handle.write("set_input_delay 0 -clock clk [get_ports chain_in_valid]\n")
    handle.write("set_output_delay 0 -clock clk [get_ports chain_out_valid]\n")
    handle.write("set_load 4 [all_outputs]\n")
