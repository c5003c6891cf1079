# Clock latency at the partitions' clock pins

source [file join [file dirname [info script]] flat_design.tcl]
set out_file [flat_env PORT_LATENCY_OUT]
file mkdir [file dirname $out_file]

# Rising-edge arrival at a pin, early and late, from the clock's edge
proc pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set found {}
  foreach clock [all_clocks] {
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    with_output_to_variable properties {report_clock_properties $clock}
    set edge ""
    foreach line [split $properties \n] {
      if {[lindex $line 0] eq [get_name $clock] && [string is double -strict [lindex $line 2]]} {
        set edge [lindex $line 2]
      }
    }
    if {$edge eq ""} {
      error "port_clock_latency: no waveform of [get_name $clock]"
    }
    lappend found [list [get_name $clock] [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  if {[llength $found] != 1} {
    error "port_clock_latency: [get_full_name $pin] is reached by [llength $found] clocks in $scene"
  }
  return [lindex $found 0]
}

# Leaf pins that a partition's clock pin drives
# A hierarchical pin has no arrival of its own, so the arrival is read at the cells inside the instance that
# the pin's net reaches first: the earliest of their early arrivals and the latest of their late ones.
proc leaf_arrival {instance pin scene} {
  set loads [get_fanout -from [get_pins $instance/$pin] -flat -pin_levels 1]
  set found {}
  foreach load $loads {
    set name [get_full_name $load]
    if {![string match $instance/* $name] || [get_property $load direction] ne "input"} { continue }
    lappend found [pin_arrival $load $scene]
  }
  if {[llength $found] == 0} {
    error "port_clock_latency: $instance/$pin reaches no cell pin inside the instance"
  }
  set clocks [lsort -unique [lmap item $found {lindex $item 0}]]
  if {[llength $clocks] != 1} {
    error "port_clock_latency: $instance/$pin reaches cells of several clocks: $clocks"
  }
  set early [tcl::mathfunc::min {*}[lmap item $found {lindex $item 1}]]
  set late [tcl::mathfunc::max {*}[lmap item $found {lindex $item 2}]]
  return [list [lindex $clocks 0] $early $late]
}

# Write both clock pins of every instance in every scene
# One line a scene and instance: scene, instance, the clock at clk_core with its early and late arrival, the
# clock at clk_port_in with its early and late arrival, then the early and late difference of clk_port_in
# from clk_core, in ps. The differences are what a path between the two clocks inside the partition sees
# once the clock path that both share is credited.
set channel [open $out_file w]
puts $channel "# Written by scripts/port_clock_latency.tcl from [file tail $top_netlist] and [file tail $port_netlist]"
foreach scene $flat_scenes {
  set_scene $scene
  foreach instance $port_instances {
    lassign [leaf_arrival $instance clk_core $scene] core_clock core_early core_late
    lassign [leaf_arrival $instance clk_port_in $scene] port_clock port_early port_late
    puts $channel [format "%s %s %s %.1f %.1f %s %.1f %.1f %.1f %.1f" $scene $instance $core_clock $core_early \
      $core_late $port_clock $port_early $port_late [expr {$port_early - $core_early}] [expr {$port_late - $core_late}]]
  }
  puts "port_clock_latency: $scene measured, [expr {[clock seconds] - $flat_start}] s"
}
close $channel
puts "port_clock_latency: wrote $out_file"
