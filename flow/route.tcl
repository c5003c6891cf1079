# Routing

source [file join [file dirname [info script]] setup.tcl]

# Read the clock tree stage at both sign-off corners, in both modes
set ::clock_tree_built 1
open_stage_corners cts cts $signoff_corners
define_timing_scenes $signoff_corners

# Read the constraints again once every mode has its scene
# Port delays count from the mean register arrival of a scene, which a mode read before its scene lacks:
# the inputs then launched at the clock's edge with no latency, and hold repair padded nothing there.
reread_timing_scenes
set_dont_use $dont_use_cells

# Leave crosstalk to sign-off
# Repairs otherwise buffer nets that run over the partitions or into blocks for their neighbours' coupling,
# which no limit asks for: at the top that took 139,000 buffers in one repair and overfilled the rows.
flow_leave_crosstalk

set_routing_layers -signal $signal_layers {*}[expr {$clock_layers ne {} ? [list -clock $clock_layers] : {}}]
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $route_threads
set report_dir [stage_dir route]
keep_divided_clocks $divided_clock_ports

# Lower the global routing capacity where the level's settings ask for it
# A box is given against the inner corner of the notch, which the floorplan's outline record holds.
if {[info exists route_notch_corner_adjustment]} {
  set outline [open $build_dir/floorplan/outline.txt]
  foreach line [split [read $outline] \n] {
    if {[lindex $line 0] eq "notch_um"} { lassign [lrange $line 1 2] corner_x corner_y }
  }
  close $outline
  lassign $route_notch_corner_box west south east north
  set box [list [expr {$corner_x + $west}] [expr {$corner_y + $south}] [expr {$corner_x + $east}] [expr {$corner_y + $north}]]
  foreach {layer adjustment} $route_notch_corner_adjustment {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
  puts "flow: global routing capacity lowered in ($box) um"
}

# Route globally
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
align_port_references
puts [format "flow: global route, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair on the global routes and legalize
# Setup and hold are repaired here only where the level's settings ask for it (route_setup_repair and
# route_hold_repair).
global_route -start_incremental
repair_design
if {$route_setup_repair} {
  repair_timing -setup {*}[setup_margin_options]
}
if {$route_hold_repair} {
  with_hold_cells {
    repair_timing -hold -hold_margin $hold_margin
  }
}

# Repair the scan enable tree
# Case analysis holds the enable in every mode, so the timer gives its nets no real slew and the repairs
# above pass them by, while sign-off measures their slew all the same: at the partition a 16-load enable
# net across the whole width reached 486 ps at SS, over the 320 ps limit. The enable is freed in every mode
# for one repair of slew and load, and the constraints are read again after it.
if {[info exists scan_enable_port]} {
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    unset_case_analysis [get_ports $scan_enable_port]
  }
  repair_design
  reread_timing_scenes
  align_port_references
  puts [format "flow: scan enable tree repaired, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# Bring the divided clocks' registers to their partners again on the global routes
# The tree stage times the divided clock's own way, from the divider flop to its clock mux, as signal wire on
# the lower layers, and the routed way is faster: in run r10 the control clock's source latency fell by about
# 30 ps from the tree stage to routing, its registers came 42 ps before the middle of the core registers that
# they exchange data with at 1.25 GHz (12 ps at 1.12 GHz), and one pair of u_regs lay 65.2 ps apart against
# 60. The lag is measured again on the global routes here, and stages are added where it falls short, each
# placed and routed before the next is judged.
if {[llength $lag_divided_clocks] > 0} {
  global_route -start_incremental
  set added [lag_divided_clock {*}$lag_divided_clocks {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }]
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "flow: $added more stages of the divided clock's lag on the global routes"
}

report_scene_timing [stage_dir route/global]

# Stop before detailed routing if timing is far off
# The global route fails by itself on overflow. A setup miss beyond the floor will not close in detailed
# routing, so the paths and congestion are read first.
set global_setup [worst_slack -max]
puts [format "flow: repaired global route, setup %.1f ps, hold %.1f ps" $global_setup [worst_slack -min]]
if {$global_setup < $route_setup_floor} {
  error [format "flow: setup %.1f ps after global routing is below %.1f ps; see %s" \
    $global_setup $route_setup_floor $report_dir/global]
}

# Route in detail
# ASAP7's technology LEF has no antenna rules, so the router's antenna cure and check_antennas have nothing
# to judge; both still run.
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1
set router_violations [route_until_clean $route_extra_calls -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1]

# Open the loops left in the routed wires
# The router counts a loop apart from its violations. In the partition it entered seven clock gates' CLK pins
# both through a via onto the pin's own M2 strap and through a VIA12 onto an M1 finger beneath it, which made
# 7 loops on clk_core leaf nets at 1.25 GHz (run r09). Each is routed again in a small window.
set router_violations [flow_open_wire_loops $router_violations]
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Write the routed layout before extraction, which drops the router's patches
write_stage route route
write_verilog $report_dir/route.v

# Extract and time each scene from the written parasitics
# A route that ends with violations still gets its timing report: extraction then goes past the shorts,
# and the violations stand in the summary.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[flow_extraction_options]
write_spef $report_dir/route.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $report_dir/route.spef
}
align_port_references
report_scene_timing $report_dir
report_clock_tree $report_dir
report_wire_length -summary

# Record the routing results
set summary [open $report_dir/summary.txt a]
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
set wiring_faults [flow_wiring_faults]
if {$wiring_faults ne ""} {
  puts $summary "wiring_faults $wiring_faults"
}
close $summary
