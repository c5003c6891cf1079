# Routed results against the open items
#
# Run as: tclsh flow/check_route.tcl NAME SUMMARY PENDING
# Each negative slack, router violation and wiring fault in the route stage's summary must be covered by a row of
# the open items. The keys are the project's own, without a colon, because the stage's own extraction can
# read a few ps apart from sign-off's: route/NAME/setup/MODE/CORNER (or hold/...) with the library corner
# (SS, FF), route/NAME/router_violations and route/NAME/wiring_faults (wire loops and the like, which the
# router counts apart from its violations). A row covers a key when its key matches it, with * allowed.

if {[llength $argv] != 3} {
  puts "check_route: usage: tclsh flow/check_route.tcl NAME SUMMARY PENDING"
  exit 2
}
lassign $argv name summary_file pending_file

# Read the open items
set rows {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lappend rows [lindex [split $line] 0]
  }
  close $channel
}

proc covered {key rows} {
  foreach row $rows {
    if {[string match $row $key]} { return 1 }
  }
  return 0
}

# Read the summary
# A missing summary or figure fails, as does a line that is not understood.
if {![file exists $summary_file]} {
  puts "check_route: FAIL, $summary_file is missing"
  exit 1
}
set channel [open $summary_file]
set figures [dict create]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} { continue }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    puts "check_route: FAIL, unread line in $summary_file: $line"
    exit 1
  }
  dict set figures {*}$line
}
close $channel
foreach needed {router_violations setup_wns_func_SS_ps hold_wns_func_FF_ps} {
  if {![dict exists $figures $needed]} {
    puts "check_route: FAIL, $summary_file has no $needed"
    exit 1
  }
}

# Hold each figure to the open items
set failures 0
dict for {figure value} $figures {
  set key ""
  if {[regexp {^(setup|hold)_wns_([a-z]+)_([A-Z]+)_ps$} $figure -> check mode corner]} {
    if {$value >= 0} { continue }
    set key "route/$name/$check/$mode/$corner"
  } elseif {$figure in {router_violations wiring_faults}} {
    if {$value == 0} { continue }
    set key "route/$name/$figure"
  } else {
    continue
  }
  if {[covered $key $rows]} {
    puts "check_route: $figure $value, listed as $key"
  } else {
    puts "check_route: FAIL, $figure $value is not listed in $pending_file (key $key)"
    incr failures
  }
}
if {$failures > 0} {
  puts "check_route: FAIL, $failures results of $name are not listed"
  exit 1
}
puts "check_route: PASS, $name routed with every miss listed"
