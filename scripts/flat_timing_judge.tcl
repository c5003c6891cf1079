# Flat timing against the open items and the top's own timing
#
# Run as: tclsh scripts/flat_timing_judge.tcl FLAT_DIR CORNERS PENDING VIEW_SUMMARY SIGNOFF_REPORT
# FLAT_DIR is written by scripts/flat_timing.tcl and scripts/port_pair_timing.tcl. Every negative slack fails
# unless a row of PENDING names its key, flat_timing/setup/MODE/CORNER or flat_timing/hold/MODE/CORNER, and so
# does a constraint query that finds nothing (flat_timing/constraints/MODE/CORNER), a missing group of paths
# between clocks (flat_timing/paths/MODE/CORNER) and a pair of the partition's clocks that reads better alone
# than flat, or lacks a figure (flat_timing/pairs/MODE/CORNER). VIEW_SUMMARY (the top's route summary, timed on
# the partition's views) and SIGNOFF_REPORT are compared when they exist.

package require json

if {[llength $argv] != 5} {
  puts "flat_timing: usage: tclsh scripts/flat_timing_judge.tcl FLAT_DIR CORNERS PENDING VIEW_SUMMARY SIGNOFF_REPORT"
  exit 2
}
lassign $argv flat_dir corners pending_file view_summary signoff_report
source [file join [file dirname [info script]] open_items.tcl]
read_open_items $pending_file

proc scene_key {check scene} {
  lassign [split $scene _] mode corner
  return flat_timing/$check/$mode/$corner
}

# Read a summary of one figure a line
proc read_summary {file} {
  set figures [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} { continue }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      puts "FAIL check-flat-timing: unread line in $file: $line"
      exit 1
    }
    dict set figures {*}$line
  }
  close $channel
  return $figures
}

foreach name {summary.txt worst_paths.txt clock_paths.txt empty_queries.txt port_pairs.txt flat_pairs.txt} {
  if {![file readable $flat_dir/$name]} {
    puts "FAIL check-flat-timing: $flat_dir/$name is missing"
    exit 1
  }
}
set scenes {}
foreach corner $corners {
  lappend scenes func_$corner shift_$corner
}
set flat [read_summary $flat_dir/summary.txt]
set views [expr {[file readable $view_summary] ? [read_summary $view_summary] : {}}]

# Read sign-off's figures
# Its report holds the worst slack of every mode and corner in ns, from its own last run.
set signoff [dict create]
if {[file readable $signoff_report]} {
  set channel [open $signoff_report]
  set report [json::json2dict [read $channel]]
  close $channel
  if {[dict exists $report figures]} {
    dict for {name value} [dict get $report figures] {
      if {[regexp {^(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns$} $name -> check mode corner]} {
        dict set signoff ${check}_wns_${mode}_${corner}_ps [expr {1000.0 * $value}]
      }
    }
  }
}

# Read the worst path of each scene and check
set worst [dict create]
set channel [open $flat_dir/worst_paths.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} { continue }
  set fields [split $line " "]
  if {[llength $fields] != 5} {
    puts "FAIL check-flat-timing: unread line in $flat_dir/worst_paths.txt: $line"
    exit 1
  }
  dict set worst [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
}
close $channel

# Compare the scenes
# The view columns come from other runs: the top timed on the partition's views in its route stage, and
# sign-off's last report. They are printed beside the flat figures and not judged.
puts [format "%-9s %-6s %9s %11s %9s %9s %9s" scene check "flat WNS" "flat TNS" "views" "sign-off" "flat-views"]
foreach scene $scenes {
  foreach check {setup hold} {
    set name ${check}_wns_${scene}_ps
    if {![dict exists $flat $name] || ![dict exists $flat ${check}_tns_${scene}_ps]} {
      miss check-flat-timing [scene_key $check $scene] "$scene has no $check figures in $flat_dir/summary.txt"
      continue
    }
    set wns [dict get $flat $name]
    set tns [dict get $flat ${check}_tns_${scene}_ps]
    set view [expr {[dict exists $views $name] ? [format %.1f [dict get $views $name]] : "-"}]
    set final [expr {[dict exists $signoff $name] ? [format %.1f [dict get $signoff $name]] : "-"}]
    set difference [expr {$view eq "-" ? "-" : [format %+.1f [expr {$wns - $view}]]}]
    puts [format "%-9s %-6s %9.1f %11.1f %9s %9s %9s" $scene $check $wns $tns $view $final $difference]
    if {$wns < 0} {
      set path [expr {[dict exists $worst $scene $check] ? [dict get $worst $scene $check] : {- - -}}]
      miss check-flat-timing [scene_key $check $scene] [format "%s %s WNS %.1f ps, TNS %.1f ps, worst from %s to %s" \
        $scene $check $wns $tns [lindex $path 1] [lindex $path 2]]
    }
  }
}
if {[dict size $views] == 0} {
  puts "flat_timing: note: $view_summary is missing, so the views were not compared"
}
if {[dict size $signoff] == 0} {
  puts "flat_timing: note: $signoff_report is missing or has no slack figures, so sign-off was not compared"
} else {
  puts "flat_timing: sign-off figures from $signoff_report, written [clock format [file mtime $signoff_report] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
}

# Judge the constraint queries
set channel [open $flat_dir/empty_queries.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} { continue }
  set scene [lindex [split $line " "] 0]
  miss check-flat-timing [scene_key constraints $scene] "$scene: a constraint query found nothing on the flat netlist: [join [lrange [split $line " "] 1 end] " "]"
}
close $channel

# Judge the paths between the core clock and the divided clocks
# Each functional scene must time both directions between clk_core and every divided clock.
set groups [dict create]
set channel [open $flat_dir/clock_paths.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} { continue }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    path {
      if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 5]]} {
        puts "FAIL check-flat-timing: unread line in $flat_dir/clock_paths.txt: $line"
        exit 1
      }
      lassign $fields - scene check launch capture slack start end
      set key [list $scene $check $launch $capture]
      dict lappend groups $key [list $slack $start $end]
    }
    count {
      lassign $fields - scene check launch capture count
      set key [list $scene $check $launch $capture]
      if {![string is integer -strict $count] || ($count > 0 && (![dict exists $groups $key] || [llength [dict get $groups $key]] != $count))} {
        puts "FAIL check-flat-timing: group of $count endpoints in $flat_dir/clock_paths.txt does not match its paths: $line"
        exit 1
      }
      if {![dict exists $groups $key]} { dict set groups $key {} }
    }
    default {
      puts "FAIL check-flat-timing: unread line in $flat_dir/clock_paths.txt: $line"
      exit 1
    }
  }
}
close $channel

puts ""
puts [format "%-9s %-6s %-10s %-10s %9s %9s %9s  %s" scene check launch capture endpoints negative worst "worst path"]
foreach scene $scenes {
  if {![string match func_* $scene]} { continue }
  foreach other {clk_ctl clk_port0 clk_port1 clk_port2 clk_port3} {
    foreach {launch capture} [list $other clk_core clk_core $other] {
      foreach check {setup hold} {
        set key [list $scene $check $launch $capture]
        if {![dict exists $groups $key] || [llength [dict get $groups $key]] == 0} {
          puts [format "%-9s %-6s %-10s %-10s %9d %9s %9s" $scene $check $launch $capture 0 - -]
          miss check-flat-timing [scene_key paths $scene] "$scene has no $check path from $launch to $capture"
          continue
        }
        set paths [lsort -real -index 0 [dict get $groups $key]]
        set negative 0
        foreach path $paths {
          if {[lindex $path 0] < 0} { incr negative }
        }
        lassign [lindex $paths 0] slack start end
        puts [format "%-9s %-6s %-10s %-10s %9d %9d %9.1f  %s to %s" $scene $check $launch $capture \
          [llength $paths] $negative $slack $start $end]
        if {$negative > 0} {
          miss check-flat-timing [scene_key $check $scene] [format "%s %s %s to %s, %d of %d endpoints negative, worst %.1f ps from %s to %s" \
            $scene $check $launch $capture $negative [llength $paths] $slack $start $end]
        }
      }
    }
  }
}
puts "flat_timing: every path between the clocks, with its slack, is in $flat_dir/clock_paths.txt"

# Read the worst paths between the partition's clocks
proc read_pairs {file} {
  set pairs [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} { continue }
    set fields [split $line " "]
    if {[llength $fields] != 8 || [lindex $fields 0] ne "pair" || ![string is double -strict [lindex $fields 5]]} {
      puts "FAIL check-flat-timing: unread line in $file: $line"
      exit 1
    }
    lassign $fields - scene check launch capture slack start end
    set key [list $scene $check $launch $capture]
    if {[dict exists $pairs $key]} {
      puts "FAIL check-flat-timing: $file holds $scene $check $launch to $capture twice"
      exit 1
    }
    dict set pairs $key [list $slack $start $end]
  }
  close $channel
  return $pairs
}

# Judge the partition alone against flat timing
# The partition is signed off alone on its own constraints. Between clk_core and clk_port its worst path in
# each direction may read at most 1 ps more slack than the worst path between the same domains inside any
# instance of the flat design, or its sign-off passes what the top does not deliver.
set pair_margin 1.0
set alone [read_pairs $flat_dir/port_pairs.txt]
set flat_pairs [read_pairs $flat_dir/flat_pairs.txt]
set pair_keys {}
foreach scene $scenes {
  foreach {launch capture} {clk_core clk_port clk_port clk_core} {
    foreach check {setup hold} {
      lappend pair_keys [list $scene $check $launch $capture]
    }
  }
}
foreach key [dict keys $alone] {
  if {$key ni $pair_keys} {
    lassign $key scene check launch capture
    miss check-flat-timing [scene_key pairs $scene] "$scene $check $launch to $capture of the partition alone has no counterpart in flat timing"
  }
}

puts ""
puts [format "%-9s %-6s %-9s %-9s %9s %9s %11s  %s" scene check launch capture alone flat alone-flat "worst paths"]
set within 0
foreach key $pair_keys {
  lassign $key scene check launch capture
  set pair "$scene $check $launch to $capture"
  set found {}
  foreach {side figures} [list alone $alone flat $flat_pairs] {
    if {[dict exists $figures $key]} { dict set found $side [dict get $figures $key] }
  }
  if {[dict size $found] != 2} {
    puts [format "%-9s %-6s %-9s %-9s %9s %9s %11s" $scene $check $launch $capture \
      [expr {[dict exists $found alone] ? [lindex [dict get $found alone] 0] : "-"}] \
      [expr {[dict exists $found flat] ? [lindex [dict get $found flat] 0] : "-"}] -]
    foreach {side file} {alone port_pairs.txt flat flat_pairs.txt} {
      if {![dict exists $found $side]} {
        miss check-flat-timing [scene_key pairs $scene] "$pair has no path in $flat_dir/$file"
      }
    }
    continue
  }
  lassign [dict get $found alone] alone_slack alone_start alone_end
  lassign [dict get $found flat] flat_slack flat_start flat_end
  # Round the difference to the 0.1 ps of the figures, so that exactly 1 ps is not read as a little more
  set difference [expr {round(10 * ($alone_slack - $flat_slack)) / 10.0}]
  puts [format "%-9s %-6s %-9s %-9s %9.1f %9.1f %+11.1f  alone %s to %s, flat %s to %s" $scene $check $launch $capture \
    $alone_slack $flat_slack $difference $alone_start $alone_end $flat_start $flat_end]
  if {$difference <= $pair_margin} {
    incr within
  } else {
    miss check-flat-timing [scene_key pairs $scene] [format \
      "%s reads %.1f ps more slack alone (%.1f ps, from %s to %s) than flat (%.1f ps, from %s to %s), over the %.0f ps allowed" \
      $pair $difference $alone_slack $alone_start $alone_end $flat_slack $flat_start $flat_end $pair_margin]
  }
}
puts "flat_timing: the partition alone is in $flat_dir/port_pairs.txt, the same registers in the flat design in $flat_dir/flat_pairs.txt"

# Give the verdict
puts ""
if {$misses > 0} {
  puts "FAIL check-flat-timing: $misses misses not listed in $pending_file"
  exit 1
}
puts "PASS check-flat-timing: [llength $scenes] scenes without negative slack, $within of [llength $pair_keys] pairs of the partition alone at most $pair_margin ps above flat timing, $listed misses listed"
