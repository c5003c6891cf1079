==================================
Liskeard-VCARB implementation plan
==================================

:RTL freeze: commit b49606f, with the outline in section *Frozen outline*

Liskeard-VCARB is the inbound virtual-channel arbiter for the four PCIe Gen4 x4
root ports of an automotive vision SoC. It takes transaction layer packets
(TLPs) from four receive links, keeps them in order per virtual channel (VC)
under the PCIe ordering rules, schedules them and hands them to the memory
fabric, one 256-bit beat per core cycle. It is built on ASAP7 at 1.12 GHz,
and in a 1.25 GHz grade, as two levels: one hardened port partition, placed
four times, and the top.

This plan is the block's specification with its floorplan and clocking. What
you see at the ports and registers is specified in *Liskeard-VCARB interface*.
A limit called the specification's here is one of the block's sign-off
targets and is never relaxed.


Function
========

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, synthesized / placed (run r04)
     - Macros
   * - Port partition
     - ``vcarb_port``
     - ``u_port0`` to ``u_port3``
     - 19,485 / 25,356
     - 3 x ``fakeregfile_64x64`` (header store)
   * - Top
     - ``vcarb``
     - one
     - 16,397 / 33,405
     - 16 x ``fakeregfile_128x64`` (payload buffer)

The four partitions are one hardened block. A partition learns its port
number from the tie-off input ``port_id``, never from a parameter, so the top
places the same block four times. You set the sizing parameter ``WINDOW_DEPTH``,
the ordering-window entries per VC, in the package ``vcarb_pkg``. 16 is
planned and 10 to 16 are accepted. The cell counts are those of run r04 at
depth 16, and *Cell count* explains why they are about half the
specification's estimate.

The SRAMs are the platform's two-clock register files. The project models each
from its LEF pins (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``,
``wmask_in``, ``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``), because the
shipped behavioural models have other ports. Their Liberty is typical only, so
every figure that rests on them is an estimate, and sign-off derates them by
10%.

Partition units, west to east in data-flow order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``vcarb_port_rx``
     - clk_port
     - Header and data channels with valid/ready, TLP decode, TC to VC map
   * - ``vcarb_port_credit``
     - clk_port, clk_core
     - Link credits per VC and type, header and data, and the restart
       handshake
   * - ``vcarb_payload_alloc``
     - clk_core
     - Payload pools in the port's 4 KB rank
   * - ``vcarb_hdr_store``
     - write clk_port, read clk_core
     - Three 64x64 SRAMs, 192 bits an entry (header, arrival time, payload
       address and beats), entry = VC x WINDOW_DEPTH + slot
   * - ``vcarb_window``
     - clk_core
     - Four ordering windows with age, present, ready and late bits
   * - ``vcarb_pass_matrix``
     - clk_core
     - Eligibility of every entry against every older entry of its VC, in
       one cycle
   * - ``vcarb_port_pick``
     - clk_core
     - Oldest eligible and ready entry of each VC and type (``cand_``)
   * - ``vcarb_clkdiv4``
     - clk_core
     - Divide-by-4 for clk_port, aligned by div_sync

Top units: ``vcarb_clkdiv2`` (clk_ctl), ``vcarb_axil`` and ``vcarb_regs``
(clk_ctl), ``vcarb_sched``, ``vcarb_deadline``, ``vcarb_payload_buf`` (landing
registers and four ranks of four 128x64 SRAMs), ``vcarb_egress``,
``vcarb_timebase`` and one port clock mux per partition. SRAMs, clock gates,
clock muxes and reset synchronizers sit behind the wrappers
``vcarb_hdr_store``, ``vcarb_payload_rank``, ``vcarb_clock_gate``,
``vcarb_clock_mux`` and ``vcarb_sync``.

Data flow
---------

#. A TLP arrives on port N as one 128-bit header beat and 0 to 8 256-bit data
   beats. The partition maps its TC to a VC, takes a window slot and payload
   space, writes the header store on clk_port and sends each data beat to the
   top's rank N on the payload write bus (``pw_``), launched on clk_port.
#. The top captures each beat at the first core edge after the clk_port edge
   that launched it and writes the rank on clk_core. This is a single-cycle
   path, with no multicycle exception.
#. The window entry is present from its header write, so from then on it
   counts as older than every later entry. It becomes ready only when its last
   beat is in the rank, three core edges after the clk_port edge that
   launches the last ``pw_`` beat. A TLP without data is ready at its header
   write.
#. Each cycle the pass matrix turns the registered window into a registered
   eligible vector, and the partition presents, for each VC and type, its
   oldest eligible and ready entry as a candidate (``cand_``).
#. The top grants at most one candidate per core cycle (``gnt_``). The granted
   entry leaves the window at the next core edge.
#. The partition reads the header store on clk_core and returns the header with
   its payload address and age (``dh_``) a fixed number of cycles after the
   grant. The egress reads the beats from the rank and sends the header with
   the first beat, then one beat per cycle, in grant order.
#. When the last beat has left, the top releases the entry (``prel_``). The
   partition frees the slot and the payload space and returns the link credits.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock (constraint name)
     - Source
     - Period
     - Setup / hold uncertainty
   * - clk_core
     - pin ``clk_core``
     - 892.8 ps (1.12 GHz), 800.0 ps in the 1.25 GHz grade
     - 27 / 10 ps
   * - clk_ctl
     - ``vcarb_clkdiv2`` at the top, then a clock mux
     - 1785.6 ps, 1600.0 ps
     - 54 / 10 ps
   * - clk_port0 to clk_port3 (clk_port in a partition)
     - ``vcarb_clkdiv4`` in each partition, then the top's clock mux
     - 3571.2 ps, 3200.0 ps
     - 107 / 10 ps
   * - clk_port0_out to clk_port3_out
     - forwarded on output pin ``clk_portN``
     - 3571.2 ps, 3200.0 ps
     - 107 / 10 ps
   * - every clock in shift mode
     - pin ``clk_core``
     - 10 ns
     - 27 / 10 ps

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` selects
clk_core in every clock mux and holds the divider counters, so every flop runs
from the clk_core pin. Every clock name, virtual clocks included, starts with
``clk_core``, ``clk_ctl`` or ``clk_port``. No path between these clocks is
false. Every crossing is a synchronous path timed by STA, and each multicycle
exception carries its reason in the constraints.

Divided clocks and the partition views
--------------------------------------

A Liberty view cannot carry a generated clock, and one view a corner must serve
both modes, so the partition holds only its divider and has plain clock pins.
``vcarb_clkdiv4`` drives ``clk_port_out``. Beside each partition, in the
spine, the top's ``vcarb_clock_mux`` selects ``clk_port_out`` in ``func`` and
clk_core in ``shift`` and drives ``clk_port_in``, the root of the partition's
clk_port tree. The partition returns a buffered copy of that clock on
``clk_port_fwd`` at its west edge, which drives the link clock pin
``clk_portN``. The top defines clk_portN as a divide-by-4 generated clock at the
divider output and clk_portN_out on the pin.

The partition's flow and sign-off constraints give clk_core the source
latency of the top's trunk, and clk_port an early and a late one: clk_core's
plus the least and the largest difference between the two pins that flat
timing reads over the four instances, with its derates, at each corner and
mode. The top lags each port clock mux's input to 175 ps after its
partition's clk_core pin at SS in both modes, and in shift feeds the mux from
the net of that pin, so that the difference holds from build to build. Its views are
written from a second set without latency and without a driving cell, one
corner a session, with ``scan_en`` free. Otherwise the divided-clock latency
would be counted twice at the top.

Divider alignment
-----------------

Let E0 be the clk_core rising edge at which the top's first div_sync register
(``div_sync_q``) captures a 1. The div_sync strobe then travels to the five
dividers over the same depth, together with a registered copy of
``test_mode``:

.. list-table::
   :header-rows: 1

   * - Stage
     - To clk_port of partition N
     - To clk_ctl
   * - 1 (captures at E0)
     - ``div_sync_q`` at the top
     - ``div_sync_q`` at the top
   * - 2
     - the top's copy for partition N, placed in the spine
     - the top's copy for clk_ctl
   * - 3
     - the partition's ``div_sync`` input register
     - a third top register

Every divided clock, measured at its divider output, rises at core edge E0+4.
From there clk_ctl rises every 2 core edges and clk_port every 4. The fabric's
560 MHz divider, aligned by the same strobe, is taken to rise at even offsets
from E0 (E0+2m), so the block's clk_ctl rising at E0+4 has the fabric's
parity. A
clk_ctl rising at an odd offset would be in antiphase with the fabric's.

While the registered copy of ``test_mode`` is 1, the divider counters are held
and the divided clocks stop. When it falls, all five restart together and rise
on the same core edge. The divider counters have no reset, because div_sync
aligns them. The dividers and the div_sync pipeline are off the scan chains,
since a 1 shifted into one stage would realign one divider alone. Their
instance names contain ``u_clkdiv``, ``div_sync_q`` or ``div_pipe`` so that the
scan flow can exclude them by pattern.

Each divider also gives a core-domain phase (``ctl_phase`` and
``port_phase[1:0]``), so core logic knows which core edge is a divided-clock
edge. ``port_phase`` is 0 in the core cycle that starts with a clk_port rising
edge.


Resets
======

Every reset pin is sampled by a ``vcarb_sync`` (two flops without asynchronous
reset) in its own domain and then used as a synchronous reset there, so both
assertion and release are synchronous. No flop in the design has an
asynchronous reset, and the kit's scan flops have none. The synchronizer's
output is forced inactive while ``test_mode`` is 1, because scan controls every
flop in test.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 32 clk_core cycles
     - Windows, pools, scheduler, egress, time base, deadline counters and
       configuration registers cleared. Every receive path and its link
       credits held in reset (``rxN_flush`` high, ready low). ``eg_flush``
       high.
   * - ``rst_ctl_n``
     - 8 clk_ctl cycles
     - AXI4-Lite port only. A transaction in flight is dropped without a
       response.
   * - ``rst_port0_n`` to ``rst_port3_n``
     - 8 clk_port cycles
     - That port's receive path and link credits. Its entries and payload
       space are flushed in the core domain.

The core reset reaches each port domain and the clk_ctl domain as a timed
synchronous crossing (a core flop into a flop of that domain). The port-domain
reset is the port's own synchronized reset or the core reset. A length of 32
core cycles is 8 clk_port cycles, so a core reset holds every port domain as
long as a port reset of minimum length does, after the two synchronizer
cycles and one clk_port cycle of crossing. The lengths count cycles of a
running clock. The divided clocks run only from E0+4, so div_sync must be
pulsed early in the reset (see *Liskeard-VCARB integration notes*, section
*Reset sequence*).

A port reset alone stops grants to that port, lets its granted packets finish
on the egress, and frees all its entries and payload space, a partially
received TLP included. Only then does the port advertise its initial credits.
Link credits and the space they count are therefore always reset together. The
configuration registers are cleared by ``rst_core_n``, not by ``rst_ctl_n``,
because traffic depends on them.

Restart handshake
-----------------

After a reset, the far side of each credit interface must forget what it held.
``rxN_flush`` is high from the start of a port-domain reset until the flush is
done. While it is high the link drops any partial TLP, zeroes its credit
counts and sends nothing. After it falls the block advertises its initial
credits. ``eg_flush`` does the same for the fabric after a core reset. The pin
rules are in *Liskeard-VCARB interface*, sections *Link restart* and *Egress
restart*.


Ordering rules
==============

A later entry X may pass an earlier present entry Y of the same VC as follows.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - X \\ Y
     - P
     - NP
     - CPL
   * - P
     - only if X.RO, or X.IDO and ReqID(X) != ReqID(Y)
     - yes
     - yes
   * - NP
     - only if X.IDO and ReqID(X) != ReqID(Y)
     - yes
     - yes
   * - CPL
     - only if X.RO, or X.IDO and CplID(X) != ReqID(Y)
     - yes
     - only if TransID(X) != TransID(Y)

CplID(X) is the completer ID of completion X, and TransID is the requester ID
with the tag. The header fields are listed in *Liskeard-VCARB interface*,
section *TLP format*. The PCIe table leaves NP after NP and CPL after CPL of
another transaction open, and the block lets them pass, so that one stuck
request never blocks its type.

A TLP with both RO and IDO set orders as RO where RO applies. RO on a
non-posted request has no effect. The IDO check of a completion compares its
completer ID with the requester ID of the posted request it would pass.

An entry is eligible when it may pass every older present entry of its VC. A
candidate is the oldest entry of its VC and type that is eligible and ready.
An entry is present from its header write until the core edge after its grant.
Age must stay exact however many younger entries pass an old one, so it is kept
as relative ages in 0 to WINDOW_DEPTH-1, renumbered as entries leave, or as an
age matrix per VC. A free-running stamp that wraps is not allowed.


Payload pools and the credit loop
=================================

Each port has a 4 KB rank of 128 beats of 32 bytes. Types leave a VC out of
arrival order, so a contiguous ring per VC would fragment and could make posted
writes wait for a stuck read or completion. The rank is therefore split into
pools per VC and type. P and CPL pools hold 8-beat blocks (256 bytes), NP
pools hold 1-beat slots (NP data is at most 32 bytes). Every TLP with data
takes exactly one block or slot of its pool, so no free space is ever unusable.

.. list-table::
   :header-rows: 1

   * - VC
     - P blocks
     - CPL blocks
     - NP slots
     - Beats
     - Rank beats (P, CPL, NP)
     - Initial credits, header / data (P, NP, CPL)
   * - VC0
     - 4
     - 2
     - 8
     - 56
     - 0-31, 32-47, 48-55
     - 4/64, NPH0/8, 2/32
   * - VC1
     - 1
     - 1
     - 8
     - 24
     - 56-63, 64-71, 72-79
     - 1/16, NPH1/8, 1/16
   * - VC2
     - 1
     - 1
     - 8
     - 24
     - 80-87, 88-95, 96-103
     - 1/16, NPH1/8, 1/16
   * - VC3
     - 1
     - 1
     - 8
     - 24
     - 104-111, 112-119, 120-127
     - 1/16, NPH1/8, 1/16

NPH0 = WINDOW_DEPTH - 6 and NPH1 = WINDOW_DEPTH - 2, which gives 10 and 14
at depth 16 and 4 and 8 at depth 10. The header credits of a VC add up to
exactly WINDOW_DEPTH (VC0: 4 + NPH0 + 2, VC1 to VC3: 1 + NPH1 + 1), so the
window never overflows and every slot of it can hold an entry.

Data-credit bound
-----------------

A data credit covers 16 bytes and a beat 32. A TLP with d data credits needs
ceil(d/2) <= (d+1)/2 beats, so H TLPs holding D credits need at most
(D + H)/2 beats. A pool of B beats allocated beat by beat is therefore safe
when it advertises at most D = 2B - H data credits. The same bound, with the
fragmenting ring, is why four 228-byte writes and one 4-byte write (61 credits)
could not fit 32 beats (see *Liskeard-VCARB design review*, R3).

The NP pools are counted like the block pools below. Every NP TLP with data
takes exactly one one-beat slot and at least one data credit, so the 8 data
credits of a pool keep at most 8 such TLPs in flight, one a slot, whatever
NPH is. An NP TLP without data (a read) takes a header credit and no slot.

A block pool is safe on a different count. Every TLP with data takes one whole
block whatever its length, and the space left in a block is never lent to
another TLP, so a pool of K blocks is safe when its header credits are at most
K. Its data credits may then be 16 per block (2B rather than 2B - H), which
only lets the link send K TLPs of up to 256 bytes. The table follows this:
every P and CPL pool advertises as many header credits as it has blocks.

Posted credit for the workload
------------------------------

A 256-byte posted write holds its credit for about 96 core cycles, from its
header to the credit return. The header and eight beats take 36 core cycles on
the link, and the entry waits for its last beat. About 60 more go to the last
beat's landing, the pick and grant, the header read, eight beats on the
egress, the release and the credit return across to clk_port. A link delivers
one such write every 36 core cycles, so the VC that carries the workload needs
posted credit for ceil(96/36) = 3 writes, that is 3 header and 48 data credits.
VC0 has 4 blocks (4 and 64), which covers a loop of 4 x 36 = 144 core cycles.
The 48 cycles to spare absorb a wait at the egress behind the other three
ports' packets (at most 3 x 8 = 24 beats). The workload run measures the loop.

VC1 to VC3 carry one TLP of each type with data at a time. They carry no
throughput figure.


Throughput
==========

The link delivers a header and eight data beats per 256-byte write, one beat
per clk_port cycle, so one link offers 8 beats in 36 core cycles and four links
offer 32 beats in 36 core cycles (0.89 of the egress). The egress moves one
beat per core cycle and sends a packet's header with its first beat, so
back-to-back packets leave without a gap. The specification requires at least
25 beats in every 32 core cycles with no link held off. The offered load over
32 cycles is 32 x 32/36 = 28.4 beats, which leaves about 3 beats in 32 for
grant bubbles.

A grant is needed only every 9 core cycles on average. The top masks a granted
(port, VC, type) while its registered candidate still names the granted slot.
The partition's pick drops the slot of a grant as the grant reaches its input
flop, so the next entry of one (port, VC, type) can be granted four core cycles
after the grant, or two when the top's registered candidate already names
another entry. A mask that expired before the top's candidate stopped naming
the granted entry would grant it twice. The eligible bit of a slot that is not
present is always 0, so a newly written entry is never picked on a bit computed
while its slot was empty. Both rules are checked by the pipeline model
(*Protocol models*).

The testbench run ``+test=workload`` drives four links with back-to-back
256-byte memory writes (TC0 to VC0) and ample fabric credit, and prints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Limit
   * - ``FIGURE egress_beats_min32 N``
     - least beats in any 32-cycle window of the measured part
     - >= 25
   * - ``FIGURE link_holdoff_cycles N``
     - cycles in which a link model had a TLP to send and lacked credit or
       ready
     - 0

The same workload runs at WINDOW_DEPTH 10 in a project script. VC0's posted
credits do not depend on the depth, so the figure holds across the range.


Scheduler
=========

``vcarb_sched`` grants at most one candidate per core cycle over all ports. A
candidate can be granted when it is not masked, the egress holds one header
credit and ``cand_dcred`` data credits of its VC and type for the whole packet,
and the egress queue has room. A grant takes those credits.

Time table
   The table has 256 slots of 32 core cycles (``TTAB``). The current slot is
   ``time_now[12:5]`` and a slot begins when ``time_now[4:0]`` is 0, so the
   table repeats every 8,192 core cycles (7.3 us). ``time_now`` is 0 in the
   first core cycle after the core reset's release has passed its synchronizer
   and counts every core cycle, so slot 0 begins then. When the current slot is
   valid and names port p, p's VC3 candidates win over everything, P before NP
   before CPL. VC3 is granted only in its slots.

Weighted round robin
   Otherwise VC0 to VC2 of all ports share the grants. In a round, VC v gets
   ``WEIGHT`` grants (1 to 255, 0 taken as 1) while it has a candidate that
   can be granted. A VC with none is skipped. Within a VC and type the ports
   take turns. The order among the types of one VC, and inside a round, is free.

Round-robin position kept
   A candidate that lacks data credit keeps the turn of its VC and type until
   the credit covers the whole packet. No other port's candidate of that VC
   and type is granted meanwhile, so a stream of small packets cannot starve a
   large one. Other types and VCs go on.

VC3 credit reservation
   When the named port's VC3 candidate of a type is still waiting at the end
   of its slot for lack of header or data credit, that type's VC3 credit is
   reserved for it. No other VC3 candidate of that type is granted until it has
   been granted in a later slot of its port, until that candidate is gone in a
   slot of its port, or until a whole table period passes in which no slot
   names the port (the table no longer gives it a slot).

Configuration changes (time table, weights and bounds) take effect at a slot
boundary, so grants inside one slot use one consistent set.


Deadline checking
=================

Every present VC3 entry keeps its arrival time and a sticky late bit. Its age
is ``time_now`` minus arrival, modulo 2^16. The late bit sets in the first
cycle in which the age exceeds the port's bound (``BOUND_N``). An entry held
for 65,536 core cycles or more counts as older than every bound. The bound is
at most 0xFFFE when enabled, so the bit sets before the age wraps, and 0xFFFF
disables the check. Each entry is counted once. The partition pulses
``iso_late`` at most once per cycle, and further late entries follow in later
cycles. The top counts the pulses in ``LATE_COUNT_N``, sets ``LATE_FLAG[N]``
and drives ``irq`` high while any enabled flag or IRQ_FORCE is set. The 16-bit
time wraps every 65,536 core cycles (58.5 us), and the sticky bit keeps an
entry held past a wrap from being counted twice.

The partition returns each header with the entry's age at that moment
(``dh_age``), and the top keeps the largest age of each port's VC3 packets in
``ISO_MAXLAT_N``. A VC3 age saturates at 0xFFFF. For this every VC3 entry has
two more sticky bits, checked every cycle and cleared when its slot is
written. The first sets when the top bit of the age is 1, and the second when
that bit has then returned to 0, which marks a wrap. VC0 to VC2 ages are taken
modulo 2^16 from the arrival time in the header store.


Floorplan
=========

The outline is an L inside a bounding box of 1.5 by 1 (W by H). The north-east
corner, 0.45 W by 0.5 H, belongs to the root complex's address-translation
unit and is a placement and routing blockage on all layers. The first
estimate is a 450 by 300 um box.

West leg
   0.55 W wide and the full height. The four partitions are stacked with
   port 0 at the south, from a gap of a few um at the west edge to the spine.
   Channels between partitions are at most 10 um and carry the top's grid.

Spine
   A column of top-level area, about 30 um wide, along the east side of the
   west leg. The partitions' east-edge buses run down it to the south leg,
   because over a partition the top has only M7, which is vertical. It also
   holds the clk_core trunk and the four port clock muxes.

South leg
   0.45 W by 0.5 H east of the west leg. The payload buffer is four rank
   columns of four SRAMs, with their pin edges facing the logic and the landing
   registers on the spine side. The scheduler sits in the middle, the egress
   against the east edge, and AXI, registers and div_sync against the south
   edge.

Partition inside
   Receive logic at the west edge, fed by a clk_port trunk from the east-edge
   clock pins. The header store west of the middle, its row centred at a
   quarter of the width, with its pin edge towards the window, because an SRAM
   column leaves only M6 to the wires that cross it. Window, pass matrix and
   pick towards the east edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``rxN_``, ``clk_portN``, ``rst_portN_n``
     - west, port 0 at the south, each beside its partition
   * - ``eg_``
     - east edge of the south leg
   * - ``axi_``, ``div_sync``, ``irq``, scan
     - south
   * - ``clk_core``, ``rst_core_n``, ``rst_ctl_n``
     - south, at the leg junction
   * - partition ``rx_``, ``clk_port_fwd``, ``rst_port_n``
     - partition west edge
   * - every other partition pin
     - partition east edge

Partitions route signals on M1-M6 with their grid up to M6. The top routes
signals on M1-M7. M8 and M9 carry the top's power grid.

Sizes and margins
-----------------

The first outline was drawn before any synthesis, from the specification's
estimate of 60,000 cells a partition and 28,000 at the top. The cell area is
taken as a = 0.12 um\ :sup:`2` on average: one cell in six a
scan flop (``SDFHx1``, 1.35 x 0.27 um) and the rest about 0.07 um\ :sup:`2`
(``NAND2xp5`` to ``AOI22xp5``). Areas at the starting utilization u = 0.56:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - First estimate
     - Measured (run r04)
   * - Partition macros
     - 3 x 8.36 x 28.0 um
     - 702 um\ :sup:`2`
     -
   * - Partition area
     - (60,000 a + 702) / u
     - 14,100 um\ :sup:`2`
     - 6,984 um\ :sup:`2` outline, 4,079 um\ :sup:`2` of placed standard cells
   * - Top macros
     - 16 x 8.36 x 33.6 um
     - 4,494 um\ :sup:`2`
     -
   * - Top area
     - (28,000 a + 4,494) / u
     - 14,030 um\ :sup:`2`
     - 4,550 um\ :sup:`2` of placed standard cells

The partitions set the box. Each is w = 0.55 W - 30 - 2 um wide (spine and
west gap) and h = (H - 3 x 10) / 4 um high (three channels), with H = W / 1.5.
w x h reaches 14,100 um\ :sup:`2` at W = 445 um. The 450 by 300 um box gives
215.5 by 67.5 um (14,546 um\ :sup:`2`), so the partitions start at 54%, a
margin of 3% in area.

The south leg is 202.5 by 150 um (30,375 um\ :sup:`2`) and holds the top at
about 26% with the spine left for buses. Its height is the tighter limit. A
rank column of four 33.6 um SRAMs with 2 um halos is about 141 um of the
150 um, so H must stay above about 285 um. The L covers 104,625 um\ :sup:`2`.

Every partition has 626 east-edge pins, mostly ``pw_data`` (256) and
``dh_hdr`` (128). Ports 0 and 1 lie beside the south leg and turn east
directly, so the spine carries ports 2 and 3 past the notch, about 1,250
signals. Its vertical tracks are 1/0.036 + 1/0.048 + 1/0.064 = 64 per um on
M3, M5 and M7, 1,927 in 30 um, so the buses use 65% of them. If that region
congests, widen the spine first.

Each port has 416 pins on the west edge, in 67.5 um. At every second M4 track
(0.096 um) they take 40 um. The east edge of the south leg has 419 egress pins
in 150 um and the south edge 137 pins in 450 um.

At first synthesis the areas are measured and the outline is redrawn from
them. At RTL freeze the outline is fixed and the bounding box becomes the
block's die-area goal. Project scripts measure utilization over the L, skew
and insertion delay.

Cell count
----------

With ``WINDOW_DEPTH`` at 16, run r04 synthesized 19,485 standard cells in a
partition and 16,397 at the top, and placed 25,356 and 33,405. These are the
block's planned sizes. The four partitions and the top place about 135,000
cells, which is about half the specification's estimate of 270,000 placed. The
28 SRAMs are as the specification counts them.

The difference lies in the partitions, which place 101,424 cells together
against an estimated 240,000, for two reasons. The pass matrix
compares a new entry with the entries of its VC once, when the entry is
inserted, and keeps the result as one bit per pair of entries (480 bits in a
partition, beside the window's 480 age bits). Each cycle the eligible vector
is reduced from those bits, so the requester and transaction IDs of every pair
are not compared again every cycle. The window cannot grow to make up the
difference, because 16 entries per VC is the bound of ``WINDOW_DEPTH``. The
design is not padded to the estimate and keeps its whole function, and the
outline was drawn from the measured areas.

The layout adds cells to both levels. ``make cell-kinds`` sorts every routed
cell of a level by kind and checks each synthesized one against the
synthesized netlist. On the routed layouts of run r04 it gives the following
counts of standard cells, without taps, end caps and fillers:

.. list-table::
   :header-rows: 1

   * - Cells
     - Partition
     - Top
   * - Synthesized standard cells
     - 19,485
     - 16,397
   * - Removed by the layout
     - -98
     - -350
   * - Clock tree buffers
     - 508
     - 356
   * - Hold repair buffers
     - 2,406
     - 4,313
   * - Timing and design repair
     - 1,775
     - 9,727
   * - Port and pin buffers
     - 1,023
     - 1,931
   * - Tie cells
     - 257
     - 1,031
   * - Placed standard cells
     - 25,356
     - 33,405

At the top the layout adds more cells than synthesis made, most of them by
timing and design repair (7,680 buffers from rebuffering, 851 for slew, 717
for wire length and 479 remapped gates), so the top places more than the
specification's 28,000 although it synthesizes about 60% of it.

Release 1.1 (run r07) took most of those cells out at their causes: the
top's placement keeps none of the placer's own timing repairs, neither setup
nor hold is repaired on the global routes, hold is repaired with delay cells,
and the SRAMs' write clocks and tie cells were reworked. The top then places
24,241 standard cells (1,295 hold repair, 4,558 timing and design repair, 23
tie cells), below the specification's 28,000; the partition places 23,750,
11 hold cells more than in release 1.0.

Frozen outline
--------------

The RTL is frozen at commit b49606f. The partition's floorplan fills its core
to 56% with standard cells and SRAMs, which gives the outlines below. The
bounding box is the die-area goal of the top's sign-off configuration, and the
partition's outline the goal of its own. After the freeze, an RTL change cites
the report, review finding or failing test that needs it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Partition outline
     - 148.662 x 46.980 um (6,984 um\ :sup:`2`)
   * - Bounding box of the L (W x H)
     - 333.936 x 223.020 um (74,474 um\ :sup:`2`)
   * - Notch
     - from (183.654, 111.510) um to the north-east corner
   * - West gap, spine, channels
     - 5, 30 and 8 um


Clock trees
===========

Latencies are measured from the clk_core pin.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Top trunk up the spine to a partition's ``clk_core`` pin
     - 250 ps
   * - Partition clk_core tree
     - 300 ps
   * - clk_core at partition flops and SRAMs
     - 550 ps (limit 650 ps)
   * - Partition ``clk_core`` pin to the divider flop
     - 50 ps
   * - Divider clock-to-output to ``clk_port_out``
     - 50 ps
   * - Spine clock mux, back to ``clk_port_in``
     - 50 ps
   * - Partition clk_port trunk and tree
     - 250 ps
   * - clk_port at partition flops and SRAMs
     - 650 ps (limit 765 ps)

The divided path has 150 ps of stages that clk_core does not, so the clk_port
tree is built about 150 ps shorter than the clk_core tree. That keeps the skew
at flops that exchange data (the ``pw_`` launch and capture, and the header
store) near zero, and within 100 ps at the 250 ps ceiling. The top's own flops
and SRAMs are balanced to the partitions' clk_core latency, and clk_ctl
likewise at flops that exchange data with clk_core: a buffer chain before the
control clock mux's functional input holds its registers within 60 ps of the
top's clk_core registers at SS and FF. Skew limits:

.. list-table::
   :header-rows: 1

   * - Where
     - Limit
   * - Within one domain inside one partition or the top
     - 60 ps
   * - Across the hierarchy, and between clk_core and a divided clock at
       flops that exchange data
     - 120 ps


Power grid and IR drop
======================

Power comes from bumps on M9 in a regular pattern, each rail at about 50 um
pitch, outside the notch. M8 and M9 carry the top's grid and reach the
partitions' M6 straps through via stacks. The drop at a partition cell is the
top grid's drop to the M6 strap plus the partition's own, so the
specification's 3% static limit per rail is split into 2.0% for the top, whose
grid carries all four partitions' current, and 1.0% inside a partition. Every
SRAM is counted at 2 mW, 6 mW per partition and 32 mW at the top. The logic's
power comes from the workload run's activity (see the run records).


Timing plan
===========

The critical path is the pass matrix, from the registered window to the
registered eligible vector in one 892.8 ps cycle at SS, 0.63 V, 100 C, with 5%
OCV, 27 ps uncertainty and scan flops. The second is the grant loop across the
spine, which is flop to flop. Every partition output comes from a flop and
every input goes to a flop, so no path crosses a partition combinationally.
Paths between clk_port and clk_core are single-cycle from the launching edge.
SLVT is at most 32% of cells, counted by a project script. Both modes are timed
at SS and FF.


Speed grade 1.25 GHz
====================

The 1.25 GHz grade runs clk_core at 800 ps from the same RTL, pins, outline,
SRAM placement, modes and scan. The port budgets stay in ps (link 1600 against
the pin, fabric 320, AXI4-Lite 980, div_sync and irq 450), so the fabric
outputs keep 453 ps from the reference register's clock, the AXI4-Lite pins
566 ps and the link pins 1493 ps. Paths between clk_port or clk_ctl and
clk_core keep one core period, now 800 ps. An SRAM read takes 240 ps with its
derate, which leaves about 500 ps of logic behind a header read at SS.

Both grades are built from one set of constraints and scripts. ``GRADE=1250``
sets the periods in the constraints (a mode variable of sign-off's
configurations ``vcarb_port_1250`` and ``vcarb_1250``) and the flow settings
that follow from them: the repairs may use SLVT cells within the 32% share,
and the top's setup repair margins come from the measured gap between the
flow's timing and sign-off's (40 ps after the tree and 30 ps in the ECO stage,
against 90 ps in the 1.12 GHz grade). The grade keeps the 3% static drop per
rail split as 0.8% in a partition and 2.2% at the top, as its locked limits
give it; the 1.12 GHz grade keeps 1.0% and 2.0%.

The grade's time figures are in *Liskeard-VCARB interface*, section *Speed
grades*: the time base wraps after 52.4 us against 58.5 us, and a deadline
bound or time-table slot of the same register value is 10.4% shorter.


Spare cells
===========

Every build places spare cells at both levels, so that a late functional
change can be made in M1 to M4 and their vias alone, on a base whose other
layers are frozen. The spares serve the usual classes of late change, not any
known one:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells that make it
   * - Inverted or gated condition, a new enable term
     - inverters, NAND2, NOR2
   * - Hold term or mux of a new register bit, a masked read-back bit
     - AOI22 or OAI22 with the inverters
   * - Compare, parity or toggle bit
     - XOR2
   * - New net that is long or heavily loaded
     - buffer of medium drive
   * - New path between clk_ctl and clk_core, or between registers of one
       clock, that misses hold
     - the hold-repair delay cell
   * - New register bit
     - a scan flop of the clock that the bit runs on

A group holds these cells in one run of a row, with its own tie cell:

.. list-table::
   :header-rows: 1

   * - Name
     - Cell
     - Base group
     - Control group
   * - ``inv0``, ``inv1``
     - ``INVx2``
     - 2
     - 2
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 1 each
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 1 each
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - 1
   * - ``buf``
     - ``BUFx4f``
     - 1
     - 1
   * - ``delay0``, ``delay1``
     - ``HB1xp67``
     - 1
     - 2
   * - ``flop_CLOCK``
     - ``SDFHx1``
     - one a clock that runs near
     - one a clock that runs near
   * - ``tie``
     - ``TIELOx1``
     - 1
     - 1

All are RVT. Each instance is named ``spare_gNNN_KIND`` (``spare_g012_nand2``),
so that reports, equivalence and the frozen-layout check can find them. Their
inputs, and a flop's D, are tied low through the group's tie cell, and their
outputs are open, except a flop's QN, which drives the next scan flop.

Placement. The scan stage places the spares after its first global placement.
A group goes to the centroid of the logic in each square of a grid (22 um in
the partition, 36 um at the top), and two groups share a square in which the
control logic makes up 30% or more of the named cells (the receive path,
credits and pick logic in the partition, and the register block, the deadline
checker and the scheduler at the top), which doubles the density there. More
groups are added at the farthest cells until every cell lies within 25 um of a
group's centre. The specification asks for 30 um, and the margin allows for
the cells that placement moves later. A group is placed in the free stretch
of a row nearest its centre and fixed there, so that placement, repair, the
tree builder and any later change leave it in place.

Flops. A group has a flop of each clock (clk_core and clk_port in the
partition, clk_core and clk_ctl at the top) with a register within 50 um of it
at the scan stage. The reach is wider than the 30 um of the rule, because
placement still moves registers by tens of um after that stage (48 um for one
time-table entry at the top). A flop of every clock in every group was tried
and dropped: the top's clk_ctl tree then spanned the whole die, its registers
came 114 ps after the clk_core registers, and setup at 1.25 GHz fell to
-57.7 ps. On the routed layout, a clock runs near a group when five or more of
its registers lie within 30 um of the group's centre; a lone register that
placement carried away from its logic does not count. A spare flop is clocked
from the net that clocks most registers of its
clock without a clock gate (the clk_core pin, the partition's ``clk_port_in``
and the top's clk_ctl mux output), before the tree is built, so the tree
builder balances it with the other registers and a later change never touches
the tree. Its scan enable is ``scan_en``, and it is stitched into the chain of
its clock with the other flops. With D tied low it holds a known 0 one clock
after reset in functional mode.

Count. At the top, the logic lies in channels between the partitions and the
SRAM columns, so the 30 um reach rather than the share of cells sets the
number of groups there, and the spares take about 1.6% of the top's cell area
against 1.0% in the partition. ``make check-spares-port check-spares-top``
reports the groups and spares of a build, and the frozen base's run record
gives its own.

Freezing the base. Once the base is signed off at both grades, ``make
base-digest`` writes a digest of each level's routed layout: its rows, vias,
cells with their masters, places and orientations, pins, and every wire and
via of the signal and supply nets, without dates, paths or comments. The
base of release 1.4 is frozen with the digests of run r13's layouts in
``runs/base_digests.txt``, and ``make signoff`` and CI run ``make
check-base-digest``, which fails when a rebuilt base differs. Synthesis and
the layout run on seven threads, pinned in the Makefile, so that every build
runs alike. From the freeze on, the RTL, the testbench with its added tests,
the constraints and the base's flow scripts and settings do not change.

Added tests. The committed testbench is locked, so the tests added after it
are patches in ``tests/bench``, applied in the order of its ``series`` file
to a copy in each grade's build folder (``make bench-sources``). The bench
keeps its twelve runs, the most that the sign-off command's design check
allows, and each added test runs inside one of them. The bench, the
workload check and the sign-off configurations of both levels run the copy,
through design descriptions whose bench files point into it.

Metal-only ECO
==============

A late change that the spares can carry is made as a metal-only ECO on the
frozen base. ECO 1, which added CTRL[4] IRQ_FORCE to release 1.3, is the one
made so far. Release 1.4 carries IRQ_FORCE in its RTL on a new base, because
its other mends need more logic than the spares hold (the scheduler's alone
72 flops of data credit). ECO 1's files stay in the repository outside the
build (``eco/irq_force``, ``scripts/eco.mk``, ``flow/eco_metal.tcl``,
``flow/eco_scratch.tcl``, ``flow/eco_finish.tcl``, the ``scripts/eco_*.py``
scripts and ``scripts/def_wiring.py``) and run at commit 34cf187, on release
1.3's base, as follows.

ECO 1 is kept in ``eco/irq_force`` as patches of the specification, RTL and
testbench (``spec.patch``, ``rtl.patch``, ``tb.patch``), the connection
points that it needs in the base's netlist (``points.txt``) and its layout
edit (``layout.tcl``). The patched ``regs`` run tests IRQ_FORCE after the
register map. ``make eco-sources`` applies the patches to a copy in the
grade's build folder (``build/eco1_src``, ``build/1250/eco1_src``), with a
design description whose files and bench point into the copy.

``make eco-layout`` reads the frozen base top (``eco/eco.odb``) and writes
the ECO's top to ``vcarb_eco1/layout``. Its steps:

1. ``scripts/eco_points.py`` finds the nets of the base's routed netlist that
   carry each point's function, written over registers by their RTL names,
   ports and pins. Every net that no cell drives takes random values, the
   cells' Liberty functions give the rest, and each candidate is then proved
   over every value of the point's own inputs (at most 20 of them). Decodes
   of many address bits get patterns biased towards their value.
2. ``layout.tcl`` takes the nearest unused spare of each kind, nearest to the
   cell that it serves, and connects it to the nearest candidate net whose
   wire stays on M4 or below. A spare flop is taken only where its scan link
   also stays on M4 or below, because the change loads that link. No cell is
   added, moved, removed or resized.
3. A trial routes the changed nets in the base's own database, held to M2 to
   M4 by the router's per-net layer range, and times each new end on the
   flow's extraction at FF. Where hold is short of the ECO stage's 10 ps
   margin, a spare delay cell is put before that end, for up to three rounds.
   The router moves other nets to make way there, on any layer (at both
   grades in the first trial on run r11's base, up to M7), so the trial only
   chooses the delay cells.
4. The change is made again on a fresh copy of the base with those delay
   cells, and the changed nets lose their wires. In a copy of that layout
   every other net is special wiring, which the router takes as fixed metal
   (``scripts/eco_hold_nets.py``); the changed nets are routed there on M2 to
   M4 (``flow/eco_scratch.tcl``), and their wires are spliced into the edited
   layout (``scripts/eco_splice.py``).
5. The spliced layout is extracted and timed (``flow/eco_finish.tcl``). The
   stage fails if a new end misses the hold margin at FF there.

IRQ_FORCE's register is a spare clk_ctl flop on the ungated tree. The control
register's clock gate drives a clock net routed on M5 to M7, which the ECO
must not touch, so the flop holds its value through an AOI22 loop and loads
while the gate's enable is high, as the gate would open. Its output meets
``irq_q``'s old next state and the core reset in an OAI22, and the read data
register's bit 4 takes it through a NOR2 with CTRL's decoded address, an AOI22
with the load enable and an inverter.

``eco/irq_force/vcarb_eco1.toml`` and ``vcarb_eco1_1250.toml`` (in ``signoff/``
at that commit) include their
grade's locked limits and the top's sign-off parts, read the patched RTL and
testbench, and hold a ``[frozen]`` table: the base's ports, pins, pin order,
outline and base layers are kept, and the wires, vias and fill of V4 and above
are held. Their goals are no cell added, removed, moved or resized, and at
most 30 nets routed again, set from an estimate of 20 before the first ECO
run. ``make checks-eco`` runs the project's checks on the ECO's top with the
base's partition, and ``make equiv-layout-eco`` proves its netlist equal to
the patched RTL.


Verification
============

The ordering rules and the credit loop are model-checked in Murphi before
their RTL: a message model of the ordering and credit rules (order, ownership
of space and deadlock) and a window model, cycle by cycle, with a starved entry
and more passers than the age range. One top-level
SystemVerilog testbench with a reference model serves both levels (the
partition is tested where it stands, ``dut.u_port0``). Its runs, at most twelve
and 40 s together:

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``+test=workload``
     - Four links of back-to-back 256-byte writes, throughput figures, data
       beat by beat
   * - ``+test=ordering``
     - Mixed P, NP and CPL with RO and IDO against the pass table
   * - ``+test=credits``
     - Egress credit starvation with mixed sizes, a stuck completion beside a
       posted stream, the link sending up to its advertised credits
   * - ``+test=iso``
     - Time-table slots, VC3 credit reservation, deadlines, a VC3 entry held
       past a wrap of the time base
   * - ``+test=regs``
     - Register map, same-cycle meetings, TC remap under traffic, then
       IRQ_FORCE set, read back and cleared with ``irq`` checked every core
       cycle, its meetings with an enabled flag, and each reset alone while
       it is set
   * - ``+test=resets``
     - Each reset alone in mid-traffic, together, at minimum length, from a
       random start state, and an access in the first cycle after each reset
   * - ``+test=stamp``
     - A starved posted write passed by more entries than the age range, a
       blocked VC filled while others drain, completion pairs across the
       window, data credit returned one at a time, and each slot held until
       its own release
   * - ``+test=phase``
     - Divided-clock edges after div_sync and after leaving shift
   * - ``+test=window``
     - A blocking posted write moved through all 16 window positions of each
       VC, with the entries behind it in the freed slots
   * - ``+test=sched``
     - Weights, error responses and scarce data credit of every VC and type

``make checks`` runs the project's own checks on the routed layouts, for what
the sign-off command does not measure. Each fails on a miss that
``signoff/pending`` does not list, and ``make checks-selftest`` shows each one
failing on a bad input from ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - ``check-divider-phase``
     - Four-state simulation of the RTL and of both levels' routed netlists:
       all five divided clocks rise on the same core edge after div_sync and
       after leaving shift, with ones and X shifted through every chain
   * - ``check-reset-x``
     - Four-state simulation: no control output is unknown after reset
   * - ``check-slvt``
     - SLVT cells at most 32% of each level's routed netlist
   * - ``check-workload-depth10``
     - The workload at WINDOW_DEPTH 10: at least 25 beats in every 32 core
       cycles and no link hold-off
   * - ``check-scan-shift``
     - A pattern shifted through every chain of the routed netlists, the
       partitions' chains included at the top
   * - ``check-utilization``
     - Partition utilization at the floorplan (56%) and no cell in the notch
   * - ``check-rails-port``, ``check-rails-top``
     - Every M1 rail segment of the routed layout has a via up to a strap of
       its net, and no rail runs more than 1.35 um (a quarter of the 5.4 um M5
       strap pitch) past its last via
   * - ``check-spares-port``, ``check-spares-top``
     - The spare groups of the routed layout: every kind in each group, every
       standard cell within 30 um of a group's centre, a spare flop of each
       clock with five or more registers within 30 um, each spare flop on a
       scan chain and on its clock's ungated tree, every input tied low
   * - ``check-base-digest`` (in ``make signoff`` and CI from the freeze on,
       not in ``checks``)
     - The routed layouts of both levels have the digests recorded when the
       base was frozen
   * - ``check-clock-tree``
     - On the routed top with the routed partition in each instance: insertion
       from the clk_core pin (650 ps for clk_core, 765 ps for the divided
       clocks, late arrival), skew within a level (60 ps) and across the
       hierarchy and between clocks at registers that exchange data (120 ps),
       on arrivals midway between early and late, at SS and FF in both modes.
       The divider flops on the clock root are listed apart.
   * - ``check-flat-timing``
     - Setup and hold of the same flat design at SS and FF in both modes, and
       every path between clk_core and the divided clocks, beside the top's
       timing on the partition's views

Static IR drop is judged by the sign-off command at each level against its
share (1.0% in a partition, 2.0% at the top). The constraints set no slew limit
on the clock paths, so no own check of clock slew is needed. Results are kept
in the run records, and *Liskeard-VCARB design review* maps each review finding
to its run.
