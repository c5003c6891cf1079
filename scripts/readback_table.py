#!/usr/bin/env python3
"""Boundary slack of the top's view against flat timing."""

import argparse
import sys


def read_figures(path, kinds):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] not in kinds:
                sys.exit(f"readback: FAIL, unread line in {path}: {line.strip()}")
            if words[0] == "slack":
                corner, group, check, slack = words[1:5]
                figures[("slack", corner, group, check)] = (float(slack), words[5], words[6])
            elif words[0] == "forwarded":
                figures[("forwarded", words[1], words[2])] = (float(words[3]), float(words[4]))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", action="append", required=True, help="one file a corner")
    parser.add_argument("--run", required=True, help="run that built the databases, as the table should name it")
    parser.add_argument("--tolerance", type=float, default=0.0, help="ps by which the view may be more optimistic")
    args = parser.parse_args()

    flat = read_figures(args.flat, {"slack", "forwarded", "reference", "mean"})
    view = {}
    for path in args.view:
        view.update(read_figures(path, {"slack", "forwarded"}))
    if not view:
        sys.exit("readback: FAIL, the view files hold no figure")

    # Slack of each group, view against flat
    print(f"readback: worst boundary slack in ps, top view against flat timing (run {args.run})")
    header = f"{'group':<12} {'corner':<6} {'check':<6} {'view':>8} {'flat':>8} {'view-flat':>9}  verdict"
    print(header)
    print("-" * len(header))
    optimistic = []
    for key in sorted(key for key in view if key[0] == "slack"):
        _, corner, group, check = key
        if key not in flat:
            sys.exit(f"readback: FAIL, flat timing has no {check} figure of {group} at {corner}")
        difference = view[key][0] - flat[key][0]
        verdict = "pessimistic" if difference < 0 else "equal" if difference == 0 else "optimistic"
        if difference > args.tolerance:
            optimistic.append(f"{group} {check} at {corner} by {difference:.1f} ps")
        print(f"{group:<12} {corner:<6} {check:<6} {view[key][0]:>8.1f} {flat[key][0]:>8.1f} {difference:>9.1f}  {verdict}")

    # Forwarded clocks at their pins
    print()
    print(f"{'clock pin':<12} {'corner':<6} {'view early:late':>18} {'flat early:late':>18}")
    for key in sorted(key for key in view if key[0] == "forwarded"):
        _, corner, pin = key
        if key not in flat:
            sys.exit(f"readback: FAIL, flat timing has no arrival at {pin} at {corner}")
        early, late = view[key]
        flat_early, flat_late = flat[key]
        print(f"{pin:<12} {corner:<6} {early:>8.1f}:{late:<9.1f} {flat_early:>8.1f}:{flat_late:<9.1f}")

    if optimistic:
        print(f"FAIL readback: the view is more optimistic than flat timing in {len(optimistic)} groups: " + "; ".join(optimistic))
        sys.exit(1)
    print(f"PASS readback: the view is nowhere more optimistic than flat timing (tolerance {args.tolerance} ps)")


if __name__ == "__main__":
    main()
