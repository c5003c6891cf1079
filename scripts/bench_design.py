#!/usr/bin/env python3
"""Design description whose testbench is a patched copy."""

import argparse
import json
import os


def moved(path, root):
    """A path under tb/ moved into the copy; the RTL stays where it is."""
    if path.split("/", 1)[0] == "tb":
        return os.path.join(root, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the committed design description")
    parser.add_argument("--root", required=True, help="folder of the copy that holds the patched tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point the bench and the reference model into the copy
    with open(args.design) as handle:
        design = json.load(handle)
    design["bench"]["files"] = [moved(path, args.root) for path in design["bench"]["files"]]
    if "model" in design:
        design["model"] = moved(design["model"], args.root)
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"bench_design: FAIL missing: {' '.join(missing)}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"bench_design: {args.out} with {len(design['bench']['plusargs'])} bench runs, testbench in {args.root}")


if __name__ == "__main__":
    main()
