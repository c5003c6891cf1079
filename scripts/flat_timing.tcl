# Flat timing of both levels

source [file join [file dirname [info script]] flat_design.tcl]
set out_dir [flat_env FLAT_TIMING_DIR]
file mkdir $out_dir

# Write the constraint queries that found nothing
set channel [open $out_dir/empty_queries.txt w]
foreach query $empty_queries {
  puts $channel [join $query " "]
}
close $channel
puts "flat_timing: [llength $empty_queries] constraint queries without a filter found nothing"

# Write the worst and total slack of every scene
# One line a figure, in ps, as in the route stage's summary. The worst path of each scene and check goes
# to worst_paths.txt with its startpoint and endpoint.
set channel [open $out_dir/summary.txt w]
set worst [open $out_dir/worst_paths.txt w]
foreach scene $flat_scenes {
  foreach {check side} {setup max hold min} {
    puts $channel [format "%s_wns_%s_ps %.1f" $check $scene [worst_slack -$side -scene $scene]]
    puts $channel [format "%s_tns_%s_ps %.1f" $check $scene [total_negative_slack -$side -scene $scene]]
    set end [lindex [find_timing_paths -path_delay $side -scene $scene -group_path_count 1 -sort_by_slack] 0]
    if {$end ne ""} {
      puts $worst [join [list $scene $check [format %.1f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] " "]
    }
  }
  puts "flat_timing: $scene timed, [expr {[clock seconds] - $flat_start}] s"
}
close $worst
close $channel

# Write every path between the core clock and the divided clocks
# Scan shift runs every flop on one clock, so only the functional scenes have such paths.
# One line an endpoint: path, scene, check, launch clock, capture clock, slack in ps, startpoint and
# endpoint, with the worst path of each endpoint. A count line after each group gives its endpoints.
set channel [open $out_dir/clock_paths.txt w]
foreach scene $flat_scenes {
  if {![string match func_* $scene]} { continue }
  set_scene $scene
  set core [get_clocks clk_core]
  set divided [get_clocks -quiet {clk_ctl clk_port0 clk_port1 clk_port2 clk_port3}]
  foreach other $divided {
    foreach {launch capture} [list $other $core $core $other] {
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -from $launch -to $capture -path_delay $side -scene $scene \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          puts $channel [join [list path $scene $check [get_name $launch] [get_name $capture] \
            [format %.1f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]] " "]
        }
        puts $channel [join [list count $scene $check [get_name $launch] [get_name $capture] [llength $ends]] " "]
        puts "flat_timing: $scene $check [get_name $launch] to [get_name $capture], [llength $ends] endpoints"
      }
    }
  }
}
close $channel

# Report the worst paths of each scene
foreach scene $flat_scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $out_dir/setup_ends_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end > $out_dir/hold_ends_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap} -digits 1 > $out_dir/setup_paths_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -fields {slew cap} -digits 1 > $out_dir/hold_paths_$scene.rpt
}
puts "flat_timing: wrote $out_dir, [expr {[clock seconds] - $flat_start}] s"
