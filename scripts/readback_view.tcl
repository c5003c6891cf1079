# Boundary timing of the top's timing view

# Read the environment
proc readback_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "readback: environment variable $name is not set"
  }
  return $::env($name)
}

set corner [readback_env CORNER]
set view_lib [readback_env VIEW_LIB]
set top_netlist [readback_env TOP_NETLIST]
set flat_file [readback_env READBACK_FLAT]
set out_file [readback_env READBACK_VIEW]
set groups [readback_env READBACK_GROUPS]
set work_dir [file dirname $out_file]
foreach file [list $view_lib $top_netlist $flat_file] {
  if {![file readable $file]} {
    error "readback: $file is missing"
  }
}

# Read the flat figures of this corner
set reference {}
set channel [open $flat_file]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "reference" && [lindex $line 1] eq $corner} {
    dict set reference [lindex $line 2] [lrange $line 3 4]
  }
}
close $channel
foreach clock {clk_core clk_ctl} {
  if {![dict exists $reference $clock]} {
    error "readback: $flat_file gives no reference arrival of $clock at $corner"
  }
}

# Wrap the block in a design of its own
# The wrapper's ports are the block's, copied from the header of its netlist.
set channel [open $top_netlist]
set text [read $channel]
close $channel
if {![regexp -indices {module vcarb \(([^;]*)\);} $text header list_span]} {
  error "readback: no module vcarb in $top_netlist"
}
set ports [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [string range $text {*}$list_span]]
set declarations {}
foreach line [split [string range $text [expr {[lindex $header 1] + 1}] end] \n] {
  if {[regexp {^\s*(input|output)\s} $line]} {
    lappend declarations $line
  } elseif {[string trim $line] ne ""} {
    break
  }
}
if {[llength $declarations] != [llength $ports]} {
  error "readback: [llength $ports] ports of vcarb but [llength $declarations] declarations in $top_netlist"
}
set wrapper [file join $work_dir vcarb_readback_$corner.v]
set channel [open $wrapper w]
puts $channel "module vcarb_readback ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  vcarb u_vcarb ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $channel "endmodule"
close $channel

# Read the view and the cells of the ports' drivers
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $view_lib
read_verilog $wrapper
link_design vcarb_readback

# Clocks at the block's pins
# clk_core has no tree outside the block; its latency inside is part of the view's arcs. Each forwarded clock
# is derived at its pin through the view's arc from clk_core, as the integrator defines it.
set_units -time ps -capacitance fF
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : 1120}]
if {![dict exists {1120 892.8 1250 800.0} $grade]} {
  error "readback: no speed grade $grade"
}
set core_period [dict get {1120 892.8 1250 800.0} $grade]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
foreach n {0 1 2 3} {
  create_generated_clock -name clk_port${n}_out -source [get_ports clk_core] -divide_by 4 [get_ports clk_port$n]
}
set_propagated_clock [all_clocks]

# Outside clocks at the block's mean register arrival
# The flat constraints count the core and control budgets from a register near the mean arrival, so the
# outside registers here are clocked at that register's early and late arrival.
create_clock -name clk_core_ext -period $core_period
create_clock -name clk_ctl_ext -period [expr {2 * $core_period}]
foreach {clock outside} {clk_core clk_core_ext clk_ctl clk_ctl_ext} {
  lassign [dict get $reference $clock] early late
  set_clock_latency -source -early $early [get_clocks $outside]
  set_clock_latency -source -late $late [get_clocks $outside]
}
set_clock_uncertainty -setup 27 [get_clocks clk_core_ext]
set_clock_uncertainty -hold 10 [get_clocks clk_core_ext]

# Divided domains behind the clk_core pin
# The view relates every arc of clk_ctl and clk_portN to clk_core. Their registers capture on the clk_core
# edges at which the divided clock rises, the second and the fourth after a launch by the outside clock,
# and launch only on those edges, so each pair of clocks gets a multicycle path and the divided clock's
# uncertainty.
foreach {outside multiple uncertainty} {clk_ctl_ext 2 54 clk_port0_out 4 107 clk_port1_out 4 107 clk_port2_out 4 107 clk_port3_out 4 107} {
  set_multicycle_path $multiple -setup -end -from [get_clocks $outside] -to [get_clocks clk_core]
  set_multicycle_path [expr {$multiple - 1}] -hold -end -from [get_clocks $outside] -to [get_clocks clk_core]
  set_multicycle_path $multiple -setup -start -from [get_clocks clk_core] -to [get_clocks $outside]
  set_multicycle_path [expr {$multiple - 1}] -hold -start -from [get_clocks clk_core] -to [get_clocks $outside]
  foreach {from to} [list $outside clk_core clk_core $outside] {
    set_clock_uncertainty -setup $uncertainty -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 10 -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Derate, drive and load as the top's functional constraints do
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets
foreach {patterns clock budget} {eg_* clk_core_ext 320 {div_sync irq} clk_core_ext 450 axi_* clk_ctl_ext 980} {
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  set_input_delay -clock $clock -max $budget $inputs
  set_input_delay -clock $clock -min 0 $inputs
  set_output_delay -clock $clock -max $budget $outputs
  set_output_delay -clock $clock -min 0 $outputs
}
foreach n {0 1 2 3} {
  set inputs [get_ports rx${n}_* -filter "direction == input"]
  set outputs [get_ports rx${n}_* -filter "direction == output"]
  set_input_delay -clock clk_port${n}_out -max 1600 $inputs
  set_input_delay -clock clk_port${n}_out -min 0 $inputs
  set_output_delay -clock clk_port${n}_out -max 1600 $outputs
  set_output_delay -clock clk_port${n}_out -min 0 $outputs
}
write_sdc -digits 3 [file join $work_dir vcarb_readback_$corner.sdc]

# Time each group of boundary ports
set channel [open $out_file w]
foreach n {0 1 2 3} {
  with_output_to_variable text {report_arrival -digits 3 [get_ports clk_port$n]}
  if {![regexp {\(clk_port[0-9]_out \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "readback: no rising arrival of clk_port${n}_out at its pin"
  }
  puts $channel [format "forwarded %s clk_port%d %.3f %.3f" $corner $n $early $late]
}
foreach {name direction patterns} $groups {
  set ports [get_ports $patterns -filter "direction == ${direction}put"]
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    set ends [find_timing_paths $through $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "readback: no constrained $check path through $name in the view at $corner"
    }
    set end [lindex $ends 0]
    puts $channel [join [list slack $corner $name $check [format %.1f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] " "]
    puts "readback: view $corner $name $check [format %.1f [get_property $end slack]] ps"
    report_checks $through $ports -path_delay $side -group_path_count 1 -digits 1 > [file join $work_dir view_${corner}_${name}_$check.rpt]
  }
}
close $channel
puts "readback: wrote $out_file"
