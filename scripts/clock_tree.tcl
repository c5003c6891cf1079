# Clock arrivals of the flat design

source [file join [file dirname [info script]] flat_design.tcl]
set arrivals_file [flat_env CLOCK_ARRIVALS]
file mkdir [file dirname $arrivals_file]

# Find the divider flops on the clock root
# Each level's settings name them. They launch the divided clocks and are clocked ahead of the tree on
# purpose, so they are written apart from the sinks.
set divider_patterns {}
foreach {port patterns} [level_setting top root_clock_sinks] {
  lappend divider_patterns {*}$patterns
}
foreach {port patterns} [level_setting port root_clock_sinks] {
  foreach instance $port_instances {
    foreach pattern $patterns {
      lappend divider_patterns $instance/$pattern
    }
  }
}

# Kind and level of a clock pin
proc sink_kind {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::sram_masters} { return sram }
  set name [get_full_name $cell]
  foreach pattern $::divider_patterns {
    if {[string match $pattern $name]} { return divider }
  }
  return register
}

proc pin_level {name} {
  foreach instance $::port_instances {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

# Rising edge of a clock
proc rise_edge {clock} {
  set name [get_name $clock]
  if {![info exists ::rise_edges($name)]} {
    with_output_to_variable text {report_clock_properties $clock}
    foreach line [split $text \n] {
      if {[lindex $line 0] eq $name && [string is double -strict [lindex $line 2]]} {
        set ::rise_edges($name) [lindex $line 2]
      }
    }
    if {![info exists ::rise_edges($name)]} {
      error "clock_tree: no waveform of $name in report_clock_properties: $text"
    }
  }
  return $::rise_edges($name)
}

# Rising-edge arrival at a pin, early and late, from the clock's edge
proc rise_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  set edge [rise_edge $clock]
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Write the arrival at every register and SRAM clock pin
# One line a sink and clock: scene, clock, level (top or a partition instance), kind, pin, then the early
# and late arrival in ps. A clock's register list also holds the registers behind its divided clocks, which
# have no arrival of it and are left to their own clock. A register pin that no clock reaches is written
# with the word none, for the judge to fail.
set out [open $arrivals_file w]
foreach scene $flat_scenes {
  set_scene $scene
  set clocked [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set times [rise_arrival $pin $clock $scene]
      if {$times eq ""} { continue }
      set name [get_full_name $pin]
      puts $out [join [list sink $scene [get_name $clock] [pin_level $name] [sink_kind $pin] $name {*}$times] " "]
      dict set clocked $name 1
    }
  }
  set unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $clocked $name]} { continue }
    puts $out [join [list sink $scene none [pin_level $name] [sink_kind $pin] $name none none] " "]
    incr unclocked
  }
  puts "clock_tree: $scene, [dict size $clocked] clock pins with a clock, $unclocked without, [expr {[clock seconds] - $flat_start}] s"
}

# Write the register pairs between clocks
# Every timed path between two clocks of a functional scene gives its capture pin. Its launching registers
# come from the fan-in of the endpoint, which stops at the boundary of a partition instance, and from the
# startpoints of the worst paths to it, which cross that boundary. The judge keeps the pairs whose pins are
# sinks of the two clocks.
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach other [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $other is_clock]} { return $other }
  }
  return ""
}

set path_count [flat_env CLOCK_PAIR_PATHS]
foreach scene $flat_scenes {
  if {![string match func_* $scene]} { continue }
  set_scene $scene
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} { continue }
      set ends [find_timing_paths -from $launch -to $capture -path_delay max -scene $scene \
        -group_path_count 1000000 -endpoint_path_count $path_count -unique_paths_to_endpoint]
      set launch_pins [dict create]
      set walked [dict create]
      foreach end $ends {
        set capture_pin [get_property $end endpoint_clock_pin]
        if {$capture_pin eq ""} { continue }
        set capture_name [get_full_name $capture_pin]
        set start_pin [register_clock_pin [get_property $end startpoint]]
        if {$start_pin ne ""} {
          dict set launch_pins $capture_name [get_full_name $start_pin] 1
        }
        set endpoint [get_property $end endpoint]
        if {![dict exists $walked [get_full_name $endpoint]]} {
          foreach pin [get_fanin -to $endpoint -startpoints_only] {
            dict set launch_pins $capture_name [get_full_name $pin] 1
          }
          dict set walked [get_full_name $endpoint] 1
        }
      }
      set pairs 0
      dict for {capture_name starts} $launch_pins {
        foreach launch_name [dict keys $starts] {
          puts $out [join [list pair $scene [get_name $launch] [get_name $capture] $launch_name $capture_name] " "]
          incr pairs
        }
      }
      if {[dict size $launch_pins] > 0} {
        puts "clock_tree: $scene, [get_name $launch] to [get_name $capture], [dict size $launch_pins] capture pins, $pairs pairs"
      }
    }
  }
}
close $out
puts "clock_tree: wrote $arrivals_file, [expr {[clock seconds] - $flat_start}] s"
