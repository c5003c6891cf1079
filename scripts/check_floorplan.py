#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Targets of the plan
PARTITION_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
MAX_SIGNAL_LAYER = {"vcarb_port": "M6", "vcarb": "M7"}
NOTCH_WIDTH_SHARE = 0.45
NOTCH_HEIGHT_SHARE = 0.50
OUTLINE_ASPECT = 1.5
WEST_LEG_SHARE = 0.55
MAX_CHANNEL_UM = 10.0
MAX_WEST_GAP_UM = 5.0
SPINE_UM = (25.0, 35.0)
PARTITION_WIDTH_LESS_UM = 32.0
PARTITION_HEIGHT_LESS_UM = 7.5
SCAN_CHAIN_BITS = {"vcarb_port": [0, 1], "vcarb": [8, 9, 10, 11]}
PORT_CHAIN_BITS = {n: [2 * n, 2 * n + 1] for n in range(4)}
SCAN_EXCLUSIONS = ["*clkdiv*", "*div_sync_q*", "*div_pipe*", "*meta_n*"]
PARTITION_WEST_PREFIXES = ["rx_", "clk_port_fwd", "rst_port_n"]
TOP_SOUTH_PREFIXES = ["axi_", "div_sync", "irq", "scan_", "test_mode", "clk_core", "rst_core_n", "rst_ctl_n"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SRAM_BAND_UM = 10.0
EDGE_TOLERANCE_UM = 0.5

RESULTS = []


def report(name, passed, detail):
    RESULTS.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


# Settings
def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists $name] || [string match tcl* $name] || $name in {env argv argv0 argc auto_path errorInfo errorCode}} continue\n"
        "  puts [join [concat [list $name] [set $name]] \\x1f]\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        fields = line.split("\x1f")
        settings[fields[0]] = fields[1:]
    return settings


# LEF
def read_lef(path, macros):
    name = None
    pin = None
    use = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            words = raw.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif key == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif key == "USE" and pin is not None:
                use = words[1]
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None and use == "SIGNAL":
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                macros[name]["pins"].setdefault(pin, []).append((layer, x1, y1, x2, y2))


# DEF
def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    design["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        words = tokens_of(entry)
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        location = None
        orient = "N"
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                location = (float(words[i + 2]) / units, float(words[i + 3]) / units)
                orient = words[i + 5]
        components[unescape(name)] = {"master": master, "location": location, "orient": orient}
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        words = tokens_of(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "layers": [], "location": None, "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append(words[i + 1])
            elif word in ("PLACED", "FIXED") and words[i + 1] == "(":
                pin["location"] = (float(words[i + 2]) / units, float(words[i + 3]) / units)
        pins[unescape(words[1])] = pin
    design["pins"] = pins

    nets = {}
    wires = []
    for entry in section(text, "NETS").split(";\n"):
        words = tokens_of(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        terms = []
        i = 2
        while i < len(words) and words[i] == "(":
            terms.append((unescape(words[i + 1]), words[i + 2]))
            i += 4
        nets[unescape(words[1])] = terms
        wires.extend(wire_boxes(words[i:], units, "signal"))
    design["nets"] = nets
    for entry in section(text, "SPECIALNETS").split(";\n"):
        wires.extend(wire_boxes(tokens_of(entry), units, "supply"))
    design["wires"] = wires

    blockages = []
    for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^(]*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES")):
        kind = match.group(2) or "PLACEMENT"
        blockages.append((kind, *(float(v) / units for v in match.groups()[2:])))
    design["blockages"] = blockages
    return design


def wire_boxes(words, units, kind):
    """Boxes of routed wires: (kind, layer, x1, y1, x2, y2) in um."""
    boxes = []
    layer = None
    width = 0.0
    last = None
    i = 0
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(words):
            layer = words[i + 1]
            last = None
            width = 0.0
            if kind == "supply" and i + 2 < len(words):
                try:
                    width = float(words[i + 2]) / units
                except ValueError:
                    width = 0.0
            i += 2
            continue
        if word == "RECT":
            i = words.index(")", i) + 1
            continue
        if word == "(" and layer is not None:
            x, y = words[i + 1], words[i + 2]
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            half = width / 2
            if last is not None:
                boxes.append((kind, layer, min(x, last[0]) - half, min(y, last[1]) - half,
                              max(x, last[0]) + half, max(y, last[1]) + half))
            else:
                boxes.append((kind, layer, x - half, y - half, x + half, y + half))
            last = (x, y)
            i += 4 if words[i + 3] == ")" else 5
            continue
        i += 1
    return boxes


def inst_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def transform(point, size, orient):
    x, y = point
    w, h = size
    return {
        "N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
        "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x),
    }[orient]


def pin_edge(component, macros):
    """Side of the placed macro on which all its signal pins lie, or None."""
    macro = macros[component["master"]]
    box = inst_box(component, macros)
    sides = set()
    for rects in macro["pins"].values():
        for _, x1, y1, x2, y2 in rects:
            cx, cy = transform(((x1 + x2) / 2, (y1 + y2) / 2), macro["size"], component["orient"])
            cx += box[0]
            cy += box[1]
            distances = {"west": cx - box[0], "east": box[2] - cx, "south": cy - box[1], "north": box[3] - cy}
            sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else None


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def is_standard_cell(component, macros):
    macro = macros.get(component["master"])
    return macro is not None and macro["class"].startswith("CORE")


def is_tap(component, macros):
    return macros[component["master"]]["class"] in ("CORE WELLTAP", "ENDCAP PRE") or "TAPCELL" in component["master"]


# Checks
def check_utilization(level, floorplan, macros, settings):
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in floorplan["components"].values():
        if is_tap(component, macros):
            continue
        width, height = macros[component["master"]]["size"]
        used += width * height
    utilization = used / core_area
    if level == "vcarb_port":
        target = float(settings["target_utilization"][0])
        passed = abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE and target == PARTITION_UTILIZATION
        report("utilization", passed, f"{100 * utilization:.1f}% of the core at floorplan, target "
               f"{100 * PARTITION_UTILIZATION:.0f}% (settings {100 * target:.0f}%)")
    else:
        die = floorplan["die"]
        notch_area = NOTCH_WIDTH_SHARE * (die[2] - die[0]) * NOTCH_HEIGHT_SHARE * (die[3] - die[1])
        utilization = used / (core_area - notch_area)
        report("utilization", utilization < 1.0, f"{100 * utilization:.1f}% of the L-shaped core at floorplan, "
               "partitions and SRAMs included")


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def check_layers(level, placed, settings):
    limit = MAX_SIGNAL_LAYER[level]
    signal_limit = settings["signal_layers"][0].split("-")[1]
    report("routing layers in settings", layer_index(signal_limit) <= layer_index(limit)
           and settings["max_signal_layer"][0] == limit, f"signals {settings['signal_layers'][0]}, limit {limit}")
    high = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            if layer_index(layer) > layer_index(limit):
                high.append(f"pin {name} on {layer}")
    for kind, layer, *_ in placed["wires"]:
        if kind == "signal" and layer_index(layer) > layer_index(limit):
            high.append(f"wire on {layer}")
    report("routing layers in the layout", not high, f"{len(high)} signal shapes above {limit}" +
           (f", first {high[0]}" if high else ""))


def check_partition_outline(placed):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    outline = (width + PARTITION_WIDTH_LESS_UM) / (WEST_LEG_SHARE * OUTLINE_ASPECT)
    expected = outline / 4 - PARTITION_HEIGHT_LESS_UM
    report("outline", abs(height - expected) <= 1.0,
           f"partition {width:.1f} x {height:.1f} um, so H {outline:.1f} um and a height of {expected:.1f} um")


def check_pins_partition(placed):
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(pin["location"], placed["die"])
        expected = "west" if any(name.startswith(p) for p in PARTITION_WEST_PREFIXES) else "east"
        if side != expected:
            wrong.append(f"{name} on the {side} edge, not {expected}")
    report("pin sides", not wrong, f"{len(placed['pins'])} pins" + (f", {len(wrong)} wrong: {wrong[:3]}" if wrong else ""))


def check_pins_top(placed, ports, notch):
    wrong = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(pin["location"], placed["die"])
        x, y = pin["location"]
        link = re.match(r"(rx(\d)_|clk_port(\d)$|rst_port(\d)_n$)", name)
        if link:
            number = int(next(g for g in link.groups()[1:] if g is not None))
            box = ports.get(number)
            if side != "west" or box is None or not box[1] - EDGE_TOLERANCE_UM <= y <= box[3] + EDGE_TOLERANCE_UM:
                wrong.append(f"{name} on the {side} edge at y {y:.1f}, not beside u_port{number}")
        elif name.startswith("eg_"):
            if side != "east" or y > notch[1]:
                wrong.append(f"{name} on the {side} edge at y {y:.1f}, not on the south leg's east edge")
        elif any(name.startswith(p) for p in TOP_SOUTH_PREFIXES):
            if side != "south" or x < notch[0] - 40.0:
                wrong.append(f"{name} on the {side} edge at x {x:.1f}, not on the south leg's south edge")
        else:
            wrong.append(f"{name} has no side in the plan")
    report("pin sides", not wrong, f"{len(placed['pins'])} pins" + (f", {len(wrong)} wrong: {wrong[:3]}" if wrong else ""))


def check_srams(level, placed, macros, settings):
    halo_x = float(settings["sram_halo_x"][0])
    halo_y = float(settings["sram_halo_y"][0])
    masters = settings["sram_masters"]
    cells = [(name, inst_box(c, macros)) for name, c in placed["components"].items()
             if is_standard_cell(c, macros) and c["location"] is not None]
    srams = {name: c for name, c in placed["components"].items() if c["master"] in masters}
    if not srams:
        report("SRAM orientation", False, "no SRAM found")
        return
    macro_boxes = [(name, inst_box(c, macros)) for name, c in placed["components"].items()
                   if not is_standard_cell(c, macros) and c["location"] is not None]
    wrong = []
    crowded = []
    for name, component in sorted(srams.items()):
        box = inst_box(component, macros)
        edge = pin_edge(component, macros)
        if edge is None or (level == "vcarb_port" and edge != "east"):
            wrong.append(f"{name} pins face {edge}")
            continue
        band = {"east": (box[2], box[1], box[2] + SRAM_BAND_UM, box[3]),
                "west": (box[0] - SRAM_BAND_UM, box[1], box[0], box[3]),
                "north": (box[0], box[3], box[2], box[3] + SRAM_BAND_UM),
                "south": (box[0], box[1] - SRAM_BAND_UM, box[2], box[1])}[edge]
        blocked = [other for other, obox in macro_boxes if other != name and overlaps(band, obox)]
        if blocked:
            wrong.append(f"{name} pins face {blocked[0]}")
        elif not any(overlaps(band, cell) for _, cell in cells):
            wrong.append(f"{name} faces no logic")
        halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        inside = [cell for cell, cbox in cells if overlaps(halo, cbox)]
        if inside:
            crowded.append(f"{name}: {len(inside)} cells, such as {inside[0]}")
    report("SRAM orientation", not wrong, f"{len(srams)} SRAMs" + (f", {wrong[:3]}" if wrong else ", pin edges face logic"
                                                                    + (" at the east" if level == "vcarb_port" else "")))
    report("SRAM halos", not crowded and halo_x > 0 and halo_y > 0,
           f"halo {halo_x} x {halo_y} um" + (f", {crowded[:3]}" if crowded else " is free of cells"))


def check_notch(placed, macros):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    notch = (die[2] - NOTCH_WIDTH_SHARE * width, die[3] - NOTCH_HEIGHT_SHARE * height, die[2], die[3])
    aspect = width / height
    report("outline", abs(aspect - OUTLINE_ASPECT) < 0.01, f"die {width:.1f} x {height:.1f} um, aspect {aspect:.3f}")
    inside = [name for name, c in placed["components"].items()
              if c["location"] is not None and overlaps(inst_box(c, macros), notch)]
    report("notch cells", not inside, f"{len(inside)} instances in the notch" + (f", such as {inside[0]}" if inside else ""))
    wires = [w for w in placed["wires"] if overlaps(w[2:], notch)]
    report("notch wires", not wires, f"{len(wires)} wire shapes in the notch" +
           (f", first on {wires[0][1]} ({wires[0][0]})" if wires else ""))
    pins = [name for name, pin in placed["pins"].items() if pin["location"] is not None
            and notch[0] - EDGE_TOLERANCE_UM <= pin["location"][0] and notch[1] - EDGE_TOLERANCE_UM <= pin["location"][1]]
    report("notch pins", not pins, f"{len(pins)} pins on the notch's edges" + (f", such as {pins[0]}" if pins else ""))
    closed = {kind for kind, *box in placed["blockages"]
              if box[0] <= notch[0] + 1e-3 and box[1] <= notch[1] + 1e-3 and box[2] >= notch[2] - 1e-3 and box[3] >= notch[3] - 1e-3}
    needed = {"PLACEMENT"} | {f"M{n}" for n in range(1, 10)}
    report("notch blockages", needed <= closed, "placement and M1-M9 closed" if needed <= closed
           else f"missing {sorted(needed - closed)}")
    rows = [r for r in placed["rows"] if r[1] + 0.27 > notch[1] + 1e-3 and r[0] + r[2] > notch[0] + 1e-3]
    report("notch rows", not rows, f"{len(rows)} rows reach into the notch")
    return notch


def check_partitions(placed, macros, notch):
    ports = {}
    for name, component in placed["components"].items():
        match = re.fullmatch(r"u_port(\d)", name)
        if match and component["master"] == "vcarb_port":
            ports[int(match.group(1))] = inst_box(component, macros)
    if sorted(ports) != [0, 1, 2, 3]:
        report("partitions", False, f"found {sorted(ports)}, not u_port0 to u_port3")
        return ports
    faults = []
    die = placed["die"]
    west_leg = die[0] + WEST_LEG_SHARE * (die[2] - die[0])
    for number in range(4):
        box = ports[number]
        if box[0] - die[0] > MAX_WEST_GAP_UM:
            faults.append(f"u_port{number} is {box[0] - die[0]:.1f} um from the west edge")
        if box[2] > west_leg:
            faults.append(f"u_port{number} reaches past the west leg")
        if number > 0:
            channel = box[1] - ports[number - 1][3]
            if channel < 0 or channel > MAX_CHANNEL_UM:
                faults.append(f"channel below u_port{number} is {channel:.2f} um")
    spine = notch[0] - max(box[2] for box in ports.values())
    if not SPINE_UM[0] <= spine <= SPINE_UM[1]:
        faults.append(f"spine is {spine:.1f} um")
    report("partitions", not faults, f"stacked from port 0 at the south, spine {spine:.1f} um" +
           (f", {faults}" if faults else ""))
    return ports


def check_chains(level, placed, macros):
    components = placed["components"]
    pins_of = {}
    loads = {}
    for net, terms in placed["nets"].items():
        for inst, pin in terms:
            pins_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    port_net = {name: pin["net"] and unescape(pin["net"]) for name, pin in placed["pins"].items()}

    def reach(net, wanted, seen=None):
        """Loads on a net, through buffers and inverters, that match wanted(inst, pin)."""
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if wanted(inst, pin):
                    found.append((inst, pin))
                continue
            master = components.get(inst, {}).get("master", "")
            if wanted(inst, pin):
                found.append((inst, pin))
            elif re.match(r"(CKINV|INV|BUF|HB)", master) and pin == "A":
                found.extend(reach(pins_of.get((inst, "Y")), wanted, seen))
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    plain_flops = {name for name, c in components.items() if c["master"].startswith("DFFHQN")}
    stitched = set()
    faults = []
    for bit in SCAN_CHAIN_BITS[level]:
        net = port_net.get(f"scan_in[{bit}]")
        length = 0
        while True:
            found = reach(net, lambda inst, pin: pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")))
            if len(found) != 1:
                faults.append(f"chain {bit} forks or stops after {length} flops ({len(found)} next stages)")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{bit}]":
                    faults.append(f"chain {bit} ends on {pin}")
                break
            if inst in stitched:
                faults.append(f"chain {bit} meets {inst} twice")
                break
            stitched.add(inst)
            length += 1
            net = pins_of.get((inst, "QN"))
        print(f"     chain {bit}: {length} flops", flush=True)
    if level == "vcarb":
        for number, bits in PORT_CHAIN_BITS.items():
            for index, bit in enumerate(bits):
                into = reach(port_net.get(f"scan_in[{bit}]"), lambda i, p: i == f"u_port{number}" and p == f"scan_in[{index}]")
                out_net = pins_of.get((f"u_port{number}", f"scan_out[{index}]"))
                out = reach(out_net, lambda i, p: i == "PIN" and p == f"scan_out[{bit}]")
                if len(into) != 1 or len(out) != 1:
                    faults.append(f"chain {bit} does not pass u_port{number}")
    missing = sorted(scan_flops - stitched)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    unexcluded = sorted(f for f in plain_flops if not any(fnmatch.fnmatchcase(f, p) for p in SCAN_EXCLUSIONS))
    if unexcluded:
        faults.append(f"{len(unexcluded)} plain flops outside the exclusions, such as {unexcluded[0]}")
    enable = reach(port_net.get("scan_en"), lambda i, p: p == "SE")
    enabled = {inst for inst, _ in enable}
    gates = {name for name, c in components.items() if c["master"].startswith("ICG")}
    if not scan_flops <= enabled:
        faults.append(f"{len(scan_flops - enabled)} scan flops without scan_en")
    if not gates <= enabled:
        faults.append(f"{len(gates - enabled)} clock gates without scan_en")
    report("scan chains", not faults, f"{len(stitched)} flops on chains {SCAN_CHAIN_BITS[level]}, "
           f"{len(plain_flops)} excluded flops" + (f", {faults}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["vcarb_port", "vcarb"])
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan", required=True, help="floorplan layout")
    parser.add_argument("--settings", required=True, help="flow settings of the level")
    parser.add_argument("--port-lef", help="abstract of the partition (top level)")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{sram}.lef") for sram in ("fakeregfile_64x64", "fakeregfile_128x64")]
    if args.level == "vcarb":
        if not args.port_lef:
            report("inputs", False, "the top needs --port-lef")
            return finish()
        lefs.append(args.port_lef)
    for path in lefs + [args.placed, args.floorplan, args.settings]:
        if not os.path.isfile(path):
            report("inputs", False, f"{path} is missing")
            return finish()

    print(f"check_floorplan: {args.level}, reading {args.placed}", flush=True)
    macros = {}
    for path in lefs:
        read_lef(path, macros)
    settings = read_settings(args.settings)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan)
    unknown = sorted({c["master"] for c in placed["components"].values() if c["master"] not in macros})
    if unknown:
        report("inputs", False, f"masters without an abstract: {unknown[:5]}")
        return finish()

    check_utilization(args.level, floorplan, macros, settings)
    check_layers(args.level, placed, settings)
    if args.level == "vcarb_port":
        check_partition_outline(placed)
        check_pins_partition(placed)
    else:
        notch = check_notch(placed, macros)
        ports = check_partitions(placed, macros, notch)
        check_pins_top(placed, ports, notch)
    check_srams(args.level, placed, macros, settings)
    check_chains(args.level, placed, macros)
    return finish()


def finish():
    passed = sum(RESULTS)
    failed = len(RESULTS) - passed
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed or not RESULTS else 0


if __name__ == "__main__":
    sys.exit(main())
