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
index 4e2d3bc..f1aa316 100644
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
 
@@ -997,7 +997,10 @@ and 40 s together:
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
