# Top layout settings

set sram_masters {fakeregfile_128x64}
set port_master vcarb_port

# Speed grade
set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : 1120}]
if {$grade ni {1120 1250}} {
  error "settings_top.tcl: no speed grade $grade"
}

# Floorplan
# The outline height H follows from the partition: the west leg, 0.825 H wide, holds the west gap, the
# partition and the spine, so H = (partition width + gap + spine) / 0.825, and the die is the 1.5 H by H
# bounding box of the L. The west gap is 5 um, wider than the partition's own settings assume, because the
# link pins' port buffers stand in it: about 415 buffers beside each partition fill a 4 um column of rows to
# about 20%. The partitions stack from 3 um above the south edge with 8 um channels. The north-east 45% by 50%
# is the notch, closed to cells and to wires on every layer.
set leg_share 0.825
set outline_aspect 1.5
set outline_west_gap 5.0
set outline_spine 30.0
set outline_channel 8.0
set outline_edge 3.0
set notch_width_share 0.45
set notch_height_share 0.50
set notch_wire_margin 0.5
set core_margin 1.08
set partition_grid 0.192
set port_clock_mux_prefix u_port_clock_mux

# Payload ranks
# Rank N is found by the number after "rank" in the SRAM's instance name. Its four SRAMs stack in one column
# where the south leg is tall enough, else in two columns of two (see the floorplan step).
set sram_pattern {fakeregfile_128x64}
set sram_rank_regexp {rank[^0-9]*([0-9]+)}
set sram_pair_gap 4.32
set sram_stack_gap 2.16
# The phase puts each SRAM on the same M5 track phase as the partition's header store (1.54 um past a
# multiple of 5.4 um from the die's origin). One M5 track further east, the pins of mirrored SRAMs lay on
# M5 track centres, and the vias dropped onto them broke M4 corner and end-of-line spacing to the SRAMs'
# own supply pins (about 2,000 router violations).
set sram_grid_phase 0.46
# The rows stop 1.35 um above and below an SRAM, so the 2.16 um gap between the two SRAMs of a column holds
# no row. Its short grid straps, drawn as channel fill between the SRAMs' own M7 straps, had their vias
# overlap (112 V6 spacing violations).
set sram_halo_x 1.0
set sram_halo_y 1.35

# Pins
# Link pins sit on the west edge beside their partition, egress on the east edge of the south leg, and the
# rest on the south edge, with clk_core and the resets at the leg junction.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_keepout 3.0
# Release 1.1's pins, drawn in every build (see the floorplan stage)
set frozen_pins flow/pins_vcarb.txt
set junction_pin_patterns {clk_core rst_core_n rst_ctl_n}
set junction_half_width 20.0
set south_pin_patterns {axi_* div_sync irq scan_* test_mode}
set east_pin_patterns {eg_*}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# M1/M2 rails, M5/M6 straps over the top's own rows, M7 straps that also reach the partitions' M6 pins, and
# M8/M9 straps of the widest width the deck allows (2 um) at 6 um a rail, which carry the bumps' current
# across the die. Over each SRAM its own grid adds M5 straps every 1.08 um and M7 straps every 2.7 um a
# rail: the sign-off drop counts about 8 mW an SRAM (its Liberty's clock energy and the specification's
# 2 mW), and with the core straps alone the M5 to M6 vias over it dropped 11 mV. Vias above M6 keep the
# deck's cut spacing, which the grid's default arrays break. The platform gives M8 and M9 no resistance, so
# they get the extraction rules' values.
set grid_pitch 5.4
# Straps that feed the rails' ends stand this far inside the rows' ends (see the floorplan step).
set rail_feed_inset 0.2
set grid_m7_width 0.544
set grid_m7_pitch 10.8
set grid_m8_width 2.0
set grid_m9_width 2.0
set grid_m8_m9_pitch 6.0
set grid_m8_m9_offset 2.0
set sram_grid_halo_y 1.08
set grid_sram_m5_width 0.12
set grid_sram_m5_pitch 1.08
set grid_sram_m5_offset 0.3
set grid_sram_m7_pitch 2.7
set grid_sram_m7_offset 0.5
set grid_cut_pitch_m6_m7 0.08
set grid_cut_pitch_m7_m8 0.08
set grid_cut_pitch_m8_m9 0.114
set grid_m8_m9_rc {M8 8.4e-3 M9 8.9e-3}

# Routing
# Signals route on M2-M7, and M8 and M9 carry power only.
set signal_layers M2-M7
set max_signal_layer M7
# Clock nets route on M5 to M7, where the tree is built and timed (see the clock tree settings). Left to every
# layer, the routed tree's skew among the top's clk_core registers rose from 43.6 ps after the tree to 90.0 ps,
# with the payload ranks 2 and 3 40 ps late (run r08, trial d).
set clock_layers M5-M7

# Placement
# Every port gets a buffer, the link pins too, although they pass straight to a partition: sign-off wants a
# buffer between each switching port and the logic or block behind it. The floorplan inserts them, so that
# it can fence the link pins' buffers into the west column, and placement adds none.
set place_density 0.60
set place_routability 0
set buffer_block_ports 0
# The 1.25 GHz grade lets the repairs take SLVT cells, as in the partition.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
if {$grade == 1120} {
  lappend dont_use_cells *_SL
}
# The placer's timing-driven passes keep their buffers and sizes in the netlist unless told otherwise. In
# release 1.0 they put 12,681 rebuffer cells into the top, of which 7,163 stayed to the end (1,588 before the
# payload SRAMs, 1,740 on the partitions' payload writes, 843 from the ranks to the egress; make
# repair-classes), on paths with hundreds of ps of setup to spare. Not kept, the repairs after placement
# added 3,737 in all (run r07, trial b).
set place_keeps_repairs 0
# Placement pulled an output port's buffer (HB1xp67, kept from repairs) 100 um from its pin toward the logic
# that drives it, and the buffer broke the slew and capacitance limits on eg_port[1] (run r07, trial f). The
# output buffers go to their pins after global placement.
set output_buffers_at_pins 1
# The SRAMs' write masks are tied: one tie cell a SRAM and level in place of one a pin (1,031 cells).
set share_macro_ties 1

# Scan
# Four chains of the top's own flops, on scan_in[11:8]. Chains 0 to 7 run through the partitions.
set scan_chains 4
set scan_first_bit 8
set scan_strip_height 10.0
set scan_exclude_patterns {*clkdiv* *div_sync_q* *div_pipe*}
set scan_first_stage_patterns {*meta_n*}
# The top's own scan outputs get a port buffer of this master in the ECO stage.
set scan_out_buffer HB1xp67_ASAP7_75t_SL

# Spare cells
# As in the partition, with 36 um squares: the top's logic lies in channels between the partitions and the
# SRAM columns, so the 30 um reach, not the share of cells, sets the number of groups. The register block, the
# deadline checker and the scheduler count as control logic.
set spare_pitch 36.0
set spare_radius 25.0
set spare_flop_radius 50.0
set spare_control_patterns {u_regs* u_deadline* u_sched*}
set spare_control_share 0.3
set spare_clocks {clk_core clk_ctl}

# Clock tree
# Trees are built and timed with M5 wires, as in the partition. The skew bound leaves room within the 60 ps
# that a level may have. The control clock's divider flop hangs on the clk_core pin's net ahead of the tree,
# as in the partition: on a leaf the clk_ctl registers came 378 ps after the core registers, and 54 ps after
# them from the root. The top's registers wait for the partitions' core registers, because the tree is built
# to each partition's clock latency in its timing view.
set signoff_corners {SS FF}
set clock_wire_layer M5
# The top's tree builder is held to 20 ps. The limit bounds the skew that it builds in on purpose as well: on one
# placement it built 75.0 ps with a limit of 40 ps (the routed top read 64.8 ps among its clk_core registers,
# over the 60 ps of one level) and 114.7 ps with 75 ps, but 34.0 ps with 20 ps (45.2 ps after the tree; run
# r08, release build at 9d8db42 and trials i and i2).
set clock_max_skew 20
# After the tree the SRAMs' read clocks are hung and their leaf buffers sized (clock, scene, master, pin, leaf
# masters, tolerance in ps and reach in um) to within 5 ps of the registers' mean at SS: the tree builder had
# spread the 16 read clocks from 424 to 468 ps about a mean of 452 ps, and the earliest set the skew at
# 1.25 GHz (run r09). The core tree is then evened out to 30 ps, where setup allows (see the tree stage). A
# balance of the tree's own by hanging leaves elsewhere brought r09's trees to 39.7 and 38.8 ps, but took over
# 20 minutes of the timer with the spare cells' flops and was dropped; the read clocks' hang alone left 62.8
# and 74.7 ps, and the router's repair to 40 ps then 48.6 and 35.7 ps after the tree (1.25 and 1.12 GHz).
set macro_read_clocks {clk_core func_SS fakeregfile_128x64 rclk {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R} 5 30}
set clock_even_skew 30
# The trees keep to LVT and RVT in both grades, as in the partition.
set clock_tree_dont_use {*_SL}
set divided_clock_ports {}
# The control clock's divider flop and its root buffer take SLVT masters of higher drive, as in the partition.
# Its mux and tree stay as built: the tree builder balances them against the core registers in shift, where
# the mux passes clk_core from the tree, so only the divider's own way is shortened. In RVT the clk_ctl
# registers came 62 ps after the core registers at SS, and with the mux and tree in SLVT as well 105 ps
# before them.
set fast_clock_cells {u_port_clock_mux*.u_mux u_clkdiv2.clk_div_q* clk_core_root_buf*}
set fast_clock_masters {AO22 AO22x2_ASAP7_75t_SL DFFHQN DFFHQNx3_ASAP7_75t_SL BUF BUFx8_ASAP7_75t_SL}
set fast_clock_roots {u_port_clock_mux0.u_mux/Y u_port_clock_mux1.u_mux/Y u_port_clock_mux2.u_mux/Y u_port_clock_mux3.u_mux/Y}
set root_clock_buffer BUFx4_ASAP7_75t_R
set root_clock_sinks {clk_core {u_clkdiv2.clk_div_q*}}
# The partition's constraints give clk_port_in a fixed latency after its clk_core pin, but the top delivered
# it 129 to 182 ps after that pin at SS in the functional mode over the builds of runs r07 and r08, as the
# partition's own divider path moved by 30 ps between builds, and in scan shift, where the mux passed clk_core
# from wherever the tree builder tapped it, 130 to 191 ps. Each clock mux's input is lagged to one budget
# after its partition's clk_core pin at SS in both modes (lag_port_clocks), and in shift the mux first takes
# clk_core from the net of that pin: master, core pin, port pin, mux, mux input, budget in ps, buffer, most
# stages, scene, and whether the input is moved. The functional lag takes SLVT stages, half the step of RVT ones
# (23 ps at SS), which left one instance 20 ps short. The shift lag keeps RVT stages, which scale from SS to FF
# like the paths that the partition's shift latencies were measured on: with SLVT stages flat timing read the
# partition's shift pairs at FF 10.6 to 13.5 ps worse than the partition alone (release build at f422695).
set port_clock_lags {
  {vcarb_port clk_core clk_port_in u_port_clock_mux%d.u_mux B1 175 BUFx2_ASAP7_75t_SL 16 func_SS 0}
  {vcarb_port clk_core clk_port_in u_port_clock_mux%d.u_mux A1 175 BUFx2_ASAP7_75t_R 14 shift_SS 1}
}
# Each SRAM's write clock is taken from above its input registers' clock gate (hang_macros_with_launchers):
# master, clock pin, data pins and the depth of gates searched behind them. The SRAMs' write pins then took
# 764 hold cells after the tree where they had taken 1,000 to 2,000 (run r07, trials j and k); the setup into
# them keeps over 300 ps.
set macro_launch_pins {fakeregfile_128x64 wclk wdata_in* 3}
# The control clock's registers came about 100 ps before the core registers (flat timing of run r07: 410
# against 524 ps at SS, 117.9 ps of skew between the pairs that exchange data, against 120). Buffers before the
# functional input of its clock mux bring the middle of their span to that of the core registers with which
# they exchange data, at SS (lag_divided_clock): mux, pin, clock, target clock, buffer, most stages and the
# scene. Aimed at the mean of every core register, they left one pair 65.2 ps apart at 1.25 GHz (run r10).
set lag_divided_clocks {u_ctl_clock_mux.u_mux B1 clk_ctl clk_core BUFx2_ASAP7_75t_R 12 func_SS}
# Hold is repaired after the tree with a small margin, and again by the ECO stage on the routed parasitics, but
# not on the global routes: there the top's clock nets read 10 to 20 ps slower at FF than the same tree after
# the tree stage and after extraction, and hold 30 to 50 ps worse on paths between registers. In release 1.0
# that repair added 2,645 of the top's 4,711 hold cells; on its databases the ends they padded met hold by 56 to
# 90 ps after extraction (u_regs.bound_core_q, u_egress.hdr_q, u_sched.cand_slot_q), and four of them
# lay on the worst setup path (u_egress.read_entry_q[1] to u_egress.hdr_q[118], 126 ps at SS). Without it, the
# routed layout of release 1.0 met hold with 323 cells from the ECO stage.
set hold_margin 5
set route_hold_repair 0
# Nor is setup repaired on the global routes: that repair pads hold as well, whatever hold margin it is
# given, and with the global routes' slow clocks it put 1,524 hold cells there (run r07, trial g), two of them on
# the worst setup path at u_sched.last_q[6], whose hold read over 60 ps short there and +41 ps at FF after
# extraction (64 ps at SS; trials n and o). The ECO stage repairs setup on the extraction.
set route_setup_repair 0
# The top's timing view cannot credit the clock path that a link output's register inside a partition shares
# with the forwarded clock clk_portN, and read the link outputs' hold 35.5 ps worse than flat timing at FF
# (-5.9 against +29.6 ps, make handoff-readback on run r07's trial m). Those outputs' hold is timed with this
# much taken off their minimum delay, so that the view reads them above zero.
set output_hold_guards {clk_port0_out rx0_* clk_port1_out rx1_* clk_port2_out rx2_* clk_port3_out rx3_*}
set output_hold_guard 15
# Hold cells: the HB delay cells, which the platform bars with its *xp* cells, give two to three times a
# BUFx2's delay (34 against 13 ps at FF) in 1.4 times its area. With them the hold repair after the tree put
# 1,386 cells where BUFx2 and BUFx4 took 2,611 (run r07, trials d and g).
set hold_buffer_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
# Setup is repaired to this margin after the tree and in the ECO stage, so that sign-off reads at least 80 ps
# at SS: with no margin it read 25.0 ps, and with 60 ps 92.6 ps for 16 um2 of cells (run r07, trials d and f),
# but 71.2 ps once the hold repair after the tree had put cells on the scheduler's worst paths (trial m); the
# flow read 62.4 ps with 60 and 92.8 ps with 90 (trials p and q).
# The 1.25 GHz grade cannot afford that margin at 800 ps, and takes margins from the gap between the flow's
# timing and sign-off's on the endpoints within 100 ps of the worst (make stage-gap on run r07): after the
# tree the flow read the top's clk_core paths up to 39.5 ps better than sign-off in nine of ten (the largest
# gaps, up to 136 ps, lie on paths out of the partitions that the later stages repair), and after the ECO
# stage up to 28.2 ps better.
set setup_margin [dict get {1120 90 1250 40} $grade]
# The hold repair after the tree keeps this much setup slack on the paths that it pads. At 800 ps it put an
# HB1xp67 (88 ps at SS) on u_sched.last_q[12], the start of the grant loop, which read +14.5 ps after the tree
# and -129.7 ps on the global routes (run r08, trial f); the same path read 85 ps less after routing than after
# the tree in run r07 (make stage-gap). The 1.12 GHz grade keeps its repair as it was.
set hold_setup_margin [dict get {1120 0 1250 85} $grade]

# Routing
# Detailed routing starts only from a global route without overflow whose setup slack is within the limit
# below. Fillers go in after routing. The limit is wider than the partition's because the top's worst paths
# are logic depth that routing cannot change (the scheduler's credit check, a ripple of eight full adders,
# about 60 ps short after the tree), and the routed top is still wanted for its congestion and rule checks.
# On the global routes the 1.25 GHz grade's grant loop reads about 100 ps worse than after the tree and 66 ps
# worse than sign-off (run r07, make stage-gap), so its limit is lower.
set route_setup_floor [dict get {1120 -80 1250 -150} $grade]
# A route that ends with violations gets up to two more calls of the router, as in the partition.
set route_extra_calls 2
set route_threads 6

# The buses of ports 2 and 3 come down the spine and turn east into the landing zone at the inner corner of
# the notch. Global routing filled that corner's horizontal layers to 85-94% and its vertical ones to 93%,
# and the router left about 1,100 violations there. A quarter of the capacity is taken away in a box from 15 um
# west to 20 um east of the corner and 20 um below it, so that part of the buses turns further south.
set route_notch_corner_box {-15 -20 20 0}
set route_notch_corner_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# The routed layout is repaired once more on its own extraction.
set eco_setup_margin [dict get {1120 90 1250 30} $grade]
set eco_hold_uncertainties {}
# Sign-off's extraction read the clk_ctl to clk_core registers of u_regs 4.5 ps (run r08) and 5.3 ps (run
# r09, record build at 81fa349, -0.2 ps at FF) worse than this stage's; 20 ends read under 10 ps here.
set eco_hold_margin 10
# The ECO stage repairs slew and load once more with scan_en's case analysis lifted (see flow/eco.tcl).
set eco_scan_enable_port scan_en
