Cell and hold recovery at the top, and release 1.1
==================================================

:Commit: 7f09b39 for the layout and the recorded sign-off runs; 9222943 for the release runs, the
  project's checks and the hand-off, which differs from 7f09b39 only in documents and the sign-off record
:Command: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder at
  7f09b39, then ``make signoff SIGNOFF_FLAGS=--release`` in the same checkout at 9222943, which
  rebuilt no layout stage; ``make handoff RUN=r07`` and ``make handoff-readback`` on its databases
:Stage reached: GDS at both levels, the ECO stage, whole sign-off at both levels with the release bars,
  the project's checks, the hand-off views and their readback

Release 1.0 was signed off with 14,000 cells of repair at the top beside
16,000 of function. This run takes out the cells that the closure had added
for reasons other than the function, and gives the top's view the margin an
integrator needs. The partition's flow changed only in its ECO stage, which
repairs hold from clk_core to clk_port with the margin that flat timing needs
(review row T5); up to that stage its layout is release 1.0's (the scripts of
5e2aaa3 rebuilt its eco.def to the byte).

Causes
------

Read on release 1.0's databases (scratch timing sessions of the routed top,
``make repair-classes``, cell counts by sink):

- **Hold on the global routes.** The top's clock nets read 10 to 20 ps
  slower at FF on the global routes than after the tree stage and after
  extraction, and hold between registers 30 to 100 ps worse. The hold repair
  there added 2,645 of the top's 4,711 hold cells; the ends they padded met
  hold by 56 to 90 ps after extraction (``u_regs.bound_core_q``,
  ``u_egress.hdr_q``, ``u_sched.cand_slot_q``). Four of them, 126 ps at SS,
  stood at ``u_egress.hdr_q[118]``'s input on the worst setup path from
  ``u_egress.read_entry_q[1]``: that is the 43 ps that release 1.0 lost
  against run r05. The router's setup repair on the global routes pads hold as
  well, whatever hold margin it is given.
- **The placer's kept repairs.** Timing-driven global placement kept its
  buffers in the netlist: 12,681 rebuffer cells after placement, 7,163 at
  the end. By net class, 1,588 stood before the payload SRAMs, 1,740 on the
  partitions' payload writes and 843 between the ranks and the egress, on
  paths with hundreds of ps of setup to spare; 7,464 of the 8,523 repair
  cells came from placement.
- **The SRAMs' hold.** 1,870 hold cells padded the SRAMs' write data. An
  SRAM's write clock came up to 33 ps after the registers that feed it
  (these sit behind the rank's clock gate), against its 50 ps of hold.
- **The outputs' hold bound.** The bound took the top reference's whole
  spread of arrivals (30 ps at FF) off every output's minimum delay. What it
  stood for is the credit that the flow's timer gives an output's hold for
  the clock path its register shares with the top's reference register:
  7.9 ps at FF on ``irq``, ``scan_out[8]`` and ``eg_data[5]``. Flat timing's
  reference register lies in a partition and shares almost none.
- **Tie cells.** 1,024 of the 1,031 tie cells tied one SRAM write-mask pin
  each (5 fF a pin).

Trial builds
------------

Each trial rebuilt the top from placement or from the tree stage on
release 1.0's partition and synthesized netlist, in a scratch folder, and was
judged by the flow's own timing, the cell counts and, where named, sign-off's
slack, electrical, clock and power checks (``signoff run --only``),
check-flat-timing and the hand-off readback. Setup is at SS, hold at FF, in ps.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - a
     - No hold repair on the global routes (release 1.0's tree)
     - Hold cells 4,711 to 2,389 (the ECO stage added 323); flow setup
       28.5 to 51.5
   * - b
     - Placement keeps none of the placer's repairs
     - Repair cells 8,523 to 3,737; hold cells 6,175 (the buffers before
       the SRAMs had served as hold delay); flow setup 5.9
   * - c
     - SRAM clocks one stage earlier from the built tree: leaf buffers
       removed; moved up a level; pins off the tree and hung by their own
       buffer on a net chosen by arrival
     - Registers' skew 149 ps; 70.7 ps, or the SRAMs only 6 ps ahead; SRAMs
       -51 to +20 ps at SS and -37 to +56 ps at FF from the registers. None
       kept
   * - d
     - b, a, and no bound on the outputs' hold
     - Hold 2,776, repair 4,090, placed 26,198, area 3,990 um2; sign-off
       setup +25.0, hold +2.2; flat hold +1.1
   * - e
     - d, SRAM pins built 25 ps ahead by the tree builder's pin latencies
     - The whole tree 36 ps later; hold cells after the tree 2,302 against
       2,611. Not kept
   * - f
     - d, setup repaired to a 60 ps margin
     - Sign-off setup +92.6 for 16 um2; electrical fails: an output
       buffer 100 um from ``eg_port[1]`` (429 ps of slew, 26.6 fF)
   * - g
     - d, hold repaired with the HB delay cells
     - Hold cells after the tree 1,386 against 2,611; the setup repair on
       the global routes padded 1,524 more
   * - h
     - Tie cells shared per SRAM and level
     - 1,031 tie cells to 22
   * - i
     - f, g, h, and the global routes' setup repair with a -60 ps hold
       margin
     - Hold 1,769, repair 4,312, placed 24,447, area 3,888; sign-off setup
       +78.8, hold +6.6; electrical fails as in f
   * - j
     - i, output buffers placed at their pins
     - Hold 2,182, repair 4,231, area 3,899; sign-off setup +87.2, hold +2.7,
       electrical passes; flat hold +0.4 at ``irq``
   * - k
     - j, each SRAM's write clock buffer above its registers' clock gate
     - Hold 1,339, repair 4,196, placed 23,921, area 3,822; flow setup 77.5
   * - m
     - k, the outputs' shared clock path credit measured and taken off
     - Hold 1,385, repair 4,451, area 3,846; sign-off setup +71.2, hold +6.0,
       electrical and clocks pass; flat hold +3.0 (inside the partitions),
       outputs no longer the worst; readback: link outputs' hold -5.9 at FF
       (flat +29.6), egress inputs' hold 0.1 ps optimistic at SS
   * - n
     - m, the hold repair after the tree told to keep the setup margin
     - No change (flow setup 62.6); two hold cells from the global routes'
       setup repair on the worst path (64 ps at SS)
   * - o
     - m, the global routes' setup repair with a -1000 ps hold margin
     - The same layout as m: the margin does not stop that padding
   * - p
     - m, a 15 ps hold guard on the link outputs, and no setup repair on
       the global routes
     - Hold 1,394, repair 4,153, area 3,812; flow setup 62.4. With the
       global routes' setup repair still on, the guard had cost 857 more
       hold cells there (2,242)
   * - q
     - p, setup margin 90 ps (the flow of 5e2aaa3)
     - Hold 1,403, repair 4,109, placed 23,813, area 3,822; sign-off setup
       +97.6, hold +3.2, electrical and power pass; readback passes (link
       outputs +11.1 at FF); flat hold +2.2 inside the partitions

   * - r
     - q, with the last full row under the notch cut back west of its corner
       (the flow of 782ae22)
     - Hold 984, repair 4,504, placed 23,895, area 3,822; sign-off setup
       +103.2, hold +4.3, drop 1.87%; readback passes; check-flat-timing
       fails: hold in scan shift at FF inside ``u_port1`` (``u_rx.pw_vc[0]``
       to ``land_vc_q[0]``) at -8.4 ps
   * - s
     - r, buffers before each port clock mux's clk_core input bring
       clk_port_in to the partition's shift budget, 75 ps after clk_core
       at FF (the flow of 337d9f3)
     - The gap was 32 to 49 ps at the four partitions and is 72 to 79 ps
       after two to four stages; hold 947, repair 4,312, placed 23,621, area
       3,804; flat timing passes in scan shift but reads the functional scan
       link inside ``u_port2`` (review row T5) at -0.3 ps

A clean build at 5e2aaa3 gave trial q's top and release 1.0's partition to
the byte (same eco.def). Its sign-off failed on one check, the top's static
drop: 30 mV (4.3% of VDD, against 2.0%) at
``u_payload_buf.g_rank[2].data_q[211]`` on the last full row under the
notch. That row's VDD rail had vias only west of the notch's corner, because
the grid's straps stop short of the notch's wiring obstruction, and release
1.0 had placed nothing that drew much current there. The floorplan now cuts
that row back like the rows above it (782ae22). Its layout (trial r) then
failed flat timing in scan shift, because in shift the top's clock mux
passes clk_core to each partition's clk_port_in from wherever the tree
builder tapped it: 32 to 49 ps after the partition's clk_core pin at FF in
that build and 61 to 68 ps in trial q's, where the partition's shift
constraints assume 75 ps. The top's flow now brings that gap to the budget
(337d9f3). That layout (trial s) then read the functional scan link inside
``u_port2`` of review row T5 at -0.3 ps of hold at FF in flat timing, so the
partition's ECO stage took trial x3's margin (c69a500). The clean build at
c69a500 passed flat timing (hold +6.2 ps at FF) but failed sign-off's
electrical check at the top: ``scan_out[8]`` met its chain's last flop with
no buffer. The scan stage moves each chain's scan output from its tie to that
flop and takes the floorplan's port buffer away with the tie; until then the
repairs had buffered those nets by chance. Given at the scan stage (e6deaf8),
the four buffers moved the whole placement: the setup repair after placement
started from -284.9 ps and the top ended with 5,942 repair cells and 3,954 um2.
The ECO stage now puts them beside their pins on the routed layout and routes
only the changed nets (7f09b39), so every stage before it is as at c69a500,
and the release was built again from a clean checkout at that commit.

Three trials on flat hold inside the partitions (review row T5), each on
release 1.0's partition, the first two with the top of trial m:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - x1
     - The partition's constraints time hold from clk_core to clk_port
       with 27, 20 and 15 ps more uncertainty at SS, TT and FF
     - Hold cells 830 to 1,072, placed 23,739 to 23,845, setup 13.3 to
       8.5: breaks the partition's targets. Not kept
   * - x2
     - Buffers before each partition's clk_core pin at the top, to bring
       clk_port to the partition's budget after clk_core
     - No effect: clk_port at the partition's pin is its own divided
       clk_core returned through the top's mux, and moves with it. Not kept
   * - x3
     - The same uncertainty (25 ps at FF) in the partition's ECO stage only
     - 11 more hold cells (841), setup unchanged. Kept (c69a500) once trial
       s's flat timing read the link at -0.3 ps: the partition then has a
       few cells more than release 1.0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcarb_port`` 1.0 (r06)
     - ``vcarb_port`` 1.1
     - ``vcarb`` 1.0 (r06)
     - ``vcarb`` 1.1
   * - Setup WNS at SS, sign-off
     - +12.5 ps
     - +12.5 ps
     - +44.4 ps
     - +94.3 ps
   * - Hold WNS, sign-off (FF)
     - +7.5 ps
     - +8.2 ps
     - +6.8 ps
     - +5.9 ps
   * - Static IR drop, VDD / VSS (limit)
     - 0.50% / 0.55% (1.0%)
     - 0.50% / 0.55% (1.0%)
     - 1.75% / 1.62% (2.0%)
     - 1.70% / 1.62% (2.0%)
   * - Mutants caught, control mutants
     - 93.3%, 90.0%
     - 93.3%, 90.0%
     - 86.7%, 95.0%
     - 86.7%, 95.0%
   * - Coverage, lines and branches
     - 98.8%, 99.4%
     - 98.8%, 99.4%
     - 99.4%, 98.9%
     - 99.4%, 98.9%
   * - Synthesized / placed standard cells
     - 19,514 / 23,739
     - 19,514 / 23,750
     - 15,983 / 32,495
     - 16,023 / 24,241
   * - Hold repair cells
     - 830
     - 841
     - 4,711
     - 1,295
   * - Timing and design repair cells
     - 1,692
     - 1,692
     - 8,523
     - 4,558
   * - Tie cells
     - 259
     - 259
     - 1,033
     - 23
   * - cell_area_um2 (sign-off)
     - 3,927.2
     - 3,928.0
     - 4,463.0
     - 3,884.4
   * - Power of the level's own cells: clock, sequential, combinational
     - 1.99, 3.01, 0.47 mW
     - 1.99, 3.01, 0.47 mW
     - 3.08, 3.61, 2.77 mW
     - 3.16, 3.79, 2.12 mW
   * - SLVT share (check-slvt)
     - 0.3%
     - 0.3%
     - 6.7%
     - 9.0%
   * - Sign-off verdict, recorded and release runs
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS

The top's synthesized netlist has 40 more cells than release 1.0's because the
partition's views, which synthesis reads, changed with its ECO stage. The
partition's figures equal release 1.0's but for the ECO stage's 11 hold cells
on the scan links of review row T5.

Cells by kind (``make cell-kinds``), release build::

  Kind                                   Synthesized      Removed        Added       Routed
  Logic                                       10,187          239            0        9,948
  Flops and clock gates                        5,834            0            0        5,834
  SRAM macros and partitions                      20            0            0           20
  Clock tree                                       0            0          386          386
  Hold repair                                      0            0        1,295        1,295
  Timing and design repair                         0            0        4,558        4,558
  Port and pin buffers                             0            0        2,197        2,197
  Taps and end caps                                0            0        6,012        6,012
  Tie cells                                        2            1           22           23
  -----------------------------------------------------------------------------------------
  Total                                       16,043          240       14,470       30,273
  -----------------------------------------------------------------------------------------
  Fillers and decaps (not in the total)            0            0      453,120      453,120
  Synthesized 16,043 - removed 240 + added 14,470 = routed 30,273
  Standard cells without macros: synthesized 16,023, placed 24,241 (taps left out)
  Timing and design repair by name: load_slew 2,455, max_length 1,121, rebuffer 580, remap 398, max_cap 4

Repair cells by net class and stage (``make repair-classes``), release build::

  Net class                                                         place      cts    route      eco    Total  By name
  --------------------------------------------------------------------------------------------------------------------
  Partitions' payload writes to the ranks' registers                1,443      116      106        0    1,665  load_slew 1,025, max_length 524, rebuffer 116
  Other nets between gates without a hierarchical name                405      543        6        6      960  remap 379, rebuffer 265, load_slew 211, max_length 105
  Partitions' candidates and headers to the scheduler and egress      375        4       26        0      405  max_length 250, load_slew 151, rebuffer 4
  Scan enable                                                         241       72        0        0      313  load_slew 241, rebuffer 72
  High fanout (more than 16 loads)                                    206       32        0        0      238  load_slew 206, rebuffer 31, remap 1
  Into the partitions                                                 210       20        0        0      230  load_slew 202, rebuffer 20, max_length 8
  Into the payload SRAMs                                              202        0        0        0      202  load_slew 184, max_length 14, max_cap 4
  Ranks to the egress                                                 141        0        0        0      141  max_length 136, load_slew 5
  Other nets into u_egress                                             90       19       10        0      119  load_slew 86, max_length 14, rebuffer 12, remap 7
  Egress outputs                                                       90        0        0        0       90  load_slew 88, max_length 2
  Other nets into u_sched                                              34       28        3        1       66  rebuffer 24, load_slew 22, max_length 14, remap 6
  Other input ports                                                    53        0        1        6       60  max_length 48, load_slew 6, rebuffer 6
  Other nets into u_payload_buf                                         0       22        5        0       27  rebuffer 22, load_slew 5
  Other nets into u_regs                                               15        3        0        0       18  load_slew 10, max_length 5, rebuffer 3
  Other nets into port:scan_out                                         7        1        0        0        8  load_slew 7, rebuffer 1
  Other nets into u_div_pipe                                            5        0        0        0        5  load_slew 5
  Other nets into u_axil                                                5        0        0        0        5  remap 5
  Other nets into u_deadline                                            2        1        0        0        3  load_slew 1, max_length 1, rebuffer 1
  Other nets into several modules                                       0        2        0        0        2  rebuffer 2
  Other nets into u_ctl_clock_mux                                       0        1        0        0        1  rebuffer 1
  --------------------------------------------------------------------------------------------------------------------
  Total                                                             3,524      864      157       13    4,558
  A stage's column counts the cells that first appear in its DEF and are still in the last database.

Summary lines of the recorded runs at 7f09b39 (sign-off and the project's
checks)::

  SIGNOFF PASS vcarb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vcarb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS checks: check-divider-phase check-reset-x check-slvt check-workload-depth10 check-scan-shift check-utilization check-clock-tree check-flat-timing

Release runs at 9222943 (``release`` true in both reports; the record check
compares with the figures recorded at 7f09b39)::

  SIGNOFF PASS vcarb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vcarb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst paths of the top at sign-off (release run)::

  vcarb setup/func/SS +0.0943 ns, eg_credit_valid to u_egress.return_data_q[9]$_DFFE_PP_/D
  vcarb setup/func/SS +0.0988 ns, u_sched.last_q[25]$_DFF_P_ to u_sched.spend_dcred_q[18]$_DFF_P_/D
  vcarb hold/func/FF  +0.0059 ns, u_egress.g_entry[7].entry_hdr_q[54]$_DFF_P_ to u_sched.credit_ok_q[22]$_DFF_P_/D
  vcarb drop/VDD 1.70 %, VSS 1.62 % (at most 2)

Flat timing (check-flat-timing, release run)::

  scene     check   flat WNS    flat TNS     views  sign-off flat-views
  func_SS   setup       24.2         0.0      91.4      94.3     -67.2
  func_SS   hold        17.6         0.0      17.6      12.7       0.0
  shift_SS  setup      855.2         0.0     855.2     855.6       0.0
  shift_SS  hold        17.6         0.0      17.6      12.7       0.0
  func_FF   setup      271.7         0.0     270.0     270.8       1.7
  func_FF   hold         6.2         0.0       6.2       5.9       0.0
  shift_FF  setup      874.8         0.0     874.8     874.9       0.0
  shift_FF  hold         6.2         0.0       6.2       5.9       0.0

Hand-off readback (``make handoff-readback``, databases of this run)::

  readback: worst boundary slack in ps, top view against flat timing (run r07)
  group        corner check      view     flat view-flat  verdict
  ---------------------------------------------------------------
  axi_in       FF     hold       30.5     43.0     -12.5  pessimistic
  axi_in       FF     setup     489.8    491.4      -1.6  pessimistic
  egress_in    FF     hold       29.4     34.1      -4.7  pessimistic
  egress_in    FF     setup     321.9    323.5      -1.6  pessimistic
  link_in      FF     hold       29.4     53.0     -23.6  pessimistic
  link_in      FF     setup    1586.8   1607.9     -21.1  pessimistic
  link_out     FF     hold        7.3     41.4     -34.1  pessimistic
  link_out     FF     setup    1729.7   1764.7     -35.0  pessimistic
  south_in     FF     hold       31.2     36.3      -5.1  pessimistic
  south_in     FF     setup     270.4    271.7      -1.3  pessimistic
  axi_in       SS     hold       76.4     92.8     -16.4  pessimistic
  axi_in       SS     setup     206.9    208.7      -1.8  pessimistic
  egress_in    SS     hold       73.2     78.1      -4.9  pessimistic
  egress_in    SS     setup     111.5    112.9      -1.4  pessimistic
  link_in      SS     hold       78.5    120.3     -41.8  pessimistic
  link_in      SS     setup    1334.7   1368.7     -34.0  pessimistic
  link_out     SS     hold       52.2    114.8     -62.6  pessimistic
  link_out     SS     setup    1570.5   1622.6     -52.1  pessimistic
  south_in     SS     hold       65.1     70.7      -5.6  pessimistic
  south_in     SS     setup     127.6    128.5      -0.9  pessimistic
  PASS readback: the view is nowhere more optimistic than flat timing (tolerance 0.0 ps)

Protocol models
---------------

``make model`` and ``make -C models/murphi faults`` ran in this session on
the models of f40970c (unchanged since): the five models passed (the message
model's three configurations and the pipeline model's two), and each of the
twelve wrong variants failed as it should.

Open
----

- Release 1.1's targets missed: the partition's cells and cell area (11 more
  cells and 0.9 um2 than release 1.0, the ECO stage's hold cells of review row
  T5) and the top's clock and sequential power (3.16 and 3.79 mW against 3.08
  and 3.61; the combinational power fell from 2.77 to 2.12 mW). The power's
  rise was not analysed.
- The top's skew between clk_ctl and clk_core registers that exchange data is
  117.9 ps at SS against the specification's 120 ps (release 1.0: 40.2 ps).
- The partition's own sign-off reads the clk_core to clk_port scan links with
  its constraints' latencies; only its ECO stage pads them for flat timing.
- The top's registers come 27 ps after flat timing's reference register at
  SS and 5.5 ps after it at FF by the flow's estimate in the ECO stage; the
  flow allows for it on the port budgets.
