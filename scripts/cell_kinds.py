#!/usr/bin/env python3
"""Routed cells by kind."""

import argparse
import csv
import re
import sys

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
FILLER_MASTER = re.compile(r"^(FILLER|DECAP)")
TIE_MASTER = re.compile(r"^TIE")
FLOP_MASTER = re.compile(r"^(DFF|SDF|DHLx|DLL|ICG)")
SYNTHESIZED_NAME = re.compile(r"^[_0-9]")

# Names given by the layout
# The tree builder names its buffers clkbuf and clkload, and the flow names the buffer that clocks the divider
# from the root (clk_core_root_buf), the chain that delays the core tree (clk_core_delay_buf) after its clock
# port, the chain before the control clock's mux (clk_ctl_lag_buf), those before the port clocks' muxes
# (port_clockN_PIN_delay_buf) and those ahead of the core tree's earliest leaves (clk_core_trim_buf). The
# repairs number their cells after a fixed word.
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_\w+_(root|delay|lag|trim)_buf\d*$|port_clock\d+_\w+_delay_buf\d*$)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|clone_?|max_length|max_cap|load_slew|wire|remap)\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
TAP_NAME = re.compile(r"^(TAP|PHY)_")
SPARE_NAME = re.compile(r"^spare_g\d+_")

KINDS = [
    ("logic", "Logic"),
    ("flop", "Flops and clock gates"),
    ("macro", "SRAM macros and partitions"),
    ("clock", "Clock tree"),
    ("hold", "Hold repair"),
    ("repair", "Timing and design repair"),
    ("port", "Port and pin buffers"),
    ("tap", "Taps and end caps"),
    ("tie", "Tie cells"),
    ("spare", "Spare cells"),
]
FILLER_KIND = ("filler", "Fillers and decaps")

VERILOG_TOKEN = re.compile(r'\\\S+|/\*.*?\*/|//[^\n]*|"[^"]*"|[A-Za-z_][\w$]*|[0-9][\w\'.]*|\S', re.S)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}


class InputError(Exception):
    pass


def read_netlist(path, top):
    """Instance names and masters of the top module of a flat netlist."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    modules = {}
    module = None
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//"):
            continue
        if token == "endmodule":
            if module is None or statement:
                raise InputError(f"{path}: endmodule out of place")
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue

        # Sort one statement
        words, statement = statement, []
        if words[0] == "module":
            if module is not None:
                raise InputError(f"{path}: module {words[1]} inside module {module}")
            module = words[1]
            modules[module] = {}
            continue
        if module is None:
            raise InputError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        if words[0] in DECLARATIONS:
            continue
        if len(words) < 3:
            raise InputError(f"{path}: unparsed statement in {module}: {' '.join(words)}")
        position = 1
        if words[position] == "#":
            depth = 0
            for position in range(2, len(words)):
                depth += {"(": 1, ")": -1}.get(words[position], 0)
                if depth == 0:
                    break
            position += 1
        if position + 1 >= len(words) or words[position + 1] != "(" or \
                not IDENTIFIER.match(words[0]) or not IDENTIFIER.match(words[position]):
            raise InputError(f"{path}: unparsed statement in {module}: {' '.join(words[:6])}")
        name = words[position]
        if name.startswith("\\"):
            name = name[1:]
        if name in modules[module]:
            raise InputError(f"{path}: instance {name} twice in {module}")
        modules[module][name] = words[0]
    if module is not None or statement:
        raise InputError(f"{path}: ends inside module {module}")

    if top not in modules:
        raise InputError(f"{path}: no module {top} (modules: {', '.join(sorted(modules)) or 'none'})")
    instances = modules[top]
    nested = sorted({master for master in instances.values() if master in modules})
    if nested:
        raise InputError(f"{path}: {top} is not flat, it instantiates {', '.join(nested)}")
    return instances


def read_def(path):
    """Design name and the components of a DEF, names unescaped."""
    design = None
    declared = None
    components = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        inside = False
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    if len(words) < 3 or not words[1].isdigit():
                        raise InputError(f"{path}: unparsed line: {line.strip()}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise InputError(f"{path}: component without its semicolon: {' '.join(statement[:3])}")
                break
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise InputError(f"{path}: unparsed component: {' '.join(statement[:6])}")
                name = re.sub(r"\\(.)", r"\1", statement[1])
                components.append((name, statement[2]))
                statement = []
        else:
            raise InputError(f"{path}: no complete COMPONENTS section")
    if design is None:
        raise InputError(f"{path}: no DESIGN line")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return design, components


def master_kind(master):
    """Kind of a synthesized instance by its master."""
    if not STANDARD_CELL.match(master):
        return "macro"
    if FILLER_MASTER.match(master):
        return "filler"
    if TIE_MASTER.match(master):
        return "tie"
    if FLOP_MASTER.match(master):
        return "flop"
    return "logic"


def kinds_of(name, master, synthesized):
    """Every kind that one routed instance fits."""
    standard = bool(STANDARD_CELL.match(master))
    added = not synthesized and standard
    kinds = []
    if FILLER_MASTER.match(master):
        kinds.append("filler")
    if added and SPARE_NAME.match(name):
        return ["spare"]
    if TIE_MASTER.match(master) and standard:
        kinds.append("tie")
    if synthesized and master_kind(master) in {"logic", "flop", "macro"}:
        kinds.append(master_kind(master))
    if added and TAP_NAME.match(name):
        kinds.append("tap")
    if added and CLOCK_NAME.match(name):
        kinds.append("clock")
    if added and HOLD_NAME.match(name):
        kinds.append("hold")
    if added and REPAIR_NAME.match(name):
        kinds.append("repair")
    if added and PORT_BUFFER_NAME.match(name):
        kinds.append("port")
    return kinds


def classify(components, netlist):
    """Count the routed instances by kind against the synthesized ones."""
    synthesized = {key: 0 for key, _ in KINDS + [FILLER_KIND]}
    removed = dict.fromkeys(synthesized, 0)
    added = dict.fromkeys(synthesized, 0)
    routed = dict.fromkeys(synthesized, 0)
    for master in netlist.values():
        synthesized[master_kind(master)] += 1

    faults = []
    seen = set()
    repair_words = {}
    for name, master in components:
        if name in seen:
            faults.append(f"{name} ({master}) is placed twice")
            continue
        seen.add(name)
        in_netlist = name in netlist
        kinds = kinds_of(name, master, in_netlist)
        if SYNTHESIZED_NAME.match(name) and not in_netlist and not kinds:
            faults.append(f"{name} ({master}) has a synthesized name but is not in the synthesized netlist")
            continue
        if len(kinds) != 1:
            what = "fits no kind" if not kinds else f"fits {len(kinds)} kinds ({', '.join(kinds)})"
            faults.append(f"{name} ({master}) {what}")
            continue
        kind = kinds[0]
        if in_netlist and master_kind(netlist[name]) != kind:
            faults.append(f"{name} was synthesized as {netlist[name]} and is routed as {master} ({kind})")
            continue
        routed[kind] += 1
        if not in_netlist:
            added[kind] += 1
        if kind == "repair":
            word = re.match(r"[a-z_]+[a-z]", name).group(0)
            repair_words[word] = repair_words.get(word, 0) + 1

    for name, master in netlist.items():
        if name not in seen:
            removed[master_kind(master)] += 1
    return synthesized, removed, added, routed, repair_words, faults


def table_rows(synthesized, removed, added, routed):
    """Rows of kind, synthesized, removed, added and routed, the total and the fillers last."""
    rows = [[title, synthesized[key], removed[key], added[key], routed[key]] for key, title in KINDS]
    total = [sum(row[column] for row in rows) for column in range(1, 5)]
    rows.append(["Total", *total])
    key, title = FILLER_KIND
    rows.append([f"{title} (not in the total)", synthesized[key], removed[key], added[key], routed[key]])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--output", help="file for the table, written only when every instance has a kind")
    parser.add_argument("--csv", help="file for the same table as CSV")
    args = parser.parse_args()

    # Read both inputs
    try:
        print(f"cell_kinds: reading {args.def_file}", file=sys.stderr, flush=True)
        design, components = read_def(args.def_file)
        print(f"cell_kinds: {design}: {len(components)} components; reading {args.netlist}",
              file=sys.stderr, flush=True)
        netlist = read_netlist(args.netlist, design)
    except InputError as error:
        print(f"FAIL cell-kinds: {error}")
        return 1
    print(f"cell_kinds: {design}: {len(netlist)} synthesized instances", file=sys.stderr, flush=True)

    # Sort every instance into exactly one kind
    synthesized, removed, added, routed, repair_words, faults = classify(components, netlist)
    if faults:
        for fault in faults[:20]:
            print(f"FAIL cell-kinds: {design}: {fault}")
        if len(faults) > 20:
            print(f"FAIL cell-kinds: {design}: {len(faults) - 20} more instances like these")
        return 1

    # Check the sums
    rows = table_rows(synthesized, removed, added, routed)
    total = rows[-2]
    if total[1] != len(netlist) or total[1] - total[2] + total[3] != total[4] or \
            total[4] + routed["filler"] != len(components):
        print(f"FAIL cell-kinds: {design}: the table does not add up ({total[1:]} against "
              f"{len(netlist)} synthesized and {len(components)} routed)")
        return 1

    # Write the table
    placed = total[4] - routed["macro"] - routed["tap"]
    synthesized_standard = total[1] - synthesized["macro"]
    lines = [f"Routed cells of {design} by kind", "",
             f"DEF      {args.def_file}", f"Netlist  {args.netlist}", ""]
    header = ["Kind", "Synthesized", "Removed", "Added", "Routed"]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{header[0]:<{width}}" + "".join(f"{word:>13}" for word in header[1:]))
    for row in rows:
        if row[0] in ("Total", rows[-1][0]):
            lines.append("-" * (width + 52))
        lines.append(f"{row[0]:<{width}}" + "".join(f"{value:>13,}" for value in row[1:]))
    lines += ["",
              f"Synthesized {total[1]:,} - removed {total[2]:,} + added {total[3]:,} = routed {total[4]:,}",
              f"Standard cells without macros: synthesized {synthesized_standard:,}, "
              f"placed {placed:,} (taps left out)",
              "Timing and design repair by name: " +
              (", ".join(f"{word} {count:,}" for word, count in
                         sorted(repair_words.items(), key=lambda item: -item[1])) or "none")]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "kind", "synthesized", "removed", "added", "routed"])
            for row in rows:
                writer.writerow([design, *row])
    print(f"cell_kinds: {design}: every instance has one kind", file=sys.stderr, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
