================================
Liskeard-VCARB integration notes
================================

You receive ``vcarb`` as one hardened block with an L-shaped outline: four
port partitions in the west leg and the payload buffer, scheduler and egress in
the south leg. The north-east corner, 45% of the width by 50% of the height, is
left for the root complex's address-translation unit. The ports and registers
are specified in *Liskeard-VCARB interface* and the clocking and floorplan in
*Liskeard-VCARB implementation plan*. These notes cover what you must supply
and in which order.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - You supply
     - Notes
   * - ``clk_core``
     - 1.12 GHz (892.8 ps) in functional mode, 100 MHz in scan shift
     - The only clock input. The block's constraints allow 27 ps of setup
       uncertainty on it.
   * - clk_ctl
     - nothing
     - Made inside by dividing clk_core by 2. The AXI4-Lite master runs on
       the fabric's own 560 MHz clock, aligned by the same div_sync.
   * - ``clk_port0`` to ``clk_port3``
     - nothing
     - 280 MHz outputs, one per link. Clock each link layer's receive
       interface from its own ``clk_portN``. Link timing is budgeted against
       that pin.

The egress bridge abuts the block and runs on clk_core.

div_sync
--------

Drive ``div_sync`` high for exactly one clk_core cycle, once, while the resets
are asserted, from the same source that aligns the fabric's 560 MHz divider.
If E0 is the core edge at which the block captures it, every divided clock in
the block rises at E0+4, then clk_ctl every 2 core edges and clk_portN every
4. Your fabric's divider must rise at even offsets from E0 (E0+2m). If it rises
at odd offsets, the AXI4-Lite port is in antiphase with the block and its
timing budget does not hold.

Until the first div_sync the divided clocks run at an unknown phase (X in
simulation), because the dividers have no reset. A second pulse during
operation, or a pulse longer than one cycle, is not supported.


Reset sequence
==============

Every reset pin is synchronized in its own domain and acts synchronously, so
the clocks must run while a reset is asserted. The minimum lengths count cycles
of a running clock, and the divided clocks run only from E0+4.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_core_n``
     - 32 clk_core cycles
     - Everything except the AXI4-Lite port, configuration registers
       included
   * - ``rst_ctl_n``
     - 8 clk_ctl cycles (16 clk_core)
     - The AXI4-Lite port only
   * - ``rst_portN_n``
     - 8 clk_portN cycles (32 clk_core)
     - Receive path and link credits of port N, with a flush of its entries
       and payload space

At power-up:

#. Start ``clk_core`` with all resets low.
#. Pulse ``div_sync`` once.
#. Hold every reset for its minimum length counted from E0+4, that is at
   least 36 core cycles after E0 for ``rst_core_n`` and ``rst_portN_n``.
#. Release the resets in any order. Reset the AXI4-Lite master together with
   ``rst_ctl_n``, because a transaction in flight gets no response.
#. The AXI4-Lite port accepts transfers once both ``rst_core_n`` and
   ``rst_ctl_n`` have been released through their synchronizers. Program
   ``TCMAP_N``, ``WEIGHT``, ``BOUND_N`` and ``TTAB`` before traffic needs
   them. Every TC maps to VC0 until then.

Any reset can be asserted alone later, in mid-traffic. A port reset alone stops
grants to that port, lets its granted packets finish and frees the rest. Reset
the port whenever its link layer restarts.


Restart handshakes
==================

Your link layer and your fabric bridge must follow the restart handshakes
(*Liskeard-VCARB interface*, sections *Link restart* and *Egress restart*).

Link layer
   While ``rxN_flush`` is high, drop any partly sent TLP, set every credit
   count to zero and send nothing. After it falls, wait for the initial
   credits on ``rxN_fc_``.

Fabric bridge
   While ``eg_flush`` is high (from the core reset until 16 core cycles after
   it), drop any partial packet from the block and forget the credits you had
   given. After it falls, advertise your initial credits on ``eg_credit_``.
   There is no ready on the egress, so size your buffers to the credits you
   give.

The link layer uses the block's TC to VC map to charge credits. Program the
root port's TC to VC map with the value of ``TCMAP_N``, and change a TC's VC
only while the link sends no TLP of that TC.


Scan
====

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - 1 for the whole test. Selects clk_core on every clock, holds the
       dividers and makes every reset inactive.
   * - ``scan_en``
     - 1 while shifting, timed on clk_core
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - Twelve chains. Chains 2N and 2N+1 run through partition N, chains 8
       to 11 through the top.

Shift runs at 100 MHz from ``clk_core``. The dividers and the div_sync
pipeline are not on the chains, so a pattern cannot realign one divider. When
``test_mode`` falls, all five divided clocks restart together on one core
edge, but not at the fabric's parity, so apply the reset sequence above,
``div_sync`` included, before functional traffic. The chain lengths come from
the stitched layout (see the run records).


Views
=====

``make`` builds the hand-off views of the block: GDS, LEF, Liberty at the slow
(SS, 0.63 V, 100 C) and fast corners, netlist, SPEF and the constraints of
both modes (``func`` and ``shift``). Every figure that rests on the SRAMs is an
estimate, because their Liberty is typical only (sign-off derates them by 10%).

The partition ``vcarb_port`` is hardened once and placed four times, with its
port number on tie-off pins. Its LEF and Liberty are written from constraints
without source latency and without a driving cell, one corner a session, with
``scan_en`` free, so the top adds each clock's latency once. Its pins are
listed in *Liskeard-VCARB interface*, section *Partition pins*. You need these
views only to time into the block hierarchically.


Power
=====

The block's grid is on M8 and M9, and its signals use M1 to M7, so route no
chip signal over it. Place VDD and VSS bumps on M9 in a regular pattern with
each rail at about 50 um pitch over the block, none over the notch. The
specification's static IR-drop limit of 3% per rail counts from the bumps, with
2.0% in the top's grid and 1.0% inside each partition, with every SRAM at 2 mW.
Your drop above the bumps is not part of it.


Sign-off status
===============

The block is not yet signed off. For each target and its measured result, see
the README's table.
