# Metal-only ECO: the spliced layout, timed and written

source [file join [file dirname [info script]] setup.tcl]

# Read the spliced layout at both sign-off corners
set ::clock_tree_built 1
set build_dir [file normalize [flow_env ECO_BUILD]]
set stage [flow_env STAGE layout]
set report_dir [stage_dir $stage]
read_abstracts
read_lef [file normalize [flow_env PORT_VIEWS build/vcarb_port/views]]/vcarb_port.lef
set read {}
foreach corner $signoff_corners {
  foreach file [corner_libraries $corner] {
    if {$file in $read} { continue }
    read_liberty $file
    lappend read $file
  }
}
read_def $report_dir/spliced.def
define_timing_scenes $signoff_corners
reread_timing_scenes
set_thread_count [flow_env ECO_THREADS $route_threads]
keep_divided_clocks $divided_clock_ports
set block [ord::get_db_block]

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

# Read what the edit recorded
set edit [dict create]
set channel [open $report_dir/edit.txt]
foreach line [split [read $channel] \n] {
  if {$line ne ""} { dict set edit [lindex $line 0] [lrange $line 1 end] }
}
close $channel
set ends {}
set channel [open $report_dir/new_ends.txt]
foreach line [split [read $channel] \n] {
  if {$line ne ""} { lappend ends $line }
}
close $channel
set changed_nets {}
set channel [open $report_dir/changed_nets.txt]
foreach line [split [read $channel] \n] {
  if {$line ne ""} { lappend changed_nets $line }
}
close $channel

# Extract and time each scene
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[flow_extraction_options]
write_spef $report_dir/$stage.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $report_dir/$stage.spef
}
align_port_references
write_stage $stage $stage
write_verilog $report_dir/$stage.v
report_scene_timing $report_dir
report_clock_tree $report_dir

# Report the new paths
set channel [open $report_dir/new_paths.txt w]
puts $channel [format "%-10s %-44s %-44s %9s %9s" scene from to setup hold]
set short {}
foreach scene [lsort [lmap scene [get_scenes] {get_name $scene}]] {
  foreach end $ends {
    set to [join $end /]
    set hold [eco_slack min $scene $to]
    puts $channel [format "%-10s %-44s %-44s %9.1f %9.1f" $scene "(any)" $to [eco_slack max $scene $to] $hold]
    if {[string match *_FF $scene] && $hold < $eco_hold_margin} {
      lappend short [format "%s %s %.1f ps" $to $scene $hold]
    }
    foreach register [dict get $edit new_registers] {
      set from $register/CLK
      if {[catch {list [eco_slack max $scene $to $from] [eco_slack min $scene $to $from]} slacks]} {
        puts $channel [format "%-10s %-44s %-44s %9s %9s" $scene $from $to "no path" ""]
        continue
      }
      puts $channel [format "%-10s %-44s %-44s %9.1f %9.1f" $scene $from $to {*}$slacks]
    }
  }
}
close $channel

# Record the change
set layers [dict get $edit base_layers]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flow: changed net $name is missing from the spliced layout"
  }
  foreach layer [eco_wire_layers $net] {
    if {$layer ni $layers} { lappend layers $layer }
  }
}
set channel [open $report_dir/scratch.txt]
set scratch [read $channel]
close $channel
set summary [open $report_dir/summary.txt a]
puts $summary [string trim $scratch]
puts $summary "wiring_faults [flow_wiring_faults]"
close $summary
set channel [open $report_dir/eco.txt w]
puts $channel "spares_used [dict get $edit spares_used]"
puts $channel "spares [dict get $edit spares]"
puts $channel "nets_changed [llength $changed_nets]"
puts $channel "layers_changed [lsort -dictionary $layers]"
close $channel
puts "flow: ECO used [dict get $edit spares_used] spares and changed [llength $changed_nets] nets, whose old and new wires lie on [join [lsort -dictionary $layers] {, }]"
if {[llength $short] > 0} {
  error "flow: new ends short of the ECO stage's $eco_hold_margin ps hold margin at FF: [join $short {; }]"
}
