Release 1.3: the frozen base and ECO 1, CTRL[4] IRQ_FORCE in metal
===================================================================

:Commit: ce1e3cc for the layouts and the recorded sign-off runs of both grades; 7bbb097 (release 1.3) for the
  release runs, whose stage inputs are those of ce1e3cc (the commits between change the CI recipe, the
  hand-off's comparison of abstracts, ``runs/signoff.csv`` and documents only)
:Command: ``make signoff GRADE=1120 SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1250
  SIGNOFF_FLAGS=--record``, side by side, from a clean checkout with an empty build folder at ce1e3cc (seven
  threads, pinned); then ``signoff run signoff/NAME.toml --release`` for each of the six configurations on
  the same build at 7bbb097, each into a folder of its own; ``make handoff handoff-eco RUN=r12`` at each grade
:Stage reached: GDS of both levels and of ECO 1's top at both grades, the whole sign-off of all six
  configurations, the project's checks on the base and on the ECO, and the comparison of the rebuilt base
  with its frozen digests

Release 1.3 is the base of run r11, frozen at a5e9e98, and on it ECO 1,
which adds CTRL[4] IRQ_FORCE in spare cells, M2 to M4 and V1 to V3 only.
This run rebuilt everything from an empty build folder. Setup is at SS and
hold at FF, in ps, unless said otherwise.

The rebuilt base
----------------

``make check-base-digest`` found the four rebuilt layouts equal to
``runs/base_digests.txt`` (written from run r11 at 88a2b61), while a CI
test ran beside this build on the same machine:

.. code-block:: text

   PASS base-digest vcarb_port_1120: ... matches runs/base_digests.txt (c940c290af0046e4)
   PASS base-digest vcarb_1120: ... matches runs/base_digests.txt (75058e9e5f21d175)
   PASS base-digest vcarb_port_1250: ... matches runs/base_digests.txt (a3c8554ca932d3b4)
   PASS base-digest vcarb_1250: ... matches runs/base_digests.txt (c615691773089aa1)

The base's figures are therefore run r11's; they are in its record and in
the README.

ECO 1
-----

The change is kept in ``eco/irq_force`` (*Liskeard-VCARB implementation
plan*, section *The first metal-only ECO*). The specification and RTL parts
were written by one author (19d176f, 96b3abc); the testbench and
reference-model part by another, from the specification part alone (60fe1fc).

Its layout edit (``make eco-layout``) took these spares and nets on the
rebuilt base:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.12 GHz
     - 1.25 GHz
   * - Spares used
     - 10 (spare_g020 and spare_g021): the clk_ctl flop, two NOR2, three
       INVx2, two AOI22, one OAI22 and one HB1xp67 delay cell
     - 9 (spare_g019 and spare_g020): the same without the delay cell
   * - Nets changed by the flow, rerouted by the frozen check
     - 21, 21
     - 20, 20
   * - Layers of the changed nets' old and new wires
     - M2, M3, M4, V1, V2, V3
     - M2, M3, M4, V1, V2, V3
   * - Router violations, wiring faults after the scratch route
     - 0, 0
     - 0, 0

The new paths on the flow's extraction after the splice (``layout/new_paths.txt``,
functional mode), from IRQ_FORCE's flop:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.12 GHz: setup at SS, hold at FF
     - 1.25 GHz: setup at SS, hold at FF
   * - IRQ_FORCE to ``u_deadline.irq_q``
     - +563.4, +34.1 ps
     - +492.9, +19.3 ps
   * - IRQ_FORCE to ``u_axil.rdata_q[4]``
     - +1,376.7, +98.7 ps
     - +1,237.8, +72.5 ps
   * - IRQ_FORCE's own hold loop
     - +1,510.3, +59.9 ps
     - +1,329.3, +56.8 ps

At 1.12 GHz the trial route read ``u_axil.rdata_q[4]``'s new end at +5.2 ps
of hold at FF, under the ECO stage's 10 ps margin, so a spare delay cell went
before it. The final route among the held wires is longer, which is why the
end now reads well above the margin.

Sign-off of the six configurations, recorded and with the release bars:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Recorded run (``--record``)
     - Setup at SS
     - Hold at SS and FF
     - IR drop
     - Cells placed
   * - ``vcarb_port``
     - SIGNOFF PASS, 28 checks
     - +19.2 ps
     - +7.9 ps
     - 0.47%
     - 24,111
   * - ``vcarb``
     - SIGNOFF PASS, 29 checks
     - +95.2 ps
     - +7.5 ps
     - 1.62%
     - 24,257
   * - ``vcarb_eco1``
     - SIGNOFF PASS, 30 checks (frozen and goals among them)
     - +95.2 ps
     - +7.5 ps
     - 1.62%
     - 24,257
   * - ``vcarb_port_1250``
     - SIGNOFF PASS, 28 checks
     - +24.6 ps
     - +7.8 ps
     - 0.51%
     - 24,880
   * - ``vcarb_1250``
     - SIGNOFF PASS, 29 checks
     - +24.9 ps
     - +7.0 ps
     - 1.76%
     - 25,014
   * - ``vcarb_eco1_1250``
     - SIGNOFF PASS, 30 checks
     - +24.9 ps
     - +7.0 ps
     - 1.76%
     - 25,014

The ECO moves no figure of the base by more than its last digit: its hold at
1.25 GHz reads 6.975 ps against the base's 7.039 ps. Its goals: 0 cells
added, removed, moved or resized, and 21 (1.12 GHz) and 20 (1.25 GHz) nets
rerouted against the bound of 30. Mutants of the patched RTL were caught 26
of 30 and 19 of 20 in control logic, as for the base, and the bench's twelve
runs passed on the patched RTL and, in gate-level simulation, on the ECO's
netlist.

Release runs at 7bbb097 (``--release``), on the same layouts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``vcarb_port``
     - SIGNOFF PASS, 29 checks passed
   * - ``vcarb``
     - SIGNOFF PASS, 30 checks passed
   * - ``vcarb_eco1``
     - SIGNOFF PASS, 31 checks passed (frozen and goals among them)
   * - ``vcarb_port_1250``
     - SIGNOFF PASS, 29 checks passed
   * - ``vcarb_1250``
     - SIGNOFF PASS, 30 checks passed
   * - ``vcarb_eco1_1250``
     - SIGNOFF PASS, 31 checks passed

.. code-block:: text

   SIGNOFF PASS vcarb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcarb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vcarb_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vcarb_port_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vcarb_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vcarb_eco1_1250: 31 passed; not applicable: antenna, rebuilt, faults

The top's first release run at 1.12 GHz was stopped by the kernel for want of
memory (three release runs beside the record build's checks) and was made
again; the verdict above is the second run's.

The hand-off views of both levels and of the ECO's top were written at each
grade (``make handoff handoff-eco RUN=r12``). The ECO's abstract holds the
same 2,223 pins and obstructions as the base's, and the base's top Liberty
read back against flat timing of the ECO's netlists was nowhere more
optimistic, at either grade.

The project's checks on the base (``make checks``, fourteen checks) and on
the ECO (``make checks-eco``: divider phase and reset X on the patched RTL
and the ECO's netlists, SLVT, the workload at ``WINDOW_DEPTH`` 10 on the
patched RTL and testbench, scan shift through every chain, pins, rails,
clock tree and flat timing with the unchanged partitions) passed at both
grades. Three of them were run again by hand with the same make targets:
while the record build ran its checks, release runs were started beside it
and the machine ran out of memory, and the kernel stopped the flat-timing
session of the base's check-flat-timing at 1.25 GHz and of the ECO's
check-clock-tree at 1.12 GHz (the ECO's checks at 1.25 GHz were stopped by
hand before their clock-tree and flat-timing checks). ``make
check-flat-timing GRADE=1250``, ``make checks-eco`` and ``make checks-eco
GRADE=1250 ECO_CHECKS="check-clock-tree check-flat-timing"`` then passed, as
did ``make check-base-digest`` at both grades.

The stage gap and the power split
---------------------------------

``make stage-gap`` and ``make power-split`` ran on run r11's build at
a5e9e98, whose base layouts are the frozen ones that this run rebuilt.
Largest optimistic gap between the flow's view at each stage and sign-off's
extraction, over the critical endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - Level and check
     - 1.12 GHz: cts, global, route, eco
     - 1.25 GHz: cts, global, route, eco
   * - ``vcarb_port`` setup
     - +223.3, +178.1, +36.9, +11.1
     - +116.7, +85.5, +37.9, +12.6
   * - ``vcarb_port`` hold
     - +38.6, +47.7, +11.6, +11.6
     - +64.3, +93.8, +10.1, +10.1
   * - ``vcarb`` setup
     - +143.3, +74.1, +9.5, +9.5
     - +120.7, +82.3, +10.1, +10.2
   * - ``vcarb`` hold
     - +38.6, +59.3, +13.0, +8.2
     - +31.9, +104.1, +21.5, +10.2

The last stage's gap stays within the routed repair stage's margins (10 ps
of hold at the top). The top's clock power by tree and cell class, and the
spares' share:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.12 GHz
     - 1.25 GHz
   * - Clock power, clk_core tree / clk_ctl tree
     - 2,616.1 / 440.0 uW
     - 3,055.1 / 492.0 uW
   * - Clock power in buffers and inverters / clock gates / clock muxes
     - 2,937.8 / 117.1 / 4.6 uW
     - see ``build/1250/power_split/power_split.txt``
   * - The top's spares (549 and 502 cells)
     - 64.6 uW, 0.72% of the top's own
     - 65.3 uW, 0.64%


Not run or not closed
---------------------

- The project's own equivalence job on the ECO (``make equiv-layout-eco``)
  ended without an answer (exit 2) on run r11's base at 1.12 GHz: the
  checker found no partner for IRQ_FORCE's register, which the ECO keeps in a
  renamed spare flop in the low polarity. It was not run in this run; the
  sign-off command's equiv and rtl checks prove the ECO instead.
- The sign-off command's mutants of the patched RTL draw none in the
  IRQ_FORCE logic. Ten hand-made faults of that logic (the bit not written, a
  reset by ``rst_ctl_n``, irq a cycle early or late, no read-back, no reset,
  a gate by IRQ_EN, a write through any byte lane, an XOR with the flags)
  each failed the patched regs run; they were run on the RTL outside this
  build.
- The top's clk_core skew (55.5 and 47.3 ps) is still not bounded by the
  flow (review row V1).
- The hand-off views of the ECO: see the integration notes for what was
  written and read back.

