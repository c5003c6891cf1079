# Port partition, sign-off settings of both speed grades

# Clocks of one phase
# clk_port is this partition's own divide-by-4 of clk_core, aligned by div_sync and returned through the top's
# clock mux, so every path between the two is synchronous and timed as a single-cycle path.
related_clocks = [["clk_core", "clk_port"]]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/sram/fakeregfile_64x64.sv"]

# Payload ranks of the top, which the bench simulates around the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/fakeregfile_128x64.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after the first placement"

# Divider flops clocked from the root of the core tree
# The divided clock must leave early, so that the port registers behind the top's clock mux and their own
# tree meet the core registers; its output is a clock, not a budgeted data port.
[[timing.offset]]
name = ["u_clkdiv.clkdiv_lead_q*", "u_clkdiv.clkdiv_lag_q*"]
reason = "the divider's ring flops hang on the clk_core pin's net ahead of the tree, so that clk_port_in returns near the core registers' arrival"

# Port reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_port_n"]
to = ["u_port_sync.meta_n"]
modes = ["func"]
reason = "the link's asynchronous reset enters the two-flop vcarb_sync on clk_port, whose output is used as a synchronous reset"

# Unused port number
[[allow]]
what = "unread_input"
names = ["port_id"]
reason = "the partition interface carries the port number as a tie-off, but nothing in the partition differs between ports: the top takes a packet's port from the partition whose dh_valid brought it"
