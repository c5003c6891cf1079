# Layout picture

# Read the environment
# LEVEL, DEF and IMAGE name the level, the layout and the picture, and the top also reads PORT_VIEWS.
# PICTURE_MARGIN is the border around the die, as a fraction of its longer side.
foreach name {LEVEL DEF IMAGE PICTURE_MARGIN} {
  if {![info exists ::env($name)]} {
    error "picture: $name is not set"
  }
}
set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

# Read the abstracts
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "vcarb"} {
  read_lef $lef_dir/fakeregfile_128x64.lef
  set views build/vcarb_port/views
  if {[info exists ::env(PORT_VIEWS)]} { set views $::env(PORT_VIEWS) }
  read_lef $views/vcarb_port.lef
} else {
  read_lef $lef_dir/fakeregfile_64x64.lef
}
read_def $::env(DEF)

# Frame the die
# The area is given rather than left to the viewer, because the spare groups' squares are drawn into the
# picture afterwards from the same die box and margin.
lassign [ord::get_die_area] x0 y0 x1 y1
set margin [expr {$::env(PICTURE_MARGIN) * max($x1 - $x0, $y1 - $y0)}]
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# Draw the layout
# The grid's layers are hidden, because their straps would cover the cells.
set options {}
foreach layer {M5 M6 M7 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 800 -area $area {*}$options $::env(IMAGE)
