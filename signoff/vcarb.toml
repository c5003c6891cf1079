include = "signoff/vcarb.limits.toml"
design = "designs/vcarb.json"
patience = 4

[files]
synth = "build/vcarb/synth/vcarb.v"
def = "build/vcarb/place/place.def"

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
