# Spare cells

# Cells of a group
# The delay cell is the one that hold repair uses. Groups around the control logic hold a second one.
set spare_base_cells {
  inv0 INVx2 inv1 INVx2 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 buf BUFx4f
  delay0 HB1xp67
}
set spare_control_cells {delay1 HB1xp67}
set spare_flop_master SDFHx1
set spare_tie_master TIELOx1
set spare_suffix _ASAP7_75t_R

# Logic cells that a group serves
# The port buffers, fixed in the west column since the floorplan, count too.
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    lassign [$inst getLocation] x y
    set name [string map {\\ {}} [$inst getName]]
    lappend cells [list $name [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
  return $cells
}

# Group centres
# One group sits at the centroid of the cells of each square of the grid, and two in a square where the
# control logic makes up the given share of the named cells (synthesis leaves gates unnamed). Groups are then
# added at the farthest cells until every cell lies within the radius of a centre.
proc spare_centres {cells pitch radius control_patterns control_share} {
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set squares [dict create]
  foreach cell $cells {
    lassign $cell name x y
    dict lappend squares [list [expr {int(($x - $x0) / $pitch)}] [expr {int(($y - $y0) / $pitch)}]] $cell
  }
  set centres {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    set members [dict get $squares $key]
    set named 0
    set control 0
    foreach cell $members {
      set name [lindex $cell 0]
      if {[string index $name 0] eq "_"} { continue }
      incr named
      foreach pattern $control_patterns {
        if {[string match $pattern $name]} { incr control; break }
      }
    }
    if {$named > 0 && $control >= $control_share * $named && [llength $members] >= 40} {
      set sorted [lsort -real -index 1 $members]
      set half [expr {[llength $sorted] / 2}]
      lappend centres [concat control [spare_centroid [lrange $sorted 0 [expr {$half - 1}]]]]
      lappend centres [concat control [spare_centroid [lrange $sorted $half end]]]
    } else {
      lappend centres [concat base [spare_centroid $members]]
    }
  }

  # Cover the farthest cells
  while 1 {
    set uncovered {}
    set farthest {}
    set worst 0
    foreach cell $cells {
      set distance [spare_nearest $centres [lindex $cell 1] [lindex $cell 2]]
      if {$distance > $radius} {
        lappend uncovered $cell
        if {$distance > $worst} { set worst $distance; set farthest $cell }
      }
    }
    if {$farthest eq {}} { break }
    lassign $farthest name fx fy
    set near [lmap cell $uncovered {
      expr {hypot([lindex $cell 1] - $fx, [lindex $cell 2] - $fy) <= $radius ? $cell : [continue]}
    }]
    lappend centres [concat base [spare_centroid $near]]
  }
  return $centres
}

proc spare_centroid {cells} {
  set sx 0.0
  set sy 0.0
  foreach cell $cells {
    set sx [expr {$sx + [lindex $cell 1]}]
    set sy [expr {$sy + [lindex $cell 2]}]
  }
  return [list [expr {round($sx / [llength $cells])}] [expr {round($sy / [llength $cells])}]]
}

proc spare_nearest {centres x y} {
  set best Inf
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

# Free stretches of the rows
# Fixed cells, macros with their halos and placement blockages are taken out of each row, indexed by the
# row's lower edge.
proc spare_row_obstacles {block} {
  set obstacles [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} { continue }
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x1 [expr {$x1 - [$halo xMin]}]; set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]; set y2 [expr {$y2 + [$halo yMax]}]
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_bottoms [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set first [lindex $row_bottoms 0]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set low [expr {max(0, ($y1 - $first) / $height)}]
    set high [expr {($y2 - $first + $height - 1) / $height - 1}]
    for {set index $low} {$index <= $high} {incr index} {
      set bottom [expr {$first + $index * $height}]
      if {$bottom + $height <= $y1 || $bottom >= $y2} { continue }
      dict lappend obstacles $bottom [list $x1 $x2]
    }
  }
  return $obstacles
}

# Place a cell in the free stretch nearest a point
proc spare_place_cell {block obstacles_name x y width} {
  upvar 1 $obstacles_name obstacles
  set best {}
  set best_distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > 20000} { continue }
    set site_width [[$row getSite] getWidth]
    set taken [expr {[dict exists $obstacles [$box yMin]] ? [dict get $obstacles [$box yMin]] : {}}]
    set start [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span left right
      if {$right <= [$box xMin] || $left > [$box xMax]} { continue }
      set left [expr {min($left, [$box xMax])}]
      if {$left - $start >= $width} {
        set want [expr {$x - $width / 2}]
        set place [expr {min(max($want, $start), $left - $width)}]
        set place [expr {[$box xMin] + (($place - [$box xMin]) / $site_width) * $site_width}]
        if {$place < $start} { incr place $site_width }
        if {$place + $width <= $left} {
          set distance [expr {hypot($place + $width / 2 - $x, $row_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $place]
          }
        }
      }
      set start [expr {max($start, $right)}]
    }
  }
  if {$best eq {}} {
    error "spares: no free stretch of [ord::dbu_to_microns $width] um near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  lassign $best row place
  dict lappend obstacles [[$row getBBox] yMin] [list $place [expr {$place + $width}]]
  return $best
}

# Ungated root net of each clock
# The net that clocks most of a clock's registers without a clock gate before them.
proc spare_clock_roots {block clocks} {
  set roots [dict create]
  foreach clock $clocks {
    set counts [dict create]
    foreach inst [$block getInsts] {
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} { continue }
      set net [$pin getNet]
      if {$net eq "NULL"} { continue }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} { continue }
      set pin_clocks [lmap item [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $item}]
      if {$pin_clocks ne [list $clock]} { continue }
      dict incr counts [$net getName]
    }
    if {[dict size $counts] == 0} {
      error "spares: no register of $clock"
    }
    set root [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
    dict set roots $clock $root
    puts "spares: $clock registers hang on net $root ([dict get $counts $root] of them)"
  }
  return $roots
}

# Registers of each clock, by place
proc spare_clock_registers {block clocks} {
  set places [dict create]
  foreach clock $clocks {
    dict set places $clock {}
  }
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} { continue }
    set pin_clocks [lmap item [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $item}]
    lassign [$inst getLocation] x y
    foreach clock $pin_clocks {
      if {$clock in $clocks} { dict lappend places $clock [list $x $y] }
    }
  }
  return $places
}

# Insert the spare groups
# Returns the spare flops, which the caller puts on the scan chains.
proc insert_spares {scan_enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pitch [ord::microns_to_dbu $::spare_pitch]
  set radius [ord::microns_to_dbu $::spare_radius]

  set cells [spare_logic_cells $block]
  set centres [spare_centres $cells $pitch $radius $::spare_control_patterns $::spare_control_share]
  set roots [spare_clock_roots $block $::spare_clocks]
  set registers [spare_clock_registers $block $::spare_clocks]
  set near [ord::microns_to_dbu $::spare_flop_radius]
  set obstacles [spare_row_obstacles $block]

  set record [open [stage_dir scan]/spares.txt w]
  puts $record "# group kind x_um y_um, then its cells: name master x_um y_um"
  set flops {}
  set index 0
  foreach centre $centres {
    lassign $centre kind cx cy
    set group [format "spare_g%03d" $index]
    incr index

    # Choose the group's cells
    set members [concat $::spare_base_cells [expr {$kind eq "control" ? $::spare_control_cells : {}}]]
    foreach clock $::spare_clocks {
      foreach place [dict get $registers $clock] {
        if {hypot([lindex $place 0] - $cx, [lindex $place 1] - $cy) <= $near} {
          lappend members flop_$clock $::spare_flop_master
          break
        }
      }
    }
    lappend members tie $::spare_tie_master

    puts $record [format "group %s %s %.3f %.3f" $group $kind [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]

    # Create, place and tie them
    # Each cell takes the free place nearest the centre, so that a group also fits the narrow rows of the
    # top's port buffer column. The tie net is kept whole: placement would give every input a tie of its own.
    set tie_net [odb::dbNet_create $block ${group}_tie_lo]
    foreach {role name} $members {
      set master [$db findMaster $name$::spare_suffix]
      if {$master eq "NULL"} { error "spares: no master $name$::spare_suffix" }
      lassign [spare_place_cell $block obstacles $cx $cy [$master getWidth]] row x
      set inst [odb::dbInst_create $block $master ${group}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus LOCKED
      puts $record [format "cell %s %s %.3f %.3f" [$inst getName] [$master getName] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns [[$row getBBox] yMin]]]
      if {$role eq "tie"} {
        [$inst findITerm L] connect $tie_net
        continue
      }
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
        switch [$mterm getName] {
          CLK { $pin connect [$block findNet [dict get $roots [string range $role 5 end]]] }
          SE { $pin connect $scan_enable_net }
          SI { }
          default { $pin connect $tie_net }
        }
      }
      if {[string match flop_* $role]} { lappend flops $inst }
    }
    $tie_net setDoNotTouch 1
  }
  close $record
  global_connect
  puts "spares: [llength $centres] groups, [llength $flops] flops, record in [stage_dir scan]/spares.txt"
  return $flops
}
