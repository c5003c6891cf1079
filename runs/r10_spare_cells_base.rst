Spare cells and the frozen base: release 1.3, part one
======================================================

:Commit: 2edb293 for the layouts and the recorded sign-off runs of both grades; the commit after it
  adds this record, the open item and the documents only
:Command: ``make signoff GRADE=1120 SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1250
  SIGNOFF_FLAGS=--record``, side by side, from a clean checkout with an empty build folder at 2edb293 (seven
  threads, pinned); ``make power-split`` at each grade on the result
:Stage reached: GDS at both levels of both grades, the ECO stage, whole sign-off and the project's checks.
  The base is not frozen: one project check missed at 1.25 GHz

Release 1.2 held no spare cells, so a late change of function needed new base
layers. This run builds the base of release 1.3: spare cells at both levels
of both grades, placed by the scan stage, signed off and frozen by a digest
of each routed layout once every check passes. It also closes three findings of a reading of release
1.2: the top's clk_core skew was bounded by no means of the flow at
1.25 GHz, the partition's router left wire loops on clock nets, and rails
ended past their last strap. No RTL changed, and the locked testbench is
unchanged. Setup is at SS and hold at FF, in ps, unless said otherwise.

Spare cells
-----------

The scan stage places the spares after its first global placement
(``flow/spares.tcl``; *Liskeard-VCARB implementation plan*, section *Spare
cells*). Each group holds two inverters, a NAND2, a NOR2, an AOI22, an
OAI22, an XOR2, a BUFx4f, one hold-repair delay cell (two in the groups
around the control logic), a scan flop of each clock with registers near it,
and its own tie cell. Every cell is fixed where it is placed, and every input
is tied low through the group's tie cell.

Three things did not work at first, and each changed the script:

- The groups were first placed as one run of a row. The top's port buffer
  column is 4 um wide, so no group fitted there, and the 1,776 port buffers
  and hold cells in it lay up to 156 um from a group. Each cell now takes the
  free place nearest its group's centre, and the fixed port buffers count
  among the cells that a group serves.
- Placement's repair gave each tied input a tie cell of its own (321 in the
  partition, 570 at the top). The group's tie net is now kept whole.
- A flop of each clock was given to the groups with a register of that clock
  within 30 um at the scan stage; placement then carried registers up to
  48 um away (a time-table entry at the top), and check-spares found groups
  without the flop of a clock that ran beside them. A flop of every clock in
  every group was tried next: the top's clk_ctl tree then spanned the die,
  its registers came 114 ps after the clk_core registers, and setup at
  1.25 GHz fell to -57.7 ps. The script now gives a group the flop of each
  clock with a register within 50 um at the scan stage, and check-spares asks
  for it where five or more registers lie within 30 um.

The spares of run r10, by ``make check-spares-port check-spares-top``:

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Groups (control)
     - Spares
     - Spare flops
     - Cell area, share
     - Largest distance to a group's centre
   * - ``vcarb_port``, 1.12 GHz
     - 22 (4)
     - 268
     - 44
     - 37.8 um2, 0.95%
     - 16.78 um
   * - ``vcarb``, 1.12 GHz
     - 47 (24)
     - 549
     - 55
     - 67.4 um2, 1.75%
     - 22.20 um
   * - ``vcarb_port``, 1.25 GHz
     - 23 (4)
     - 280
     - 46
     - 39.5 um2, 0.98%
     - 16.60 um
   * - ``vcarb``, 1.25 GHz
     - 43 (22)
     - 502
     - 50
     - 61.5 um2, 1.58%
     - 22.19 um

Every spare flop lies on a complete scan chain and on its clock's ungated
tree, and every spare input is tied to its group's tie cell. The top's share
is above the plan's 1% because the 30 um reach over its channels sets the
number of groups. ``make power-split`` gives the top's spares 64.6 uW at
1.12 GHz (0.72% of the top's own power; flops 54.3 uW on clk_core and
10.3 uW on clk_ctl, logic spares leakage only) and 65.3 uW at 1.25 GHz
(0.64%). The equivalence of each routed netlist with the RTL holds with the
spare flops in it (sign-off's equiv and rtl checks passed at all four
configurations).

The rails
---------

The new check ``check-rails`` found no unfed rail segment on run r09's
layouts, but 419 of 504 segments in the partition and 2,180 of 2,579 at the
top ran more than a quarter strap pitch (1.35 um) past their last via: up to
4.5 um west of the partition's SRAMs, in the top's spine (4.5 um), at the
notch (3.5 um), in the west column (2.6 um), at the core's east edge (2.1 um)
and east of the mirrored SRAM columns (1.5 um). The floorplans now put an M5
strap pair within a quarter pitch of every row end (``feed_rail_ends``,
4 pairs in the partition and 12 at the top, in place of run r09's hand-placed
pair at the SRAM columns). The longest dead end is 0.60 um in the partition
and 1.31 um at the top.

Sign-off's static drop: 0.47% (partition) and 1.62% (top) at 1.12 GHz,
0.51% and 1.76% at 1.25 GHz, against 0.47%, 1.61%, 0.51% and 1.75% in run
r09. The top's worst points are partition and SRAM terminals, so the rails'
feeds do not move its figure; in a trial on run r09's placement, the
partition's worst standard-cell drop at 1.25 GHz fell from 3.53 to 1.65 mV
(VDD) and the rows west of its SRAMs from 3.53 to 1.07 mV. ``make ir-maps``
draws each level's drop.

The top's clock tree
--------------------

In run r09 the top's earliest clk_core sink at 1.25 GHz was an SRAM's read
clock. The tree builder gives each SRAM clock pin its own leaf and balances
it loosely (the 16 read clocks from 424 to 468 ps about a mean of 452 ps),
and nothing after the tree placed the read clock, while the write clock was
hung above its launching registers. Delaying that read clock did not hurt its
read paths (setup from ``rclk`` 403.8 to 378.4 ps); the global route's miss
in run r09's trial was the scheduler's grant loop, moved by a different
repair. The tree stage now hangs each SRAM read clock on a net of the tree
that brings it within 5 ps of the registers' mean, and then evens out the
tree with the router's own tree repair to 30 ps where setup allows; the trim
buffers of run r09 are gone. A balance of the flow's own, which hung leaves
elsewhere without adding cells, brought run r09's trees to 39.7 and 38.8 ps,
but took over 20 minutes of the timer on the trees with spare flops and was
dropped.

The repair first ran after the port clocks' lag and undid it for two
partitions in shift, whose ``clk_port_in`` then came 20 ps later than the
other two's. It now runs before the lag. One or two partitions still get one
lag stage more than the others (about 19 ps), and the partition's shift
constraints now take the measured spread: late latency 339 ps at SS and
177 ps at FF (was 319 and 167).

The routed clk_core skew of the top at SS is 58.4 ps at 1.12 GHz and
46.6 ps at 1.25 GHz. The router's tree repair counts sinks that are early
on purpose as skew: the divider flops, which the flow hangs on the clock
root, and the partitions' clk_core pins (473.7 ps by its measure at
1.12 GHz, 454.8 ps after its first round). It so barely changes the tree,
and the skew is still the tree builder's draw: 58.4 ps lies 1.6 ps under the
plan's 60 ps. A trial after this run called the repair right after the tree,
before the divider's move and without timing (``-no_timing``): its measure
went from 386.0 to 373.5 ps, and the 1.25 GHz tree stage ended at 58.2 ps
against 46.6 ps routed in this run. This finding is not closed.

At 1.25 GHz check-clock-tree read one pair of the top's clk_ctl and clk_core
registers 65.2 ps apart at SS, against the plan's 60 ps:

.. code-block:: text

   FAIL check-clock-tree: func_SS clk_ctl to clk_core skew in top -65.2 ps over 60 ps,
     from u_regs.g_ttab[18].u_entry.value_q[1]$_DFF_P_/CLK to u_regs.slot_entry_q[1]$_DFF_P_/CLK

The control clock's lag brings its registers to the clk_core registers'
mean, and with about 55 ps of spread left in the clk_core tree, an early
clk_ctl register and a late clk_core one that exchange data exceed 60 ps.
Sign-off's slack check passes this pair (hold +6.1 ps at the worst). It is
listed in ``signoff/pending_1250``.

Wire loops
----------

All seven loops of run r09 (1.25 GHz partition) were at the CLK pin of a
large clock gate (ICGx8DC, ICGx6p67DC), whose pin is several M1 fingers
under an M2 strap. The router entered each pin twice, through a via onto the
strap and through a VIA12 onto a finger beneath it. Routing clock nets first
left the same seven; keeping vias inside pins cleared them but changed the
whole route (shift setup 28.7 to 19.9 ps). The route and ECO stages now mend
whatever ``check_wiring`` finds with the router's ``finish_route`` (under a
second, with the same summary otherwise), and ``check-route`` fails on an
unlisted wiring fault.

Sign-off
--------

All four configurations gave SIGNOFF PASS with ``--record``:

.. code-block:: text

   SIGNOFF PASS vcarb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcarb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vcarb_port_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vcarb_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcarb_port``
     - ``vcarb``
     - ``vcarb_port_1250``
     - ``vcarb_1250``
   * - Setup at SS, r09 / r10
     - +30.3 / +19.2 ps
     - +91.9 / +98.5 ps
     - +16.2 / +24.6 ps
     - +34.4 / +42.2 ps
   * - Hold, r09 / r10
     - +6.9 / +7.9 ps
     - +9.6 / +8.2 ps
     - +5.8 / +7.8 ps
     - +8.3 / +6.1 ps
   * - Static IR drop, r09 / r10
     - 0.47% / 0.47%
     - 1.61% / 1.62%
     - 0.51% / 0.51%
     - 1.75% / 1.76%
   * - Cells placed, r09 / r10
     - 23,743 / 24,111
     - 23,900 / 24,141
     - 24,604 / 24,880
     - 25,164 / 25,137
   * - Cell area, r09 / r10
     - 3,936.9 / 3,984.6 um2
     - 3,854.8 / 3,860.1 um2
     - 3,987.7 / 4,017.0 um2
     - 3,897.3 / 3,891.9 um2
   * - The top's own clock, sequential, combinational power, r09 / r10
     -
     - 3.55, 3.78, 2.14 / 3.06, 3.84, 2.10 mW
     -
     - 3.65, 4.20, 2.52 / 3.55, 4.27, 2.34 mW

The top's clock power at 1.12 GHz fell from 3.55 to 3.06 mW with the trim
buffers gone (``make power-split``: 807 clock cells, of which 422 LVT
buffers take 2.53 mW). The project's checks passed at 1.12 GHz, all
fourteen; at 1.25 GHz thirteen passed and check-clock-tree failed on the
pair above.

The frozen base
---------------

Not frozen. ``make base-digest`` and ``make check-base-digest`` exist, with
their self-test (one cell moved by one site fails the comparison), but the
1.25 GHz base misses check-clock-tree, and a base is frozen only with every
check passing at both grades. ``runs/base_digests.txt`` is therefore not
written, and neither ``make signoff`` nor CI compares digests yet.

Not run or not met
------------------

- The base is not frozen, and no ECO is made (release 1.3's second part).
- The 1.25 GHz top's clk_ctl-to-clk_core pair at 65.2 ps (above).
- The top's skew is not bounded by the flow (above).
- ``make stage-gap`` was started on this build; its tables are not in this
  record.
- The release runs (``--release``) were not made, since the base is not
  final.
- The partitions' spares are not in ``make power-split``, which covers the
  top's own cells.
