# Constraints of one mode as the integrator reads them

source [file join [file dirname [info script]] setup.tcl]
set out_dir [file normalize [flow_env HANDOFF_OUT]]
set mode [flow_env HANDOFF_MODE]

# Read the final routed database in one scene of this corner
# The scene and its parasitics come before the constraints, because the port budgets count from the mean
# register arrival, which the constraints look up while they are read. One corner and one mode a session
# make the same choice of reference register as sign-off.
open_stage eco eco
set ::clock_tree_built 1
set_mode ${mode}_$corner
define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
source $platform_dir/setRC.tcl
read_spef $build_dir/eco/eco.spef
read_constraints ${mode}_$corner [flow_env MODE_SDC] $corner

# Write them resolved
# Every loop, variable and helper is gone from the written file: port budgets name their reference register
# and every object is listed by name.
set written $out_dir/${level}_${mode}_$corner.sdc
write_sdc -mode ${mode}_$corner -digits 4 $written

# Name the units after the design line, and the clocks of each uncertainty
# The written file leaves the units to the reader's first library; they are ps and fF, as in the source. It
# names the clock of an uncertainty bare, which a reader takes for the port where both are called clk_portN.
set channel [open $written]
set lines {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(set_clock_uncertainty .*) ([A-Za-z_][A-Za-z0-9_]*)$} $line -> head name]} {
    set line "$head \[get_clocks {$name}\]"
  }
  lappend lines $line
}
close $channel
set at [lsearch -glob $lines {current_design *}]
if {$at < 0} {
  error "handoff: no current_design line in $written"
}
set channel [open $written w]
puts -nonewline $channel [join [linsert $lines [expr {$at + 1}] {set_units -time ps -capacitance fF}] \n]
close $channel
puts "handoff: wrote $out_dir/${level}_${mode}_$corner.sdc"
