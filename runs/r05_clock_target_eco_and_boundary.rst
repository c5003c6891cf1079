One clock target, leaf-ordered chains and an ECO stage
======================================================

:Commit: 32c446f for the sign-off runs and checks; the layout was built at 288de52 in the same checkout, and
  32c446f changes only the GDS merge, so only the GDS was built again (later commits change only documents)
:Command: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder at 288de52,
  then ``make signoff SIGNOFF_FLAGS=--record`` again in it at 32c446f
:Stage reached: GDS at both levels, the ECO stage, whole sign-off at both levels, the project's checks

Two earlier builds of the same flow decided the last two commits. At 9257e59 the
partition passed its whole sign-off, and the top failed ``electrical``: twelve
egress inputs had lost their port buffers at placement, because the
floorplan kept only BUF cells from repairs and ``buffer_ports`` had placed
HB1xp67 cells (fixed in f9d5c24). At f9d5c24 the top failed ``drc`` on rule
M4.W.3 with 91 markers over the partitions' SRAMs, where the SRAM straps had
taken the core straps' new width of 0.216 um (fixed in 288de52). At 288de52 the
partition passed again, and the top failed ``lvs``: the partition's via
``VIA_VIA45_1_2_58_58`` had a larger enclosure than the top's via of the same
name, and the GDS merge drew the partition with the top's (fixed in 32c446f,
which renames such a via in the partition's copy before the merge). The first of
these builds also showed that ``--record`` and ``--release`` cannot be given
together: a release compares with the record, which a run of its own writes.

Clock trees
-----------

Run r04 had clk_core at 399 ps and the divided clocks at 511 to 529 ps at SS,
because each tree had its own target. The partition's core tree now waits
behind a chain of BUFx2 cells between the clk_core pin and the tree's root,
after the divider's tap, until its registers reach the mean of the port
registers at SS. The top's tree builder follows through the partition's
timing view, so the top's core registers move with it. The divider flop of
clk_ctl and its root buffer take SLVT masters of higher drive. An SLVT mux
and tree for clk_ctl were tried first and put clk_ctl 105 ps ahead of
clk_core, so they stay as built.

In this run one stage of 30.7 ps met the 26.8 ps that the partition needed.
The chain takes at least one stage: in the build at f9d5c24 the tree alone
came within 3.4 ps of the target and the stage added 29.8 ps.

.. list-table::
   :header-rows: 1

   * - Largest skew at registers that exchange data (check-clock-tree)
     - r04, SS
     - r05, SS
     - r05, FF
   * - clk_core and clk_port in a partition
     - 131 to 138 ps
     - 33 to 35 ps
     - 32 to 36 ps
   * - Partition clk_port to the top's clk_core
     - 120 to 134 ps
     - 77 to 91 ps
     - 70 to 82 ps
   * - clk_ctl and clk_core at the top
     - 153 to 158 ps
     - 15 to 47 ps
     - 9 to 27 ps

Insertion from the clk_core pin at SS is 474 ps for clk_core, 414 ps for
clk_ctl and 486 to 496 ps for clk_port (limits 650 and 765 ps). Skew within a
level is 35 ps in a partition and 54 ps at the top at SS (limit 60 ps), and
84 ps across the hierarchy (limit 120 ps). The pairs between the partitions'
clk_port registers and the top's landing registers stay above the 80 ps that
the trees aim at: the top's clk_core registers came 40 ps earlier than the
partitions' core registers in this build, and each new tree moves them.
These figures are check-clock-tree's in the CI run of the same flow at
32c446f, whose layout equals that of this run.

Hold cells
----------

A scan link from a flop's QN to its neighbour's SI has about 20 ps of hold
slack at FF (clock-to-output less the hold time and the 10 ps uncertainty).
The 5% derate on the clock paths below the point where two flops' clocks part
takes most of it when they hang on different leaves. Stitched by place, 2,978
of 5,530 links in a partition crossed leaves, and a 20 ps hold margin padded
nearly every link (3,469 buffers after the tree in one trial). The chains are
now ordered after the tree by clock, then by leaf, each leaf walked from its
nearest flop; 4,994 links share a leaf in a partition and 4,796 of 5,524 at
the top. The hold margin is 5 ps after the tree and at global route, and the
ECO stage repairs on the routed parasitics with 8 ps (partition) and 5 ps
(top). The first stitching after the tree also moved the chain's way out to
scan_out onto the new last flop, which broke equivalence where that way shared
a buffer with the old last flop's loads; the last flop now stays last, and the
cts database was proved equal to the RTL again.

Most of the top's hold cells are on the payload SRAMs' inputs, which need
about 50 ps of hold at every corner, so the top's count fell less.

.. list-table::
   :header-rows: 1

   * - Routed cells by kind (make cell-kinds)
     - Partition r04
     - Partition r05
     - Top r04
     - Top r05
   * - Synthesized standard cells
     - 19,485
     - 19,514
     - 16,397
     - 15,983
   * - Clock tree
     - 508
     - 504
     - 356
     - 437
   * - Hold repair
     - 2,406
     - 830
     - 4,313
     - 3,489
   * - Timing and design repair
     - 1,775
     - 1,692
     - 9,727
     - 8,523
   * - Port and pin buffers
     - 1,023
     - 1,022
     - 1,931
     - 2,188
   * - Placed standard cells, taps left out
     - 25,356
     - 23,739
     - 33,405
     - 31,267

ECO stage
---------

The partition's route stage read hold +2.2 ps at FF, under the stage's 8 ps
margin. The ECO stage's first round on the routed parasitics gave +8.8 ps,
with 0 router violations after its incremental routing::

  [INFO RCX-0910] Routed: setup slack 13.213, total 0.000, hold slack 2.157, pins at or over limits 0.
  [INFO RCX-0911] Round 1 kept: setup slack 13.213, total 0.000, hold slack 8.761, pins at or over limits 0.

In the build at f9d5c24 the same stage took the partition's setup from
-1.9 ps to +17.7 ps. At the top the routed layout met its margins (setup
+75.0 ps, hold +10.0 ps at FF), and the stage's round mended slew and load
limits on 37 of 38 pins.

Flow against sign-off at the boundary
-------------------------------------

In run r04 the route stage read ``pw_data[235]`` 0.3 ps short and sign-off
+26.6 ps. Two causes were found by timing the same path in both sessions:

- Sign-off reads one corner a session and takes the register nearest that
  corner's mean as a port's reference. The flow read the constraints with all
  scenes loaded, where the constraints' helper takes one register for every
  corner; it stood 12 ps off the mean at SS in one build.
- For an output, the router's timer takes the reference register's early
  arrival for setup and its late one for hold, and sign-off's timer the late
  one and the early one: 44 ps at SS, in both checks.

The flow now sets each port delay again in each scene against the register
nearest that scene's mean, and each output's by that register's spread. On
one partition layout the flow then read setup +11.7 ps on ``pw_data[55]``
and sign-off +23.3 ps; the rest is the flow's own extraction, which read the
same internal path (``u_credit.acc_data[41]``) 6 ps slower than sign-off's.
The flow is not always the more pessimistic: in this run it read the
partition's worst setup at +13.3 ps where sign-off read +12.5 ps (an SRAM read
path into ``dh_age[15]``), and in the build at f9d5c24 the worst output at
+17.7 ps where sign-off read +14.8 ps. The ECO stage's 5 ps setup margin
covers both; the flow's slack is trusted to within about 3 ps.

Results
-------

Sign-off results are in the table below; the summary lines are quoted after
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcarb_port``
     - ``vcarb``
   * - Setup WNS at SS, sign-off
     - +12.5 ps
     - +87.1 ps
   * - Hold WNS, sign-off
     - +7.5 ps
     - +9.7 ps
   * - Static IR drop (limit)
     - 0.55% (1.0%)
     - 1.87% (2.0%)
   * - Mutants caught, control mutants
     - 93.3%, 90.0%
     - 86.7%, 95.0%
   * - Coverage, lines and branches
     - 98.8%, 99.4%
     - 99.4%, 98.9%
   * - Sign-off verdict
     - PASS
     - FAIL on drc only

::

  SIGNOFF PASS vcarb_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.012509 ns (at least 0), u_hdr_store.g_lane[2].u_sram/rdata_out[0] to dh_age[15]$_DFF_P_/D
  output_setup/func/SS 0.016493 ns (at least 0), u_rx.data_q[154]$_DFF_P_/QN to pw_data[154]
  hold/func/SS 0.029583 ns (at least 0), gnt_slot_q[2]$_DFF_P_/QN to u_pick.cand_slot[37]$_DFF_P_/SI
  FAIL  drc          3 of 4 items passed, 906 s
          fail rule/M4.W.3: 52 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (29.53, 37.92) in vcarb, ...
  SIGNOFF FAIL vcarb (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The M4.W.3 markers lie inside ``u_port0`` over its SRAMs. They came with the
partition's M5 core straps at 0.216 um (0.12 um gave 1.004% of IR drop, over
the partition's 1.0%); keeping the SRAM straps at 0.12 um took them from 91
to 52. The partition's own run samples the deck's windows and found none. Next:
find which via stack under the wide straps draws the even-width M4 shape, or
reach the IR share with a denser M5 pitch at 0.12 um.

Flat timing (check-flat-timing, in the CI run of the same layout) reads setup
+24.2 ps at SS and hold -1.6 ps at FF in the functional mode (-0.9 ps in
shift), from ``u_deadline.late_count_q[11]`` to the top's ``scan_out[8]``,
which the top alone times at +10.0 ps: flat timing takes the output's
reference register near the mean over the partitions' registers too. The
build at f9d5c24 had missed instead by 7.6 ps in shift between u_port1's
clk_core and clk_port registers. Both show that the hold margin of the paths
across the hierarchy is thin; the miss is listed in the open items. All other
project checks pass (divider phase on the RTL and routed netlists, reset-x,
SLVT share 0.3% and 7.0%, workload at depth 10, scan shift, utilization,
clock tree).
