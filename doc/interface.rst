========================
Liskeard-VCARB interface
========================

The block ``vcarb`` has four link receive ports on the west edge, one egress
to the memory fabric on the east edge of its south leg, and an AXI4-Lite
register port on the south edge. This document gives everything you can see
at those ports and at the pins of the hardened partition ``vcarb_port``, with
the outcome wherever two requests meet on one address or resource. Sizes,
pools, ordering and scheduling rules are in *Liskeard-VCARB implementation
plan*.


Speed grades
============

The block is built in two speed grades from the same RTL, pins, outline and
constraints. Only the clock periods differ, and with them every time that the
block counts in core cycles. The port budgets below are in ps and hold for
both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.12 GHz grade
     - 1.25 GHz grade
   * - clk_core period
     - 892.8 ps
     - 800.0 ps
   * - clk_ctl and the fabric's register clock
     - 1785.6 ps (560 MHz)
     - 1600.0 ps (625 MHz)
   * - ``clk_port0`` to ``clk_port3``
     - 3571.2 ps (280 MHz)
     - 3200.0 ps (312.5 MHz)
   * - Wrap of the 16-bit time base (65,536 core cycles)
     - 58.5 us
     - 52.4 us
   * - One unit of BOUND_N (one core cycle), largest bound (0xFFFE)
     - 0.893 ns, 58.5 us
     - 0.800 ns, 52.4 us
   * - Time-table slot (32 core cycles)
     - 28.6 ns
     - 25.6 ns
   * - Pass of the time table (8,192 core cycles)
     - 7.31 us
     - 6.55 us

A BOUND_N or TTAB value written for one grade gives a 10.4% shorter time in
the 1.25 GHz grade. Throughput is the same per core cycle in both grades, so
the workload's 25 beats in 32 core cycles is 10.4% more data per second in
the faster one.


Top-level ports
===============

The budget is the external delay of the port against its clock at the pin
(input delay for an input, output delay for an output). The link ports are
timed against the forwarded clock on ``clk_portN``. N is 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 1.12 or 1.25 GHz by speed grade, and every flop's clock in shift
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - Core reset, active low
   * - ``rst_ctl_n``
     - in
     - 1
     - asynchronous
     -
     - AXI4-Lite port reset, active low
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - 450 ps
     - Divider alignment strobe
   * - ``irq``
     - out
     - 1
     - clk_core
     - 450 ps
     - High while IRQ_FORCE or any bit of LATE_FLAG & IRQ_EN is 1
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in scan test: clk_core on every clock, dividers held, resets
       bypassed
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - shift mode only
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - clk_core
     - shift mode only
     - Scan chains
   * - ``clk_portN``
     - out
     - 1
     - clk_portN_out
     -
     - Forwarded clock of link N, clk_core divided by 4
   * - ``rst_portN_n``
     - in
     - 1
     - asynchronous
     -
     - Port N reset, active low
   * - ``rxN_hdr_valid``
     - in
     - 1
     - clk_portN
     - 1,600 ps
     - Header beat valid
   * - ``rxN_hdr_ready``
     - out
     - 1
     - clk_portN
     - 1,600 ps
     - Header beat ready
   * - ``rxN_hdr``
     - in
     - 128
     - clk_portN
     - 1,600 ps
     - TLP header
   * - ``rxN_data_valid``
     - in
     - 1
     - clk_portN
     - 1,600 ps
     - Data beat valid
   * - ``rxN_data_ready``
     - out
     - 1
     - clk_portN
     - 1,600 ps
     - Data beat ready
   * - ``rxN_data``
     - in
     - 256
     - clk_portN
     - 1,600 ps
     - Payload beat
   * - ``rxN_fc_valid``
     - out
     - 1
     - clk_portN
     - 1,600 ps
     - Credit update valid
   * - ``rxN_fc_vc``
     - out
     - 2
     - clk_portN
     - 1,600 ps
     - VC of the update
   * - ``rxN_fc_type``
     - out
     - 2
     - clk_portN
     - 1,600 ps
     - Type of the update (0 P, 1 NP, 2 CPL)
   * - ``rxN_fc_hdr``
     - out
     - 8
     - clk_portN
     - 1,600 ps
     - Header credits returned (increment)
   * - ``rxN_fc_data``
     - out
     - 12
     - clk_portN
     - 1,600 ps
     - Data credits returned (increment)
   * - ``rxN_flush``
     - out
     - 1
     - clk_portN
     - 1,600 ps
     - Link restart handshake
   * - ``eg_hdr_valid``
     - out
     - 1
     - clk_core
     - 320 ps
     - Header valid, with the first data beat or alone
   * - ``eg_hdr``
     - out
     - 128
     - clk_core
     - 320 ps
     - TLP header as received
   * - ``eg_port``
     - out
     - 2
     - clk_core
     - 320 ps
     - Source port, valid with ``eg_hdr_valid``
   * - ``eg_vc``, ``eg_type``
     - out
     - 2, 2
     - clk_core
     - 320 ps
     - VC and type of the packet, valid with ``eg_hdr_valid``
   * - ``eg_data_valid``
     - out
     - 1
     - clk_core
     - 320 ps
     - Data beat valid
   * - ``eg_data``
     - out
     - 256
     - clk_core
     - 320 ps
     - Payload beat
   * - ``eg_data_last``
     - out
     - 1
     - clk_core
     - 320 ps
     - Last beat of the packet
   * - ``eg_credit_valid``
     - in
     - 1
     - clk_core
     - 320 ps
     - Fabric credit increment valid
   * - ``eg_credit_vc``, ``eg_credit_type``
     - in
     - 2, 2
     - clk_core
     - 320 ps
     - VC and type of the increment
   * - ``eg_credit_hdr``
     - in
     - 8
     - clk_core
     - 320 ps
     - Header credits given
   * - ``eg_credit_data``
     - in
     - 12
     - clk_core
     - 320 ps
     - Data credits given
   * - ``eg_flush``
     - out
     - 1
     - clk_core
     - 320 ps
     - Egress restart handshake
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - see below
     - clk_ctl
     - 980 ps
     - AXI4-Lite register port

The AXI4-Lite signals are ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``, with the usual
directions and no protection signals. clk_ctl is the block's internal clk_core/2
clock, which rises at the same core edges as the fabric's register clock (see
the implementation plan, section *Divider alignment*).

Scan chains 2N and 2N+1 run through partition N, and chains 8 to 11 through
the top.


Link receive
============

Handshake
---------

Each link has a header channel and a data channel. A beat transfers at a rising
edge of clk_portN when valid and ready are both high. Once the link raises
valid, it keeps valid and the beat stable until the transfer. The block may
hold ready low at any time (during a reset, a flush or a TC remap wait) and may
raise ready without valid.

A TLP is one header beat on the header channel followed by its data beats on
the data channel. The header transfers before the first data beat. The link
presents the data beats right after the header, possibly with idle cycles, and
presents the next header only after the last data beat of the TLP before it
has transferred. The link never sends a TLP without the credits for it.

TLP format
----------

``hdr[32*k +: 32]`` is DWk of the PCIe TLP header, with PCIe bit numbering
inside each DW. The block reads these fields and passes the header unchanged to
the egress:

.. list-table::
   :header-rows: 1

   * - Field
     - Position
   * - Fmt, Type
     - DW0[31:29], DW0[28:24]
   * - TC
     - DW0[22:20]
   * - IDO (Attr[2]), RO (Attr[1]), NS (Attr[0])
     - DW0[18], DW0[13], DW0[12]
   * - TD, EP
     - DW0[15], DW0[14]
   * - Length in DW
     - DW0[9:0]
   * - Requester ID of a request
     - DW1[31:16]
   * - Transaction ID of a request (requester ID, tag)
     - DW1[31:16], DW1[15:8]
   * - Completer ID of a completion
     - DW1[31:16]
   * - Transaction ID of a completion (requester ID, tag)
     - DW2[31:16], DW2[15:8]

A TLP carries data when Fmt[1] (DW0[30]) is 1. Its payload is 4 x Length bytes,
at most 256 (Length 1 to 64), and at most 32 bytes for an NP TLP. The link
never sends a longer payload, nor Length 0. The block does not read Length in a
TLP without data, which may hold any value. Classes:

.. list-table::
   :header-rows: 1

   * - Kind
     - Fmt
     - Type
     - Class
   * - Memory write
     - 010, 011
     - 00000
     - P
   * - Message, message with data
     - 001, 011
     - 10rrr
     - P
   * - Memory read, locked read
     - 000, 001
     - 00000, 00001
     - NP
   * - IO read, IO write
     - 000, 010
     - 00010
     - NP
   * - Configuration read and write, type 0 and 1
     - 000, 010
     - 0010x
     - NP
   * - FetchAdd, Swap, CAS
     - 010, 011
     - 01100, 01101, 01110
     - NP
   * - Completions (Cpl, CplD, CplLk, CplDLk)
     - 000, 010
     - 0101x
     - CPL

Any other Fmt and Type is taken as class P, with data when Fmt[1] is 1, and
never blocks the link. The type codes on every bus are P = 0, NP = 1 and
CPL = 2. Code 3 is never sent.

The payload takes ceil(bytes/32) data beats (1 to 8), packed from byte 0 of
beat 0: byte i is ``data[8*(i%32) +: 8]`` of beat i/32. Bytes past the payload
in the last beat are ignored, and the egress sends them with any value.

TC to VC map
------------

TC t of port N maps to VC ``TCMAP_N[2t+1:2t]``. After reset every TC maps to
VC0. The link uses the same map to choose the credits that a TLP takes, so
you program the link's own map with the value of ``TCMAP_N``.

When a write moves a TC to another VC, the block moves it only when port N's
windows hold no entry of that TC. A header of that TC arriving before then
waits with ``rxN_hdr_ready`` low, and so does everything behind it on the link.
TLPs of the TC therefore keep their order across the change. The new map is in
use at the first clk_portN edge after ``axi_bvalid`` rises, or once the drain
has finished, by the second clk_portN edge after the last entry of the TC is
granted. Write ``TCMAP_N`` while the link sends no TLP of the TC, and change
the link's own map when the write response arrives. From then on the link may
send TLPs of the TC, and each waits with ``rxN_hdr_ready`` low until the move
is done.

Link credits
------------

Header credits count TLPs and data credits count 16 bytes. The link keeps a
header and a data count per VC and type. For every TLP it sends, it takes one
header credit and, for a TLP with data, ceil(bytes/16) data credits (1 to 16)
from the TLP's VC and type. It adds ``rxN_fc_hdr`` and ``rxN_fc_data`` to the
counts of (``rxN_fc_vc``, ``rxN_fc_type``) at every clk_portN edge with
``rxN_fc_valid`` high.

The block sends at most one update per clk_portN cycle. It returns a TLP's
header and data credits within 64 core cycles after its last beat has left the
egress, a TLP without data included. Several returns of one VC and type may be
combined in one update, and the order of updates is free. The increments add up
exactly to what the link took.

After ``rxN_flush`` falls, the block's first updates advertise its initial
credits, the values in the implementation plan, section *Payload pools and the
credit loop*. Their order is free. Each initial update carries the header and
data credits of one VC and type.

Link restart
------------

``rxN_flush`` is high from the cycle in which a reset of port N's receive path
takes effect (``rst_portN_n`` or ``rst_core_n``) until the block has flushed
the port. By then grants to the port have stopped, its granted packets have
left, and all its entries and payload space are free. It falls at most 52 core
cycles after ``rst_portN_n`` rises, or 29 after ``rst_core_n`` rises. While it
is high:

- ``rxN_hdr_ready``, ``rxN_data_ready`` and ``rxN_fc_valid`` are low.
- The link drops any partly sent TLP, sets its credit counts to zero and
  sends nothing.

After it falls, the link may send a TLP once the initial credits of its VC and
type have arrived. Reset the port whenever the link layer itself restarts,
since the block keeps no other record of the link's state.


Fabric egress
=============

Packets
-------

A packet starts with ``eg_hdr_valid`` high for one cycle with ``eg_hdr``,
``eg_port``, ``eg_vc`` and ``eg_type``. For a TLP with data that cycle also
carries the first beat (``eg_data_valid`` high). The remaining beats follow on
consecutive cycles, and ``eg_data_last`` is high with the last one (with the
only beat of a one-beat packet too). A TLP without data is ``eg_hdr_valid``
alone, with ``eg_data_valid`` and ``eg_data_last`` low. There is no ready, so
you must take every beat. Packets leave in grant order, one beat per core cycle
at most, and the next packet may start in the cycle after a last beat.

``eg_vc`` is the VC that the TC map gave the TLP, and ``eg_hdr`` is the header
as received. Within one port and VC, a packet leaves ahead of an earlier
arrival only where the pass table of the implementation plan allows it
(section *Ordering rules*). The order between ports and between VCs is set by
the scheduler (section *Scheduler* of the same plan).

Egress credits
--------------

The block keeps a header and a data count per VC and type of the fabric's
credits, in the same units as the link's. An ``eg_credit_valid`` cycle adds
``eg_credit_hdr`` and ``eg_credit_data`` to the counts of (``eg_credit_vc``,
``eg_credit_type``). The block grants a packet only when the counts hold one
header credit and all of its data credits, and takes them at the grant. You
may return credits at any time and in any grouping, but never hold more than
255 header or 4,095 data credits of one VC and type outstanding at the block.

For every VC and type that carries traffic you must advertise at least one
header credit and the data credits of the largest packet of that type (16 for
P and CPL, 2 for NP). With less, the first packet of that type that needs more
is never granted, and everything behind it in its VC and type waits with it.

Egress restart
--------------

``eg_flush`` is high from the cycle in which the core reset takes effect until
16 core cycles after the release has passed the core reset's synchronizer
(at the 18th core edge after ``rst_core_n`` rises). While it is high:

- No packet starts. A packet that was leaving when the reset took effect is
  cut, and you drop the part you received.
- You forget the credits you had given. The block's counts are zero and
  ``eg_credit_valid`` is ignored.

After ``eg_flush`` falls, you advertise your initial credits on
``eg_credit_``, and the block sends as soon as they cover a packet.


Registers
=========

Protocol
--------

The register port is AXI4-Lite on clk_ctl, 32 bits wide, with byte addresses.
It serves one transaction at a time. A write's address and data may arrive in
either order or together, and the write takes place when both have transferred.
``axi_bvalid`` rises at the clk_ctl edge at which the last of the write's
address and data transfers, and ``axi_rvalid`` at the clk_ctl edge after the
one at which the read address transfers. ``axi_bresp`` and ``axi_rresp`` are
always OKAY. An unaligned address (bits [1:0] not 0) or an unmapped one also
gives OKAY: a read returns 0 and a write changes nothing. A byte lane whose
``axi_wstrb`` bit is 0 is not written. Bits not listed below read 0 and ignore
writes.

The registers are reset by ``rst_core_n``. ``rst_ctl_n`` resets only the
AXI4-Lite port, and a transaction in flight then gets no response. A write
whose address and data have both transferred still takes place. While either
reset is in effect the port accepts no transfer (``axi_awready``,
``axi_wready`` and ``axi_arready`` low).

Register map
------------

N is 0 to 3 and s is 0 to 255.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x56434152
     - [31:0] constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - [3:0] IRQ_EN, one bit per port, [4] IRQ_FORCE
   * - 0x008
     - WEIGHT
     - RW
     - 0x00010101
     - [7:0] VC0, [15:8] VC1, [23:16] VC2 grants per round (0 taken as 1)
   * - 0x010 + 4N
     - TCMAP_N
     - RW
     - 0
     - [2t+1:2t] VC of TC t, for t = 0 to 7
   * - 0x020 + 4N
     - BOUND_N
     - RW
     - 0xFFFF
     - [15:0] deadline bound in core cycles, 0xFFFF disables
   * - 0x030
     - LATE_FLAG
     - W1C
     - 0
     - [3:0] sticky flag per port
   * - 0x040 + 4N
     - LATE_COUNT_N
     - RW, write clears
     - 0
     - [15:0] late VC3 entries of port N, saturating at 0xFFFF
   * - 0x050 + 4N
     - ISO_MAXLAT_N
     - RW, write clears
     - 0
     - [15:0] largest age at header return of port N's VC3 packets,
       saturating at 0xFFFF
   * - 0x400 + 4s
     - TTAB[s]
     - RW
     - 0
     - [2] valid, [1:0] port

A write to LATE_COUNT_N or ISO_MAXLAT_N with at least one byte strobe set
clears the whole register, whatever the data. A 1 written to LATE_FLAG[N]
(with ``axi_wstrb[0]`` set) clears that bit. A clearing write acts at the
core edge after the clk_ctl edge at which ``axi_bvalid`` rises.

Hardware updates
----------------

LATE_FLAG[N] sets, and LATE_COUNT_N counts one, for each late VC3 entry of
port N (see the implementation plan, section *Deadline checking*). An entry
whose late bit has set is counted even if it is granted before its count
arrives. Whether an entry granted within 4 core cycles of its age passing the
bound is counted is free.

ISO_MAXLAT_N keeps the largest age, at header return, of port N's VC3
packets. A packet's age is ``time_now`` in the cycle in which its ``dh_valid``
is high at the partition pin, minus its arrival time. The arrival time is
``time_now`` in the core cycle that begins two core edges after the clk_port
edge at which its header was accepted on ``rxN_hdr``. The age saturates at
0xFFFF, so a VC3 packet held past a wrap of the time base reads 0xFFFF. The
partition returns the age on ``dh_age``.

WEIGHT, BOUND_N and TTAB take effect at a slot boundary (a multiple of 32 core
cycles of ``time_now``), no later than the second one after the write response.
A read returns the written value at once. TCMAP_N follows the rule in section
*TC to VC map*.

A VC3 credit reservation (implementation plan, section *VC3 credit
reservation*) ends when its candidate is granted, when a slot of its port
comes and the candidate is gone, or when a whole pass of the time table
(8,192 core cycles) goes by in which no slot names its port. While the port
owns any slot its reservation stays, because every slot comes round once in
each pass. If you take the port out of the time table, its reservation ends
at most one pass after the change takes effect, and the other ports' VC3
candidates of that type are granted in their slots again. A rewrite that moves a port's only slot to one that
the current pass has already left can also end its reservation. The port
then takes a new one in its next slot if its candidate still lacks credit.

Interrupt
---------

``irq`` comes from a clk_core register. It is high in a core cycle when, in
the core cycle before, IRQ_FORCE was 1 or LATE_FLAG[N] and IRQ_EN[N] were both
1 for some N. A write to CTRL takes effect at the clk_ctl edge after the one at
which ``axi_bvalid`` rises. A write that sets or clears IRQ_FORCE while no
enabled flag is set therefore moves ``irq`` at the third clk_core edge after
the edge at which ``axi_bvalid`` rises. IRQ_FORCE lets the SoC's safety
monitor test the interrupt line at start-up: set it, read it back, see ``irq``
high, and clear it.

``rst_core_n`` clears IRQ_FORCE with the other registers. ``irq`` is low from
the third clk_core edge after ``rst_core_n`` falls until IRQ_FORCE or an
enabled flag is set after the reset. ``rst_ctl_n`` alone leaves IRQ_FORCE and
``irq`` as they are.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - LATE_FLAG[N]
     - Hardware set and a W1C of the same bit in one clk_ctl cycle
     - The bit is set.
   * - LATE_COUNT_N
     - A count and a clearing write in one clk_ctl cycle
     - The register is 1.
   * - LATE_COUNT_N
     - Several late entries within one clk_ctl cycle
     - Every one is counted, up to 0xFFFF.
   * - ISO_MAXLAT_N
     - A new age and a clearing write in one clk_ctl cycle
     - The register holds the new age.
   * - Any register
     - A read and a hardware update in one cycle
     - The read returns the value before or after, which is free. No update
       is lost.
   * - AXI4-Lite port
     - A write and a read arriving together
     - The write completes first, and a read of the same address returns the
       written value.
   * - AXI4-Lite port
     - A write's address and data
     - Either order or together. The write takes place when both are in.
   * - WEIGHT, BOUND_N, TTAB
     - A write and grants in flight
     - The change takes effect at a slot boundary, so one slot uses one set.
   * - TCMAP_N
     - A write moving a TC and traffic of that TC
     - The next header of the TC waits with ready low until port N's windows
       hold no entry of it. No TLP of the TC is reordered.
   * - Grant
     - Candidates of several ports, VCs and types in one cycle
     - One grant per core cycle, by the time table, the weighted round robin,
       the kept turn and the VC3 reservation (implementation plan, section
       *Scheduler*). Two grants in one cycle never happen.
   * - Egress credit count
     - An increment and a grant of the same VC and type in one cycle
     - Both apply. The grant is judged on the count before the increment.
   * - Egress credit count
     - An increment while ``eg_flush`` is high
     - Ignored.
   * - Egress
     - Several granted packets
     - They leave in grant order, each packet's beats on consecutive cycles.
   * - Pool and window of one VC and type
     - A header taking space and a release freeing space in one cycle
     - Both apply. The pool never overflows, because the link never exceeds
       its credits.
   * - Link credit updates
     - Several releases, or the initial credits, pending at once
     - Combined per VC and type and sent one update per clk_portN cycle, in
       a free order, adding up exactly.
   * - Receive path of port N
     - A port or core reset while a TLP is partly received
     - The TLP is dropped, its space is freed and it never reaches the
       egress.
   * - Egress
     - A port reset while packets of that port are granted
     - Granted packets leave whole. Entries not yet granted are dropped.
   * - Egress
     - A core reset while a packet is leaving
     - The packet is cut and ``eg_flush`` rises.
   * - ``irq``
     - IRQ_FORCE cleared while LATE_FLAG[N] and IRQ_EN[N] are set
     - ``irq`` stays high.
   * - ``irq``
     - An enabled LATE_FLAG[N] setting at the clk_ctl edge at which a write
       clearing IRQ_FORCE takes effect
     - ``irq`` stays high, with no low cycle.
   * - IRQ_FORCE
     - ``rst_core_n`` while IRQ_FORCE is set
     - IRQ_FORCE clears and ``irq`` falls as the reset takes effect.
   * - IRQ_FORCE
     - ``rst_ctl_n`` alone while IRQ_FORCE is set
     - IRQ_FORCE stays set and ``irq`` stays high. CTRL reads it back once the
       port serves again.
   * - ``iso_late`` of port N
     - Several VC3 entries of the port late in one cycle
     - One pulse per core cycle, every entry counted once.
   * - VC3 egress credit of one type
     - The named port's candidate still short of credit at the end of its
       slot, and other ports' VC3 candidates of that type
     - The credit is reserved until the named candidate is granted, is gone in
       a slot of its port, or the port has had no slot for a table period.
   * - Partition entry
     - ``gnt_`` and ``prel_`` of one partition in one cycle
     - Both act. They never name the same slot.


Partition pins
==============

``vcarb_port`` is hardened once and placed four times as ``u_port0`` to
``u_port3``. Every output comes from a flop and every input goes to a flop in
its own clock domain. A candidate index is c = vc x 3 + type, and a window
slot is 4 bits.

West edge:

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_hdr_valid``, ``rx_hdr_ready``, ``rx_hdr``
     - in, out, in
     - 1, 1, 128
     - clk_port
     - Link header channel (``rxN_hdr_*``)
   * - ``rx_data_valid``, ``rx_data_ready``, ``rx_data``
     - in, out, in
     - 1, 1, 256
     - clk_port
     - Link data channel (``rxN_data_*``)
   * - ``rx_fc_valid``, ``rx_fc_vc``, ``rx_fc_type``
     - out
     - 1, 2, 2
     - clk_port
     - Link credit update (``rxN_fc_*``)
   * - ``rx_fc_hdr``, ``rx_fc_data``
     - out
     - 8, 12
     - clk_port
     - Credit increments
   * - ``rx_flush``
     - out
     - 1
     - clk_port
     - Link restart handshake (``rxN_flush``)
   * - ``clk_port_fwd``
     - out
     - 1
     - clk_port
     - Buffered copy of ``clk_port_in`` for pin ``clk_portN``
   * - ``rst_port_n``
     - in
     - 1
     - asynchronous
     - Port reset pin (``rst_portN_n``)

East edge:

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - Synchronous core reset from a top flop, active low
   * - ``port_id``
     - in
     - 2
     - static
     - Port number, tied off at the top
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - Stage 2 of the top's div_sync pipeline
   * - ``test_mode``
     - in
     - 1
     - clk_core
     - Registered copy from the same pipeline
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - clk_core
     - Chains 2N and 2N+1
   * - ``clk_port_out``
     - out
     - 1
     -
     - Divider output
   * - ``clk_port_in``
     - in
     - 1
     -
     - clk_port from the top's clock mux, root of the clk_port tree
   * - ``pw_valid``, ``pw_addr``, ``pw_data``
     - out
     - 1, 7, 256
     - clk_port
     - Payload beat write to the top's rank for this port, at a beat address
   * - ``cand_valid``
     - out
     - 12
     - clk_core
     - Candidate c present
   * - ``cand_slot``
     - out
     - 48
     - clk_core
     - Window slot of candidate c, bits [4c+3:4c]
   * - ``cand_dcred``
     - out
     - 60
     - clk_core
     - Data credits of candidate c (0 to 16), bits [5c+4:5c]
   * - ``gnt_valid``, ``gnt_vc``, ``gnt_type``, ``gnt_slot``
     - in
     - 1, 2, 2, 4
     - clk_core
     - Grant of one entry of this port
   * - ``dh_valid``, ``dh_vc``, ``dh_type``, ``dh_slot``
     - out
     - 1, 2, 2, 4
     - clk_core
     - Header of a granted entry, a fixed number of cycles after its grant
   * - ``dh_hdr``
     - out
     - 128
     - clk_core
     - TLP header
   * - ``dh_addr``, ``dh_beats``
     - out
     - 7, 4
     - clk_core
     - First beat in the rank, and beats (0 to 8)
   * - ``dh_age``
     - out
     - 16
     - clk_core
     - Age of the entry in the cycle in which ``dh_valid`` is high, as for
       ISO_MAXLAT_N: saturating at 0xFFFF for VC3, modulo 2^16 for VC0 to VC2
   * - ``prel_valid``, ``prel_vc``, ``prel_slot``
     - in
     - 1, 2, 4
     - clk_core
     - The packet has left the egress: free its slot and space, return its
       credits
   * - ``iso_late``
     - out
     - 1
     - clk_core
     - One VC3 entry of this port has just passed the bound
   * - ``cfg_tcmap``
     - in
     - 16
     - clk_core
     - TC t to VC ``cfg_tcmap[2t+1:2t]``
   * - ``cfg_bound``
     - in
     - 16
     - clk_core
     - Deadline bound in core cycles, 0xFFFF disables
   * - ``time_now``
     - in
     - 16
     - clk_core
     - Time base

A window slot stays allocated from its header's arrival until its ``prel_``,
so the header store is never written again before ``dh_`` has read it. The
entry leaves the window at the core edge after its grant. The top masks a
granted (port, VC, type) until a candidate refreshed after the grant arrives,
which takes a fixed number of core cycles (see the implementation plan, section
*Throughput*). ``dh_valid`` is high three core cycles after
``gnt_valid``.
