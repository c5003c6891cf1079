#!/usr/bin/env python3
"""Outline and pin edges of a block abstract."""

import argparse
import re
import sys

EPSILON = 1e-6


def read_outline(path):
    outline = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                outline[words[0]] = [float(value) for value in words[1:]]
    if "die_um" not in outline:
        sys.exit(f"lef_outline: FAIL, {path} gives no die")
    return outline


def technology_layers(path):
    """Routing and cut layers of the technology LEF, in their order."""
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and name is None:
                name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(name)
                name = None
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return layers


def boundary_segments(die, notch):
    """Edges of the outline as (x0, y0, x1, y1), each horizontal or vertical."""
    x0, y0, x1, y1 = die
    if notch is None:
        return [(x0, y0, x1, y0), (x1, y0, x1, y1), (x0, y1, x1, y1), (x0, y0, x0, y1)]
    nx, ny = notch[0], notch[1]
    return [(x0, y0, x1, y0), (x1, y0, x1, ny), (nx, ny, x1, ny), (nx, ny, nx, y1), (x0, y1, nx, y1), (x0, y0, x0, y1)]


def edge_name(segment, die, notch):
    x0, y0, x1, y1 = segment
    if y0 == y1 == die[1]:
        return "south"
    if x0 == x1 == die[0]:
        return "west"
    if x0 == x1 == die[2]:
        return "east"
    if y0 == y1 == die[3]:
        return "north"
    return "notch"


def touching_edge(rect, segments, die, notch):
    """Name of the outline edge that the rectangle touches from inside, or None."""
    left, bottom, right, top = rect
    for segment in segments:
        x0, y0, x1, y1 = segment
        if y0 == y1:
            on_line = bottom - EPSILON <= y0 <= top + EPSILON
            along = left >= x0 - EPSILON and right <= x1 + EPSILON
        else:
            on_line = left - EPSILON <= x0 <= right + EPSILON
            along = bottom >= y0 - EPSILON and top <= y1 + EPSILON
        if on_line and along:
            return edge_name(segment, die, notch)
    return None


def inside_notch(rect, notch):
    if notch is None:
        return False
    left, bottom, right, top = rect
    return left > notch[0] + EPSILON and bottom > notch[1] + EPSILON and right <= notch[2] + EPSILON and top <= notch[3] + EPSILON


def clip_to_outline(rect, notch):
    """The parts of a rectangle outside the notch."""
    if notch is None:
        return [rect]
    left, bottom, right, top = rect
    nx, ny = notch[0], notch[1]
    if right <= nx or top <= ny:
        return [rect]
    parts = []
    if left < nx:
        parts.append((left, bottom, nx, top))
    if bottom < ny:
        parts.append((max(left, nx), bottom, right, ny))
    return parts


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract from the router")
    parser.add_argument("--outline", required=True, help="die and notch of the level, in um")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of the notch")
    parser.add_argument("--out", required=True, help="abstract to write")
    args = parser.parse_args()

    outline = read_outline(args.outline)
    die = outline["die_um"]
    notch = outline.get("notch_um")
    segments = boundary_segments(die, notch)
    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    # Check the size against the die
    size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        sys.exit(f"lef_outline: FAIL, {args.lef} has no SIZE")
    width, height = (float(value) for value in re.findall(r"[\d.]+", size)[:2])
    if abs(width - (die[2] - die[0])) > EPSILON or abs(height - (die[3] - die[1])) > EPSILON:
        sys.exit(f"lef_outline: FAIL, SIZE {width} BY {height} is not the die {die}")

    # Check that every signal pin lies on an edge of the outline
    faults = []
    edges = {}
    pin = None
    use = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif pin and len(words) >= 2 and words[0] == "USE":
            use = words[1]
        elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
        elif pin and words and words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if inside_notch(rect, notch):
                faults.append(f"{pin} has a shape in the notch at {rect}")
            elif use == "SIGNAL":
                edge = touching_edge(rect, segments, die, notch)
                if edge is None:
                    faults.append(f"{pin} has a shape off the outline's edges at {rect}")
                else:
                    edges.setdefault(edge, set()).add(pin)
    if faults:
        for fault in faults[:20]:
            print(f"lef_outline: {fault}")
        sys.exit(f"lef_outline: FAIL, {len(faults)} pin shapes are not on an edge of the outline")
    summary = ", ".join(f"{len(names)} on the {edge} edge" for edge, names in sorted(edges.items()))
    print(f"lef_outline: every signal pin on an edge of the outline: {summary}")

    # Redraw the obstructions within the outline and block the notch on every layer
    if notch is not None:
        start = lines.index("  OBS")
        end = start + lines[start:].index("  END")
        layers = []
        for line in lines[start + 1:end]:
            words = line.split()
            if words and words[0] == "LAYER":
                layers.append([words[1], []])
            elif words and words[0] == "RECT":
                layers[-1][1].extend(clip_to_outline(tuple(float(value) for value in words[1:5]), notch))
        obstruction = ["  OBS"]
        for name, rects in layers:
            obstruction.append(f"    LAYER {name} ;")
            obstruction.extend("     RECT  " + " ".join(number(value) for value in rect) + " ;" for rect in rects)
        notch_layers = technology_layers(args.tech_lef)
        if not notch_layers:
            sys.exit(f"lef_outline: FAIL, {args.tech_lef} has no routing or cut layer")
        notch_rect = "     RECT  " + " ".join(number(value) for value in notch) + " ;"
        for name in notch_layers:
            obstruction.append(f"    LAYER {name} ;")
            obstruction.append(notch_rect)
        lines[start:end] = obstruction
        print(f"lef_outline: notch {notch} blocked on {len(notch_layers)} layers, {len(layers)} layers of the abstract "
              "kept within the L")

    # Say what wrote the file
    header = f"# outline and notch checked and drawn by scripts/lef_outline.py from {args.lef}"
    insert_at = 1 if lines and lines[0].startswith("#") else 0
    lines.insert(insert_at, header)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"lef_outline: wrote {args.out}")


if __name__ == "__main__":
    main()
