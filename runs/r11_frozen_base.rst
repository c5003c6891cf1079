The frozen base of release 1.3
==============================

:Commit: 88a2b61 for the layouts and the recorded sign-off runs of both grades; the freeze commit after it
  adds this record, the digests and the digest comparison in ``make signoff`` and CI
:Command: ``make signoff GRADE=1120 SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1250
  SIGNOFF_FLAGS=--record``, side by side, from a clean checkout with an empty build folder at 88a2b61 (seven
  threads, pinned); then ``scripts/layout_digest.py`` on the four routed layouts, ``make stage-gap`` and
  ``make power-split`` at each grade
:Stage reached: GDS at both levels of both grades, the routed repair stage, whole sign-off, the project's
  checks, and the digests of the frozen base

Run r10 built the base with spare cells but left it unfrozen, because at
1.25 GHz one pair of the top's clk_ctl and clk_core registers in u_regs lay
65.2 ps apart against the plan's 60 ps. This run closes that pair, signs the
base off again at both grades, and freezes it. No RTL, testbench or
constraint changed.

The control clock's lag
-----------------------

The tree stage delays the control clock with buffers ahead of its clock mux
until its registers reach the core registers. Two things were wrong with that
aim:

- It aimed at the mean of every clk_core register, while the check bounds the
  pairs that exchange data. The lag now aims the middle of the clk_ctl
  registers' span at the middle of the span of the 1,359 core registers that
  exchange data with them (``partner_clock_pins`` in ``flow/setup.tcl``).
  On r10's placement this alone changed nothing at 1.25 GHz (three stages
  either way) and took one stage off at 1.12 GHz.
- The tree stage times the divided clock's way from the divider flop to its
  mux as signal wire. The routed way is faster: clk_ctl's source latency fell
  from 290.9 to 261.9 ps between the tree and route stages of r10 at
  1.25 GHz, and its registers ended 42 ps before the middle of their
  partners (12 ps at 1.12 GHz). The route stage now measures the lag again on
  the global routes and adds stages where it falls short, each placed and
  routed before the next is judged.

.. code-block:: text

   flow: clk_ctl registers' span centred at 439.3 ps, their clk_core partners' at 470.7 ps in func_SS;
         1 stages before u_ctl_clock_mux.u_mux/B1 bring clk_ctl to 462.4 ps        (route stage, 1.25 GHz)
   flow: clk_ctl registers' span centred at 446.6 ps, their clk_core partners' at 493.3 ps in func_SS;
         2 stages before u_ctl_clock_mux.u_mux/B1 bring clk_ctl to 492.7 ps        (route stage, 1.12 GHz)

check-clock-tree on the routed layouts, largest difference between registers
that exchange data, at SS:

.. list-table::
   :header-rows: 1

   * - Pair, top
     - r10, 1.12 GHz
     - r11, 1.12 GHz
     - r10, 1.25 GHz
     - r11, 1.25 GHz
   * - clk_ctl to clk_core
     - not recorded
     - +19.6 ps
     - -65.2 ps
     - -40.6 ps
   * - clk_core to clk_ctl
     - not recorded
     - -21.6 ps
     - +51.6 ps
     - +27.3 ps
   * - clk_core skew, top
     - 58.4 ps
     - 55.5 ps
     - 46.6 ps
     - 47.3 ps

Setup at the 1.25 GHz top fell from +42.2 ps (r10, u_sched.last_q[37] to
u_sched.spend_dcred_q[24]) to +24.9 ps (u_sched.last_q[41] to
u_sched.gnt_vc_q[7]), a clk_core path inside the scheduler that the new
tree and its repairs left tighter; its cause was not analysed further. The
partition's layouts equal run r10's digests at both grades, so the
partition rebuilt identically from 2edb293 to 88a2b61.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, recorded)
     - ``vcarb_port``
     - ``vcarb``
     - ``vcarb_port_1250``
     - ``vcarb_1250``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS, both modes
     - +19.2 ps
     - +95.2 ps
     - +24.6 ps
     - +24.9 ps
   * - Hold at SS and FF, both modes
     - +7.9 ps
     - +7.5 ps
     - +7.8 ps
     - +7.0 ps
   * - Static IR drop, share of 3%
     - 0.47%
     - 1.62%
     - 0.51%
     - 1.76%
   * - Cells placed, spares included
     - 24,111
     - 24,257
     - 24,880
     - 25,014
   * - Cell area
     - 3,984.6 um2
     - 3,872.9 um2
     - 4,017.0 um2
     - 3,884.2 um2
   * - The top's own power: clock, sequential, combinational
     -
     - 3.06, 3.86, 2.10 mW
     -
     - 3.55, 4.26, 2.34 mW

Every project check passed at both grades (``make checks``, fourteen checks),
and so did check-route at both levels. The spares, by ``make check-spares-port
check-spares-top``:

.. code-block:: text

   PASS check-spares vcarb_port: 22 groups (4 control), 268 spares, 37.8 um2, share 0.95%, largest distance 16.78 um of 30, 44 spare flops ...
   PASS check-spares vcarb: 47 groups (24 control), 549 spares, 67.4 um2, share 1.74%, largest distance 22.20 um of 30, 55 spare flops ...
   PASS check-spares vcarb_port: 23 groups (4 control), 280 spares, 39.5 um2, share 0.98%, largest distance 16.60 um of 30, 46 spare flops ...
   PASS check-spares vcarb: 43 groups (22 control), 502 spares, 61.5 um2, share 1.58%, largest distance 22.19 um of 30, 50 spare flops ...

The first two lines are the 1.12 GHz grade and the last two the 1.25 GHz
grade.

The freeze
----------

``runs/base_digests.txt`` holds the digest of each grade's routed layout at
both levels, written by ``scripts/layout_digest.py`` from the four
``eco/eco.def`` files of this run (rows, vias, cells with masters, places and
orientations, pins, and the wires and vias of every signal and supply net):

.. list-table::
   :header-rows: 1

   * - Layout
     - Digest (first 16 digits)
   * - ``vcarb_port``, 1.12 GHz
     - c940c290af0046e4
   * - ``vcarb``, 1.12 GHz
     - 75058e9e5f21d175
   * - ``vcarb_port``, 1.25 GHz
     - a3c8554ca932d3b4
   * - ``vcarb``, 1.25 GHz
     - c615691773089aa1

From the freeze commit on, ``make signoff`` and CI end with ``make
check-base-digest``, which fails when a rebuilt base differs, and the RTL,
testbench, constraints and the base's flow scripts and settings do not
change. The comparison ran here on these layouts only; whether a rebuild
gives the same digests is first seen in the next clean build.

Not run or not closed
---------------------

- The top's clk_core skew (55.5 ps at 1.12 GHz) is still the tree builder's
  draw evened out by the router's repair, which counts sinks that are early
  on purpose; no means of the flow bounds it (finding 1 of release 1.2's
  reading stays open).
- ``make stage-gap`` and ``make power-split`` ran on this build after the
  sign-off runs; their figures are in the release record.
