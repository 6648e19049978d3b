#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


class PictureError(Exception):
    pass


# LEF MACROS

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        definitions = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = words[0] != "END"
                elif definitions:
                    continue
                elif words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise PictureError(f"LEF macro {name} has no SIZE")
    return masters


def is_repeater(master):
    signals = [pin for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    inputs = [pin for pin in signals if pin["direction"] == "INPUT"]
    outputs = [pin for pin in signals if pin["direction"] == "OUTPUT"]
    return master["class"].startswith("CORE") and len(inputs) == 1 and len(outputs) == 1


# DEF GEOMETRY

def transform_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


# Points of one ROUTED or NEW wire, up to its via or patch
def wire_points(words):
    layer = words[0]
    points = []
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            x = int(words[index + 1]) if words[index + 1] != "*" else points[-1][0]
            y = int(words[index + 2]) if words[index + 2] != "*" else points[-1][1]
            points.append((x, y))
            index = words.index(")", index) + 1
        elif word in ("TAPER", "NEW") or word.isdigit():
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif word == "+":
            index += 1
        else:
            break
    return layer, points


def read_def(path, masters):
    design = {
        "name": "", "units": 1000, "die": None, "macros": [], "cells": {}, "logic": [],
        "pins": [], "pin_nets": {}, "special": {}, "nets": {}, "net_offsets": {},
    }
    section = None
    statement = []
    special_net = None
    net = None
    listing = False
    offset = 0
    with open(path, "rb") as handle:
        for number, raw in enumerate(handle, 1):
            start = offset
            offset += len(raw)
            line = raw.decode().strip()
            if not line or line.startswith("#"):
                continue

            if section is None:
                words = line.split()
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = values[0::2], values[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue

            if line == f"END {section}":
                section = None
                continue

            if section in ("COMPONENTS", "PINS") and not statement and not line.startswith("- "):
                raise PictureError(f"{path}:{number}: line not understood in {section}")

            if section == "COMPONENTS":
                statement += line.split()
                if statement[-1] != ";":
                    continue
                read_component(statement, masters, design, number)
                statement = []

            elif section == "PINS":
                statement += line.split()
                if statement[-1] != ";":
                    continue
                read_pin(statement, design)
                statement = []

            elif section == "SPECIALNETS":
                words = line.split()
                if words[0] not in ("-", "+", "NEW", ";"):
                    raise PictureError(f"{path}:{number}: line not understood in SPECIALNETS")
                if words[0] == "-":
                    special_net = design["special"].setdefault(words[1], {"use": "", "wires": []})
                if "USE" in words:
                    special_net["use"] = words[words.index("USE") + 1]
                for keyword in ("ROUTED", "NEW"):
                    if keyword in words:
                        position = words.index(keyword)
                        width = int(words[position + 2]) if words[position + 2].isdigit() else 0
                        layer, points = wire_points(words[position + 1:])
                        if len(points) == 2 and width > 0:
                            special_net["wires"].append((layer, width, points))

            elif section == "NETS":
                if line.startswith("- "):
                    net = line.split()[1]
                    design["net_offsets"][net] = start
                    design["nets"][net] = CONNECTION.findall(line.split(" + ")[0])
                    listing = " + " not in line
                elif line.startswith("("):
                    if not listing or net is None:
                        raise PictureError(f"{path}:{number}: connection outside a net")
                    design["nets"][net] += CONNECTION.findall(line.split(" + ")[0])
                    listing = " + " not in line
                elif line.startswith(("+", "NEW", ";")):
                    listing = False
                else:
                    raise PictureError(f"{path}:{number}: line not understood in NETS")
                if line.endswith(";"):
                    net = None

    if design["die"] is None:
        raise PictureError(f"{path} has no DIEAREA")
    return design


def read_component(words, masters, design, number):
    name, master_name = words[1], words[2]
    master = masters.get(master_name)
    if master is None:
        raise PictureError(f"line {number}: component {name} uses {master_name}, which no LEF defines")
    status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
    if status is None:
        return
    position = words.index(status)
    x, y = int(words[position + 2]), int(words[position + 3])
    orient = words[position + 5]
    width, height = (round(size * design["units"]) for size in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x, y, x + width, y + height)
    if master["class"].startswith("BLOCK"):
        design["macros"].append((name, master_name, box))
    elif not master["class"].startswith(PHYSICAL_CLASSES):
        design["cells"][name] = (master_name, box)
        design["logic"].append(box)


def read_pin(words, design):
    if "NET" in words:
        design["pin_nets"][words[1]] = words[words.index("NET") + 1]
    if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
        return
    rectangle = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER" and rectangle is None:
            corners = [int(value) for value in words[index + 2:index + 9] if value.lstrip("-").isdigit()]
            rectangle = ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
        elif word in ("PLACED", "FIXED", "COVER") and rectangle is not None:
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            dx, dy = transform_point(*rectangle, orient)
            design["pins"].append((words[1], x + dx, y + dy))
            rectangle = None
        index += 1


# CLOCK TRUNK
# The trunk is the balanced binary tree of repeaters below the clock port: a
# root buffer, then levels in which every net drives exactly two repeaters.
# The first level that breaks the pattern ends it, and its drivers are taps.

def trace_trunk(design, masters, port):
    drivers = {}
    loads = {}
    clock_net = None
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin == port:
                    clock_net = net
                else:
                    loads.setdefault(net, []).append(None)
                continue
            cell = design["cells"].get(instance)
            if cell is None:
                loads.setdefault(net, []).append(None)
                continue
            direction = masters[cell[0]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[instance] = net
            elif direction == "INPUT":
                loads.setdefault(net, []).append(instance)
    if clock_net is None:
        raise PictureError(f"no net connects the clock port {port}")
    if design["pin_nets"].get(port) != clock_net:
        raise PictureError(f"clock port {port} names net {design['pin_nets'].get(port)} in PINS, "
                           f"but net {clock_net} connects it in NETS")

    def repeaters(net):
        cells = loads.get(net, [])
        if all(cell is not None and is_repeater(masters[design["cells"][cell][0]]) for cell in cells):
            return cells
        return []

    root = repeaters(clock_net)
    if len(root) != 1 or len(design["nets"][clock_net]) != 2:
        raise PictureError(f"clock port {port} does not drive a single root buffer (net {clock_net})")
    levels = [root]
    while True:
        following = [repeaters(drivers[cell]) for cell in levels[-1]]
        if not all(len(cells) == 2 for cells in following):
            break
        levels.append([cell for cells in following for cell in cells])
    if len(levels) < 3:
        raise PictureError(f"no clock trunk below {root[0]}: want a root, a branch level and taps")
    nets = [clock_net] + [drivers[cell] for level in levels for cell in level]
    return levels, nets


def read_routes(path, offsets, nets):
    routes = []
    with open(path, "rb") as handle:
        for net in nets:
            handle.seek(offsets[net])
            for raw in handle:
                words = raw.decode().split()
                for keyword in ("ROUTED", "NEW"):
                    if keyword in words:
                        layer, points = wire_points(words[words.index(keyword) + 1:])
                        routes += [(net, layer, points[index], points[index + 1]) for index in range(len(points) - 1)]
                if words and words[-1] == ";":
                    break
    return routes


# PLACEMENT DENSITY

def density_levels(design, bin_size, thresholds):
    left, bottom, right, top = design["die"]
    columns = -(-(right - left) // bin_size)
    rows = -(-(top - bottom) // bin_size)
    area = [[0.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in design["logic"]:
        for row in range((y0 - bottom) // bin_size, min(rows, (y1 - 1 - bottom) // bin_size + 1)):
            low = bottom + row * bin_size
            height = min(y1, low + bin_size) - max(y0, low)
            for column in range((x0 - left) // bin_size, min(columns, (x1 - 1 - left) // bin_size + 1)):
                west = left + column * bin_size
                area[row][column] += height * (min(x1, west + bin_size) - max(x0, west))
    regions = [db.Region() for _ in thresholds]
    for row in range(rows):
        for column in range(columns):
            density = area[row][column] / (bin_size * bin_size)
            level = sum(1 for threshold in thresholds if density >= threshold) - 1
            if level >= 0:
                x = left + column * bin_size
                y = bottom + row * bin_size
                regions[level].insert(db.Box(x, y, min(right, x + bin_size), min(top, y + bin_size)))
    for region in regions:
        region.merge()
    return regions


# DRAWING

# Generate scopes give the label lines (g_antenna[0] reads "ant 0"). Words
# longer than five letters are cut to three, so that a label fits the width
# of a memory at README size.
def macro_label(name):
    parts = name.replace("\\", "").split(".")
    indexed = [re.fullmatch(r"g_([a-z]+)\[(\d+)\]", part) for part in parts]
    lines = [f"{match[1] if len(match[1]) <= 5 else match[1][:3]} {match[2]}" for match in indexed if match]
    if not lines:
        lines = [parts[-2].removeprefix("u_") if len(parts) > 1 else parts[-1]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--strap-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file, masters)
    units = design["units"]
    left, bottom, right, top = design["die"]

    if not design["macros"]:
        raise PictureError(f"{arguments.def_file} places no macros")

    straps = {}
    for net, special in sorted(design["special"].items()):
        if special["use"] not in ("POWER", "GROUND"):
            continue
        for layer in arguments.strap_layers:
            found = [wire for wire in special["wires"] if wire[0] == layer]
            if not found:
                raise PictureError(f"no {layer} straps on {net}")
            straps.setdefault(special["use"], []).extend(found)
    for use in ("POWER", "GROUND"):
        if use not in straps:
            raise PictureError(f"no {use.lower()} net with straps on {' '.join(arguments.strap_layers)}")

    levels, trunk_nets = trace_trunk(design, masters, arguments.clock_port)
    routes = read_routes(arguments.def_file, design["net_offsets"], trunk_nets)
    print(f"picture_layout: {len(design['macros'])} macros, {len(design['logic'])} placed cells, "
          f"{len(design['pins'])} pins, {len(straps['POWER'])} VDD and {len(straps['GROUND'])} VSS straps")
    print(f"picture_layout: clock trunk from {levels[0][0]}, {len(levels) - 2} branch levels, "
          f"{len(levels[-1])} taps, {len(routes)} wire segments on {len(trunk_nets)} nets")

    # LAYERS
    # Later entries are drawn over earlier ones.
    layout = db.Layout()
    layout.dbu = 1.0 / units
    cell = layout.create_cell(design["name"] or "layout")
    styles = [
        ("die", 0xf4f4f4, 0x505050, 1),
        ("density1", 0xe4e4e4, 0xe4e4e4, 0),
        ("density2", 0xd2d2d2, 0xd2d2d2, 0),
        ("density3", 0xbfbfbf, 0xbfbfbf, 0),
        ("density4", 0xacacac, 0xacacac, 0),
        ("macro", 0xf2d58c, 0x7a5a10, 1),
        ("vss", 0x3aa866, 0x3aa866, 0),
        ("vdd", 0x4f7fd9, 0x4f7fd9, 0),
        ("clock", 0xe0102f, 0xe0102f, 0),
        ("pin", 0x303030, 0x303030, 0),
        ("text", 0x000000, 0x000000, 0),
    ]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(styles)}
    shapes = {name: cell.shapes(layer) for name, layer in layers.items()}

    def micron(value):
        return round(value * units)

    shapes["die"].insert(db.Box(left, bottom, right, top))

    # PLACED CELLS
    for index, region in enumerate(density_levels(design, micron(2.0), [0.2, 0.4, 0.6, 0.8]), 1):
        shapes[f"density{index}"].insert(region)

    # MACROS
    for name, _, box in sorted(design["macros"]):
        shapes["macro"].insert(db.Box(*box))
        lines = macro_label(name)
        center_x = (box[0] + box[2]) // 2
        for line_index, line in enumerate(lines):
            offset = micron(2.4) * (len(lines) - 1) / 2 - line_index * micron(4.8)
            text = db.Text(line, db.Trans(center_x, (box[1] + box[3]) // 2 + round(offset)))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            shapes["text"].insert(text)

    # POWER STRAPS
    # Straps are drawn 0.3 um wide, not at their drawn width, so that the
    # mesh stays a set of thin lines over the cells and macros.
    half_strap = micron(0.15)
    for use, name in (("GROUND", "vss"), ("POWER", "vdd")):
        for _, _, ((x0, y0), (x1, y1)) in straps[use]:
            shapes[name].insert(db.Box(min(x0, x1) - half_strap, min(y0, y1) - half_strap,
                                       max(x0, x1) + half_strap, max(y0, y1) + half_strap))

    # CLOCK TRUNK
    # Trunk wires are widened to 1 um, the taps' own nets to 0.6 um, and
    # buffers to 3 um squares, well above their real size, to stay visible at
    # README width.
    tap_nets = set(trunk_nets[-len(levels[-1]):])
    for net, _, (x0, y0), (x1, y1) in routes:
        half_wire = micron(0.3 if net in tap_nets else 0.5)
        shapes["clock"].insert(db.Box(min(x0, x1) - half_wire, min(y0, y1) - half_wire,
                                      max(x0, x1) + half_wire, max(y0, y1) + half_wire))
    half_buffer = micron(1.5)
    for level in levels:
        for instance in level:
            x0, y0, x1, y1 = design["cells"][instance][1]
            shapes["clock"].insert(db.Box((x0 + x1) // 2 - half_buffer, (y0 + y1) // 2 - half_buffer,
                                          (x0 + x1) // 2 + half_buffer, (y0 + y1) // 2 + half_buffer))

    # PINS
    # Each pin is a short tick outside the die edge that it sits on.
    tick = micron(2.0)
    half_tick = micron(0.2)
    for _, x, y in sorted(design["pins"]):
        x, y = round(x), round(y)
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        box = {
            "west": db.Box(left - tick, y - half_tick, left, y + half_tick),
            "east": db.Box(right, y - half_tick, right + tick, y + half_tick),
            "south": db.Box(x - half_tick, bottom - tick, x + half_tick, bottom),
            "north": db.Box(x - half_tick, top, x + half_tick, top + tick),
        }[edge]
        shapes["pin"].insert(box)

    # LEGEND
    # The default font is a bitmap font of fixed size, about 7.5 pixels a
    # character, so the legend is laid out in pixels from the right edge.
    margin = micron(4.0)
    target = db.Box(left - margin, bottom - micron(13.0), right + margin, top + margin)
    pixel = target.width() / arguments.width
    legend_y = bottom - micron(8.0)
    caption = f"{design['name']}, {(right - left) / units:.2f} x {(top - bottom) / units:.2f} um"
    text = db.Text(caption, db.Trans(left, legend_y))
    text.valign = db.VAlign.VAlignCenter
    shapes["text"].insert(text)
    entries = [
        ("macro", "SRAM macro"),
        ("density3", "placed cells"),
        ("clock", "clock trunk"),
        ("vdd", "VDD " + "/".join(arguments.strap_layers)),
        ("vss", "VSS " + "/".join(arguments.strap_layers)),
        ("pin", "pins"),
    ]
    x = right - round(pixel * sum(30 + 7.5 * len(label) for _, label in entries))
    swatch = round(pixel * 10)
    for name, label in entries:
        shapes[name].insert(db.Box(x, legend_y - swatch // 2, x + swatch, legend_y + swatch // 2))
        text = db.Text(label, db.Trans(x + swatch + round(pixel * 5), legend_y))
        text.valign = db.VAlign.VAlignCenter
        shapes["text"].insert(text)
        x += round(pixel * (30 + 7.5 * len(label)))

    # IMAGE
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in (
        ("background-color", "#ffffff"),
        ("grid-visible", "false"),
        ("text-font", "0"),
        ("default-font-size", "0"),
        ("drawing-workers", "1"),
    ):
        view.set_config(key, value)
    view.clear_layers()
    for name, fill, frame, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0, target.to_dtype(layout.dbu), False)
    print(f"picture_layout: wrote {arguments.output} ({arguments.width} x {height})")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"picture_layout: FAIL {error}")
