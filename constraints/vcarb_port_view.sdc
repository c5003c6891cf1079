# Port partition, timing views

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
  error "vcarb_port_view.sdc: no speed grade $grade"
}
set core_period [dict get {1120 892.8 1250 800.0} $grade]
set port_period [expr {4 * $core_period}]

# Clocks without latency
# The top supplies the latency of both clock pins, so a view written with it would count it twice. The
# forwarded clock stays undefined: defined on clk_port_fwd, it would make that pin a clock of the view's own,
# in place of an arc from clk_port_in.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_port -period $port_period [get_ports clk_port_in]

# Core-domain pins on the east edge
# test_mode and scan_en stay free, with no case analysis: one view serves both modes, so it keeps the scan
# arcs (scan_en, scan_in) beside the data arcs, and test_mode's arcs for the top's registered copy. Derates,
# uncertainty, drivers and loads are left out as well, because the written arcs take none of them; the top
# derates the partition's instances like any cell.
set core_budget 300
set core_inputs [get_ports {rst_core_n port_id* div_sync test_mode scan_en scan_in* gnt_* prel_* cfg_* time_now*}]
set core_outputs [get_ports {scan_out* cand_* dh_* iso_late pw_*}]
set_input_delay -clock clk_core -max [expr {$core_period - $core_budget}] $core_inputs
set_input_delay -clock clk_core -min 0 $core_inputs
set_output_delay -clock clk_core -max [expr {$core_period - $core_budget}] $core_outputs
set_output_delay -clock clk_core -min 0 $core_outputs

# Divider output
set divider_budget 200
set_output_delay -clock clk_core -max [expr {$core_period - $divider_budget}] [get_ports clk_port_out]
set_output_delay -clock clk_core -min 0 [get_ports clk_port_out]

# Link pins on the west edge
# Timed against clk_port_in here; the top times them against its forwarded clock.
set link_budget 1650
set link_inputs [get_ports rx_* -filter "direction == input"]
set link_outputs [get_ports rx_* -filter "direction == output"]
set_input_delay -clock clk_port -max $link_budget $link_inputs
set_input_delay -clock clk_port -min 0 $link_inputs
set_output_delay -clock clk_port -max $link_budget $link_outputs
set_output_delay -clock clk_port -min 0 $link_outputs

# Asynchronous port reset
# rst_port_n enters a two-flop synchronizer on clk_port; its path to the first stage is bounded to one port
# period with clock latency ignored, and has no hold check, because its edges come at any time.
set_max_delay -ignore_clock_latency $port_period -from [get_ports rst_port_n]
set_false_path -hold -from [get_ports rst_port_n]
