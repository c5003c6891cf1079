#!/usr/bin/env python3
"""Design descriptions of a speed grade."""

import argparse
import json
import sys

PERIODS_NS = {
    "1250": {"clk_core": 0.8, "clk_port_in": 3.2},
}


def main():
    parser = argparse.ArgumentParser(description="Write a speed grade's design description from the default one.")
    parser.add_argument("--grade", required=True, choices=sorted(PERIODS_NS))
    parser.add_argument("--design", required=True, help="the default grade's description, designs/NAME.json")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="fail if OUTPUT differs instead of writing it")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Set each clock's period
    periods = PERIODS_NS[args.grade]
    for clock in design["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"grade_design: {args.design}: no period of {clock['port']} for grade {args.grade}")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    text = json.dumps(design, indent=2) + "\n"

    # Write or compare
    if args.check:
        try:
            with open(args.output) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"FAIL grade_design: {error}")
        if committed != text:
            sys.exit(f"FAIL grade_design: {args.output} differs from what {args.design} gives; run make grade-designs")
        print(f"PASS grade_design: {args.output} matches {args.design} at grade {args.grade}")
        return
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"grade_design: wrote {args.output} from {args.design} at grade {args.grade}")


if __name__ == "__main__":
    main()
