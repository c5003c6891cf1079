Protocol models
===============

The ordering rules, the credit loops and the window-to-grant pipeline of Liskeard-VCARB are
model-checked in Murphi before the window, pass-matrix and scheduler RTL is trusted. There are two
models in ``models/murphi``. The message model (``vcarb_messages.m``) follows every TLP from the link
through the partition, the top and the egress to the fabric, as messages between those agents. The
pipeline model (``vcarb_pipeline.m``) steps the partition's window, pass matrix and pick and the top's
grant and mask one core cycle at a time. Both are checked by exhaustive search at the smallest size at
which requests collide.

Running the models
------------------

The models need the Debian package ``rumur`` (``apt-get install rumur``) and a C compiler. Run them
from the top of the repository with ``make model``, or directly:

.. code-block:: sh

   make -C models/murphi            # every model, about 5 minutes
   make -C models/murphi faults     # every wrong variant must fail, about 6 minutes

Each run generates a verifier in ``build/murphi`` (set ``BUILD_DIR`` to move it), compiles it with
``-O2 -mcx16`` and runs it with two threads (``THREADS``) under a limit of 300 s (``TIME_LIMIT``).
A run prints its progress and a ``PASS`` or ``FAIL`` line with the state count. The full log, with
the counterexample trace of a failure, stays in the build folder. A time-out, a tool that is missing,
a verifier that does not compile or a log without a state count fails the target. Every model
undefines the fields of idle entries, blocks and pipeline stages, and uses scalarsets for slots and
IDs so that symmetry reduction can merge states that differ only in their names.

Message model
-------------

The model has one link, one port partition, the top and the fabric. Each agent checks every message
against its own state, and a message that its state does not expect is an error.

.. list-table::
   :header-rows: 1

   * - Message
     - Receiver checks
   * - TLP header from the link
     - The partition advertised the credit, and a window slot and a payload block are free
   * - Data beat
     - A header is waiting for it, and its block is owned by that entry and not yet written
   * - Credit update to the link
     - The link's credit stays at or below the initial advertisement
   * - Packet from the egress
     - The fabric gave the credit, the packet was accepted by the partition, and its payload is its own
   * - Credit return from the fabric
     - The egress credit stays at or below the fabric's advertisement

The partition keeps the window as relative stamps (0 to depth-1, closed up as entries leave). It
marks an entry eligible when it may pass every older waiting entry, and presents the oldest eligible
ready entry of each type. The top grants a candidate when the egress has its header credit, the data
credit of the whole packet and room in the egress queue. The egress sends packets in grant order and
then releases the slot, the payload block and the link credit together. The fabric returns its credit
at any later time. An entry with data becomes ready when its payload lands, in the order that the
beats were sent, so a later TLP without data can be ready first.

The model checks:

- Ownership: a payload block belongs to one live entry of its type, and every TLP finds a free slot
  and block.
- Data: the payload the fabric reads was written by the packet's own data beat.
- Order: each packet at the fabric may pass every TLP accepted before it and not yet delivered, by
  the ordering table of the interface specification. This table is written out separately from the
  partition's pass-matrix cell.
- Credit: link credit held by the link, in flight and held by allocated slots adds up to the initial
  advertisement.
- Deadlock: no state is stuck, and from every state the window can drain while the fabric keeps
  returning credit (a liveness property).

Covers make sure that each configuration reaches a full window, a younger entry granted past an older
waiting one, a grant held back for data credit, and its own collision.

Three configurations share one VC with a window of three entries. Each TLP carries a type, an
ordering attribute (plain, relaxed, or ID-based), one of two requester or completer IDs and, for
completions, one of two transaction IDs. The fabric advertises two posted headers and one data credit
for each type, so that its data credit limits grants.

.. list-table::
   :header-rows: 1

   * - Run
     - Link header credits (P, NP, CPL)
     - Collision it is for
     - States
     - Time
   * - ``messages_posted``
     - 2, 1, 0
     - Posted behind posted, read behind posted, with and without data
     - 334,173
     - 58 s
   * - ``messages_completion``
     - 1, 0, 2
     - Completions of one transaction, completion behind posted
     - 258,950
     - 47 s
   * - ``messages_mixed``
     - 1, 1, 1
     - All three types at once, with deadlock across types
     - 102,605
     - 18 s

Times are wall clock with two threads on the project machine. Every run reports no error.

The message model leaves out the following:

- More than one VC and port. VCs share only the scheduler and the egress queue, and the queue
  holds one packet.
- Packet sizes. A packet carries no data or one data credit, so the whole-packet data credit rule
  is checked with one credit and not with 16.
- Partial credit returns by the fabric. The fabric returns all it holds of a type at once.
- In the completion configuration, posted TLPs without data. In the mixed configuration, posted
  TLPs without data and non-posted TLPs with data. The posted configuration has both.
- The TC-to-VC map, the resets and the flush handshakes (the model starts after both flushes), the
  VC3 time table and its credit reservation, the deadline checker, and clock crossings.
- Fairness. The liveness property says that the window can drain, not that the weighted round robin
  drains it, so starvation of a large packet (review finding 6) is left to the testbench.

Pipeline model
--------------

The pipeline model has one port and one VC with a window of three entries. Each cycle the link
writes a header, launches the last data beat of the TLP it owes, or stays idle. The top may grant
one candidate or none. The oldest granted packet may be released. The top's free choice to grant or
not stands for missing egress credit and for grants to other ports.

The window keeps present and ready bits and an age matrix per VC. The pass matrix computes a
registered eligible vector from the registered window. The pick takes, for each type, the oldest
entry that is present, ready and eligible, and registers it in the partition's candidate flop. The
top registers the candidates again and grants from its input flop. The grant reaches the window
through the top's output flop and the partition's input flop, and the entry leaves at the next edge.
The slot stays allocated until the packet is released, in grant order. An entry without data is
ready at its header write, and an entry with data becomes ready ``READY_DELAY`` cycles after its last
beat is launched. The model contains no other stall or bypass than the two configurations below
name.

.. list-table:: Configurations
   :header-rows: 1

   * - Run
     - Mask of a granted VC and type
     - Pick
   * - ``pipeline_counted_mask``
     - Masked for ``MASK_CYCLES`` cycles after the grant cycle
     - Leaves out entries that are not present
   * - ``pipeline_slot_mask``
     - Masked in the cycle after the grant, then while the top's registered candidate names the
       granted slot
     - Also leaves out the slot of the grant in the partition's input flop

The second configuration follows the RTL as read from ``vcarb_sched`` and ``vcarb_port_pick``. The
model is written by hand and is not generated from the RTL, so a later RTL change must be carried
into it.

.. list-table:: Pipeline relative to a grant in cycle t
   :header-rows: 1

   * - Cycle
     - Counted mask
     - Slot mask
   * - t
     - The top grants from its candidate input flop
     - The same
   * - t+1
     - Grant in the top's output flop
     - The same, and the granted type is closed
   * - t+2
     - Grant in the partition's input flop
     - The same, and the pick leaves the slot out
   * - t+3
     - Entry no longer present, and the pick leaves it out
     - Partition candidate flop refreshed
   * - t+4
     - Partition candidate flop refreshed
     - Top input flop refreshed, the mask ends, and the refreshed candidate may be granted
   * - t+5
     - Top input flop refreshed, the mask ends, and the refreshed candidate may be granted
     - No change
   * - t+6
     - Earliest grant of an entry that waited on the granted one
     - The same

.. list-table:: Constants
   :header-rows: 1

   * - Constant
     - Value
     - Source
   * - ``GRANT_STAGES``
     - 2
     - One flop on each side of the partition boundary, as in the RTL
   * - ``TOP_STAGES``
     - 1
     - One top input flop behind the partition's candidate flop, as in the RTL
   * - ``MASK_CYCLES``
     - 4
     - Smallest safe value for the counted mask (``GRANT_STAGES`` + 1 + ``TOP_STAGES``)
   * - ``READY_DELAY``
     - 2
     - Taken for the model. The RTL's payload landing delay was not carried in.
   * - ``DEPTH``
     - 3
     - Model scale

At each grant the model checks that the granted entry is still present, has not been granted
before, is ready, and may pass every entry that arrived before it and has not yet been granted. The
arrival order is a list kept beside the window, not the age matrix. It also checks that the age
matrix orders the present entries, and that from every state the window can drain (liveness). Covers
make sure that the top sees a candidate whose entry has left, a candidate whose entry was already
granted, and a waiting posted write passed by four later entries, one more than the wrapping stamps
of the faulty variant can resolve. That last cover is review finding 2 at model scale.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - ``pipeline_counted_mask``
     - 161,285
     - 65 s
   * - ``pipeline_slot_mask``
     - 165,097
     - 60 s

Both runs report no error.

Separate runs with an added assertion on the spacing of grants of one type, which are not part of
the make targets, showed the following. With the counted mask, two grants of one type are at least 5
cycles apart, and 5 occurs. With the slot mask they are at least 2 cycles apart, and 2 occurs. That
happens when the refreshed candidate names another slot, for example a relaxed write granted
4 cycles after the first, and then the write that had waited on the first.

The pipeline model leaves out the following:

- Other VCs and ports, and the egress credit counters (the top's choice stands for both).
- The scheduler's round robin, the VC3 time table and the credit check of a grant, which are all
  inside the top's free choice.
- ID-based ordering of completions and non-posted TLPs with data. The message model covers both.
- The link's limit of one header per port clock. The model allows a header in every core cycle,
  which is a superset.
- Release latency. A packet may be released in any cycle after its entry has left, which is a
  superset of the egress timing.
- Throughput, beyond the grant spacing above.

Wrong variants
--------------

``make -C models/murphi faults`` builds each model with one constant ``FAULT`` set and passes only
when every variant fails with the named error.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Error seen
   * - ``fault_posted_passes_posted``
     - The pass-matrix cell lets posted pass posted
     - packet passed an earlier one illegally
   * - ``fault_block_freed_at_grant``
     - The payload block is freed at grant, not at release
     - payload missing at the fabric
   * - ``fault_grant_without_data_credit``
     - A grant checks header credit only
     - packet at the fabric without egress credit
   * - ``fault_link_credit_at_grant``
     - Link credit returns at grant
     - invariant "link credit conserved" failed
   * - ``fault_completions_of_one_transaction``
     - Completions of one transaction may pass each other
     - packet passed an earlier one illegally
   * - ``fault_fabric_without_data_credit``
     - The fabric advertises no posted data credit
     - deadlock (stuck state)
   * - ``fault_fabric_without_data_credit_liveness``
     - The same in the mixed configuration, without stuck-state detection
     - liveness property "window drains" violated (18 s)
   * - ``fault_mask_one_cycle_short``
     - Counted mask, ``MASK_CYCLES`` is 3
     - granted entry has left the window
   * - ``fault_wrapping_stamps``
     - Slot mask, age from 3-bit free-running stamps compared modulo 8
     - grant passes an earlier entry illegally (76 s)
   * - ``fault_eligible_without_present``
     - Slot mask, the eligible register of an empty slot is set
     - grant passes an earlier entry illegally
   * - ``fault_completion_mask_never_expires``
     - Counted mask, the completion mask never counts down
     - liveness property "window drains" violated (about 200 s)
   * - ``fault_slot_mask_one_cycle``
     - Slot mask held only in the cycle after the grant
     - granted entry has left the window

Runs without a time fail within 2 s. With two threads the search order varies, so times and the
counterexample found vary a little between runs.

Findings for the specification
------------------------------

The following points were decided while writing the models or shown by them. They belong in the
interface specification, and the RTL must follow them.

1. A granted (port, VC, type) must stay masked until the top's candidate input flop holds a pick
   made without the granted entry. A count must cover ``GRANT_STAGES`` + 1 + ``TOP_STAGES`` cycles
   after the grant cycle, which is 4 with one flop on each side of each boundary, and 3 grants the
   same entry twice. The RTL's slot mask is also safe, and it must be held past the cycle after the
   grant. The specification should state which scheme holds, and its smallest spacing of two grants
   of one type (5 cycles counted, 2 cycles with the slot mask).
2. The eligible register of a slot that is not present must be 0. The pick combines the registered
   eligible bit with the current present bit, so a header written in one cycle would otherwise be
   picked on a bit computed while its slot was empty. The RTL gates the eligible vector with present.
3. A TLP without data (message, read, completion without data) is ready at its header write, before
   an older TLP whose last beat has not landed. Ready says nothing about age, and only the pass
   matrix keeps such a TLP behind older ones.
4. Relative stamps (message model) and the age matrix (pipeline model, and the RTL) both keep age
   exact. A wrapping stamp fails as soon as a starved write is more entries behind than its compare
   resolves, which confirms review finding 2.
5. The fabric must advertise, for each VC and type that it uses, at least one header credit and the
   data credits of the largest packet (16 for posted and completion, 2 for non-posted). Otherwise
   that type never leaves, and neither does anything queued behind it that may not pass it.
6. A grant takes the data credit of the whole packet. With less, a packet reaches the fabric
   without credit.
7. The window slot, the payload block and the link credit of a packet are released together, at
   ``prel_``. A link credit returned earlier lets a TLP arrive with no free slot.
8. A TLP with both RO and IDO set is ordered as a relaxed TLP. RO on a non-posted request has no
   effect. For a completion, ID-based ordering compares its completer ID with the requester ID of
   the posted TLP it would pass.
9. Payload lands in the order in which last beats are launched, because a link sends its TLPs one
   after another.

Directed tests
--------------

Each counterexample of the wrong variants is a case that the top-level testbench must drive against
the RTL. The tests use port 0 with TC0 on VC0, unless a test says otherwise, and requester IDs
0x0100 and 0x0200. The bench must also assert that no (port, VC, slot) is granted again before its
``prel_``.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus, in order
     - Expected
   * - Posted message behind a landing write (from ``fault_posted_passes_posted``, and from
       ``fault_eligible_without_present`` with the slot mask)
     - Ample egress credit. MWr W, plain, requester 0x0100, 256 bytes, all eight beats back to back.
       Right after its last beat, a message without data (Fmt 001, Type 10000), plain, requester
       0x0100.
     - W leaves before the message.
   * - Completions of one transaction (from ``fault_completions_of_one_transaction``)
     - CplD C1, plain, completer 0x0300, requester 0x0100, tag 0x05, 256 bytes. Right after its last
       beat, Cpl C2 without data (status UR), same requester and tag.
     - C1 leaves before C2.
   * - Payload kept with its packet (from ``fault_block_freed_at_grant``)
     - The fabric returns VC0 posted credit for one packet at a time, 200 cycles after each packet.
       The link sends 256-byte MWr with a different data pattern each, until all four posted blocks
       are in use, and keeps sending as credit returns.
     - Every packet leaves with its own data, and no beat is written into a block whose packet has
       not been released.
   * - Whole-packet data credit (from ``fault_grant_without_data_credit``)
     - The fabric advertises 4 posted headers and 16 data credits on VC0. Two 256-byte MWr. After the
       first leaves, the fabric returns 8 data credits, waits 50 cycles, then returns 8 more.
     - The second MWr is not granted until all 16 credits are back.
   * - Link credit returns at release (from ``fault_link_credit_at_grant``)
     - TCMAP_0 maps TC1 to VC1. The fabric withholds VC1 posted credit. A message without data on
       TC1. After 100 cycles the fabric gives the credit.
     - No ``rx0_fc`` update for VC1 posted until the message has left the egress, then one header
       credit and no data credit.
   * - Fabric credit floor (from ``fault_fabric_without_data_credit``)
     - The bench's fabric model advertises at least 16 posted and completion data credits and 2
       non-posted data credits on every VC it enables.
     - The bench refuses a configuration below this floor.
   * - No second grant from a stale candidate (from ``fault_mask_one_cycle_short`` and
       ``fault_slot_mask_one_cycle``)
     - Idle port, ample credit. MWr W with RO, 32 bytes, then a Cpl without data with RO.
     - Exactly one egress packet for each TLP.
   * - Starved write passed more often than the window holds (review finding 2, from
       ``fault_wrapping_stamps``)
     - The fabric withholds VC0 posted credit and returns non-posted credit at once. MWr W1, plain,
       requester 0x0100, 64 bytes. Then 20 MRd with IDO, requester 0x0200. Then MRd R plain,
       requester 0x0200, and MWr W2 with IDO, requester 0x0100. Then the fabric gives posted
       credit.
     - The 20 reads may leave before W1. W1 leaves before R and before W2.
   * - New entry behind a posted TLP (from ``fault_eligible_without_present``)
     - The fabric withholds VC0 posted credit and returns non-posted and completion credit at once.
       Back to back, an MRd with IDO from requester 0x0200, a plain message without data from
       requester 0x0200 and a plain Cpl without data. Then the fabric gives posted credit. Run it once into an
       empty window and once right after a burst of reads has left, so that the Cpl takes a slot
       just released.
     - The read may leave at once. The Cpl leaves only after the message.

``fault_completion_mask_never_expires`` and ``fault_fabric_without_data_credit_liveness`` show the
liveness property failing once. They need no test of their own, because every test with two
completions from one port drains the window.
