# Liskeard-VCARB top, scan shift mode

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
  error "vcarb_shift.sdc: no speed grade $grade"
}
set core_period [dict get {1120 892.8 1250 800.0} $grade]
set port_period [expr {4 * $core_period}]

# Core clock
# Shift runs every flop from the clk_core pin at 10 ns, the control and port domains included. The clock is
# named apart from the functional clk_core, because the flow times both modes in one session and a port
# budget's reference register is chosen among the registers of the named clock in every mode: under one name
# a clk_ctl register, clocked by clk_core only in shift, was chosen for the functional budgets, which then
# counted from the ideal edge.
set shift_period 10000
create_clock -name clk_core_shift -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core_shift]
set_clock_uncertainty -hold 10 [get_clocks clk_core_shift]

# Hold the test pins
# Shift mode: test_mode high makes every clock mux pass clk_core, holds the dividers and releases the reset
# synchronizers, scan_en high selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Forwarded link clocks
# The link clock pins carry clk_core in shift, through each partition's clock mux and the partition's buffer.
set link_clocks {}
foreach n {0 1 2 3} {
  create_generated_clock -name clk_port${n}_out -source [get_pins u_port_clock_mux$n.u_mux/Y] -master_clock clk_core_shift -divide_by 1 [get_ports clk_port$n]
  lappend link_clocks clk_port${n}_out
}
set_clock_uncertainty -setup 27 [get_clocks $link_clocks]
set_clock_uncertainty -hold 10 [get_clocks $link_clocks]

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

# Pins on clk_core
# Every functional budget is kept in shift, against clk_core where the functional clock is divided.
set core_ref [at_mean_arrival clk_core_shift]
foreach {pattern budget} {eg_* 320 axi_* 980 div_sync 450 irq 450 scan_in* 450 scan_out* 450} {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$core_ref -max $budget $inputs
    set_input_delay {*}$core_ref -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$core_ref -max $budget $outputs
    set_output_delay {*}$core_ref -min 0 $outputs
  }
}

# Link receive against the forwarded clock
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
# Each reset pin enters a two-flop synchronizer; the bounds are the functional ones, with clock latency
# ignored, and no hold check, because the pins change at any time.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports rst_ctl_n]
set_max_delay -ignore_clock_latency $port_period -from [get_ports rst_port*_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n rst_port*_n}]
