================================
Liskeard-VCARB timing exceptions
================================

Both levels are constrained in two modes, ``func`` and ``shift``, by one SDC
each: ``vcarb_func.sdc`` and ``vcarb_shift.sdc`` at the top,
``vcarb_port_func.sdc`` and ``vcarb_port_shift.sdc`` in the partition. Every
path between clk_core and the divided clocks is timed as a single-cycle path
from its launching edge, because all of them come from clk_core and are
aligned by div_sync. The constraints hold no multicycle path, no false path
between clocks and no clock group. What they do except is listed below, each
with the check that supports it. The timing views have constraints of their
own (``vcarb_view.sdc`` and ``vcarb_port_view.sdc``), listed last.


Exceptions
==========

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 26 24

   * - Exception
     - Where
     - What
     - Reason
     - Support
   * - Case analysis, functional
     - both levels, ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - The functional mode: every clock mux passes its divided clock, the
       dividers and reset synchronizers run, and every flop takes its data
       input.
     - Sign-off times the mode as defined (``[[mode]]`` in both sign-off
       configurations). The equivalence proof of each routed netlist holds
       ``scan_en`` at 0 (``make equiv-layout-port``, ``make
       equiv-layout-top``).
   * - Case analysis, shift
     - both levels, ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - Scan shift: every clock mux passes clk_core, the dividers are held, the
       reset synchronizers are released, and every flop takes its scan input.
     - The scan shift simulation through every chain of the routed netlists
       (``make check-scan-shift``) and the divider phase check after shift
       (``make check-divider-phase``).
   * - Bounded reset pins
     - top, both modes
     - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` (one core
       period), ``rst_ctl_n`` (two) and ``rst_port0_n`` to ``rst_port3_n``
       (four): 892.8, 1785.6 and 3571.2 ps at 1.12 GHz, 800, 1600 and
       3200 ps at 1.25 GHz
     - Each pin is asynchronous and enters the first flop of a two-flop
       ``vcarb_sync`` in its own domain. Its wire to that flop is held to one
       period of the domain.
     - Sign-off's crossing check, ``[[crossing]]`` of scheme ``reset`` from
       ``rst_core_n`` and ``rst_ctl_n`` to ``u_reset.u_core_sync.meta_n`` and
       ``u_reset.u_ctl_sync.meta_n``. The port resets are entered as scheme
       ``other`` to ``u_port*.rst_port_n``, which the command lists without
       verifying; the partition's own run judges them (next row). The bench's
       reset runs (``+test=resets``) assert and release each reset alone, in
       mid-traffic and at its minimum length.
   * - Bounded port reset
     - partition, both modes
     - ``set_max_delay -ignore_clock_latency`` of one port period from
       ``rst_port_n`` (3571.2 or 3200 ps)
     - As above, into ``u_port_sync`` on clk_port.
     - ``[[crossing]]`` of scheme ``reset`` from ``rst_port_n`` to
       ``u_port_sync.meta_n`` in the partition's sign-off configuration.
   * - Reset pins without hold
     - both levels, both modes
     - ``set_false_path -hold`` from every reset pin
     - The pins change at any time, so no edge of the domain's clock holds
       them. The synchronizer's first flop takes the metastability.
     - The same crossing entries. Release is synchronous behind the
       synchronizer, which the bench's reset runs check.
   * - Scan pins in the functional mode
     - top, ``func``
     - ``set_false_path -setup`` from ``scan_in[11:0]`` and to
       ``scan_out[11:0]``; their hold checks and the 450 ps budget stay
     - With ``scan_en`` at 0 no functional output depends on ``scan_in``,
       and ``scan_out`` carries no function. The shift mode times their
       setup against clk_core.
     - The equivalence proof of the routed top with ``scan_en`` at 0 and the
       scan outputs removed (``make equiv-layout-top``).
       ``[[timing.port]]`` ``scan_*`` in ``shift`` and ``[[crossing]]`` of
       scheme ``other`` from ``scan_in`` to ``u_port*.scan_in`` (listed by
       the command without verifying).
   * - Scan pins of the partition
     - partition, both modes
     - none: ``scan_in`` and ``scan_out`` keep the core budget in both modes
     - The partition's chains are timed like any east-edge pin.
     -
   * - Divider output lead
     - partition, both modes
     - ``set_output_delay -min 300`` on ``clk_port_out`` (and ``-max`` 692.8
       ps in ``func``, 9800 ps in ``shift``)
     - The divider flops hang on the clk_core pin's net ahead of the core
       tree, so the divided clock leaves before the mean register arrival
       that the budget counts from, by up to the whole tree (300 ps of the
       clock budget). The pin feeds the top's clock mux, not a register.
     - ``[[timing.port]]`` ``clk_port_out`` with ``output_ns = [0.3,
       0.6928]`` and ``[[timing.offset]]`` for ``u_clkdiv.clkdiv_lead_q*``
       and ``u_clkdiv.clkdiv_lag_q*`` in the partition's configuration.
       The clock tree check (``make check-clock-tree``) measures where the
       divided clock lands.
   * - Source latency of the partition's clocks
     - partition, both modes
     - ``set_clock_latency -source`` on clk_core (128, 91, 67 ps at SS, TT,
       FF), and on clk_port an early and a late latency: 276 to 332, 202 to
       243 and 152 to 184 ps in functional mode, 274 to 339, 195 to 242 and
       143 to 177 ps in shift
     - clk_core's is the top's trunk. clk_port's are clk_core's plus the least
       early and the largest late difference between the two pins that flat
       timing of a routed top reads over the four instances, with its
       derates (``make port-clock-latency``), 4 to 8 ps wider. The top lags
       each port clock mux to 175 ps after its partition's clk_core pin at SS
       in both modes, so that the difference holds for a rebuilt top.
     - check-flat-timing, which times the same paths flat and compares every
       pair between clk_core and clk_port with the partition alone on these
       constraints, at SS and FF in both modes; a pair may read at most 1 ps
       better alone.
   * - Tied partition pin
     - partition
     - ``port_id`` unread
     - The port number arrives on tie-offs, and nothing in the partition
       depends on it.
     - ``[[allow]]`` ``unread_input`` in the partition's configuration.
   * - Constant and unread AXI4-Lite pins
     - top
     - ``axi_bresp`` and ``axi_rresp`` constant, ``axi_wdata[31:24]`` unread
     - Every access is answered OKAY, and no register has a field in byte
       lane 3.
     - ``[[allow]]`` in the top's configuration, and the register runs of the
       bench (``+test=regs``).
   * - Scan chains inserted after synthesis
     - both levels
     - ``scan_in`` and ``scan_out`` absent from the RTL's function
     - The flow swaps the flops for scan flops and stitches the chains after
       the first placement.
     - ``[[inserted]]`` with ``scan_en`` held at 0 in both configurations,
       and the scan shift simulation.

The port resets at the top and the partitions' scan inputs are entered in the
top's configuration as crossings of scheme ``other``, which the command lists
without verifying. The partition's own run verifies the port reset; nothing
verifies the scan input crossing beyond the equivalence proof above.


Budgets, clocks and derates
===========================

Each port budget is the external delay against the clock at the block's pin.
For the clk_core and clk_ctl pins it counts from a register near the mean
arrival of that clock (the ``-reference_pin`` of each ``set_input_delay`` and
``set_output_delay``, chosen while the constraints are read). The link pins
count from the forwarded clock at ``clk_portN``. Minimum delays are 0 unless
given.

.. list-table::
   :header-rows: 1

   * - Interface
     - Level
     - Clock
     - Input, output
     - Source
   * - Fabric egress ``eg_*``
     - top
     - clk_core
     - 320 ps, 320 ps
     - The specification's, because the bridge abuts the block
   * - AXI4-Lite ``axi_*``
     - top
     - clk_ctl
     - 980 ps, 980 ps
     - The specification's
   * - ``div_sync``, ``irq``
     - top
     - clk_core
     - 450 ps, 450 ps
     - The specification's
   * - Link receive ``rxN_*``
     - top
     - clk_portN_out at ``clk_portN``
     - 1600 ps, 1600 ps
     - The specification's
   * - Scan ``scan_in``, ``scan_out``
     - top
     - clk_core (``clk_core_shift`` in shift)
     - 450 ps, 450 ps
     - The project's, the south edge's budget
   * - Every functional budget in shift
     - top
     - ``clk_core_shift`` or clk_portN_out
     - as in ``func``
     - The project's, so that shift timing sees the same windows
   * - East-edge pins (``gnt_``, ``prel_``, ``cfg_``, ``time_now``,
       ``div_sync``, ``rst_core_n``, ``port_id``, ``scan_*``, ``cand_``,
       ``dh_``, ``iso_late``, ``pw_*``)
     - partition
     - clk_core
     - 592.8 ps, 592.8 ps (9700 ps in shift)
     - The project's: 300 ps inside the partition on each side of the spine
   * - Link pins ``rx_*``
     - partition
     - clk_port_fwd at the pin
     - 1650 ps, 1650 ps
     - The top's 1600 ps and up to 50 ps of the top's port buffers and wires
   * - Divider output ``clk_port_out``
     - partition
     - clk_core
     - output 692.8 ps, minimum 300 ps
     - The project's, see the divider output lead above

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period
     - Setup, hold uncertainty
   * - clk_core
     - port ``clk_core``
     - 892.8 ps, 800.0 ps at 1.25 GHz
     - 27 ps, 10 ps
   * - clk_ctl
     - ``u_ctl_clock_mux.u_mux/Y``, divide-by-2 of clk_core
     - 1785.6 ps, 1600.0 ps
     - 54 ps, 10 ps
   * - clk_port0 to clk_port3
     - ``u_port_clock_muxN.u_mux/Y``, divide-by-4 of clk_core
     - 3571.2 ps, 3200.0 ps
     - 107 ps, 10 ps
   * - clk_port0_out to clk_port3_out
     - port ``clk_portN``, divide-by-1 of clk_portN
     - 3571.2 ps, 3200.0 ps
     - 107 ps, 10 ps
   * - clk_port, clk_port_fwd (partition)
     - ports ``clk_port_in`` and ``clk_port_fwd``
     - 3571.2 ps, 3200.0 ps
     - 107 ps, 10 ps
   * - clk_core_shift (top, shift), clk_core and clk_port (partition, shift)
     - port ``clk_core``, ``clk_port_in``
     - 10000 ps
     - 27 ps, 10 ps

Every cell and wire is derated by 5% (early 0.95, late 1.05) for on-chip
variation, and the SRAMs (``fakeregfile_128x64`` at the top,
``fakeregfile_64x64`` in the partition) by 10%, because their Liberty is
typical only. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 5 fF.


Constraints of the timing views
===============================

``vcarb_port_view.sdc`` writes the partition's Liberty without source
latency, driving cells, derates or case analysis, so that one view serves
both modes with its scan arcs. It keeps the reset exceptions of the
partition. ``vcarb_view.sdc`` writes the top's Liberty with ``test_mode`` at 0,
``scan_en`` free, the reset pins without hold and the derates of the
functional constraints. The derates go into the view's setup and hold arcs.
Without them the view read the clk_core and clk_ctl inputs 10 to 39 ps better
than flat timing did (databases of run r04, ``make handoff-readback``). How you read the
top's view, with the multicycle paths that its clocks need, is in
*Liskeard-VCARB integration notes*, section *Timing views*.
