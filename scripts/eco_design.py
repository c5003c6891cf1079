#!/usr/bin/env python3
"""Design description of a patched copy of the sources, for an ECO's sign-off configuration."""

import argparse
import json
import os


def moved(path, root):
    """A path under rtl/, tb/, doc/ or models/ moved into the copy."""
    if path.split("/", 1)[0] in ("rtl", "tb", "doc", "models"):
        return os.path.join(root, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the base's design description")
    parser.add_argument("--root", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Move every source into the copy
    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.root) for path in design["bench"]["files"]]
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key], args.root)
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"eco_design: FAIL missing in the copy: {' '.join(missing)}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.out} with {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
