# Bump feed points of the top

# Run as: tclsh flow/power_sources.tcl DEF > FILE
# Prints the [power] sources for sign-off: each rail's M9 bumps at a 50 um pitch, VSS set half a pitch off
# VDD in both directions, and every bump fed at three points along the strap under its 16 um pad, so that the
# drop counts the pad's width and not one point. Straps that end at the notch carry no bump beyond their end.

if {[llength $argv] != 1} {
  puts stderr "power_sources: usage: tclsh flow/power_sources.tcl DEF"
  exit 2
}
set def_file [lindex $argv 0]
set bump_pitch 50.0
set pad_points {-6.0 0.0 6.0}

# Read the M9 straps of each supply net
set channel [open $def_file]
set units 1000.0
set net ""
set in_special 0
set straps [dict create VDD {} VSS {}]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} { set units [expr {double($value)}] }
  if {[string match "SPECIALNETS *" $line]} { set in_special 1 }
  if {[string match "END SPECIALNETS*" $line]} { break }
  if {!$in_special} { continue }
  if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
  if {$net ni {VDD VSS}} { continue }
  if {[regexp {M9 [0-9]+ \+ SHAPE STRIPE \( ([0-9]+) ([0-9]+) \) \( ([0-9]+) ([0-9]+) \)} $line -> x1 y1 x2 y2]} {
    if {$x1 == $x2} {
      dict lappend straps $net [list [expr {$x1 / $units}] [expr {$y1 / $units}] [expr {$y2 / $units}]]
    }
  }
}
close $channel
foreach net {VDD VSS} {
  if {[llength [dict get $straps $net]] == 0} {
    puts stderr "power_sources: no M9 straps of $net in $def_file"
    exit 1
  }
}

# Place the bumps on every other strap, a bump pitch apart along it
set offset [dict create VDD 0.0 VSS [expr {$bump_pitch / 2}]]
foreach net {VDD VSS} {
  set ordered [lsort -real -index 0 [dict get $straps $net]]
  if {$net eq "VSS"} { set ordered [lrange $ordered 1 end] }
  set points {}
  foreach {strap skipped} $ordered {
    lassign $strap x bottom top
    for {set y [expr {$bump_pitch / 2 + [dict get $offset $net]}]} {$y < $top} {set y [expr {$y + $bump_pitch}]} {
      if {$y - 8.0 < $bottom || $y + 8.0 > $top} { continue }
      foreach step $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
