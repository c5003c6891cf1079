#!/usr/bin/env python3
"""Whether two abstracts describe the same macro, whatever the order of their pins."""

import argparse
import sys


def blocks(path):
    """The macro's pins and obstructions as blocks of lines, and its other lines, comments left out."""
    pins = {}
    rest = []
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if current is None and words[0] in ("PIN", "OBS"):
                current = (words[0], words[1] if words[0] == "PIN" else "")
                pins[current] = [text]
                continue
            if current is not None:
                pins[current].append(text)
                if (current[0] == "PIN" and words == ["END", current[1]]) or (current[0] == "OBS" and words == ["END"]):
                    current = None
                continue
            rest.append(text)
    if current is not None:
        raise SystemExit(f"FAIL lef_same: {path} ends inside {' '.join(current)}")
    return pins, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first_pins, first_rest = blocks(args.first)
    second_pins, second_rest = blocks(args.second)
    differ = sorted(set(first_pins) ^ set(second_pins))
    differ += sorted(key for key in set(first_pins) & set(second_pins) if first_pins[key] != second_pins[key])
    if first_rest != second_rest:
        differ.append(("the header and footer", ""))
    if differ:
        names = ", ".join(" ".join(part for part in key if part) for key in differ[:10])
        print(f"FAIL lef_same: {args.second} differs from {args.first} in {len(differ)} places: {names}")
        return 1
    print(f"PASS lef_same: {args.second} holds the same {len(first_pins)} pins and obstructions as {args.first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
