Clock balance across the hierarchy and a clean top
==================================================

:Commit: 97671a7 (the later commits change only the equivalence libraries, the open items and the documents)
:Command: ``make route-port views-port route-top gds-port gds-top``, ``make checks``, ``signoff run signoff/vcarb_port.toml --record`` and ``signoff run signoff/vcarb.toml --record``
:Stage reached: GDS at both levels, the project's checks, whole sign-off at both levels (both modes)

Divided clocks
--------------

The first flat timing of the routed hierarchy put the partitions' port
registers 257 ps (SS) after the core registers with which they exchange data,
against the specification's 120 ps. The partitions' views had hidden it: their
constraints assumed clk_core and clk_port_in at 250 and 350 ps, while the top
delivered them at about 140 and 450 ps. The divided clock passed an RVT x1
divider flop (109 ps), its inverter and a BUFx2 port buffer, all far apart,
then the spine's clock mux and the port tree. Flat timing read clk_core to
clk_port hold -186 ps at SS and -99 ps at FF.

The fixes, each judged by check-clock-tree and check-flat-timing:

- SLVT masters of higher drive for the divider flops, the inverter, the port
  buffer, the partition's root buffer and the top's clock muxes, and SLVT for
  the port clock's tree (62 cells a partition, 0.3% SLVT in all).
- The inverter and port buffer placed beside the divided clock's pin. Left to
  placement they added about 100 ps of wire in one run.
- The partition's source latencies set to what the top delivers: clk_core
  140 / 82 ps and clk_port_in 298 / 176 ps at SS / FF, and in shift, where the
  mux takes clk_core from the trunk, 175 / 100 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flat, SS)
     - Before
     - After
   * - Port against core registers that exchange data
     - 272 to 281 ps
     - 120 to 138 ps
   * - Hold, clk_core to clk_port
     - -186.2 ps
     - +27.8 ps
   * - Setup, clk_port to clk_core (pw_data)
     - -44.7 ps
     - +131.6 ps
   * - Insertion, clk_port registers
     - 742.6 ps
     - 510.6 ps

Top
---

The router's violations at the channel mouths came from about 4,500 buffers
and scheduler cells that the placer spread into the channels between the
partitions and along the west leg's edges. Those strips lost their rows and
got placement blockages, the link pins' buffers were fenced into a 5 um west
column, and global routing capacity was cut by a quarter at the notch's inner
corner, where the buses of ports 2 and 3 turn east. The last 112 violations
were overlapping V6 vias of short straps between stacked SRAMs, removed by a
larger SRAM halo. The IR drop of 15.8% came from 1.6 um M8/M9 straps at 25 um
and from one M5 strap a rail over each SRAM. M8 and M9 now carry 2 um straps at
6 um a rail and each SRAM its own M5 and M7 straps.

The flow also timed the functional ports from an edge without latency: with
func and shift in one session, the port budgets' reference register was taken
among clk_core's registers in both modes, and a clk_ctl register, clocked by
clk_core only in shift, was chosen. The shift clock is now clk_core_shift.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcarb_port``
     - ``vcarb``
   * - Router violations
     - 0
     - 0
   * - Setup WNS at SS, sign-off
     - +26.6 ps
     - +85.6 ps
   * - Hold WNS at FF, sign-off
     - -5.9 ps (20 scan inputs)
     - +9.7 ps
   * - Static IR drop (limit)
     - 0.81% (1.0%)
     - 1.49% (2.0%)
   * - Mutants caught, control mutants
     - 93.3%, 90.0%
     - 86.7%, 95.0%
   * - Coverage, lines and branches
     - 98.8%, 99.4%
     - 99.4%, 98.9%
   * - Cells placed, SLVT share
     - 25,356, 0.3%
     - 33,405, 0.0%
   * - Die
     - 148.662 x 46.980 um
     - 333.936 x 223.020 um
   * - Sign-off verdict
     - FAIL on slack only
     - FAIL on levels only (the partition's own run failed)

Flat timing (check-flat-timing) reads setup +26.0 ps and hold +17.3 ps at SS,
and hold -4.7 ps at FF, the partitions' scan-input miss above. The clock
trees (check-clock-tree) stay within 650 and 765 ps of insertion (399 ps for
clk_core, 529 ps for clk_ctl and 511 ps for clk_port at SS) and within 60 ps of
skew inside each level (44 ps at the top, 38 ps in a partition), but pairs of
registers that exchange data reach 131 to 138 ps between clk_core and clk_port
in the partitions and 153 to 158 ps between clk_ctl and clk_core at the top,
against 120 ps. One run before the last shift-latency change had the pairs at
123 to 128 ps and clk_ctl within the limit, so the pairs move by 10 to 30 ps
from one tree to the next: the trees are built without a shared target.

Not done: an ECO stage for the last hold misses, and a clock-tree target that
ties the divided trees to the core tree.
