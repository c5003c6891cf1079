include = "signoff/vcarb.limits.toml"
design = "designs/vcarb.json"
patience = 4

[files]
synth = "build/vcarb/synth/vcarb.v"
def = "build/vcarb/route/route.def"
gds = "build/vcarb/gds/vcarb.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcarb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcarb_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/sram/fakeregfile_64x64.sv"]

# Hardened port partition
[[macro]]
name = "vcarb_port"
lef = "build/vcarb_port/views/vcarb_port.lef"
gds = "build/vcarb_port/gds/vcarb_port.gds"
lib = { slow = "build/vcarb_port/views/vcarb_port_SS.lib", typical = "build/vcarb_port/views/vcarb_port_TT.lib", fast = "build/vcarb_port/views/vcarb_port_FF.lib" }

# Scan pins, timed in shift only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Shift mode keeps the functional budgets
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.45]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after the first placement"

# Supply bumps on M9
# Each rail's bumps stand 50 um apart, VSS half a pitch off VDD, outside the notch, and every bump feeds its
# strap at three points under its 16 um pad. Written by flow/power_sources.tcl from the routed top's DEF;
# run it again when the outline or the grid changes.
[power]
sources.VDD = [["M9", 9.680, 19.000], ["M9", 9.680, 25.000], ["M9", 9.680, 31.000], ["M9", 9.680, 69.000], ["M9", 9.680, 75.000], ["M9", 9.680, 81.000], ["M9", 9.680, 119.000], ["M9", 9.680, 125.000], ["M9", 9.680, 131.000], ["M9", 9.680, 169.000], ["M9", 9.680, 175.000], ["M9", 9.680, 181.000], ["M9", 59.680, 19.000], ["M9", 59.680, 25.000], ["M9", 59.680, 31.000], ["M9", 59.680, 69.000], ["M9", 59.680, 75.000], ["M9", 59.680, 81.000], ["M9", 59.680, 119.000], ["M9", 59.680, 125.000], ["M9", 59.680, 131.000], ["M9", 59.680, 169.000], ["M9", 59.680, 175.000], ["M9", 59.680, 181.000], ["M9", 109.680, 19.000], ["M9", 109.680, 25.000], ["M9", 109.680, 31.000], ["M9", 109.680, 69.000], ["M9", 109.680, 75.000], ["M9", 109.680, 81.000], ["M9", 109.680, 119.000], ["M9", 109.680, 125.000], ["M9", 109.680, 131.000], ["M9", 109.680, 169.000], ["M9", 109.680, 175.000], ["M9", 109.680, 181.000], ["M9", 159.680, 19.000], ["M9", 159.680, 25.000], ["M9", 159.680, 31.000], ["M9", 159.680, 69.000], ["M9", 159.680, 75.000], ["M9", 159.680, 81.000], ["M9", 159.680, 119.000], ["M9", 159.680, 125.000], ["M9", 159.680, 131.000], ["M9", 159.680, 169.000], ["M9", 159.680, 175.000], ["M9", 159.680, 181.000], ["M9", 209.680, 19.000], ["M9", 209.680, 25.000], ["M9", 209.680, 31.000], ["M9", 209.680, 69.000], ["M9", 209.680, 75.000], ["M9", 209.680, 81.000], ["M9", 259.680, 19.000], ["M9", 259.680, 25.000], ["M9", 259.680, 31.000], ["M9", 259.680, 69.000], ["M9", 259.680, 75.000], ["M9", 259.680, 81.000], ["M9", 309.680, 19.000], ["M9", 309.680, 25.000], ["M9", 309.680, 31.000], ["M9", 309.680, 69.000], ["M9", 309.680, 75.000], ["M9", 309.680, 81.000]]
sources.VSS = [["M9", 31.080, 44.000], ["M9", 31.080, 50.000], ["M9", 31.080, 56.000], ["M9", 31.080, 94.000], ["M9", 31.080, 100.000], ["M9", 31.080, 106.000], ["M9", 31.080, 144.000], ["M9", 31.080, 150.000], ["M9", 31.080, 156.000], ["M9", 31.080, 194.000], ["M9", 31.080, 200.000], ["M9", 31.080, 206.000], ["M9", 81.080, 44.000], ["M9", 81.080, 50.000], ["M9", 81.080, 56.000], ["M9", 81.080, 94.000], ["M9", 81.080, 100.000], ["M9", 81.080, 106.000], ["M9", 81.080, 144.000], ["M9", 81.080, 150.000], ["M9", 81.080, 156.000], ["M9", 81.080, 194.000], ["M9", 81.080, 200.000], ["M9", 81.080, 206.000], ["M9", 131.080, 44.000], ["M9", 131.080, 50.000], ["M9", 131.080, 56.000], ["M9", 131.080, 94.000], ["M9", 131.080, 100.000], ["M9", 131.080, 106.000], ["M9", 131.080, 144.000], ["M9", 131.080, 150.000], ["M9", 131.080, 156.000], ["M9", 131.080, 194.000], ["M9", 131.080, 200.000], ["M9", 131.080, 206.000], ["M9", 181.080, 44.000], ["M9", 181.080, 50.000], ["M9", 181.080, 56.000], ["M9", 231.080, 44.000], ["M9", 231.080, 50.000], ["M9", 231.080, 56.000], ["M9", 281.080, 44.000], ["M9", 281.080, 50.000], ["M9", 281.080, 56.000]]
