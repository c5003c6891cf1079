#!/usr/bin/env python3
"""Top-level cell power by group, clock tree, cell class, register and spare cell."""

import argparse
import csv
import gzip
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict

SPARE_KINDS = ["inv0", "inv1", "nand2", "nor2", "aoi22", "oai22", "xor2", "buf", "delay0", "delay1", "tie"]
CLASSES = ["buffers and inverters", "clock gates", "clock muxes", "divider registers", "other cells"]
GROUPS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
          ("combinational", "combinational_power_mw")]
POWER_FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Names given by the layout
# The tree builder names its buffers clkbuf and clkload. The flow's delay chains end in root_buf, delay_buf or
# lag_buf and a number, and the number is dropped to name the chain.
TREE_BUFFER_NAME = re.compile(r"^(clkbuf_|clkload)")
CHAIN_NAME = re.compile(r"^(?P<stem>\w+_(root|delay|lag)_buf)\d*$")
SPARE_NAME = re.compile(r"^spare_g(?P<group>\d+)_(?P<kind>\w+)$")
DRIVE = re.compile(r"x\d*(p\d+)?(?=[a-z]*_)")

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'^\s*(pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
LIBERTY_STATE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
LIBERTY_MEMORY = re.compile(r"^\s*memory\s*\(")
LIBERTY_FLAG = re.compile(r'^\s*(is_macro_cell|interface_timing|is_pad|clock_gate_clock_pin)\s*:\s*"?true"?\s*;')
LIBERTY_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")

VERILOG_TOKEN = re.compile(r'\\\S+|/\*.*?\*/|//[^\n]*|"[^"]*"|[A-Za-z_][\w$]*|[0-9][\w\'.]*|\S', re.S)
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
CONSTANT = re.compile(r"^[0-9]+'[bhdoBHDO][0-9a-fA-FxzXZ_]+$|^[0-9]+$")

SDC_CLOCK = re.compile(r"^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{([^}]+)\}\]\s*$")
SDC_GENERATED = re.compile(r"^\s*create_generated_clock\s.*-name\s+(\S+)\s.*\[get_(pins|ports)\s+\{([^}]+)\}\]\s*$")


class InputError(Exception):
    pass


def progress(message):
    print(f"power_split: {message}", flush=True)


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing or empty")
    return path


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Inputs

def read_power(path):
    """Power of each instance of the sign-off's table, in watts."""
    instances = {}
    with open(require(path), errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_FIELDS:
            raise InputError(f"{path}: header is {header}, not {POWER_FIELDS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_FIELDS) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed line: {line.strip()[:120]}")
            if fields[0] in instances:
                raise InputError(f"{path} line {number}: instance {fields[0]} twice")
            instances[fields[0]] = (fields[1], values)
    if not instances:
        raise InputError(f"{path} lists no instance")
    return instances


def read_figures(path):
    """Sign-off's power figures, in mW."""
    try:
        with open(require(path)) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    wanted = [key for _, key in GROUPS] + ["macro_power_mw", "power_mw"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path} has no figure {', '.join(missing)} (was the power check run?)")
    return {key: float(figures[key]) for key in wanted}


def read_liberty(paths):
    """Pin directions and kind of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        try:
            with opener(require(path), "rt", errors="replace") as handle:
                for line in handle:
                    match = LIBERTY_CELL.match(line)
                    if match:
                        cell = cells.setdefault(match.group(1), {"pins": {}, "state": False, "macro": False,
                                                                 "memory": False, "pad": False, "gate": False,
                                                                 "gate_clock": None})
                        pin = None
                        continue
                    if cell is None:
                        continue
                    match = LIBERTY_PIN.match(line)
                    if match:
                        pin = match.group(2)
                        continue
                    match = LIBERTY_DIRECTION.match(line)
                    if match and pin is not None and pin not in cell["pins"]:
                        cell["pins"][pin] = match.group(1)
                        continue
                    if LIBERTY_STATE.match(line):
                        cell["state"] = True
                    elif LIBERTY_MEMORY.match(line):
                        cell["macro"] = True
                        cell["memory"] = True
                    elif LIBERTY_GATE.match(line):
                        cell["gate"] = True
                    else:
                        match = LIBERTY_FLAG.match(line)
                        if match:
                            flag = match.group(1)
                            if flag == "clock_gate_clock_pin":
                                cell["gate_clock"] = pin
                            elif flag == "is_pad":
                                cell["pad"] = True
                            else:
                                cell["macro"] = True
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
    return cells


def parse_connection(words, position, path, name):
    """Nets of one port connection, from the token after its opening parenthesis."""
    nets = []
    if words[position] == "{":
        position += 1
        while True:
            part, position = parse_connection(words, position, path, name)
            nets += part
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "}":
                raise InputError(f"{path}: unparsed connection of {name}")
            return nets, position + 1
    word = words[position]
    if CONSTANT.match(word):
        return [None], position + 1
    if not IDENTIFIER.match(word):
        raise InputError(f"{path}: unparsed connection of {name}: {word}")
    net = plain(word)
    position += 1
    if position < len(words) and words[position] == "[" and not word.startswith("\\"):
        if words[position + 2] != "]" or not words[position + 1].isdigit():
            raise InputError(f"{path}: unparsed bit select in {name}: {' '.join(words[position:position + 4])}")
        net += f"[{words[position + 1]}]"
        position += 3
    return [net], position


def read_netlist(path):
    """Instances, pin connections and ports of a flat netlist."""
    try:
        with open(require(path), errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    try:
        return parse_netlist(text, path)
    except IndexError:
        raise InputError(f"{path}: unparsed statement near its end")


def parse_netlist(text, path):
    """Instances, pin connections and ports of a netlist's text."""
    module = None
    instances = {}
    ports = {}
    aliases = []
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
        words, statement = statement, []

        # Sort one statement
        if words[0] == "module":
            if module is not None or instances:
                raise InputError(f"{path}: more than one module, the netlist is not flat")
            module = words[1]
            continue
        if module is None:
            raise InputError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        if words[0] in ("input", "output", "inout"):
            names = [word for word in words[1:] if IDENTIFIER.match(word)]
            width = None
            if words[1] == "[":
                width = (int(words[2]), int(words[4]))
            for name in names:
                if width is None:
                    ports[plain(name)] = words[0]
                else:
                    step = 1 if width[1] >= width[0] else -1
                    for bit in range(width[0], width[1] + step, step):
                        ports[f"{plain(name)}[{bit}]"] = words[0]
            continue
        if words[0] in ("wire", "supply0", "supply1", "tri"):
            continue
        if words[0] == "assign":
            if "=" not in words:
                raise InputError(f"{path}: unparsed assign: {' '.join(words)}")
            split = words.index("=")
            left, _ = parse_connection(words[1:split] + [";"], 0, path, "assign")
            right, _ = parse_connection(words[split + 1:] + [";"], 0, path, "assign")
            if len(left) != 1 or len(right) != 1:
                raise InputError(f"{path}: unparsed assign: {' '.join(words)}")
            if left[0] is not None and right[0] is not None:
                aliases.append((left[0], right[0]))
            continue
        if len(words) < 4 or not IDENTIFIER.match(words[0]) or not IDENTIFIER.match(words[1]) or words[2] != "(" \
                or words[-1] != ")":
            raise InputError(f"{path}: unparsed statement: {' '.join(words[:6])}")
        name = plain(words[1])
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] != "." or words[position + 2] != "(":
                raise InputError(f"{path}: unparsed connection of {name}: {' '.join(words[position:position + 4])}")
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                position += 1
            else:
                nets, position = parse_connection(words, position, path, name)
                if words[position] != ")":
                    raise InputError(f"{path}: unparsed connection of {name}.{pin}")
                position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            if words[position] == ",":
                position += 1
        if position != len(words) - 1:
            raise InputError(f"{path}: unparsed statement: {' '.join(words[:6])}")
        if name in instances:
            raise InputError(f"{path}: instance {name} twice")
        instances[name] = (words[0], pins)
    if module is not None or statement:
        raise InputError(f"{path}: ends inside module {module}")
    if not instances:
        raise InputError(f"{path}: no instance")

    # Join the nets that assign statements tie together
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net
    for left, right in aliases:
        parent[root(left)] = root(right)
    if parent:
        for _, pins in instances.values():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = root(net)
        ports = {port: (direction, root(port)) for port, direction in ports.items()}
    else:
        ports = {port: (direction, port) for port, direction in ports.items()}
    return instances, ports


def read_clocks(path):
    """Clocks of the constraints that sign-off timed with: roots on ports, generated clocks on pins."""
    roots = []
    generated = []
    with open(require(path), errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("create_clock"):
                match = SDC_CLOCK.match(line)
                if not match:
                    raise InputError(f"{path} line {number}: unparsed clock: {line.strip()[:120]}")
                roots += [(match.group(1), port) for port in match.group(2).split()]
            elif line.lstrip().startswith("create_generated_clock"):
                match = SDC_GENERATED.match(line)
                if not match:
                    raise InputError(f"{path} line {number}: unparsed clock: {line.strip()[:120]}")
                generated += [(match.group(1), match.group(2), target) for target in match.group(3).split()]
    if not roots:
        raise InputError(f"{path} creates no clock on a port")
    return roots, generated


# Clock network

class Design:
    """A flat netlist with its cells' kinds and the clock network traced through it."""

    def __init__(self, instances, ports, liberty):
        # Drop fill and taps, which a netlist may list without any connection
        self.instances = {name: (master, pins) for name, (master, pins) in instances.items()
                          if master in liberty or any(net is not None for net in pins.values())}
        instances = self.instances
        self.ports = ports
        self.liberty = liberty
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        missing = sorted({master for master, _ in instances.values() if master not in liberty})
        if missing:
            raise InputError(f"no Liberty cell for {', '.join(missing[:8])}"
                             f"{' and more' if len(missing) > 8 else ''}")
        for name, (master, pins) in instances.items():
            cell = liberty[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
                if direction is None:
                    if not self.is_macro(name):
                        raise InputError(f"{name} ({master}) has a pin {pin} that its Liberty cell lacks")
                    direction = "input"
                if direction in ("output", "inout"):
                    self.drivers[net].append((name, pin))
                if direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
        for port, (direction, net) in ports.items():
            if direction in ("output", "inout"):
                self.loads[net].append((None, port))
        self.trees = defaultdict(set)
        self.sources = {}

    def cell(self, name):
        return self.liberty[self.instances[name][0]]

    def is_macro(self, name):
        cell = self.cell(name)
        return cell["macro"] or cell["pad"]

    def is_register(self, name):
        return self.cell(name)["state"] and not self.is_macro(name)

    def is_buffer(self, name):
        """Whether a cell is a buffer, inverter or delay cell: combinational, one input and one output."""
        cell = self.cell(name)
        if cell["state"] or cell["gate"] or self.is_macro(name):
            return False
        directions = list(cell["pins"].values())
        return directions.count("input") == 1 and directions.count("output") == 1 and len(directions) == 2

    def outputs(self, name):
        master, pins = self.instances[name]
        directions = self.liberty[master]["pins"]
        return [(pin, net) for pin, net in pins.items()
                if net is not None and directions.get(pin) in ("output", "inout")]

    def passes(self, name, pin):
        """Whether a clock on this input reaches the cell's outputs."""
        if self.is_macro(name) or self.is_register(name):
            return False
        cell = self.cell(name)
        if cell["gate"]:
            return pin == cell["gate_clock"]
        return True

    def trace(self, roots, generated):
        """Mark each net that a clock reaches through wires and combinational cells."""
        # Pass cells whatever their other inputs hold, because the timer carries clocks through constants (the
        # case value of test_mode does not stop a clock mux). Stop at macros, so the buffer after a partition's
        # forwarded clock counts as logic, as in sign-off's figures.
        queue = []
        for clock, port in roots:
            if port not in self.ports:
                raise InputError(f"clock {clock} is on port {port}, which the netlist lacks")
            net = self.ports[port][1]
            self.trees[net].add(clock)
            queue.append(net)
        for clock, kind, target in generated:
            if kind == "ports":
                if target not in self.ports:
                    raise InputError(f"generated clock {clock} is on port {target}, which the netlist lacks")
                continue
            name, _, pin = target.rpartition("/")
            if name not in self.instances or self.instances[name][1].get(pin) is None:
                raise InputError(f"generated clock {clock} is on pin {target}, which the netlist lacks")
            self.sources[(name, pin)] = clock
            net = self.instances[name][1][pin]
            self.trees[net].add(clock)
            queue.append(net)
        while queue:
            net = queue.pop()
            clocks = self.trees[net]
            for name, pin in self.loads[net]:
                if name is None or not self.passes(name, pin):
                    continue
                for output, output_net in self.outputs(name):
                    if (name, output) in self.sources:
                        continue
                    if not clocks <= self.trees[output_net]:
                        self.trees[output_net] |= clocks
                        queue.append(output_net)

    def clock_outputs(self, name):
        return [(pin, net) for pin, net in self.outputs(name) if self.trees.get(net)]

    def sink_class(self, name, pin):
        """What a clock load at the end of a branch is."""
        if name is None:
            return "ports"
        if self.is_register(name):
            return "registers"
        if self.is_macro(name):
            if self.cell(name)["memory"]:
                return f"SRAM {pin}"
            return f"{self.instances[name][0]} {pin}"
        cell = self.cell(name)
        if cell["gate"] and pin != cell["gate_clock"]:
            return "clock gate enables"
        return None

    def sinks(self, net, memo, active=None):
        """Kinds of the loads that a clock net reaches, through gates but not past another clock's source."""
        if net in memo:
            return memo[net]
        active = active if active is not None else set()
        if net in active:
            return set()
        active.add(net)
        found = set()
        for name, pin in self.loads[net]:
            kind = self.sink_class(name, pin)
            if kind is not None:
                found.add(kind)
                continue
            for output, output_net in self.outputs(name):
                if (name, output) in self.sources:
                    found.add("clock muxes")
                else:
                    found |= self.sinks(output_net, memo, active)
        active.discard(net)
        memo[net] = found
        return found

    def owner(self, name, pin):
        return f"port {pin}" if name is None else f"{name}/{pin}"


# Breakdown

def add(table, key, values, count=1):
    accumulate(table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0]), values, count)


def accumulate(row, values, count=1):
    row[0] += count
    for index, value in enumerate(values):
        row[index + 1] += value


def first_level(name):
    return name.split(".", 1)[0] if "." in name else "(top level)"


def chain_part(name):
    match = CHAIN_NAME.match(name)
    return match.group("stem") if match else None


def family(master):
    return DRIVE.sub("x*", master, count=1)


def clock_class(design, name, outputs):
    """Class of a clock cell: its function, and the master family of buffers and inverters."""
    if any((name, pin) in design.sources for pin, _ in outputs):
        return ("divider registers", "") if design.is_register(name) else ("clock muxes", "")
    if design.is_register(name):
        return "divider registers", ""
    if design.cell(name)["gate"]:
        return "clock gates", ""
    if design.is_buffer(name):
        return "buffers and inverters", family(design.instances[name][0])
    return "other cells", ""


def divider_paths(design, kinds):
    """Registers that feed a clock mux through buffers and inverters off the clock network, with those cells."""
    found = []
    for name, pin in sorted(design.sources):
        if name not in design.instances or design.is_register(name):
            continue
        directions = design.cell(name)["pins"]
        for input_pin, net in sorted(design.instances[name][1].items()):
            if net is None or design.trees.get(net) or directions.get(input_pin) != "input":
                continue
            path = []
            while len(design.drivers[net]) == 1:
                driver, _ = design.drivers[net][0]
                if driver in path:
                    break
                if design.is_register(driver):
                    found.append((driver, path, f"{name}/{input_pin}", kinds.get(driver)))
                    break
                if not design.is_buffer(driver):
                    break
                path.append(driver)
                net = next(net for pin, net in design.instances[driver][1].items()
                           if net is not None and design.cell(driver)["pins"].get(pin) == "input")
    return found


def analyse(folder, liberty, label):
    """Groups, clock trees and registers of one sign-off folder."""
    progress(f"{label}: reading {folder}")
    figures = read_figures(os.path.join(folder, "report.json"))
    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    progress(f"{label}: {len(power):,} instances in power/instances.tsv")
    instances, ports = read_netlist(os.path.join(folder, "layout", "final.v"))
    progress(f"{label}: {len(instances):,} instances and {len(ports):,} port bits in layout/final.v")
    roots, generated = read_clocks(os.path.join(folder, "power", "mode.sdc"))
    design = Design(instances, ports, liberty)
    design.trace(roots, generated)
    instances = design.instances
    clock_nets = sum(1 for clocks in design.trees.values() if clocks)
    progress(f"{label}: clocks {', '.join(clock for clock, _ in roots)} and "
             f"{len(generated)} generated reach {clock_nets} nets")

    # Match the netlist to the power table
    missing = [name for name in instances if name not in power]
    if missing:
        raise InputError(f"{len(missing)} netlist instances are not in power/instances.tsv, "
                         f"such as {missing[0]}")
    changed = [name for name in instances if power[name][0] != instances[name][0]]
    if changed:
        name = changed[0]
        raise InputError(f"{len(changed)} instances have another master in power/instances.tsv, such as "
                         f"{name} ({instances[name][0]} against {power[name][0]})")

    # Sort each instance into one group
    # A cell is clock power when one of its outputs is on the clock network. Otherwise it is a register when
    # its Liberty cell holds a flip-flop or latch; a clock gate holds a state table only, so one off the
    # network would count as logic. Fill and taps, which the netlist leaves out, count as logic too.
    groups = {}
    kinds = {}
    physical = [0, 0.0]
    macros = {}
    for name, (master, values) in power.items():
        if name not in instances:
            group = "combinational"
            physical[0] += 1
            physical[1] += values[3]
        elif design.is_macro(name):
            add(macros, master, values)
            continue
        elif design.clock_outputs(name):
            group = "clock"
        elif design.is_register(name):
            group = "sequential"
        else:
            group = "combinational"
        kinds[name] = group
        add(groups, group, values)

    # Clock cells by tree and part
    memo = {}
    clock_parts = {}
    clock_classes = {}
    clock_cells = []
    for name, group in kinds.items():
        if group != "clock":
            continue
        master = instances[name][0]
        values = power[name][1]
        outputs = design.clock_outputs(name)
        tree = "+".join(sorted(set().union(*(design.trees[net] for _, net in outputs))))
        stem = chain_part(name)
        if any((name, pin) in design.sources for pin, _ in outputs):
            part = "clock mux" if not design.is_register(name) else "divider register"
            tree = "+".join(sorted(design.sources[(name, pin)] for pin, _ in outputs
                                   if (name, pin) in design.sources))
        elif design.is_register(name):
            part = "registers driving clocks"
        elif design.cell(name)["gate"]:
            part = "clock gates"
        elif stem:
            part = f"chain {stem}"
        else:
            kind = "tree buffers" if TREE_BUFFER_NAME.match(name) else "other cells"
            reached = set().union(*(design.sinks(net, memo) for _, net in outputs))
            part = f"{kind} to {' and '.join(sorted(reached))}" if len(reached) <= 2 else f"{kind}, trunk"
        add(clock_parts, (tree, part), values)
        add(clock_classes, clock_class(design, name, outputs), values)
        net = outputs[0][1]
        clock_cells.append((name, master, net, tree, part, len(design.loads[net]), values))

    # Flow chains that the clock network does not reach
    chains = {}
    inputs = {net: port for port, (direction, net) in ports.items() if direction == "input"}
    for name, group in kinds.items():
        stem = chain_part(name) if group != "clock" and name in instances else None
        if not stem:
            continue
        row = chains.setdefault(stem, {"group": set(), "values": [0, 0.0, 0.0, 0.0, 0.0],
                                       "from": set(), "to": set()})
        row["group"].add(group)
        row["values"][0] += 1
        for index, value in enumerate(power[name][1]):
            row["values"][index + 1] += value
        for pin, net in instances[name][1].items():
            if net is None:
                continue
            for driver, driver_pin in design.drivers[net]:
                if driver != name and chain_part(driver) != stem:
                    row["from"].add(design.owner(driver, driver_pin))
            if net in inputs:
                row["from"].add(f"port {inputs[net]}")
        for _, net in design.outputs(name):
            for load, load_pin in design.loads[net]:
                if load is None or chain_part(load) != stem:
                    row["to"].add(design.owner(load, load_pin))

    # Spare cells by kind
    spares = {}
    spare_groups = set()
    spare_flops = []
    for name, group in kinds.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        spare_groups.add(match.group("group"))
        row = spares.setdefault(match.group("kind"), {"group": set(), "values": [0, 0.0, 0.0, 0.0, 0.0]})
        row["group"].add(group)
        accumulate(row["values"], power[name][1])
        if name in instances and design.is_register(name):
            spare_flops.append(name)

    # Clock nets that the spare flops load
    # The power table books a net's switching power to its driver, so these nets' power is given whole.
    spare_clock = {"pins": 0, "nets": set(), "drivers": set(), "loads": 0}
    for name in spare_flops:
        for pin, net in instances[name][1].items():
            if net is not None and design.trees.get(net) and design.cell(name)["pins"].get(pin) == "input":
                spare_clock["pins"] += 1
                spare_clock["nets"].add(net)
    for net in spare_clock["nets"]:
        spare_clock["drivers"] |= {driver for driver, _ in design.drivers[net] if driver is not None}
        spare_clock["loads"] += len(design.loads[net])
    spare_clock["power"] = [0, 0.0, 0.0, 0.0, 0.0]
    for driver in spare_clock["drivers"]:
        accumulate(spare_clock["power"], power[driver][1])
    spare_clock["groups"] = {kinds.get(driver) for driver in spare_clock["drivers"]}

    # Dividers off the clock network
    dividers = []
    for register, path, target, group in divider_paths(design, kinds):
        values = [0, 0.0, 0.0, 0.0, 0.0]
        for name in [register] + path:
            accumulate(values, power[name][1])
        dividers.append({"register": register, "group": group, "path": len(path), "target": target,
                         "path_groups": {kinds.get(name) for name in path}, "values": values})

    # Registers by module and master
    modules = {}
    masters = {}
    for name, group in kinds.items():
        if group == "sequential":
            add(modules, first_level(name), power[name][1])
            add(masters, instances[name][0], power[name][1])

    return {"folder": folder, "figures": figures, "groups": groups, "macros": macros, "physical": physical,
            "clock_parts": clock_parts, "clock_classes": clock_classes, "dividers": dividers,
            "spares": spares, "spare_groups": spare_groups, "spare_clock": spare_clock,
            "clock_cells": clock_cells, "chains": chains, "modules": modules,
            "masters": masters, "roots": roots, "generated": generated}


def check_groups(result, tolerance, label):
    """Each group against sign-off's figure; the misses as FAIL lines."""
    misses = []
    for group, key in GROUPS:
        ours = result["groups"].get(group, [0, 0.0, 0.0, 0.0, 0.0])[4] * 1e3
        theirs = result["figures"][key]
        gap = (ours - theirs) / theirs * 100 if theirs else (0.0 if ours == 0 else math.inf)
        result.setdefault("gaps", {})[group] = gap
        if abs(gap) > tolerance:
            misses.append(f"FAIL power-split: {label}: the {group} group sums to {ours:.4f} mW and sign-off's "
                          f"{key} is {theirs:.4f} mW ({gap:+.2f}%, more than {tolerance:g}%), so its "
                          f"breakdown is not reported")
    return misses


# Tables

def micro(values):
    return [values[0]] + [value * 1e6 for value in values[1:]]


def format_table(title, header, rows, keys, digits=1):
    """A text table, its keys and other names left aligned and its numbers right aligned."""
    left = [column < keys or (not header[column].endswith("%") and all(isinstance(row[column], str) for row in rows))
            for column in range(len(header))]
    cells = [[str(cell) for cell in header]]
    for row in rows:
        cells.append([f"{cell:,.{digits}f}" if isinstance(cell, float) else f"{cell:,}" if isinstance(cell, int)
                      else str(cell) for cell in row])
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    lines = [title, ""]
    for index, line in enumerate(cells):
        lines.append("  ".join(cell.ljust(widths[column]) if left[column] else cell.rjust(widths[column])
                               for column, cell in enumerate(line)).rstrip())
        if index == 0:
            lines.append("-" * len(lines[-1]))
    return lines + [""]


def value_rows(table, keys):
    rows = []
    for key in keys:
        row = micro(table[key])
        rows.append((list(key) if isinstance(key, tuple) else [key]) + row)
    return rows


def report_tables(result):
    """Tables of one sign-off folder, as (name, title, header, key count, rows)."""
    component_header = ["cells", "internal uW", "switching uW", "leakage uW", "total uW"]
    groups = []
    for group, key in GROUPS:
        row = micro(result["groups"].get(group, [0, 0.0, 0.0, 0.0, 0.0]))
        groups.append([group] + row + [result["figures"][key] * 1e3, f"{result['gaps'][group]:+.3f}"])
    tables = [("groups", "Top-level cells by group, against sign-off's figures",
               ["group"] + component_header + ["sign-off uW", "gap %"], 1, groups)]

    parts = result["clock_parts"]
    trees = {}
    for (tree, _), values in parts.items():
        add(trees, tree, values[1:], values[0])
    tables.append(("clock_roots", "Clock power by tree", ["tree"] + component_header, 1,
                   value_rows(trees, sorted(trees, key=lambda key: -trees[key][4]))))
    classes = result["clock_classes"]
    clock_total = result["groups"].get("clock", [0, 0.0, 0.0, 0.0, 0.0])
    keys = sorted(classes, key=lambda key: (CLASSES.index(key[0]), -classes[key][4], key[1]))
    rows = [row + [share(row[6], clock_total[4] * 1e6)] for row in value_rows(classes, keys)]
    rows.append(["clock group", ""] + micro(clock_total) + [share(1, 1)])
    tables.append(("clock_classes", "Clock power by cell class", ["class", "family"] + component_header
                   + ["share %"], 2, rows))

    keys = sorted(parts, key=lambda key: (-trees[key[0]][4], key[0], -parts[key][4]))
    tables.append(("clock_trees", "Clock power by tree and part", ["tree", "part"] + component_header, 2,
                   value_rows(parts, keys)))

    cells = sorted(result["clock_cells"], key=lambda cell: -cell[6][3])
    tables.append(("clock_cells", "Clock cells by power", ["instance", "master", "net", "tree", "part",
                                                          "loads", "internal uW", "switching uW",
                                                          "leakage uW", "total uW"], 1,
                   [[name, master, net, tree, part, loads] + [value * 1e6 for value in values]
                    for name, master, net, tree, part, loads, values in cells]))

    chains = result["chains"]
    tables.append(("clock_chains", "Flow delay chains off the clock network",
                   ["chain", "group", "fed from", "feeds"] + component_header, 4,
                   [[stem, "+".join(sorted(chains[stem]["group"])), " ".join(sorted(chains[stem]["from"])),
                     " ".join(sorted(chains[stem]["to"]))] + micro(chains[stem]["values"])
                    for stem in sorted(chains)]))

    modules = result["modules"]
    tables.append(("sequential_modules", "Register power by module", ["module"] + component_header, 1,
                   value_rows(modules, sorted(modules, key=lambda key: -modules[key][4]))))
    masters = result["masters"]
    tables.append(("sequential_masters", "Register power by master", ["master"] + component_header, 1,
                   value_rows(masters, sorted(masters, key=lambda key: -masters[key][4]))))

    spares = result["spares"]
    own = sum(values[4] for values in result["groups"].values()) * 1e6
    rows = []
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for kind in sorted(spares, key=spare_order):
        row = micro(spares[kind]["values"])
        rows.append([kind, "+".join(sorted(spares[kind]["group"]))] + row + [share(row[4], own)])
        accumulate(total, spares[kind]["values"][1:], spares[kind]["values"][0])
    if rows:
        groups = "+".join(sorted(set().union(*(row["group"] for row in spares.values()))))
        rows.append(["all spares", groups] + micro(total) + [share(total[4] * 1e6, own)])
    tables.append(("spare_cells", "Spare cells by kind, against the top's own power (the three groups, "
                   f"{own:,.1f} uW)", ["kind", "group"] + component_header + ["share %"], 2, rows))
    return tables


def share(part, whole):
    return f"{part / whole * 100:.3f}" if whole else "n/a"


def spare_order(kind):
    if kind in SPARE_KINDS:
        return (0, SPARE_KINDS.index(kind), kind)
    return (1 if kind.startswith("flop_") else 2, 0, kind)


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow([column.replace(" uW", "_uw").replace(" %", "_pct").replace(" ", "_") for column in header])
        for row in rows:
            writer.writerow([f"{cell:.6g}" if isinstance(cell, float) else cell for cell in row])


def summary_lines(result, label):
    figures = result["figures"]
    macros = ", ".join(f"{values[0]} {master}" for master, values in sorted(result["macros"].items()))
    generated = ", ".join(f"{clock} ({target})" for clock, kind, target in result["generated"] if kind == "pins")
    return [f"Sign-off folder ({label})  {result['folder']}",
            f"Sign-off power    {figures['power_mw']:.3f} mW, of which macros {figures['macro_power_mw']:.3f} mW",
            f"Macros            {macros or 'none'}, left out of the three groups",
            f"Physical cells    {result['physical'][0]:,} (not in the netlist, counted as combinational, "
            f"{result['physical'][1] * 1e6:.1f} uW)",
            f"Clock roots       {', '.join(f'{clock} (port {port})' for clock, port in result['roots'])}",
            f"Generated clocks  {generated or 'none'}", ""]


def divider_lines(result):
    """Where the dividers that feed the clock muxes from off the clock network are counted."""
    lines = []
    for divider in result["dividers"]:
        groups = " and ".join(sorted({divider["group"]} | divider["path_groups"]))
        lines.append(f"Divider {divider['register']} and the {divider['path']} buffers and inverters from it to "
                     f"{divider['target']} ({divider['values'][4] * 1e6:.1f} uW) are not in this table. The clock "
                     f"that they carry is generated at the mux, so they are off the clock network and count in the "
                     f"{groups} group{'s' if ' and ' in groups else ''}, as in sign-off's figures.")
    return wrapped(lines) + [""] if lines else []


def spare_lines(result):
    """Spare group count, the clock nets that spare flops load, and the partitions' spares."""
    clock = result["spare_clock"]
    lines = []
    if result["spares"]:
        lines.append(f"The spare cells form {plural(len(result['spare_groups']), 'group')}.")
    if clock["pins"]:
        groups = " and ".join(sorted(group or "no" for group in clock["groups"]))
        lines.append(f"The spare flops' {plural(clock['pins'], 'clock pin')} are among the {clock['loads']:,} loads "
                     f"of {plural(len(clock['nets']), 'clock net')}, driven by "
                     f"{plural(len(clock['drivers']), 'cell')} in the {groups} group "
                     f"({clock['power'][4] * 1e6:.1f} uW in all). The power table books a net's switching "
                     f"power, with its pins' load, to the cell that drives it, so the part drawn by the spare "
                     f"clock pins is in those drivers' power and no figure of its own is given here. The flops' "
                     f"clock-pin internal power is in their own row.")
    if result["macros"]:
        lines.append("Spare cells inside the macros (the partitions' own) are part of the macro power and are "
                     "not counted here.")
    return wrapped(lines) + [""] if lines else []


CLOCK_CELL_LINES = 25
SPARE_DIGITS = 3
NOTE_WIDTH = 116


def plural(count, word):
    return f"{count:,} {word}" if count == 1 else f"{count:,} {word}s"


def wrapped(lines):
    return [part for line in lines for part in (textwrap.wrap(line, NOTE_WIDTH, break_on_hyphens=False) or [""])]


def write_report(result, out_dir):
    tables = report_tables(result)
    lines = ["Top-level cell power by group, clock tree, cell class, register and spare cell", ""] + \
        summary_lines(result, "this build")
    for name, title, header, keys, rows in tables:
        shown = rows[:CLOCK_CELL_LINES] if name == "clock_cells" else rows
        if name == "clock_cells":
            title += f", the largest {len(shown)} of {len(rows)} (all in clock_cells.csv)"
        if name == "clock_chains" and not rows:
            lines += [title, "", "None: every chain that the flow added is on the clock network.", ""]
        elif name == "spare_cells" and not rows:
            lines += [title, "", "None: the netlist holds no cell named spare_gNNN_KIND.", ""]
        else:
            lines += format_table(title, header, shown, keys, SPARE_DIGITS if name == "spare_cells" else 1)
        if name == "clock_classes":
            lines += divider_lines(result)
        if name == "spare_cells":
            lines += spare_lines(result)
        write_csv(os.path.join(out_dir, f"{name}.csv"), header, rows)
    text = "\n".join(lines)
    with open(os.path.join(out_dir, "power_split.txt"), "w") as handle:
        handle.write(text)
    return text


def compare_rows(before, after, keys):
    """Rows of both builds side by side, largest change first; a row holds its keys, cells and four powers."""
    old = {tuple(row[:keys]): row for row in before}
    new = {tuple(row[:keys]): row for row in after}
    rows = []
    for key in set(old) | set(new):
        count_before, total_before = (old[key][keys], old[key][keys + 4]) if key in old else (0, 0.0)
        count_after, total_after = (new[key][keys], new[key][keys + 4]) if key in new else (0, 0.0)
        change = total_after - total_before
        percent = change / total_before * 100 if total_before else math.inf if change else 0.0
        rows.append(list(key) + [count_before, count_after, total_before, total_after, change,
                                 "new" if math.isinf(percent) else f"{percent:+.1f}"])
    rows.sort(key=lambda row: (-abs(row[keys + 4]), row[:keys]))
    return rows


def write_comparison(before, after, out_dir):
    old_tables = {table[0]: table for table in report_tables(before)}
    lines = ["Top-level cell power of two builds", ""] + summary_lines(before, "before") + \
        summary_lines(after, "after")
    for name, title, header, keys, rows in report_tables(after):
        old_rows = old_tables[name][4]

        # Bring each table to its keys, cell count and four components
        if name == "groups":
            title = "Top-level cells by group"
            rows, old_rows = [row[:6] for row in rows], [row[:6] for row in old_rows]
        elif name == "clock_cells":
            rows = [[row[0], 1] + row[6:] for row in rows]
            old_rows = [[row[0], 1] + row[6:] for row in old_rows]
        elif name == "clock_chains":
            keys = 1
            rows, old_rows = [[row[0]] + row[4:] for row in rows], [[row[0]] + row[4:] for row in old_rows]
        elif name == "clock_classes":
            rows, old_rows = [row[:7] for row in rows], [row[:7] for row in old_rows]
        elif name == "spare_cells":
            keys = 1
            rows, old_rows = [[row[0]] + row[2:7] for row in rows], [[row[0]] + row[2:7] for row in old_rows]
        merged = compare_rows(old_rows, rows, keys)
        compare_header = header[:keys] + ["cells before", "cells after", "uW before", "uW after",
                                          "change uW", "change %"]
        shown = merged[:CLOCK_CELL_LINES] if name == "clock_cells" else merged
        if name == "clock_cells":
            title = f"Clock cells, the largest {len(shown)} changes of {len(merged)} (all in compare_clock_cells.csv)"
        lines += format_table(title, compare_header, shown, keys, SPARE_DIGITS if name == "spare_cells" else 1)
        write_csv(os.path.join(out_dir, f"compare_{name}.csv"), compare_header, merged)
    text = "\n".join(lines)
    with open(os.path.join(out_dir, "compare.txt"), "w") as handle:
        handle.write(text)
    return text


OUTPUT_NAMES = ["power_split.txt", "compare.txt"] + [f"{prefix}{name}.csv" for prefix in ("", "compare_")
                                                     for name in ("groups", "clock_roots", "clock_classes",
                                                                  "clock_trees", "clock_cells", "clock_chains",
                                                                  "sequential_modules", "sequential_masters",
                                                                  "spare_cells")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the top")
    parser.add_argument("--before", help="sign-off output folder of an older build, to compare with")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every master")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest gap to a sign-off figure, percent")
    parser.add_argument("--output", required=True, help="folder for the tables")
    args = parser.parse_args()

    # Clear the last run's tables
    os.makedirs(args.output, exist_ok=True)
    for name in OUTPUT_NAMES:
        path = os.path.join(args.output, name)
        if os.path.exists(path):
            os.remove(path)

    try:
        progress(f"reading {len(args.liberty)} Liberty files")
        liberty = read_liberty(args.liberty)
        progress(f"{len(liberty)} Liberty cells")
        results = [("this build", args.signoff)] + ([("before", args.before)] if args.before else [])
        analysed = {}
        for label, folder in results:
            analysed[label] = analyse(folder, liberty, label)
    except InputError as error:
        print(f"FAIL power-split: {error}")
        return 1

    # Reproduce sign-off's groups
    misses = []
    for label, result in analysed.items():
        misses += check_groups(result, args.tolerance, label)
        for group, key in GROUPS:
            if abs(result["gaps"][group]) <= args.tolerance:
                progress(f"{label}: {group} {result['groups'][group][4] * 1e3:.4f} mW against "
                         f"sign-off's {result['figures'][key]:.4f} mW ({result['gaps'][group]:+.3f}%)")
    if misses:
        for line in misses:
            print(line)
        return 1

    print(write_report(analysed["this build"], args.output), end="")
    progress(f"tables in {args.output}/power_split.txt and its CSV files")
    if args.before:
        print(write_comparison(analysed["before"], analysed["this build"], args.output), end="")
        progress(f"comparison in {args.output}/compare.txt and compare_*.csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
