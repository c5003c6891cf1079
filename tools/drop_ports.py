#!/usr/bin/env python3
# Netlist copy without some output ports

import re
import sys

# Turn each named output into an inner wire
netlist, names = sys.argv[1], sys.argv[2:]
text = open(netlist).read()
for name in names:
    text, count = re.subn(r"\n\s*output\s+((?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", r"\n wire \1" + name + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output {name} in {netlist}")
    text, count = re.subn(r"(module\s+\w+\s*\([^;]*?)\b" + re.escape(name) + r"\b\s*,?", r"\1", text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"drop_ports: {name} is not in the port list of {netlist}")
text = re.sub(r",(\s*)\)\s*;", r"\1);", text, count=1)
sys.stdout.write(text)
print(f"drop_ports: took {' '.join(names)} off the ports", file=sys.stderr)
