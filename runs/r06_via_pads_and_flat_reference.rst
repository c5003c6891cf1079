SRAM via pads, flat timing's reference register and release 1.0
=================================================================

:Commit: 6f0bd9a for the layout and the recorded sign-off runs; 3927144 for the release runs and
  the project's checks, which differ from 6f0bd9a only in the flat timing check's choice of reference
  registers (2ca7a25), a reverted flow trial (8839472, reverted in 7d56ef7, so the flow's files equal those
  of 6f0bd9a) and the sign-off record
:Command: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder at
  6f0bd9a, then ``make signoff SIGNOFF_FLAGS=--release`` in the same checkout at 3927144, which
  rebuilt no layout stage (their inputs' content was unchanged)
:Stage reached: GDS at both levels, the ECO stage, whole sign-off at both levels with the release bars,
  the project's checks, the hand-off views and their readback

Run r05 left two misses: rule M4.W.3 in the top's GDS, and flat hold at FF on
the top's ``scan_out[8]``. Three clean builds decided the fixes.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - 5ac537e, clean
     - SRAM via pads cut to 0.072 um; the top's outputs' hold timed 12 ps
       harder in the flow
     - Partition PASS; top FAIL on drc only, because the pending row of
       M4.W.3 had nothing left to cover; flat hold -3.2 ps at FF
   * - 6f0bd9a, clean (this run)
     - The top's flow estimates flat timing's reference register from the
       partition's registers and takes no credit for shared clock path on
       the outputs' hold
     - Both levels PASS; every project check passes; 1,142 more hold cells
       at the top than at 5ac537e
   * - 8839472, clean, stopped after the ECO stage
     - The outputs' hold timed a second time against a partition's clock
       pin, to save those cells
     - 2,571 hold buffers at global route, chains of ten on the egress and
       AXI4-Lite read-data outputs; reverted

Rule M4.W.3 over the partitions' SRAMs
--------------------------------------

The SRAM grid's M5 straps reach the SRAMs' M4 supply pins with vias whose M4
pad takes the pin's full height, 0.096 um. The kit's SRAM layout is an empty
stub, so in the GDS the pad stands alone, and an M4 shape whose height is a
multiple of the 48 nm minimum breaks M4.W.3. A count of such edges over the
whole GDS (a scratch script, not part of the project) found 3,552 in the
top's GDS of run r05, over all twelve partition SRAMs; sign-off's drc runs
the deck on sampled windows (157 of 782 at the top) and found 52 of them.
The markers lie on the SRAM grid's own vias (0.12 um straps), not on the core
straps that r05's record blamed; whether the GDS of r04, whose sampled windows
found none, held such pads too was not checked.

The floorplan now replaces each of the 444 vias of a partition with a copy
whose M4 pad is 0.072 um high, inside the pin and on the 24 nm grid, still
enclosing both cuts by 12 nm or more (``shorten_macro_via_pads`` in
``flow/setup.tcl``). The same count finds no such edge in the GDS of either
level at 5ac537e or 6f0bd9a, and sign-off's drc passes at both levels. The
SRAMs' own pins are 0.096 um high; a real SRAM layout would carry that shape
itself.

Flat hold at the top's outputs
------------------------------

Flat timing of the hierarchy counts a top output's budget from the clk_core
register nearest the mean over all 24,420 clk_core registers, most of them in
the partitions, whose clocks arrive later than the top's own. The top alone,
in the flow and at sign-off, counts from the top's register nearest the top's
mean. On the databases of 5ac537e:

- Sign-off read ``scan_out[8]`` at +52.7 ps of hold at FF, the flow (without
  its 12 ps guard) +66.7 ps and flat timing -3.2 ps.
- The flow's timer credits the clock path that the launching register shares
  with the reference register (14.0 ps on this path); sign-off does not.
- Flat timing's reference arrived 32 ps after the top's (late arrivals).

A fixed guard of 12 ps, taken from r05's difference of 11.6 ps, was too
small. The partition's views stage now writes each clock's register count and
mean arrival from its clock pin at each corner
(``vcarb_port_registers_CORNER.txt``). At the top, ``align_port_references``
adds the four partitions' registers to the top's, through the arrival at each
partition's clock pin, and estimates flat timing's mean: 24.0 ps after the
top's reference at SS and 27.2 ps at FF after the tree, 8.0 and 18.7 ps on
the global routes, 19.6 and 25.5 ps on the routed layout. An output's hold and an input's setup lose that difference
in the flow, and an output's hold also loses the top reference's spread of
arrivals, which bounds the shared-path credit. The flow then read
``scan_out[8]`` at -16.9 ps at FF on the databases of 5ac537e, 13.7 ps worse
than flat timing.

The bound costs cells. The top has 4,711 hold cells against 3,569 at 5ac537e
and 3,489 in r05; chains of them stand before the egress outputs (492 cells
feed ``eg_data`` and 94 ``eg_hdr``) and the AXI4-Lite read data (94). Without
them, in the build at 5ac537e, flat timing read the egress outputs' hold at
+13.6 ps at FF. The top's worst setup path at
sign-off moved from +87.1 ps (r05) to +44.4 ps, inside the egress
(``u_egress.read_entry_q[1]`` to ``u_egress.hdr_q[118]``); the cause was not
analysed.

The build at 8839472 tried to spare those cells: each clk_core output's hold
was timed a second time, against the clock pin of the partition whose
registers lay nearest the estimated mean, with the estimated arrival inside
it as the minimum delay. On the databases of 5ac537e it read ``scan_out[8]``
0.7 ps worse than flat timing and left one output under 5 ps. In its own
build the route stage took ``u_port3/clk_port_in`` as that pin in scan shift,
and the hold repair at global route put 2,571 buffers on the top, in chains of
ten before the egress and read-data outputs (+147 ps of hold after the ECO
stage). It was reverted; the cause in the shift scene was not found.

Flat timing check
-----------------

The constraints' helper, read into one session of several scenes, takes one
reference register for the slow and the fast corner together. At FF it took
``u_port0/u_credit.acc_data[54]``, where the register nearest the FF mean is
``u_port1/u_window.age[428]``. Sign-off reads one corner a session and takes
that corner's nearest register. check-flat-timing now sets each port delay
with a reference register again in its scene against the register nearest
that scene's own mean, and fails if a delay is left twice (2ca7a25). On the
databases of 5ac537e it read -3.7 ps at FF (before: -3.2 ps), and it still
fails there; on those of this run it reads +3.1 ps, as before the change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcarb_port``
     - ``vcarb``
   * - Setup WNS at SS, sign-off
     - +12.5 ps
     - +44.4 ps
   * - Hold WNS, sign-off (FF)
     - +7.5 ps
     - +6.8 ps
   * - Static IR drop (limit)
     - 0.50% VDD, 0.55% VSS (1.0%)
     - 1.75% VDD, 1.62% VSS (2.0%)
   * - Mutants caught, control mutants
     - 93.3%, 90.0%
     - 86.7%, 95.0%
   * - Coverage, lines and branches
     - 98.8%, 99.4%
     - 99.4%, 98.9%
   * - Placed standard cells, taps left out
     - 23,739
     - 32,495
   * - Hold cells
     - 830
     - 4,711
   * - Sign-off verdict, recorded run
     - PASS
     - PASS
   * - Sign-off verdict, release run
     - PASS
     - PASS

Summary and worst lines of sign-off, recorded run at 6f0bd9a::

  SIGNOFF PASS vcarb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vcarb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  vcarb setup/func/SS 0.044377 ns (at least 0), u_egress.read_entry_q[1]$_DFFE_PP_/QN to u_egress.hdr_q[118]$_DFF_P_/D
  vcarb output_setup/func/SS 0.09098 ns (at least 0), u_deadline.irq_q$_DFF_P_/QN to irq
  vcarb hold/func/FF 0.006842 ns (at least 0), u_reset.u_core_sync.stable_n$_DFF_P_/QN to u_regs.tcmap_core_q[49]$_DFF_P_/SI
  vcarb output_hold/func/FF 0.015462 ns (at least 0), u_port0/rx_fc_hdr[7] to rx0_fc_hdr[7]
  vcarb drop/VDD 1.7524 % (at most 2), 12.3 mV at clkbuf_leaf_85_clk_core (296.514, 53.19)

Summary lines of the release runs at 3927144 (both with ``release`` true in
their reports, and the record check within 2% of the figures above)::

  SIGNOFF PASS vcarb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vcarb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS checks: check-divider-phase check-reset-x check-slvt check-workload-depth10 check-scan-shift check-utilization check-clock-tree check-flat-timing

Worst path of each clock group in flat timing of the routed hierarchy
(check-flat-timing in the release run, functional mode, slack in ps; port 0
shown, ports 1 to 3 within 19 ps of it)::

  scene    check  launch     capture    worst  path
  func_SS  setup  clk_ctl    clk_core   126.8  u_regs.g_ttab[252].u_entry.value_q[1] to u_regs.slot_entry_q[1]
  func_SS  hold   clk_ctl    clk_core   160.9  u_axil.waddr_q[5] to u_deadline.late_count_q[28]
  func_SS  setup  clk_core   clk_ctl    399.3  u_regs.core_rdata_q[11] to u_axil.rdata_q[11]
  func_SS  hold   clk_core   clk_ctl     29.3  u_reset.core_hold_n_q to u_reset.ctl_core_reset_n_q
  func_SS  setup  clk_port0  clk_core   200.9  u_port0/u_rx.ins_valid to u_port0/entry_valid
  func_SS  hold   clk_port0  clk_core   106.5  u_port0/u_rx.ins_slot[3] to u_port0/entry_slot_sel[7]
  func_SS  setup  clk_core   clk_port0  157.9  u_port0/u_payload_alloc.offer_index[12] to u_port0/u_rx.pw_addr[3]
  func_SS  hold   clk_core   clk_port0   58.2  u_port0/time_now_q[5] to u_port0/u_rx.ins_time[5]
  func_FF  setup  clk_ctl    clk_core   500.9  u_axil.waddr_q[6] to u_deadline.late_count_q[56]
  func_FF  hold   clk_ctl    clk_core    73.2  u_regs.g_ttab[252].u_entry.value_q[1] to u_egress.g_entry[4].entry_hdr_q[35]/SI
  func_FF  setup  clk_core   clk_ctl    625.7  u_regs.core_rdata_q[11] to u_axil.rdata_q[11]
  func_FF  hold   clk_core   clk_ctl      9.3  u_reset.core_hold_n_q to u_reset.ctl_core_reset_n_q
  func_FF  setup  clk_port0  clk_core   521.3  u_port0/u_rx.data_q[89] to u_payload_buf.g_rank[0].data_q[89]
  func_FF  hold   clk_port0  clk_core    51.1  u_port0/u_rx.pw_vc[0] to u_port0/land_vc_q[0]
  func_FF  setup  clk_core   clk_port0  464.7  u_port0/u_payload_alloc.offer_index[12] to u_port0/u_rx.pw_addr[3]
  func_FF  hold   clk_core   clk_port0    4.2  u_port0/u_window.g_vc[2].g_slot[12].key_q[10] to u_port0/u_rx.data_q[65]/SI

  scene     check  flat WNS  top view  sign-off
  func_SS   setup      24.2      28.5      44.4
  func_FF   hold        3.1       6.9       6.8
  shift_FF  hold        6.9       6.9       6.8

The worst hold at FF across the hierarchy (+3.1 ps) is now a scan link inside
``u_port1``, from the clk_core register ``u_window.g_vc[2].g_slot[12].key_q[10]``
to the clk_port register ``u_rx.data_q[65]``; the partition alone reads its
worst hold at +7.5 ps. ``scan_out[8]`` is no longer the worst path.

Clock trees (check-clock-tree, SS): insertion from the clk_core pin 476 ps
for clk_core, 423 ps for clk_ctl, 488 to 498 ps for clk_port (limits 650 and
765 ps); skew 34.7 ps in a partition, 49.7 ps at the top, 81.1 ps across the
hierarchy; largest pair between registers that exchange data 36.6 ps in a
partition (at FF), 40.2 ps clk_ctl/clk_core, 90.4 ps partition clk_port to the top's
clk_core (limit 120 ps). All other project checks pass: divider phase on the
RTL and the routed netlists, reset-x, SLVT share (0.3% and 6.7%), workload at
depth 10, scan shift, utilization.

Hand-off readback
-----------------

``make handoff RUN=r06`` and ``make handoff-readback`` on the databases of
this run (written from a checkout at 3927144, whose flow files equal those of
6f0bd9a) built every view of both levels, and the readback of the top's view
at SS and FF passed with the 3 ps setup guard: no group of boundary pins
reads better from the view than in flat timing. View slack less flat slack::

  group       SS setup  SS hold  FF setup  FF hold
  egress_in       -1.6     -1.4      -1.8     -1.5
  egress_out     -11.8     -8.8      -6.4     -4.1
  axi_in          -2.4     -0.9      -2.1     -1.2
  axi_out        -37.3    -38.3     -18.9    -16.5
  link_in        -31.3    -37.6     -19.2    -20.9
  link_out       -48.5    -59.8     -27.8    -35.1
  south_in        -1.7     -1.6      -1.8     -1.5
  south_out      -11.9     -8.5      -6.3     -3.8
  PASS readback: the view is nowhere more optimistic than flat timing (tolerance 0.0 ps)

The inputs' views are within 2.4 ps of flat timing, the clock driver's share
of the ``clk_core`` pin that the guard covers. The outputs' views are
pessimistic by the clock path that a launching register shares with the
reference register or the forwarded clock, which a view cannot credit: on
the link outputs the view reads hold at -6.6 ps at FF where flat timing reads
+28.5 ps (the integration notes say to time that interface from the
netlists).

Next
----

Find why the hold repair in the build at 8839472 over-repaired the egress
outputs in scan shift, and time the outputs' hold against the partition's
clock pin without the spread bound, to give back the 1,142 hold cells and the
top's setup margin. Make the core tree's delay chain insert no stage where less
than half a stage is needed.
