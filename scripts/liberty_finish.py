#!/usr/bin/env python3
"""Last touches of the top's timing model: forwarded clock arcs and setup and hold guards."""

import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def find_group(text, head):
    """Start and end of the first group that begins with the pattern head."""
    match = re.search(head, text)
    if match is None:
        return None
    return match.start(), block_end(text, match.start())


def timing_groups(pin_text):
    groups = []
    position = 0
    while True:
        match = re.search(r"\btiming\s*\(\s*\)\s*\{", pin_text[position:])
        if match is None:
            return groups
        start = position + match.start()
        end = block_end(pin_text, start)
        groups.append(pin_text[start:end])
        position = end


def add_guard(model, guard, kind):
    """The model with guard added to each value of every arc of the kind (setup_ or hold_), and their count."""
    pieces = []
    position = 0
    count = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", model):
        if match.start() < position:
            continue
        end = block_end(model, match.start())
        group = model[match.start():end]
        if re.search(r"timing_type\s*:\s*" + kind, group):
            group = re.sub(r'values\(([^)]*)\)', lambda values: "values(" + re.sub(
                r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + guard:.2f}".rstrip("0").rstrip("."),
                values.group(1)) + ")", group)
            count += 1
        pieces.append(model[position:match.start()])
        pieces.append(group)
        position = end
    pieces.append(model[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="timing model that lacks the arcs; rewritten in place")
    parser.add_argument("forwarded", help="timing model written without the port clocks")
    parser.add_argument("pins", nargs="+", help="output pins that carry a forwarded clock")
    parser.add_argument("--setup-guard", type=float, default=0.0, help="ps added to every setup arc")
    parser.add_argument("--hold-guard", type=float, default=0.0, help="ps added to every hold arc")
    args = parser.parse_args()

    with open(args.model) as handle:
        model = handle.read()
    with open(args.forwarded) as handle:
        forwarded = handle.read()

    # Collect each pin's arcs and the table templates that they name
    moved = {}
    templates = set()
    for pin in args.pins:
        head = r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin)
        span = find_group(forwarded, head)
        if span is None:
            sys.exit(f"liberty_finish: FAIL, {args.forwarded} has no pin {pin}")
        groups = timing_groups(forwarded[span[0]:span[1]])
        if not groups:
            sys.exit(f"liberty_finish: FAIL, pin {pin} has no arc in {args.forwarded}")
        moved[pin] = groups
        for group in groups:
            templates.update(re.findall(r"\(\s*(template_\d+)\s*\)", group))

    # Copy the templates under names of their own
    definitions = []
    for name in sorted(templates, key=lambda item: int(item.split("_")[1])):
        span = find_group(forwarded, r"\blu_table_template\s*\(\s*%s\s*\)\s*\{" % name)
        if span is None:
            sys.exit(f"liberty_finish: FAIL, template {name} is not defined in {args.forwarded}")
        definitions.append("  " + forwarded[span[0]:span[1]].replace(name, "forwarded_" + name) + "\n")
    cell = re.search(r"^\s*cell\s*\(", model, re.M)
    if cell is None:
        sys.exit(f"liberty_finish: FAIL, {args.model} has no cell")
    model = model[:cell.start()] + "".join(definitions) + model[cell.start():]

    # Put the arcs into each pin, which must have none yet
    for pin, groups in moved.items():
        head = r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin)
        span = find_group(model, head)
        if span is None:
            sys.exit(f"liberty_finish: FAIL, {args.model} has no pin {pin}")
        if timing_groups(model[span[0]:span[1]]):
            sys.exit(f"liberty_finish: FAIL, pin {pin} already has arcs in {args.model}")
        text = "".join("      " + re.sub(r"\((template_\d+)\)", r"(forwarded_\1)", group) + "\n" for group in groups)
        close = span[1] - 1
        model = model[:close] + text + "    " + model[close:]
        related = sorted(set(re.findall(r'related_pin\s*:\s*"([^"]+)"', "".join(groups))))
        print(f"liberty_finish: {pin}, {len(groups)} arcs from {', '.join(related)}")

    # Raise every setup and hold arc by its guard
    for kind, guard in (("setup", args.setup_guard), ("hold", args.hold_guard)):
        if not guard:
            continue
        model, count = add_guard(model, guard, kind + "_")
        if count == 0:
            sys.exit(f"liberty_finish: FAIL, {args.model} has no {kind} arc")
        print(f"liberty_finish: {count} {kind} arcs raised by {guard} ps")

    with open(args.model, "w") as handle:
        handle.write(model)


if __name__ == "__main__":
    main()
