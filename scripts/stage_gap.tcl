# Endpoint slacks of one layout stage

source [file join [file dirname [info script]] .. flow setup.tcl]

set stage [flow_env STAGE]
set out_dir [file normalize [flow_env STAGE_GAP_OUT]]
file mkdir $out_dir

# Keep the session's files out of the build
# align_port_references writes each mode's constraints into the stage's folder for a moment, and the build
# read here may be another run's, so the folder is taken from the output instead.
proc stage_dir {stage} {
  set dir $::out_dir/$stage
  file mkdir $dir
  return $dir
}

proc stage_gap_fail {message} {
  puts "FAIL stage-gap: $::level $::stage: $message"
  exit 1
}

proc require_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    stage_gap_fail "$file is missing"
  }
}

# Pick the database and parasitics of the stage
# The global stage routes the clock tree's database as the routing stage does before its repairs, and the
# sign-off stage times the ECO database on sign-off's own extraction of each corner.
switch -- $stage {
  cts - global { set database cts }
  route { set database route }
  eco - signoff { set database eco }
  default { stage_gap_fail "no stage $stage; the stages are cts, global, route, eco and signoff" }
}
set database_file $build_dir/$database/$database.odb
require_file $database_file
switch -- $stage {
  cts { set parasitics "placement estimate (estimate_parasitics -placement)" }
  global { set parasitics "global route estimate (global_route, estimate_parasitics -global_routing)" }
  route - eco {
    set spef_files [dict create]
    foreach corner $signoff_corners {
      dict set spef_files $corner $build_dir/$stage/$stage.spef
    }
  }
  signoff {
    set signoff_dir [file normalize [flow_env SIGNOFF_PARASITICS]]
    set spef_files [dict create]
    foreach corner $signoff_corners {
      dict set spef_files $corner $signoff_dir/$corner.spef
    }
  }
}
if {[info exists spef_files]} {
  dict for {corner file} $spef_files {
    require_file $file
  }
}

# Open the database as the flow's stages do
puts "stage_gap: $level $stage: reading $database_file"
set ::clock_tree_built 1
open_stage_corners $database $database $signoff_corners
define_timing_scenes $signoff_corners
reread_timing_scenes
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

# Lower the global routing capacity as the routing stage does
if {$stage eq "global" && [info exists route_notch_corner_adjustment]} {
  set outline_file $build_dir/floorplan/outline.txt
  require_file $outline_file
  set outline [open $outline_file]
  foreach line [split [read $outline] \n] {
    if {[lindex $line 0] eq "notch_um"} { lassign [lrange $line 1 2] corner_x corner_y }
  }
  close $outline
  if {![info exists corner_x]} {
    stage_gap_fail "$outline_file has no notch_um line"
  }
  lassign $route_notch_corner_box west south east north
  set box [list [expr {$corner_x + $west}] [expr {$corner_y + $south}] [expr {$corner_x + $east}] [expr {$corner_y + $north}]]
  foreach {layer adjustment} $route_notch_corner_adjustment {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
  append parasitics ", capacity lowered at the notch as in the routing stage"
}

# Time the stage's parasitics
switch -- $stage {
  cts {
    estimate_parasitics -placement
  }
  global {
    puts "stage_gap: $level $stage: routing globally"
    global_route
    estimate_parasitics -global_routing
  }
  default {
    foreach scene [get_scenes] {
      set corner [lindex [split [get_name $scene] _] end]
      puts "stage_gap: $level $stage: reading [dict get $spef_files $corner] for [get_name $scene]"
      read_spef -corner [get_name $scene] [dict get $spef_files $corner]
    }
  }
}
align_port_references

# Kind of a path's startpoint or endpoint
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set partition_master [expr {[info exists port_master] ? $port_master : ""}]

proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $::partition_master} { return partition }
  if {$master in $::sram_masters} { return sram }
  if {[regexp {^ICG} $master]} { return clock_gate }
  if {[dict exists $::registers [get_full_name $cell]]} { return register }
  return gate
}

proc clock_name {clock} {
  if {[llength $clock] == 0} { return none }
  return [get_name $clock]
}

# Write the worst path of every endpoint
# An endpoint can head paths of more than one group (a clock's and a path delay exception's), so the worst
# of them is kept. The dump must reach the scene's worst slack, else a path was lost on the way.
proc write_endpoints {check scene} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set file $::out_dir/${::stage}_$check.tsv
  file delete $file
  set worst_paths [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { continue }
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[dict exists $worst_paths $name] && [lindex [dict get $worst_paths $name] end] <= $slack} { continue }
    set startpoint [get_property $path startpoint]
    dict set worst_paths $name [list [pin_kind $endpoint] [clock_name [get_property $path endpoint_clock]] \
      [get_full_name $startpoint] [pin_kind $startpoint] [clock_name [get_property $path startpoint_clock]] $slack]
  }
  if {[dict size $worst_paths] == 0} {
    stage_gap_fail "no endpoint has a $check slack in $scene"
  }
  set worst [worst_slack -$side -scene $scene]
  set least [tcl::mathfunc::min {*}[lmap entry [dict values $worst_paths] {lindex $entry end}]]
  if {abs($least - $worst) > 0.01} {
    stage_gap_fail [format "the %s endpoints reach %.2f ps in %s, but its worst slack is %.2f ps" $check $least $scene $worst]
  }

  set channel [open $file.new w]
  puts $channel "# Generated by scripts/stage_gap.tcl"
  puts $channel "# level $::level"
  puts $channel "# stage $::stage"
  puts $channel "# check $check"
  puts $channel "# scene $scene"
  puts $channel "# database $::database_file"
  if {[info exists ::spef_files]} {
    set parasitics [dict get $::spef_files [lindex [split $scene _] end]]
  } else {
    set parasitics $::parasitics
  }
  puts $channel "# parasitics $parasitics"
  puts $channel "# constraints [file normalize [flow_env SDC]]"
  puts $channel "# endpoint\tend_kind\tend_clock\tstartpoint\tstart_kind\tstart_clock\tslack_ps"
  dict for {name entry} $worst_paths {
    lassign $entry end_kind end_clock start start_kind start_clock slack
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f" $name $end_kind $end_clock $start $start_kind $start_clock $slack]
  }
  close $channel
  file rename -force $file.new $file
  puts [format "stage_gap: %s %s: %d %s endpoints in %s, worst %.1f ps, in %s" $::level $::stage \
    [dict size $worst_paths] $check $scene $least $file]
}

write_endpoints setup func_SS
write_endpoints hold func_FF
