#!/usr/bin/env python3
"""Throughput figures of a workload run against the specification's limits."""

import argparse
import re
import sys

MIN_BEATS_PER_32 = 25
MAX_HOLDOFF_CYCLES = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulator log of the +test=workload run")
    parser.add_argument("--label", default="workload", help="name of the run in the report")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL {args.label}: cannot read {args.log}: {error}")
        return 1

    # Read the figures
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (-?\d+)\s*$", text, re.M):
        figures[name] = int(value)
    faults = []
    for name in ("egress_beats_min32", "link_holdoff_cycles"):
        if name not in figures:
            faults.append(f"the run printed no FIGURE {name}")
    if not faults:
        beats = figures["egress_beats_min32"]
        holdoff = figures["link_holdoff_cycles"]
        print(f"{args.label}: egress_beats_min32 {beats} (limit >= {MIN_BEATS_PER_32}), "
              f"link_holdoff_cycles {holdoff} (limit {MAX_HOLDOFF_CYCLES})")
        if beats < MIN_BEATS_PER_32:
            faults.append(f"egress_beats_min32 is {beats}, below {MIN_BEATS_PER_32}")
        if holdoff > MAX_HOLDOFF_CYCLES:
            faults.append(f"link_holdoff_cycles is {holdoff}, above {MAX_HOLDOFF_CYCLES}")

    # Report the bench's own verdict, which the figures do not depend on
    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b", line)]
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS", text, re.M) else "no BENCH PASS"
    print(f"{args.label}: note: the bench's own verdict is {verdict}, with {len(errors)} ERROR lines"
          + (f", first: {errors[0].strip()}" if errors else ""))

    if faults:
        for fault in faults:
            print(f"FAIL {args.label}: {fault}")
        return 1
    print(f"PASS {args.label}: throughput within the specification's limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
