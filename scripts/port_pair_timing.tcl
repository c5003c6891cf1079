# Partition timing between its clocks

# Read the environment
proc pair_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_pairs: environment variable $name is not set"
  }
  return $::env($name)
}

set pair_corners [pair_env FLAT_CORNERS]
set pair_modes [list func [pair_env PORT_FUNC_SDC] shift [pair_env PORT_SHIFT_SDC]]
set port_netlist [pair_env PORT_NETLIST]
set port_spef [pair_env PORT_SPEF]
set out_file [pair_env PORT_PAIRS_OUT]
foreach file [list $port_netlist $port_spef {*}[dict values $pair_modes]] {
  if {![file readable $file]} {
    error "port_pairs: $file is missing"
  }
}
file mkdir [file dirname $out_file]

# Read the partition's settings
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set settings [interp create]
$settings eval [list source $flow_dir/settings_port.tcl]
set sram_masters [$settings eval {set sram_masters}]
interp delete $settings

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
set pair_start [clock seconds]
set libraries_read {}
foreach corner $pair_corners {
  foreach file [corner_libraries $corner] {
    if {$file in $libraries_read} { continue }
    read_liberty $file
    lappend libraries_read $file
  }
}

# Link the partition
puts "port_pairs: linking $port_netlist"
read_verilog $port_netlist
link_design vcarb_port

# Give every mode its scene
# The constraints take port delays from the mean register arrival, so the scenes and parasitics come first.
set pair_scenes {}
foreach corner $pair_corners {
  foreach {mode sdc} $pair_modes {
    set_mode ${mode}_$corner
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
    lappend pair_scenes ${mode}_$corner
  }
}

# Read the parasitics
read_spef $port_spef
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {(\d+) unannotated drivers} $text -> unannotated]} {
  error "port_pairs: no count of unannotated drivers in: $text"
}
puts "port_pairs: parasitics read, $unannotated drivers without them"
if {$unannotated > 1000} {
  error "port_pairs: $unannotated drivers have no parasitics, so $port_spef does not fit $port_netlist"
}

# Read each mode's constraints at its corner
# The constraints take the corner from SIGNOFF_ROLE ahead of CORNER, so SIGNOFF_ROLE is cleared while they
# are read and both are put back afterwards.
set saved [dict create]
foreach name {CORNER SIGNOFF_ROLE} {
  if {[info exists ::env($name)]} { dict set saved $name $::env($name) }
}
set ::env(SIGNOFF_ROLE) ""
set ::clock_tree_built 1
foreach corner $pair_corners {
  foreach {mode sdc} $pair_modes {
    set ::env(CORNER) $corner
    puts "port_pairs: reading $sdc into ${mode}_$corner"
    read_sdc -mode ${mode}_$corner $sdc
    set_mode ${mode}_$corner
    set_propagated_clock [all_clocks]
  }
}
foreach name {CORNER SIGNOFF_ROLE} {
  if {[dict exists $saved $name]} { set ::env($name) [dict get $saved $name] } else { unset ::env($name) }
}
puts "port_pairs: constraints read, [expr {[clock seconds] - $pair_start}] s"

# Sort the registers by clock
# Each register clock pin belongs to the clock that reaches it. A data pin belongs to the clock pin of its own
# register, and for a register with two clocks (the header store SRAMs, which write on clk_port and read on
# clk_core) to the clock pin that its timing check refers to, read from its worst path.
proc sort_registers {scene} {
  # Collect the data pins of each register
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    dict lappend data_pins [string range $name 0 [string last / $name]-1] $pin
  }

  # Sort each register's clock pins, and its data pins with them when it has one clock
  set registers [dict create]
  set pin_clocks [dict create]
  set mixed [dict create]
  foreach cell [all_registers -cells] {
    set cell_name [get_full_name $cell]
    set cell_data [expr {[dict exists $data_pins $cell_name] ? [dict get $data_pins $cell_name] : {}}]
    set data_names [lmap pin $cell_data {get_full_name $pin}]
    set cell_clocks {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] in $data_names} { continue }
      set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
      if {[llength $clocks] == 0} { continue }
      if {[llength $clocks] > 1} {
        error "port_pairs: $clocks all reach [get_full_name $pin] in $scene"
      }
      dict set pin_clocks [get_full_name $pin] $clocks
      dict lappend registers $clocks,clock_pins $pin
      lappend cell_clocks $clocks
    }
    set cell_clocks [lsort -unique $cell_clocks]
    if {[llength $cell_clocks] == 1} {
      dict lappend registers $cell_clocks,data_pins {*}$cell_data
    } elseif {[llength $cell_clocks] > 1} {
      dict set mixed $cell_name $cell_data
    }
  }

  # Sort the data pins of registers with two clocks
  set unsorted 0
  dict for {cell_name pins} $mixed {
    set ends [find_timing_paths -to $pins -path_delay max -scene $scene -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach end $ends {
      set clock_pin [get_full_name [get_property $end endpoint_clock_pin]]
      if {![dict exists $pin_clocks $clock_pin]} {
        error "port_pairs: [get_full_name [get_property $end endpoint]] is checked against $clock_pin, which no clock reaches"
      }
      dict lappend registers [dict get $pin_clocks $clock_pin],data_pins [get_property $end endpoint]
    }
    incr unsorted [expr {[llength $pins] - [llength $ends]}]
  }
  puts "port_pairs: $scene has [dict size $mixed] registers with two clocks"
  if {$unsorted > 0} {
    puts "port_pairs: note: $unsorted of their [llength [concat {*}[dict values $mixed]]] data pins have no path in $scene, so they count in no pair"
  }
  return $registers
}

# Worst path from one set of register pins to another
proc worst_path {scene side from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -scene $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Write the worst path between every two register clocks
# One line a pair: pair, scene, check, launch clock, capture clock, slack in ps, startpoint and endpoint. A
# pair without a path writes no line.
set channel [open $out_file w]
foreach scene $pair_scenes {
  set_mode $scene
  set registers [sort_registers $scene]
  set clocks [lsort -unique [lmap key [dict keys $registers] {lindex [split $key ,] 0}]]
  foreach clock $clocks {
    foreach kind {clock_pins data_pins} {
      if {![dict exists $registers $clock,$kind]} {
        error "port_pairs: $clock has no register $kind in $scene"
      }
    }
    puts "port_pairs: $scene $clock reaches [llength [dict get $registers $clock,clock_pins]] clock pins and captures at [llength [dict get $registers $clock,data_pins]] data pins"
  }
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} { continue }
      foreach {check side} {setup max hold min} {
        set path [worst_path $scene $side [dict get $registers $launch,clock_pins] [dict get $registers $capture,data_pins]]
        if {$path eq ""} {
          puts "port_pairs: $scene $check $launch to $capture has no path"
          continue
        }
        lassign $path slack start end
        puts $channel [join [list pair $scene $check $launch $capture [format %.1f $slack] $start $end] " "]
        puts [format "port_pairs: %s %s %s to %s %.1f ps" $scene $check $launch $capture $slack]
      }
    }
  }
}
close $channel
puts "port_pairs: wrote $out_file, [expr {[clock seconds] - $pair_start}] s"
