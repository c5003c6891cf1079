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

# Sort the partition registers by clock domain
# Each clock pin of a register inside an instance is in the clk_core or the clk_port domain by the clock that
# reaches it in the first functional scene (clk_core, or the instance's own clk_portN). Shift runs every flop
# on clk_core_shift, so its pairs are taken between the same pins.
set func_scene [lindex [lsearch -all -inline $flat_scenes func_*] 0]
if {$func_scene eq ""} {
  error "flat_timing: no functional scene to take the partition's clock domains from"
}
set_mode $func_scene
proc pin_domain {pin} {
  set domains {}
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {$name eq "clk_core"} {
      lappend domains clk_core
    } elseif {[regexp {^clk_port\d+$} $name]} {
      lappend domains clk_port
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] > 1} {
    error "flat_timing: clk_core and a divided clock both reach [get_full_name $pin] in $::func_scene"
  }
  return $domains
}

# Collect the data pins of each register
array set domain_pins {}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_port\d+)/} $name -> instance] && $instance in $port_instances} {
    dict lappend data_pins [string range $name 0 [string last / $name]-1] $pin
  }
}
# Sort each register's clock pins, and its data pins with them when it has one domain
set pin_domains [dict create]
set mixed [dict create]
foreach cell [all_registers -cells] {
  set cell_name [get_full_name $cell]
  if {![regexp {^(u_port\d+)/} $cell_name -> instance] || $instance ni $port_instances} { continue }
  set cell_data [expr {[dict exists $data_pins $cell_name] ? [dict get $data_pins $cell_name] : {}}]
  set data_names [lmap pin $cell_data {get_full_name $pin}]
  set cell_domains {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] in $data_names} { continue }
    set domain [pin_domain $pin]
    if {$domain eq ""} { continue }
    dict set pin_domains [get_full_name $pin] $domain
    lappend domain_pins($instance,$domain,clock_pins) $pin
    lappend cell_domains $domain
  }
  set cell_domains [lsort -unique $cell_domains]
  if {[llength $cell_domains] == 1} {
    lappend domain_pins($instance,$cell_domains,data_pins) {*}$cell_data
  } elseif {[llength $cell_domains] > 1} {
    dict set mixed $cell_name $cell_data
  }
}

# Sort the data pins of registers with clocks of both domains
# The header store SRAMs write on clk_port and read on clk_core. Each data pin takes the domain of the clock
# pin that its timing check refers to, read from its worst path in the functional scene.
array set unsorted {}
dict for {cell_name pins} $mixed {
  regexp {^(u_port\d+)/} $cell_name -> instance
  set ends [find_timing_paths -to $pins -path_delay max -scene $func_scene -group_path_count [llength $pins] -endpoint_path_count 1]
  foreach end $ends {
    set clock_pin [get_full_name [get_property $end endpoint_clock_pin]]
    if {![dict exists $pin_domains $clock_pin]} {
      error "flat_timing: [get_full_name [get_property $end endpoint]] is checked against $clock_pin, which no partition clock reaches"
    }
    lappend domain_pins($instance,[dict get $pin_domains $clock_pin],data_pins) [get_property $end endpoint]
  }
  incr unsorted($instance) [expr {[llength $pins] - [llength $ends]}]
}
# Check that every instance has both domains
foreach instance $port_instances {
  foreach domain {clk_core clk_port} {
    foreach kind {clock_pins data_pins} {
      if {![info exists domain_pins($instance,$domain,$kind)]} {
        error "flat_timing: $instance has no $kind in the $domain domain in $func_scene"
      }
    }
    set counts($domain) "[llength $domain_pins($instance,$domain,clock_pins)] clock and [llength $domain_pins($instance,$domain,data_pins)] data pins"
  }
  set both [lsearch -all -inline [dict keys $mixed] $instance/*]
  puts "flat_timing: $instance has $counts(clk_core) of clk_core, $counts(clk_port) of clk_port, [llength $both] registers with both"
  if {[info exists unsorted($instance)] && $unsorted($instance) > 0} {
    set total [llength [concat {*}[lmap cell_name $both {dict get $mixed $cell_name}]]]
    puts "flat_timing: note: $unsorted($instance) of the $total data pins of those registers have no path in $func_scene, so they count in no pair"
  }
}

# Write the worst path between the partition's clock domains
# One line a pair, as scripts/port_pair_timing.tcl writes the partition's own: pair, scene, check, launch and
# capture domain by the partition's clock names, slack in ps, startpoint and endpoint. Only paths between
# registers of the same instance count, and the worst of the instances is kept.
set channel [open $out_dir/flat_pairs.txt w]
foreach scene $flat_scenes {
  foreach {launch capture} {clk_core clk_port clk_port clk_core} {
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach instance $port_instances {
        set ends [find_timing_paths -from $domain_pins($instance,$launch,clock_pins) \
          -to $domain_pins($instance,$capture,data_pins) -path_delay $side -scene $scene \
          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
          }
        }
      }
      if {$worst eq ""} {
        puts "flat_timing: $scene $check $launch to $capture has no path inside an instance"
        continue
      }
      lassign $worst slack start end
      puts $channel [join [list pair $scene $check $launch $capture [format %.1f $slack] $start $end] " "]
      puts [format "flat_timing: %s %s %s to %s inside the instances %.1f ps" $scene $check $launch $capture $slack]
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
