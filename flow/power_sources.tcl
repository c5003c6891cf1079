# Bump feed points of the top

# Run as: tclsh flow/power_sources.tcl DEF > FILE
# Prints the [power] sources for sign-off. Each rail's bumps stand on a 50 um lattice, VSS half a pitch off
# VDD in both directions. A bump's 16 um pad lands on every M9 strap of its rail that runs under the whole pad,
# and feeds each such strap at three points, so that the drop counts the pad's width and not one point. A
# bump whose pad would leave the die, or that has no strap of its rail under it (in the notch), is left out.

if {[llength $argv] != 1} {
  puts stderr "power_sources: usage: tclsh flow/power_sources.tcl DEF"
  exit 2
}
set def_file [lindex $argv 0]
set bump_pitch 50.0

# Start the lattice at (16.7, 12.5) um
# A VDD and a VSS column then stand 12.5 um either side of the partitions' centre line (x 79.2 um), where the
# drop analysis draws each partition's whole current. With the lattice at (25, 25) um the VSS bumps lay 25 um
# from it, and VSS dropped 2.0% against 1.3% on VDD.
set bump_origin_x 16.7
set bump_origin_y 12.5
set pad_half 8.0
set pad_points {-6.0 0.0 6.0}

# Read the die and the M9 straps of each supply net
set channel [open $def_file]
set units 1000.0
set die {}
set net ""
set in_special 0
set straps [dict create VDD {} VSS {}]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} { set units [expr {double($value)}] }
  if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x1 y1 x2 y2]} {
    set die [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / $units}}]
  }
  if {[string match "SPECIALNETS *" $line]} { set in_special 1 }
  if {[string match "END SPECIALNETS*" $line]} { break }
  if {!$in_special} { continue }
  if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
  if {$net ni {VDD VSS}} { continue }
  if {[regexp {M9 ([0-9]+) \+ SHAPE STRIPE \( ([0-9]+) ([0-9]+) \) \( ([0-9]+) ([0-9]+) \)} $line -> width x1 y1 x2 y2]} {
    if {$x1 == $x2} {
      dict lappend straps $net [list [expr {$x1 / $units}] [expr {$y1 / $units}] [expr {$y2 / $units}] \
        [expr {$width / $units}]]
    }
  }
}
close $channel
if {[llength $die] != 4} {
  puts stderr "power_sources: no DIEAREA in $def_file"
  exit 1
}
lassign $die die_x1 die_y1 die_x2 die_y2

# Land each bump on the straps of its rail under its pad
set offset [dict create VDD 0.0 VSS [expr {$bump_pitch / 2}]]
foreach net {VDD VSS} {
  if {[llength [dict get $straps $net]] == 0} {
    puts stderr "power_sources: no M9 straps of $net in $def_file"
    exit 1
  }
  set points {}
  set bumps 0
  set start_x [expr {$bump_origin_x + [dict get $offset $net]}]
  set start_y [expr {$bump_origin_y + [dict get $offset $net]}]
  for {set bx $start_x} {$bx + $pad_half <= $die_x2} {set bx [expr {$bx + $bump_pitch}]} {
    if {$bx - $pad_half < $die_x1} { continue }
    for {set by $start_y} {$by + $pad_half <= $die_y2} {set by [expr {$by + $bump_pitch}]} {
      if {$by - $pad_half < $die_y1} { continue }
      set under {}
      foreach strap [dict get $straps $net] {
        lassign $strap x bottom top width
        if {$x - $width / 2 < $bx - $pad_half || $x + $width / 2 > $bx + $pad_half} { continue }
        if {$bottom > $by - $pad_half || $top < $by + $pad_half} { continue }
        lappend under $x
      }
      if {[llength $under] == 0} { continue }
      incr bumps
      foreach x [lsort -real -unique $under] {
        foreach step $pad_points {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$by + $step}]]
        }
      }
    }
  }
  puts stderr "power_sources: $net has $bumps bumps and [llength $points] feed points"
  puts "sources.$net = \[[join $points {, }]\]"
}
