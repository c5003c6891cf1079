# Layout session setup

# Read the environment
# The Makefile sets LEVEL, BUILD_DIR, NETLIST, SDC, VIEW_SDC, CORNER, THREADS and PORT_VIEWS.
proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: environment variable $name is not set"
  }
  return $default
}

set flow_dir [file dirname [file normalize [info script]]]
set level [flow_env LEVEL]
if {$level ni {vcarb_port vcarb}} {
  error "flow: LEVEL must be vcarb_port or vcarb, not $level"
}
set build_dir [file normalize [flow_env BUILD_DIR build/$level]]
set corner [flow_env CORNER SS]
set platform_dir [flow_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set_thread_count [flow_env THREADS 4]

# Stage folders
proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

# Read the libraries of one corner
# The SRAM views exist at the typical corner only, so every corner reads them and timing derates them.
proc read_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/$file
    }
  }
  foreach sram $::sram_masters {
    read_liberty $lib_dir/$sram.lib
  }
}

# Read the technology and cell abstracts
proc read_abstracts {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $::sram_masters {
    read_lef $lef_dir/$sram.lef
  }
}

# Read the partition's views at the top
proc read_port_views {corner} {
  set views [file normalize [flow_env PORT_VIEWS build/vcarb_port/views]]
  read_lef $views/vcarb_port.lef
  read_liberty $views/vcarb_port_$corner.lib
}

# Open a stage's database
proc open_stage {stage name} {
  read_abstracts
  if {$::level eq "vcarb"} {
    read_port_views $::corner
  }
  read_libraries $::corner
  read_db $::build_dir/$stage/$name.odb
}

# Apply the timing setup of sign-off
# The level's SDC carries the derates (5%, SRAMs 10%) and the uncertainties. The clocks are ideal before
# the tree, so the uncertainty stands for skew and jitter.
proc apply_timing_setup {} {
  read_sdc [flow_env SDC]
  source $::platform_dir/setRC.tcl
  if {[info exists ::grid_m8_m9_rc]} {
    foreach {layer resistance} $::grid_m8_m9_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

# Write the stage's checkpoint
proc write_stage {stage name} {
  set dir [stage_dir $stage]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  puts "flow: wrote $dir/$name.odb and $name.def"
}

source $flow_dir/settings_[expr {$level eq "vcarb" ? "top" : "port"}].tcl
