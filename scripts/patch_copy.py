#!/usr/bin/env python3
"""Changed copy of a source file, for a check's variant or its bad input."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", help="JSON case with file, find, replace and reason")
    parser.add_argument("--file", help="source file, in place of the case's own")
    parser.add_argument("--regex", help="pattern that must match exactly once, when no case is given")
    parser.add_argument("--replace", help="replacement of the pattern")
    parser.add_argument("--first", action="store_true", help="change only the first of several matches")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--swap-file", help="file that receives SOURCE=COPY, for a simulation's file list")
    args = parser.parse_args()

    # Read the change
    first = args.first
    every = False
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
        source = args.file or case.get("file")
        if not source:
            sys.exit(f"patch_copy: FAIL {args.case} names no file, so give --file")
        pattern = case["pattern"] if "pattern" in case else re.escape(case["find"])
        replacement = case["replace"] if "pattern" in case else case["replace"].replace("\\", "\\\\")
        first = first or case.get("first", False)
        every = case.get("all", False)
        print(f"patch_copy: {os.path.basename(args.case)}: {case['reason']}", flush=True)
    elif args.file and args.regex and args.replace is not None:
        source, pattern, replacement = args.file, args.regex, args.replace
    else:
        sys.exit("patch_copy: FAIL give --case, or --file with --regex and --replace")

    # Apply the change
    with open(source) as handle:
        text = handle.read()
    if first:
        changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    else:
        changed, count = re.subn(pattern, replacement, text, flags=re.S)
    if count != 1 and not (every and count > 0):
        sys.exit(f"patch_copy: FAIL the change matches {count} places in {source}, not {'any' if every else 'one'}")
    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write(changed)
    print(f"patch_copy: {source} -> {copy}, {count} places changed", flush=True)
    if args.swap_file:
        with open(args.swap_file, "w") as handle:
            handle.write(f"{source}={copy}\n")


if __name__ == "__main__":
    main()
