First routing and whole sign-off
================================

:Commit: 02bbaed (the run was made from the same files before they were committed)
:Command: ``make gds-port views-port gds-top``, then ``signoff run signoff/vcarb_port.toml`` and ``signoff run signoff/vcarb.toml``
:Stage reached: routing and GDS at both levels, whole sign-off at both levels (both modes)

Partition
---------

With the header store centred in the middle of the partition, global routing
overflowed over the middle SRAM (150% of capacity at 76.4, 39.9 um). About
1,400 nets cross a vertical cut at the middle SRAM against 850 to 900 at the
west one, and an SRAM column leaves only its channels and M6 to them. On a
10% larger outline the router still ended with 2,581 violations, 80% of them
in the middle SRAM's channels. The SRAM row was moved to 30% of the width,
and the partition then routed with no violation at the 56% outline.

The divider's ring flops sat on a leaf of the core tree, so ``clk_port_out``
left 403 ps after the ``clk_core`` pin (SS), and at the top the port clock
reached ``u_port3/clk_port_in`` 580 ps in, against 98 ps for the partition's
``clk_core`` pin. The ``pw_data`` paths into the landing registers missed
setup by 115 ps. The ring flops now hang on the ``clk_core`` pin's net
through their own buffer, and ``clk_port_out`` leaves 240 ps after the pin.

Top
---

Repair on the global routes with crosstalk cures enabled inserted 138,807
buffers in 94,274 nets, mainly for coupling on nets over the partitions, and
overfilled the rows (GRT-0232). Crosstalk is left to sign-off in the flow.
Payload SRAMs with their pins on M5 track centres gave 4,632 router
violations, about 2,000 of them M4 corner and end-of-line spacing at the SRAM
pin edges; placing them at the partition's track phase left 60 there. The
rest stay at the mouths of the channels between the partitions where they
meet the spine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vcarb_port``
     - ``vcarb``
   * - Router violations
     - 0
     - 3,223
   * - Setup WNS at SS, sign-off (ps)
     - +31.8
     - -0.4
   * - Hold WNS, sign-off (ps)
     - -38.9
     - +10.0
   * - clk_core insertion at SS, stage report (ps)
     - 494 to 535 (with 250 ps source latency)
     - 337 to 379
   * - Static IR drop (limit)
     - 1.18% (1.0%)
     - 15.8% on VSS (2.0%)
   * - Utilization
     - 71.9%
     -
   * - Mutants caught
     - 24 of 30
     - 24 of 30

Sign-off failed at both levels. The partition failed mutants, structure
(``port_id`` unread), crossings (1,013 without an entry), IR drop, slack
(``clk_port_out`` hold, 27 ps at SS to 39 ps at FF) and clocks (port skew of
the root-clocked divider flop). The top failed mutants, structure (constant
AXI response bits and unread write-data bits), crossings (14), routing (3,856
markers, 828 shorts), DRC and LVS (233 shorts) from the same places, IR drop
(9.99% on VDD, 15.8% on VSS, nearly even over the east half of the south leg),
slack (``eg_credit_data[7]``, 0.4 ps at SS), electrical (1,516 ports without a
buffer) and levels. Every miss is a row of ``signoff/pending``.

The top measured 117 to 135 ps from ``clk_core`` to the partitions'
``clk_core`` pins (SS), against the 250 ps that the partition's constraints
assume as source latency.
