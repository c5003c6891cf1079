# Liskeard-VCARB top, 1.25 GHz grade
include = ["signoff/vcarb_1250.limits.toml", "signoff/parts/vcarb.toml"]
design = "build/1250/bench_src/designs/vcarb_1250.json"
patience = 4

[files]
synth = "build/1250/vcarb/synth/vcarb.v"
def = "build/1250/vcarb/eco/eco.def"
gds = "build/1250/vcarb/gds/vcarb.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcarb_func.sdc"]
vars = { GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/vcarb_shift.sdc"]
vars = { GRADE = "1250" }

# Hardened port partition
[[macro]]
name = "vcarb_port"
lef = "build/1250/vcarb_port/views/vcarb_port.lef"
gds = "build/1250/vcarb_port/gds/vcarb_port.gds"
lib = { slow = "build/1250/vcarb_port/views/vcarb_port_SS.lib", typical = "build/1250/vcarb_port/views/vcarb_port_TT.lib", fast = "build/1250/vcarb_port/views/vcarb_port_FF.lib" }
report = "build/signoff/vcarb_port_1250/report.json"
