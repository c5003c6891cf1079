# Timing repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]

# Read the routed layout at both sign-off corners, in both modes
set ::clock_tree_built 1
open_stage_corners route route $signoff_corners
define_timing_scenes $signoff_corners
reread_timing_scenes
set_dont_use $dont_use_cells
flow_leave_crosstalk
set_routing_layers -signal $signal_layers {*}[expr {$clock_layers ne {} ? [list -clock $clock_layers] : {}}]
set_thread_count $route_threads
keep_divided_clocks $divided_clock_ports
set report_dir [stage_dir eco]

# Time the routed parasitics
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $build_dir/route/route.spef
}

# Keep the hold margin between clocks that flat timing of the hierarchy needs
# Each entry of eco_hold_uncertainties names a launching clock, a capturing clock, a corner and a hold
# uncertainty in ps, which the ECO stage's repair times that pair with in that corner's scenes.
foreach {from to corner uncertainty} $eco_hold_uncertainties {
  foreach scene [get_scenes] {
    if {![string match *_$corner [get_name $scene]]} { continue }
    set_mode [get_name $scene]
    set_clock_uncertainty -hold $uncertainty -from [get_clocks $from] -to [get_clocks $to]
  }
}
align_port_references
report_scene_timing [stage_dir eco/before]
puts [format "flow: routed, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair on the routed parasitics and route the changed nets
# Hold was repaired on global routes, and detailed routing takes a few ps of it from the short scan links.
# The fillers come out first, so that new buffers find room beside the cells they serve.
remove_fillers
with_hold_cells {
  flow_routed_repair $eco_setup_margin $eco_hold_margin \
    [list -ext_model_file $platform_dir/rcx_patterns.rules {*}[flow_extraction_options]]
}

# Buffer the top's own scan outputs
# The scan stage moves each chain's scan_out port from its tie to the chain's last flop and takes the
# floorplan's port buffer away with the tie. Sign-off wants a buffer between each switching port and the logic
# behind it; until run r07 the repairs had put one on those nets by chance, and the build at c69a500 left
# scan_out[8] on its flop's QN, which failed sign-off's electrical check. Given at the scan stage, four such
# buffers moved the whole placement, and the top's repairs took 1,400 more cells (e6deaf8). So each of the
# top's own scan outputs gets its port buffer here, beside its pin, and only the changed nets are routed again.
if {$scan_out_buffer ne ""} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_out_buffer]
  set core [$block getCoreArea]
  global_route -start_incremental
  set added 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [expr {$scan_first_bit + $chain}]
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "flow: scan_out\[$bit\] has no driver"
    }
    set buffer [odb::dbInst_create $block $master output${bit}99999]
    set port_net [odb::dbNet_create $block scan_out_${bit}_port]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $bterm disconnect
    $bterm connect $port_net
    # The net left behind the buffer keeps its name, which the hold repair gives the port's own when it puts a
    # buffer before the port: a layout that names a net scan_out[8] without the port on it is read back as a
    # loop through the port (1.25 GHz grade of run r09, record build at 81fa349).
    if {[$net getName] eq [$bterm getName]} {
      $net rename "scan_out_${bit}_chain"
    }
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -or_seed 1
  puts "flow: $added scan outputs buffered"
}
# Repair the scan enable's tree again on the routed parasitics
# With its case analysis lifted, as the partition's routing stage does. The repair after the tree had put three INVx1 in
# series on scan_en of the 1.25 GHz top, whose last one drove five inverters at 419 ps of slew by sign-off's
# extraction, against the library's 320 ps (release build at f422695). The nets are routed again only where
# the repair changed a cell.
if {[info exists eco_scan_enable_port]} {
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[flow_extraction_options]
  set cells_before [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]]
  global_route -start_incremental
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    unset_case_analysis [get_ports $eco_scan_enable_port]
  }
  repair_design
  reread_timing_scenes
  align_port_references
  set cells_after [lsort [lmap inst [$block getInsts] {list [$inst getName] [[$inst getMaster] getName]}]]
  if {$cells_after ne $cells_before} {
    detailed_placement
    global_route -end_incremental
    detailed_route -or_seed 1
    puts "flow: scan enable tree repaired on the routed parasitics"
  } else {
    global_route -end_incremental
    puts "flow: scan enable tree needed no repair on the routed parasitics"
  }
}
set router_violations [route_until_clean $route_extra_calls -or_seed 1]
set router_violations [flow_open_wire_loops $router_violations]
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

write_stage eco eco
write_verilog $report_dir/eco.v

# Extract and time each scene from the written parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[flow_extraction_options]
write_spef $report_dir/eco.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $report_dir/eco.spef
}
align_port_references
report_scene_timing $report_dir
report_clock_tree $report_dir
report_wire_length -summary

# Record the results
set summary [open $report_dir/summary.txt a]
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
set wiring_faults [flow_wiring_faults]
if {$wiring_faults ne ""} {
  puts $summary "wiring_faults $wiring_faults"
}
close $summary
