#!/usr/bin/env python3
"""Feed of the standard-cell rails"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STRAP_SHAPES = {"STRIPE", "RING", "COREWIRE", "BLOCKWIRE", "PADRING", "BLOCKRING", "IOWIRE", None}
STACK_DEPTH = 12
BUCKET = 5000


class ParseError(Exception):
    pass


def say(level, text):
    print(f"check-rails: {level}: {text}", flush=True)


# Read the layer stack and the fixed vias of the technology LEF
def read_lef(path):
    layers = []
    vias = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    scale = None
    while index < len(lines):
        words = lines[index].split("#")[0].split()
        index += 1
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) >= 3:
            scale = int(words[2])
        elif words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            kind = None
            while index < len(lines):
                inner = lines[index].split("#")[0].split()
                index += 1
                if inner[:1] == ["TYPE"] and kind is None:
                    kind = inner[1].rstrip(";")
                if inner == ["END", name]:
                    break
            layers.append((name, kind))
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            rects = []
            layer = None
            while index < len(lines):
                inner = lines[index].split("#")[0].replace(";", " ").split()
                index += 1
                if inner[:1] == ["LAYER"]:
                    layer = inner[1]
                elif inner[:1] == ["RECT"]:
                    rects.append((layer, [float(value) for value in inner[1:5]]))
                elif inner == ["END", name]:
                    break
            vias[name] = rects
    if not layers:
        raise ParseError(f"{path} defines no layers")
    if scale is None:
        raise ParseError(f"{path} has no DATABASE MICRONS")
    return layers, vias


# Split a DEF into statements of one section
def statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        return None
    return [part.split() for part in match.group(1).split(";") if part.strip()]


# Rectangles of one via, relative to its origin
def via_from_def(words):
    name = words[1]
    layers = None
    cut = rows_cols = spacing = enclosure = None
    origin = (0, 0)
    offset = (0, 0, 0, 0)
    rects = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ParseError(f"via {name}: unexpected {word}")
        key = words[index + 1]
        if key == "VIARULE":
            index += 3
        elif key == "CUTSIZE":
            cut = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif key == "LAYERS":
            layers = words[index + 2:index + 5]
            index += 5
        elif key == "CUTSPACING":
            spacing = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif key == "ENCLOSURE":
            enclosure = [int(value) for value in words[index + 2:index + 6]]
            index += 6
        elif key == "ROWCOL":
            rows_cols = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif key == "ORIGIN":
            origin = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif key == "OFFSET":
            offset = tuple(int(value) for value in words[index + 2:index + 6])
            index += 6
        elif key == "RECT":
            layer = words[index + 2]
            position = index + 3
            if words[position] == "+" and words[position + 1] == "MASK":
                position += 3
            if words[position] != "(" or words[position + 3] != ")" or words[position + 4] != "(" \
                    or words[position + 7] != ")":
                raise ParseError(f"via {name}: unreadable RECT")
            box = [int(words[position + 1]), int(words[position + 2]), int(words[position + 5]), int(words[position + 6])]
            rects.append((layer, box))
            index = position + 8
        else:
            raise ParseError(f"via {name}: + {key} is not read by this check")
    if layers:
        if cut is None or spacing is None or enclosure is None:
            raise ParseError(f"via {name}: a generated via without its cut size, spacing or enclosure")
        rows, cols = rows_cols or (1, 1)
        width = cols * cut[0] + (cols - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        x0, y0 = origin[0] - width // 2, origin[1] - height // 2
        core = [x0, y0, x0 + width, y0 + height]
        bottom = [core[0] - enclosure[0] + offset[0], core[1] - enclosure[1] + offset[1],
                  core[2] + enclosure[0] + offset[0], core[3] + enclosure[1] + offset[1]]
        top = [core[0] - enclosure[2] + offset[2], core[1] - enclosure[3] + offset[3],
               core[2] + enclosure[2] + offset[2], core[3] + enclosure[3] + offset[3]]
        rects = [(layers[0], bottom), (layers[1], core), (layers[2], top)]
    if not rects:
        raise ParseError(f"via {name}: no geometry")
    return name, rects


def orient(box, orientation):
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "W": (-y1, x0, -y0, x1), "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FW": (y0, x0, y1, x1), "FE": (-y1, -x1, -y0, -x0),
    }
    return list(turned[orientation])


# Shapes of one special net
def read_net(words, via_defs, order):
    name = words[1]
    wires = []
    vias = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        index = close + 1
    while index < len(words):
        if words[index] != "+" and words[index] != "NEW":
            raise ParseError(f"net {name}: unexpected {words[index]}")
        if words[index] == "+":
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                index += 2
            elif key == "SHIELD":
                index += 3
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE", "ESTCAP", "FIXEDBUMP"):
                index += 3
                continue
            elif key == "RECT":
                layer = words[index + 2]
                box = [int(words[index + 4]), int(words[index + 5]), int(words[index + 8]), int(words[index + 9])]
                wires.append((layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]),
                              max(box[1], box[3]), None))
                index += 11
                continue
            else:
                raise ParseError(f"net {name}: + {key} is not read by this check")
        else:
            index += 1

        # Read one path: layer, width, options, then points and vias
        layer = words[index]
        width = int(words[index + 1])
        index += 2
        shape = None
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        last = None
        while index < len(words) and words[index] not in ("+", "NEW"):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise ParseError(f"net {name}: unreadable point {' '.join(values)}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else 0
                point = (x, y, extension)
                if last is not None and width > 0:
                    half = width // 2
                    if last[1] == y:
                        wires.append((layer, min(last[0], x) - (last[2] if last[0] < x else extension),
                                      y - half, max(last[0], x) + (extension if last[0] < x else last[2]),
                                      y + half, shape))
                    elif last[0] == x:
                        wires.append((layer, x - half, min(last[1], y) - (last[2] if last[1] < y else extension),
                                      x + half, max(last[1], y) + (extension if last[1] < y else last[2]), shape))
                    else:
                        raise ParseError(f"net {name}: diagonal wire on {layer}")
                last = point
                index = close + 1
            else:
                via = words[index]
                if via not in via_defs:
                    raise ParseError(f"net {name}: via {via} is defined neither in the DEF nor in the LEF")
                if last is None:
                    raise ParseError(f"net {name}: via {via} without a point")
                index += 1
                turn = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    turn = words[index]
                    index += 1
                steps = [(0, 0)]
                if index < len(words) and words[index] == "DO":
                    count_x, count_y = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    steps = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                for step_x, step_y in steps:
                    placed = {}
                    for via_layer, box in via_defs[via]:
                        turned = orient(box, turn)
                        placed.setdefault(via_layer, []).append(
                            [turned[0] + last[0] + step_x, turned[1] + last[1] + step_y,
                             turned[2] + last[0] + step_x, turned[3] + last[1] + step_y])
                    metals = sorted((layer_name for layer_name in placed if order.get(layer_name, (None,))[0] == "ROUTING"),
                                    key=lambda layer_name: order[layer_name][1])
                    if len(metals) != 2:
                        raise ParseError(f"net {name}: via {via} does not join two routing layers")
                    vias.append({"name": via, "bottom": metals[0], "top": metals[1],
                                 "rects": {key: bounding(value) for key, value in placed.items()},
                                 "cuts": [box for key, boxes in placed.items() if order.get(key, (None,))[0] == "CUT"
                                          for box in boxes]})
    return wires, vias


def bounding(boxes):
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Spatial index of boxes on each layer
class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, layer, box, item):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.cells[(layer, bx, by)].append((box, item))

    def find(self, layer, box):
        found = {}
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                for other, item in self.cells.get((layer, bx, by), ()):
                    if overlaps(box, other):
                        found[id(item)] = item
        return list(found.values())


# Merge the followpin wires of one layer into rail pieces
def rail_pieces(wires, layer, net):
    bands = defaultdict(list)
    for wire_layer, x0, y0, x1, y1, shape in wires:
        if wire_layer == layer and shape == "FOLLOWPIN":
            if y1 - y0 > x1 - x0:
                raise ParseError(f"net {net}: a vertical followpin on {layer}, which this check does not read")
            bands[(y0, y1)].append((x0, x1))
    pieces = []
    for (y0, y1), spans in bands.items():
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:]:
            if x0 <= end:
                end = max(end, x1)
            else:
                pieces.append({"layer": layer, "box": [start, y0, end, y1]})
                start, end = x0, x1
        pieces.append({"layer": layer, "box": [start, y0, end, y1]})
    return pieces


def find_root(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


# Judge the rails of one net
def judge_net(net, wires, vias, order, scale):
    rail_layers = sorted({wire[0] for wire in wires if wire[5] == "FOLLOWPIN"}, key=lambda layer: order[layer][1])
    if not rail_layers:
        raise ParseError(f"net {net} has no followpin rails")
    base = rail_layers[0]
    pieces = []
    for layer in rail_layers:
        pieces.extend(rail_pieces(wires, layer, net))
    rail_grid = Grid()
    for number, piece in enumerate(pieces):
        piece["id"] = number
        rail_grid.add(piece["layer"], piece["box"], piece)

    # Join the rail layers through their own vias
    parent = list(range(len(pieces)))
    feeds = []
    for via in vias:
        if via["bottom"] in rail_layers and via["top"] in rail_layers:
            cut = bounding(via["cuts"])
            below = rail_grid.find(via["bottom"], cut)
            above = rail_grid.find(via["top"], cut)
            for lower in below:
                for upper in above:
                    parent[find_root(parent, lower["id"])] = find_root(parent, upper["id"])
        elif via["bottom"] in rail_layers:
            feeds.append(via)

    # Index what lies above the rails
    upper_vias = Grid()
    for via in vias:
        if via["bottom"] not in rail_layers:
            upper_vias.add(via["bottom"], via["rects"][via["bottom"]], via)
    straps = Grid()
    for layer, x0, y0, x1, y1, shape in wires:
        if shape in STRAP_SHAPES and layer not in rail_layers:
            straps.add(layer, [x0, y0, x1, y1], (layer, x0, y0, x1, y1))

    def reaches_strap(via, depth=0):
        top = via["top"]
        box = via["rects"][top]
        if straps.find(top, box):
            return True
        if depth >= STACK_DEPTH:
            return False
        return any(reaches_strap(other, depth + 1) for other in upper_vias.find(top, box) if other is not via)

    # Land each feed on its rail piece
    landed = defaultdict(list)
    stubs = 0
    for via in feeds:
        cut = bounding(via["cuts"])
        hits = rail_grid.find(via["bottom"], cut)
        if not hits:
            continue
        if not reaches_strap(via):
            stubs += 1
            continue
        for piece in hits:
            landed[find_root(parent, piece["id"])].append((cut[0] + cut[2]) / 2)

    # Measure each segment of the base layer
    segments = []
    for piece in pieces:
        if piece["layer"] != base:
            continue
        x0, y0, x1, y1 = piece["box"]
        points = sorted(landed.get(find_root(parent, piece["id"]), []))
        inside = [x for x in points if x0 <= x <= x1]
        if points:
            west = max(0.0, points[0] - x0)
            east = max(0.0, x1 - points[-1])
            gaps = [b - a for a, b in zip(inside, inside[1:])]
        else:
            west = east = float(x1 - x0)
            gaps = []
        segments.append({
            "net": net, "y": (y0 + y1) / 2 / scale, "x0": x0 / scale, "x1": x1 / scale, "vias": len(inside),
            "fed": bool(points), "west": west / scale, "east": east / scale,
            "dead": max(west, east) / scale, "gap": (max(gaps) if gaps else 0.0) / scale,
        })
    return base, rail_layers, segments, len(feeds), stubs


def describe(segment):
    if not segment["fed"]:
        return f"{segment['net']} y {segment['y']:.3f} x {segment['x0']:.3f}-{segment['x1']:.3f} unfed"
    side = "west" if segment["west"] >= segment["east"] else "east"
    return (f"{segment['net']} y {segment['y']:.3f} x {segment['x0']:.3f}-{segment['x1']:.3f} "
            f"dead end {segment['dead']:.3f} um at the {side} end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the power grid")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets")
    parser.add_argument("--max-dead-end", type=float, required=True, help="longest rail past its last via, um")
    parser.add_argument("--report", help="table of every segment")
    parser.add_argument("--worst", type=int, default=5, help="segments named in the summary")
    args = parser.parse_args()
    level = args.level

    try:
        say(level, f"reading {args.lef}")
        layers, lef_vias = read_lef(args.lef)
        order = {name: (kind, position) for position, (name, kind) in enumerate(layers)}

        say(level, f"reading {args.def_path}")
        with open(args.def_path) as handle:
            text = handle.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ParseError("the DEF has no UNITS DISTANCE MICRONS")
        scale = int(units.group(1))
        via_defs = {name: [(layer, [round(value * scale) for value in box]) for layer, box in rects]
                    for name, rects in lef_vias.items()}
        for words in statements(text, "VIAS") or []:
            if words[0] != "-":
                raise ParseError(f"VIAS: unexpected {words[0]}")
            name, rects = via_from_def(words)
            via_defs[name] = rects
        nets = statements(text, "SPECIALNETS")
        if nets is None:
            raise ParseError("the DEF has no SPECIALNETS section")
        del text

        segments = []
        for net in args.nets:
            found = [words for words in nets if len(words) > 1 and words[0] == "-" and words[1] == net]
            if not found:
                raise ParseError(f"the DEF has no special net {net}")
            wires, vias = read_net(found[0], via_defs, order)
            say(level, f"{net}: {len(wires)} wires, {len(vias)} vias")
            base, rail_layers, net_segments, feed_count, stubs = judge_net(net, wires, vias, order, scale)
            fed = sum(1 for segment in net_segments if segment["fed"])
            longest = max((segment["dead"] for segment in net_segments if segment["fed"]), default=0.0)
            say(level, f"{net}: {len(net_segments)} {base} rail segments ({'+'.join(rail_layers)}), {fed} fed, "
                       f"{feed_count} vias up from the rails of which {stubs} reach no strap, "
                       f"longest dead end {longest:.3f} um")
            segments.extend(net_segments)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL check-rails {level}: cannot read the grid: {error}", flush=True)
        sys.exit(1)

    if not segments:
        print(f"FAIL check-rails {level}: no rail segments found", flush=True)
        sys.exit(1)

    # Write the table of segments
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("net\ty_um\tx0_um\tx1_um\tlength_um\tvias\tdead_west_um\tdead_east_um\tlongest_gap_um\n")
            for segment in sorted(segments, key=lambda item: (item["net"], item["y"], item["x0"])):
                handle.write(f"{segment['net']}\t{segment['y']:.3f}\t{segment['x0']:.3f}\t{segment['x1']:.3f}\t"
                             f"{segment['x1'] - segment['x0']:.3f}\t{segment['vias']}\t{segment['west']:.3f}\t"
                             f"{segment['east']:.3f}\t{segment['gap']:.3f}\n")
        say(level, f"table of {len(segments)} segments in {args.report}")

    # Judge
    unfed = [segment for segment in segments if not segment["fed"]]
    long_ends = [segment for segment in segments if segment["fed"] and segment["dead"] > args.max_dead_end + 1e-6]
    worst = sorted(unfed, key=lambda item: item["x0"] - item["x1"]) + sorted(long_ends, key=lambda item: -item["dead"])
    longest = max(segment["dead"] for segment in segments if segment["fed"]) if len(unfed) < len(segments) else 0.0
    nets = " and ".join(args.nets)
    if worst:
        for segment in worst[:20]:
            say(level, f"miss: {describe(segment)}")
        if len(worst) > 20:
            where = f", listed in {args.report}" if args.report else ""
            say(level, f"{len(worst) - 20} more misses{where}")
        shown = "; ".join(describe(segment) for segment in worst[:args.worst])
        print(f"FAIL check-rails {level}: {len(unfed)} of {len(segments)} rail segments of {nets} unfed, "
              f"{len(long_ends)} with a dead end over {args.max_dead_end:.3f} um: {shown}", flush=True)
        sys.exit(1)
    ranked = sorted(segments, key=lambda item: -item["dead"])[:args.worst]
    print(f"PASS check-rails {level}: {len(segments)} rail segments of {nets} fed, longest dead end {longest:.3f} um "
          f"within {args.max_dead_end:.3f} um: {'; '.join(describe(segment) for segment in ranked)}", flush=True)


if __name__ == "__main__":
    main()
