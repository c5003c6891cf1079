#!/usr/bin/env python3
"""Map of the sign-off IR drop"""

import argparse
import csv
import re
import struct
import sys
import zlib

# Glyphs of 5 by 7 pixels, row by row
GLYPHS = {
    " ": "...................................",
    "A": ".###.#...##...#######...##...##...#",
    "B": "####.#...##...#####.#...##...#####.",
    "C": ".###.#...##....#....#....#...#.###.",
    "D": "####.#...##...##...##...##...#####.",
    "E": "######....#....####.#....#....#####",
    "F": "######....#....####.#....#....#....",
    "G": ".###.#...##....#.####...##...#.####",
    "H": "#...##...##...#######...##...##...#",
    "I": ".###...#....#....#....#....#...###.",
    "J": "..###...#....#....#....#.#..#..##..",
    "K": "#...##..#.#.#..##...#.#..#..#.#...#",
    "L": "#....#....#....#....#....#....#####",
    "M": "#...###.###.#.##...##...##...##...#",
    "N": "#...###..##.#.##..###...##...##...#",
    "O": ".###.#...##...##...##...##...#.###.",
    "P": "####.#...##...#####.#....#....#....",
    "Q": ".###.#...##...##...##.#.##..#..##.#",
    "R": "####.#...##...#####.#.#..#..#.#...#",
    "S": ".####.....#.....###.....#....#####.",
    "T": "#####..#....#....#....#....#....#..",
    "U": "#...##...##...##...##...##...#.###.",
    "V": "#...##...##...#.#.#..#.#...#....#..",
    "W": "#...##...##...##.#.##.#.##.#.#.#.#.",
    "X": "#...##...#.#.#...#...#.#.#...##...#",
    "Y": "#...##...#.#.#...#....#....#....#..",
    "Z": "#####....#...#...#...#...#....#####",
    "0": ".###.#...##..###.#.###..##...#.###.",
    "1": "..#...##....#....#....#....#...###.",
    "2": ".###.#...#....#...#...#...#...#####",
    "3": "#####...#...#.....#.....##...#.###.",
    "4": "...#...##..#.#.#..#.#####...#....#.",
    "5": "######....####.....#....##...#.###.",
    "6": "..##..#...#....####.#...##...#.###.",
    "7": "#####....#...#...#...#....#....#...",
    "8": ".###.#...##...#.###.#...##...#.###.",
    "9": ".###.#...##...#.####....#...#..##..",
    "a": "...........###.....#.#####...#.####",
    "b": "#....#....####.#...##...##...#####.",
    "c": "...........###.#....#....#...#.###.",
    "d": "....#....#.#####...##...##...#.####",
    "e": "...........###.#...#######.....###.",
    "f": "..##..#..#.#...###...#....#....#...",
    "g": "......#####...##...#.####....#.###.",
    "h": "#....#....#.##.##..##...##...##...#",
    "i": "..#........##....#....#....#...###.",
    "j": "...#........##....#....#.#..#..##..",
    "k": "#....#....#..#.#.#..##...#.#..#..#.",
    "l": ".##....#....#....#....#....#...###.",
    "m": "..........##.#.#.#.##.#.##...##...#",
    "n": "..........#.##.##..##...##...##...#",
    "o": "...........###.#...##...##...#.###.",
    "p": "..........####.#...#####.#....#....",
    "q": "...........#####...#.####....#....#",
    "r": "..........#.##.##..##....#....#....",
    "s": "...........#####.....###.....#####.",
    "t": ".#....#...###...#....#....#..#..##.",
    "u": "..........#...##...##...##..##.##.#",
    "v": "..........#...##...##...#.#.#...#..",
    "w": "..........#...##...##.#.##.#.#.#.#.",
    "x": "..........#...#.#.#...#...#.#.#...#",
    "y": "..........#...##...#.####....#.###.",
    "z": "..........#####...#...#...#...#####",
    ".": "..............................##...",
    ",": ".....................##....#...#...",
    "-": "................###................",
    "_": "..............................#####",
    "%": "##...##..#...#...#...#...#..##...##",
    "(": "...#...#...#....#....#.....#.....#.",
    ")": ".#.....#.....#....#....#...#...#...",
    ":": ".......##...##.........##...##.....",
    "/": ".........#...#...#...#...#.........",
    "=": "..........#####.....#####..........",
    "+": ".......#....#..#####..#....#.......",
    "[": ".###..#....#....#....#....#....###.",
    "]": ".###....#....#....#....#....#..###.",
}

# Colour scale from low to high drop
SCALE = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
EMPTY = (232, 232, 232)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
MARK = (230, 0, 0)


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    position = fraction * (len(SCALE) - 1)
    index = min(int(position), len(SCALE) - 2)
    part = position - index
    low, high = SCALE[index], SCALE[index + 1]
    return tuple(round(low[channel] + (high[channel] - low[channel]) * part) for channel in range(3))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1)):
            start = 3 * (y * self.width + max(0, x0))
            count = min(self.width, x1) - max(0, x0)
            if count > 0:
                self.pixels[start:start + 3 * count] = bytes(rgb) * count

    def frame(self, x0, y0, x1, y1, rgb):
        self.box(x0, y0, x1, y0 + 1, rgb)
        self.box(x0, y1 - 1, x1, y1, rgb)
        self.box(x0, y0, x0 + 1, y1, rgb)
        self.box(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, words, rgb, size=2):
        for char in words:
            glyph = GLYPHS.get(char, GLYPHS.get(char.upper(), GLYPHS[" "]))
            for row in range(7):
                for column in range(5):
                    if glyph[row * 5 + column] == "#":
                        self.box(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size

    def ring(self, cx, cy, radius, rgb, thickness=2):
        for y in range(cy - radius - thickness, cy + radius + thickness + 1):
            for x in range(cx - radius - thickness, cx + radius + thickness + 1):
                distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
                if radius - thickness / 2 <= distance <= radius + thickness / 2:
                    self.put(x, y, rgb)

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def say(text):
    print(f"ir-map: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="sign-off voltage report, NET.voltage.csv")
    parser.add_argument("--log", required=True, help="sign-off log of the same net, with its supply voltage")
    parser.add_argument("--percent-of", help="sign-off log whose supply voltage the percentages refer to, "
                        "the power net's for a ground net; the net's own log by default")
    parser.add_argument("--def", dest="def_path", help="layout whose die area frames the map")
    parser.add_argument("--title", required=True, help="words above the map")
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--bin", type=float, default=1.0, help="side of a map cell, um")
    parser.add_argument("--width", type=int, default=1000, help="width of the map, pixels")
    args = parser.parse_args()

    # Read the supply and the points
    def supply_of(path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
        if not match:
            sys.exit(f"ir-map: FAIL {path} gives no supply voltage")
        return float(match.group(1)), text

    supply, log = supply_of(args.log)
    nominal = supply_of(args.percent_of)[0] if args.percent_of else supply
    if nominal <= 0:
        sys.exit("ir-map: FAIL no supply voltage to take percentages of, so give --percent-of")
    reported = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", log)
    points = []
    with open(args.voltage, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"ir-map: FAIL {args.voltage} has no column {field}")
        for row in reader:
            points.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - supply),
                           row["Instance"]))
    if not points:
        sys.exit(f"ir-map: FAIL {args.voltage} holds no points")
    say(f"{len(points)} points from {args.voltage}, supply {supply:.3f} V")

    # Frame the map on the die
    die = None
    if args.def_path:
        with open(args.def_path) as handle:
            for line in handle:
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if units:
                    scale = int(units.group(1))
                if match:
                    die = [int(value) / scale for value in match.groups()]
                    break
        if die is None:
            sys.exit(f"ir-map: FAIL {args.def_path} has no DIEAREA")
    else:
        die = [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points),
               max(p[1] for p in points)]
        say("no layout given, so the map spans the points")

    # Take the worst drop in each cell of the map
    columns = max(1, int((die[2] - die[0]) / args.bin + 0.999))
    rows = max(1, int((die[3] - die[1]) / args.bin + 0.999))
    cells = {}
    for x, y, drop, _ in points:
        key = (min(columns - 1, max(0, int((x - die[0]) / args.bin))), min(rows - 1, max(0, int((y - die[1]) / args.bin))))
        if drop > cells.get(key, -1.0):
            cells[key] = drop
    worst = max(points, key=lambda point: point[2])
    top = worst[2]
    name = worst[3].replace("\\", "")

    # Lay out the picture
    size = max(1, args.width // columns)
    margin = 20
    header = 92
    bar = 90
    map_width, map_height = columns * size, rows * size
    canvas = Canvas(margin + map_width + bar + margin, header + map_height + 40)
    canvas.text(margin, 12, args.title, INK, 2)
    canvas.text(margin, 38, f"worst {1000 * top:.2f} mV ({100 * top / nominal:.2f}% of {nominal:g} V) at ({worst[0]:.1f}, "
                            f"{worst[1]:.1f}) um", MARK, 2)
    canvas.text(margin, 62, name, MARK, 2)
    for (column, row), drop in cells.items():
        x = margin + column * size
        y = header + (rows - 1 - row) * size
        canvas.box(x, y, x + size, y + size, colour(drop / top if top > 0 else 0.0))
    for column in range(columns):
        for row in range(rows):
            if (column, row) not in cells:
                x = margin + column * size
                y = header + (rows - 1 - row) * size
                canvas.box(x, y, x + size, y + size, EMPTY)
    canvas.frame(margin - 1, header - 1, margin + map_width + 1, header + map_height + 1, INK)

    # Mark the worst point
    cx = margin + int((worst[0] - die[0]) / args.bin * size)
    cy = header + map_height - int((worst[1] - die[1]) / args.bin * size)
    canvas.ring(cx, cy, 9, MARK, 3)
    canvas.box(cx - 16, cy, cx - 9, cy + 1, MARK)
    canvas.box(cx + 10, cy, cx + 17, cy + 1, MARK)

    # Draw the colour bar
    bar_x = margin + map_width + 20
    for y in range(map_height):
        canvas.box(bar_x, header + y, bar_x + 16, header + y + 1, colour(1.0 - y / max(1, map_height - 1)))
    canvas.frame(bar_x - 1, header - 1, bar_x + 17, header + map_height + 1, INK)
    for fraction in (0.0, 0.5, 1.0):
        y = header + int((1.0 - fraction) * (map_height - 1))
        canvas.box(bar_x + 17, y, bar_x + 22, y + 1, INK)
        canvas.text(bar_x + 24, min(max(header, y - 3), header + map_height - 7), f"{1000 * top * fraction:.1f}", INK, 1)
    canvas.text(bar_x, header + map_height + 8, "mV", INK, 1)
    canvas.text(margin, header + map_height + 12, f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
                                                  f"{len(points)} cells, grey: no cell, from {args.voltage}", INK, 1)
    canvas.write_png(args.output)
    check = f", the log's worst {1000 * float(reported.group(1)):.2f} mV" if reported else ""
    say(f"worst {1000 * top:.3f} mV at ({worst[0]:.3f}, {worst[1]:.3f}) um, {worst[3]}{check}")
    say(f"wrote {args.output} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    main()
