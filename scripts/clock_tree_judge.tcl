# Clock tree limits on measured arrivals
#
# Run as: tclsh scripts/clock_tree_judge.tcl ARRIVALS PENDING
# ARRIVALS is written by scripts/clock_tree.tcl. A miss fails unless a row of PENDING names its key:
# clock_tree/insertion/SCENE/CLOCK, clock_tree/skew/SCENE/CLOCK/LEVEL (LEVEL is top, a partition instance
# or hierarchy), clock_tree/pairs/SCENE/LAUNCH/CAPTURE or clock_tree/arrival/SCENE, with * allowed.

if {[llength $argv] != 2} {
  puts "clock_tree: usage: tclsh scripts/clock_tree_judge.tcl ARRIVALS PENDING"
  exit 2
}
lassign $argv arrivals_file pending_file

# Limits of the specification, in ps
# Insertion is the late arrival from the clk_core pin, whose clock is named clk_core_shift in scan shift.
# Skew is taken on arrivals midway between early and late, so that the derate of a shared clock path does
# not count as skew.
set insertion_limits {clk_core* 650 clk_ctl 765 clk_port* 765}
set level_skew_limit 60
set hierarchy_skew_limit 120
# The plan holds the top's clk_ctl registers within the skew of one level of the clk_core registers that
# exchange data with them, tighter than the specification's 120 ps between clocks.
set control_pair_limit 60

proc insertion_limit {clock} {
  foreach {pattern limit} $::insertion_limits {
    if {[string match $pattern $clock]} { return $limit }
  }
  return ""
}

# Read the open items
source [file join [file dirname [info script]] open_items.tcl]
read_open_items $pending_file

# Read the arrivals
# Every line but a comment must be understood, and a sink without an arrival is a miss of its scene.
if {![file readable $arrivals_file]} {
  puts "FAIL check-clock-tree: $arrivals_file is missing"
  exit 1
}
set channel [open $arrivals_file]
set sinks [dict create]
set pairs [dict create]
set scenes {}
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
  set fields [split [string trim $line] " "]
  switch -- [lindex $fields 0] {
    sink {
      if {[llength $fields] != 8} {
        puts "FAIL check-clock-tree: unread line $number of $arrivals_file: $line"
        exit 1
      }
      lassign $fields - scene clock level kind pin early late
      if {$scene ni $scenes} { lappend scenes $scene }
      if {$early eq "none" || $late eq "none"} {
        miss check-clock-tree clock_tree/arrival/$scene "$scene has no rising clock edge at $pin"
        continue
      }
      if {![string is double -strict $early] || ![string is double -strict $late] || $kind ni {register sram divider}} {
        puts "FAIL check-clock-tree: unread line $number of $arrivals_file: $line"
        exit 1
      }
      dict set sinks $scene $clock $pin [list $level $kind $early $late]
    }
    pair {
      if {[llength $fields] != 6} {
        puts "FAIL check-clock-tree: unread line $number of $arrivals_file: $line"
        exit 1
      }
      lassign $fields - scene launch capture launch_pin capture_pin
      dict lappend pairs [list $scene $launch $capture] [list $launch_pin $capture_pin]
    }
    default {
      puts "FAIL check-clock-tree: unread line $number of $arrivals_file: $line"
      exit 1
    }
  }
}
close $channel
if {[llength $scenes] == 0} {
  puts "FAIL check-clock-tree: $arrivals_file holds no arrivals"
  exit 1
}

# Name each pin's functional clock
# In scan shift every flop runs on clk_core, so its sinks are grouped by the clock that they have in the
# functional scene of the same corner, and held to that clock's limits.
proc functional_scene {scene} {
  return func_[lindex [split $scene _] end]
}
set domains [dict create]
foreach scene $scenes {
  if {![string match func_* $scene] || ![dict exists $sinks $scene]} { continue }
  dict for {clock pins} [dict get $sinks $scene] {
    dict for {pin record} $pins {
      if {![dict exists $domains $scene $pin]} { dict set domains $scene $pin $clock }
    }
  }
}
proc domain {scene clock pin} {
  set func [functional_scene $scene]
  if {$func ne $scene && [dict exists $::domains $func $pin]} {
    return [dict get $::domains $func $pin]
  }
  return $clock
}

# Group the sinks by scene, clock and level
# Divider flops stay out of every group and are listed on their own.
set groups [dict create]
set dividers {}
foreach scene $scenes {
  if {![dict exists $sinks $scene]} { continue }
  dict for {clock pins} [dict get $sinks $scene] {
    dict for {pin record} $pins {
      lassign $record level kind early late
      if {$kind eq "divider"} {
        lappend dividers [list $scene $clock $pin $early $late]
        continue
      }
      set mid [expr {($early + $late) / 2.0}]
      set name [domain $scene $clock $pin]
      foreach where [list $level hierarchy] {
        dict lappend groups [list $scene $name $where] [list $pin $kind $early $late $mid]
      }
    }
  }
}

# Judge insertion and skew
proc extreme {entries index order} {
  return [lindex [lsort -real -index $index -$order $entries] 0]
}

puts [format "%-9s %-10s %-10s %6s %5s %9s %9s %6s %8s %6s  %s" scene clock level sinks srams earliest insertion limit skew limit "latest sink"]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key scene clock level
  set entries [dict get $groups $key]
  set srams [llength [lsearch -all -index 1 $entries sram]]
  set earliest [extreme $entries 2 increasing]
  set latest [extreme $entries 3 decreasing]
  set low [extreme $entries 4 increasing]
  set high [extreme $entries 4 decreasing]
  set skew [expr {[lindex $high 4] - [lindex $low 4]}]
  set skew_limit [expr {$level eq "hierarchy" ? $hierarchy_skew_limit : $level_skew_limit}]
  set limit [insertion_limit $clock]
  puts [format "%-9s %-10s %-10s %6d %5d %9.1f %9.1f %6s %8.1f %6d  %s" $scene $clock $level [llength $entries] $srams \
    [lindex $earliest 2] [lindex $latest 3] [expr {$limit eq "" ? "none" : $limit}] $skew $skew_limit [lindex $latest 0]]
  if {$limit eq ""} {
    miss check-clock-tree clock_tree/insertion/$scene/$clock "$scene $clock has no insertion limit"
  } elseif {$level eq "hierarchy" && [lindex $latest 3] > $limit} {
    miss check-clock-tree clock_tree/insertion/$scene/$clock [format "%s %s insertion %.1f ps over %d ps at %s" \
      $scene $clock [lindex $latest 3] $limit [lindex $latest 0]]
  }
  if {$skew > $skew_limit} {
    miss check-clock-tree clock_tree/skew/$scene/$clock/$level [format "%s %s skew in %s %.1f ps over %d ps, from %s (%.1f) to %s (%.1f)" \
      $scene $clock $level $skew $skew_limit [lindex $low 0] [lindex $low 4] [lindex $high 0] [lindex $high 4]]
  }
}

# Judge the register pairs between clocks
# A pair counts when both pins are sinks of their clocks in the scene. The fan-in of an endpoint also
# holds registers of other clocks, divider flops and ports, which are counted apart as not compared. Pairs
# are grouped by where they lie: inside one level, or from one level to another (u_port2-top).
puts ""
puts [format "%-9s %-10s %-10s %-14s %7s %9s %9s %6s  %s" scene launch capture where pairs "not comp" "largest" limit "pair"]
foreach key [lsort -dictionary [dict keys $pairs]] {
  lassign $key scene launch capture
  set skipped 0
  set worst [dict create]
  set compared [dict create]
  foreach pair [dict get $pairs $key] {
    lassign $pair launch_pin capture_pin
    if {![dict exists $sinks $scene $launch $launch_pin] || ![dict exists $sinks $scene $capture $capture_pin]} {
      incr skipped
      continue
    }
    lassign [dict get $sinks $scene $launch $launch_pin] launch_level launch_kind launch_early launch_late
    lassign [dict get $sinks $scene $capture $capture_pin] capture_level capture_kind capture_early capture_late
    if {$launch_kind eq "divider" || $capture_kind eq "divider"} {
      incr skipped
      continue
    }
    set where [expr {$launch_level eq $capture_level ? $launch_level : "$launch_level-$capture_level"}]
    set difference [expr {($launch_early + $launch_late - $capture_early - $capture_late) / 2.0}]
    dict incr compared $where
    if {![dict exists $worst $where] || abs($difference) > abs([lindex [dict get $worst $where] 0])} {
      dict set worst $where [list $difference $launch_pin $capture_pin]
    }
  }
  if {[dict size $compared] == 0} {
    puts [format "%-9s %-10s %-10s %-14s %7d %9d %9s %6d" $scene $launch $capture - 0 $skipped - $hierarchy_skew_limit]
    if {[dict exists $sinks $scene $launch] && [dict exists $sinks $scene $capture]} {
      miss check-clock-tree clock_tree/pairs/$scene/$launch/$capture "$scene $launch to $capture has no register pair to compare"
    }
    continue
  }
  foreach where [lsort -dictionary [dict keys $compared]] {
    lassign [dict get $worst $where] difference launch_pin capture_pin
    set limit $hierarchy_skew_limit
    if {$where eq "top" && "clk_ctl" in [list $launch $capture]} {
      set limit $control_pair_limit
    }
    puts [format "%-9s %-10s %-10s %-14s %7d %9d %+9.1f %6d  %s to %s" $scene $launch $capture $where \
      [dict get $compared $where] $skipped $difference $limit $launch_pin $capture_pin]
    if {abs($difference) > $limit} {
      miss check-clock-tree clock_tree/pairs/$scene/$launch/$capture [format "%s %s to %s skew in %s %+.1f ps over %d ps, from %s to %s" \
        $scene $launch $capture $where $difference $limit $launch_pin $capture_pin]
    }
  }
}

# List the divider flops
# Their offset is taken from the mean of their clock's registers at the same level.
puts ""
puts [format "%-9s %-10s %9s %9s %8s  %s" scene clock early late offset "divider flop"]
foreach divider [lsort -dictionary -index 2 $dividers] {
  lassign $divider scene clock pin early late
  set level [lindex [dict get $sinks $scene $clock $pin] 0]
  set offset ""
  if {[dict exists $groups [list $scene [domain $scene $clock $pin] $level]]} {
    set mids [lmap entry [dict get $groups [list $scene [domain $scene $clock $pin] $level]] {lindex $entry 4}]
    set offset [format %+.1f [expr {($early + $late) / 2.0 - [tcl::mathop::+ {*}$mids] / [llength $mids]}]]
  }
  puts [format "%-9s %-10s %9.1f %9.1f %8s  %s" $scene $clock $early $late $offset $pin]
}

# Give the verdict
puts ""
if {$misses > 0} {
  puts "FAIL check-clock-tree: $misses misses not listed in $pending_file"
  exit 1
}
puts "PASS check-clock-tree: [dict size $groups] groups and [dict size $pairs] clock pairs within the limits, $listed misses listed"
