# Liskeard-VCARB top, functional mode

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
  error "vcarb_func.sdc: no speed grade $grade"
}
set core_period [dict get {1120 892.8 1250 800.0} $grade]

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Hold the test pins
# Functional mode: test_mode low makes every clock mux pass its divided clock and lets the dividers and
# reset synchronizers run, scan_en low selects data. The muxes read the test_mode pin itself, so the constant
# reaches their selects.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Control clock
# The divide-by-2 is defined on the output of the clock mux behind vcarb_clkdiv2, a gate after the divider's
# register, because a generated clock on the register's own output stops the tree builder.
create_generated_clock -name clk_ctl -source [get_ports clk_core] -divide_by 2 [get_pins u_ctl_clock_mux.u_mux/Y]
set_clock_uncertainty -setup 54 [get_clocks clk_ctl]
set_clock_uncertainty -hold 10 [get_clocks clk_ctl]

# Port clocks
# Each partition's divide-by-4 leaves it on clk_port_out, passes the clock mux beside it in the spine, and
# returns on clk_port_in. Each is defined at its mux output for the same reason as clk_ctl. The partition
# buffers the clock out again on clk_port_fwd to the link clock pin clk_portN, where it is forwarded.
set port_clocks {}
foreach n {0 1 2 3} {
  create_generated_clock -name clk_port$n -source [get_ports clk_core] -divide_by 4 [get_pins u_port_clock_mux$n.u_mux/Y]
  create_generated_clock -name clk_port${n}_out -source [get_pins u_port_clock_mux$n.u_mux/Y] -master_clock clk_port$n -divide_by 1 [get_ports clk_port$n]
  lappend port_clocks clk_port$n clk_port${n}_out
}
set_clock_uncertainty -setup 107 [get_clocks $port_clocks]
set_clock_uncertainty -hold 10 [get_clocks $port_clocks]

# Derate for on-chip variation
# The payload buffer SRAMs have a typical view only, so they take 10% in place of 5%. The partitions' views
# are written without derates, so the 5% here covers their arcs too.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Fabric egress on clk_core
set egress_budget 320
set egress_inputs [get_ports eg_* -filter "direction == input"]
set egress_outputs [get_ports eg_* -filter "direction == output"]
set core_ref [at_mean_arrival clk_core]
set_input_delay {*}$core_ref -max $egress_budget $egress_inputs
set_input_delay {*}$core_ref -min 0 $egress_inputs
set_output_delay {*}$core_ref -max $egress_budget $egress_outputs
set_output_delay {*}$core_ref -min 0 $egress_outputs

# div_sync and interrupt on clk_core
set south_budget 450
set south_inputs [get_ports div_sync]
set south_outputs [get_ports irq]
set_input_delay {*}$core_ref -max $south_budget $south_inputs
set_input_delay {*}$core_ref -min 0 $south_inputs
set_output_delay {*}$core_ref -max $south_budget $south_outputs
set_output_delay {*}$core_ref -min 0 $south_outputs

# AXI4-Lite on clk_ctl
# The configuration fabric's clock is in phase with clk_ctl, so the pins are timed against clk_ctl itself.
set axi_budget 980
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set ctl_ref [at_mean_arrival clk_ctl]
set_input_delay {*}$ctl_ref -max $axi_budget $axi_inputs
set_input_delay {*}$ctl_ref -min 0 $axi_inputs
set_output_delay {*}$ctl_ref -max $axi_budget $axi_outputs
set_output_delay {*}$ctl_ref -min 0 $axi_outputs

# Link receive against the forwarded clock
# Pin timing: each link's pins count from clk_portN_out at the clk_portN pin, not from the registers.
set link_budget 1600
foreach n {0 1 2 3} {
  set link_inputs [get_ports rx${n}_* -filter "direction == input"]
  set link_outputs [get_ports rx${n}_* -filter "direction == output"]
  set_input_delay -clock clk_port${n}_out -max $link_budget $link_inputs
  set_input_delay -clock clk_port${n}_out -min 0 $link_inputs
  set_output_delay -clock clk_port${n}_out -max $link_budget $link_outputs
  set_output_delay -clock clk_port${n}_out -min 0 $link_outputs
}

# Asynchronous resets
# Each reset pin enters a two-flop synchronizer in its own domain (rst_portN_n inside partition N). The path
# to the first stage is bounded to one period of that domain, with clock latency ignored, and has no hold
# check, because the pins change at any time.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports rst_ctl_n]
set_max_delay -ignore_clock_latency [expr {4 * $core_period}] -from [get_ports rst_port*_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n rst_port*_n}]

# Scan pins on clk_core
# They keep the south edge's budget and their hold checks, but setup is not timed in this mode: with scan_en
# held low no functional output depends on scan_in, which the equivalence proof of the placed netlist with
# scan_en at 0 shows, and scan_out carries no function. The shift mode times their setup against clk_core.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_ref -max $south_budget $scan_inputs
set_input_delay {*}$core_ref -min 0 $scan_inputs
set_output_delay {*}$core_ref -max $south_budget $scan_outputs
set_output_delay {*}$core_ref -min 0 $scan_outputs
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs
