# Port partition, scan shift mode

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
  error "vcarb_port_shift.sdc: no speed grade $grade"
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
  default { error "vcarb_port_shift.sdc: no clock latency for corner $role" }
}

# Core clock
# Shift runs every flop from the clk_core pin at 10 ns. The source latency is the top's trunk to this
# partition's clk_core pin, as in functional mode.
set shift_period 10000
set core_latency [dict get {slow 128 typical 91 fast 67} $role]
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_latency -source $core_latency [get_clocks clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Port clock
# In shift the top's clock mux passes clk_core to clk_port_in from the net of this partition's clk_core pin,
# lagged to 175 ps at SS as in functional mode. The instances of the routed tops of both grades got it 153.8 to
# 176.4 ps later at the early edge and 176.8 to 202.9 ps later at the late one at SS, and 80.7 to 91.6 and 92.4
# to 104.8 ps at FF (make port-clock-latency on the builds of release 1.3's base before this change): one or two
# partitions get one buffer stage more than the others in the lag, about 19 ps. The early and late latencies
# follow as in functional mode, with 8 ps more at SS and 5 ps at FF, because the lag's stages may fall
# otherwise in a rebuilt top.
set port_latency_early [dict get {slow 274 typical 195 fast 143} $role]
set port_latency_late [dict get {slow 339 typical 242 fast 177} $role]
create_clock -name clk_port -period $shift_period [get_ports clk_port_in]
set_clock_latency -source -early $port_latency_early [get_clocks clk_port]
set_clock_latency -source -late $port_latency_late [get_clocks clk_port]
set_clock_uncertainty -setup 27 [get_clocks clk_port]
set_clock_uncertainty -hold 10 [get_clocks clk_port]

# Forwarded link clock
create_generated_clock -name clk_port_fwd -source [get_ports clk_port_in] -master_clock clk_port -divide_by 1 [get_ports clk_port_fwd]
set_clock_uncertainty -setup 27 [get_clocks clk_port_fwd]
set_clock_uncertainty -hold 10 [get_clocks clk_port_fwd]

# Hold the test pins
# Shift mode: test_mode high holds the divider and releases the reset synchronizers, scan_en high selects the
# scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The same 300 ps inside the partition as in functional mode, so that hold repair sees the same windows.
set core_budget 300
set core_inputs [get_ports {rst_core_n port_id* div_sync scan_in* gnt_* prel_* cfg_* time_now*}]
set core_outputs [get_ports {scan_out* cand_* dh_* iso_late pw_*}]
set core_ref [at_mean_arrival clk_core]
set_input_delay {*}$core_ref -max [expr {$shift_period - $core_budget}] $core_inputs
set_input_delay {*}$core_ref -min 0 $core_inputs
set_output_delay {*}$core_ref -max [expr {$shift_period - $core_budget}] $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# Divider output
# The divider is held in shift; its pin keeps the functional budgets. Its hold budget is the divider's lead
# over the mean register arrival, up to the whole core tree (300 ps), because its flops hang on the clk_core
# pin's net ahead of the tree and the pin feeds the top's clock mux, not a register.
set divider_budget 200
set divider_lead 300
set_output_delay {*}$core_ref -max [expr {$shift_period - $divider_budget}] [get_ports clk_port_out]
set_output_delay {*}$core_ref -min $divider_lead [get_ports clk_port_out]

# Link pins on the west edge
# 1600 ps at the top's pins against the forwarded clock, less up to 50 ps of the top's wires and port buffers.
set link_budget 1650
set link_inputs [get_ports rx_* -filter "direction == input"]
set link_outputs [get_ports rx_* -filter "direction == output"]
set_input_delay -clock clk_port_fwd -max $link_budget $link_inputs
set_input_delay -clock clk_port_fwd -min 0 $link_inputs
set_output_delay -clock clk_port_fwd -max $link_budget $link_outputs
set_output_delay -clock clk_port_fwd -min 0 $link_outputs

# Asynchronous port reset
# rst_port_n enters a two-flop synchronizer on clk_port. Its path to the first stage is bounded to one functional
# port period, with clock latency ignored, and has no hold check, because its edges come at any time.
set_max_delay -ignore_clock_latency $port_period -from [get_ports rst_port_n]
set_false_path -hold -from [get_ports rst_port_n]
