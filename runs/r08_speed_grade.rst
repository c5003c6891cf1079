Speed grade 1.25 GHz, clock latencies, and release 1.2
======================================================

:Commit: 282fbb7 for the layouts and the recorded sign-off runs of both grades; ace5681 for the
  release runs, the project's checks and the hand-off. The flow's files are the same at both; the commits
  between them changed documents, the sign-off record and report scripts, and tried frozen pins, which
  were taken back
:Command: ``make signoff GRADE=1120 SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1250
  SIGNOFF_FLAGS=--record``, side by side at seven threads each, from a clean checkout with an empty
  build folder at 282fbb7, then both with ``SIGNOFF_FLAGS=--release`` in the same checkout at ace5681,
  which built both levels again from the floorplan on, because the trial of frozen pins had used the
  build folder in between; ``make handoff RUN=r08`` and ``make handoff-readback`` at each grade
:Stage reached: GDS at both levels of both grades, the ECO stage, whole sign-off with the release
  bars, the project's checks, the hand-off views and their readback

This run adds the 1.25 GHz grade (clk_core at 800 ps) to the 1.12 GHz one, from
the same RTL, outline and constraints, and handles the findings on
release 1.1 (review rows U1 to U6) and on the grade's plan (rows R11 to R14).
No RTL changed. Setup is at SS and hold at FF, in ps, unless said otherwise.

The grade
---------

``GRADE=1250`` picks the periods in every constraint file (sign-off passes it
as a mode variable), builds into ``build/1250`` and signs off with
``signoff/vcarb_port_1250.toml`` and ``signoff/vcarb_1250.toml``. The flow
differs only in what the period asks for: SLVT cells free for the repairs,
and the top's setup margins (below).

At 800 ps the partition's placement ended at -34.7 ps with LVT and RVT only
(trial a0) and at +15.3 ps with SLVT free, in 7% of its cells (trial a); with
SLVT also in synthesis it reached +23.1 ps (trial a1), which was not taken, so
that both grades synthesize alike. The worst ends at placement were the
payload write outputs (``pw_data``). Through the ECO stage trial a closed at
+6.3 ps with hold +8.0 ps. Clock trees stay in LVT and RVT: with SLVT free the
partition's core tree came 116 ps before its port tree and took five delay
stages at its root (trial b). The outline is frozen as 2733 sites by 170 rows;
solved again from the grade's netlist it would have grown by 11 sites.

The top at 800 ps first stopped on the global routes at -129.7 ps (trial f):
the grant loop from ``u_sched.last_q[12]`` to ``u_sched.gnt_slot_q[0]``
carried an HB1xp67 hold cell (88 ps) that the hold repair after the tree had
put on it while the loop read +14.5 ps there, two slew buffers (144 ps), and a
launching clock 68 ps after the capturing one. In run r07 the same loop read
85 ps less after routing than after the tree (``make stage-gap``). The hold
repair after the tree now keeps 85 ps of setup on the paths it pads, and the
grade's detailed routing may start from -150 ps on the global routes, where
the loop reads about 100 ps worse than after the tree. Trial f2 then read
-75.7 ps on the global routes, -6.6 ps after detailed routing and +68.6 ps
after the ECO stage, with hold +5.9 ps. The RTL was not changed: no path missed
at placement once SLVT was free.

Flow timing against sign-off (review row U3)
--------------------------------------------

``make stage-gap`` times every endpoint as the flow saw it after the tree
(placement estimate), on the global routes, after detailed routing (the flow's
own extraction) and after the ECO stage, and on sign-off's extraction of the
final layout, and tables the gap (stage minus sign-off, positive when the
flow is optimistic) over the endpoints within 100 ps of each class's worst
sign-off slack. On run r07's databases (1.12 GHz):

.. list-table:: Setup gap at SS, largest over the critical endpoints, ps
   :header-rows: 1

   * - Level and class
     - After the tree
     - Global routes
     - After routing
     - ECO stage
   * - vcarb_port, register to register on clk_core
     - +118.9
     - +61.0
     - +0.5
     - +0.5
   * - vcarb_port, register to output port
     - +88.7
     - +68.5
     - +10.8
     - +10.8
   * - vcarb, register to register on clk_core (p90)
     - +39.5
     - -5.3
     - -3.5
     - -3.5
   * - vcarb, register to register on clk_core
     - +91.0
     - +13.2
     - +23.9
     - +23.8
   * - vcarb, out of a partition
     - +135.7
     - +51.0
     - +11.3
     - +11.2
   * - vcarb, register to output port
     - +44.2
     - -6.2
     - +28.2
     - +28.2

The top's 90 ps margin covered release 1.1's +80 ps target, not this gap: its ECO stage read
the critical endpoints at most 28.2 ps better than sign-off. The 1.25 GHz
grade repairs setup to 40 ps after the tree (the top's clk_core paths, nine in
ten of them within 39.5 ps) and to 30 ps in the ECO stage; the largest gaps
after the tree lie on paths out of the partitions, which the later stages
repair. The 1.12 GHz grade keeps its 90 ps. The same table on the 1.25 GHz
grade's release build (``make stage-gap GRADE=1250``, databases of 282fbb7):

.. list-table:: Setup gap at SS in the 1.25 GHz grade's release build, largest over the critical endpoints, ps
   :header-rows: 1

   * - Level and class
     - After the tree
     - Global routes
     - After routing
     - ECO stage
   * - vcarb_port, all classes
     - +119.9
     - +112.1
     - +38.8
     - +22.4
   * - vcarb, register to register on clk_core (p90)
     - +34.8
     - -10.8
     - -6.4
     - -6.3
   * - vcarb, register to register on clk_core
     - +94.1
     - +15.0
     - -0.4
     - -0.4
   * - vcarb, register to output port
     - +54.1
     - -10.0
     - +2.4
     - +2.3
   * - vcarb, out of a partition
     - +159.0
     - +95.0
     - +20.0
     - +20.0

The top's margins of 40 ps after the tree and 30 ps in the ECO stage covered
the gap on the register paths (nine in ten within 34.8 ps after the tree) and
on every class in the ECO stage, where sign-off read +42.7 ps. The
partition's ECO stage read its critical ends up to 22.4 ps better than
sign-off, and sign-off read +6.4 ps against the stage's 5 ps margin.

Clock latencies (review rows U1, U2, R12, R13)
----------------------------------------------

**clk_ctl at the top.** Buffers before the control clock mux's functional
input (``lag_divided_clock``) bring the clk_ctl registers to the clk_core
registers' mean at SS: 3 stages, 400 to 480 ps against 482 ps at SS in trial
c. check-clock-tree read the clk_ctl-to-clk_core pairs at 50.6 ps at SS and
34.1 ps at FF there (release 1.1: 117.9 ps), and now holds them to 60 ps.

**clk_port_in in the partition.** ``make port-clock-latency`` reads, in flat
timing with its derates, how much later each instance gets clk_port_in than
its clk_core pin, early and late. On run r07's layouts that was 157.9 to 182.3
ps at SS in the functional mode, where release 1.1's constraints gave one
value of 142 ps, and timed alone on those constraints the partition read
9 of its 16 pairs between clk_core and clk_port better than flat timing, by up
to 53 ps (check-flat-timing's new pair table). The difference did not hold
still: the partition's own divider path moved by 30 ps between builds (trial
c: 128.8 to 149.4 ps), and in shift the mux took clk_core from wherever the
tree builder had tapped it (129.8 to 191.0 ps). The top now lags every port
clock mux to 175 ps after its partition's clk_core pin at SS in both modes
(``lag_port_clocks``), the shift input first moved onto the net of that pin,
and the partition's constraints take the early and late latencies measured on
such a top (trial d: functional 153.3 to 199.0 ps at SS, shift 157.8 to 182.8
ps) with 4 to 8 ps more at each edge. RVT lag stages (23 ps at SS) left one
instance 20 ps short, so the lag uses SLVT stages. Timed alone on the new
constraints, trial d's partition read every pair 0.7 to 13.1 ps worse than
flat timing. The partition's ECO stage no longer adds its own 15 ps of hold
uncertainty at FF.

Routing
-------

The partition's route stage did not close in four builds of this run (trials
b, b2, b3, e: 20 to 1,390 violations), each time along the pin edge of the
east header SRAM, mostly on M6, which alone crosses an SRAM horizontally.
Global routing had asked 130 to 141% of what detailed routing can fill there
in every build of runs r07 and r08. Two more router calls brought trial b3
from 63 to 41 violations, and the ECO stage's calls to 22. Lowering the
global capacity over the SRAMs made global routing fail (trial g: 1,073 nets
across 1,062 tracks west of the east SRAM), and spreading wires off the tracks
still had 24 violations after ten iterations (trial a2). With the SRAM row
centred at 25% of the width in place of 30% (5.4 um west), 446 tracks were
over 115% in place of 1,300 to 2,300 and the route closed (trial h). The SRAMs
moved for this report; the pins and the outline did not.

At the top, the routed clk_core tree's skew rose from 43.6 ps after the tree
to 90.0 ps (trial d), ranks 2 and 3 of the payload buffer 40 ps late. Clock
nets now route on M5 to M7, where the tree is built and timed: 55.5 ps on the
same tree (trial d2).

At 800 ps flat timing read the egress output ``eg_hdr[37]`` at -9.9 ps where
the top's flow had read it better (trial f2), because the flow credited the
clock path that the launching register shares with the top's own reference
register, which flat timing's reference inside a partition lacks. The flow
now takes that credit off the outputs' setup as it did off their hold (up to
73 ps).

Trial builds
------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - a0
     - 1.25 GHz partition, release 1.1's flow and constraints
     - Placement -34.7 (-76.6 before its repair)
   * - a
     - SLVT free for the repairs
     - Placement +15.3, SLVT 7%; ECO stage +6.3, hold +8.0, no violations
   * - a1
     - SLVT also in synthesis
     - Placement +23.1; not taken
   * - b
     - Grade in the repository, clk_port_in latencies of run r07, SLVT trees
     - Core tree 116 ps before the port tree (five delay stages); 1,390
       router violations, 568 after the ECO stage
   * - b2, b3
     - Trees in LVT and RVT; b3 with two more router calls
     - Four delay stages; 63 violations (b2, 27 after the ECO stage); 63,
       56, 41 (b3, 22 after the ECO stage)
   * - b4
     - Routability-driven placement
     - No violations; ECO stage +13.5, hold +8.3
   * - c
     - 1.12 GHz, both levels, clk_ctl lag, clk_port_in latencies of run r07
     - Top +93.1, hold +5.2; clk_ctl pairs 50.6 and 34.1; port clock
       128.8 to 149.4 ps after clk_core at SS
   * - d
     - Port clock muxes lagged to 175 ps (RVT stages)
     - Top +93.0, hold +5.2; clk_core skew at the top 90.0 after routing;
       latencies measured for the constraints
   * - d2
     - Top clock nets on M5 to M7 (d's tree)
     - Routed skew 55.5
   * - e, e2
     - 1.12 GHz partition on the new latencies; e2 with routability-driven
       placement, which took its swelling back
     - About 20 router violations after three calls in both
   * - f
     - 1.25 GHz top, margins 40 and 30 ps
     - Stopped at -129.7 on the global routes
   * - f2
     - Hold repair keeps 85 ps of setup; route floor -150
     - ECO stage +68.6, hold +5.9; flat timing -9.9 on ``eg_hdr[37]``; clk_ctl
       pairs 31.2 at SS, 17.9 at FF
   * - g
     - Global capacity over the SRAMs 30% lower on M5 and M6
     - Global routing failed (GRT-0116)
   * - a2
     - Wires spread off the tracks
     - 24 violations after ten iterations; stopped
   * - h
     - SRAM row 5.4 um west
     - Route without violations; 446 tracks over 115%
   * - i
     - The top's tree builder limited to 75 ps in place of 40 ps, on the
       placement of the release build at 9d8db42
     - Tree skew 114.7 (CTS-0912; 75.0 with 40 ps), 67.8 among the
       registers after the tree
   * - i2
     - Limited to 20 ps, same placement
     - Tree skew 34.0, 45.2 among the registers after the tree

Trials a to a2 ran on scratch copies of the flow, b to h in the repository's
build folders, some stages started by hand in the same way as make does.
A trial that lowered the capacity on M6 alone by 10% over the SRAMs was
stopped before its detailed routing ended, to free the machine.

Release builds
--------------

The first release build, at 94bacbe, was stopped after the partition's ECO
stage: with the header store moved, the scan stitching began chain 1 on
``u_rx.ins_slot[0]``, a clk_port flop, so ``scan_in[1]`` became a path between
clocks whose hold at FF read -30.1 ps in both grades, and the repairs could not
pad it without taking its setup in shift, which the early port latency bounds.
Each chain now starts on a flop that clk_core alone clocks. The second, at
9d8db42, signed off both partitions (SIGNOFF PASS) but its 1.12 GHz top read
64.8 ps of skew among its clk_core registers at SS (check-clock-tree, limit
60 ps): the tree builder had built 75.0 ps with its 40 ps limit. The top's
limit is 20 ps since (trials i and i2). The third, at f422695, signed off both
1.12 GHz levels, but the 1.25 GHz top failed sign-off's electrical check:
three INVx1 in series on scan_en, put there by the repair after the tree,
drove five inverters at 419 ps of slew by sign-off's extraction, against 320
ps; and flat timing read the partition's shift pairs at FF 10.6 to 13.5 ps
worse than the partition alone in both grades, because SLVT lag stages on the
shift path scale from SS to FF unlike the RVT ones that the shift latencies
were measured with. The top's ECO stage now repairs slew and load once more
with scan_en free, and the shift lag keeps RVT stages. The fourth, at 282fbb7,
signed off all four configurations and passed every project check of the
1.12 GHz grade, but its hand-off showed that the pins had moved: the floorplan
stages placed them anew in every build, and 2,193 of the top's 2,222 pins and
1,040 of the partition's 1,044 stood elsewhere than in release 1.1, differently
in each grade. The fifth, at 8cbd401, put every pin where release 1.1's hand-off
LEF had it, and the top's router then left 4,858 violations after the route
stage and 4,611 after the ECO stage, on M3 and M4 along the partitions' east
edges and in the spine, in both grades; it was stopped. Both grades and levels
now keep the pins of the 1.12 GHz grade's build at 282fbb7, which routed
without violations and passed sign-off and every project check. The pins
therefore differ from release 1.1's. That build, at 282fbb7, is the record. The pins were then frozen
from a list (``place_pin``): with release 1.1's positions (8cbd401) and with
the 1.12 GHz grade's own positions of 282fbb7 (85417dd) the top's router left
4,600 to 5,200 violations on M3 and M4 along the partitions' east edges in
both grades, where the same positions placed by ``place_pins`` had routed
clean. The cause was not found, and the pins are placed by the floorplan
stages again, as at 282fbb7.

Release runs
------------

Sign-off, record build at 282fbb7 (``--record``), setup at SS and hold at the
worse of SS and FF, in ps:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - IR drop
     - Placed cells
     - Cell area
     - Power
   * - vcarb_port
     - SIGNOFF PASS
     - +14.4
     - +8.4
     - 0.49%
     - 23,684
     - 3,928.8 um2
     - 23.110 mW
   * - vcarb
     - SIGNOFF PASS
     - +90.8
     - +0.8
     - 1.87%
     - 25,361
     - 3,947.0 um2
     - 232.47 mW
   * - vcarb_port_1250
     - SIGNOFF PASS
     - +6.4
     - +7.6
     - 0.66%
     - 24,825
     - 3,992.3 um2
     - 25.074 mW
   * - vcarb_1250
     - SIGNOFF PASS
     - +42.7
     - +5.3
     - 1.75%
     - 25,321
     - 3,909.5 um2
     - 252.84 mW

The project's checks passed at the 1.12 GHz grade: flat timing +17.2 ps setup
at SS and +5.3 ps hold at FF, every pair of the partition alone 2.1 ps or more
worse than flat timing, the top's clk_ctl-to-clk_core pairs 45.9 ps at SS and
33.3 ps at FF, the top's clk_core skew 48.8 ps. At the 1.25 GHz grade every
check passed but flat timing's setup at SS: -3.6 ps on the egress output
``eg_hdr[3]``, from ``u_egress.hdr_q[3]``, whose clock comes 85 ps after the
flat reference register's early edge (open in ``signoff/pending_1250``); its
pairs were 1.7 ps or more worse alone, its clk_ctl pairs 46.2 and 30.5 ps. The
hand-off readback passed at both grades (the view nowhere more optimistic than
flat timing); at 1.25 GHz the view reads the egress outputs' setup at SS at
-15.4 ps.

The 1.12 GHz top's hold at sign-off is +0.8 ps at FF, on
``u_regs.g_weight[2].u_weight.value_q[0]`` to ``u_regs.weight_core_q[16]``
(clk_ctl to clk_core), where its ECO stage read +5.3 ps.

Against release 1.1 (run r07), the 1.12 GHz top's repair cells rose from 4,558
to 6,171, most on the partitions' payload writes (1,665 to 2,491,
``make repair-classes``), whose clk_port launch now comes later with the port
clock lag; its hold cells fell from 1,295 to 619. ``make power-split``
against run r07 traced its clock power (+0.15 mW) to 45 more leaf buffers of
the tighter tree (+0.09 mW), the SRAM write clocks' branches (+0.08 mW), the
clk_ctl tree (+0.03 mW) and the shift lag chains (+0.03 mW), less the trunk
(-0.05 mW), and found the sequential power 0.05 mW lower.

Release runs at ace5681 (``--release``), which built both levels of both
grades again from the floorplan on, to the same figures as the record: SIGNOFF
PASS for vcarb_port (28 checks), vcarb (29), vcarb_port_1250 (28) and
vcarb_1250 (29), the record check included, and every project check passed at
both grades, the 1.25 GHz grade's flat setup at SS listed in
``signoff/pending_1250``. ``make handoff RUN=r08`` and ``make
handoff-readback`` at each grade on the release databases: the readback passed
at both (the view nowhere more optimistic than flat timing).
