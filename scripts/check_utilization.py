#!/usr/bin/env python3
"""Utilization of the placed partition and of the L-shaped top."""

import argparse
import os
import sys

import check_floorplan as floorplan

PARTITION_UTILIZATION = 0.56
PARTITION_TOLERANCE = 0.01


def used_area(design, macros, keep=lambda component: True):
    area = 0.0
    for component in design["components"].values():
        if floorplan.is_tap(component, macros) or not keep(component):
            continue
        width, height = macros[component["master"]]["size"]
        area += width * height
    return area


def core_area(design):
    core = floorplan.core_box(design)
    return (core[2] - core[0]) * (core[3] - core[1])


def notch_of(design):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    return (die[2] - floorplan.NOTCH_WIDTH_SHARE * width, die[3] - floorplan.NOTCH_HEIGHT_SHARE * height,
            die[2], die[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-floorplan", required=True, help="partition layout at floorplan")
    parser.add_argument("--port-placed", required=True, help="partition layout after placement")
    parser.add_argument("--top-placed", required=True, help="top layout after placement")
    parser.add_argument("--port-lef", required=True, help="abstract of the partition")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{sram}.lef") for sram in ("fakeregfile_64x64", "fakeregfile_128x64")]
    lefs.append(args.port_lef)
    missing = [path for path in lefs + [args.port_floorplan, args.port_placed, args.top_placed]
               if not os.path.isfile(path)]
    if missing:
        print(f"FAIL check-utilization: missing {' '.join(missing)}")
        return 1

    # Read the abstracts and layouts
    macros = {}
    for path in lefs:
        floorplan.read_lef(path, macros)
    port_start = floorplan.read_def(args.port_floorplan)
    port_placed = floorplan.read_def(args.port_placed)
    top = floorplan.read_def(args.top_placed)
    for design, path in ((port_start, args.port_floorplan), (port_placed, args.port_placed), (top, args.top_placed)):
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
        if unknown:
            print(f"FAIL check-utilization: masters without an abstract in {path}: {unknown[:5]}")
            return 1
    faults = []

    # Partition core
    start = used_area(port_start, macros) / core_area(port_start)
    placed = used_area(port_placed, macros) / core_area(port_placed)
    print(f"check_utilization: partition core {core_area(port_placed):.0f} um2, utilization "
          f"{100 * start:.1f}% at floorplan and {100 * placed:.1f}% placed, plan {100 * PARTITION_UTILIZATION:.0f}%")
    if abs(start - PARTITION_UTILIZATION) > PARTITION_TOLERANCE:
        faults.append(f"partition utilization at floorplan is {100 * start:.1f}%, not "
                      f"{100 * PARTITION_UTILIZATION:.0f}% +- {100 * PARTITION_TOLERANCE:.0f}")

    # Top over the L
    notch = notch_of(top)
    l_area = core_area(top) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    blocks = used_area(top, macros, lambda c: not floorplan.is_standard_cell(c, macros))
    cells = used_area(top, macros, lambda c: floorplan.is_standard_cell(c, macros))
    print(f"check_utilization: top L {l_area:.0f} um2, placed utilization {100 * (blocks + cells) / l_area:.1f}% "
          f"with partitions and SRAMs, standard cells {100 * cells / (l_area - blocks):.1f}% of the area "
          "the partitions and SRAMs leave")

    # Notch
    inside = [name for name, c in top["components"].items()
              if c["location"] is not None and floorplan.overlaps(floorplan.inst_box(c, macros), notch)]
    print(f"check_utilization: {len(inside)} instances in the notch")
    if inside:
        faults.append(f"{len(inside)} instances in the notch, such as {inside[0]}")

    for fault in faults:
        print(f"FAIL check-utilization: {fault}")
    if faults:
        return 1
    print("PASS check-utilization: partition at the planned start, notch empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
