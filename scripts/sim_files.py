#!/usr/bin/env python3
"""File lists of the project's own simulations."""

import argparse
import glob
import json
import os
import re
import sys

KIT_MODEL_FILES = ["asap7sc7p5t_*_RVT_TT_*.v", "empty.v"]
THRESHOLD_SUFFIXES = ["L", "SL"]


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("sim_files: FAIL FLOW_HOME is not set, so the kit's cell models cannot be found")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def kit_models():
    directory = kit_model_dir()
    files = sorted({path for pattern in KIT_MODEL_FILES for path in glob.glob(os.path.join(directory, pattern))})
    if not files:
        sys.exit(f"sim_files: FAIL no cell models in {directory}")
    return files


def read_modules(path):
    """Port lists of the cell modules in one model file: name -> [(direction, port)]."""
    modules = {}
    name = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;", line)
            if match:
                name = match.group(1)
                modules[name] = []
                continue
            if name is None:
                continue
            if re.match(r"\s*endmodule", line):
                name = None
                continue
            match = re.match(r"\s*(input|output|inout)\s+([\w\s,]+);", line)
            if match:
                for port in match.group(2).split(","):
                    modules[name].append((match.group(1), port.strip()))
    return modules


def write_threshold_wrappers(path):
    """Write LVT and SLVT cells as wrappers of the kit's RVT models, which have the same function."""
    wrappers = []
    for model in kit_models():
        for name, ports in sorted(read_modules(model).items()):
            if not name.endswith("_ASAP7_75t_R"):
                continue
            stem = name[: -len("R")]
            for suffix in THRESHOLD_SUFFIXES:
                lines = [f"module {stem}{suffix} ({', '.join(port for _, port in ports)});"]
                lines += [f"  {direction} {port};" for direction, port in ports]
                connections = ", ".join(f".{port}({port})" for _, port in ports)
                lines.append(f"  {name} u_cell ({connections});")
                lines.append("endmodule")
                wrappers.append("\n".join(lines))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("// Threshold variants of the kit's cell models, written by scripts/sim_files.py\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(wrappers) + "\n")
    print(f"sim_files: {len(wrappers)} threshold wrappers in {path}", flush=True)
    return path


def design(path):
    with open(path) as handle:
        return json.load(handle)


def rtl_list(args):
    description = design(args.design)
    files = list(description["files"])
    files += sorted(glob.glob("models/cells/*.sv")) + sorted(glob.glob("models/sram/*.sv"))
    if args.bench:
        files += description["bench"]["files"]
    return files


def netlist_list(args):
    files = kit_models()
    files.append(write_threshold_wrappers(os.path.join(os.path.dirname(os.path.abspath(args.output)),
                                                       "threshold_cells.v")))
    files += sorted(glob.glob("models/sram/*.sv"))
    files += args.netlist
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["rtl", "netlist"])
    parser.add_argument("--output", required=True, help="file list to write")
    parser.add_argument("--design", default="designs/vcarb.json", help="design description (rtl)")
    parser.add_argument("--bench", action="store_true", help="add the design's own testbench files (rtl)")
    parser.add_argument("--netlist", action="append", default=[], help="netlist file (netlist)")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of FILE")
    parser.add_argument("--add", action="append", default=[], help="file added at the end")
    args = parser.parse_args()

    files = rtl_list(args) if args.kind == "rtl" else netlist_list(args)
    for swap in args.swap:
        original, copy = swap.split("=", 1)
        if original not in files:
            sys.exit(f"sim_files: FAIL {original} is not among the files, so {copy} cannot replace it")
        files = [copy if f == original else f for f in files]
    files += args.add

    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        sys.exit(f"sim_files: FAIL missing files: {' '.join(missing)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"sim_files: {len(files)} files in {args.output}", flush=True)


if __name__ == "__main__":
    main()
