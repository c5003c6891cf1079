diff --git a/doc/interface.rst b/doc/interface.rst
index 7f95acd..4b9cc6e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -98,7 +98,7 @@ timed against the forwarded clock on ``clk_portN``. N is 0 to 3.
      - 1
      - clk_core
      - 450 ps
-     - High while any bit of LATE_FLAG & IRQ_EN is 1
+     - High while IRQ_FORCE or any bit of LATE_FLAG & IRQ_EN is 1
    * - ``test_mode``
      - in
      - 1
@@ -538,7 +538,7 @@ N is 0 to 3 and s is 0 to 255.
      - CTRL
      - RW
      - 0
-     - [3:0] IRQ_EN, one bit per port
+     - [3:0] IRQ_EN, one bit per port, [4] IRQ_FORCE
    * - 0x008
      - WEIGHT
      - RW
@@ -612,6 +612,23 @@ candidates of that type are granted in their slots again. A rewrite that moves a
 the current pass has already left can also end its reservation. The port
 then takes a new one in its next slot if its candidate still lacks credit.
 
+Interrupt
+---------
+
+``irq`` comes from a clk_core register. It is high in a core cycle when, in
+the core cycle before, IRQ_FORCE was 1 or LATE_FLAG[N] and IRQ_EN[N] were both
+1 for some N. A write to CTRL takes effect at the clk_ctl edge after the one at
+which ``axi_bvalid`` rises. A write that sets or clears IRQ_FORCE while no
+enabled flag is set therefore moves ``irq`` at the third clk_core edge after
+the edge at which ``axi_bvalid`` rises. IRQ_FORCE lets the SoC's safety
+monitor test the interrupt line at start-up: set it, read it back, see ``irq``
+high, and clear it.
+
+``rst_core_n`` clears IRQ_FORCE with the other registers. ``irq`` is low from
+the third clk_core edge after ``rst_core_n`` falls until IRQ_FORCE or an
+enabled flag is set after the reset. ``rst_ctl_n`` alone leaves IRQ_FORCE and
+``irq`` as they are.
+
 
 Where requests meet
 ===================
@@ -684,6 +701,20 @@ Where requests meet
    * - Egress
      - A core reset while a packet is leaving
      - The packet is cut and ``eg_flush`` rises.
+   * - ``irq``
+     - IRQ_FORCE cleared while LATE_FLAG[N] and IRQ_EN[N] are set
+     - ``irq`` stays high.
+   * - ``irq``
+     - An enabled LATE_FLAG[N] setting at the clk_ctl edge at which a write
+       clearing IRQ_FORCE takes effect
+     - ``irq`` stays high, with no low cycle.
+   * - IRQ_FORCE
+     - ``rst_core_n`` while IRQ_FORCE is set
+     - IRQ_FORCE clears and ``irq`` falls as the reset takes effect.
+   * - IRQ_FORCE
+     - ``rst_ctl_n`` alone while IRQ_FORCE is set
+     - IRQ_FORCE stays set and ``irq`` stays high. CTRL reads it back once the
+       port serves again.
    * - ``iso_late`` of port N
      - Several VC3 entries of the port late in one cycle
      - One pulse per core cycle, every entry counted once.
diff --git a/doc/plan.rst b/doc/plan.rst
index 4e2d3bc..8138178 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -526,7 +526,7 @@ most 0xFFFE when enabled, so the bit sets before the age wraps, and 0xFFFF
 disables the check. Each entry is counted once. The partition pulses
 ``iso_late`` at most once per cycle, and further late entries follow in later
 cycles. The top counts the pulses in ``LATE_COUNT_N``, sets ``LATE_FLAG[N]``
-and drives ``irq`` high while any enabled flag is set. The 16-bit time wraps
+and drives ``irq`` high while any enabled flag or IRQ_FORCE is set. The 16-bit time wraps
 every 65,536 core cycles (58.5 us), and the sticky bit keeps an entry held past
 a wrap from being counted twice.
 
@@ -960,13 +960,65 @@ gives its own.
 Freezing the base. Once the base is signed off at both grades, ``make
 base-digest`` writes a digest of each level's routed layout: its rows, vias,
 cells with their masters, places and orientations, pins, and every wire and
-via of the signal and supply nets, without dates, paths or comments. At the
-freeze the digests of both grades are committed in ``runs/base_digests.txt``,
-and from then on ``make signoff`` and CI run ``make check-base-digest``,
-which fails when a rebuilt base differs. Synthesis and the layout run on
-seven threads, pinned in the Makefile, so that every build runs alike. From
-the freeze on, the RTL, testbench, constraints and the base's flow scripts and
-settings do not change.
+via of the signal and supply nets, without dates, paths or comments. The
+base was frozen at commit a5e9e98 with the digests of run r11's layouts in
+``runs/base_digests.txt``, and from then on ``make signoff`` and CI run
+``make check-base-digest``, which fails when a rebuilt base differs.
+Synthesis and the layout run on seven threads, pinned in the Makefile, so
+that every build runs alike. From the freeze on, the RTL, testbench,
+constraints and the base's flow scripts and settings do not change.
+
+The first metal-only ECO
+========================
+
+ECO 1 adds CTRL[4] IRQ_FORCE (see the patched *Liskeard-VCARB interface*, section
+*Interrupt*). It is kept in ``eco/irq_force`` as patches of the specification,
+RTL and testbench (``spec.patch``, ``rtl.patch``, ``tb.patch``), the bench
+run that it adds (``bench.txt``), the connection points that it needs in the
+base's netlist (``points.txt``) and its layout edit (``layout.tcl``). The
+committed sources stay as they are: ``make eco-sources`` applies the patches
+to a copy under ``build/eco1_src``, with a design description for each grade
+whose files and bench point into the copy.
+
+``make eco-layout`` reads the frozen base top (``eco/eco.odb``) and writes
+the ECO's top to ``vcarb_eco1/layout``. Its steps:
+
+1. ``scripts/eco_points.py`` finds the nets of the base's routed netlist that
+   carry each point's function, written over registers by their RTL names,
+   ports and pins. Every net that no cell drives takes random values, the
+   cells' Liberty functions give the rest, and each candidate is then proved
+   over every value of the point's own inputs (at most 20 of them). Decodes
+   of many address bits get patterns biased towards their value.
+2. ``layout.tcl`` takes the nearest unused spare of each kind, nearest to the
+   cell that it serves, and connects it to the nearest candidate net whose
+   wire stays on M4 or below. A spare flop is taken only where its scan link
+   also stays on M4 or below, because the change loads that link.
+3. Every changed net loses its wire and is routed again by the router's
+   incremental global and detailed routing, held to M2 to M4 by a per-net
+   layer range. No cell is added, moved, removed or resized, and no other net
+   is routed again.
+4. Each new end is timed on the flow's extraction at FF. Where hold is short
+   of the ECO stage's 10 ps margin, a spare delay cell is put before it and
+   the changed nets are routed again, for up to three rounds.
+
+IRQ_FORCE's register is a spare clk_ctl flop on the ungated tree. The control
+register's clock gate drives a clock net routed on M5 to M7, which the ECO
+must not touch, so the flop holds its value through an AOI22 loop and loads
+while the gate's enable is high, as the gate would open. Its output meets
+``irq_q``'s old next state and the core reset in an OAI22, and the read data
+register's bit 4 takes it through a NOR2 with CTRL's decoded address, an AOI22
+with the load enable and an inverter.
+
+``signoff/vcarb_eco1.toml`` and ``signoff/vcarb_eco1_1250.toml`` include their
+grade's locked limits and the top's sign-off parts, read the patched RTL and
+testbench, and hold a ``[frozen]`` table: the base's ports, pins, pin order,
+outline and base layers are kept, and the wires, vias and fill of V4 and above
+are held. Their goals are no cell added, removed, moved or resized, and at
+most 30 nets routed again, set from an estimate of 20 before the first ECO
+run. ``make checks-eco`` runs the project's checks on the ECO's top with the
+base's partition, and ``make equiv-layout-eco`` proves its netlist equal to
+the patched RTL.
+
 
 
 Verification
@@ -977,8 +1029,8 @@ their RTL: a message model of the ordering and credit rules (order, ownership
 of space and deadlock) and a window model, cycle by cycle, with a starved entry
 and more passers than the age range. One top-level
 SystemVerilog testbench with a reference model serves both levels (the
-partition is tested where it stands, ``dut.u_port0``). Its runs, at most twelve
-and 40 s together:
+partition is tested where it stands, ``dut.u_port0``). Its runs, at most
+twelve and 40 s together:
 
 .. list-table::
    :header-rows: 1
@@ -997,7 +1049,10 @@ and 40 s together:
      - Time-table slots, VC3 credit reservation, deadlines, a VC3 entry held
        past a wrap of the time base
    * - ``+test=regs``
-     - Register map, same-cycle meetings, TC remap under traffic
+     - Register map, same-cycle meetings, TC remap under traffic, then
+       IRQ_FORCE set, read back and cleared with ``irq`` checked every core
+       cycle, its meetings with an enabled flag, and each reset alone while
+       it is set
    * - ``+test=resets``
      - Each reset alone in mid-traffic, together, at minimum length, from a
        random start state, and an access in the first cycle after each reset
