# Layout session setup

# Read the environment
# The Makefile sets LEVEL, BUILD_DIR, NETLIST, SDC, VIEW_SDC, CORNER, THREADS and PORT_VIEWS.
proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $default
}

set flow_dir [file dirname [file normalize [info script]]]
set level [flow_env LEVEL]
if {$level ni {vcarb_port vcarb}} {
  error "flow: LEVEL must be vcarb_port or vcarb, not $level"
}
set build_dir [file normalize [flow_env BUILD_DIR build/$level]]
set corner [flow_env CORNER SS]
set platform_dir [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set_thread_count [flow_env THREADS 4]

# Router extensions
# The tool layer may define these again in LAYOUT_HOOKS; OpenROAD alone takes the defaults.
proc flow_leave_crosstalk {} {}
proc flow_clock_tree_options {skew} { return {} }
proc flow_extraction_options {} { return {} }
proc flow_wiring_faults {} { return "" }
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Stage folders
proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

# Read the libraries of one corner
# The SRAM views exist at the typical corner only, so every corner reads them and timing derates them.
proc read_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/$file
    }
  }
  foreach sram $::sram_masters {
    read_liberty $lib_dir/$sram.lib
  }
}

# Library files of one corner
proc corner_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach sram $::sram_masters {
    lappend files $lib_dir/$sram.lib
  }
  if {$::level eq "vcarb"} {
    lappend files [file normalize [flow_env PORT_VIEWS build/vcarb_port/views]]/vcarb_port_$corner.lib
  }
  return $files
}

# Read the technology and cell abstracts
proc read_abstracts {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $::sram_masters {
    read_lef $lef_dir/$sram.lef
  }
}

# Read the partition's views at the top
proc read_port_views {corner} {
  set views [file normalize [flow_env PORT_VIEWS build/vcarb_port/views]]
  read_lef $views/vcarb_port.lef
  read_liberty $views/vcarb_port_$corner.lib
}

# Open a stage's database
proc open_stage {stage name} {
  read_abstracts
  if {$::level eq "vcarb"} {
    read_port_views $::corner
  }
  read_libraries $::corner
  read_db $::build_dir/$stage/$name.odb
}

# Open a stage's database with the libraries of several corners
# The SRAMs' typical view is read once and serves every corner.
proc open_stage_corners {stage name corners} {
  read_abstracts
  if {$::level eq "vcarb"} {
    read_lef [file normalize [flow_env PORT_VIEWS build/vcarb_port/views]]/vcarb_port.lef
  }
  set read {}
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      if {$file in $read} { continue }
      read_liberty $file
      lappend read $file
    }
  }
  read_db $::build_dir/$stage/$name.odb
}

# Time every mode at every corner
# Each corner and mode is a scene with a mode of its own, because the constraints take the clock latencies of
# the corner named by CORNER when they are read. The functional mode comes from SDC and scan shift from
# SHIFT_SDC.
proc timing_modes {} {
  return [list func [flow_env SDC] shift [flow_env SHIFT_SDC]]
}

proc define_timing_scenes {corners} {
  set ::timing_corners $corners
  foreach corner $corners {
    foreach {mode sdc} [timing_modes] {
      read_constraints ${mode}_$corner $sdc $corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
    }
  }
  source $::platform_dir/setRC.tcl
  if {[info exists ::grid_m8_m9_rc]} {
    foreach {layer resistance} $::grid_m8_m9_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

# Read the constraints again into every scene's mode, as after the clock tree
proc reread_timing_scenes {} {
  foreach corner $::timing_corners {
    foreach {mode sdc} [timing_modes] {
      read_constraints ${mode}_$corner $sdc $corner
    }
  }
}

proc read_constraints {mode sdc corner} {
  set saved $::env(CORNER)
  set ::env(CORNER) $corner
  read_sdc -mode $mode $sdc
  set ::env(CORNER) $saved
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Apply the timing setup of sign-off
# The level's SDC carries the derates (5%, SRAMs 10%) and the uncertainties. The clocks are ideal before
# the tree, so the uncertainty stands for skew and jitter.
proc apply_timing_setup {} {
  read_sdc [flow_env SDC]
  source $::platform_dir/setRC.tcl
  if {[info exists ::grid_m8_m9_rc]} {
    foreach {layer resistance} $::grid_m8_m9_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

# Keep repairs off the divided clocks
# The constraints time a divider output port as data, so hold repair would pad the clock with buffers. The
# nets from the divider's flop to each such port are set dont_touch instead.
proc keep_divided_clocks {ports} {
  foreach port $ports {
    set nets [list [get_nets -of_objects [get_ports $port]]]
    foreach cell [get_fanin -to [get_ports $port] -only_cells -levels 3] {
      if {[get_full_name $cell] eq ""} { continue }
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets [get_nets -of_objects $pin]
      }
    }
    foreach net $nets {
      set_dont_touch $net
      puts "flow: [get_full_name $net] kept as it is, on the divided clock to $port"
    }
  }
}

# Give cells on a clock's way a faster master of the same function
# Each cell's master is matched by its function (the name ahead of the drive strength) in the list of
# masters, and cells without a match are kept. The cells are then kept from repairs, which otherwise size
# them back for area.
proc speed_up_cells {names masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "flow: no cell $name to speed up"
    }
    set old [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)x[0-9]} $old -> function] || ![dict exists $masters $function]} {
      puts "flow: $name ($old) kept, no faster master of its function"
      continue
    }
    set master [$db findMaster [dict get $masters $function]]
    if {$master eq "NULL"} {
      error "flow: no master [dict get $masters $function]"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
    puts "flow: $name from $old to [$master getName], kept from repairs"
  }
}

# Give every buffer, inverter and clock gate of a clock tree its SLVT twin
# The tree is followed from each root (a port, or an instance pin given as instance/pin) through buffers,
# inverters and clock gates down to the registers and macros, and each such cell takes the master of the
# same function and drive in SLVT. The cells are then kept from repairs.
proc speed_up_tree {roots} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set nets {}
  foreach root $roots {
    if {[set bterm [$block findBTerm $root]] ne "NULL"} {
      lappend nets [$bterm getNet]
    } elseif {[set iterm [$block findITerm $root]] ne "NULL"} {
      lappend nets [$iterm getNet]
    } else {
      error "flow: no port or pin $root to start a tree from"
    }
  }
  set swapped 0
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} { continue }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set old [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)[^_]*_ASAP7_75t_(R|L|SL)$} $old -> function vt]} { continue }
      if {$vt ne "SL"} {
        set twin [regsub {_(R|L)$} $old _SL]
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
          error "flow: no SLVT twin $twin of [$inst getName]"
        }
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch 1
        incr swapped
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
  puts "flow: $swapped cells of the trees from [join $roots {, }] in SLVT"
}

# Cells that drive a divided clock out through a port
proc divided_clock_cells {ports} {
  set names {}
  foreach port $ports {
    foreach cell [get_fanin -to [get_ports $port] -only_cells -levels 3] {
      set name [get_full_name $cell]
      if {$name ne "" && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Report timing of every scene
# The summary has one line a figure, in ps: worst and total negative slack for setup and hold in each scene.
proc report_scene_timing {dir} {
  set summary [open $dir/summary.txt w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {check side} {setup max hold min} {
      puts $summary [format "%s_wns_%s_ps %.1f" $check $name [worst_slack -$side -scene $name]]
      puts $summary [format "%s_tns_%s_ps %.1f" $check $name [total_negative_slack -$side -scene $name]]
    }
    report_checks -path_delay max -scenes $name -group_path_count 20 -format end > $dir/setup_ends_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 20 -format end > $dir/hold_ends_$name.rpt
    report_checks -path_delay max -scenes $name -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/setup_paths_$name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/hold_paths_$name.rpt
    report_clock_latency -scenes $name > $dir/clock_latency_$name.rpt
    report_clock_skew -scenes $name > $dir/clock_skew_$name.rpt
    report_check_types -scenes $name -max_slew -max_capacitance -max_fanout -violators > $dir/limits_$name.rpt
  }
  close $summary
  puts "flow: timing of [llength [get_scenes]] scenes in $dir/summary.txt"
}

# Rising-edge arrival at a pin, midway between early and late, in a scene
proc rise_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Whether a register is a divider flop clocked from the root
proc root_clocked {cell} {
  set name [get_full_name $cell]
  foreach {port patterns} $::root_clock_sinks {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return 1 }
    }
  }
  return 0
}

# Clock pins of the SRAMs and partitions
proc macro_clock_pins {} {
  set pins {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_macro]} { continue }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# Report the clock trees
# For each clock and functional scene: the arrival at the registers from the level's clock pin, the source
# latency of the constraints included, as least, mean and largest (divider flops on the root left out), and
# the arrival at each macro clock pin
# and clock output port (clk_*), so that the macros can be seen against their registers.
proc report_clock_tree {dir} {
  set out [open $dir/clock_tree.txt w]
  foreach scene [get_scenes -modes [lsearch -all -inline [lmap mode [get_modes] {get_name $mode}] func_*]] {
    set scene [get_name $scene]
    set_scene $scene
    foreach clock [all_clocks] {
      set times {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [root_clocked $cell]} { continue }
        set time [rise_arrival $pin $clock $scene]
        if {$time ne ""} { lappend times $time }
      }
      if {[llength $times] == 0} { continue }
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%s %s registers %d least %.1f mean %.1f largest %.1f skew %.1f" $scene \
        [get_name $clock] [llength $times] $least $mean $most [expr {$most - $least}]]
      foreach pin [macro_clock_pins] {
        set time [rise_arrival $pin $clock $scene]
        if {$time ne ""} {
          puts $out [format "%s %s macro %s %.1f (%+.1f from the mean)" $scene [get_name $clock] [get_full_name $pin] \
            $time [expr {$time - $mean}]]
        }
      }
    }
    foreach port [get_ports -quiet clk_* -filter "direction == output"] {
      foreach clock [all_clocks] {
        set time [rise_arrival $port $clock $scene]
        if {$time ne ""} {
          puts $out [format "%s %s port %s %.1f" $scene [get_name $clock] [get_full_name $port] $time]
        }
      }
    }
  }
  close $out

  # Count the scan enable tree
  set enable_nets [dict create]
  foreach pin [get_pins -quiet */SE] {
    dict incr enable_nets [get_full_name [get_nets -of_objects $pin]]
  }
  set widest 0
  dict for {net loads} $enable_nets {
    if {$loads > $widest} { set widest $loads }
  }
  puts "flow: scan enable reaches [llength [get_pins -quiet */SE]] SE pins over [dict size $enable_nets] nets, at most $widest a net"
}

# Write the stage's checkpoint
proc write_stage {stage name} {
  set dir [stage_dir $stage]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  puts "flow: wrote $dir/$name.odb and $name.def"
}

source $flow_dir/settings_[expr {$level eq "vcarb" ? "top" : "port"}].tcl
