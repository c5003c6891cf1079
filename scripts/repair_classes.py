#!/usr/bin/env python3
"""Timing and design repair cells of a routed level by net class and by the stage that added them.

Reads the list that scripts/repair_nets.tcl writes from the level's last database (one line a repair cell: its
name, master, the driver at the head of its chain of buffers, and the loads at the end) and the DEF of each
layout stage, in order. A cell counts for the first stage whose DEF holds it. Each cell takes the first class
whose rule matches: the rules look at the driver's owner, the loads' owners and the number of loads. A cell that no rule takes is counted by the module of its loads.
"""

import argparse
import csv
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from cell_kinds import InputError, read_def  # noqa: E402

KIND_NAME = re.compile(r"^(rebuffer|split|clone_?|max_length|max_cap|load_slew|wire|remap)\d+$")
HIGH_FANOUT = 16

# Classes, first match wins: name, driver pattern, pattern that some load matches, least number of loads
RULES = {
    "vcarb": [
        ("Scan enable", r"^port:scan_en$", r"", 0),
        ("Partitions' payload writes to the ranks' registers", r"^u_port\d/pw_", r"^u_payload_buf", 0),
        ("Into the payload SRAMs", r"", r"^u_payload_buf\.g_rank\\?\[\d\\?\]/", 0),
        ("Egress outputs", r"", r"^port:eg_", 0),
        ("Ranks to the egress", r"^u_payload_buf", r"", 0),
        ("Partitions' candidates and headers to the scheduler and egress", r"^u_port\d/", r"", 0),
        ("Into the partitions", r"", r"^u_port\d/", 0),
        ("Link ports to the partitions", r"^port:rx\d_", r"", 0),
        ("Other input ports", r"^port:", r"", 0),
        ("High fanout (more than 16 loads)", r"", r"", HIGH_FANOUT + 1),
    ],
    "vcarb_port": [
        ("Scan enable", r"^port:scan_en$", r"", 0),
        ("Payload writes to the outputs", r"", r"^port:pw_", 0),
        ("Link inputs", r"^port:rx_", r"", 0),
        ("Into the header SRAMs", r"", r"/(wdata_in|waddr_in|raddr_in|wen_in|ren_in)$", 0),
        ("Other outputs", r"", r"^port:", 0),
        ("Other input ports", r"^port:", r"", 0),
        ("High fanout (more than 16 loads)", r"", r"", HIGH_FANOUT + 1),
    ],
}


def read_nets(path):
    """Repair cells from the router's list."""
    cells = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or not fields[3].isdigit():
                raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
            name, master, driver, loads, owners = fields
            cells.append((name.replace("\\", ""), master, driver.replace("\\", ""), int(loads),
                          owners.replace("\\", "").split()))
    return cells


def classify(level, driver, loads, owners):
    """Class of one repair cell's net."""
    for name, driver_rule, load_rule, least in RULES[level]:
        if driver_rule and not re.search(driver_rule, driver):
            continue
        if load_rule and not any(re.search(load_rule, owner) for owner in owners):
            continue
        if loads < least:
            continue
        return name
    modules = sorted({owner.split(".")[0].split("/")[0] for owner in owners if owner != "logic"})
    if not modules:
        return "Other nets between gates without a hierarchical name"
    return f"Other nets into {modules[0]}" if len(modules) == 1 else "Other nets into several modules"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(RULES))
    parser.add_argument("--nets", required=True, help="list written by scripts/repair_nets.tcl")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a layout stage's DEF, in the order of the flow")
    parser.add_argument("--output", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        cells = read_nets(args.nets)
        if not cells:
            raise InputError(f"{args.nets} lists no repair cell")
        stages = []
        for entry in args.stage:
            if "=" not in entry:
                raise InputError(f"--stage {entry}: not NAME=DEF")
            name, path = entry.split("=", 1)
            print(f"repair_classes: reading {path}", file=sys.stderr)
            _, components = read_def(path)
            stages.append((name, {component for component, _ in components}))
        if not stages:
            raise InputError("no stage DEF given")
    except InputError as error:
        print(f"FAIL repair_classes: {error}", file=sys.stderr)
        return 1

    stage_names = [name for name, _ in stages]
    table = {}
    kinds = {}
    for name, master, driver, loads, owners in cells:
        stage = next((stage for stage, names in stages if name in names), None)
        if stage is None:
            print(f"FAIL repair_classes: {name} is in no stage's DEF", file=sys.stderr)
            return 1
        net_class = classify(args.level, driver, loads, owners)
        table.setdefault(net_class, dict.fromkeys(stage_names, 0))[stage] += 1
        kind = KIND_NAME.match(name)
        if kind is None:
            print(f"FAIL repair_classes: {name} is not a repair cell's name", file=sys.stderr)
            return 1
        kinds.setdefault(net_class, {}).setdefault(kind.group(1).rstrip("_"), 0)
        kinds[net_class][kind.group(1).rstrip("_")] += 1

    order = sorted(table, key=lambda key: -sum(table[key].values()))
    width = max(len(key) for key in order + ["Total"])
    lines = [f"Timing and design repair cells of {args.level} by net class and by the stage that added them", "",
             f"Cells   {args.nets}", ""]
    header = f"{'Net class':<{width}}" + "".join(f"{name:>9}" for name in stage_names) + f"{'Total':>9}  By name"
    lines.append(header)
    lines.append("-" * len(header))
    totals = dict.fromkeys(stage_names, 0)
    for key in order:
        row = table[key]
        for stage in stage_names:
            totals[stage] += row[stage]
        names = ", ".join(f"{kind} {count:,}" for kind, count in sorted(kinds[key].items(), key=lambda item: -item[1]))
        lines.append(f"{key:<{width}}" + "".join(f"{row[stage]:>9,}" for stage in stage_names)
                     + f"{sum(row.values()):>9,}  {names}")
    lines.append("-" * len(header))
    lines.append(f"{'Total':<{width}}" + "".join(f"{totals[stage]:>9,}" for stage in stage_names)
                 + f"{sum(totals.values()):>9,}")
    lines.append("")
    lines.append("A stage's column counts the cells that first appear in its DEF and are still in the last database.")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "class"] + stage_names + ["total"])
        for key in order:
            writer.writerow([args.level, key] + [table[key][stage] for stage in stage_names]
                            + [sum(table[key].values())])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
