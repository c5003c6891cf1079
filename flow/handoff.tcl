# Hand-off views of a routed level

source [file join [file dirname [info script]] setup.tcl]
set out_dir [file normalize [flow_env HANDOFF_OUT]]
set work_dir [file join $out_dir work]
file mkdir $work_dir

# Read the final routed database with its parasitics
# The views' constraints carry no source latency and no driving cell, so the reader adds its own once.
open_stage eco eco
read_sdc [flow_env VIEW_SDC]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/eco/eco.spef

# Write the timing model of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
puts "handoff: wrote $out_dir/${level}_$corner.lib"

# Write the forwarded link clocks of the top apart
# With the port clocks defined at their muxes, the writer gives the clk_portN pins no arc, because they
# carry a clock and not data. Without those clocks the same pins are reached from clk_core through the
# divider, so a second model carries the arcs, which the make rule moves into the first.
if {$level eq "vcarb"} {
  delete_generated_clock [get_clocks {clk_port0 clk_port1 clk_port2 clk_port3}]
  write_timing_model -library_name ${level}_$corner -cell_name $level $work_dir/${level}_forwarded_$corner.lib
  puts "handoff: wrote $work_dir/${level}_forwarded_$corner.lib"
}

# Write the corner-free views once
if {$corner eq [flow_env HANDOFF_FIRST_CORNER SS]} {

  # Write the abstract
  # Occupied layers are blocked whole, as the flow's own partition abstract is; the outline and pins are
  # checked, and the top's notch drawn, by the make rule afterwards.
  write_abstract_lef -bloat_occupied_layers $work_dir/${level}_abstract.lef
  puts "handoff: wrote $work_dir/${level}_abstract.lef"

  # Write the outline and the top's notch
  # The notch is the top's placement blockage that reaches the die's north-east corner.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [open $work_dir/${level}_outline.txt w]
  puts $outline [format "die_um %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  if {$level eq "vcarb"} {
    set notches {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        lappend notches [format "notch_um %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
    if {[llength $notches] != 1} {
      error "handoff: [llength $notches] placement blockages reach the die's north-east corner, not one notch"
    }
    puts $outline [lindex $notches 0]
  }
  close $outline

  # Write the netlists with and without supplies
  # Fillers hold no logic and are left out of both; the DEF and GDS keep them.
  write_verilog -remove_cells $filler_cells $out_dir/$level.v
  write_verilog -include_pwr_gnd -remove_cells $filler_cells $out_dir/${level}_pg.v
  puts "handoff: wrote $out_dir/$level.v and ${level}_pg.v without the fillers $filler_cells"
}
