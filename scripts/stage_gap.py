#!/usr/bin/env python3
"""Timing gap from each layout stage to sign-off."""

import argparse
import csv
import math
import os
import sys

FIELDS = ["endpoint", "end_kind", "end_clock", "startpoint", "start_kind", "start_clock", "slack_ps"]
KINDS = {"port", "register", "sram", "partition", "clock_gate", "gate"}
HEADER_KEYS = ["level", "stage", "check", "scene", "database", "parasitics", "constraints"]
CHECKS = [("setup", "func_SS", ""), ("hold", "func_FF", " (for information)")]


class InputError(Exception):
    pass


def read_dump(path, level, stage, check):
    """Endpoints of one stage's dump, and its header."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing")
    header = {}
    endpoints = {}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                key, _, value = line[1:].strip().partition(" ")
                if key in HEADER_KEYS:
                    header[key] = value
                continue
            fields = line.split("\t")
            try:
                if len(fields) != len(FIELDS) or fields[1] not in KINDS or fields[4] not in KINDS:
                    raise ValueError
                slack = float(fields[6])
                if not math.isfinite(slack):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: line not understood: {line}")
            if fields[0] in endpoints:
                raise InputError(f"{path}:{number}: endpoint {fields[0]} is listed twice")
            endpoints[fields[0]] = dict(zip(FIELDS, fields[:6]), slack=slack)
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} in the header")
    expected = {"level": level, "stage": stage, "check": check}
    for key, value in expected.items():
        if header[key] != value:
            raise InputError(f"{path}: {key} is {header[key]}, not {value}")
    if not endpoints:
        raise InputError(f"{path} lists no endpoint")
    return header, endpoints


def path_class(entry):
    """Class of an endpoint's worst path, first match wins."""
    start, end = entry["start_kind"], entry["end_kind"]
    if end == "partition":
        return "into a partition"
    if start == "partition":
        return "out of a partition"
    if end == "sram":
        return "into an SRAM"
    if start == "sram":
        return "out of an SRAM"
    if end == "clock_gate":
        return "into a clock gate"
    if start == "port" and end == "register":
        return "input port to register"
    if start == "register" and end == "port":
        return "register to output port"
    if start == "port" and end == "port":
        return "input port to output port"
    if start == "register" and end == "register":
        if entry["start_clock"] == entry["end_clock"]:
            return f"register to register, {entry['end_clock']}"
        return "register to register, between clocks"
    return f"other ({start} to {end})"


def class_order(level, names):
    """The fixed classes of a level first, then any others that occur."""
    fixed = ["register to register, clk_core"]
    fixed += ["register to register, clk_ctl"] if level == "vcarb" else ["register to register, clk_port"]
    fixed += ["register to register, between clocks", "into an SRAM", "out of an SRAM", "into a clock gate",
              "input port to register", "register to output port"]
    if level == "vcarb":
        fixed += ["into a partition", "out of a partition"]
    return fixed + sorted(set(names) - set(fixed))


def quantile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def gap_table(level, stages, dumps, window):
    """Rows of one check: class by stage, with the critical endpoints' gaps."""
    signoff = dumps["signoff"][1]
    classes = {}
    for stage in stages + ["signoff"]:
        for name, entry in dumps[stage][1].items():
            classes.setdefault(name, path_class(signoff.get(name, entry)))
    rows = []
    largest = {"class": {}, "level": {}}
    for name in class_order(level, classes.values()):
        members = [endpoint for endpoint, kind in classes.items() if kind == name]
        signed = [endpoint for endpoint in members if endpoint in signoff]
        signoff_worst = min((signoff[endpoint]["slack"] for endpoint in signed), default=None)
        critical = [endpoint for endpoint in signed if signoff[endpoint]["slack"] <= signoff_worst + window] \
            if signed else []
        for stage in stages:
            slacks = dumps[stage][1]
            present = [endpoint for endpoint in members if endpoint in slacks]
            gaps = [(slacks[endpoint]["slack"] - signoff[endpoint]["slack"], endpoint)
                    for endpoint in critical if endpoint in slacks]
            row = {
                "class": name, "stage": stage, "endpoints": len(present),
                "worst": min((slacks[endpoint]["slack"] for endpoint in present), default=None),
                "signoff_endpoints": len(signed), "signoff_worst": signoff_worst,
                "critical": len(critical), "joined": len(gaps),
                "median": quantile([gap for gap, _ in gaps], 0.5) if gaps else None,
                "p90": quantile([gap for gap, _ in gaps], 0.9) if gaps else None,
                "largest": max(gaps) if gaps else None,
            }
            rows.append(row)
            if gaps and (stage not in largest["class"] or max(gaps)[0] > largest["class"][stage][0]):
                largest["class"][stage] = max(gaps) + (name,)

    # Largest gap near the level's worst
    largest["worst"] = min(entry["slack"] for entry in signoff.values())
    near = [endpoint for endpoint, entry in signoff.items() if entry["slack"] <= largest["worst"] + window]
    for stage in stages:
        slacks = dumps[stage][1]
        gaps = [(slacks[endpoint]["slack"] - signoff[endpoint]["slack"], endpoint, classes[endpoint])
                for endpoint in near if endpoint in slacks]
        if gaps:
            largest["level"][stage] = max(gaps)
    return rows, largest


def number(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dumps", required=True, help="folder of the router sessions' endpoint lists")
    parser.add_argument("--stages", nargs="+", required=True, help="layout stages, in order, before sign-off")
    parser.add_argument("--window", type=float, default=100.0, help="critical window above the worst, ps")
    parser.add_argument("--output", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    lines = []
    records = []
    try:
        for check, scene, title in CHECKS:
            dumps = {}
            for stage in args.stages + ["signoff"]:
                path = os.path.join(args.dumps, f"{stage}_{check}.tsv")
                dumps[stage] = read_dump(path, args.level, stage, check)
                if dumps[stage][0]["scene"] != scene:
                    raise InputError(f"{path}: scene is {dumps[stage][0]['scene']}, not {scene}")
            rows, largest = gap_table(args.level, args.stages, dumps, args.window)
            lines += section(args, check, scene, title, dumps, rows, largest)
            for row in rows:
                header = dumps[row["stage"]][0]
                records.append([args.level, check, scene, row["class"], row["stage"], header["database"],
                                header["parasitics"], dumps["signoff"][0]["parasitics"], row["endpoints"],
                                number(row["worst"]), row["signoff_endpoints"], number(row["signoff_worst"]),
                                row["critical"], row["joined"], number(row["median"]), number(row["p90"]),
                                number(row["largest"] and row["largest"][0]),
                                row["largest"][1] if row["largest"] else ""])
    except InputError as error:
        print(f"FAIL stage-gap: {args.level}: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "check", "scene", "class", "stage", "database", "parasitics",
                         "signoff_parasitics", "endpoints", "worst_ps", "signoff_endpoints", "signoff_worst_ps",
                         "critical", "joined", "gap_median_ps", "gap_p90_ps", "gap_largest_ps",
                         "largest_endpoint"])
        writer.writerows(records)
    print("\n".join(lines))
    return 0


def section(args, check, scene, title, dumps, rows, largest):
    """Text of one check: what was read, the table and the line of the largest gaps."""
    lines = [f"{check.capitalize()} gap from each layout stage to sign-off, {args.level}, {scene}{title}", ""]
    lines.append("Read:")
    for stage in args.stages + ["signoff"]:
        header = dumps[stage][0]
        lines.append(f"  {stage:8s} {header['database']}")
        lines.append(f"  {'':8s} {header['parasitics']}")
    lines.append("")
    constraints = sorted({dumps[stage][0]["constraints"] for stage in args.stages + ["signoff"]})
    lines.append(f"Constraints: {', '.join(constraints)}")
    lines.append("")
    lines.append("Every column is timed by the router with these constraints, the sign-off column too, on sign-off's")
    lines.append("extraction. An endpoint takes the class of its worst path at sign-off (or at its own stage, where")
    lines.append("sign-off lacks it). The gap is the stage's slack less sign-off's, in ps, positive where the stage")
    lines.append("was optimistic. Its median, 90th percentile and largest value are taken over the class's critical")
    lines.append(f"endpoints, those within {args.window:.0f} ps of the class's worst sign-off slack.")
    lines.append("")
    width = max(len(row["class"]) for row in rows)
    heading = (f"{'class':{width}s}  {'stage':8s} {'ends':>6s} {'worst':>8s} {'signoff':>8s} {'critical':>9s}"
               f" {'median':>7s} {'p90':>7s} {'largest':>8s}")
    lines.append(heading)
    lines.append("-" * len(heading))
    previous = None
    for row in rows:
        name = row["class"] if row["class"] != previous else ""
        previous = row["class"]
        critical = f"{row['joined']}/{row['critical']}" if row["critical"] else "-"
        lines.append(f"{name:{width}s}  {row['stage']:8s} {row['endpoints']:6d} {number(row['worst']):>8s}"
                     f" {number(row['signoff_worst']):>8s} {critical:>9s} {number(row['median'], True):>7s}"
                     f" {number(row['p90'], True):>7s}"
                     f" {number(row['largest'] and row['largest'][0], True):>8s}")
    lines.append("")
    lines.append("Critical is the number of the class's critical endpoints found at the stage, of those at sign-off.")
    lines.append("")
    for key, label in [("class", "the critical endpoints"),
                       ("level", f"the endpoints within {args.window:.0f} ps of the level's worst sign-off slack"
                                 f" ({largest['worst']:.1f} ps)")]:
        found = largest[key]
        if not found:
            continue
        parts = [f"{stage} {found[stage][0]:+.1f}" for stage in args.stages if stage in found]
        lines.append(f"{args.level} {check}: largest optimistic gap of {label}, ps: " + ", ".join(parts))
        for stage in args.stages:
            if stage in found:
                gap, endpoint, name = found[stage]
                lines.append(f"  {stage:8s} {gap:+7.1f}  {endpoint} ({name})")
    lines.append("")
    return lines


if __name__ == "__main__":
    sys.exit(main())
