# Liskeard-VCARB top, sign-off settings of both speed grades

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/sram/fakeregfile_64x64.sv"]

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

# Constant and unread AXI4-Lite pins
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY, an unmapped or unaligned one too (reads return 0, writes are ignored), so both response codes are tied to 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a field in byte lane 3 (WEIGHT, the widest, ends at bit 23), so write data bits 31 to 24 are never stored"

# Reset pins into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n"]
to = ["u_reset.u_core_sync.meta_n", "u_reset.u_ctl_sync.meta_n"]
modes = ["func"]
reason = "each reset pin enters the first of the two flops of a vcarb_sync in its own domain, whose output is the synchronous reset of that domain"

[[crossing]]
scheme = "other"
from = ["rst_port*_n"]
to = ["u_port*.rst_port_n"]
modes = ["func"]
reason = "each partition takes its port reset into a two-flop vcarb_sync on its own clk_port, inside the partition, where the partition's own crossing check judges it"

# Scan inputs of the partitions' chains
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in the functional mode, so the partitions' chains ignore scan_in. The shift mode times it against the shift clock"

# Supply bumps on M9
# Each rail's bumps stand on a 50 um lattice, VSS half a pitch off VDD, outside the notch, and every bump
# feeds each strap of its rail under its 16 um pad at three points. Written by flow/power_sources.tcl from the
# routed top's DEF; run it again when the outline or the grid changes.
[power]
sources.VDD = [["M9", 12.080, 6.500], ["M9", 12.080, 12.500], ["M9", 12.080, 18.500], ["M9", 18.080, 6.500], ["M9", 18.080, 12.500], ["M9", 18.080, 18.500], ["M9", 12.080, 56.500], ["M9", 12.080, 62.500], ["M9", 12.080, 68.500], ["M9", 18.080, 56.500], ["M9", 18.080, 62.500], ["M9", 18.080, 68.500], ["M9", 12.080, 106.500], ["M9", 12.080, 112.500], ["M9", 12.080, 118.500], ["M9", 18.080, 106.500], ["M9", 18.080, 112.500], ["M9", 18.080, 118.500], ["M9", 12.080, 156.500], ["M9", 12.080, 162.500], ["M9", 12.080, 168.500], ["M9", 18.080, 156.500], ["M9", 18.080, 162.500], ["M9", 18.080, 168.500], ["M9", 12.080, 206.500], ["M9", 12.080, 212.500], ["M9", 12.080, 218.500], ["M9", 18.080, 206.500], ["M9", 18.080, 212.500], ["M9", 18.080, 218.500], ["M9", 60.080, 6.500], ["M9", 60.080, 12.500], ["M9", 60.080, 18.500], ["M9", 66.080, 6.500], ["M9", 66.080, 12.500], ["M9", 66.080, 18.500], ["M9", 72.080, 6.500], ["M9", 72.080, 12.500], ["M9", 72.080, 18.500], ["M9", 60.080, 56.500], ["M9", 60.080, 62.500], ["M9", 60.080, 68.500], ["M9", 66.080, 56.500], ["M9", 66.080, 62.500], ["M9", 66.080, 68.500], ["M9", 72.080, 56.500], ["M9", 72.080, 62.500], ["M9", 72.080, 68.500], ["M9", 60.080, 106.500], ["M9", 60.080, 112.500], ["M9", 60.080, 118.500], ["M9", 66.080, 106.500], ["M9", 66.080, 112.500], ["M9", 66.080, 118.500], ["M9", 72.080, 106.500], ["M9", 72.080, 112.500], ["M9", 72.080, 118.500], ["M9", 60.080, 156.500], ["M9", 60.080, 162.500], ["M9", 60.080, 168.500], ["M9", 66.080, 156.500], ["M9", 66.080, 162.500], ["M9", 66.080, 168.500], ["M9", 72.080, 156.500], ["M9", 72.080, 162.500], ["M9", 72.080, 168.500], ["M9", 60.080, 206.500], ["M9", 60.080, 212.500], ["M9", 60.080, 218.500], ["M9", 66.080, 206.500], ["M9", 66.080, 212.500], ["M9", 66.080, 218.500], ["M9", 72.080, 206.500], ["M9", 72.080, 212.500], ["M9", 72.080, 218.500], ["M9", 114.080, 6.500], ["M9", 114.080, 12.500], ["M9", 114.080, 18.500], ["M9", 120.080, 6.500], ["M9", 120.080, 12.500], ["M9", 120.080, 18.500], ["M9", 114.080, 56.500], ["M9", 114.080, 62.500], ["M9", 114.080, 68.500], ["M9", 120.080, 56.500], ["M9", 120.080, 62.500], ["M9", 120.080, 68.500], ["M9", 114.080, 106.500], ["M9", 114.080, 112.500], ["M9", 114.080, 118.500], ["M9", 120.080, 106.500], ["M9", 120.080, 112.500], ["M9", 120.080, 118.500], ["M9", 114.080, 156.500], ["M9", 114.080, 162.500], ["M9", 114.080, 168.500], ["M9", 120.080, 156.500], ["M9", 120.080, 162.500], ["M9", 120.080, 168.500], ["M9", 114.080, 206.500], ["M9", 114.080, 212.500], ["M9", 114.080, 218.500], ["M9", 120.080, 206.500], ["M9", 120.080, 212.500], ["M9", 120.080, 218.500], ["M9", 162.080, 6.500], ["M9", 162.080, 12.500], ["M9", 162.080, 18.500], ["M9", 168.080, 6.500], ["M9", 168.080, 12.500], ["M9", 168.080, 18.500], ["M9", 162.080, 56.500], ["M9", 162.080, 62.500], ["M9", 162.080, 68.500], ["M9", 168.080, 56.500], ["M9", 168.080, 62.500], ["M9", 168.080, 68.500], ["M9", 162.080, 106.500], ["M9", 162.080, 112.500], ["M9", 162.080, 118.500], ["M9", 168.080, 106.500], ["M9", 168.080, 112.500], ["M9", 168.080, 118.500], ["M9", 162.080, 156.500], ["M9", 162.080, 162.500], ["M9", 162.080, 168.500], ["M9", 168.080, 156.500], ["M9", 168.080, 162.500], ["M9", 168.080, 168.500], ["M9", 162.080, 206.500], ["M9", 162.080, 212.500], ["M9", 162.080, 218.500], ["M9", 168.080, 206.500], ["M9", 168.080, 212.500], ["M9", 168.080, 218.500], ["M9", 210.080, 6.500], ["M9", 210.080, 12.500], ["M9", 210.080, 18.500], ["M9", 216.080, 6.500], ["M9", 216.080, 12.500], ["M9", 216.080, 18.500], ["M9", 222.080, 6.500], ["M9", 222.080, 12.500], ["M9", 222.080, 18.500], ["M9", 210.080, 56.500], ["M9", 210.080, 62.500], ["M9", 210.080, 68.500], ["M9", 216.080, 56.500], ["M9", 216.080, 62.500], ["M9", 216.080, 68.500], ["M9", 222.080, 56.500], ["M9", 222.080, 62.500], ["M9", 222.080, 68.500], ["M9", 264.080, 6.500], ["M9", 264.080, 12.500], ["M9", 264.080, 18.500], ["M9", 270.080, 6.500], ["M9", 270.080, 12.500], ["M9", 270.080, 18.500], ["M9", 264.080, 56.500], ["M9", 264.080, 62.500], ["M9", 264.080, 68.500], ["M9", 270.080, 56.500], ["M9", 270.080, 62.500], ["M9", 270.080, 68.500], ["M9", 312.080, 6.500], ["M9", 312.080, 12.500], ["M9", 312.080, 18.500], ["M9", 318.080, 6.500], ["M9", 318.080, 12.500], ["M9", 318.080, 18.500], ["M9", 312.080, 56.500], ["M9", 312.080, 62.500], ["M9", 312.080, 68.500], ["M9", 318.080, 56.500], ["M9", 318.080, 62.500], ["M9", 318.080, 68.500]]
sources.VSS = [["M9", 39.080, 31.500], ["M9", 39.080, 37.500], ["M9", 39.080, 43.500], ["M9", 45.080, 31.500], ["M9", 45.080, 37.500], ["M9", 45.080, 43.500], ["M9", 39.080, 81.500], ["M9", 39.080, 87.500], ["M9", 39.080, 93.500], ["M9", 45.080, 81.500], ["M9", 45.080, 87.500], ["M9", 45.080, 93.500], ["M9", 39.080, 131.500], ["M9", 39.080, 137.500], ["M9", 39.080, 143.500], ["M9", 45.080, 131.500], ["M9", 45.080, 137.500], ["M9", 45.080, 143.500], ["M9", 39.080, 181.500], ["M9", 39.080, 187.500], ["M9", 39.080, 193.500], ["M9", 45.080, 181.500], ["M9", 45.080, 187.500], ["M9", 45.080, 193.500], ["M9", 87.080, 31.500], ["M9", 87.080, 37.500], ["M9", 87.080, 43.500], ["M9", 93.080, 31.500], ["M9", 93.080, 37.500], ["M9", 93.080, 43.500], ["M9", 87.080, 81.500], ["M9", 87.080, 87.500], ["M9", 87.080, 93.500], ["M9", 93.080, 81.500], ["M9", 93.080, 87.500], ["M9", 93.080, 93.500], ["M9", 87.080, 131.500], ["M9", 87.080, 137.500], ["M9", 87.080, 143.500], ["M9", 93.080, 131.500], ["M9", 93.080, 137.500], ["M9", 93.080, 143.500], ["M9", 87.080, 181.500], ["M9", 87.080, 187.500], ["M9", 87.080, 193.500], ["M9", 93.080, 181.500], ["M9", 93.080, 187.500], ["M9", 93.080, 193.500], ["M9", 135.080, 31.500], ["M9", 135.080, 37.500], ["M9", 135.080, 43.500], ["M9", 141.080, 31.500], ["M9", 141.080, 37.500], ["M9", 141.080, 43.500], ["M9", 147.080, 31.500], ["M9", 147.080, 37.500], ["M9", 147.080, 43.500], ["M9", 135.080, 81.500], ["M9", 135.080, 87.500], ["M9", 135.080, 93.500], ["M9", 141.080, 81.500], ["M9", 141.080, 87.500], ["M9", 141.080, 93.500], ["M9", 147.080, 81.500], ["M9", 147.080, 87.500], ["M9", 147.080, 93.500], ["M9", 135.080, 131.500], ["M9", 135.080, 137.500], ["M9", 135.080, 143.500], ["M9", 141.080, 131.500], ["M9", 141.080, 137.500], ["M9", 141.080, 143.500], ["M9", 147.080, 131.500], ["M9", 147.080, 137.500], ["M9", 147.080, 143.500], ["M9", 135.080, 181.500], ["M9", 135.080, 187.500], ["M9", 135.080, 193.500], ["M9", 141.080, 181.500], ["M9", 141.080, 187.500], ["M9", 141.080, 193.500], ["M9", 147.080, 181.500], ["M9", 147.080, 187.500], ["M9", 147.080, 193.500], ["M9", 189.080, 31.500], ["M9", 189.080, 37.500], ["M9", 189.080, 43.500], ["M9", 195.080, 31.500], ["M9", 195.080, 37.500], ["M9", 195.080, 43.500], ["M9", 189.080, 81.500], ["M9", 189.080, 87.500], ["M9", 189.080, 93.500], ["M9", 195.080, 81.500], ["M9", 195.080, 87.500], ["M9", 195.080, 93.500], ["M9", 237.080, 31.500], ["M9", 237.080, 37.500], ["M9", 237.080, 43.500], ["M9", 243.080, 31.500], ["M9", 243.080, 37.500], ["M9", 243.080, 43.500], ["M9", 237.080, 81.500], ["M9", 237.080, 87.500], ["M9", 237.080, 93.500], ["M9", 243.080, 81.500], ["M9", 243.080, 87.500], ["M9", 243.080, 93.500], ["M9", 285.080, 31.500], ["M9", 285.080, 37.500], ["M9", 285.080, 43.500], ["M9", 291.080, 31.500], ["M9", 291.080, 37.500], ["M9", 291.080, 43.500], ["M9", 297.080, 31.500], ["M9", 297.080, 37.500], ["M9", 297.080, 43.500], ["M9", 285.080, 81.500], ["M9", 285.080, 87.500], ["M9", 285.080, 93.500], ["M9", 291.080, 81.500], ["M9", 291.080, 87.500], ["M9", 291.080, 93.500], ["M9", 297.080, 81.500], ["M9", 297.080, 87.500], ["M9", 297.080, 93.500]]
