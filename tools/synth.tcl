# Synthesis of one level

# Read the words of the command line
# Each word is name=value: top, files (a file list), libs (Liberty files, in reading order), sdc and out are
# needed; the rest have defaults.
set option [dict create \
  vts {LVT RVT} \
  threads 8 \
  blackbox {} \
  extra_libs {} \
  dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} \
  effort medium \
  sdc_dir /opt/signoff]
foreach word $argv {
  set at [string first = $word]
  if {$at < 1} {
    error "synth: word '$word' is not name=value"
  }
  dict set option [string range $word 0 [expr {$at - 1}]] [string range $word [expr {$at + 1}] end]
}
foreach name {top files libs sdc out} {
  if {![dict exists $option $name]} {
    error "synth: $name=... is missing"
  }
}
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out
puts "synth: $top into $out, Vt [dict get $option vts], [llength [dict get $option libs]] libraries"

set_thread_count [dict get $option threads]

# Read the technology and cell abstracts
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags [dict create RVT R LVT L SLVT SL]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $option vts] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
set srams {fakeregfile_64x64 fakeregfile_128x64}
foreach sram $srams {
  read_lef $platform_dir/lef/$sram.lef
}

# Read the cell libraries
# The first library sets the units (ps, fF), so the SRAMs' typical views, in ns and pF, come after the cells.
foreach lib [concat [dict get $option libs] [dict get $option extra_libs]] {
  read_liberty $lib
}

# Bar cells without a scan twin
# Plain flops map to DFFHQN, which the flow swaps for SDFH. DFFHQx4, the negative-edge and asynchronous flops
# and latches have no such twin.
set_dont_use [dict get $option dont_use]

# Read the sources
set sources {}
set list_file [open [dict get $option files]]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list_file
set read_words [list -top $top]
foreach module [dict get $option blackbox] {
  lappend read_words -blackbox $module
}
read_rtl {*}$read_words {*}$sources
puts "synth: [llength $sources] source files, black boxes: [dict get $option blackbox]"

# Keep every register of the source
# Registers pair by name with the RTL and keep their polarity, so that the sign-off's register checks and the
# equivalence check see the source's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Set the layout estimate
# The port budgets count from the mean clock arrival at the registers once the tree is built, so the tree's
# depth cancels there; left in, synthesis charges it to every output and misses the divider pin by its depth.
# Paths between registers get 5% of late derate beyond the constraints' own, as margin for placement.
set_layout_estimate -figures {latency 0 derate 0.05}

# Read the constraints
read_sdc -read_dir [dict get $option sdc_dir] [dict get $option sdc]

# Keep the instantiated clock cells
# Clock gates, clock muxes and their select inverters stand as the wrappers place them, because the
# constraints name their pins and an always-enabled gate would otherwise go.
set clock_cells {}
foreach cell [get_cells -hierarchical * -filter {defined(liberty_cell)}] {
  if {[regexp {^(ICG|AO22x2_ASAP7|INVx1_ASAP7)} [get_property $cell ref_name]]} {
    lappend clock_cells $cell
  }
}
if {[llength $clock_cells] > 0} {
  set_dont_touch $clock_cells
}
puts "synth: [llength $clock_cells] instantiated clock cells kept"

# Build the netlist
synthesize -effort [dict get $option effort] -stages $out/stages
write_netlist $out/$top.v

# Report area and timing at the corner
report_results > $out/${top}_results.txt
report_estimate -path_count 4 > $out/${top}_estimate.txt
report_cell_usage > $out/${top}_cells.txt
report_checks -path_count 20 -format end > $out/${top}_endpoints.txt
report_checks -path_count 5 > $out/${top}_paths.txt
report_checks -to [all_outputs] -path_count 3 >> $out/${top}_paths.txt
report_checks -from [all_inputs] -path_count 3 >> $out/${top}_paths.txt

# Count cells by kind and threshold voltage
set count [dict create total 0 flops 0 clock_gates 0 macros 0 blocks 0 R 0 L 0 SL 0 other 0]
set area [dict create cells 0.0 macros 0.0 blocks 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  dict incr count total
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr count flops
  }
  if {[string match ICG* $master]} {
    dict incr count clock_gates
  }
  if {$master in [dict get $option blackbox]} {
    dict incr count blocks
    dict set area blocks [expr {[dict get $area blocks] + $cell_area}]
  } elseif {[get_property $cell is_macro] || [string match fakeregfile* $master]} {
    dict incr count macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
  } else {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
      dict incr count $tag
    } else {
      dict incr count other
    }
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
  }
}
set logic_cells [expr {[dict get $count total] - [dict get $count macros] - [dict get $count blocks]}]
set slvt_share [expr {$logic_cells > 0 ? 100.0 * [dict get $count SL] / $logic_cells : 0.0}]
set counts [open $out/${top}_counts.txt w]
puts $counts [format "cells %d" [dict get $count total]]
puts $counts [format "standard_cells %d" $logic_cells]
puts $counts [format "flops %d" [dict get $count flops]]
puts $counts [format "clock_gates %d" [dict get $count clock_gates]]
puts $counts [format "macros %d" [dict get $count macros]]
puts $counts [format "black_boxes %d" [dict get $count blocks]]
puts $counts [format "rvt %d" [dict get $count R]]
puts $counts [format "lvt %d" [dict get $count L]]
puts $counts [format "slvt %d" [dict get $count SL]]
puts $counts [format "other %d" [dict get $count other]]
puts $counts [format "slvt_share_pct %.2f" $slvt_share]
puts $counts [format "cell_area_um2 %.2f" [dict get $area cells]]
puts $counts [format "macro_area_um2 %.2f" [dict get $area macros]]
puts $counts [format "black_box_area_um2 %.2f" [dict get $area blocks]]
puts $counts [format "wns_ps %s" [worst_slack -max]]
puts $counts [format "tns_ps %s" [total_negative_slack -max]]
close $counts
puts [format "synth: %d cells (%d standard cells, %d flops), SLVT %.1f%%, cell area %.1f um2, macros %.1f um2" \
  [dict get $count total] $logic_cells [dict get $count flops] $slvt_share [dict get $area cells] [dict get $area macros]]
