#!/usr/bin/env python3
"""Copy of a patched layout in which every net but the ECO's is special."""

import argparse
import sys
import time

from def_wiring import SECTIONS, LayoutError, Layout, Technology, read_net, read_statement, tokens_of


def special_text(name, connections, use, shapes, layout, technology):
    """A held net as special wiring: its metal as rectangles and its vias as one-point paths."""
    lines = [f"    - {name} " + " ".join(f"( {connection} )" for connection in connections) + f" + USE {use}"]
    vias = []
    for shape in shapes:
        if shape[0] == "R":
            _, layer, x1, y1, x2, y2 = shape
            if any(value != int(value) for value in (x1, y1, x2, y2)):
                raise LayoutError(f"net {name}: a shape on {layer} ends between database units")
            lines.append(f"      + RECT {layer} ( {int(x1)} {int(y1)} ) ( {int(x2)} {int(y2)} )")
        else:
            _, via, x, y, orient = shape
            if orient != "N":
                raise LayoutError(f"net {name}: via {via} turned {orient}")
            layers = layout.via_layers.get(via) or technology.via_layers.get(via)
            bottom = min((layer for layer in layers if layer in technology.routing), key=technology.order.index)
            vias.append(f"{bottom} 0 ( {x} {y} ) {via}")
    if vias:
        lines.append(f"      + ROUTED {vias[0]}")
        lines.extend(f"      NEW {via}" for via in vias[1:])
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="patched layout, the ECO's nets unrouted")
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
        layout = Layout(args.layout)
        output = open(args.out, "w")
        special_lines = []
        special_count = 0
        kept_lines = []
        kept = set()
        held = 0
        section = None
        statement = []
        with open(args.layout) as handle, output:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                words = text.split()

                # Open and close sections
                if not statement and words:
                    if section is None and words == ["END", "DESIGN"]:
                        output.write(line)
                        continue
                    if section is None and words[0] in SECTIONS:
                        section = words[0]
                        layout.sections.setdefault(section, [])
                        if section not in ("SPECIALNETS", "NETS"):
                            output.write(line)
                        continue
                    if section is not None and words == ["END", section]:
                        if section == "NETS":
                            output.write(f"SPECIALNETS {special_count + held} ;\n")
                            output.writelines(special_lines)
                            output.write("END SPECIALNETS\n")
                            output.write(f"NETS {len(kept)} ;\n")
                            output.writelines(kept_lines)
                            output.write("END NETS\n")
                        elif section != "SPECIALNETS":
                            output.write(line)
                        section = None
                        continue

                # Hold the special nets until the others join them
                if section == "SPECIALNETS":
                    special_lines.append(line)
                    if text.startswith("- "):
                        special_count += 1
                    continue

                # Pass the rest through, reading the units, vias and rules on the way
                if section != "NETS":
                    output.write(line)
                    if not text or text.startswith("#"):
                        continue
                    statement.append(text)
                    if not text.endswith(";"):
                        continue
                    tokens = tokens_of(" ".join(statement))[:-1]
                    statement = []
                    if section is None and tokens[0] == "UNITS":
                        layout.units = int(tokens[3])
                    elif section in ("VIAS", "NONDEFAULTRULES"):
                        read_statement(layout, technology, section, tokens)
                    continue

                # Keep the ECO's nets and make the others special
                statement.append(line)
                if not text.endswith(";"):
                    continue
                tokens = tokens_of(" ".join(line.strip() for line in statement))[:-1]
                raw = statement
                statement = []
                name = tokens[1]
                if name in changed:
                    kept_lines.extend(raw)
                    kept.add(name)
                    continue
                connections, shapes = read_net(layout, technology, tokens, False)
                use = "SIGNAL"
                for position, token in enumerate(tokens[:-2]):
                    if token == "+" and tokens[position + 1] == "USE":
                        use = tokens[position + 2]
                special_lines.extend(text + "\n" for text in special_text(name, connections, use, shapes, layout,
                                                                          technology))
                held += 1
        if section is not None or statement:
            raise LayoutError(f"{args.layout} ends inside {section or 'a statement'}")
        missing = changed - kept
        if missing:
            raise LayoutError(f"the layout has no net {' '.join(sorted(missing))}")
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL eco_hold_nets: {error}", flush=True)
        return 1
    print(f"eco_hold_nets: {held} nets held as special, {len(kept)} left to route, {args.out} written in "
          f"{time.time() - started:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
