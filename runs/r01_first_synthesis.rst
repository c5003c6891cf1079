First synthesis and placement
=============================

:Commit: 54f81b4
:Command: ``make ci`` on a clean clone
:Stage reached: placement at both levels, partition views, early sign-off

The first synthesis at full size counted the cells of each level with
``WINDOW_DEPTH`` at 16, the top of its accepted range.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - SLVT
   * - ``vcarb_port``
     - 60,000
     - 19,252
     - 5,503
     - 85
     - 3,070.3
     - 0%
   * - ``vcarb`` (partitions as black boxes)
     - 28,000
     - 16,240
     - 5,452
     - 291
     - 2,725.2
     - 0%

The partition came out at a third of its estimate. The window and pass
matrix keep one "may not pass" bit and one age bit per pair of entries,
computed once when an entry is inserted, so the pass matrix needs no
comparators of requester IDs across the whole channel every cycle. The
sizing parameter is already at the top of its range, so ``WINDOW_DEPTH``
stays at 16 and the difference is recorded, not padded. The four
partitions and the top together are about 93,000 cells against the
specification's 270,000.

The outline was redrawn from these areas: 56% partition utilization gives
a partition of 147.8 x 47.0 um and an L outline of 326.9 x 218.2 um
(height H = 217.9 um). A column of four payload SRAMs (134 um) no longer
fits the south leg (109 um high), so each rank is placed as two columns of
two, back to back, with pins facing the logic between them.

Placement at SS (0.63 V, 100 C), 5% derates, 10% on the SRAMs, ideal
clocks with the specification's uncertainty:

.. list-table::
   :header-rows: 1

   * - Level
     - WNS clk_core (ps)
     - TNS (ps)
     - Before setup repair (ps)
     - Utilization
   * - ``vcarb_port``
     - +28.5
     - 0
     - -21.6
     - 66.0%
   * - ``vcarb``
     - -31.9
     - -183.1
     - -123.7
     - 68.5%

Worst top paths after placement::

  u_sched.credit_ok_q   from u_sched.gnt_valid_q   -31.9 ps  15 gates, 10 buffers
  scan_out[6]           from u_port3/scan_out      -17.6 ps  242 um to the south edge
  u_sched.credit_spare_q from u_sched.gnt_valid_q   -0.9 ps

The credit check subtracted the grant's data credits from the counter and
compared the result with every candidate in the same cycle. The spend now
comes from a register per lane and the check reads a capped six-bit credit
left, which removed the carry chain from the path (commit 6516520).

Early sign-off passed lock, placement (taps), sdc, constrained and
exceptions at both levels. Equivalence of both synthesized netlists with
the RTL passed. The bench was not run by this target.
