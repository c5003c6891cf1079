# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_abstracts
read_libraries $corner
read_verilog [flow_env NETLIST]
link_design $level
read_sdc [flow_env SDC]

# Measure the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_need [expr {($cell_area + $macro_area) / $target_utilization}]
puts [format "flow: cells %.1f um2, SRAMs %.1f um2, core needed at %.0f%% %.1f um2" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $core_need]

# Solve for the outline height
# Core width (leg_share H - a) times core height (H / 4 - b) equals the core needed.
set a [expr {$outline_west_gap + $outline_spine + 2 * $core_margin_x}]
set b [expr {(($partitions_per_leg - 1) * $outline_channel + 2 * $outline_edge) / double($partitions_per_leg) + 2 * $core_margin_y}]
set qa [expr {$leg_share / $partitions_per_leg}]
set qb [expr {-($leg_share * $b + $a / double($partitions_per_leg))}]
set qc [expr {$a * $b - $core_need}]
set outline_height [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]

# Snap the core to rows and sites
set site_width 0.054
set row_height 0.270
set core_width [expr {$leg_share * $outline_height - $a}]
set core_height [expr {$outline_height / $partitions_per_leg - $b}]
set sites [expr {int(floor($core_width / $site_width))}]
set rows [expr {2 * int(floor($core_height / (2 * $row_height)))}]
if {[llength $frozen_core] == 2} {
  puts [format "flow: the solved core of %d rows of %d sites gives way to the frozen one" $rows $sites]
  lassign $frozen_core sites rows
  set outline_height [expr {($sites * $site_width + $a) / $leg_share}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "flow: outline height H %.2f um, partition die %.3f x %.3f um, core %d rows of %d sites" \
  $outline_height $die_width $die_height $rows $sites]

# Make the die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the header store
# SRAMs are found by master, ordered by name, and set side by side across the core, their row centred at
# sram_row_center of the die's width. Each stands
# at the same phase of the M5 straps, so that no strap ends on the end of a supply pin.
set srams [lsort [get_cells -filter "ref_name =~ $sram_pattern"]]
set sram_count [llength $srams]
set sram_master [get_property [lindex $srams 0] ref_name]
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set sram_pitch [expr {$grid_pitch * round(($sram_width + $sram_spacing) / $grid_pitch)}]
set row_span [expr {($sram_count - 1) * $sram_pitch + $sram_width}]
set x [expr {$core_margin_x + $sram_grid_phase + $grid_pitch * round(($sram_row_center * $die_width - $row_span / 2 - $core_margin_x - $sram_grid_phase) / $grid_pitch)}]
set y [expr {2.16 * round(($die_height - $sram_height) / 2 / 2.16)}]
foreach sram $srams {
  place_macro -macro_name [get_full_name $sram] -location [list $x $y] -orientation $sram_orientation -exact
  puts [format "flow: %s at (%.3f %.3f) %s" [get_full_name $sram] $x $y $sram_orientation]
  set x [expr {$x + $sram_pitch}]
}

# Insert taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y -row_min_width 2.0

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
set grid_m5_offset 0.300
add_pdn_stripe -grid core_grid -layer M5 -width $grid_m5_width -spacing 0.072 -pitch $grid_pitch -offset $grid_m5_offset

# Feed the rails' ends
# Every row end gets a strap of each net within a quarter of the strap pitch, the stretch whose resistance
# equals that of a rail's midpoint between two straps. On the grid's phase alone, the rows west of each SRAM
# ended 4.2 (VDD) and 4.5 um (VSS) past their last straps, and the rows at the core's east edge 1.5 um past
# the last VSS strap (run r09).
feed_rail_ends core_grid M5 $grid_m5_width 0.072 $grid_pitch $grid_m5_offset [expr {$grid_pitch / 4}] $rail_feed_inset
add_pdn_stripe -grid core_grid -layer M6 -width $grid_m6_width -spacing 0.096 -pitch $grid_pitch -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo 0 -voltage_domains CORE -grid_over_pg_pins

# Add straps over the SRAMs
# An SRAM's M4 rails met only one core strap a net, which carried all of its current. Finer M5 straps over
# its supply pins take the current up to M6 at several points. The core straps stop where these begin, so
# the grid has no halo: with one, the core straps also stopped short of the rails beside the SRAM. The
# offset, counted from the SRAM's origin, puts one strap of each net on the line of the core strap that it
# replaces.
set sram_box [[$block findInst [get_full_name [lindex $srams 0]]] getBBox]
set strap_phase [expr {$core_margin_x + $grid_m5_offset - [ord::dbu_to_microns [$sram_box xMin]]}]
set sram_m5_offset [expr {fmod(fmod($strap_phase, $sram_m5_pitch) + $sram_m5_pitch, $sram_m5_pitch)}]
add_pdn_stripe -grid sram_grid -layer M5 -width $sram_m5_width -spacing 0.072 -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
pdngen
shorten_macro_via_pads $srams M4 $sram_via_pad_height
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [stage_dir floorplan]/grid_$net.rpt
}

# Place the pins by side
set west_ports {}
foreach pattern $west_pin_patterns {
  foreach port [get_ports -quiet $pattern] {
    lappend west_ports [get_full_name $port]
  }
}
set east_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $west_ports} { lappend east_ports $name }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni $west_ports} { lappend east_ports $name }
}
puts "flow: [llength $west_ports] pins on the west edge, [llength $east_ports] on the east edge"
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_routing_layers -signal $signal_layers

# Draw the frozen pins, or place them anew
# Both speed grades keep release 1.1's pins. Placed anew in every build, 1,040 of the 1,044 pins moved once
# the header store moved, and the two grades' pins differed (run r08).
if {$frozen_pins ne ""} {
  place_frozen_pins $frozen_pins
} else {
  place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance $pin_corner_keepout -min_distance 1 -min_distance_in_tracks \
    -group_pins $clock_pin_group
}

# Report the floorplan
report_design_area
set outline [open [stage_dir floorplan]/outline.txt w]
puts $outline [format "outline_height_um %.3f" $outline_height]
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
puts $outline [format "core_um %.3f %.3f %.3f %.3f" $core_margin_x $core_margin_y \
  [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts $outline [format "cell_area_um2 %.2f" $cell_area]
puts $outline [format "macro_area_um2 %.2f" $macro_area]
puts $outline [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

write_stage floorplan floorplan
