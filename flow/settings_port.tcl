# Partition layout settings

set sram_masters {fakeregfile_64x64}

# Speed grade
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : 1120}]
if {$grade ni {1120 1250}} {
  error "settings_port.tcl: no speed grade $grade"
}

# Floorplan
# The outline is an L of height H and width 1.5 H. Its west leg, 0.55 of the width (0.825 H), holds the four
# partitions between a 2 um gap at the west edge and the 30 um spine, so a partition is 0.825 H - 32 wide.
# Three channels of 8 um and 3 um at the south and north edges leave H/4 - 7.5 for each partition's height.
# The floorplan step solves for the H at which standard cells and SRAMs fill 56% of the partition's core.
set target_utilization 0.56
set outline_west_gap 2.0
set outline_spine 30.0
set outline_channel 8.0
set outline_edge 3.0
set leg_share 0.825
set partitions_per_leg 4
set core_margin_x 0.540
set core_margin_y 0.540
# The core is frozen as sites and rows, because both speed grades and every later netlist keep the outline of
# RTL freeze (148.662 x 46.980 um, the top 333.936 x 223.020 um): solved again, the 1.25 GHz grade's netlist
# gave 2744 sites in place of 2733 (run r08, trial a).
set frozen_core {2733 170}

# Pins
# The partition's sides meet the top only at its west and east edges, on the horizontal layers.
set pin_layers {M4 M6}
set pin_corner_keepout 2.0
# Release 1.1's pins, drawn in every build (see the floorplan stage)
set frozen_pins flow/pins_vcarb_port.txt
set west_pin_patterns {rx_* clk_port_fwd rst_port_n}
# The core clock, the divider output and the returned port clock stand together, so that the divided
# clock's way out to the top's clock mux and back is short.
set clock_pin_group {clk_core clk_port_out clk_port_in}

# SRAMs
# The header store sits one SRAM beside the other, mirrored so that the pin edge faces the window logic at
# the east. The channel of about 13 um east of each SRAM holds its pin buffers. Its row is centred at 25% of
# the width, west of the middle, because an SRAM column leaves only its channels and M6 to the wires that
# cross it, and the most wires cross the middle (about 1,400 nets, against 500 to 900 in the west third).
# Centred in the middle, global routing overflowed over the middle SRAM, and on a 10% larger outline the
# router still ended with about 2,600 violations in its channels. Centred at 30%, as until release 1.1, global
# routing asked 130 to 141% of what detailed routing can fill over the east SRAM in every build of runs r07 and
# r08, and the router left 20 to 63 violations along its pin edge in four builds of run r08, mostly on M6;
# 5.4 um further west, 446 tracks were over 115% in place of 1,300 to 2,300 and the route closed (trial h).
set sram_pattern {fakeregfile_64x64}
set sram_row_center 0.25
set sram_orientation MY
set sram_spacing 14.0
set sram_grid_phase 1.0
# The rows stop this far beside each SRAM. The grid's first M5 straps east of an SRAM lie 1.63 (VSS) and
# 1.92 um (VDD) beyond its edge, and the rails are fed only where a strap crosses them: with 2.0 um the rows
# began east of the VSS strap, and the rails' first VSS via lay 5.4 um further east, where two leaf clock
# buffers at the row's end read 0.88% VSS drop against the 1.25 GHz grade's 0.8% (run r09, record build at
# 81fa349). At 1.6 um the rows begin under both straps.
set sram_halo_x 1.6
set sram_halo_y 1.08

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# M5 and M6 straps at 5.4 um carry the partition's share of the drop (1%). The M6 straps are the block's supply
# pins, which the top reaches from M7 with via stacks. With M5 straps of 0.12 um the drop reached 1.004% at a
# clock leaf buffer in the middle of the partition, once the core tree had its delay chain, so M5 takes the
# next width that its rules allow. The M6 straps are the supply pins, which sign-off takes as ideal sources.
set grid_top_layer M6
set grid_m5_width 0.216
set grid_m6_width 0.288
set grid_pitch 5.4
# Straps that feed the rails' ends stand this far inside the rows' ends (see the floorplan step).
set rail_feed_inset 0.2
# Each SRAM takes its 2 mW and more through its M4 rails. With only the core straps above it, the drop at
# the SRAMs was 1.18% on VDD and 1.03% on VSS, against 0.66% at worst among the cells, so each SRAM gets
# four M5 straps a net of its own.
set sram_m5_pitch 2.16
# They keep 0.12 um, the width of the SRAM grid since run r04.
set sram_m5_width 0.12
# A via from these straps to an SRAM's M4 supply pin takes the pin's full height, 0.096 um, as its M4 pad. The
# kit's SRAM layout is an empty stub, so in the GDS the pad stands alone, and an M4 shape whose height is a
# multiple of the 48 nm minimum breaks rule M4.W.3: 3,552 such edges over the twelve SRAMs of the top's GDS
# of run r05, of which sign-off's sampled windows found 52. The pads are cut to 0.072 um, inside the pin and
# on the 24 nm grid, which still encloses both cuts by 12 nm or more.
set sram_via_pad_height 0.072

# Routing
# Signals route on M2-M6, and M1 is left to the cells' pins.
set signal_layers M2-M6
set max_signal_layer M6
set clock_layers {}

# Placement
# Every partition port meets a flop, so a buffer at each port keeps the timing model independent of the top.
set place_density 0.70
# Placement also looks at the routes. It took its cells' swelling back in the 1.12 GHz partition (run r08,
# trial e2), and the 1.25 GHz partition's first route ended without violations (trial b4), before the SRAMs
# moved west.
set place_routability 1
set buffer_block_ports 1
# The 1.25 GHz grade lets the repairs take SLVT cells, within the 32% share: at 800 ps placement ended at
# -34.7 ps with LVT and RVT only, and at +15.3 ps with SLVT free, in 7% of the cells (run r08, trials a0 and a).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
if {$grade == 1120} {
  lappend dont_use_cells *_SL
}
# The partition keeps the placer's timing repairs, and its port buffers and ties stay where the repairs put
# them.
set place_keeps_repairs 1
set output_buffers_at_pins 0
set share_macro_ties 0

# Scan
# Two chains, on scan_in[1:0]. The divider and the div_sync pipeline stay off the chains, because shifted data
# there would realign one divider alone. So does the first stage of each reset synchronizer, which must see
# only its asynchronous input.
set scan_chains 2
set scan_first_bit 0
set scan_strip_height 10.0
set scan_exclude_patterns {*clkdiv* *div_sync_q* *div_pipe*}
set scan_first_stage_patterns {*meta_n*}

# Spare cells
# A group at the centroid of each 22 um square of logic after the first placement, two where the receive
# path, credits and pick logic make up 30% of the named cells, and more until every cell lies within 25 um of
# a centre (30 um at sign-off, after placement has moved the cells). A group gets a flop of each clock with a
# register within 50 um of it here, because placement still moves registers by tens of um.
set spare_pitch 22.0
set spare_radius 25.0
set spare_flop_radius 50.0
set spare_control_patterns {u_rx* u_credit* u_pick*}
set spare_control_share 0.3
set spare_clocks {clk_core clk_port}

# Clock tree
# Trees are built and timed with M5 wires. The skew bound leaves room within the 60 ps that a level may have.
# The divider's ring flops hang on the clk_core pin's net through a buffer of their own, ahead of the tree: on
# a leaf the divided clock left the partition 400 ps after clk_core arrived, and the port registers, behind
# the top's clock mux and their own tree, came 420 ps after the core registers.
set signoff_corners {SS FF}
set clock_wire_layer M5
set clock_max_skew 40
# The partition's trees are neither evened out nor given SRAM read clock leaves after the tree (see the top's
# settings).
set macro_read_clocks {}
set clock_even_skew {}
# The trees keep to LVT and RVT in both grades. With SLVT free, the 1.25 GHz grade's core tree came 116 ps
# before the port tree, which its own speed-up puts in SLVT, and took five stages of delay at its root (run r08,
# trial b).
set clock_tree_dont_use {*_SL}
set root_clock_buffer BUFx4_ASAP7_75t_R
set root_clock_sinks {clk_core {u_clkdiv.clkdiv_lead_q* u_clkdiv.clkdiv_lag_q*}}
set divided_clock_ports {clk_port_out}
set fast_clock_cells {clk_core_root_buf* u_clkdiv.clkdiv_lead_q* u_clkdiv.clkdiv_lag_q*}
set fast_clock_masters {DFFHQN DFFHQNx3_ASAP7_75t_SL INV INVx4_ASAP7_75t_SL BUF BUFx8_ASAP7_75t_SL}
set fast_clock_roots {clk_port_in}
# The core registers' tree waits for the divided clock's registers behind a chain of buffers at its root.
set tree_delay_port clk_core
set tree_delay_target clk_port
set tree_delay_cell BUFx2_ASAP7_75t_R
set tree_delay_most 12
# Hold is repaired after the tree and on the global routes with a small margin, and the ECO stage repairs it
# again on the routed parasitics. A scan flop's own path to its neighbour's SI has about 20 ps of hold slack at
# FF (clock-to-output less the hold time and the uncertainty), so a 20 ps margin padded nearly every link of
# the chains: 3,469 buffers after the tree. The partition repairs hold on the global routes too.
set macro_launch_pins {}
set scan_out_buffer {}
set port_clock_lags {}
set lag_divided_clocks {}
set hold_margin 5
set hold_setup_margin 0
set route_hold_repair 1
set route_setup_repair 1
# Hold is repaired with the platform's buffers, and setup with no margin beyond the repair's own.
set hold_buffer_cells {}
set setup_margin 0

# Routing
# Detailed routing starts only from a global route without overflow whose setup slack is within the limit
# below, so that a run which cannot close stops before its longest step. Fillers go in after routing.
set route_setup_floor -45
# A route that ends with violations gets up to two more calls of the router, which go on from its wires: the
# 1.25 GHz partition's first call ended with 63 violations at the corners of the east SRAM, where global
# routing asked up to 137% of what detailed routing can fill (run r08, trial b2).
set route_extra_calls 2
set route_threads 8
# The scan enable tree gets its own repair after the timing repairs, with its case analysis lifted.
set scan_enable_port scan_en
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# The routed layout is repaired once more on its own extraction. The hold margin covers flat timing of the
# hierarchy, which read hold inside a partition up to 6 ps worse than the partition alone.
set eco_setup_margin 5
set eco_hold_margin 8
# No hold uncertainty beyond the constraints' between clk_core and clk_port: the constraints give clk_port_in
# the early and late latency that the top delivers, which release 1.1 made up for here with 15 ps at FF.
set eco_hold_uncertainties {}
