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
proc flow_open_wire_loops {violations} { return $violations }
proc flow_even_clock_tree {skew} {}
proc flow_net_layers {nets layers} {
  error "flow: this router cannot hold single nets to layers $layers"
}

# Repair setup and hold on the routed parasitics, then route the changed nets again
proc flow_routed_repair {setup_margin hold_margin extract_options} {
  extract_parasitics {*}$extract_options
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -or_seed 1
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Route again while violations are left
# The router stops a call once its count of violations no longer falls, and a further call goes on from the
# wires it left. Up to CALLS more calls are made while violations remain. Returns the count left.
proc route_until_clean {calls args} {
  set violations [detailed_route_num_drvs]
  set call 0
  while {$violations > 0 && $call < $calls} {
    incr call
    puts "flow: $violations router violations left, detailed routing call [expr {$call + 1}]"
    detailed_route {*}$args
    set violations [detailed_route_num_drvs]
  }
  return $violations
}

# Draw the frozen pins
# Each signal pin of the level is drawn as FILE has it, one rectangle on one layer in um, written from a
# hand-off LEF by scripts/frozen_pins.py, and left PLACED as the pin placer leaves its pins. The rectangle is
# taken whole: place_pin takes a centre and a size, which rounds a pin 69 nm long to 70 nm about a centre
# moved by 1 nm, so that the partition's M6 pins stood 1 nm outside its die, and the top's router then left
# 4,600 to 5,200 violations along the partitions' east edges (run r08); drawn whole, the same pins routed
# without one (run r09). A line not understood, a pin that the level lacks or that the file leaves out, or a
# rectangle outside the die stops the stage.
proc place_frozen_pins {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set drawn [dict create]
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
    if {[llength $line] != 6} {
      error "flow: $file:$number: line not understood: $line"
    }
    lassign $line name layer_name x1 y1 x2 y2
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
      if {![string is double -strict $value]} {
        error "flow: $file:$number: line not understood: $line"
      }
      lappend box [expr {round($value * $units)}]
    }
    lassign $box x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "flow: $file:$number: the level has no pin $name"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "flow: $file:$number: no layer $layer_name"
    }
    if {$x1 >= $x2 || $y1 >= $y2 || $x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
      error "flow: $file:$number: pin $name lies outside the die or has no area"
    }
    if {[dict exists $drawn $name]} {
      error "flow: $file:$number: pin $name is listed twice"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set drawn $name 1
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $drawn [$bterm getName]]} {
      error "flow: $file has no place for pin [$bterm getName]"
    }
  }
  puts "flow: [dict size $drawn] pins drawn from $file"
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
  set ::port_references [dict create]
}

# Early and late rising arrival at a pin in a scene
proc rise_arrivals {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "flow: no rising arrival of $clock at $pin in $scene"
  }
  return [list $early $late]
}

# Time the ports against their reference registers as sign-off does
# A port's budget counts from the clock's arrival at a reference register, the one nearest the mean arrival.
# Sign-off reads each corner alone and takes the register nearest that corner's mean, where the constraints
# read in a session of all scenes take one register for every corner, 12 ps off the mean at SS in one run.
# The router's timer, in which the project's flat timing also runs, takes the register's early arrival for an
# output's setup and its late one for hold, and credits the clock path that the launching register shares with
# it; sign-off's timer takes the late one and the early one, with no such credit. In the partition the flow
# read every output 44 ps worse than sign-off at SS (release 1.0), about the register's spread. Each port
# delay with a reference register is set again in each scene, against the register nearest that scene's mean,
# and in the partition an output's less that spread for setup and more for hold. The delays as read are kept,
# so that each call starts from them. Call it once parasitics are read.
proc align_port_references {} {
  set changed 0
  foreach scene [get_scenes] {
    set mode [get_name $scene]
    set_mode $mode
    if {![dict exists $::port_references $mode]} {
      set file [file join [stage_dir [flow_env STAGE]] constraints_$mode.sdc]
      write_sdc $file
      set channel [open $file]
      set delays {}
      foreach line [split [read $channel] \n] {
        if {![string match {set_*put_delay *-reference_pin*} $line]} { continue }
        if {![regexp {^set_(in|out)put_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
            $line -> kind value clock side pin port]} {
          error "flow: port delay not understood in $file: $line"
        }
        if {[dict exists $delays $port $side]} {
          error "flow: $port has more than one $side delay with a reference pin in $mode"
        }
        dict set delays $port $side [list $kind $value $clock]
      }
      close $channel
      file delete $file
      dict set ::port_references $mode $delays
    }

    # Find each clock's register nearest the mean, and its spread of arrivals
    set references [dict create]
    dict for {port sides} [dict get $::port_references $mode] {
      dict for {side entry} $sides {
        set clock [lindex $entry 2]
        if {[dict exists $references $clock]} { continue }
        set times {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
          set cell [get_cells -of_objects $pin]
          if {[get_property $cell is_macro] || [root_clocked $cell]} { continue }
          set time [rise_arrival $pin [get_clocks $clock] $mode]
          if {$time ne ""} { lappend times [list [get_full_name $pin] $time] }
        }
        if {[llength $times] == 0} {
          error "flow: no register of $clock has an arrival in $mode"
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
        set ranked [lsort -real -index 0 [lsort -index 1 [lmap item $times {
          list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]
        }]]]
        set pin [lindex $ranked 0 1]
        lassign [rise_arrivals $pin $clock $mode] early late
        set shift [hierarchy_reference_shift $clock $mode $times [expr {($early + $late) / 2}]]
        dict set references $clock [list $pin [expr {$late - $early}] $shift]
      }
    }

    # Set every delay again against its clock's register
    # Where flat timing's reference register comes later, an output's hold and an input's setup lose the
    # difference; where it comes earlier, an output's setup and an input's hold lose it. Only the loss is taken.
    # At the top an output gets neither that spread nor the credit for the clock path that the launching
    # register shares with the reference register, which this timer gives (below), for setup or for hold: the
    # top's outputs are held to flat timing, which reads them against the early arrival of a reference register
    # inside a partition, sharing only the tree's root with the top's registers, and is stricter there than the
    # top's own sign-off. With the spread taken off the maximum delay, the top's flow read eg_hdr[3] 54.5 ps
    # better than flat timing on sign-off's extraction, and left it at -3.6 ps there at 800 ps (run r08).
    dict for {port sides} [dict get $::port_references $mode] {
      dict for {side entry} $sides {
        lassign $entry kind value clock
        lassign [dict get $references $clock] pin spread shift
        set later [expr {max($shift, 0.0)}]
        set earlier [expr {min($shift, 0.0)}]
        set credit [expr {$::level eq "vcarb" ? 0.0 : $spread}]
        if {$kind eq "out"} {
          set value [expr {$side eq "max" ? $value - $credit - $earlier : $value + $credit - $later}]
        } else {
          set value [expr {$side eq "max" ? $value + $later : $value + $earlier}]
        }
        set_${kind}put_delay $value -clock [get_clocks $clock] -$side -reference_pin [get_pins $pin] [get_ports $port]
        if {$kind eq "out"} {
          dict set output_checks $mode [list $port $side] [list $value $clock $pin]
        }
        incr changed
      }
    }
  }

  # Take the shared clock path's credit off the outputs
  # Sign-off's timer gives an output no credit for the clock path that the launching register shares with the
  # reference register. In the partition the flow still gave it, on top of the spread that stands for sign-off's
  # late reference, and read the outputs up to 26 ps better than sign-off: dh_hdr[42] +21.9 ps in the ECO stage
  # against -4.2 ps at sign-off (1.12 GHz, run r09, record build at c4ee833).
  # Flat timing counts a top output from a reference register inside a partition, whose clock leaves the top's
  # tree at its root, so the launching register shares almost no clock path with it. This timer credits the
  # output with the path that the launching register shares with the top's own reference register (7.9 ps at
  # FF on irq, scan_out[8] and eg_data[5] in run r07), and read irq's hold 9.6 ps better than flat timing, and at
  # 800 ps the setup of eg_hdr[37] 10 ps better (run r08, trial f2). Each output is timed once without that
  # credit, and the difference comes off its minimum delay and onto its maximum delay. Release 1.0 took the
  # reference's whole spread of arrivals off the minimum delays instead (30 ps at FF), a bound that cost 1,142
  # hold cells before the egress and AXI4-Lite outputs.
  if {[info exists output_checks]} {
    set credits [dict create]
    foreach crpr {1 0} {
      set ::sta_crpr_enabled $crpr
      dict for {mode checks} $output_checks {
        dict for {check entry} $checks {
          lassign $check port side
          set path [find_timing_paths -path_delay $side -scenes $mode -to [get_ports $port]]
          if {[llength $path] == 0} { continue }
          dict lappend credits [list $mode $port $side] [get_property $path slack]
        }
      }
    }
    set ::sta_crpr_enabled 1
    set largest [dict create min 0.0 max 0.0]
    dict for {mode checks} $output_checks {
      set_mode $mode
      dict for {check entry} $checks {
        lassign $check port side
        if {![dict exists $credits [list $mode $port $side]]} { continue }
        lassign [dict get $credits [list $mode $port $side]] with without
        set credit [expr {$with - $without}]
        if {$credit <= 0.0} { continue }
        lassign $entry value clock pin
        set value [expr {$side eq "min" ? $value - $credit : $value + $credit}]
        set_output_delay $value -clock [get_clocks $clock] -$side -reference_pin [get_pins $pin] [get_ports $port]
        dict set largest $side [expr {max([dict get $largest $side], $credit)}]
      }
    }
    puts [format "flow: outputs timed without shared clock path, credits up to %.1f ps (hold) and %.1f ps (setup) taken off" \
      [dict get $largest min] [dict get $largest max]]
  }

  # Keep the margin that the top's timing view needs on outputs of a forwarded clock
  # Each entry of output_hold_guards names a clock and a port pattern: the outputs of the pattern that the
  # constraints time against that clock are timed with the guard taken off their minimum delay (0 ps in the
  # constraints), in every scene whose constraints have that clock.
  if {[info exists ::output_hold_guards]} {
    foreach scene [get_scenes] {
      set mode [get_name $scene]
      set_mode $mode
      foreach {clock pattern} $::output_hold_guards {
        if {[llength [get_clocks -quiet $clock]] == 0} { continue }
        set ports [get_ports -quiet $pattern -filter "direction == output"]
        if {[llength $ports] == 0} {
          error "flow: no output port matches $pattern"
        }
        set_output_delay [expr {-$::output_hold_guard}] -clock [get_clocks $clock] -min $ports
      }
    }
  }
  puts "flow: $changed port delays set against the register nearest each scene's mean, as sign-off reads them"
}

# Where flat timing of the hierarchy puts a clock's reference register
# Flat timing takes a port's reference register near the mean arrival over the partitions' registers too. At
# the top the partitions are timing views, so their registers are counted from the file that the partition's
# views stage writes for each corner: for each clock, the number of its registers and their mean arrival from
# the partition's clock pin, which is added to the arrival at each partition's pin. Returns the flat mean less
# REFERENCE, the arrival at the top's own reference register, in ps: 0 in the partition, or for a clock that
# no partition's registers share.
proc hierarchy_reference_shift {clock scene times reference} {
  if {$::level ne "vcarb"} { return 0.0 }
  set corner [lindex [split $scene _] end]
  set file [file join [file normalize [flow_env PORT_VIEWS build/vcarb_port/views]] vcarb_port_registers_$corner.txt]
  if {![file exists $file]} {
    error "flow: $file is missing; the partition's views stage writes it"
  }
  set channel [open $file]
  set entries {}
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} { continue }
    if {[llength $line] != 4 || ![string is integer [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      close $channel
      error "flow: line not understood in $file: $line"
    }
    lappend entries $line
  }
  close $channel
  if {[llength $entries] == 0} {
    error "flow: $file lists no clock"
  }
  # A partition's registers count where the top's clock reaches their clock pin in this scene: clk_core's
  # pin in the functional mode, and both pins in scan shift.
  set sum [tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]]
  set total [llength $times]
  foreach partition [get_cells -quiet -filter "ref_name == $::port_master"] {
    foreach entry $entries {
      lassign $entry - count mean clock_pin
      set arrival [rise_arrival [get_pins [get_full_name $partition]/$clock_pin] [get_clocks $clock] $scene]
      if {$arrival eq ""} { continue }
      set sum [expr {$sum + $count * ($arrival + $mean)}]
      incr total $count
    }
  }
  if {$total == [llength $times]} { return 0.0 }
  set shift [expr {$sum / $total - $reference}]
  puts [format "flow: %s in %s: flat timing's reference is estimated %.1f ps after the top's, over %d registers" \
    $clock $scene $shift $total]
  return $shift
}

# Cut the pads of the grid's vias onto macro pins
# Each via of the power nets whose bottom layer is LAYER, whose pad there is a multiple of 48 nm high and whose
# origin lies inside one of the MACROS, is replaced by a copy of its via with that pad HEIGHT um high from its
# lower edge. The caller chooses a height that stays inside the pins and on the layer's grid.
proc shorten_macro_via_pads {macros layer height} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set unit [ord::microns_to_dbu 0.048]
  set new_height [ord::microns_to_dbu $height]
  set boxes [lmap macro $macros {[$block findInst [get_full_name $macro]] getBBox}]
  set replacements {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} { continue }
        set via [$sbox getBlockVia]
        if {[[$via getBottomLayer] getName] ne $layer} { continue }
        set pad ""
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $tech_layer} { set pad $box }
        }
        if {$pad eq "" || [$pad getDY] % $unit != 0} { continue }
        lassign [$sbox getViaXY] x y
        set inside 0
        foreach box $boxes {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1 }
        }
        if {$inside} { lappend replacements [list $sbox $swire $via $x $y [$sbox getWireShapeType]] }
      }
    }
  }
  set made [dict create]
  foreach item $replacements {
    lassign $item sbox swire via x y shape
    set name [$via getName]
    if {![dict exists $made $name]} {
      set short [odb::dbVia_create $block ${name}_pad[expr {$new_height}]]
      foreach box [$via getBoxes] {
        set y1 [$box yMin]
        set y2 [expr {[$box getTechLayer] eq $tech_layer ? $y1 + $new_height : [$box yMax]}]
        odb::dbBox_create $short [$box getTechLayer] [$box xMin] $y1 [$box xMax] $y2
      }
      dict set made $name $short
    }
    odb::dbSBox_create $swire [dict get $made $name] $x $y $shape
    odb::dbSBox_destroy $sbox
  }
  puts "flow: [llength $replacements] $layer via pads over macros cut to $height um"
}

# Distance from a row's end to the farther of its two nets' nearest straps inside the row
# The grid's straps of the first net stand at FIRST and every PITCH, the second net's STEP east of them, and
# ADDED lists the first net's added straps.
proc rail_dead_end {x0 x1 side first pitch step added} {
  set worst 0.0
  foreach shift [list 0.0 $step] {
    set lines [lmap line $added {expr {$line + $shift}}]
    set base [expr {$first + $shift}]
    if {$side eq "west"} {
      lappend lines [expr {$base + $pitch * ceil(($x0 - $base) / $pitch - 1e-9)}]
    } else {
      lappend lines [expr {$base + $pitch * floor(($x1 - $base) / $pitch + 1e-9)}]
    }
    set best 1e9
    foreach line $lines {
      if {$line < $x0 - 1e-9 || $line > $x1 + 1e-9} { continue }
      set best [expr {min($best, $side eq "west" ? $line - $x0 : $x1 - $line)}]
    }
    set worst [expr {max($worst, $best)}]
  }
  return $worst
}

# Feed the rails' ends
# A rail takes current only where a strap crosses it, so a row that ends between two straps leaves its rails'
# end fed from one side. The grid's straps on LAYER stand OFFSET from the core's west edge and every PITCH, the
# second net's one WIDTH and SPACING east of the first's. A strap within a row's span is taken to cross it,
# because the rows stop wherever the straps do (at macros and the notch). Each row end whose nearest strap of
# either net lies more than LIMIT inside it gets a pair of straps INSET inside it. Ends that one pair can
# serve within the limit share it, and the pair then stands nearer the innermost of them. A pair that would
# come closer to another strap than the grid's own spacing stops the stage. Call it once the rows are final.
proc feed_rail_ends {grid layer width spacing pitch offset limit inset} {
  set block [ord::get_db_block]
  set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set first [expr {$core_x + $offset}]
  set step [expr {$width + $spacing}]
  set reach [expr {$width / 2.0 + $step}]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }]

  # Add pairs until every end is within the limit
  set added {}
  set report {}
  foreach side {west east} {
    while 1 {
      set unfed {}
      foreach row $rows {
        lassign $row x0 x1
        if {[rail_dead_end $x0 $x1 $side $first $pitch $step $added] > $limit + 1e-9} {
          lappend unfed [expr {$side eq "west" ? $x0 : $x1}]
        }
      }
      if {[llength $unfed] == 0} { break }
      set unfed [lsort -real -unique $unfed]
      if {$side eq "east"} { set unfed [lreverse $unfed] }
      set outer [lindex $unfed 0]
      set ends [lmap end $unfed {expr {abs($end - $outer) <= $limit - $reach ? $end : [continue]}}]
      set inner [lindex $ends end]
      set slack [expr {$limit - $reach - abs($inner - $outer)}]
      set inside [expr {$width / 2.0 + min($inset, $slack / 2.0)}]
      set line [expr {$side eq "west" ? $inner + $inside : $inner - $inside - $step}]
      set line [expr {round($line * 1000) / 1000.0}]

      # Keep the pair clear of the grid's straps and the other pairs
      set others [lmap other $added {list $other [expr {$other + $step}]}]
      foreach shift [list 0.0 $step] {
        set base [expr {$first + $shift}]
        set below [expr {$base + $pitch * floor(($line - $base) / $pitch)}]
        lappend others [list $below [expr {$below + $pitch}]]
      }
      foreach other [concat {*}$others] {
        foreach own [list $line [expr {$line + $step}]] {
          if {abs($other - $own) < $step - 1e-9} {
            error [format "flow: a rail feed strap at %.3f um would stand %.3f um from the strap at %.3f um" \
              $own [expr {abs($other - $own) - $width}] $other]
          }
        }
      }
      lappend added $line
      lappend report [list $side $ends $line]
      if {[llength $added] > 100} {
        error "flow: the rails' ends still want feeds after 100 strap pairs"
      }
    }
  }

  # Draw the pairs
  foreach item $report {
    lassign $item side ends line
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [format %.3f [expr {$line - $core_x}]] -number_of_straps 1
    puts [format "flow: %s rail ends at %s um fed by %s straps at %.3f and %.3f um" $side \
      [join [lmap end $ends {format %.3f $end}] " "] $layer $line [expr {$line + $step}]]
  }
  return [llength $added]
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

# Walk a clock's tree down from its port
# Buffers, inverters and clock gates carry the walk; any other load ends it, so the walk stops at the clock
# muxes ahead of the partitions and the control clock. Each net is keyed by name and holds the odb net, its
# domain (the port's net or the clock gate output at the top of its run of buffers, and the count of inverters
# below that top modulo 2), the clock cells that it drives, the names of its sink pins among SINKS, and the
# nets below it. Each cell is keyed by name and holds the odb instance, its input net and its output net.
proc clock_tree_walk {port sinks} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "flow: no net on clock port $port"
  }
  set nets [dict create]
  set cells [dict create]
  set order {}
  set queue [list [list [$bterm getNet] [[$bterm getNet] getName] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net top parity
    set name [$net getName]
    if {[dict exists $nets $name]} { continue }
    set driven {}
    set pins {}
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName] -> kind] && $pin in {A CLK}} {
        set output [$inst findITerm [expr {$kind eq "ICG" ? "GCLK" : "Y"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
        set next [$output getNet]
        lappend driven [$inst getName]
        lappend below [$next getName]
        dict set cells [$inst getName] [list $inst $name [$next getName]]
        switch $kind {
          ICG { lappend queue [list $next [$next getName] 0] }
          INV { lappend queue [list $next $top [expr {1 - $parity}]] }
          default { lappend queue [list $next $top $parity] }
        }
        continue
      }
      set sink [string map {\\ {}} [$inst getName]]/$pin
      if {[dict exists $sinks $sink]} { lappend pins $sink }
    }
    dict set nets $name [list $net [list $top $parity] $driven $pins $below]
    lappend order $name
  }
  return [list $nets $cells $order]
}

# Sink pins below each net of a walked tree
proc clock_tree_sinks {nets order} {
  set below [dict create]
  foreach name [lreverse $order] {
    lassign [dict get $nets $name] net domain driven pins nets_below
    foreach next $nets_below {
      lappend pins {*}[dict get $below $next]
    }
    dict set below $name $pins
  }
  return $below
}

# Hang a clock cell on the net of its domain that brings its sinks nearest a window
# CELL's input moves to another net of the same domain with a load within RADIUS um of it. The nets are ranked
# by the arrival at that nearest load (LOADS, from tree_load_arrivals) plus the time from CELL's input to its
# sinks, against the middle of the window from LOW to HIGH. The nets below CELL, the port's net and nets with
# a driver kept from repairs are never taken. Up to eight nets are tried on the timer, until one brings every
# sink into the window. A move also loads the new net and unloads the old one, so the sinks named in GUARD (a
# dict of pin and arrival) below either net are held to the span from GUARD_LOW to GUARD_HIGH. The best net is
# kept if it scores at least 2 ps better than the old one. Returns the sinks' earliest and latest arrival, the
# name of the net that CELL left (empty where it stays) and a note on the search where it stays. The caller
# removes the buffers that a move leaves without loads, once it is done with the walked tree.
proc hang_clock_cell {tree below loads name low high guard guard_low guard_high radius clock scene} {
  lassign $tree nets cells order
  lassign [dict get $cells $name] inst input output
  set sinks [dict get $below $output]
  if {[llength $sinks] == 0 || [$inst isDoNotTouch]} { return [list "" "" "" "kept from repairs"] }
  set input_pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set input_net [$input_pin getNet]
  set domain [lindex [dict get $nets $input] 1]
  set middle [expr {($low + $high) / 2.0}]

  # Score by the distance outside the windows, then from the middle
  set outside {{times low high} {
    if {[llength $times] == 0} { return 0.0 }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    return [expr {max(0.0, $low - $least) + max(0.0, $most - $high)}]
  }}
  set score {{times guarded} {
    upvar 1 low low high high middle middle guard_low guard_low guard_high guard_high outside outside
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set away [expr {[apply $outside $times $low $high] + [apply $outside $guarded $guard_low $guard_high]}]
    return [list [expr {10.0 * $away + abs($mean - $middle)}] [apply $outside $times $low $high]]
  }}
  set times [lmap sink $sinks {rise_arrival [get_pins $sink] $clock $scene}]
  set input_time [rise_arrival [get_pins [$inst getName]/[[$input_pin getMTerm] getName]] $clock $scene]
  set stage [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $input_time}]
  set own [dict create]
  foreach sink $sinks { dict set own $sink 1 }
  set guarded_old [lmap sink [dict get $below $input] {
    expr {[dict exists $guard $sink] && ![dict exists $own $sink] ? $sink : [continue]}
  }]

  # Nets of the domain within reach, by their predicted arrival
  set inside [dict create $output 1]
  set walk [list $output]
  while {[llength $walk] > 0} {
    set walk [lassign $walk next]
    foreach deeper [lindex [dict get $nets $next] 4] {
      dict set inside $deeper 1
      lappend walk $deeper
    }
  }
  lassign [$inst getLocation] x y
  set reach [ord::microns_to_dbu $radius]
  set candidates {}
  dict for {net_name entry} $nets {
    lassign $entry net net_domain
    if {$net_domain ne $domain || $net_name eq $input || [dict exists $inside $net_name]} { continue }
    if {![dict exists $loads $net_name] || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} { continue }
    set nearest ""
    foreach load [dict get $loads $net_name] {
      lassign $load load_x load_y time
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $time]
      }
    }
    if {$nearest eq ""} { continue }
    lappend candidates [list 0.0 [expr {[lindex $nearest 1] + $stage}] $net_name]
  }

  # Try the best few on the timer
  # The new wire and load make a net later than its nearest load's arrival, so each try corrects the ranking
  # of the rest by the mean error of the tries before it.
  set best 0.0
  set chosen $input_net
  set errors {}
  set tried 0
  while {$tried < 8 && [llength $candidates] > 0} {
    set bias [expr {[llength $errors] > 0 ? [tcl::mathop::+ {*}$errors] / [llength $errors] : 0.0}]
    set candidates [lsort -real -index 0 [lmap candidate $candidates {
      list [expr {abs([lindex $candidate 1] + $bias - $middle)}] {*}[lrange $candidate 1 end]
    }]]
    set candidates [lassign $candidates candidate]
    lassign $candidate - predicted net_name
    set net [lindex [dict get $nets $net_name] 0]
    set guarded [concat $guarded_old [lmap sink [dict get $below $net_name] {
      expr {[dict exists $guard $sink] && ![dict exists $own $sink] ? $sink : [continue]}
    }]]
    set before [lindex [apply $score $times [lmap sink $guarded {dict get $guard $sink}]] 0]
    $input_pin disconnect
    $input_pin connect $net
    estimate_parasitics -placement
    set new_times [lmap sink $sinks {rise_arrival [get_pins $sink] $clock $scene}]
    lassign [apply $score $new_times [lmap sink $guarded {rise_arrival [get_pins $sink] $clock $scene}]] after away
    lappend errors [expr {[tcl::mathop::+ {*}$new_times] / [llength $new_times] - $predicted}]
    incr tried
    if {$before - $after > $best} {
      set best [expr {$before - $after}]
      set chosen $net
      if {$away == 0.0} { break }
    }
  }
  if {$best < 2.0} { set chosen $input_net }
  if {[$input_pin getNet] ne $chosen} {
    $input_pin disconnect
    $input_pin connect $chosen
  }
  estimate_parasitics -placement
  set times [lmap sink $sinks {rise_arrival [get_pins $sink] $clock $scene}]
  set span [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {$chosen eq $input_net} {
    set note [format "%d nets within reach, %d tried" [expr {$tried + [llength $candidates]}] $tried]
    return [list {*}$span "" $note]
  }
  return [list {*}$span [$input_net getName] ""]
}

# Remove the buffers that named nets of a clock tree left without loads
proc remove_unloaded_clock_nets {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { incr removed [remove_unloaded_buffers [list $net]] }
  }
  return $removed
}

# Arrivals at a clock's registers and SRAMs
# Partitions and the divider flops on the root are left out. Returns a dict of pin name and arrival.
proc sink_arrivals {clock scene} {
  set_scene $scene
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [root_clocked $cell]} { continue }
    set time [rise_arrival $pin [get_clocks $clock] $scene]
    if {$time ne ""} { dict set arrivals [get_full_name $pin] $time }
  }
  if {[dict size $arrivals] == 0} {
    error "flow: no register of $clock has an arrival in $scene"
  }
  return $arrivals
}

# Arrivals at the loads of a walked tree's nets
# Sinks take their time from ARRIVALS (sink_arrivals) and clock cells are timed at their input. Returns a
# dict of net name and a list of each load's place (dbu) and arrival.
proc tree_load_arrivals {nets arrivals clock scene} {
  set loads [dict create]
  dict for {name entry} $nets {
    set list {}
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $arrivals $pin]} {
        set time [dict get $arrivals $pin]
      } elseif {[[$iterm getMTerm] getName] in {A CLK} && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        set time [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $clock $scene]
        if {$time eq ""} { continue }
      } else {
        continue
      }
      lassign [$inst getLocation] x y
      lappend list [list $x $y $time]
    }
    if {[llength $list] > 0} { dict set loads $name $list }
  }
  return $loads
}

# Hang each SRAM's read clock at the registers' mean arrival
# The tree builder gives each SRAM clock pin a leaf buffer of its own and hangs it where its own balance puts
# it, and the read clocks came anywhere from 424 to 467 ps at SS among registers from 438 to 476 ps (1.25 GHz,
# run r09): the earliest sink of the tree was a read clock. The write clock is hung above its input registers'
# gate (hang_macros_with_launchers), and the read clock, whose read paths keep over 160 ps of setup and 20 ps
# of hold to spare, is hung within TOLERANCE ps of the registers' mean. For each SRAM of MASTERS, PIN's own
# leaf buffer (one of the first of SIZES is put in where the pin shares its net) takes its input from the net
# of the tree within RADIUS um whose arrival brings the pin nearest that mean, and a pin still outside the
# tolerance gives the buffer the master of SIZES that comes nearest. Returns the number of pins hung anew or
# resized.
proc hang_macro_read_clocks {clock scene masters pin sizes tolerance radius} {
  set_scene $scene
  set block [ord::get_db_block]
  set clock_object [get_clocks $clock]

  # Give each read clock pin a leaf buffer of its own
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set driver [$net getFirstOutput]
    set sink [string map {\\ {}} [$inst getName]]/$pin
    set own [expr {[llength $loads] == 1 && $driver ne "NULL"}]
    if {!$own || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins $sink] -buffer_name clkbuf_read \
        -net_name clknet_read
      puts "flow: $sink given a leaf buffer of its own"
    }
    lappend pins $inst $sink
  }
  if {[llength $pins] == 0} { return 0 }
  estimate_parasitics -placement

  # Hang each leaf buffer within reach of the mean
  set goal [register_mean_arrival $clock $scene]
  set arrivals [sink_arrivals $clock $scene]
  set tree [clock_tree_walk $clock $arrivals]
  lassign $tree nets cells order
  set below [clock_tree_sinks $nets $order]
  set loads [tree_load_arrivals $nets $arrivals $clock_object $scene]
  set times [lsort -real [dict values $arrivals]]
  set guard_low [lindex $times 0]
  set guard_high [lindex $times end]
  set guard [dict filter $arrivals script {sink time} {
    expr {$time < $guard_low + 5.0 || $time > $guard_high - 5.0}
  }]
  set moved 0
  set left {}
  foreach {inst sink} $pins {
    set time [rise_arrival [get_pins $sink] $clock_object $scene]
    if {$time eq "" || abs($time - $goal) <= $tolerance} { continue }
    set leaf [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    set span [hang_clock_cell $tree $below $loads [$leaf getName] [expr {$goal - $tolerance}] \
      [expr {$goal + $tolerance}] $guard $guard_low $guard_high $radius $clock_object $scene]
    if {[lindex $span 2] ne ""} { lappend left [lindex $span 2] }
    set now [rise_arrival [get_pins $sink] $clock_object $scene]

    # Size the leaf buffer to the mean
    set master [[$leaf getMaster] getName]
    if {abs($now - $goal) > $tolerance} {
      set buffer [get_cells [$leaf getName]]
      set best [list [expr {abs($now - $goal)}] $master $now]
      foreach size $sizes {
        replace_cell $buffer $size
        set sized [rise_arrival [get_pins $sink] $clock_object $scene]
        if {abs($sized - $goal) < [lindex $best 0]} { set best [list [expr {abs($sized - $goal)}] $size $sized] }
      }
      replace_cell $buffer [lindex $best 1]
      set now [lindex $best 2]
    }
    if {[lindex $span 2] eq "" && [[$leaf getMaster] getName] eq $master} {
      puts [format "flow: %s stays at %.1f ps in %s, %+.1f ps from the registers' mean (%s)" $sink $time $scene \
        [expr {$time - $goal}] [lindex $span 3]]
      continue
    }
    puts [format "flow: %s from %.1f to %.1f ps in %s (%s), registers' mean %.1f ps" $sink $time $now $scene \
      [expr {[lindex $span 2] eq "" ? "resized" : "hung anew"}] $goal]
    incr moved
  }
  remove_unloaded_clock_nets $left
  estimate_parasitics -placement
  return $moved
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

# Mean rising arrival at a clock's registers in a scene
# SRAMs, partitions and the divider flops on the root are left out.
proc register_mean_arrival {clock scene} {
  set_scene $scene
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [root_clocked $cell]} { continue }
    set time [rise_arrival $pin [get_clocks $clock] $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {[llength $times] == 0} {
    error "flow: no register of $clock has an arrival in $scene"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay a clock's register tree to the mean arrival of another clock's registers
# Buffers go one at a time between the clock port and the tree's root, beside the port, after the taps of the
# divider flops, which stay on the port's net. Each stage's delay is read at the tree's root pin, and the chain
# stops within half a stage of the target. The buffers are kept from repairs.
proc delay_register_tree {port target_clock cell most scene} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set root_pins {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ${port}_root_buf* [$inst getName]]} { continue }
    lappend root_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $root_pins] != 1} {
    error "flow: $port drives [llength $root_pins] tree roots, not one"
  }
  set tree_pin [get_full_name [lindex $root_pins 0]]
  set target [register_mean_arrival $target_clock $scene]
  set start [register_mean_arrival $port $scene]
  set need [expr {$target - $start}]
  set before [rise_arrival $tree_pin [get_clocks $port] $scene]
  puts [format "flow: %s registers at %.1f ps, %s registers at %.1f ps in %s" $port $start $target_clock $target $scene]

  set box [$bterm getBBox]
  set x [expr {[$box xMin] - [ord::microns_to_dbu 6.0]}]
  set y [$box yMin]
  set added 0.0
  set stages 0
  set chain {}
  while {$stages < $most} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $root_pins -buffer_name ${port}_delay_buf \
      -net_name ${port}_delay]
    set inst [$block findInst [get_full_name $buffer]]
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    lappend chain $inst
    set root_pins [list [get_pins [get_full_name $buffer]/A]]
    incr stages
    estimate_parasitics -placement
    set last $added
    set added [expr {[rise_arrival $tree_pin [get_clocks $port] $scene] - $before}]
    if {$added >= $need - ($added - $last) / 2} { break }
  }
  foreach inst $chain {
    $inst setDoNotTouch 1
  }
  puts [format "flow: %d delay stages on %s add %.1f ps of the %.1f ps needed in %s" $stages $port $added $need $scene]
}

# Options of a setup repair for the level's margin
proc setup_margin_options {} {
  return [expr {$::setup_margin != 0 ? [list -setup_margin $::setup_margin] : {}}]
}

# Run a repair with the level's hold cells free
# The platform bars the HB*xp67 delay cells with all its *xp* cells. For the hold repairs named in the level's
# settings (hold_buffer_cells) they are free, and barred again afterwards.
proc with_hold_cells {script} {
  if {[llength $::hold_buffer_cells] > 0} {
    unset_dont_use [get_lib_cells $::hold_buffer_cells]
  }
  set code [catch {uplevel 1 $script} result options]
  if {[llength $::hold_buffer_cells] > 0} {
    set_dont_use $::dont_use_cells
  }
  return -options $options $result
}

# Share the tie cells of each macro's pins
# The repairs give every tied pin a tie cell of its own, which at the top put 1,031 cells before the SRAMs'
# write masks (16 SRAMs of 64 pins, 5 fF each). A tie output never switches, and neither Liberty nor the
# constraints limit its load or fanout, so each macro keeps one tie cell for each of its tie levels: the one
# nearest the middle of the pins it ties, which takes the other cells' pins. Its net is kept from the repairs,
# which otherwise give every pin its own tie cell again. Returns the number of tie cells removed.
proc share_macro_ties {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { continue }
      set tie [$driver getInst]
      if {![regexp {^TIE(HI|LO)} [[$tie getMaster] getName] -> level]} { continue }
      dict lappend groups [list [$inst getName] $level] $iterm
    }
  }
  set removed 0
  dict for {key iterms} $groups {
    # The tie cells of this group, and the middle of its pins
    set ties {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      set tie [[[$iterm getNet] getFirstOutput] getInst]
      if {$tie ni $ties} { lappend ties $tie }
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ties] < 2} { continue }
    set mid_x [expr {$sum_x / [llength $iterms]}]
    set mid_y [expr {$sum_y / [llength $iterms]}]
    set keep ""
    set best inf
    foreach tie $ties {
      lassign [$tie getLocation] x y
      set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
      if {$distance < $best} {
        set best $distance
        set keep $tie
      }
    }
    set keep_net [[lindex [lmap iterm [$keep getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    foreach tie $ties {
      if {$tie eq $keep} { continue }
      set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      # Only a tie cell whose every load belongs to this group goes
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength [lsearch -all -inline -not -exact [lmap l $loads {expr {$l in $iterms}}] 1]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $keep_net
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
    $keep_net setDoNotTouch 1
  }
  return $removed
}

# Put each output port's buffer at its port
# Placement pulls an output's port buffer toward the logic that drives it, and the buffer, a small cell kept from
# repairs, then drives the whole way to the pin: in one build an egress output's buffer stood 100 um from its
# pin and broke the slew and capacitance limits. Each buffer that drives an output port alone moves to the
# core's edge beside its pin, for detailed placement to legalize, and the repairs buffer the way to it.
# Returns the number of buffers moved.
proc place_output_buffers_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {![string match output* [$inst getName]] || [llength [$net getITerms]] != 1} { continue }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

# Clock each SRAM's write side from above its input registers' leaves
# The tree builder gives each SRAM clock pin a leaf buffer of its own and balances it against all the
# registers, but an SRAM's own input registers sit behind their clock gate on leaves of their own and arrived up
# to 33 ps earlier than its write clock at FF, so its 50 ps of hold took hold cells on nearly every data,
# address and enable pin. For each SRAM's PIN, the registers behind its DATA pins (through up to DEPTH gates)
# are found, and the clock net that drives most of them is followed up through its leaf buffer and clock gate
# to the first net that reaches the clock port through buffers alone. The SRAM pin's own leaf buffer then takes
# its input from that net, so that the SRAM's clock passes one buffer where its registers' clock passes the gate
# and a buffer, and the two move together. Returns the number of buffers moved.
proc hang_macros_with_launchers {masters pin data depth} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} { lappend macros $inst }
  }
  set moved 0
  foreach inst $macros {
    # Registers behind the data pins, counted by their clock net
    set counts [dict create]
    foreach iterm [$inst getITerms] {
      if {![string match $data [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
      set frontier [list [$iterm getNet]]
      for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach net $frontier {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} { continue }
          set source [$driver getInst]
          if {[[$source getMaster] isSequential]} {
            set clock_pin [$source findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { dict incr counts [$clock_pin getNet] }
            continue
          }
          foreach input [$source getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
        set frontier $next
      }
    }
    set launch ""
    set most 0
    dict for {net count} $counts {
      if {$count > $most} {
        set most $count
        set launch $net
      }
    }
    if {$launch eq ""} { continue }

    # Up through the leaf buffer and the clock gate to a net that reaches the port through buffers alone
    set here $launch
    set target ""
    set passed 0
    while {[llength [$here getBTerms]] == 0} {
      set driver [$here getFirstOutput]
      if {$driver eq "NULL"} { break }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set input [$cell findITerm A]
      } elseif {[regexp {^ICG} $master]} {
        set input [$cell findITerm CLK]
      } else {
        break
      }
      set here [$input getNet]
      incr passed
      # A plain net: every driver above it is a buffer
      set above $here
      set plain 1
      while {[llength [$above getBTerms]] == 0} {
        set up [$above getFirstOutput]
        if {$up eq "NULL" || ![regexp {^BUF} [[[$up getInst] getMaster] getName]]} { set plain 0; break }
        set above [[[$up getInst] findITerm A] getNet]
      }
      if {$plain} {
        set target $here
        break
      }
    }
    if {$target eq ""} { continue }

    # The SRAM pin's own leaf buffer takes its input from there
    set net [[$inst findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]] || ![regexp {^BUF} [[$buffer getMaster] getName]]} { continue }
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} { continue }
    set input [$buffer findITerm A]
    if {[$input getNet] eq $target} { continue }
    $input disconnect
    $input connect $target
    incr moved
  }
  return $moved
}

# The one clock that reaches a pin in a scene
proc pin_clock {pin scene} {
  set found {}
  foreach clock [all_clocks] {
    if {[rise_arrival $pin $clock $scene] ne ""} { lappend found $clock }
  }
  if {[llength $found] != 1} {
    error "flow: [get_full_name $pin] is reached by [llength $found] clocks in $scene"
  }
  return [lindex $found 0]
}

# Remove buffers that drive nothing, from the given nets back towards their roots
proc remove_unloaded_buffers {nets} {
  set removed 0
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
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { continue }
    lappend nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Bring each partition's port clock to a budget after its core clock
# The clock mux beside each partition passes the partition's divided clock (functional mode) or clk_core (scan
# shift) to the partition's PORT pin, and the partition's constraints put that pin a fixed time after its CORE
# pin. For each instance of MASTER (u_portN) the gap between the two pins' arrivals (midway between early and
# late) is read in SCENE, and while it is more than half a stage short of BUDGET ps, buffers of the master CELL
# go one at a time before the input PIN of MUX (a format taking N), up to MOST. With TAP set, PIN is first moved
# onto the net that drives the instance's CORE pin, so that both count from one point. The buffers are kept
# from repairs. Returns the number of buffers inserted.
proc lag_port_clocks {master core port mux pin budget cell most scene tap} {
  set block [ord::get_db_block]
  set_mode $scene
  set added 0
  foreach partition [get_cells -quiet -filter "ref_name == $master" *] {
    set name [get_full_name $partition]
    if {![regexp {([0-9]+)$} $name -> number]} {
      error "flow: $name has no number for its clock mux"
    }
    set mux_name [format $mux $number]
    set mux_inst [$block findInst $mux_name]
    set kept [$mux_inst isDoNotTouch]
    $mux_inst setDoNotTouch 0

    # Take the mux input from the partition's own core clock net
    if {$tap} {
      set core_net [[[$block findInst $name] findITerm $core] getNet]
      set mux_pin [$mux_inst findITerm $pin]
      set old_net [$mux_pin getNet]
      if {$old_net ne $core_net} {
        $mux_pin disconnect
        $mux_pin connect $core_net
        puts "flow: $mux_name/$pin moved from [$old_net getName] to [$core_net getName], with $name/$core"
        remove_unloaded_buffers [list $old_net]
        estimate_parasitics -placement
      }
    }

    # Add buffers until the gap meets the budget
    set core_pin [get_pins $name/$core]
    set port_pin [get_pins $name/$port]
    set core_clock [pin_clock $core_pin $scene]
    set port_clock [pin_clock $port_pin $scene]
    set gap [expr {[rise_arrival $port_pin $port_clock $scene] - [rise_arrival $core_pin $core_clock $scene]}]
    set start $gap
    set load_pins [list [get_pins $mux_name/$pin]]
    set chain {}
    set last $gap
    while {[llength $chain] < $most} {
      set step [expr {[llength $chain] == 0 ? 0.0 : $gap - $last}]
      if {$gap >= $budget - $step / 2} { break }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins \
        -buffer_name port_clock${number}_${pin}_delay_buf -net_name port_clock${number}_${pin}_delay]
      lappend chain [$block findInst [get_full_name $buffer]]
      set load_pins [list [get_pins [get_full_name $buffer]/A]]
      estimate_parasitics -placement
      set last $gap
      set gap [expr {[rise_arrival $port_pin $port_clock $scene] - [rise_arrival $core_pin $core_clock $scene]}]
    }
    foreach inst $chain {
      $inst setDoNotTouch 1
    }
    $mux_inst setDoNotTouch $kept
    incr added [llength $chain]
    puts [format "flow: %s: %s %.1f ps after %s in %s, budget %.1f ps; %d stages before %s/%s bring it to %.1f ps" \
      $name $port $start $core $scene $budget [llength $chain] $mux_name $pin $gap]
  }
  return $added
}

# Clock pins of a clock's registers that exchange data with another clock's registers
# The registers of TARGET in the fan-out of CLOCK's registers' outputs or in the fan-in of their data pins, in
# SCENE; SRAMs, partitions and the divider flops on the root are left out.
proc partner_clock_pins {clock target scene} {
  set_scene $scene
  set target_pins [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $target] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [root_clocked $cell]} { continue }
    dict set target_pins [get_full_name $cell] $pin
  }
  set outputs [all_registers -rise_clock [get_clocks $clock] -edge_triggered -output_pins]
  set inputs [all_registers -rise_clock [get_clocks $clock] -edge_triggered -data_pins]
  set partners [dict create]
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $target_pins $name]} {
      dict set partners $name [dict get $target_pins $name]
    }
  }
  return [dict values $partners]
}

# Middle of the earliest and latest rising arrival at clock pins in a scene
proc arrival_middle {pins clock scene} {
  set times {}
  foreach pin $pins {
    set time [rise_arrival $pin [get_clocks $clock] $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {[llength $times] == 0} {
    error "flow: no clock pin of $clock has an arrival in $scene"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Delay a divided clock's way into its clock mux to the registers of another clock with which it exchanges data
# The checks bound the largest difference between two registers that exchange data, so the aim is the middle of
# the span of TARGET's registers that exchange data with CLOCK's (partner_clock_pins), not the mean of all of
# TARGET's: in run r10 at 1.25 GHz the control clock's registers came to the mean of every core register, and a
# late core register that takes data from the time table lay 65.2 ps after an early control register. In
# SCENE, while the middle of the span of CLOCK's registers is more than half a stage short of that middle,
# buffers of the master CELL go one at a time before PIN of the clock mux MUX, the input that passes CLOCK in
# the functional mode, up to MOST. The other mode's way through the mux is left as it is. The buffers are kept
# from repairs. After each buffer, ESTIMATE brings the parasitics up to date (placement estimates by default).
# Returns the number of buffers inserted.
proc lag_divided_clock {mux pin clock target cell most scene {estimate {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set mux_inst [$block findInst $mux]
  if {$mux_inst eq "NULL"} {
    error "flow: no clock mux $mux"
  }
  set partners [partner_clock_pins $clock $target $scene]
  set own {}
  foreach clock_pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set register [get_cells -of_objects $clock_pin]
    if {[get_property $register is_macro] || [root_clocked $register]} { continue }
    lappend own $clock_pin
  }
  set goal [arrival_middle $partners $target $scene]
  set start [arrival_middle $own $clock $scene]
  puts [format "flow: %d %s registers exchange data with %d %s registers" [llength $own] $clock [llength $partners] $target]
  set kept [$mux_inst isDoNotTouch]
  $mux_inst setDoNotTouch 0
  set load_pins [list [get_pins $mux/$pin]]
  set chain {}
  set now $start
  set last $start
  while {[llength $chain] < $most} {
    set step [expr {[llength $chain] == 0 ? 0.0 : $now - $last}]
    if {$now >= $goal - $step / 2} { break }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name ${clock}_lag_buf \
      -net_name ${clock}_lag]
    lappend chain [$block findInst [get_full_name $buffer]]
    set load_pins [list [get_pins [get_full_name $buffer]/A]]
    uplevel #0 $estimate
    set last $now
    set now [arrival_middle $own $clock $scene]
  }
  foreach inst $chain {
    $inst setDoNotTouch 1
  }
  $mux_inst setDoNotTouch $kept
  puts [format "flow: %s registers' span centred at %.1f ps, their %s partners' at %.1f ps in %s; %d stages before %s/%s bring %s to %.1f ps" \
    $clock $start $target $goal $scene [llength $chain] $mux $pin $clock $now]
  return [llength $chain]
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
