# Boundary timing of the flat hand-off netlists

source [file join [file dirname [info script]] flat_design.tcl]
set out_file [flat_env READBACK_FLAT]
set groups [flat_env READBACK_GROUPS]

# Rising arrival at a pin in a scene, early and late
proc pin_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "readback: no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

# Worst path of one check through a group of ports
# An input group is timed from its ports and an output group to them. The answer is the slack with its
# startpoint and endpoint, or nothing when no path is constrained.
proc group_worst {ports direction check scene} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set through [expr {$direction eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths $through $ports -path_delay $side -scene $scene -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set channel [open $out_file w]
foreach corner $flat_corners {
  set scene func_$corner
  set_mode $scene
  set_scene $scene

  # Record the reference arrival of each port budget
  # The constraints count the core and control budgets from one register near the mean arrival, so the
  # view's readback gives its outside clocks the same early and late arrival.
  foreach clock {clk_core clk_ctl} {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    lassign [pin_arrival $reference $clock $scene] early late
    puts $channel [format "reference %s %s %.3f %.3f %s" $corner $clock $early $late [get_full_name $reference]]
  }

  # Record the forwarded clocks at their pins
  foreach n {0 1 2 3} {
    lassign [pin_arrival [get_ports clk_port$n] clk_port${n}_out $scene] early late
    puts $channel [format "forwarded %s clk_port%d %.3f %.3f" $corner $n $early $late]
  }

  # Record the mean register arrival of every clock
  foreach clock {clk_core clk_ctl clk_port0 clk_port1 clk_port2 clk_port3} {
    puts $channel [format "mean %s %s %.3f" $corner $clock [mean_clock_arrival $clock $scene]]
  }

  # Time each group of boundary ports
  foreach {name direction patterns} $groups {
    set ports [get_ports $patterns -filter "direction == ${direction}put"]
    if {[llength $ports] == 0} {
      error "readback: no $direction port matches $patterns"
    }
    foreach check {setup hold} {
      set worst [group_worst $ports $direction $check $scene]
      if {[llength $worst] == 0} {
        error "readback: no constrained $check path through $name in $scene"
      }
      puts $channel [join [list slack $corner $name $check {*}$worst] " "]
      puts "readback: flat $scene $name $check [lindex $worst 0] ps"
      set through [expr {$direction eq "in" ? "-from" : "-to"}]
      report_checks $through $ports -path_delay [expr {$check eq "setup" ? "max" : "min"}] -scenes $scene \
        -group_path_count 1 -digits 1 > [file join [file dirname $out_file] flat_${corner}_${name}_$check.rpt]
    }
  }
}
close $channel
puts "readback: wrote $out_file"
