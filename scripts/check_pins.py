#!/usr/bin/env python3
"""Frozen pins check: every signal pin of a routed level stands where the frozen list has it."""

import argparse
import re
import sys

PIN_HEAD = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s")
USE = re.compile(r"\+\s+USE\s+(\S+)")
LAYER = re.compile(r"^\s*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$")
PLACE = re.compile(r"^\s*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;\s*$")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


def fail(level, message):
    print(f"FAIL check-pins: {level}: {message}", flush=True)
    sys.exit(1)


def read_list(level, path):
    """Signal pins of the frozen list: name -> (layer, x_low, y_low, x_high, y_high) in um."""
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(level, f"{path} cannot be read: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                fail(level, f"{path}:{number}: line not understood: {line.strip()}")
            try:
                box = tuple(float(word) for word in words[2:])
            except ValueError:
                fail(level, f"{path}:{number}: line not understood: {line.strip()}")
            if words[0] in pins:
                fail(level, f"{path}:{number}: pin {words[0]} is listed twice")
            pins[words[0]] = (words[1], *box)
    if not pins:
        fail(level, f"{path} lists no pin")
    return pins


def read_def_pins(level, path):
    """Signal pins of a DEF: name -> list of (layer, x_low, y_low, x_high, y_high) in um."""
    units = None
    pins = {}
    inside = False
    name = use = place = None
    shapes = []
    try:
        handle = open(path)
    except OSError as error:
        fail(level, f"{path} cannot be read: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
            if not inside:
                if line.startswith("PINS "):
                    if units is None:
                        fail(level, f"{path}: the PINS section comes before the units")
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN_HEAD.match(line)
            if match:
                name, place, shapes = match.group(1).replace("\\", ""), None, []
                match = USE.search(line)
                use = match.group(1) if match else "SIGNAL"
                continue
            if name is None:
                fail(level, f"{path}:{number}: line outside a pin: {line.strip()}")
            if line.strip() == "+ PORT":
                continue
            match = LAYER.match(line)
            if match:
                shapes.append((match.group(1), *(int(value) for value in match.groups()[1:])))
                continue
            match = PLACE.match(line)
            if match:
                status, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
                if use in ("POWER", "GROUND"):
                    name = None
                    continue
                if orient != "N":
                    fail(level, f"{path}:{number}: pin {name} has orientation {orient}, which this check does not read")
                pins[name] = [(layer, (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)
                              for layer, x1, y1, x2, y2 in shapes]
                name = None
                continue
            fail(level, f"{path}:{number}: line not understood: {line.strip()}")
        else:
            fail(level, f"{path} has no complete PINS section")
    if not pins:
        fail(level, f"{path} has no signal pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the level's routed layout")
    parser.add_argument("--pins", required=True, help="the level's frozen pin list")
    args = parser.parse_args()

    frozen = read_list(args.level, args.pins)
    drawn = read_def_pins(args.level, args.layout)

    # Compare pin by pin, to the nanometre
    faults = []
    for name in sorted(set(frozen) | set(drawn)):
        if name not in drawn:
            faults.append(f"{name} is listed but not in the layout")
            continue
        if name not in frozen:
            faults.append(f"{name} is in the layout but not listed")
            continue
        if len(drawn[name]) != 1:
            faults.append(f"{name} has {len(drawn[name])} shapes, not one")
            continue
        layer, *box = drawn[name][0]
        want_layer, *want_box = frozen[name]
        if layer != want_layer or any(abs(a - b) > 0.0005 for a, b in zip(box, want_box)):
            faults.append(f"{name} on {layer} at {' '.join(f'{v:.3f}' for v in box)}, listed on {want_layer} at "
                          f"{' '.join(f'{v:.3f}' for v in want_box)}")
    if faults:
        fail(args.level, f"{len(faults)} of {len(frozen)} pins differ from {args.pins}, such as " + "; ".join(faults[:3]))
    print(f"PASS check-pins: {args.level}: {len(drawn)} signal pins of {args.layout} as {args.pins} has them", flush=True)


if __name__ == "__main__":
    main()
