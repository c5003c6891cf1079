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

set_routing_layers -signal $signal_layers {*}[expr {$clock_layers ne {} ? [list -clock $clock_layers] : {}}]
set report_dir [stage_dir cts]

# Price clock wires on M5
# The platform's estimate of 51 ohm/um for clock wires is that of the lower layers; the trunks route on M5 at
# about 19, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Build the trees
set_dont_use $clock_tree_dont_use
clock_tree_synthesis {*}[flow_clock_tree_options $clock_max_skew]
unset_dont_use [get_lib_cells $clock_tree_dont_use]
set_dont_use $dont_use_cells
report_cts -out_file $report_dir/cts.rpt

# Order each scan chain by clock leaf
# A scan link from one flop's QN to its neighbour's SI has about 20 ps of hold slack at FF, and the 5% derate
# on the clock paths below the point where the two flops' clocks part takes most of it once they hang on
# different leaves. Stitched by place alone, thousands of links crossed leaves and took a hold buffer each.
# The flops of a chain stay in it, grouped by the clock above their leaf (through buffers and clock gates) in
# the chain's own order, then by leaf, the leaves in strips along the rows, so that most links join flops of
# one leaf. Each leaf's flops are walked from the nearest one on, so that the links stay short.
set block [ord::get_db_block]
set chain_file [open $build_dir/scan/chains.txt]
set chains [dict create]
foreach line [split [read $chain_file] \n] {
  if {[llength $line] == 2} { dict lappend chains {*}$line }
}
close $chain_file
set strip [ord::microns_to_dbu $scan_strip_height]
set swept 0
foreach {bit names} $chains {
  set flops [lmap name $names {$block findInst $name}]
  set head [[[lindex $flops 0] findITerm SI] getNet]

  # Key each flop by its clock root, leaf and place
  set roots {}
  set keys {}
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set net [[[$driver getInst] findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
      } else {
        break
      }
    }
    set root [$net getName]
    if {$root ni $roots} { lappend roots $root }
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver eq "NULL"} {
      lassign [$inst getLocation] leaf_x leaf_y
    } else {
      lassign [[$leaf_driver getInst] getLocation] leaf_x leaf_y
    }
    set row [expr {int($leaf_y / $strip)}]
    lassign [$inst getLocation] x y
    lappend keys [list [lsearch $roots $root] $row [expr {$row % 2 ? -$leaf_x : $leaf_x}] [$leaf getName] $x $y $inst]
  }
  set clusters {}
  foreach key [lsort -command {apply {{a b} {
    foreach i {0 1 2} {
      set d [expr {[lindex $a $i] - [lindex $b $i]}]
      if {$d != 0} { return [expr {$d < 0 ? -1 : 1}] }
    }
    return [string compare [lindex $a 3] [lindex $b 3]]
  }}} $keys] {
    dict lappend clusters [lindex $key 3] [lrange $key 4 6]
  }

  # Walk each leaf's flops from the nearest one on
  # The chain's last flop stays last, because its way out to scan_out may share buffers with its own loads.
  set last [lindex $flops end]
  lassign [[lindex $flops 0] getLocation] here_x here_y
  set ordered {}
  dict for {leaf members} $clusters {
    set members [lsearch -all -inline -not -index 2 $members $last]
    while {[llength $members] > 0} {
      set best 0
      set best_distance inf
      set index 0
      foreach member $members {
        lassign $member x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $members $best] here_x here_y inst
      lappend ordered $inst
      set members [lreplace $members $best $best]
    }
  }
  lappend ordered $last

  # Stitch again
  set old_nets {}
  foreach inst $flops {
    set pin [$inst findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
  }
  set previous $head
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Remove buffers that no longer drive anything
  set nets [lsort -unique $old_nets]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} { continue }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { continue }
    lappend nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
  }
  puts "flow: chain $bit of [llength $ordered] flops ordered over [llength $roots] clock roots"
}
puts "flow: $swept buffers left without loads by the new chain order removed"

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

# Clock each SRAM's write side from above its input registers' leaves
if {[llength $macro_launch_pins] > 0} {
  puts "flow: [hang_macros_with_launchers {*}$macro_launch_pins] macro clock buffers moved above their input registers' leaves"
}

# Read the constraints again on the built tree
# Port budgets count from the mean register arrival once the tree stands, so the delays are set again.
set ::clock_tree_built 1
reread_timing_scenes
estimate_parasitics -placement
align_port_references
puts [format "flow: after the tree, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Hang the SRAMs' read clocks at the registers' mean
if {[llength $macro_read_clocks] > 0} {
  puts "flow: [hang_macro_read_clocks {*}$macro_read_clocks] SRAM read clocks hung at the registers' mean"
}

# Even out the core tree
# The tree builder's skew among the top's clk_core sinks came out anywhere from 29 to 75 ps from build to build
# with the same settings, and routing added up to 8 ps. The router's own tree repair brings it under
# clock_even_skew, where setup allows. It runs ahead of the port clocks' lag, which it would otherwise undo: at
# 1.25 GHz, after the lag, it left two partitions' clk_port_in 20 ps later in shift than the other two.
if {$clock_even_skew ne ""} {
  flow_even_clock_tree $clock_even_skew
  reread_timing_scenes
  estimate_parasitics -placement
  align_port_references
  puts [format "flow: after evening out the tree, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Bring the partitions' port clocks to their budget
foreach lag $port_clock_lags {
  lag_port_clocks {*}$lag
  reread_timing_scenes
  estimate_parasitics -placement
  align_port_references
  puts [format "flow: after the port clocks' lag, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Delay the core registers' tree to the divided clock's registers
# The divided clock passes the divider, the clock mux and its own tree, so without this its registers came
# 100 to 140 ps after the core registers with which they exchange data, and each new tree moved the pair by
# 10 to 30 ps. A chain of buffers ahead of the core tree's root, after the divider's tap, brings the core
# registers to the divided registers' mean at SS, and the same cells follow it at FF.
if {[info exists tree_delay_port]} {
  delay_register_tree $tree_delay_port $tree_delay_target $tree_delay_cell $tree_delay_most func_SS
  reread_timing_scenes
  estimate_parasitics -placement
  align_port_references
  puts [format "flow: after the delay chain, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Bring the divided clocks' registers to the core registers
# The top's core registers wait for the partitions' core registers, and the control clock's registers came
# about 100 ps before them (117.9 ps of skew between the pairs in flat timing of run r07, against 120). Buffers
# before the clock mux's functional input bring them to the core registers' mean at SS.
if {[llength $lag_divided_clocks] > 0} {
  if {[lag_divided_clock {*}$lag_divided_clocks] > 0} {
    reread_timing_scenes
    estimate_parasitics -placement
    align_port_references
    puts [format "flow: after the divided clock's lag, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  }
}

# Record the hold misses that the repair below pads
foreach scene [get_scenes] {
  report_checks -path_delay min -scenes [get_name $scene] -group_path_count 10 -format end \
    > $report_dir/hold_ends_before_repair_[get_name $scene].rpt
}
report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 1 > $report_dir/hold_paths_before_repair.rpt

# Repair setup and hold in every scene, and legalize
repair_timing -setup {*}[setup_margin_options]
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin {*}[expr {$hold_setup_margin > 0 ? [list -setup_margin $hold_setup_margin] : {}}]
}
detailed_placement
check_placement
estimate_parasitics -placement

report_scene_timing $report_dir
report_clock_tree $report_dir
write_stage cts cts
