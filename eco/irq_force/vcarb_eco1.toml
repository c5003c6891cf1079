# Liskeard-VCARB top after ECO 1 (CTRL[4] IRQ_FORCE in spare cells), 1.12 GHz grade
include = ["signoff/vcarb.limits.toml", "signoff/parts/vcarb.toml"]
design = "build/eco1_src/designs/vcarb_eco1.json"
patience = 4

[files]
synth = "build/vcarb_eco1/synth/vcarb.v"
def = "build/vcarb_eco1/layout/layout.def"
gds = "build/vcarb_eco1/gds/vcarb.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcarb_func.sdc"]
vars = { GRADE = "1120" }

[[mode]]
name = "shift"
sdc = ["constraints/vcarb_shift.sdc"]
vars = { GRADE = "1120" }

# Hardened port partition, unchanged by the ECO
[[macro]]
name = "vcarb_port"
lef = "build/vcarb_port/views/vcarb_port.lef"
gds = "build/vcarb_port/gds/vcarb_port.gds"
lib = { slow = "build/vcarb_port/views/vcarb_port_SS.lib", typical = "build/vcarb_port/views/vcarb_port_TT.lib", fast = "build/vcarb_port/views/vcarb_port_FF.lib" }
report = "build/signoff/vcarb_port/report.json"

# Metal-only change on the frozen base
# The base's cells, fill, pins and outline stay, and nothing from V4 up moves, so a respin needs the masks of
# M1 to M4 and V0 to V3 only.
[frozen]
start = "build/vcarb/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 1 rewires spare cells below M5 only"

# ECO targets
# No cell may be added, removed, moved or resized. The change was estimated at about 20 changed nets before the
# first ECO run (five new nets, the connection points and the spares' tie nets); 30 is the bound.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
