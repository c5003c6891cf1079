============================
Liskeard-VCARB design review
============================

Before design work, concrete cases were worked through the plan by hand, and
every fault that a failing case showed was fixed in the plan. Rows R1 to R10
are the findings on the first plan. Rows S1 to S5 are the cases of a second
reading of the plan, on resets, restart after a reset, divider phase,
isochronous credit and deadlines. Rows S6 and S7 are cases found in
verification after the RTL freeze, each fixed in the RTL. Rows T1 to T7 are
the findings of a reading of release 1.0's run records, scripts and reports,
each handled in the flow or the documents of release 1.1 (run r07), and row
T8 a case found while building it. Rows R11 to R14 are the findings on the
plan's section on the 1.25 GHz grade, and rows U1 to U6 those of a reading of
release 1.1, both handled in release 1.2 (run r08); rows U7 to U13 are
cases found while building release 1.2 (runs r08 and r09). Rows R15 to R18
are the findings on the plan's section on spare cells and the first
metal-only ECO, rows V1 to V5 those of a reading of release 1.2, rows V6
to V8 cases found while building release 1.3's base (run r10), and rows W1 to
W5 cases found while freezing it and building ECO 1 on it (runs r11 and r12).
Rows X1 to X3 are defects of release 1.3 seen at the block's ports, and rows
X4 and X5 cases found while mending them (run r13). Each row
names the testbench run, model, script or sign-off run that covers it, and
says whether it has passed and at which commit. Severity is serious unless
marked minor.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - One 256-byte write into an idle port is granted at about core cycle
       10, before beats 2 to 7 have landed, so they leave stale and later
       overwrite freed space.
     - serious
     - An entry is present from its header write and ready only when its last
       beat is in the rank. The credit loop is derived again.
     - ``+test=workload``, ``+test=resets`` (the same write after each
       reset), rank-read assertion in every run. Passes at 6516520.
   * - R2
     - A posted write waits for egress credit while 16 or more IDO reads pass
       it. A wrapping stamp then makes a later plain read look older, and it
       passes the write.
     - serious
     - Age kept exact as relative ages renumbered as entries leave, or an age
       matrix. No free-running stamp.
     - Murphi message model (``messages_posted``, ``messages_completion``,
       ``messages_mixed``: relative stamps closed up as entries leave, no
       grant past an older entry), run by ``make model`` in run r07 on the
       models of f40970c (unchanged since): passes; each wrong variant of
       ``make -C models/murphi faults`` fails (``fault_wrapping_stamps``
       among them). ``+test=stamp`` passes at 6516520.
   * - R3
     - A stuck read or completion fragments a contiguous ring so a 256-byte
       write cannot be placed. Four 228-byte writes and one 4-byte write fit
       the data credits but need 33 of 32 beats.
     - serious
     - Pools per VC and type in whole blocks or slots. Header credits at most
       the blocks, data credits at most 2B - H for beat pools.
     - ``+test=credits`` (passes at 6516520), Murphi message model with
       its deadlock check (``messages_mixed``, deadlock across types), run
       by ``make model`` in run r07: passes.
   * - R4
     - A port reset alone restores link credit while the core still holds the
       port's writes. A core reset alone clears the pools and never returns
       the credit.
     - serious
     - The core reset also holds every receive path and its credits. A port
       reset flushes the port in the core domain before credits are
       advertised.
     - ``+test=resets``. Passes at 6516520.
   * - R5
     - A TC's writes wait in VC2, the map returns the TC to VC0 and a later
       flag write overtakes them. The asynchronous ``rst_ctl_n`` also changes
       the map at an untimed instant.
     - serious
     - A TC moves only when the port's windows hold no entry of it.
       ``rst_ctl_n`` resets the AXI4-Lite port only. Configuration changes at
       a slot boundary.
     - ``+test=regs`` (remap), ``+test=resets`` (``rst_ctl_n`` alone), with
       the ordering scoreboard. Passes at 6516520.
   * - R6
     - Data credit returns one beat at a time while three ports send 32-byte
       writes. Each beat goes to a small packet and a 256-byte write is never
       granted.
     - serious
     - A candidate short of data credit keeps the turn of its VC and type
       until the credit covers the packet.
     - ``+test=credits`` with a bound on the large write's wait. Passes at
       6516520.
   * - R7
     - Source latency on ``clk_port_in`` in the view's constraints is counted
       again at the top, so ``pw_`` endpoints show about -30 ps where the slack
       is about +470 ps, and hold is optimistic.
     - serious
     - Two partition constraint sets: latency for flow and sign-off, none for
       the views.
     - check-flat-timing at SS and FF against the top's sign-off timing:
       passes in the release runs of run r06 (3927144) and run r07.
   * - R8
     - With the bypass mux in the partition, one view a corner loses either
       the shift clock path and scan checks or the func latency.
     - serious
     - The mux moves to the top beside each partition. The partition keeps
       the divider and plain clock pins and returns clk_port on
       ``clk_port_fwd``.
     - Top sign-off in both modes (SIGNOFF PASS in the release runs of runs
       r06 and r07), check-flat-timing in shift, check-scan-shift through
       every chain: pass in the release runs of run r06 (3927144) and run
       r07.
   * - R9
     - A 1 shifted into one partition's div_sync stage, or the raw
       ``test_mode`` arriving late, realigns one divider alone after shift.
     - serious
     - Dividers and the div_sync pipeline off the chains and held in test. A
       registered ``test_mode`` travels with div_sync over equal depth.
     - check-divider-phase with ones and X in every chain, on the RTL and
       the routed netlists, and ``+test=phase``: pass in the release runs of
       run r06 (3927144) and run r07.
   * - R10
     - The 16-bit time wraps every 58.5 us, so an entry held longer is counted
       twice, or an old one reads young and is never counted.
     - minor
     - Sticky late bit per entry, bound at most 0xFFFE, each entry counted
       once.
     - ``+test=iso`` (a VC3 entry held past one wrap). Passes at 6516520.
   * - S1
     - ``rst_port0_n`` falls just before the core edge that lands a payload
       beat. With an asynchronous clear the ``pw_`` address bits clear while
       valid is still seen, so a granted packet's unread beat is
       overwritten. ``rst_ctl_n`` can cut a register write in the same way.
       STA does not time the event and RTL simulation changes all bits
       together.
     - serious
     - Every reset synchronized in its own domain and used synchronously,
       bypassed in test. Minimum lengths per reset.
     - ``+test=resets`` (alone, together, minimum length, random start
       state) passes at 6516520; the four-state reset check
       (check-reset-x) passes in the release runs of run r06 (3927144) and
       run r07.
   * - S2
     - ``rst_core_n`` alone is pulsed while a link has sent a header and
       three of eight data beats. The link, not reset, sends the other five,
       which the block takes as the next TLP's data, and it adds fresh
       initial credits to the 32 it still holds. The fabric likewise keeps a
       cut packet and old credits.
     - serious
     - Restart handshakes ``rxN_flush`` and ``eg_flush``: the far side drops
       partial TLPs and zeroes its counts before credits are advertised.
     - ``+test=resets`` with link and fabric models that check the
       handshakes. Passes at 6516520.
   * - S3
     - The plan aligns the dividers to div_sync but fixes no edge. With an
       odd pipeline depth clk_ctl rises one core cycle off the fabric's
       560 MHz clock, and the AXI4-Lite paths lose half a clk_ctl period.
     - serious
     - Every divided clock rises at core edge E0+4, the fabric's parity, over
       equal pipeline depth.
     - check-divider-phase (passes in the release runs of run r06 at 3927144
       and run r07), ``+test=phase`` with the AXI driver on its own model of
       the fabric's divider (passes at 6516520).
   * - S4
     - A named port's VC3 candidate lacks credit in its slot, and other
       ports' VC3 candidates of the same type take the returned credit in
       their slots, so it misses every slot.
     - serious
     - The type's VC3 credit is reserved for that candidate until it is
       granted.
     - ``+test=iso``. Passes at 6516520.
   * - S5
     - Only each port's oldest VC3 entry was checked. A VC3 read stuck for
       credit stays oldest while a younger VC3 write passes it and leaves
       past its bound, so the counter shows one late request instead of
       two.
     - minor
     - Every present VC3 entry keeps its arrival time and a sticky late bit,
       with one ``iso_late`` pulse per cycle per port.
     - ``+test=iso``. Passes at 6516520.
   * - S6
     - Port 1's 256-byte VC3 write lacks credit in its slot, so port 1 holds
       the VC3 posted reservation. Software then rewrites the time table
       without port 1. The reservation ended only in a slot of port 1, so it
       stays for good, and no other port's VC3 posted write is granted
       again. Software cannot see the reservation.
     - serious
     - The scheduler also drops a reservation after a whole table period
       (8,192 core cycles) in which no slot names its port. A port that owns
       any slot is named once in every period, so its reservation keeps its
       purpose.
     - ``+test=sched``: port 1 keeps the reservation through a period in
       which it owns its slot, and the VC3 writes of ports 0 and 2 leave
       within one period after the rewrite (8,031 core cycles). On the
       scheduler without the release they still wait when the period ends.
       Passes at 32c3695 (run r05).
   * - S7
     - At a core edge that is also a clk_port edge, the divider flop and
       every core register take their new values together, and clk_port
       rises in simulation only after them. Registers on clk_port then take
       data launched at that same edge, which the hardware takes one port
       cycle later. A credit transfer register whose type bit flips at every
       core edge is then wrong before the port edge and right again at it,
       and passes every run. clk_ctl from the control divider has the same
       order.
     - serious
     - Each divider drives its clock from a flop written with a blocking
       assignment that no other register reads (a copy of the lead flop in
       ``vcarb_clkdiv4``), so the divided edge falls in the same simulation
       step as the core edge. An assertion at each divided edge checks that
       the divider's phase has not yet moved on.
     - The divider assertions in every run (they fail at each divided edge
       on the previous dividers). With the transfer register's type bit
       flipping at every core edge, every run now fails on the link model's
       credit checks, in the simulator and in Verilator. Passes at 32c3695
       (run r05). Sign-off's mutant run simulates a netlist written from
       the RTL, where the clock copy is an ordinary flop again, so that
       change still survives there (the top's run at 32c3695, 26 of 30
       caught). Netlist simulations keep the old order, so no check in
       the testbench may depend on it.
   * - T1
     - The top's flow took the reference register's whole spread of
       arrivals off every output's minimum delay (30 ps at FF), which cost
       1,142 hold cells before the egress and AXI4-Lite outputs, and the
       top's setup fell from +87.1 to +44.4 ps inside the egress.
     - serious
     - The setup loss was four hold cells (126 ps at SS) on
       ``u_egress.hdr_q[118]``'s input, put there by the hold repairs after
       the tree and on the global routes, whose clocks read hold 30 to
       100 ps short; the top repairs neither setup nor hold on the global
       routes now. The bound stood for the credit that the flow's timer gives
       an output's hold for the clock path its register shares with the top's
       reference register, which flat timing, whose reference lies in a
       partition, nearly lacks: that credit is now measured per output and
       taken off, and the spread is not. The top's registers were not moved
       to the hierarchy's mean on purpose: a delay chain would scale like the
       top's tree and not like the partitions' at both corners. In the
       release build they come after flat timing's reference by the flow's
       estimate (27 ps at SS, 5.5 ps at FF), which the flow allows for on
       the ports' budgets.
     - check-flat-timing (the top's outputs' hold in flat timing at SS and
       FF) and sign-off's output hold, release run of run r07.
   * - T2
     - Most of the top's hold cells padded the payload SRAMs' inputs, whose
       write clock came up to 33 ps after the registers that feed them.
     - serious
     - Each SRAM's write clock buffer takes its input from above its input
       registers' clock gate, and the hold repairs use the HB delay cells.
       Three ways to clock the SRAMs earlier from the built tree disturbed
       it (registers' skew 70 to 150 ps, or the whole tree 36 ps later) and
       were not kept (run r07). The header SRAMs in the partition took 17
       hold cells in release 1.0, so the partition was left as it was.
     - Hold cell counts by sink and sign-off's hold and clock checks,
       check-clock-tree, release run of run r07.
   * - T3
     - 7,163 rebuffer cells at the top were not explained.
     - serious
     - ``make repair-classes`` counts each level's repair cells by net
       class and stage: 7,464 of 8,523 came from placement, where the
       placer's timing-driven passes kept their buffers (1,588 before the
       payload SRAMs, 1,740 on the partitions' payload writes). The top's
       placement keeps none of them now. The long buses were not given
       upper layers.
     - ``make repair-classes`` on the release build of run r07.
   * - T4
     - The top's view reads the link outputs' hold at -6.6 ps at FF where
       flat timing reads +28.5 ps, because a view cannot credit the shared
       clock path.
     - serious
     - The top's flow times those outputs' hold with a 15 ps guard, and the
       view's hold arcs take a 2 ps guard beside the setup guard.
     - ``make handoff-readback`` on the databases of run r07.
   * - T5
     - Flat hold at FF had 3.1 ps on a scan link inside ``u_port1``
       (``u_window.g_vc[2].g_slot[12].key_q[10]`` to ``u_rx.data_q[65]``,
       clk_core to clk_port), which the partition alone reads 13 to 17 ps
       better.
     - serious
     - clk_port at the partition's pin is the partition's own divided
       clk_core, returned through the top's clock mux: that path takes about
       15 ps at FF where the partition's constraints allow about 4, so the
       pair's gap is wider in flat timing than alone, and one build of run
       r07 read the link at -0.3 ps. The partition's ECO stage now repairs
       hold on that pair with 15 ps more uncertainty at FF. The partition's
       constraints were not changed: with the same uncertainty there, every
       stage of its flow repaired it, for 242 more hold cells and 4.8 ps of
       setup (run r07, trial x1); a delay before the partitions' clk_core
       pins at the top has no effect, as clk_port moves with it (trial x2).
       The partition's sign-off still reads the pair as its constraints
       give it.
     - check-flat-timing at FF, release run of run r07.
   * - T6
     - Rows R2, R3, R7, R8, R9, S1 and S3 still said "not yet run" after
       the models and checks had passed.
     - minor
     - Each names its run now.
     - This table.
   * - T7
     - 1,031 tie cells at the top: one per tied SRAM write-mask pin.
     - minor
     - One tie cell per SRAM and tie level; the repairs keep those nets
       whole.
     - Cell counts, ``make cell-kinds``; sign-off's electrical check
       (Liberty sets no load limit on a tie output), release run of run
       r07.
   * - T8
     - In scan shift the top's clock mux passes clk_core to each
       partition's clk_port_in from wherever the tree builder tapped it, 32
       to 68 ps after the partition's clk_core pin at FF in three builds,
       where the partition's shift constraints assume 75 ps. Flat timing read
       hold inside ``u_port1`` (``u_rx.pw_vc[0]`` to ``land_vc_q[0]``) at
       -8.4 ps in scan shift at FF in one of them. Found in run r07.
     - serious
     - The top's flow puts buffers before each mux's clk_core input until
       the gap reaches the budget; the functional mode does not pass them.
     - check-flat-timing in scan shift at SS and FF, release run of run
       r07.
   * - R11
     - The time figures of the plan hold for one grade: at 800 ps the 16-bit
       time base wraps after 52.4 us, not 58.5 us, and a deadline bound or
       time-table slot of the same register value is 10.4% shorter.
     - minor
     - *Liskeard-VCARB interface*, section *Speed grades*, and the
       integration notes give the time figures for each grade.
     - This document check; ``+test=iso`` (the deadline wrap of row R10)
       runs unchanged at both grades in sign-off's bench, because it counts
       cycles. Passed at both grades in sign-off's bench, record runs of run r09 at ad68991.
   * - R12
     - Bringing clk_ctl to the core registers moves the AXI4-Lite registers'
       clock by about 100 ps in the 1.12 GHz grade, so its views change.
     - minor
     - The change applies to both grades. The 1.12 GHz grade's views are
       built again and the integration notes give its new AXI4-Lite timing.
     - ``make handoff`` and ``make handoff-readback`` of both grades, and
       check-clock-tree's clk_ctl-to-clk_core pairs at SS and FF in both
       grades. Readback passed at both grades on the databases of ad68991 (run r09); the pairs read 35.1 and 33.5 ps (1.12 GHz) and 36.8 and 25.6 ps (1.25 GHz) at SS and FF.
   * - R13
     - One latency a corner on clk_port_in leaves out the 5% derate that
       flat timing applies to the divider, the mux and the top's buffers, so
       the partition alone can read a pair between clk_core and clk_port
       better than flat timing.
     - minor
     - clk_port_in has an early and a late latency, each measured in flat
       timing with the derate (``make port-clock-latency``), and the top
       lags every port clock mux to one budget, so that the measurement
       holds for a rebuilt top.
     - check-flat-timing compares every pair between clk_core and clk_port
       at the partition's registers alone and flat, at SS and FF, in both
       modes and both grades. Passed at both grades at ad68991 (run r09): every pair 1.7 ps (1.12 GHz) and 1.8 ps (1.25 GHz) or more worse alone.
   * - R14
     - The IR split moved for the grade (0.8% in a partition, 2.2% at the
       top) is not needed by the scaled figures (about 0.62% and 1.90%).
     - minor
     - Not taken in the plan; the grade's locked limits carry 0.8% and 2.2%,
       and both levels are held to them.
     - Sign-off's IR check at both levels of each grade, and the sum of the
       two levels' drops in the README. 0.47% and 1.61% (2.08%) at 1.12 GHz, 0.51% and 1.75% (2.26%) at 1.25 GHz, record runs of run r09 at ad68991.
   * - U1
     - The top's clk_ctl-to-clk_core skew was 117.9 ps against 120 ps in
       release 1.1, because the top's core registers were brought to the
       partitions' mean arrival and clk_ctl stayed 114 ps earlier.
     - serious
     - Buffers before the control clock mux's functional input bring the
       clk_ctl registers to the clk_core registers' mean at SS
       (``lag_divided_clock``); check-clock-tree holds the top's clk_ctl
       pairs to 60 ps (self-test ``clock_ctl_pair_skew``).
     - check-clock-tree at SS and FF in both grades. Passed at both grades at ad68991 (run r09; figures in row R12).
   * - U2
     - The partition's own sign-off read 9 of its 16 pairs between clk_core
       and clk_port up to 53 ps better than flat timing (run r07's layouts), because its
       constraints gave clk_port_in one mean latency without derate, and the
       top delivered it 30 ps later or earlier from build to build.
     - serious
     - Early and late latencies measured on the lagged top, in the flow's
       and sign-off's constraints of both grades; the top's port clock muxes
       lagged to 175 ps after each partition's clk_core pin in both modes,
       the shift mux fed from the net of that pin. The partition's ECO stage
       no longer adds its own 15 ps at FF.
     - check-flat-timing, pairs alone against flat (self-test
       ``flat_pair_optimistic``). Passed at both grades at ad68991 (run r09): every pair 1.7 ps (1.12 GHz) and 1.8 ps (1.25 GHz) or more worse alone.
   * - U3
     - The top's 90 ps setup repair margin was set to meet release 1.1's +80 ps target, not
       from a measurement, and cannot be afforded at 800 ps.
     - serious
     - ``make stage-gap`` measures the gap between the flow's timing at each
       stage and sign-off's by path class; the 1.25 GHz grade repairs to
       40 ps after the tree and 30 ps in the ECO stage, and its hold repair
       after the tree keeps 85 ps of setup on the paths it pads. The
       1.12 GHz grade keeps 90 ps.
     - ``make stage-gap`` on run r07 and on the release build, in the run
       record of run r08. Tables in the run record.
   * - U4
     - The README named tags that are not in the repository.
     - minor
     - Each release is named by its commit.
     - The README.
   * - U5
     - The top's own clock and sequential power rose in release 1.1 and was
       not analysed.
     - minor
     - ``make power-split`` breaks the top's power into sign-off's groups,
       clock power by tree and part, and registers by module and master,
       and compares two builds.
     - ``make power-split`` on the sign-off runs of both grades against run
       r07's. Against run r07 at 282fbb7 (run r08; not run again on run r09's build): clock +0.15 mW at 1.12 GHz (leaf buffers of the tighter tree +0.09 mW, the SRAM write clocks' branches +0.08 mW), sequential -0.05 mW. Release 1.0's per-instance table was not kept, so the rise of release 1.1 is not traced to cells.
   * - U6
     - ``make -n ci`` started the sign-off command's quick checks.
     - minor
     - Under ``make -n`` the sign-off command is only echoed.
     - ``make -n ci`` starts no sign-off run (commit 56751a7).
   * - U7
     - At 800 ps flat timing read the egress output ``eg_hdr[3]`` at -3.6 ps
       where the top's flow had read it at +50.9 ps on sign-off's
       extraction: the flow took the reference register's spread of
       arrivals off the top's outputs' maximum delays, a credit that flat
       timing, whose reference lies in a partition, does not give.
     - serious
     - The top's outputs are timed without that spread and without the
       shared clock credit, for setup as for hold (051c6e7).
     - check-flat-timing at SS and FF in both modes and grades. Passed at
       both grades in run r09 at ad68991.
   * - U8
     - Pins placed from a list with ``place_pin`` came out 1 nm longer about
       a centre moved by 1 nm, so the partition's M6 pins stood 1 nm outside
       its die, and the top's router left 4,600 to 5,200 violations along
       the partitions' east edges (run r08); placed anew in every build, the
       pins differed from release 1.1's and between the grades.
     - serious
     - Each signal pin is drawn whole from a list written from release 1.1's
       hand-off LEFs (31c6ccc).
     - check-pins on both levels' routed layouts (self-test
       ``pins_moved``). Passed at both grades in run r09 at ad68991.
   * - U9
     - The hold repair named the net between a new buffer and
       ``scan_out[8]`` after the port; once the ECO stage moved the port
       behind its own buffer, that net kept the port's name, and the netlist
       written from the layout read it as a loop through the port and a
       second driver.
     - serious
     - The ECO stage renames such a net (0d8aafc).
     - Sign-off's structure, equiv and rtl checks of the top. Passed at both
       grades in run r09 at ad68991.
   * - U10
     - Rails that end beside an SRAM were fed from one side only, from a
       strap 4 to 5 um away: the partition's rows
       began east of the first VSS strap beside each SRAM (0.88% VSS drop
       at 1.25 GHz against 0.8%), and the top's rows ended 4.3 um past the
       last M5 straps west of each unmirrored SRAM column (2.07% VDD drop at
       1.12 GHz against 2.0%), both at leaf clock buffers.
     - serious
     - The partition's rows stop 1.6 um beside the SRAMs, under the first
       straps (1ad903d); the top has a pair of M5 straps 0.2 um inside
       those row ends (3a6dc6c).
     - Sign-off's IR check at both levels and grades. Passed in run r09 at
       ad68991.
   * - U11
     - The partition's flow kept its timer's credit for the clock path that
       an output's launching register shares with the reference register,
       which sign-off does not give, and read ``dh_hdr[42]`` at +21.9 ps
       where sign-off read -4.2 ps.
     - serious
     - Every output is timed without that credit at both levels (d2fb23d).
     - Sign-off's slack check of the partition at both grades. Passed in run
       r09 at ad68991.
   * - U12
     - Sign-off's extraction read the top's clk_ctl-to-clk_core registers
       5.3 ps worse at FF than the ECO stage, which left -0.2 ps.
     - minor
     - The top's ECO hold margin is 10 ps (89ccc16).
     - Sign-off's slack check of the top at both grades. Passed in run r09
       at ad68991.
   * - U13
     - The tree builder's skew among the top's clk_core sinks varies from
       build to build with the same settings (29 to 75 ps); the 1.12 GHz
       record build at 3a6dc6c read 68.6 ps at SS against 60 ps.
     - serious
     - At 1.12 GHz the tree stage gives the sinks more than 50 ps before
       the latest one a buffer ahead of their clock pins, twice (47a2874,
       ad68991). The 1.25 GHz grade delays none, since its one early leaf
       was an SRAM's read clock whose delay broke the route stage's floor.
     - check-clock-tree at SS and FF in both modes and grades. Passed at
       both grades in run r09 at ad68991.
   * - R15
     - The lock rule read as requiring a locked limits file named after each
       ECO configuration, so that its lock check would fail (not taken).
     - minor
     - None. The ECO configurations include their grade's locked limits and
       state their own targets as goals (1a73277).
     - The lock check of ``vcarb_eco1`` and ``vcarb_eco1_1250``. Passed in
       run r12 at ce1e3cc.
   * - R16
     - The ECO and its frozen check may start from a base that differs from
       the one that was signed off, since make rebuilds the base.
     - serious
     - ``make base-digest`` writes a digest of each level's routed layout,
       with the threads pinned (5539312, a2410fc); at the freeze the digests
       go to ``runs/base_digests.txt`` and ``make check-base-digest`` joins
       ``make signoff`` and CI.
     - ``selftest-digest_cell_moved`` (one cell moved by one site fails the
       comparison) passes. The base was frozen at a5e9e98 with run r11's
       digests; run r12 rebuilt it from an empty build folder at ce1e3cc,
       and ``make check-base-digest`` compared it at both grades.
   * - R17
     - A metal-only ECO can add no hold cell, and the new IRQ_FORCE crossing
       from clk_ctl to clk_core may miss hold.
     - serious
     - Every spare group holds the flow's hold-repair delay cell, and the
       groups around the control logic hold two (b4ea8a0). The ECO's trial
       route puts a delay spare before each new end under 10 ps of hold at FF
       on the flow's extraction, and its last step fails under it (30553f5).
     - On run r11's base at 1.12 GHz the read-back bit's new end read 5.2 ps
       on the trial and took one delay spare. Hold of ``vcarb_eco1`` and
       ``vcarb_eco1_1250`` at SS and FF in run r12 at ce1e3cc.
   * - R18
     - One author could write both the RTL change and the test that judges
       it.
     - minor
     - The testbench and reference-model part of the patch (60fe1fc) was
       written from the specification's part by another author than the RTL
       part's.
     - The patched regs run's IRQ_FORCE test; ten hand-made faults of the
       IRQ_FORCE logic each fail it. The sign-off command's mutants of the
       patched RTL in run r12 at ce1e3cc.
   * - V1
     - The 1.25 GHz top's clk_core skew was bounded by no means of the flow
       (49.4 ps in run r09 by the tree builder's draw, 29 to 75 ps between
       builds); its earliest sink was an SRAM read clock.
     - serious
     - The tree stage hangs each SRAM read clock within 5 ps of the
       registers' mean and evens out the tree with the router's repair to
       30 ps where setup allows, at both grades (5539312, b4ea8a0,
       0cc7363).
     - check-clock-tree at both grades. The routed skew is 58.4 and 46.6 ps
       in run r10 at 2edb293 and 55.5 and 47.3 ps in run r11 at 88a2b61, but
       the router's repair counts sinks that are early on purpose (divider
       flops, partition pins) as skew and barely acts, so the bound is not
       the flow's. Open after three attempts (the leaf trim of run r09, a
       balance of the flow's own, the router's repair). The 1.25 GHz
       clk_ctl-to-clk_core pair that missed in run r10 (65.2 ps) reads
       40.6 ps in run r11, once the control clock's lag aims at the
       registers that it exchanges data with and is measured again on the
       global routes (88a2b61).
   * - V2
     - The partition's router left wire loops on clock nets (7 at 1.25 GHz in
       run r09) at large clock gates' CLK pins.
     - minor
     - The route and ECO stages mend what ``check_wiring`` finds, and
       check-route fails on an unlisted wiring fault (5539312, b4ea8a0).
     - ``selftest-route_wire_loops``; check-route at both levels and grades.
       No wiring fault in run r10 at 2edb293.
   * - V3
     - Rails ended past their last strap (up to 4.5 um in both levels).
     - minor
     - An M5 strap pair within a quarter pitch of every row end (b4ea8a0).
     - check-rails (with ``selftest-rails_unfed``) and sign-off's IR check.
       Passed in run r10 at 2edb293.
   * - V4
     - The stage gap and the top's power split were not run on release 1.2's
       build.
     - minor
     - Both run on run r10's layouts.
     - ``make power-split`` ran on run r10 at both grades (in its record),
       and both ran on run r11's build at a5e9e98, whose base layouts are the
       frozen ones (in run r12's record).
   * - V5
     - CI ran no self-test of the project's checks.
     - minor
     - CI runs ``make checks-selftest`` at the default grade (a2410fc); its
       first run found the two divider cases stale since row S7's change, and
       both were brought to the RTL (5bc4660). The power split's self-test
       needs a whole sign-off run and is left out of CI.
     - CI of 5bc4660, and of the release commit of release 1.3.
   * - V6
     - A spare flop of every clock in every group put clk_ctl flops all over
       the top: the clk_ctl tree spanned the die, its registers came 114 ps
       after the clk_core registers, and setup fell to -57.7 ps at 1.25 GHz.
     - serious
     - A group gets the flop of a clock with registers within 50 um at the
       scan stage (b4ea8a0).
     - check-spares at both grades, passed in run r10 at 2edb293.
   * - V7
     - The tree repair, run after the port clocks' lag, left two partitions'
       ``clk_port_in`` 20 ps later in shift, and check-flat-timing read the
       partition alone 10.6 ps better than flat timing.
     - serious
     - The repair runs before the lag (0cc7363), and the partition's shift
       constraints take the measured one-stage spread (2edb293).
     - check-flat-timing at both grades. Passed in run r10 at 2edb293.
   * - V8
     - Placement's repair gave every tied spare input a tie cell of its own
       (891 cells at both levels of the 1.25 GHz grade).
     - minor
     - The group's tie net is kept whole (b4ea8a0).
     - check-spares (inputs tied to the group's tie cell). Passed in run r10
       at 2edb293.
   * - W1
     - Routed in the base's own database, the ECO's changed nets made the
       router move other nets out of their way, up to M7 (the frozen check
       passed 11 and 15 of 17 items on run r11's base), although the changed
       nets kept to M2 to M4.
     - serious
     - The in-place route is only a trial for the hold check; the changed
       nets are routed again in a copy where every other net is special
       wiring, and spliced back (30553f5).
     - The frozen check of both ECO configurations passed 17 of 17 on run
       r11's base, and in run r12 at ce1e3cc.
   * - W2
     - A thirteenth bench run for IRQ_FORCE would break the sign-off
       command's limit of twelve runs.
     - minor
     - The patched regs run tests IRQ_FORCE after its register test, after a
       core reset that it checks (60fe1fc).
     - The design and bench checks of both ECO configurations in run r12 at
       ce1e3cc.
   * - W3
     - The control register's clock gate drives a clock net routed on M5 to
       M7, so IRQ_FORCE cannot share it in metal below M5.
     - minor
     - IRQ_FORCE is a spare flop on the ungated clk_ctl tree with a hold loop
       that loads while the gate's enable is high (1a73277).
     - The equiv and rtl checks of both ECO configurations, and the patched
       regs run in gate-level simulation, in run r12 at ce1e3cc.
   * - W4
     - The project's checks on the ECO handed the simulations swaps of files
       that they do not read, and the ECO's own figures in the layout's
       summary stopped check-flat-timing's reader.
     - minor
     - Only the files that the patches change are swapped, and the ECO's
       figures go to a file of their own (ce1e3cc).
     - ``make checks-eco`` on run r11's base at 1.12 GHz, and at both grades
       in run r12 at ce1e3cc.
   * - W5
     - The first specification part was cut from a working copy of the plan
       that held notes on the ECO itself, so one of its hunks did not apply
       to the committed plan.
     - minor
     - Cut again from the committed documents (96b3abc).
     - ``make eco-sources`` applies the three patches in turn at both grades
       in run r12 at ce1e3cc.
   * - X1
     - TCMAP_3 moves TC1 from VC1 to VC2 while a write of TC1 waits in VC1
       for fabric credit, and the link sends the next write of TC1 on the
       first clk_port3 edge after the response: it transfers before
       ``rx3_hdr_ready`` falls, is placed in VC1 and leaves with the first
       write's payload and the wrong VC, and its credit returns on VC1.
     - serious
     - A TCMAP write takes place at the clk_ctl edge at which ``axi_bvalid``
       rises, and the partitions read the map from that register, so the
       receive path holds the new map one core edge later (2fa4cf0).
     - The regs run's TC moves on port 3 (``tests/bench/tcmap_move.patch``):
       with and without an entry of TC1 waiting, the header sent on the
       response's own clk_port3 edge and two core edges after it. Passes at
       e54dd83 at both grades (run r13), and alone at WINDOW_DEPTH 10; fails
       on e3a2eb7 and with the mend taken out.
   * - X2
     - With fewer than 32 non-posted data credits, memory reads of VC0 to VC2
       leave in rounds of one grant a VC whatever WEIGHT says.
     - serious
     - After a grant, a candidate of the same lane needs a second header
       credit and its own data credits out of what the grant leaves
       (``data_after_q``), instead of 2 headers and 32 data credits
       (ccc40e6).
     - The sched run's weighted rounds under scarce non-posted credit
       (``tests/bench/weight_credit.patch``), with data credits below and
       at 32. Passes at e54dd83 at both grades (run r13), and alone at
       WINDOW_DEPTH 10; fails on e3a2eb7 and with the mend taken out.
   * - X3
     - A write whose address transferred before ``rst_core_n`` fell takes its
       data during the core reset, answers OKAY, and the register reads its
       reset value afterwards; ``axi_awready`` and ``axi_arready`` are high in
       a core reset in the same way.
     - serious
     - The readies and the handshakes are masked while the core reset holds
       the registers, and the held-back half transfers after it (8f4f443).
     - The resets runs' AXI4-Lite beats around a core reset
       (``tests/bench/axil_core_reset.patch``), address-first, data-first and
       read. Passes at e54dd83 at both grades (run r13), and alone at
       WINDOW_DEPTH 10; fails on e3a2eb7 and with the mend taken out.
   * - X4
     - The first mend of X1 brought the map to the partition two core edges
       after ``axi_bvalid`` rose; where the response's handshake edge is also
       a clk_port edge, a header sent there still transferred under the old
       map.
     - serious
     - Replaced by X1's fix (2fa4cf0).
     - The regs run's phase in which the clk_port3 edge falls on the
       response; it fails on the first mend (8a2db9a) and passes at e54dd83
       (run r13).
   * - X5
     - The first mend of X2 subtracted every candidate's data credits and
       muxed the results by the grant; the top grew by about 1,700
       synthesized cells and global routing overflowed at the scheduler
       (setup -192 ps at 1.12 GHz after repair).
     - serious
     - The subtraction is made once a lane, muxed by the lane's pick, which
       always names the port that a grant of the lane goes to (ccc40e6).
     - Run r13's layouts and sign-off at both grades (e54dd83): top setup
       +87.2 and +45.3 ps at SS.

