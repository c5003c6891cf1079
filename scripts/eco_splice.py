#!/usr/bin/env python3
"""Patched layout with the ECO's nets taken from their scratch route."""

import argparse
import sys
import time

from def_wiring import LayoutError, Technology, tokens_of


def net_statements(path, names):
    """Raw lines and connections of the named nets in a layout's NETS section, and the vias it defines."""
    found = {}
    vias = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not statement and words[:1] in (["NETS"], ["VIAS"]) and section is None:
                section = words[0]
                continue
            if not statement and section is not None and words == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            tokens = tokens_of(" ".join(statement))
            lines = statement
            statement = []
            if section == "VIAS":
                vias.add(tokens[1])
            elif tokens[1] in names:
                found[tokens[1]] = (lines, connections_of(tokens))
    if section is not None or statement:
        raise LayoutError(f"{path} ends inside {section or 'a statement'}")
    return found, vias


def connections_of(tokens):
    connections = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        connections.append(" ".join(tokens[position + 1:close]))
        position = close + 1
    return sorted(connections)


def used_vias(lines):
    """Names in a net's wiring that follow a point: its vias."""
    tokens = tokens_of(" ".join(lines))
    names = set()
    for position in range(1, len(tokens)):
        if tokens[position - 1] == ")" and tokens[position] not in ("(", "NEW", "RECT", ";", "+", "VIRTUAL", "MASK"):
            names.add(tokens[position])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched layout whose ECO nets are unrouted")
    parser.add_argument("--routed", required=True, help="scratch layout with the ECO's nets routed")
    parser.add_argument("--nets", required=True, help="file of the nets that the ECO changes, one a line")
    parser.add_argument("--lef", required=True, action="append", help="technology LEF; repeat for more")
    parser.add_argument("--out", required=True, help="layout to write")
    args = parser.parse_args()

    started = time.time()
    try:
        technology = Technology()
        for path in args.lef:
            technology.read_lef(path)
        with open(args.nets) as handle:
            changed = {line.strip() for line in handle if line.strip()}

        # Read the routed nets and check them against the patched ones
        routed, _ = net_statements(args.routed, changed)
        patched, patched_vias = net_statements(args.patched, changed)
        for name in sorted(changed):
            if name not in routed or name not in patched:
                raise LayoutError(f"net {name} is missing from {args.routed if name not in routed else args.patched}")
            if routed[name][1] != patched[name][1]:
                raise LayoutError(f"net {name} has other connections in {args.routed}")
            # A net left with its driver alone (the old next state of a rewired register) needs no wire
            if "ROUTED" not in " ".join(routed[name][0]).split() and len(routed[name][1]) > 1:
                raise LayoutError(f"net {name} has no wiring in {args.routed}")
            unknown = used_vias(routed[name][0]) - patched_vias - set(technology.via_layers)
            if unknown:
                raise LayoutError(f"net {name} uses vias that {args.patched} lacks: {' '.join(sorted(unknown))}")

        # Copy the patched layout with the routed nets in place
        section = None
        statement = []
        replaced = 0
        with open(args.patched) as handle, open(args.out, "w") as output:
            for line in handle:
                words = line.split()
                if not statement and section is None and words[:1] == ["NETS"]:
                    section = "NETS"
                elif not statement and section == "NETS" and words == ["END", "NETS"]:
                    section = None
                elif section == "NETS":
                    statement.append(line)
                    if not line.rstrip().endswith(";"):
                        continue
                    name = statement[0].split()[1]
                    if name in changed:
                        output.writelines(routed[name][0])
                        replaced += 1
                    else:
                        output.writelines(statement)
                    statement = []
                    continue
                output.write(line)
        if replaced != len(changed):
            raise LayoutError(f"{replaced} of {len(changed)} nets replaced")
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL eco_splice: {error}", flush=True)
        return 1
    print(f"eco_splice: {replaced} nets spliced into {args.out} in {time.time() - started:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
