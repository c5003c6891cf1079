Release 1.4: three port defects mended on a new base
====================================================

:Commit: ccc40e6 for the RTL and the layouts of both grades; e54dd83 for the recorded sign-off runs, the
  project's checks and the digest comparison, whose stage inputs are those of ccc40e6 (the commits between
  add the testbench patches, the bench's copy in the build, the checks of the added tests, the digests and
  documents); the release runs ran at e54dd83 on the same build, and the commits after it change
  documents, run records and the pending rows' text only
:Command: ``make gds-port views-port gds-top picture-port picture-top`` at both grades, side by side, in a
  clean clone with an empty build folder at ccc40e6 (seven threads, pinned); ``make signoff
  SIGNOFF_FLAGS=--record`` at both grades in the same clone at e54dd83, which rebuilt no stage and ran the
  project's fifteen checks; ``signoff run signoff/NAME.toml --release -j 4 --out FOLDER`` for each of the
  four configurations, each into a folder of its own
:Stage reached: GDS of both levels at both grades, the whole sign-off of all four configurations, the
  project's checks and the comparison of the rebuilt base with the new digests

Release 1.3 had three defects that show at the block's ports with input that
the documents allow: a header of a moved TC sent right after the TCMAP write
response was taken under the old map, WEIGHT had no effect when a VC's
candidates were of one type with fewer than 32 data credits, and the
AXI4-Lite port took a write's second half while the core reset alone was in
effect. This run lays out the mended RTL. Setup is at SS and hold at FF, in
ps, unless said otherwise.

Why a new base
--------------

The mends need more than the spares hold. The top's synthesized netlist at
1.12 GHz grows from 16,021 cells and 5,543 flops (release 1.3's base RTL)
to 16,874 cells and 5,552 flops, and the scheduler's mend alone needs 72 new
flops (``data_after_q``) and a subtractor and four comparators a lane, against
the top's 549 spare cells in 47 groups of 11 to 14. The new base keeps the
partition (its RTL did not change, and its layouts equal release 1.3's
digests at both grades), the pins, outline, floorplan and flow; ECO 1's
IRQ_FORCE is now in the RTL.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
   * - A moved TC's header taken under the old map (review row X1)
     - The TCMAP value reached the partition's ready register about two
       clk_port cycles after ``axi_bvalid`` rose.
     - TCMAP_N takes the write at the clk_ctl edge at which ``axi_bvalid``
       rises, from the write channel itself (``reg_*_now`` of
       ``vcarb_axil``), and the partitions read the map from that register.
       The receive path holds the new map one core edge later (2fa4cf0).
   * - WEIGHT without effect under scarce credit (row X2)
     - In the cycle after a grant, the lane's candidates needed 2 header and
       32 data credits whatever they needed.
     - The lane's picked candidate's data credits are subtracted each cycle
       and registered (``data_after_q``); after a grant a candidate of the
       lane needs a second header credit and its own data credits out of
       that (ccc40e6).
   * - AXI4-Lite beats taken in a core reset (row X3)
     - The readies and handshakes of a transaction that had left IDLE saw
       only the clk_ctl reset.
     - They are masked while the core reset holds the registers (8f4f443).

Two first attempts missed and were replaced, both in this session's
commits. The first TCMAP mend (8a2db9a) copied a map write into the core copy
at the first core edge after the response: where the response's handshake
edge is also a clk_port edge, a header sent on that edge still transferred
under the old map (review row X4; found in RTL simulation of the header on
each clk_port phase, eight of eight trials at that phase). The first
scheduler mend (3e07f53) subtracted every candidate's data credits and muxed
the results by the grant: the top grew by about 1,700 synthesized cells, and
global routing overflowed at the notch corner, where the scheduler lies
(review row X5):

.. list-table::
   :header-rows: 1

   * - Top, 1.12 GHz, global route
     - Release 1.3's RTL
     - First scheduler mend
     - Final mends
   * - Overflow before incremental repair
     - 1,137
     - 13,822
     - 3,550
   * - Setup after repair at global route
     - +20.1 ps
     - -192.4 ps (stopped, below the flow's -80 ps)
     - -45.9 ps
   * - Setup after the routed repair (ECO) stage, flow's extraction
     - 
     - 
     - +93.9 ps

Release 1.3's column comes from a build of commit 34cf187's top to global
route on the same partition, made for this comparison. At 1.25 GHz the first
mend read -238.6 ps at global route and -106.6 ps after repair, and that
build was stopped in detailed routing; the final mends read -81.2 ps after
repair there and +35.9 ps after the routed repair stage.

The added tests
---------------

The committed testbench is locked, so the tests are patches in
``tests/bench``, applied in order to a copy (*Liskeard-VCARB implementation
plan*, section *Freezing the base*, paragraph *Added tests*). Each test
fails on the RTL before the mends (e3a2eb7, release 1.3's RTL with
IRQ_FORCE) and on the RTL with only its own mend taken out, and passes on
the mended RTL (Poppy, seed 1):

.. list-table::
   :header-rows: 1

   * - Test (run)
     - RTL before the mends and with its own mend out
     - Mended RTL
   * - ``tcmap_move`` (regs)
     - ``rx3_hdr_ready high at the clk_port3 edge 2 core edges after the
       TCMAP_3 response, with an entry of the moved TC waiting``; on the
       first mend (8a2db9a) the same at 0 core edges
     - pass, at both phases, with and without an entry
   * - ``weight_credit`` (sched)
     - ``29 of 43 runs differ from WEIGHT 1, 2, 3`` at 0 NP data credits to
       spare, and likewise at 2, 8 and 31; 32 passes
     - pass
   * - ``axil_core_reset`` (resets, both runs)
     - ``awready 0 wready 1 arready 0 at the fabric edge 6 core edges after
       rst_core_n fell``, the write answered during the reset and the
       register reading its reset value afterwards
     - pass

All twelve runs of the patched bench pass in Poppy at both clock periods and
in the sign-off command's bench check (Verilator) at both grades. ``make
check-mends-depth10`` runs the three tests alone at WINDOW_DEPTH 10 (the
last patch gives each a run name of its own); they pass there at both clock
periods.

The first record run, at bfc168a, stopped on the partition's sign-off: its
gate-level runs and its mutant baseline (the RTL as read for mutants) failed
``tcmap_move`` with ``#68 ... was taken at core edge 31171, before #67 ...
left at 31171``. Those runs reseed the testbench and order the divided
clocks' events otherwise, and the second write transferred on the edge at
which the first left the egress. The rule asks only that it waits until the
windows hold no entry of the TC, and an entry leaves the window at the core
edge after its grant, seven or more core cycles before it leaves the egress.
The check against the egress departure was dropped (e54dd83); the ready
check, the VC, payload and credit checks stay, and the test still fails on
both RTL versions above. The record was then run again from its start.

Layout
------

The partition's layouts equal release 1.3's digests at both grades. The top
was laid out again from synthesis, with the same flow, settings, pins and
outline:

.. code-block:: text

   flow: global route, setup -108.4 ps, hold -2.5 ps                  (top, 1.12 GHz)
   flow: repaired global route, setup -45.9 ps, hold 1.0 ps
   ECO stage: setup func SS +93.9, hold FF +10.3, 0 router violations
   flow: global route, setup -108.6 ps, hold -5.4 ps                  (top, 1.25 GHz)
   flow: repaired global route, setup -81.2 ps, hold -7.6 ps
   ECO stage: setup func SS +35.9, hold FF +10.1, 0 router violations

``make base-digest`` wrote the four digests of the build in the working
checkout into ``runs/base_digests.txt`` (bfc168a). The record build in a
clean clone gave the same four, and ``make check-base-digest`` passed at both
grades in the record run:

.. code-block:: text

   PASS base-digest vcarb_port_1120: ... matches runs/base_digests.txt (c940c290af0046e4)
   PASS base-digest vcarb_1120: ... matches runs/base_digests.txt (349aec6f26d4a80e)
   PASS base-digest vcarb_port_1250: ... matches runs/base_digests.txt (a3c8554ca932d3b4)
   PASS base-digest vcarb_1250: ... matches runs/base_digests.txt (c9c81be54425c01a)

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at e54dd83 rebuilt no stage:

.. code-block:: text

   SIGNOFF PASS vcarb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcarb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vcarb_port_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcarb_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS checks: check-grade-designs check-divider-phase check-reset-x check-slvt check-workload-depth10
     check-mends-depth10 check-scan-shift check-utilization check-pins check-spares-port check-spares-top
     check-rails-port check-rails-top check-clock-tree check-flat-timing              (both grades)

.. list-table::
   :header-rows: 1

   * - Top
     - 1.12 GHz: r11 / r13
     - 1.25 GHz: r11 / r13
   * - Setup at SS, both modes
     - +95.2 / +87.2
     - +24.9 / +45.3
   * - Hold at SS and FF, both modes
     - +7.5 / +9.1
     - +7.0 / +9.5
   * - Flat timing, setup at SS / hold at FF (check-flat-timing)
     - not in r11's record / +27.2, +9.2
     - not in r11's record / +16.0, +8.8
   * - clk_core skew of the top at SS (check-clock-tree)
     - 55.5 / 40.8
     - 47.3 / 48.9
   * - clk_ctl-to-clk_core, clk_core-to-clk_ctl pairs at SS
     - +19.6, -21.6 / +14.8, -24.3
     - -40.6, +27.3 / +25.2, +20.8
   * - clk_ctl to the partitions' clk_core (new pairs, limit 120 ps), largest at SS / FF
     - none / 24.2, 28.9
     - none / 18.8, 28.6
   * - IR drop (top, with the partition)
     - 1.62% (2.09%) / 1.62% (2.09%)
     - 1.76% (2.27%) / 1.76% (2.27%)
   * - Cells placed, SLVT share (check-slvt)
     - 24,257 / 25,271, 8.7%
     - 25,014 / 25,572, 17.2%
   * - Spares (check-spares): groups, cells, share of cell area
     - 47, 549 / 50, 587, 1.82%
     - 43, 502 / 46, 536, 1.67%
   * - Power at the workload (all levels)
     - 232.41 / 232.35 mW
     - 252.67 / 252.70 mW

The partition signed off with its release 1.3 figures: setup +19.2 and
+24.6 ps, hold +7.9 and +7.8 ps, IR drop 0.47% and 0.51%. The workload gave
28 beats in 32 with no hold-off at WINDOW_DEPTH 16 (sign-off) and 10
(check-workload-depth10) at both grades. Mutants: 93.3% (90.0% in control
logic) of the partition's and 86.7% (95.0%) of the top's; coverage 98.8% /
99.4% and 99.2% / 99.5% of lines and branches. The new pairs from the TC
map registers (clk_ctl) into the partitions (clk_core) are timed and bounded
by check-clock-tree at 120 ps like the other pairs across the hierarchy.

Release runs
------------

The release runs (``signoff run signoff/NAME.toml --release -j 4 --out FOLDER``, each into a folder of
its own) ran at e54dd83 on the record build, beside the record's checks and a CI test:

.. code-block:: text

   SIGNOFF PASS vcarb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcarb_port_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcarb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vcarb_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The machine fell to 5 GB of free memory while the CI test's checks ran beside
four sign-off runs, so the first release run of ``vcarb_1250`` was stopped by
hand and run again from its start; the verdict above is the second run's. A
copy of it started later at six cores was stopped unfinished when it passed.

CI test: ``bash .ci/run`` with an empty HOME in a clean clone of c62c2d1,
whose build folder held a copy of the record build's layouts (so no layout
stage ran again), passed both grades: ``PASS ci: grades 1120 1250``.

Not run or not closed
---------------------

- ``make stage-gap``, ``make power-split`` and the hand-off (``make
  handoff``, ``make handoff-readback``) were not run on run r13's build; the
  integration notes' hand-off figures are still run r09's.
- The top's clk_core skew (40.8 and 48.9 ps) is still not bounded by the
  flow (review row V1).
- The committed bench runs that fill windows do not run at WINDOW_DEPTH 10;
  only the workload and the three added tests are checked there.
- The VC3 part of the scheduler's defect (a slot change between two cycles)
  has no test of its own; ``tcmap_move`` covers port 3 and TC1 only.
- The twelve bench runs took 42 to 45 s together in the sign-off command's
  bench checks of this run, over its guide of 40 s (a note).
