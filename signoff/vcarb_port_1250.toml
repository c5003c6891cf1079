# Port partition, 1.25 GHz grade
include = ["signoff/vcarb_port_1250.limits.toml", "signoff/parts/vcarb_port.toml"]
design = "build/1250/bench_src/designs/vcarb_port_1250.json"
patience = 3

[files]
synth = "build/1250/vcarb_port/synth/vcarb_port.v"
def = "build/1250/vcarb_port/eco/eco.def"
gds = "build/1250/vcarb_port/gds/vcarb_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/vcarb_port_func.sdc"]
vars = { GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/vcarb_port_shift.sdc"]
vars = { GRADE = "1250" }

# Link pins, against the forwarded clock at the pin
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 1.65]
output_ns = [0.0, 1.65]
against = "pin"

# Divider output
# The pin is a clock for the top's clock mux, sent from flops on the root of the core tree. Its minimum delay
# grants that lead over the mean register arrival, up to the 300 ps of the core tree's budget.
[[timing.port]]
name = "clk_port_out"
modes = ["func"]
output_ns = [0.3, 0.6]

[[timing.port]]
name = "clk_port_out"
modes = ["shift"]
output_ns = [0.3, 9.8]

# East-edge pins, flop to flop across the spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.7]
output_ns = [0.0, 9.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
