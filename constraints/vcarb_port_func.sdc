# Port partition, functional mode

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
  error "vcarb_port_func.sdc: no speed grade $grade"
}
set core_period [dict get {1120 892.8 1250 800.0} $grade]
set port_period [expr {4 * $core_period}]

# Pick the corner
# Sign-off names the corner's role; the layout flow names the library corner (SS, TT, FF). Slow is taken when
# neither is set, as in synthesis.
set role slow
foreach name {SIGNOFF_ROLE CORNER} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set role [string tolower $::env($name)]
    break
  }
}
switch -glob -- $role {
  slow - ss* - wc* { set role slow }
  typ* - tt* - tc* { set role typical }
  fast - ff* - bc* { set role fast }
  default { error "vcarb_port_func.sdc: no clock latency for corner $role" }
}

# Core clock
# The source latency is the top's trunk from the clk_core pin to this partition's clk_core pin, the mean over
# the four instances of the routed top (119 to 136 ps at SS and 58 to 75 ps at FF); the typical value lies
# 0.4 of the way from the fast one to the slow one.
set core_latency [dict get {slow 128 typical 91 fast 67} $role]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_latency -source $core_latency [get_clocks clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Port clock
# clk_port_in carries the divide-by-4 of this partition's own divider, returned through the top's clock mux,
# which the top lags to 175 ps after this partition's clk_core pin at SS. With the derates of flat timing, the
# instances of the routed top got it 153.3 to 174.1 ps later at the early edge and 175.0 to 199.0 ps later at
# the late one at SS, and 89.4 to 99.4 and 101.6 to 112.9 ps at FF (make port-clock-latency on run r08, trial
# d). Those are what a path between the two clocks inside an instance sees once flat timing credits the clock
# path that both share, so the early latency is clk_core's plus the least early difference and the late one
# clk_core's plus the largest late difference, each with 5 ps more at SS and 4 ps at FF for a rebuilt top. The
# typical values lie 0.4 of the way from the fast ones to the slow ones.
set port_latency_early [dict get {slow 276 typical 202 fast 152} $role]
set port_latency_late [dict get {slow 332 typical 243 fast 184} $role]
create_clock -name clk_port -period $port_period [get_ports clk_port_in]
set_clock_latency -source -early $port_latency_early [get_clocks clk_port]
set_clock_latency -source -late $port_latency_late [get_clocks clk_port]
set_clock_uncertainty -setup 107 [get_clocks clk_port]
set_clock_uncertainty -hold 10 [get_clocks clk_port]

# Forwarded link clock
create_generated_clock -name clk_port_fwd -source [get_ports clk_port_in] -master_clock clk_port -divide_by 1 [get_ports clk_port_fwd]
set_clock_uncertainty -setup 107 [get_clocks clk_port_fwd]
set_clock_uncertainty -hold 10 [get_clocks clk_port_fwd]

# Hold the test pins
# Functional mode: test_mode low lets the divider and the reset synchronizers run, scan_en low selects data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
# The header store SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core-domain pins on the east edge
# Every such pin is a flop's output or input. Of the 892.8 ps from a partition flop to a top flop across the
# spine, the partition takes 300 ps on each side and leaves the rest to the spine's wires and the top.
set core_budget 300
set core_inputs [get_ports {rst_core_n port_id* div_sync scan_in* gnt_* prel_* cfg_* time_now*}]
set core_outputs [get_ports {scan_out* cand_* dh_* iso_late}]
set core_ref [at_mean_arrival clk_core]
set_input_delay {*}$core_ref -max [expr {$core_period - $core_budget}] $core_inputs
set_input_delay {*}$core_ref -min 0 $core_inputs
set_output_delay {*}$core_ref -max [expr {$core_period - $core_budget}] $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# Payload write bus
# pw_ launches on clk_port and lands at the top on the first core edge after it, so it is timed against
# clk_core with the same budget as the core pins.
set payload_outputs [get_ports pw_*]
set_output_delay {*}$core_ref -max [expr {$core_period - $core_budget}] $payload_outputs
set_output_delay {*}$core_ref -min 0 $payload_outputs

# Divider output
# clk_port_out returns through the top's clock mux as this partition's clk_port_in, so it must leave early:
# 200 ps from the core clock to the pin, for the divider's flop, its output inverter and the port buffer.
set divider_budget 200
set_output_delay {*}$core_ref -max [expr {$core_period - $divider_budget}] [get_ports clk_port_out]

# The pin is a clock at the top's clock mux, and no register captures it. Its flops hang on the clk_core
# pin's net ahead of the partition's core tree, so the divided clock leaves before the mean register arrival
# that the budget counts from, by up to the whole tree (300 ps in the clock budget). The minimum delay grants
# that lead, so the hold check at the pin starts 300 ps before the mean arrival.
set divider_lead 300
set_output_delay {*}$core_ref -min $divider_lead [get_ports clk_port_out]

# Link pins on the west edge
# The top allows 1600 ps against the forwarded clock at its own pins. The top's wires and port buffers between
# its pins and these take up to 50 ps of that, so the partition sees 1650 ps.
set link_budget 1650
set link_inputs [get_ports rx_* -filter "direction == input"]
set link_outputs [get_ports rx_* -filter "direction == output"]
set_input_delay -clock clk_port_fwd -max $link_budget $link_inputs
set_input_delay -clock clk_port_fwd -min 0 $link_inputs
set_output_delay -clock clk_port_fwd -max $link_budget $link_outputs
set_output_delay -clock clk_port_fwd -min 0 $link_outputs

# Asynchronous port reset
# rst_port_n enters a two-flop synchronizer on clk_port. Its path to the first stage is bounded to one port
# period, with clock latency ignored, and has no hold check, because its edges come at any time.
set_max_delay -ignore_clock_latency $port_period -from [get_ports rst_port_n]
set_false_path -hold -from [get_ports rst_port_n]
