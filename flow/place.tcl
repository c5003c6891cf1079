# Placement

source [file join [file dirname [info script]] setup.tcl]

# Read the scan stage
open_stage scan scan
apply_timing_setup
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers {*}[expr {$clock_layers ne {} ? [list -clock $clock_layers] : {}}]
set report_dir [stage_dir place]

# Buffer the block's ports
if {$buffer_block_ports} {
  buffer_ports
}

# Place for timing
# Where the level's settings say so, the placer's own timing repairs are not kept in the netlist (see
# place_keeps_repairs), and the output ports' buffers go to their pins before the repairs.
global_placement -timing_driven -skip_initial_place -density $place_density \
  {*}[expr {$place_keeps_repairs ? {} : {-keep_resize_below_overflow 0}}] \
  {*}[expr {$place_routability ? {-routability_driven} : {}}]
if {$output_buffers_at_pins} {
  puts "flow: [place_output_buffers_at_pins] output port buffers put at their pins"
}
estimate_parasitics -placement

# Repair slew, load and fanout
repair_design
if {$share_macro_ties} {
  puts "flow: [share_macro_ties] tie cells of macro pins shared"
}

# Legalize
detailed_placement
improve_placement
estimate_parasitics -placement
set unrepaired_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "flow: worst setup slack before repair %.1f ps" $unrepaired_wns]

# Repair setup and legalize again
# Timing-driven placement leaves buffer chains on the wide nets (pointers, enables, resets). Setup repair here
# takes them out, so that the paths left over are those that the RTL must shorten.
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end -path_group clk_core > $report_dir/setup_clk_core.rpt
report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $report_dir/failing_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
set summary [open $report_dir/summary.txt w]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {[llength $paths] > 0} {
    puts $summary [format "wns_%s_ps %.1f" $name [get_property [lindex $paths 0] slack]]
  }
}
puts $summary [format "wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "wns_before_repair_ps %.1f" $unrepaired_wns]
puts $summary [format "tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# Report utilization
# Standard cells and macros over the core, less the notch at the top, as the floorplan counted them.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set outline [open $build_dir/floorplan/outline.txt]
foreach line [split [read $outline] \n] {
  if {[lindex $line 0] eq "notch_um"} {
    lassign [lrange $line 1 end] x1 y1 x2 y2
    set core_area [expr {$core_area - ($x2 - $x1) * ($y2 - $y1)}]
  }
}
close $outline
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# Report the scan enable tree
set enable_nets [dict create]
foreach pin [get_pins -quiet */SE] {
  dict incr enable_nets [get_full_name [get_nets -of_objects $pin]]
}
set widest 0
dict for {net loads} $enable_nets {
  if {$loads > $widest} { set widest $loads }
}
puts "flow: scan enable reaches [llength [get_pins -quiet */SE]] SE pins over [dict size $enable_nets] nets, at most $widest a net"

write_stage place place
