#!/usr/bin/env python3
"""SLVT share of the cells of each level's final netlist."""

import argparse
import re
import sys

MAX_SLVT_SHARE = 0.32
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count_cells(path):
    """Standard cells of one netlist by threshold, leaving out taps, fillers and decaps."""
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    other = set()
    with open(path, errors="replace") as handle:
        text = handle.read()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = STANDARD_CELL.match(master)
        if not match:
            other.add(master)
        elif PHYSICAL_CELLS.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    return counts, physical, sorted(other)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="final netlist of a level")
    args = parser.parse_args()

    faults = []
    if not args.netlist:
        faults.append("no netlist given")
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        try:
            counts, physical, other = count_cells(path)
        except OSError as error:
            faults.append(f"{level}: cannot read {path}: {error}")
            continue
        total = sum(counts.values())
        if total == 0:
            faults.append(f"{level}: no standard cells in {path}")
            continue
        share = counts["SL"] / total
        print(f"check_slvt: {level}: {total} cells ({physical} taps, fillers and decaps left out), "
              f"RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, SLVT share {100 * share:.1f}% "
              f"(limit {100 * MAX_SLVT_SHARE:.0f}%); other instances: {', '.join(other) or 'none'}", flush=True)
        if share > MAX_SLVT_SHARE:
            faults.append(f"{level}: SLVT share {100 * share:.1f}% is over {100 * MAX_SLVT_SHARE:.0f}%")

    for fault in faults:
        print(f"FAIL check-slvt: {fault}")
    if faults:
        return 1
    print("PASS check-slvt: every level within the SLVT share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
