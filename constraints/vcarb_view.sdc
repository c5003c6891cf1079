# Liskeard-VCARB top, timing views

set_units -time ps -capacitance fF

# Speed grade
# GRADE, from sign-off's mode variables or the environment, picks the functional periods: 1120 (the default)
# or 1250.
set grade 1120
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
if {![dict exists {1120 892.8 1250 800.0} $grade]} {
  error "vcarb_view.sdc: no speed grade $grade"
}
set core_period [dict get {1120 892.8 1250 800.0} $grade]

# Core clock without latency
# The chip supplies the latency of clk_core, so a view written with it would count it twice. Uncertainty,
# drivers, loads and port delays are left out too, because the written arcs take none of them.
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Functional clocking
# test_mode is held low, so every clock mux passes its divided clock. Left free, the muxes would also pass
# clk_core to the control and port registers, and every arc of those domains would be written twice, once
# through each leg. scan_en stays free, so the scan inputs keep their arcs.
set_case_analysis 0 [get_ports test_mode]

# Divided clocks
# A view cannot hold a generated clock, so these serve only to clock the registers behind the muxes. The
# writer relates every arc of clk_ctl and clk_portN to the clk_core pin, with the divider, the mux and the
# tree behind it inside the arc.
create_generated_clock -name clk_ctl -source [get_ports clk_core] -divide_by 2 [get_pins u_ctl_clock_mux.u_mux/Y]
foreach n {0 1 2 3} {
  create_generated_clock -name clk_port$n -source [get_ports clk_core] -divide_by 4 [get_pins u_port_clock_mux$n.u_mux/Y]
}

# Asynchronous resets
# As in the functional constraints: no hold check, because the pins change at any time.
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n rst_port*_n}]

# Derate for on-chip variation inside the checks
# The writer folds the derates into the setup and hold arcs of the inputs but not into the delay arcs, which
# the reader derates like those of any cell. Written without them, the view read the egress, AXI4-Lite and
# div_sync inputs 10 to 39 ps better than flat timing of the same layout did, because the capture clock inside
# the block was not derated. The SRAMs take 10%, as in the functional constraints.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
