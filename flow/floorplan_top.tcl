# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_abstracts
read_port_views $corner
read_libraries $corner
read_verilog [flow_env NETLIST]
link_design $level
read_sdc [flow_env SDC]
set db [ord::get_db]
set block [ord::get_db_block]

# Size of an abstract in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "flow: no abstract of $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Snap to a grid, to the nearest point or downwards
proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-9)}]
}

# Solve for the outline
lassign [master_size $port_master] port_width port_height
set outline_height [expr {($port_width + $outline_west_gap + $outline_spine) / $leg_share}]
set site_width 0.054
set row_height 0.270
set rows [expr {2 * int(ceil(($outline_height - 2 * $core_margin) / (2 * $row_height)))}]
set sites [expr {int(ceil(($outline_aspect * $outline_height - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Place the notch on row and site edges
set notch_x [expr {$core_margin + [snap_down [expr {(1 - $notch_width_share) * $die_width - $core_margin}] $site_width]}]
set notch_y [expr {$core_margin + [snap_down [expr {(1 - $notch_height_share) * $die_height - $core_margin}] $row_height]}]
puts [format "flow: outline H %.3f um, die %.3f x %.3f um, notch from (%.3f %.3f)" \
  $outline_height $die_width $die_height $notch_x $notch_y]

# Make the die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Stack the partitions in the west leg
# Partitions are found by master and numbered by their instance names, port 0 at the south.
set port_x [snap $outline_west_gap $partition_grid]
set port_y {}
foreach cell [get_cells -filter "ref_name == $port_master"] {
  set name [get_full_name $cell]
  if {![regexp {([0-9]+)$} $name -> number]} {
    error "flow: partition $name has no port number"
  }
  set y [snap [expr {$outline_edge + $number * ($port_height + $outline_channel)}] $partition_grid]
  place_macro -macro_name $name -location [list $port_x $y] -orientation R0 -exact
  dict set port_y $number $y
  puts [format "flow: %s at (%.3f %.3f)" $name $port_x $y]
}
set spine_x [expr {$port_x + $port_width}]
puts [format "flow: spine %.3f um wide, channels %.3f um" [expr {$notch_x - $spine_x}] \
  [expr {[dict get $port_y 1] - [dict get $port_y 0] - $port_height}]]

# Keep each port clock mux in the spine beside its partition
dict for {number y} $port_y {
  set cells [get_cells -quiet "${port_clock_mux_prefix}${number}*"]
  if {[llength $cells] == 0} {
    error "flow: no cells of ${port_clock_mux_prefix}${number}"
  }
  set region [odb::dbRegion_create $block "spine_clock_mux$number"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $spine_x] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu [expr {$y + $port_height}]]
  foreach cell $cells {
    $region addInst [$block findInst [get_full_name $cell]]
  }
  puts "flow: [llength $cells] cells of ${port_clock_mux_prefix}${number} kept in the spine"
}

# Set the payload ranks in the south leg
# A rank is one column of its four SRAMs where the leg is tall enough, else two columns of two. Columns stand
# in back-to-back pairs: the west one turned R0 with its pins to the west, the east one mirrored with its pins
# to the east, so every pin edge faces a logic zone. Rank 0 is nearest the spine's landing registers and the
# last rank nearest the egress. The pairs share the leg's free width equally among the zones around them.
set srams [lsort [get_cells -filter "ref_name =~ $sram_pattern"]]
lassign [master_size [get_property [lindex $srams 0] ref_name]] sram_width sram_height
set ranks [dict create]
foreach sram $srams {
  set name [get_full_name $sram]
  if {![regexp $sram_rank_regexp $name -> rank]} {
    error "flow: SRAM $name names no rank"
  }
  dict lappend ranks $rank $name
}
set leg_height [expr {$notch_y - 2 * $core_margin - 2 * $sram_stack_gap}]
set per_rank [llength [dict get $ranks 0]]
set stack [expr {min($per_rank, int(floor(($leg_height + $sram_stack_gap) / ($sram_height + $sram_stack_gap))))}]
if {$stack < $per_rank} {
  set stack [expr {($per_rank + 1) / 2}]
}
if {$stack * ($sram_height + $sram_stack_gap) - $sram_stack_gap > $leg_height} {
  error "flow: the south leg is too low for a rank in two columns"
}
set columns {}
foreach rank [lsort -integer [dict keys $ranks]] {
  set names [lsort -dictionary [dict get $ranks $rank]]
  for {set first 0} {$first < [llength $names]} {incr first $stack} {
    lappend columns [list $rank [lrange $names $first [expr {$first + $stack - 1}]]]
  }
}
set pairs [expr {([llength $columns] + 1) / 2}]
set pair_pitch [expr {$grid_pitch * max(1, round(($sram_width + $sram_pair_gap) / $grid_pitch))}]
set leg_width [expr {$die_width - $core_margin - $notch_x}]
set zone [expr {($leg_width - $pairs * ($pair_pitch + $sram_width)) / ($pairs + 1)}]

# Step the pairs on the grid and centre them
# The step is rounded down to the grid, so the outer zones come out wider than the inner ones: the landing
# registers of all four ports stand west of the first pair, where the buses from the spine turn east.
set pair_step [expr {$grid_pitch * floor(($zone + $pair_pitch + $sram_width) / $grid_pitch)}]
set pair_span [expr {($pairs - 1) * $pair_step + $pair_pitch + $sram_width}]
set first_pair_x [expr {$notch_x + ($leg_width - $pair_span) / 2}]
set column_height [expr {$stack * ($sram_height + $sram_stack_gap) - $sram_stack_gap}]
set column_y [snap [expr {$core_margin + ($notch_y - $core_margin - $column_height) / 2}] 2.16]
puts [format "flow: %d ranks in %d columns of %d SRAMs, pairs %.1f um apart, outer zones %.1f um wide" \
  [dict size $ranks] [llength $columns] $stack $pair_step [expr {$first_pair_x - $notch_x}]]
for {set index 0} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns $index] rank names
  set pair [expr {$index / 2}]
  set pair_x [expr {$first_pair_x + $pair * $pair_step}]
  set x [expr {$core_margin + $sram_grid_phase + [snap [expr {$pair_x - $core_margin - $sram_grid_phase}] $grid_pitch]}]
  set orientation R0
  if {$index % 2} {
    set x [expr {$x + $pair_pitch}]
    set orientation MY
  }
  set y $column_y
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "flow: rank %d %s at (%.3f %.3f) %s" $rank $name $x $y $orientation]
    set y [expr {$y + $sram_height + $sram_stack_gap}]
  }
}

# Close the notch to rows
# Rows that reach into the notch, or into the margin of its wiring obstruction, are cut back to the west of
# it, so that no tap or cell lands there and no rail runs under the obstruction. So is the row below them: the
# grid's straps stop short of the obstruction, so the rail on that row's top edge got no via east of the
# notch's corner and was fed from its west end alone, over 150 um; with active registers on that row the drop
# there reached 30 mV (4.3% of VDD, against the top's 2.0%) in one build of run r07.
set row_limit_x [ord::microns_to_dbu [expr {$notch_x - $notch_wire_margin}]]
set row_limit_y [ord::microns_to_dbu [expr {$notch_y - $notch_wire_margin}]]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  if {$y + 2 * [$site getHeight] <= $row_limit_y} { continue }
  set count [expr {($row_limit_x - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
}

# Close the channels and the edge strips of the west leg to rows
# Rows west of the spine stay only beside a partition, where the link pins' port buffers stand. In the
# channels and along the south and north edges the placer had spread about 4,500 buffers and scheduler
# cells, whose wires then crowded into the channels' mouths at the spine (the router's shorts there).
set spine_row_start [expr {$core_margin + $site_width * ceil(($spine_x - $core_margin) / $site_width - 1e-9)}]
set spine_row_x [ord::microns_to_dbu $spine_row_start]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set bottom [ord::dbu_to_microns $y]
  set top [ord::dbu_to_microns [expr {$y + [$site getHeight]}]]
  set beside 0
  dict for {number port_bottom} $port_y {
    if {$bottom >= $port_bottom && $top <= $port_bottom + $port_height} { set beside 1 }
  }
  if {$beside || $x >= $spine_row_x} { continue }
  set count [expr {[$row getSiteCount] - ($spine_row_x - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $spine_row_x $y $orient HORIZONTAL $count [$site getWidth]
  }
}

# Block placement in the channels and the edge strips too
# Without rows there, global placement still spread cells into them, and legalizing then moved those cells
# into the port buffer column at the west edge (a path of 111 ps of wire through it).
set strip_bottom $core_margin
foreach number [lsort -integer [dict keys $port_y]] {
  set port_bottom [dict get $port_y $number]
  create_blockage -region [list $core_margin $strip_bottom $spine_row_start $port_bottom]
  set strip_bottom [expr {$port_bottom + $port_height}]
}
create_blockage -region [list $core_margin $strip_bottom $spine_row_start [expr {$die_height - $core_margin}]]

# Close the notch to placement and to wires on every layer
# The wiring obstruction reaches a little beyond the notch, because grid straps end past their last via.
set notch_box [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch_box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  odb::dbObstruction_create $block $layer [ord::microns_to_dbu [expr {$notch_x - $notch_wire_margin}]] \
    [ord::microns_to_dbu [expr {$notch_y - $notch_wire_margin}]] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# Insert taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y -row_min_width 2.0

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
set grid_m5_offset 0.300
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch -offset $grid_m5_offset

# Feed the rails' ends
# Every row end gets a strap of each net within a quarter of the strap pitch, the stretch whose resistance
# equals that of a rail's midpoint between two straps. On the grid's phase alone, rows ended up to 4.5 um past
# their last straps in the spine, 3.5 um at the notch, 2.6 um in the west column, 2.1 um at the core's east
# edge and 1.5 um east of each mirrored SRAM column (run r09). At the unmirrored columns' west pin edges, 4.3 um
# past the last straps, two leaf clock buffers had read 2.07% VDD drop against 2.0% (1.12 GHz, record build
# at c4ee833).
feed_rail_ends core_grid M5 0.12 0.072 $grid_pitch $grid_m5_offset [expr {$grid_pitch / 4}] $rail_feed_inset
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $grid_m7_width -spacing 0.544 -pitch $grid_m7_pitch -offset 2.0
set grid_m8_spacing [expr {$grid_m8_m9_pitch / 2 - $grid_m8_width}]
set grid_m9_spacing [expr {$grid_m8_m9_pitch / 2 - $grid_m9_width}]
add_pdn_stripe -grid core_grid -layer M8 -width $grid_m8_width -spacing $grid_m8_spacing -pitch $grid_m8_m9_pitch \
  -offset $grid_m8_m9_offset
add_pdn_stripe -grid core_grid -layer M9 -width $grid_m9_width -spacing $grid_m9_spacing -pitch $grid_m8_m9_pitch \
  -offset $grid_m8_m9_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch $grid_cut_pitch_m7_m8
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $grid_cut_pitch_m8_m9
define_pdn_grid -name port_grid -macro -cells $port_master -voltage_domains CORE
add_pdn_connect -grid port_grid -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
define_pdn_grid -name sram_grid -macro -cells [lindex $sram_masters 0] -halo [list $sram_halo_x $sram_grid_halo_y] \
  -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer M5 -width $grid_sram_m5_width -spacing [expr {$grid_sram_m5_pitch / 2 - $grid_sram_m5_width}] \
  -pitch $grid_sram_m5_pitch -offset $grid_sram_m5_offset
add_pdn_stripe -grid sram_grid -layer M7 -width $grid_m7_width -spacing [expr {$grid_sram_m7_pitch / 2 - $grid_m7_width}] \
  -pitch $grid_sram_m7_pitch -offset $grid_sram_m7_offset
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch $grid_cut_pitch_m6_m7
add_pdn_connect -grid sram_grid -layers {M7 M8} -cut_pitch $grid_cut_pitch_m7_m8
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [stage_dir floorplan]/grid_$net.rpt
}

# Place the pins by side
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}
set assigned {}
set link_names {}
dict for {number y} $port_y {
  set names [ports_matching [list rx${number}_* clk_port$number rst_port${number}_n]]
  set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $y [expr {$y + $port_height}]]
  lappend assigned {*}$names
  lappend link_names {*}$names
}
set names [ports_matching $east_pin_patterns]
set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $pin_corner_keepout [expr {$notch_y - $pin_corner_keepout}]]
lappend assigned {*}$names
set names [ports_matching $junction_pin_patterns]
set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" \
  [expr {$notch_x - $junction_half_width}] [expr {$notch_x + $junction_half_width}]]
lappend assigned {*}$names
set names [ports_matching $south_pin_patterns]
set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" \
  [expr {$notch_x + $junction_half_width}] [expr {$die_width - $pin_corner_keepout}]]
lappend assigned {*}$names
set unassigned {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $assigned} { lappend unassigned [get_full_name $port] }
}
if {[llength $unassigned] > 0} {
  error "flow: ports without a side: $unassigned"
}
set_routing_layers -signal $signal_layers

# Draw the frozen pins, or place them anew
# Both speed grades keep release 1.1's pins. Placed anew in every build, 2,193 of the 2,222 pins moved once
# the header store moved, and the two grades' pins differed (run r08).
if {$frozen_pins ne ""} {
  place_frozen_pins $frozen_pins
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance 1 -min_distance_in_tracks
}

# Buffer every port
buffer_ports

# Keep the port buffers from repairs
# Setup repair at placement takes buffer chains out, and in one run it took the buffers of ten egress inputs
# with them, which sign-off fails. The clock pins' buffers are left to the tree builder, and the scan pins'
# to the scan stage, which rewires them. Pins under case analysis (test_mode) get no buffer, and the cells
# behind them are left alone. buffer_ports picks HB1xp67 here, ahead of the stages' dont-use list: matched as
# BUF only, four buffers were kept and placement took twelve of the egress inputs' buffers away.
set kept 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[string match clk_* [get_full_name $port]] || [string match scan_* [get_full_name $port]]} { continue }
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "flow: $kept port buffers kept from repairs"

# Fence the link pins' buffers into the west column
# Only they may use the rows beside the partitions' west edges. Unfenced, a clump of the egress header
# multiplexers drifted into the column in global placement, 150 um from the spine.
set column [odb::dbRegion_create $block port_buffer_column]
$column setRegionType EXCLUSIVE
dict for {number y} $port_y {
  odb::dbBox_create $column [ord::microns_to_dbu $core_margin] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu $port_x] [ord::microns_to_dbu [expr {$y + $port_height}]]
}
set fenced 0
foreach name $link_names {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    $column addInst $inst
    incr fenced
  }
}
puts "flow: $fenced port buffers of the link pins fenced into the west column"

# Report the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height - ($die_width - $core_margin - $notch_x) * ($die_height - $core_margin - $notch_y)}]
report_design_area
set outline [open [stage_dir floorplan]/outline.txt w]
puts $outline [format "outline_height_um %.3f" $outline_height]
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
puts $outline [format "notch_um %.3f %.3f %.3f %.3f" $notch_x $notch_y $die_width $die_height]
puts $outline [format "spine_um %.3f %.3f" $spine_x $notch_x]
puts $outline [format "cell_area_um2 %.2f" $cell_area]
puts $outline [format "macro_area_um2 %.2f" $macro_area]
puts $outline [format "core_area_um2 %.2f" $core_area]
puts $outline [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
close $outline

write_stage floorplan floorplan
