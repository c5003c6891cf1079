#!/usr/bin/env python3
"""Nets of a routed netlist that carry named functions, as connection points of a metal-only ECO.

Every net that no combinational cell drives (ports, register and macro outputs, clock gates) takes random
values, and the cells' Liberty functions give the rest. A point's function is written over registers and
ports, and a net is a candidate when it matches on every pattern. This picks nets; it proves nothing. The
ECO's equivalence check proves the result.
"""

import argparse
import gzip
import random
import re
import sys

FREE_OUTPUTS = ("GCLK",)


def read_liberty(paths):
    """Output pins and functions of each combinational cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth > 0 and position < len(text):
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    break
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and "direction : output" in re.sub(r"\s+", " ", pin.group(2)):
                    functions[pin.group(1)] = function.group(1)
            if functions:
                cells[name] = functions
    return cells


def compile_function(text):
    """Python expression of a Liberty function over pin values, masked later."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES"})
    return pins, compile(expression, text, "eval")


def read_netlist(path):
    """Instances (master, name, pin connections), input ports and assigns of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    inputs = []
    for declaration in re.finditer(r"\binput\s+(\[[^\]]*\]\s*)?([^;]+);", text):
        names = [name.strip() for name in declaration.group(2).split(",")]
        if declaration.group(1):
            high, low = (int(value) for value in re.findall(r"\d+", declaration.group(1)))
            for name in names:
                inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            inputs += names
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text)
    instances = []
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", body):
            if net:
                pins[pin] = net
        instances.append((master, name.lstrip("\\"), pins))
    return instances, inputs, assigns


def register_base(name):
    """RTL name of a register instance, without the synthesis suffix."""
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="lines of NAME EXPRESSION")
    parser.add_argument("--out", required=True, help="Tcl file that sets eco_points(NAME)")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--most", type=int, default=8, help="candidates kept a point")
    args = parser.parse_args()

    # Read the cells and the design
    library = read_liberty(args.liberty)
    instances, inputs, assigns = read_netlist(args.netlist)
    print(f"eco_points: {len(instances)} instances, {len(library)} combinational masters read")
    compiled = {}
    cells_by_name = {}
    drivers = {}
    loads = {}
    registers = {}
    for master, name, pins in instances:
        functions = library.get(master) or {}
        for pin, net in pins.items():
            if pin in functions:
                drivers[net] = (master, pin, pins)
            elif pin not in ("Q", "QN") + FREE_OUTPUTS:
                loads[net] = loads.get(net, 0) + 1
        if not functions and ("QN" in pins or "Q" in pins):
            registers.setdefault(register_base(name), []).append((name, pins))
        cells_by_name[name] = pins
        for pin, function in functions.items():
            if (master, pin) not in compiled:
                compiled[(master, pin)] = compile_function(function)
    aliases = {left: right for left, right in assigns}

    def name_of(net):
        return aliases.get(net, net)

    def evaluate(values, net, width_mask, fresh):
        """Value of a net, giving each free net fresh() on first use."""
        net = name_of(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = fresh(current)
                stack.pop()
                continue
            master, pin, pins = drivers[current]
            names, code = compiled[(master, pin)]
            for name in names:
                if name not in pins:
                    raise SystemExit(f"eco_points: FAIL pin {name} of {master} driving {current} is unconnected")
            missing = [name_of(pins[name]) for name in names if name_of(pins[name]) not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: values[name_of(pins[name])] for name in names}
            scope["ONES"] = width_mask
            values[current] = eval(code, {}, scope) & width_mask
            stack.pop()
        return values[net]

    def support(net, limit):
        """Free nets in a net's fan-in cone, or None past LIMIT."""
        seen = set()
        free = set()
        stack = [name_of(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in drivers:
                free.add(current)
                if len(free) > limit:
                    return None
                continue
            master, pin, pins = drivers[current]
            stack.extend(name_of(pins[name]) for name in compiled[(master, pin)][0])
        return free

    # Point functions over a table of net values
    class Functions:
        def __init__(self, values, width_mask, fresh):
            self.values = values
            self.mask = width_mask
            self.fresh = fresh
            self.used = set()

        def net(self, net):
            self.used.add(name_of(net))
            return evaluate(self.values, net, self.mask, self.fresh)

        def reg(self, name):
            found = registers.get(name)
            if not found or len(found) != 1:
                raise SystemExit(f"eco_points: FAIL register {name} matches {len(found or [])} instances")
            pins = found[0][1]
            return (~self.net(pins["QN"])) & self.mask if "QN" in pins else self.net(pins["Q"])

        def port(self, name):
            if name not in inputs:
                raise SystemExit(f"eco_points: FAIL no input port {name}")
            return self.net(name)

        def pin(self, name, pin_name):
            found = registers.get(name)
            pins = found[0][1] if found and len(found) == 1 else cells_by_name.get(name)
            if not pins or pin_name not in pins:
                raise SystemExit(f"eco_points: FAIL no pin {pin_name} on {name}")
            return self.net(pins[pin_name])

        def equals(self, name, bits, constant):
            result = self.mask
            for bit in range(bits):
                state = self.reg(f"{name}[{bit}]")
                result &= state if (constant >> bit) & 1 else (~state & self.mask)
            return result

        def run(self, expression):
            scope = {"reg": self.reg, "port": self.port, "pin": self.pin, "equals": self.equals}
            return eval(expression, {}, scope) & self.mask

    # Simulate random patterns
    width = args.patterns
    mask = (1 << width) - 1
    generator = random.Random(args.seed)
    values = {}

    def random_value(net):
        return generator.getrandbits(width)

    # Bias registers that a point decodes
    # A decode of twelve bits is true on one random pattern in 4,096, so half of the patterns give a line's
    # register bits its constant ("bias NAME BITS VALUE").
    lines = []
    with open(args.points) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "bias" and len(fields) == 4:
                name, bits, constant = fields[1], int(fields[2]), int(fields[3], 0)
                chosen = generator.getrandbits(width)
                for bit in range(bits):
                    found = registers.get(f"{name}[{bit}]")
                    if not found or len(found) != 1:
                        raise SystemExit(f"eco_points: FAIL register {name}[{bit}] matches {len(found or [])} instances")
                    state = (generator.getrandbits(width) & ~chosen) | (chosen if (constant >> bit) & 1 else 0)
                    pins = found[0][1]
                    if "QN" in pins:
                        values[name_of(pins["QN"])] = ~state & mask
                    else:
                        values[name_of(pins["Q"])] = state & mask
                continue
            if len(fields) < 2:
                raise SystemExit(f"eco_points: FAIL line {number} of {args.points} is not NAME EXPRESSION")
            lines.append((fields[0], line.split("#", 1)[0].split(None, 1)[1].strip()))

    for net in list(drivers):
        evaluate(values, net, mask, random_value)

    # Match the nets, then prove each candidate exactly over the point's own support
    # A candidate must depend on no net outside the point's function, and equal it on every assignment of
    # those nets (at most 20 of them).
    by_value = {}
    for net, signature in values.items():
        by_value.setdefault(signature, []).append(net)
    failed = False
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_points.py from {args.netlist} and {args.points}\n")
        for name, expression in lines:
            functions = Functions(values, mask, random_value)
            target = functions.run(expression)
            if target in (0, mask):
                print(f"eco_points: FAIL point {name} is constant on {width} patterns")
                failed = True
                continue
            point_support = set()
            for used in functions.used:
                found = support(used, 20)
                if found is None:
                    raise SystemExit(f"eco_points: FAIL point {name} depends on more than 20 free nets")
                point_support |= found
            variables = sorted(point_support)
            size = 1 << len(variables)
            exact_mask = (1 << size) - 1
            exact = {}
            for index, variable in enumerate(variables):
                pattern = 0
                for row in range(size):
                    if (row >> index) & 1:
                        pattern |= 1 << row
                exact[variable] = pattern

            def outside(net):
                raise KeyError(net)

            exact_target = Functions(dict(exact), exact_mask, outside).run(expression)
            proved = []
            for net in sorted(by_value.get(target, []), key=lambda net: (loads.get(net, 0), net)):
                found = support(net, len(variables))
                if found is None or not found <= point_support:
                    continue
                if evaluate(dict(exact), net, exact_mask, outside) == exact_target:
                    proved.append(net)
            if not proved:
                print(f"eco_points: FAIL no net carries {name} = {expression}")
                failed = True
                continue
            print(f"eco_points: {name} = {expression}: {len(proved)} nets over {len(variables)} free nets, "
                  f"first {proved[0]} ({loads.get(proved[0], 0)} loads)")
            kept = " ".join("{" + net + "}" for net in proved[:args.most])
            out.write(f"set eco_points({name}) [list {kept}]\n")
    if failed:
        sys.exit(1)
    print(f"eco_points: PASS {len(lines)} points written to {args.out}")


if __name__ == "__main__":
    main()
