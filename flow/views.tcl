# Partition views for the top

source [file join [file dirname [info script]] setup.tcl]

# Read the routed partition with its extracted parasitics, after the ECO stage
# The views' constraints carry no source latency and no driving cell, so the top adds its own. Each corner is
# written in a session of its own, because a session with several corners mixes their clock-to-output delays
# into every view.
open_stage eco eco
read_sdc [flow_env VIEW_SDC]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/eco/eco.spef
set view_dir [stage_dir views]

# Write the timing model of this corner
write_timing_model -library_name vcarb_port_$corner -cell_name vcarb_port $view_dir/vcarb_port_$corner.lib
puts "flow: wrote $view_dir/vcarb_port_$corner.lib"

# Write the abstract once, from the slow session
# Occupied layers are blocked whole, so the top routes over the partition on M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/vcarb_port.lef
  puts "flow: wrote $view_dir/vcarb_port.lef"
}
