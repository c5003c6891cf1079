Frozen pins and the top's outputs in flat timing: release 1.2
==============================================================

:Commit: ad68991 for the layouts, the recorded sign-off runs of both grades and the hand-off; f48f5e4 for
  the release runs and the project's checks. The flow's files are the same at both; the commits between
  them change the run record, documents and the cell-kinds report script only
:Command: ``make signoff GRADE=1120 SIGNOFF_FLAGS=--record THREADS=7`` and ``make signoff GRADE=1250
  SIGNOFF_FLAGS=--record THREADS=7``, side by side, from a clean checkout with an empty build folder at
  ad68991, then both with ``SIGNOFF_FLAGS=--release`` in the same checkout at f48f5e4; ``make handoff RUN=r09``,
  ``make handoff-readback RUN=r09`` at each grade and ``make handoff-doc RUN=r09``
:Stage reached: GDS at both levels of both grades, the ECO stage, whole sign-off with the release
  bars, the project's checks, the hand-off views and their readback

Run r08 built release 1.2's layouts at 282fbb7 and left two of its targets
open: the 1.25 GHz grade's flat timing read the egress output ``eg_hdr[3]``
at -3.6 ps at SS, and the pins were placed anew in every build, so that they
differed from release 1.1's and between the grades. This run closes both and
builds release 1.2 again. No RTL changed, and the locked testbench is
unchanged. Setup is at SS and hold at FF, in ps, unless said otherwise.

The top's outputs in flat timing
--------------------------------

Flat timing of run r08's 1.25 GHz layouts read ``eg_hdr[3]`` at -3.6 ps:

.. code-block:: text

   524.2  524.2   clock network delay (propagated)
          524.2 ^ u_egress.hdr_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   122.8  647.0 v u_egress.hdr_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    95.5  742.5 v max_length55937/Y (BUFx4_ASAP7_75t_R)
    79.7  822.2 ^ _19381_/Y (INVx1_ASAP7_75t_SL)
    81.5  903.7 ^ output2003/Y (HB1xp67_ASAP7_75t_SL)
          905.8   data arrival time
   439.5 1239.5   clock network delay (propagated)
   -27.0 1212.5   clock uncertainty
     9.7 1222.2   clock reconvergence pessimism
         1222.2 ^ u_port3/entry_trans[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -320.0  902.2   output external delay
           -3.6   slack (VIOLATED)

The same path, timed by the top's flow on the ECO database and sign-off's
extraction (the session of ``make stage-gap``'s sign-off column), read
+50.9 ps:

.. code-block:: text

         1259.7 ^ u_sched.mask_q[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -27.0 1232.7   clock uncertainty
    23.6 1256.3   clock reconvergence pessimism
  -304.9  951.3   output external delay
           50.9   slack (MET)

Flat timing runs in the router's timer, as the flow does, and both take the
reference register's early arrival for an output's setup; sign-off's own
timer takes its late one. Flat timing's reference, near the mean over the whole hierarchy, lies
in a partition (439.5 ps early) and shares only the tree's root with the
launching register (9.7 ps of credit). The flow's, near the top's own mean,
arrives at 459.7 ps early; the flow moved the budget by the estimated 25.0 ps
between the two means, took the shared clock credit off (23.6 ps), and also
took the reference's spread of arrivals (459.7 to 523.4 ps, 63.7 ps) off the
output's maximum delay, as it does in the partition. Flat timing gives no
such credit, so the flow read the path 54.5 ps better than flat timing (49.2
ps of it in the required time), and the egress outputs went unrepaired: the
path above carries an INVx1 and an HB1xp67 at 80 ps each. The top's own sign-off on the partition's views read the path at
+78.1 ps against a reference register in ``u_egress``.

The top's flow now takes neither the spread nor the shared credit off an
output's delays, for setup as before for hold (``align_port_references`` in
``flow/setup.tcl``, 051c6e7). Trial a rebuilt the top from the floorplan on
run r08's partitions at both grades: the 1.25 GHz grade's flat setup went
from -3.6 to +16.6 ps, its worst now inside a partition, the top's ECO stage
read +40.7 ps, and the router left no violation; the 1.12 GHz grade's flat
setup stayed at +17.2 ps. This was the second attempt on the target; run
r08's first had taken the shared clock credit off the outputs' setup
(-9.9 to -3.6 ps).

Frozen pins
-----------

Run r08 had tried twice to place the pins from a list with ``place_pin``, from
release 1.1's hand-off LEFs (8cbd401) and from the 282fbb7 build's own
(85417dd), and the top's router left 4,600 to 5,200 violations along the
partitions' east edges both times. Comparing the floorplan DEFs found the
cause: ``place_pin`` takes a centre and a size, so a pin 69 nm long became
70 nm about a centre moved by 1 nm. The partition's M6 pins then reached
from 148.593 to 148.663 um, 1 nm past its die at 148.662 um, and the top's
M7 pins grew by 1 nm.

The floorplan stages now draw each signal pin whole, one rectangle on one
layer, from ``flow/pins_vcarb_port.txt`` and ``flow/pins_vcarb.txt``
(``place_frozen_pins``; ``make frozen-pins`` writes the lists from hand-off
LEFs with ``scripts/frozen_pins.py``). Drawn from the 282fbb7 build's LEFs,
both floorplan DEFs came out byte for byte as that build's; drawn from
release 1.1's, both levels' pins equal release 1.1's routed DEFs. The lists
in the repository are release 1.1's, for both grades. ``make check-pins``
holds each routed DEF to its list to the nanometre, and its self-test
(``pins_moved``) moves one listed pin by 48 nm and sees the check fail.

Trial b built both levels from the floorplan with release 1.1's pins: at
1.12 GHz (pins alone, in a copy without the outputs' change) no router
violation at either level, the top's ECO stage +92.2 ps and hold +7.7 ps; at
1.25 GHz (pins and the outputs' change) no router violation, the partition's
ECO stage +10.1 ps, its sign-off slack +7.0 ps setup and +7.7 ps hold
(``signoff run --only slack``), the top's ECO stage +31.6 ps and flat setup
+10.1 ps.

The partition's router leaves wire loops on clock nets on M1, which it does
not count as violations and sign-off passes: 3 at 1.12 GHz and 5 at
1.25 GHz in this run (release 1.1 had 2, run r08 none). They are listed in
the README.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - a
     - The top's outputs timed without the reference's spread for setup;
       the top rebuilt from the floorplan on run r08's partitions, both grades
     - 1.25 GHz: flat setup -3.6 -> +16.6, ECO stage +40.7, hold +6.1, no
       violations; 1.12 GHz: flat setup +17.2 as before, ECO stage +92.1,
       hold +5.1
   * - b
     - Release 1.1's pins drawn whole, both levels from the floorplan; at
       1.12 GHz without trial a's change, at 1.25 GHz with it
     - No router violations at either level or grade; 1.12 GHz top +92.2,
       hold +7.7; 1.25 GHz partition sign-off slack +7.0 and +7.7, top ECO
       stage +31.6, hold +5.1, flat setup +10.1
   * - c
     - Outputs timed without the shared clock credit in the partition too;
       both partitions from the floorplan, with the rows 1.6 um beside the
       SRAMs
     - Sign-off's slack +30.3 and +6.9 (1.12 GHz), +16.2 and +5.8 and IR
       passed (1.25 GHz), ``signoff run --only slack,ir``
   * - d
     - Early leaves of the top's core tree delayed after the tree (the
       tree, route and ECO stages on the placement of the record build at
       3a6dc6c)
     - Skew after the tree at 1.12 GHz: a BUFx2 a leaf, 98.3 (an SRAM's
       read clock 88 ps later); with a BUFx6f ahead of SRAMs, 66.8 (a leaf
       of 40 registers 60 ps later); the strongest buffer that reaches the
       threshold, 59.9 in one pass and 48.2 in two, 55.8 routed; 1.25 GHz,
       43.9 after the tree, and the route stage stopped at -195.2 ps on the
       global routes

The trials ran on scratch copies of the repository, their stages started by
hand as make starts them.

Record builds
-------------

Five record builds were started from an empty build folder; the first four
missed a target, or were stopped, once the causes were known.

At 81fa349 (with both changes above):

- ``vcarb_1250``: structure, equiv and rtl failed on a loop through
  ``scan_out[8]``. The hold repair had put a buffer before that port and
  named the net between the buffer and the port after it; the ECO stage then
  moved the port onto a net of its own behind the new port buffer, and the
  old net kept the name ``scan_out[8]``, which the netlist that sign-off
  writes from the layout read as a second driver of the port. The ECO stage
  now renames such a net (0d8aafc).
- ``vcarb_port_1250``: IR failed, 0.88% VSS drop against 0.8%, at two leaf
  clock buffers at the west end of a row beside the east SRAM
  (``clkbuf_leaf_41_clk_core`` and ``clkbuf_leaf_5_clk_port_in`` at 66.5,
  34.0 um). The rows began 2.0 um east of each SRAM and 0.19 um east of the
  first core VSS strap, so the rails' first VSS via lay 5.4 um further east.
  Run r08 had read 0.66% at the same kind of place, with one clock buffer
  there. The rows now stop 1.6 um beside the SRAMs, under both straps
  (1ad903d); on the same partition rebuilt in a scratch copy sign-off read
  0.53%.
- ``vcarb``: hold at FF -0.2 ps on ``u_regs.g_port_reg[0].g_lane[1].u_bound.value_q[2]``
  to ``u_regs.bound_core_q[10]`` (clk_ctl to clk_core), which the ECO stage
  read at +5.1 ps. The top's ECO hold margin is 10 ps since (89ccc16); 20
  endpoints read under 10 ps in that stage.

At c4ee833:

- ``vcarb_port``: output setup at SS -4.2 ps on ``dh_hdr[42]``, 7 outputs
  below zero, where the ECO stage read +21.9 ps; the 1.25 GHz partition's
  ``scan_out[0]`` read +0.4 ps. Sign-off's timer reads an output against the
  reference register's late arrival and gives no credit for the clock path
  that the launching register shares with it; the partition's flow stood
  for the late arrival with the reference's spread but kept its timer's
  credit. Every output is now timed without it, at both levels (d2fb23d).
  Trial c rebuilt both partitions: sign-off's slack +30.3 ps setup and
  +6.9 ps hold at 1.12 GHz, +16.2 ps and +5.8 ps at 1.25 GHz, where the
  credits taken off reached 20 to 54 ps.
- ``vcarb``: IR failed, 2.07% VDD drop against 2.0%, at two leaf clock
  buffers at the east end of a row 1.0 um west of rank 2's unmirrored SRAM
  column (264.3, 89.4 um), whose pins face west. The grid's last M5 straps
  stood 4.3 um before those row ends. A pair of M5 straps a column pitch
  apart now stands 0.2 um inside them (3a6dc6c).

At 3a6dc6c every sign-off run passed at both grades (SIGNOFF PASS at all
four configurations), and every project check at 1.25 GHz; at 1.12 GHz
check-clock-tree failed on the top's clk_core skew, 68.6 ps at SS against
60 ps, from ``u_sched.cand_dcred_q[198]`` (425.8 ps) to
``u_payload_buf.g_rank[0].data_q[186]`` (494.4 ps). The tree builder had
left 62.4 ps after the tree, with the payload buffer's rank 0 last; the same
settings had given 48.8 (run r08), 53.9, 57.0 (the two earlier record
builds) and 29 to 75 ps in run r08's trials. The tree stage now delays the
sinks more than 50 ps before the latest one by a buffer ahead of their clock
pins (``trim_early_leaves``, 47a2874): one a leaf, standing on the leaf's
driver, the strongest of a list of buffers that brings them to the
threshold, before the control clock's lag and again after the repairs and
legalization. In trial d a BUFx2 had first added 60 ps ahead of a leaf of 40
registers and 88 ps ahead of an SRAM's read clock pin, and a scheduler leaf
that stood above the threshold at the first pass ended 10 ps under it after
the repairs; with the strongest buffer that reaches the threshold and the
second pass, the 1.12 GHz top came to 48.2 ps after the tree and 55.8 ps
routed, its ECO stage +92.9 ps setup and +10.0 ps hold.

The build at 47a2874 was stopped within a minute: in trial d the 1.25 GHz
top's one early leaf was an SRAM's read clock, whose buffer added 24 ps to
the SRAM's read paths, and its route stage stopped with -195.2 ps after the
repair on the global routes, against the grade's floor of -150 ps (-89.3 ps
in the build at 3a6dc6c). The 1.25 GHz grade, whose tree had stayed within
49.4 ps routed, delays no leaf (ad68991).

At ad68991:

Every sign-off run gave SIGNOFF PASS (``vcarb_port``, ``vcarb``,
``vcarb_port_1250``, ``vcarb_1250``), and every project check passed at both
grades (ten checks, check-pins among them). The 1.25 GHz top is the same
layout as at 3a6dc6c, figure for figure. Sign-off's figures against run r08's
(the earlier build of release 1.2 at 282fbb7):

.. list-table::
   :header-rows: 1

   * - Figure
     - vcarb_port r08
     - r09
     - vcarb r08
     - r09
     - vcarb_port_1250 r08
     - r09
     - vcarb_1250 r08
     - r09
   * - Setup at SS, ps
     - +14.4
     - +30.3
     - +90.8
     - +91.9
     - +6.4
     - +16.2
     - +42.7
     - +34.4
   * - Hold, ps
     - +8.4
     - +6.9
     - +0.8
     - +9.6
     - +7.6
     - +5.8
     - +5.3
     - +8.3
   * - IR drop
     - 0.49%
     - 0.47%
     - 1.87%
     - 1.61%
     - 0.66%
     - 0.51%
     - 1.75%
     - 1.75%
   * - Placed cells
     - 23,684
     - 23,743
     - 25,361
     - 23,900
     - 24,825
     - 24,604
     - 25,321
     - 25,164
   * - Cell area, um2
     - 3,928.8
     - 3,936.9
     - 3,947.0
     - 3,854.8
     - 3,992.3
     - 3,987.7
     - 3,909.5
     - 3,897.3
   * - Power, mW
     - 23.110
     - 23.074
     - 232.47
     - 232.46
     - 25.074
     - 25.117
     - 252.84
     - 252.77

The top's own clock, sequential and combinational power: 3.55, 3.78 and
2.14 mW at 1.12 GHz (run r08: 3.31, 3.74, 2.30) and 3.65, 4.20 and 2.52 mW
at 1.25 GHz (3.86, 4.19, 2.56). Cells by kind (``make cell-kinds``; clock
tree, hold repair, timing and design repair): partition 493, 1,061, 1,624
and 472, 1,223, 1,893; top 490, 714, 4,819 and 446, 743, 5,449 (1.12 and
1.25 GHz). SLVT 0.3% and 9.2% at 1.12 GHz, 2.6% and 17.7% at 1.25 GHz.

Project checks at 1.12 and 1.25 GHz: flat setup at SS +37.5 and +21.9 ps,
hold at FF +10.0 and +8.6 ps; the top's clk_core skew 55.8 and 49.4 ps at
SS, the hierarchy's 69.8 and 60.4 ps; the top's clk_ctl pairs 35.1 and
33.5 ps (1.12 GHz) and 36.8 and 25.6 ps (1.25 GHz) at SS and FF; every pair
of the partition alone 1.7 and 1.8 ps or more worse than flat timing. The
partition's router left 7 wire loops on clock nets at 1.25 GHz and none at
1.12 GHz.

The hand-off (``make handoff RUN=r09``, ``make handoff-readback RUN=r09``)
read no group below zero: the worst is the link outputs' hold at FF, +7.3 ps
(1.12 GHz), and the AXI4-Lite inputs' and link outputs' hold at FF, +9.3 ps
(1.25 GHz); the egress outputs' setup at SS reads +129.9 and +40.0 ps in the
views. ``make stage-gap`` and ``make power-split`` were not run again on
this build; their tables in run r08's record are of run r08's layouts.

``make repair-classes``: the top's timing and design repair counts 4,819
cells at 1.12 GHz (place 3,802, tree 823, route 189, ECO 5) and 5,449 at
1.25 GHz (4,206, 984, 247, 12). The largest class at 1.12 GHz is the
partitions' payload writes to the ranks' registers, 1,715 (2,491 in run
r08), then nets between gates without a hierarchical name, 1,179, and the
partitions' candidates and headers, 425.

Release runs
------------

At f48f5e4, in the checkout of the record build (no stage was built again):
``make signoff GRADE=1250 SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for
``vcarb_port_1250`` and ``vcarb_1250`` and passed every project check.
``make signoff GRADE=1120 SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for
``vcarb_port`` and passed every project check, but its run on ``vcarb`` was
killed by the machine's out-of-memory killer after its placement check, while
a CI test of the same commit ran beside it; ``signoff run signoff/vcarb.toml
--release`` alone then gave SIGNOFF PASS (30 checks passed, the record check
among them), with the recorded figures. The CI test (``bash .ci/run`` on a
clean clone of f48f5e4 with an empty home folder) passed both grades.

