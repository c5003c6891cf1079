# Metal-only ECO on the frozen top

source [file join [file dirname [info script]] setup.tcl]

# Read the frozen base at both sign-off corners
set ::clock_tree_built 1
open_stage_corners eco eco $signoff_corners

# Write into the ECO's own build folder
set build_dir [file normalize [flow_env ECO_BUILD]]
define_timing_scenes $signoff_corners
reread_timing_scenes
flow_leave_crosstalk
set_routing_layers -signal $signal_layers {*}[expr {$clock_layers ne {} ? [list -clock $clock_layers] : {}}]
set_thread_count [flow_env ECO_THREADS $route_threads]
keep_divided_clocks $divided_clock_ports
set stage [flow_env STAGE layout]
set report_dir [stage_dir $stage]
set block [ord::get_db_block]
set eco_change [flow_env ECO_CHANGE]
set eco_layers [flow_env ECO_LAYERS M2-M4]
set eco_top_level [flow_env ECO_TOP_LEVEL 4]
set eco_hold_rounds 3
source [flow_env ECO_POINTS]

set eco_changed_nets {}
set eco_used_spares {}
set eco_new_ends {}
set eco_new_registers {}
set eco_base_layers {}

# Highest routing level of a net's wire
proc eco_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set top 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# Layers of a net's wire, vias by their cut (V1 between M1 and M2)
proc eco_wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set layers {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set name V[[[$shape getTechVia] getBottomLayer] getRoutingLevel]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    if {$name ni $layers} { lappend layers $name }
  }
  return $layers
}

# Centre of an instance in dbu
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instance of a register by its RTL name
proc eco_register {name} {
  set found [get_cells -quiet "$name\$*"]
  if {[llength $found] != 1} {
    error "flow: register $name matches [llength $found] cells"
  }
  return [$::block findInst [get_full_name $found]]
}

# Nearest net that carries a point and can be routed again below the held layers
# Distance runs from (X, Y) to the nearest pin on the net.
proc eco_point_net {point x y} {
  if {![info exists ::eco_points($point)]} {
    error "flow: no candidate net for point $point"
  }
  set best ""
  foreach name $::eco_points($point) {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {[eco_top_level $net] > $::eco_top_level} { continue }
    foreach iterm [$net getITerms] {
      lassign [eco_centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    error "flow: every net of point $point has wire above routing level $::eco_top_level"
  }
  puts [format "flow: point %s on %s, %.1f um away" $point [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
  return [lindex $best 1]
}

# Nearest unused spare of a kind
# Spares are named spare_gNNN_ROLE; a kind matches the role without its trailing digit. A spare is unused while
# every input but the clock and scan pins sits on its group's tie net and its output drives nothing. A flop's
# output drives the next scan input, and that link is taken only where its wire stays below the held layers,
# because the change adds loads to it.
proc eco_spare {kind x y} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g\d+_(.+)$} $name -> role]} { continue }
    if {[regsub {\d+$} $role {}] ne $kind && $role ne $kind} { continue }
    if {$name in $::eco_used_spares} { continue }
    set unused 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$pin in {CLK SE SI}} { continue }
        if {$net eq "NULL" || ![string match spare_g*_tie_lo [$net getName]]} { set unused 0 }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {![string match flop_* $role] || [eco_top_level $net] > $::eco_top_level} { set unused 0 }
      }
    }
    if {!$unused} { continue }
    lassign [eco_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "flow: no unused spare $kind is left"
  }
  set inst [lindex $best 1]
  lappend ::eco_used_spares [$inst getName]
  puts [format "flow: spare %s (%s), %.1f um away" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [lindex $best 0]]]
  return $inst
}

# Move a pin to a net
# The tie nets are kept from repairs, and the database refuses to disconnect their pins until released.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "flow: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    eco_changed $old
  }
  $iterm connect $net
  eco_changed $net
  puts "flow: [$inst getName]/$pin -> [$net getName]"
}

# A new net of the change
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "flow: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  eco_changed $net
  return $net
}

# Worst slack of the paths to a pin in one scene, optionally from a register's clock pin
proc eco_slack {delay scene to {from ""}} {
  set options [list -path_delay $delay -scenes $scene -to [get_pins $to]]
  if {$from ne ""} {
    lappend options -from [get_pins $from]
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    error "flow: no $delay path to $to in $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_changed {net} {
  if {[$net getName] ni $::eco_changed_nets} {
    lappend ::eco_changed_nets [$net getName]
  }
}

# Put a delay spare before a pin
proc eco_delay {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  lassign [eco_centre $inst] x y
  set delay [eco_spare delay $x $y]
  set delayed [eco_net [$net getName]_delayed]
  eco_connect $delay A $net
  eco_connect $delay Y $delayed
  eco_connect $inst $pin $delayed
}

# Route the changed nets again on the lower layers alone
# Wires of every changed net go; the router's own per-net limit keeps them to ECO_LAYERS, and nothing else is
# routed again.
proc eco_route {} {
  foreach name $::eco_changed_nets {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      if {[eco_top_level $net] > $::eco_top_level} {
        error "flow: changed net $name has wire above routing level $::eco_top_level"
      }
      odb::dbWire_destroy [$net getWire]
    }
  }
  flow_net_layers $::eco_changed_nets $::eco_layers
  global_route -end_incremental
  detailed_route -or_seed 1
  return [flow_open_wire_loops [detailed_route_num_drvs]]
}

# Make the change
# The trial phase routes the change in place, where the router moves other nets to make way on any layer, so
# its routes serve only the hold check and give the list of delay spares. The edit phase makes the same change
# on a fresh copy of the base, with those delay spares, and hands the changed nets, unrouted, to the scratch
# route (flow/eco_scratch.tcl), which routes them among every other net held as fixed metal.
set eco_phase [flow_env ECO_PHASE trial]
global_route -start_incremental
source $eco_change/layout.tcl

if {$eco_phase eq "trial"} {
  set router_violations [eco_route]

  # Pad hold on the new paths with delay spares
  # The new ends are timed on the flow's extraction at FF with the ECO stage's hold margin; a delay spare goes
  # before each end that misses it, and the changed nets are routed again.
  set eco_delays {}
  for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[flow_extraction_options]
    align_port_references
    set short {}
    foreach end $eco_new_ends {
      lassign $end inst pin
      set slack ""
      foreach scene [get_scenes] {
        if {![string match *_FF [get_name $scene]]} { continue }
        set scene_slack [eco_slack min [get_name $scene] [$inst getName]/$pin]
        if {$slack eq "" || $scene_slack < $slack} { set slack $scene_slack }
      }
      puts [format "flow: hold at %s/%s %.1f ps at FF on the trial route" [$inst getName] $pin $slack]
      if {$slack < $eco_hold_margin} { lappend short $end }
    }
    if {[llength $short] == 0} { break }
    if {$round == $eco_hold_rounds} {
      error "flow: [llength $short] new ends still short of the hold margin after $eco_hold_rounds rounds"
    }
    global_route -start_incremental
    foreach end $short {
      lassign $end inst pin
      eco_delay $inst $pin
      lappend eco_delays [list [$inst getName] $pin]
    }
    set router_violations [eco_route]
  }
  set channel [open $report_dir/delays.txt w]
  foreach delay $eco_delays {
    puts $channel $delay
  }
  close $channel
  puts "flow: trial route with [llength $eco_delays] delay spares, $router_violations router violations"
  exit
}

# Add the trial's delay spares, in its order
set channel [open $report_dir/delays.txt]
foreach line [split [read $channel] \n] {
  if {$line eq ""} { continue }
  lassign $line name pin
  eco_delay [$block findInst $name] $pin
}
close $channel

# Hand the changed nets to the scratch route
foreach name $eco_changed_nets {
  set net [$block findNet $name]
  foreach layer [eco_wire_layers $net] {
    if {$layer ni $eco_base_layers} { lappend eco_base_layers $layer }
  }
  if {[$net getWire] ne "NULL"} {
    if {[eco_top_level $net] > $eco_top_level} {
      error "flow: changed net $name has wire above routing level $eco_top_level"
    }
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $report_dir/patched.def
set channel [open $report_dir/changed_nets.txt w]
puts $channel [join [lsort $eco_changed_nets] \n]
close $channel
set channel [open $report_dir/new_ends.txt w]
foreach end $eco_new_ends {
  lassign $end inst pin
  puts $channel "[$inst getName] $pin"
}
close $channel
set channel [open $report_dir/edit.txt w]
puts $channel "spares_used [llength $eco_used_spares]"
puts $channel "spares [lsort $eco_used_spares]"
puts $channel "new_registers [lmap register $eco_new_registers {$register getName}]"
puts $channel "nets_changed [llength $eco_changed_nets]"
puts $channel "base_layers [lsort -dictionary $eco_base_layers]"
close $channel
puts "flow: ECO used [llength $eco_used_spares] spares ([join $eco_used_spares {, }]) and changed [llength $eco_changed_nets] nets"
