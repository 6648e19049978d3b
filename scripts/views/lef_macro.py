import re


class LefError(Exception):
    pass


def nm(text):
    return round(float(text) * 1000)


def read_macro(path):
    """The one MACRO of an abstract: size in nm, pins with their shapes, the
    obstruction shapes, and the line span of the OBS block."""
    macro = {"name": None, "size": None, "pins": {}, "obs": [], "obs_lines": None}
    pin = None
    layer = None
    block = None
    obs_start = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.rstrip(";").split()
        keyword = fields[0]
        where = f"{path}:{number}"
        if block is None:
            if keyword == "MACRO":
                if macro["name"]:
                    raise LefError(f"{where}: a second MACRO")
                macro["name"] = fields[1]
                block = "macro"
            continue
        if block == "macro":
            if keyword == "SIZE" and len(fields) == 4 and fields[2] == "BY":
                macro["size"] = (nm(fields[1]), nm(fields[3]))
            elif keyword == "PIN":
                pin = {"name": fields[1], "use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][fields[1]] = pin
                block = "pin"
            elif keyword == "OBS":
                block = "obs"
                obs_start = number
                layer = None
            elif keyword == "END" and fields[1:] == [macro["name"]]:
                block = "done"
            elif keyword not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                raise LefError(f"{where}: unexpected in MACRO: {line}")
        elif block == "pin":
            if keyword == "USE":
                pin["use"] = fields[1]
            elif keyword == "DIRECTION":
                pin["direction"] = fields[1]
            elif keyword == "PORT":
                block = "port"
                layer = None
            elif keyword == "END" and fields[1:] == [pin["name"]]:
                block = "macro"
            elif keyword not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                raise LefError(f"{where}: unexpected in PIN {pin['name']}: {line}")
        elif block in ("port", "obs"):
            shapes = pin["shapes"] if block == "port" else macro["obs"]
            if keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                if layer is None or len(fields) != 5:
                    raise LefError(f"{where}: RECT without a layer or with other than four numbers")
                x1, y1, x2, y2 = (nm(value) for value in fields[1:])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "END" and len(fields) == 1:
                if block == "obs":
                    macro["obs_lines"] = (obs_start, number)
                    block = "macro"
                else:
                    block = "pin"
            else:
                raise LefError(f"{where}: unexpected shape statement: {line}")
        elif block == "done":
            if keyword != "END" or fields[1:] != ["LIBRARY"]:
                raise LefError(f"{where}: unexpected after the MACRO: {line}")
    if block != "done" or not macro["size"]:
        raise LefError(f"{path}: no complete MACRO with a SIZE")
    return macro


def edges_touched(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    edges = []
    if x1 == 0:
        edges.append("west")
    if x2 == width:
        edges.append("east")
    if y1 == 0:
        edges.append("south")
    if y2 == height:
        edges.append("north")
    return edges


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None
