# Flat design of both levels

# Read the environment
# The Makefile gives the routed netlist and parasitics of each level, the corners and both modes' constraints.
proc flat_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: environment variable $name is not set"
  }
  return $::env($name)
}

set flat_corners [flat_env FLAT_CORNERS]
set flat_modes [list func [flat_env FUNC_SDC] shift [flat_env SHIFT_SDC]]
set top_netlist [flat_env TOP_NETLIST]
set top_spef [flat_env TOP_SPEF]
set port_netlist [flat_env PORT_NETLIST]
set port_spef [flat_env PORT_SPEF]
foreach file [list $top_netlist $top_spef $port_netlist $port_spef {*}[dict values $flat_modes]] {
  if {![file readable $file]} {
    error "flat: $file is missing"
  }
}

# Read the level settings
# Each level's settings are read in an interpreter of their own, because both use the same names.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
proc level_setting {side name} {
  set child [interp create]
  $child eval [list source $::flow_dir/settings_$side.tcl]
  set value [$child eval [list set $name]]
  interp delete $child
  return $value
}

set sram_masters [lsort -unique [concat [level_setting port sram_masters] [level_setting top sram_masters]]]
set port_master [level_setting top port_master]

# Library files of one corner
# The SRAM views exist at the typical corner only, so every corner reads them and the constraints derate them.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
proc corner_libraries {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach sram $::sram_masters {
    lappend files $::lib_dir/$sram.lib
  }
  return $files
}

# Read the libraries of every corner
set flat_start [clock seconds]
set libraries_read {}
foreach corner $flat_corners {
  foreach file [corner_libraries $corner] {
    if {$file in $libraries_read} { continue }
    read_liberty $file
    lappend libraries_read $file
  }
}

# Link both levels
# No LEF is read, so the partition's module comes from its netlist and not from its abstract, and the
# fillers and taps become empty boxes.
puts "flat: linking $top_netlist with $port_netlist"
read_verilog $port_netlist
read_verilog $top_netlist
link_design -hier vcarb
set port_instances [lsort [lmap cell [get_cells -filter "ref_name == $port_master" *] {get_full_name $cell}]]
if {[llength $port_instances] == 0} {
  error "flat: the top holds no instance of $port_master"
}
puts "flat: partition instances $port_instances"

# Give every mode its scene
# The constraints take port delays from the mean register arrival of each scene, so the scenes and their
# parasitics come before the constraints are read.
set flat_scenes {}
foreach corner $flat_corners {
  foreach {mode sdc} $flat_modes {
    set_mode ${mode}_$corner
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
    lappend flat_scenes ${mode}_$corner
  }
}

# Read the parasitics of each level
read_spef $top_spef
foreach instance $port_instances {
  read_spef -path $instance $port_spef
}
puts "flat: parasitics read, [expr {[clock seconds] - $flat_start}] s"

# Check that the parasitics fit the netlists
# Matching files leave a few hundred drivers without parasitics (unloaded SRAM outputs and tie cells), and
# the spare cells' open outputs. A netlist written after its parasitics leaves thousands more, and its timing
# would be optimistic.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {(\d+) unannotated drivers} $text -> unannotated]} {
  error "flat: no count of unannotated drivers in: $text"
}
set spare_outputs [llength [regexp -all -inline -line {^\s*(?:\S+/)?spare_g\d+_\w+/\S+\s*$} $text]]
set unannotated [expr {$unannotated - $spare_outputs}]
puts "flat: $unannotated drivers without parasitics, besides $spare_outputs open outputs of spare cells"
if {$unannotated > 1000} {
  error "flat: $unannotated drivers have no parasitics, so the parasitics do not fit the netlists"
}
foreach file [list $top_netlist $top_spef $port_netlist $port_spef] {
  puts "flat: $file written [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
}

# Record object queries that match nothing
# A constraint that names a module's pin, or an object that only one level has, finds nothing on the flat
# netlist. A query with a filter may come back empty on purpose, because the constraints test such lists
# before they use them.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::flat_query_$command
  proc ::$command {args} [format {
    set found [uplevel 1 [list ::flat_query_%1$s {*}$args]]
    if {[llength $found] == 0 && "-filter" ni $args} {
      lappend ::empty_queries [list $::reading_mode "%1$s $args"]
    }
    return $found
  } $command]
}

# Read each mode's constraints with propagated clocks
set ::clock_tree_built 1
foreach corner $flat_corners {
  foreach {mode sdc} $flat_modes {
    set reading_mode ${mode}_$corner
    puts "flat: reading $sdc into ${mode}_$corner"
    read_sdc -mode ${mode}_$corner $sdc
    set_mode ${mode}_$corner
    set_propagated_clock [all_clocks]
  }
}
set reading_mode none
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::flat_query_$command ::$command
}
puts "flat: constraints read, [expr {[clock seconds] - $flat_start}] s"

# Take each scene's reference registers as sign-off does
# Sign-off reads one corner a session, and the constraints' helper takes the register nearest that corner's
# mean arrival as a port's reference. In this session of several scenes the helper takes one register for the
# slow and the fast corner together, the one whose larger distance from the two means is least, so that at FF
# the reference is not the register nearest the FF mean. Each port delay with a reference register is set again
# in its scene against the register nearest that scene's own mean, with the helper's choice of registers: clock
# pins of rising-edge registers, without macros and cells that drive a clock (dividers and clock gates), each
# taken midway between its early and late arrival.
proc flat_rising_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc flat_scene_reference {clock scene} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} { continue }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} { continue }
    set time [flat_rising_arrival $pin $clock $scene]
    if {$time ne ""} { lappend times [list [get_full_name $pin] $time] }
  }
  if {[llength $times] == 0} {
    error "flat: no register of $clock has an arrival in $scene"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap item $times {
    list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]
  }]]]
  return [list [lindex $ranked 0 1] $mean [llength $times]]
}

set reference_moves 0
foreach scene $flat_scenes {
  set_mode $scene
  set file [file normalize /tmp/flat_references_[pid]_$scene.sdc]
  write_sdc $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $file
  set references [dict create]
  foreach line $lines {
    if {![string match {set_*put_delay *-reference_pin*} $line]} { continue }
    if {![regexp {^set_(in|out)put_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> kind value clock side old port]} {
      error "flat: port delay not understood in $scene: $line"
    }
    if {![dict exists $references $clock]} {
      lassign [flat_scene_reference $clock $scene] pin mean count
      dict set references $clock $pin
      puts [format "flat: %s %s reference %s, nearest the mean of %d registers (%.1f ps); the constraints took %s" \
        $scene $clock $pin $count $mean $old]
    }
    set pin [dict get $references $clock]
    if {$pin ne $old} { incr reference_moves }
    set_${kind}put_delay $value -clock [get_clocks $clock] -$side -reference_pin [get_pins $pin] [get_ports $port]
  }
  # Each delay must have replaced the one that it was set again for, and left no second delay behind
  write_sdc $file
  set channel [open $file]
  set after [llength [lsearch -all [split [read $channel] \n] {set_*put_delay *-reference_pin*}]]
  close $channel
  file delete $file
  set before [llength [lsearch -all $lines {set_*put_delay *-reference_pin*}]]
  if {$after != $before} {
    error "flat: $scene held $before port delays with a reference register before they were set again and $after after"
  }
}
puts "flat: $reference_moves port delays set again against the register nearest their scene's mean"
