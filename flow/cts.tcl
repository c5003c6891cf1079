# Clock tree

source [file join [file dirname [info script]] setup.tcl]

# Read the placement at both sign-off corners, in both modes
open_stage_corners place place $signoff_corners
define_timing_scenes $signoff_corners
set_dont_use $dont_use_cells

# Leave crosstalk to sign-off
# Repairs otherwise buffer nets that run over the partitions or into blocks for their neighbours' coupling,
# which no limit asks for: at the top that took 139,000 buffers in one repair and overfilled the rows.
flow_leave_crosstalk

set_routing_layers -signal $signal_layers
set report_dir [stage_dir cts]

# Price clock wires on M5
# The platform's estimate of 51 ohm/um for clock wires is that of the lower layers; the trunks route on M5 at
# about 19, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the trees
clock_tree_synthesis {*}[flow_clock_tree_options $clock_max_skew]
report_cts -out_file $report_dir/cts.rpt

# Clock the divider from the root
# The divider's ring flops are taken off their leaf and hung on the clock port's own net, so that the divided
# clock leaves early. Its path back through the top's clock mux into the port clock's own tree then ends near
# the core registers, with which that tree's registers exchange data. A buffer of their own beside them keeps
# the edge at their clock pins sharp.
set block [ord::get_db_block]
foreach {port patterns} $root_clock_sinks {
  set root_net [[$block findBTerm $port] getNet]
  set clock_pins {}
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      set inst [$block findInst [get_full_name $cell]]
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $root_net
      lappend clock_pins [get_pins [get_full_name $cell]/CLK]
      puts "flow: [get_full_name $cell] clocked from $port"
    }
  }
  set buffer [insert_buffer -buffer_cell $root_clock_buffer -load_pins $clock_pins -buffer_name ${port}_root_buf \
    -net_name ${port}_root]

  # Move the buffer and the flops beside the clock pin, for detailed placement to legalize
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {[$pin_box xMin] - [ord::microns_to_dbu 3.0]}]
  set y [$pin_box yMin]
  foreach name [concat [list [get_full_name $buffer]] [lmap pin $clock_pins {get_full_name [get_cells -of_objects $pin]}]] {
    set inst [$block findInst $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    set x [expr {$x - [[$inst getMaster] getWidth]}]
  }
}

# Speed up the divided clocks
# The divided clock leaves through the divider flop, its inverter, the port buffer and the top's clock mux
# before the port clock's own tree. In RVT and x1 drive these took 290 ps at SS against a planned 150, and
# the port registers came 220 ps after the core registers with which they exchange data. Their SLVT twins of
# higher drive, and SLVT in the port clock's tree, take the difference out of the path.
set fast_cells [divided_clock_cells $divided_clock_ports]
foreach pattern $fast_clock_cells {
  foreach cell [get_cells $pattern] {
    lappend fast_cells [get_full_name $cell]
  }
}
speed_up_cells [lsort -unique $fast_cells] $fast_clock_masters
speed_up_tree $fast_clock_roots

# Move the divided clock's inverter and port buffer beside its pin
# Left where placement put them, 100 ps of wire lay between the divider flop and the port, and the divided
# clock left 260 ps after the clk_core pin in one run and 140 ps in another. The flops already stand by the
# clk_core pin, which is grouped with the divided clock's pin.
foreach port $divided_clock_ports {
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {[$pin_box xMin] - [ord::microns_to_dbu 3.0]}]
  set y [$pin_box yMin]
  foreach name [divided_clock_cells [list $port]] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} { continue }
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    puts "flow: $name moved beside $port"
  }
}

keep_divided_clocks $divided_clock_ports

# Read the constraints again on the built tree
# Port budgets count from the mean register arrival once the tree stands, so the delays are set again.
set ::clock_tree_built 1
reread_timing_scenes
estimate_parasitics -placement
puts [format "flow: after the tree, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair setup and hold in every scene, and legalize
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_scene_timing $report_dir
report_clock_tree $report_dir
write_stage cts cts
