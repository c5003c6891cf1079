#!/usr/bin/env python3
"""Spare cells of a routed level."""

import argparse
import math
import re
import sys
import time

CELL_SUFFIX = "_ASAP7_75t_R"
BASE_KINDS = {
    "inv0": "INVx2", "inv1": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi22": "AOI22x1",
    "oai22": "OAI22x1", "xor2": "XOR2x1", "buf": "BUFx4f", "delay0": "HB1xp67", "tie": "TIELOx1",
}
CONTROL_KIND = "delay1"
KIND_MASTERS = dict(BASE_KINDS, delay1="HB1xp67")
FLOP_MASTER = "SDFHx1"
SPARE_NAME = re.compile(r"^spare_g(\d{3})_(\w+)$")
TIE_COPY_NAME = re.compile(r"^(spare_g\d{3}_\w+)_\d+$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
FAR_LISTED = 20

# Cell families by master name
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
GATE_MASTER = re.compile(r"^ICG")
TIE_LOW_MASTER = re.compile(r"^TIELO")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL|ENDCAP)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")

# DEF statements that this check reads no further than their end
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS", "FILLS",
                    "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES", "STYLES", "SLOTS"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "TRACKS",
                      "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(path, macros):
    name = pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name, pin = words[1], None
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif key == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin]["direction"] = words[1].rstrip(";")
            elif key == "USE" and pin is not None:
                macros[name]["pins"][pin]["use"] = words[1].rstrip(";")


# DEF connectivity and placement
def read_def(path):
    design = {"units": None, "components": {}, "ports": {}, "nets": {}, "pin_net": {}}
    seen = set()
    section = None
    net = None
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # Sort top-level statements and section heads
            if section is None:
                key = text.split(None, 1)[0]
                if key == "UNITS":
                    design["units"] = int(text.split()[3])
                elif key == "END" and text == "END DESIGN":
                    seen.add("END DESIGN")
                    break
                elif key in ("COMPONENTS", "PINS", "NETS") or key in SKIPPED_SECTIONS:
                    section = key
                    seen.add(key)
                elif key not in SKIPPED_STATEMENTS:
                    raise CheckError(f"{path}:{number}: line not understood: {text[:120]}")
                continue
            if text == f"END {section}":
                section = net = None
                continue
            if section in SKIPPED_SECTIONS:
                continue

            # Read a component
            if section == "COMPONENTS":
                if not text.startswith("- "):
                    raise CheckError(f"{path}:{number}: component line not understood: {text[:120]}")
                words = text.split()
                placement = PLACEMENT.search(text)
                component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
                if placement:
                    component.update(status=placement.group(1), x=int(placement.group(2)),
                                     y=int(placement.group(3)), orient=placement.group(4))
                elif "UNPLACED" not in words:
                    raise CheckError(f"{path}:{number}: component without a placement: {text[:120]}")
                if not text.endswith(";"):
                    raise CheckError(f"{path}:{number}: component spread over lines, which this check does not read")
                design["components"][words[1]] = component
                continue

            # Read a port
            if section == "PINS":
                if text.startswith("- "):
                    words = text.split()
                    if len(words) < 5 or words[2:4] != ["+", "NET"]:
                        raise CheckError(f"{path}:{number}: pin line not understood: {text[:120]}")
                    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                    design["ports"][words[1]] = {"net": words[4], "direction": direction.group(1) if direction else None}
                elif not text.startswith("+ "):
                    raise CheckError(f"{path}:{number}: pin line not understood: {text[:120]}")
                continue

            # Read a net's connections and pass over its wiring
            if text.startswith("- "):
                name, _, rest = text[2:].partition(" ")
                net = name
                design["nets"][net] = []
                connecting = True
                text = rest
            elif net is None:
                raise CheckError(f"{path}:{number}: net line outside a net: {text[:120]}")
            elif text.startswith(WIRING):
                connecting = False
                if text.endswith(";"):
                    net = None
                continue
            elif text.startswith("("):
                if not connecting:
                    raise CheckError(f"{path}:{number}: connection after the wiring of {net}: {text[:120]}")
            elif not text.startswith("+ "):
                raise CheckError(f"{path}:{number}: net line not understood: {text[:120]}")
            head, plus, attributes = text.partition("+")
            for instance, pin in CONNECTION.findall(head):
                design["nets"][net].append((instance, pin))
                if instance == "PIN":
                    continue
                if (instance, pin) in design["pin_net"]:
                    raise CheckError(f"{path}:{number}: pin {pin} of {unescape(instance)} is on nets "
                                     f"{unescape(design['pin_net'][(instance, pin)])} and {unescape(net)}")
                design["pin_net"][(instance, pin)] = net
            if plus:
                connecting = False
            if text.endswith(";"):
                net = None
    missing = [name for name in ("COMPONENTS", "PINS", "NETS", "END DESIGN") if name not in seen]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    if section is not None:
        raise CheckError(f"{path} ends inside {section}")
    if not design["units"]:
        raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
    return design


class Level:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.components = design["components"]
        self.nets = design["nets"]
        self.pin_net = design["pin_net"]
        self.units = design["units"]
        self._drivers = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance not in ("PIN", "*") and instance not in self.components:
                    raise CheckError(f"net {unescape(net)} connects {unescape(instance)}, which is no component")
                if instance == "PIN" and pin not in design["ports"]:
                    raise CheckError(f"net {unescape(net)} connects port {pin}, which the PINS section lacks")

    def master(self, instance):
        return self.components[instance]["master"]

    def family(self, instance):
        return self.master(instance).split("_ASAP7_")[0]

    def pin_info(self, instance, pin):
        return self.macros[self.master(instance)]["pins"].get(pin)

    def is_physical(self, master):
        macro = self.macros[master]
        return macro["class"].startswith(PHYSICAL_CLASSES) or bool(PHYSICAL_MASTER.match(master))

    def is_standard(self, master):
        macro = self.macros[master]
        return macro["class"].startswith("CORE") and not self.is_physical(master)

    def is_register(self, instance):
        master = self.master(instance)
        pins = self.macros[master]["pins"]
        return self.is_standard(master) and "CLK" in pins and not GATE_MASTER.match(master)

    def centre(self, instance):
        component = self.components[instance]
        width, height = self.macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] / self.units + width / 2, component["y"] / self.units + height / 2

    def drivers(self, net):
        """Connections that drive a net: ('PIN', port) or (instance, pin)."""
        if net in self._drivers:
            return self._drivers[net]
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                port = self.design["ports"].get(pin)
                if port and port["direction"] in ("INPUT", "INOUT"):
                    found.append(("PIN", pin))
                continue
            info = self.pin_info(instance, pin)
            if info is None:
                raise CheckError(f"net {net} connects pin {pin} of {instance}, which {self.master(instance)} lacks")
            if info["direction"] in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        self._drivers[net] = found
        return found

    def loads(self, net):
        driving = set(self.drivers(net))
        return [connection for connection in self.nets.get(net, []) if connection not in driving]

    def describe(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return f"port {pin}"
        return f"{unescape(instance)}/{pin} ({self.master(instance)})"


# Clock trees
class ClockTrees:
    def __init__(self, level, roots):
        self.level = level
        self.roots = roots
        self.memo = {}

    def source(self, net):
        """Domain, gating cell and stopping point of a clock net, traced up to a root."""
        path = []
        result = None
        while True:
            if net in self.memo:
                result = self.memo[net]
                break
            path.append(net)
            drivers = self.level.drivers(net)
            if len(drivers) != 1:
                result = (None, None, f"net {unescape(net)} has {len(drivers)} drivers")
                break
            instance, pin = drivers[0]
            key = ("PIN", pin) if instance == "PIN" else (unescape(instance), pin)
            if key in self.roots:
                result = (self.roots[key], None, None)
                break
            if instance == "PIN":
                result = (None, None, f"port {pin}, which is no domain's root")
                break
            family = self.level.family(instance)
            if BUFFER_MASTER.match(family) or INVERTER_MASTER.match(family):
                net = self.level.pin_net.get((instance, "A"))
            elif GATE_MASTER.match(family):
                upstream = self.level.pin_net.get((instance, "CLK"))
                domain, gate, stop = self.source(upstream) if upstream else (None, None, "an open clock pin")
                result = (domain, gate or unescape(instance), stop)
                break
            else:
                result = (None, None, f"{self.level.describe(drivers[0])}, which is no buffer, inverter or root")
                break
            if net is None:
                result = (None, None, f"{unescape(instance)} has an open input")
                break
            if net in path:
                result = (None, None, f"a loop through net {unescape(net)}")
                break
        for visited in path:
            self.memo[visited] = result
        return result


# Scan chains
def trace_chains(level):
    """Flops of each chain, traced back from its scan_out port: port -> (scan_in port or None, flops, stop)."""
    chains = {}
    for port, info in level.design["ports"].items():
        if not SCAN_OUT.match(port):
            continue
        net = info["net"]
        flops = []
        start = None
        stop = None
        visited = set()
        while net is not None and stop is None:
            if net in visited:
                stop = f"a loop through net {unescape(net)}"
                break
            visited.add(net)
            drivers = level.drivers(net)
            if len(drivers) != 1:
                stop = f"net {unescape(net)} has {len(drivers)} drivers"
                break
            instance, pin = drivers[0]
            if instance == "PIN":
                if SCAN_IN.match(pin):
                    start = pin
                else:
                    stop = f"port {pin}"
                break
            family = level.family(instance)
            master = level.macros[level.master(instance)]
            if BUFFER_MASTER.match(family) or INVERTER_MASTER.match(family):
                net = level.pin_net.get((instance, "A"))
            elif "SI" in master["pins"] and pin in ("QN", "Q"):
                flops.append(instance)
                net = level.pin_net.get((instance, "SI"))
            elif master["class"].startswith("BLOCK") and SCAN_OUT.match(pin):
                # A partition's chain is checked at its own level, so it counts as a wire here
                net = level.pin_net.get((instance, pin.replace("scan_out", "scan_in")))
            else:
                stop = level.describe(drivers[0])
            if net is None and stop is None:
                stop = f"an open input of {unescape(instance)}"
        chains[port] = (start, flops, stop)
    return chains


def scan_enable_source(level, net):
    """Port that a scan enable net comes from through buffers, with its number of inversions."""
    inversions = 0
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        drivers = level.drivers(net)
        if len(drivers) != 1:
            return None, inversions
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin, inversions
        family = level.family(instance)
        if INVERTER_MASTER.match(family):
            inversions += 1
        elif not BUFFER_MASTER.match(family):
            return None, inversions
        net = level.pin_net.get((instance, "A"))
    return None, inversions


def parse_domains(values, level_name):
    roots = {}
    for value in values:
        name, equals, root = value.partition("=")
        if not equals or not name or not root:
            raise CheckError(f"--domain {value} is not NAME=ROOT")
        instance, slash, pin = root.rpartition("/")
        key = (instance, pin) if slash else ("PIN", root)
        roots[key] = name
    if not roots:
        raise CheckError(f"no --domain given for {level_name}")
    return roots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout of the level")
    parser.add_argument("--lef", action="append", default=[], help="cell, SRAM or partition abstracts")
    parser.add_argument("--domain", action="append", default=[],
                        help="NAME=ROOT, the root a port name or INSTANCE/PIN")
    parser.add_argument("--radius", type=float, default=30.0, help="um from a group's centre")
    parser.add_argument("--domain-registers", type=int, default=5,
                        help="registers of a domain within the radius that call for its spare flop")
    parser.add_argument("--share-min", type=float, help="least spare area, percent of the standard cells")
    parser.add_argument("--share-max", type=float, help="largest spare area, percent of the standard cells")
    args = parser.parse_args()
    label = f"check-spares {args.level}"

    def say(message):
        print(f"{label}: {message}", flush=True)

    started = time.time()
    try:
        roots = parse_domains(args.domain, args.level)
        if not args.lef:
            raise CheckError("no --lef given")
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        design = read_def(args.layout)
        say(f"read {args.layout}: {len(design['components'])} components, {len(design['nets'])} nets "
            f"in {time.time() - started:.1f} s")
        unknown = sorted({c["master"] for c in design["components"].values()
                          if c["master"] not in macros or macros[c["master"]]["size"] is None})
        if unknown:
            raise CheckError(f"masters without an abstract in the LEFs: {' '.join(unknown[:5])}")
        level = Level(design, macros)
        faults, summary = check(level, args, roots, say)
    except CheckError as error:
        print(f"FAIL {label}: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"FAIL {label}: the check stopped on {type(error).__name__}: {error}", flush=True)
        raise

    say(f"done in {time.time() - started:.1f} s")
    if faults:
        for fault in faults:
            print(f"FAIL {label}: {fault}", flush=True)
        print(f"FAIL {label}: {len(faults)} faults in {args.layout}", flush=True)
        return 1
    print(f"PASS {label}: {summary}", flush=True)
    return 0


def check(level, args, roots, say):
    faults = []
    domains = sorted(set(roots.values()))
    components = level.components

    # Sort the spares into groups
    # The placement's tie repair splits a tie net that holds too many pins, and names each new tie cell after the
    # spare whose input it drives. These cells are counted apart from the spares.
    groups = {}
    tie_copies = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        copy = TIE_COPY_NAME.match(name)
        if copy and copy.group(1) in components and TIE_LOW_MASTER.match(components[name]["master"]):
            tie_copies.append(name)
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name}: name is not spare_gNNN_KIND")
            continue
        number, kind = match.groups()
        groups.setdefault(number, {})[kind] = name
    standard = [name for name, c in components.items() if c["x"] is not None and level.is_standard(c["master"])]
    cell_area = sum(level.macros[components[n]["master"]]["size"][0] * level.macros[components[n]["master"]]["size"][1]
                    for n in standard)
    say(f"{len(standard)} placed standard cells of {cell_area:.2f} um2 (cell sizes from the LEF macros, taps, "
        "fillers and decaps left out)")
    if not groups:
        raise CheckError(f"{args.layout} has no spare cell (no component named spare_gNNN_KIND)")

    # Check kinds, masters and placement status
    for number, kinds in sorted(groups.items()):
        for kind, name in sorted(kinds.items()):
            if kind.startswith("flop_"):
                if kind[5:] not in domains:
                    faults.append(f"{name}: {kind[5:]} is not a clock domain ({', '.join(domains)})")
                want = FLOP_MASTER + CELL_SUFFIX
            elif kind in KIND_MASTERS:
                want = KIND_MASTERS[kind] + CELL_SUFFIX
            else:
                faults.append(f"{name}: kind {kind} is not a spare kind")
                continue
            if components[name]["master"] != want:
                faults.append(f"{name}: master {components[name]['master']}, not {want}")
            if components[name]["status"] != "FIXED":
                faults.append(f"{name}: placement status {components[name]['status']}, not FIXED")
        missing = [kind for kind in BASE_KINDS if kind not in kinds]
        if missing:
            faults.append(f"group g{number}: no {' '.join(missing)}")

    # Count the spares and their area
    spares = [name for kinds in groups.values() for name in kinds.values()]
    control = [number for number, kinds in groups.items() if CONTROL_KIND in kinds]
    say(f"{len(groups)} groups, {len(control)} control and {len(groups) - len(control)} base, "
        f"control ratio {len(control) / len(groups):.2f}")
    by_kind = {}
    for number, kinds in groups.items():
        for kind, name in kinds.items():
            key = "flop_*" if kind.startswith("flop_") and kind[5:] not in domains else kind
            by_kind.setdefault((key, components[name]["master"]), 0)
            by_kind[(key, components[name]["master"])] += 1
    say("spares by kind: " + ", ".join(f"{kind} {count} {master}" for (kind, master), count in sorted(by_kind.items())))

    def area(names):
        return sum(level.macros[components[n]["master"]]["size"][0] * level.macros[components[n]["master"]]["size"][1]
                   for n in names)

    spare_area = area(spares)
    share = 100 * spare_area / cell_area
    say(f"spare area {spare_area:.2f} um2, share {share:.2f}% of the standard cells")
    if tie_copies:
        say(f"{len(tie_copies)} tie cells that the tie repair added for spare inputs ({area(tie_copies):.2f} um2, "
            f"such as {tie_copies[0]}), not counted as spares")
    if args.share_min is not None and share < args.share_min:
        faults.append(f"spare share {share:.2f}% is under {args.share_min}%")
    if args.share_max is not None and share > args.share_max:
        faults.append(f"spare share {share:.2f}% is over {args.share_max}%")
    if args.share_min is None and args.share_max is None:
        say("share not judged, because no bound was given")

    # Find the group centres
    centres = {}
    for number, kinds in groups.items():
        points = [level.centre(name) for name in kinds.values()]
        centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def nearest(point):
        best = None
        for number, centre in centres.items():
            distance = math.hypot(point[0] - centre[0], point[1] - centre[1])
            if best is None or distance < best[0]:
                best = (distance, number)
        return best

    # Measure every standard cell's distance to the nearest group
    worst = (0.0, None, None)
    far = []
    for name in standard:
        distance, number = nearest(level.centre(name))
        if distance > worst[0]:
            worst = (distance, name, number)
        if distance > args.radius:
            far.append((distance, name, number))
    say(f"largest distance to a group centre {worst[0]:.2f} um, {unescape(worst[1])} to g{worst[2]} "
        f"(radius {args.radius:g} um, cell centres)")
    for distance, name, number in sorted(far, reverse=True)[:FAR_LISTED]:
        faults.append(f"{unescape(name)}: {distance:.2f} um from the nearest group centre (g{number}), "
                      f"over {args.radius:g} um")
    if len(far) > FAR_LISTED:
        faults.append(f"{len(far)} cells lie over {args.radius:g} um from every group centre, the farthest "
                      f"{FAR_LISTED} listed above")

    # Trace each register's clock to its domain
    trees = ClockTrees(level, roots)
    described = {}
    for (instance, pin), domain in roots.items():
        if instance == "PIN":
            if pin not in level.design["ports"]:
                raise CheckError(f"the root of {domain}, port {pin}, is not in {args.layout}")
            described[domain] = f"port {pin}"
        else:
            raw = next((name for name in components if unescape(name) == instance), None)
            if raw is None or (raw, pin) not in level.pin_net:
                raise CheckError(f"the root of {domain}, pin {instance}/{pin}, is not connected in {args.layout}")
            described[domain] = f"pin {instance}/{pin} ({level.master(raw)})"
    registers = {domain: [] for domain in domains}
    gated = {domain: 0 for domain in domains}
    unclocked = []
    spare_set = set(spares)
    for name in components:
        if name in spare_set or not level.is_register(name):
            continue
        net = level.pin_net.get((name, "CLK"))
        domain, gate, stop = trees.source(net) if net else (None, None, "an open clock pin")
        if domain is None:
            unclocked.append((name, stop))
            continue
        registers[domain].append(name)
        gated[domain] += 1 if gate else 0
    for domain in domains:
        say(f"domain {domain}: root {described[domain]} from --domain, {len(registers[domain])} registers besides "
            f"the spares trace their clock to it ({gated[domain]} through a clock gate)")
    register_centres = {domain: [level.centre(r) for r in names] for domain, names in registers.items()}
    if unclocked:
        say(f"{len(unclocked)} registers reach no domain's root, such as {unescape(unclocked[0][0])} at {unclocked[0][1]}")
        faults.append(f"{len(unclocked)} registers reach no domain's root, such as {unescape(unclocked[0][0])} "
                      f"at {unclocked[0][1]}, so their groups cannot be judged")

    # Ask each group for a spare flop of every domain that runs near it
    # A domain runs near a group when at least --domain-registers of its registers lie within the radius, so
    # that a lone register that placement carried away from its logic does not count.
    for number, centre in sorted(centres.items()):
        for domain in domains:
            if f"flop_{domain}" in groups[number]:
                continue
            near = [index for index, point in enumerate(register_centres[domain])
                    if math.hypot(point[0] - centre[0], point[1] - centre[1]) <= args.radius]
            if len(near) >= args.domain_registers:
                faults.append(f"group g{number}: no spare_g{number}_flop_{domain}, though {len(near)} registers of "
                              f"{domain} lie within {args.radius:g} um, such as {unescape(registers[domain][near[0]])}")

    # Trace the scan chains
    chains = trace_chains(level)
    if not chains:
        raise CheckError(f"{args.layout} has no scan_out port")
    on_chain = {}
    for port, (start, flops, stop) in sorted(chains.items()):
        for flop in flops:
            on_chain[flop] = (port, start, stop)
    complete = sum(1 for start, _, _ in chains.values() if start)
    say(f"{len(chains)} scan chains traced back from their scan_out ports, {complete} reach a scan_in port "
        "(buffers, inverters and partitions passed)")

    # Check each spare flop's chain, clock and scan enable
    flops = [name for name in spares if SPARE_NAME.match(name).group(2).startswith("flop_")]
    for name in sorted(flops):
        domain = SPARE_NAME.match(name).group(2)[5:]
        if name not in on_chain:
            faults.append(f"{name}: on no scan chain")
        else:
            port, start, stop = on_chain[name]
            if start is None:
                faults.append(f"{name}: on the chain to {port}, which stops at {stop} before a scan_in port")
        net = level.pin_net.get((name, "CLK"))
        found, gate, stop = trees.source(net) if net else (None, None, None)
        if net is None:
            faults.append(f"{name}: CLK is not connected")
        elif gate:
            faults.append(f"{name}: CLK is gated by {gate}")
        elif found is None:
            faults.append(f"{name}: CLK reaches {stop}, not the root of {domain}")
        elif found != domain:
            faults.append(f"{name}: CLK is on the tree of {found}, not {domain}")
        net = level.pin_net.get((name, "SE"))
        port, inversions = scan_enable_source(level, net) if net else (None, 0)
        if port != "scan_en" or inversions % 2:
            faults.append(f"{name}: SE is not on the scan enable net (net {unescape(net) if net else 'none'})")
    say(f"{len(flops)} spare flops, {sum(1 for f in flops if f in on_chain and on_chain[f][1])} on complete chains")

    # Check tied inputs and open outputs
    tied = 0
    for name in sorted(spares):
        kind = SPARE_NAME.match(name).group(2)
        pins = level.macros[components[name]["master"]]["pins"]
        for pin, info in sorted(pins.items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = level.pin_net.get((name, pin))
            if info["direction"] == "INPUT":
                if kind.startswith("flop_") and pin in ("CLK", "SI", "SE"):
                    continue
                if net is None:
                    faults.append(f"{name}: input {pin} is not connected, so not tied")
                    continue
                drivers = level.drivers(net)
                if len(drivers) != 1 or drivers[0][0] == "PIN" or not TIE_LOW_MASTER.match(level.master(drivers[0][0])):
                    what = ", ".join(level.describe(d) for d in drivers) or "nothing"
                    faults.append(f"{name}: input {pin} on net {unescape(net)} driven by {what}, not by a tie cell")
                    continue
                tied += 1
            elif kind == "tie" or (kind.startswith("flop_") and pin in ("QN", "Q")):
                continue
            elif net is not None and level.loads(net):
                faults.append(f"{name}: output {pin} drives {level.describe(level.loads(net)[0])}, not open")
    say(f"{tied} spare inputs tied low")

    summary = (f"{len(groups)} groups ({len(control)} control), {len(spares)} spares, {spare_area:.1f} um2, "
               f"share {share:.2f}%, largest distance {worst[0]:.2f} um of {args.radius:g}, {len(flops)} spare flops "
               "on their chains and ungated trees, every input tied")
    return faults, summary


if __name__ == "__main__":
    sys.exit(main())
