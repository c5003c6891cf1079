# Liskeard-VCARB top, 1.12 GHz grade
include = ["signoff/vcarb.limits.toml", "signoff/parts/vcarb.toml"]
design = "build/bench_src/designs/vcarb.json"
patience = 4

[files]
synth = "build/vcarb/synth/vcarb.v"
def = "build/vcarb/eco/eco.def"
gds = "build/vcarb/gds/vcarb.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcarb_func.sdc"]
vars = { GRADE = "1120" }

[[mode]]
name = "shift"
sdc = ["constraints/vcarb_shift.sdc"]
vars = { GRADE = "1120" }

# Hardened port partition
[[macro]]
name = "vcarb_port"
lef = "build/vcarb_port/views/vcarb_port.lef"
gds = "build/vcarb_port/gds/vcarb_port.gds"
lib = { slow = "build/vcarb_port/views/vcarb_port_SS.lib", typical = "build/vcarb_port/views/vcarb_port_TT.lib", fast = "build/vcarb_port/views/vcarb_port_FF.lib" }
report = "build/signoff/vcarb_port/report.json"
