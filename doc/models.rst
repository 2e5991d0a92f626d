Kutztown-WCJ protocol models
============================

The journal's ordering rules are model-checked with two Murphi models. The
first holds the messages between the append unit, the index, the read
engine, the window, the gather and the backend. The second holds one index
bank's pipeline, cycle by cycle, with all its tables. Both are written from
the interface specification and the microarchitecture, at the smallest
sizes at which requests collide, and both are checked by rumur, an
explicit-state model checker. Each counterexample that they gave is a case
of the top-level testbench, listed at the end of this document.

Running the models
------------------

``make model`` runs both models and then every seeded fault. It is not part
of CI. The target installs rumur from Debian if the command is missing,
writes each verifier's C code under ``build/model/`` and compiles it with
``gcc -O2 -mcx16``. It fails when a model reports an error or runs past
300 s, when a cover point of a model is never reached, or when a seeded
fault is not stopped by the check that is named for it in
``model/model.mk``.

The models run with two threads each. The faults run with one thread, so
that each trace is a shortest one. ``build/model/NAME.txt`` holds a model's
report and ``build/model/NAME-faultN.txt`` the trace of fault N. The
constant ``VARIANT`` at the top of each model selects a fault, and 0 is the
design. To check one fault by hand, set ``VARIANT`` in a copy of the model
and run ``rumur --pack-state off --output m.c COPY.m``, then compile and run
``m.c``.

.. list-table:: Results of ``make model`` (rumur 2025.02.02, two threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``wcj_messages``
     - 9,279,071
     - 50,662,484
     - 66 s
   * - ``wcj_bank_pipeline``
     - 5,289,776
     - 12,459,851
     - 52 s

The whole target, with its 21 seeded faults and their compilation, took
5 min 36 s, and each model alone stays well inside the limit of 300 s. Both
models pass, every cover point is reached, and every seeded fault is
stopped by its check.

Message model
-------------

``model/wcj_messages.m`` treats each unit as a state machine and each rule
as one step of one unit. A message that arrives when its receiver's state
does not expect it stops the run with an ``unexpected message`` error. The
units and their messages are these.

.. list-table::
   :header-rows: 1

   * - Unit
     - Takes
     - Sends
   * - host and parser
     - WRITE, READ, a WRITE with a framing error, CTRL writes
     - log allocation, AW and W, inserts and lookups in command order, one response entry for each command
   * - append and AXI4 write channel
     - bursts
     - B responses in issue order, which make a write durable
   * - index bank
     - inserts and lookups in command order, retires
     - lookup responses, ``insert_done``, change broadcasts, live-count deltas
   * - read engine
     - a lookup response, R data of ID 0
     - read data to its response
   * - age scanner
     - the bucket
     - one offer, held in a register in transit to the window
   * - window
     - offers, changes
     - runs, released from any entry
   * - gather
     - members, R data of ID 1, retire write-backs
     - runs to the backend in release order, one retire for each member
   * - log space
     - allocations, deltas, lookups, gather starts and ends
     - tail moves
   * - test controller
     - TAP run, TAP reset, core reset
     - BIST select, index clear, busy flag

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - sectors
     - two LBAs in one chunk, so one bucket of one bank
   * - bucket
     - two ways
   * - window
     - two entries
   * - gather
     - two sectors, in at most two members
   * - log
     - four sectors in two segments of two, starting at sector 2 so that three writes reach the end of the ring
   * - ``AGE_LIMIT``
     - two sectors, with pressure at three of four sectors used
   * - commands
     - three WRITEs (any of them with a framing error), two READs, CTRL writes, at most two awaiting their response
   * - queues
     - two bursts, two ordered requests, two retires, one READ at a time
   * - test
     - one TAP reset and one core reset during each MBIST

Each step is taken whole. A command takes effect at its last beat, where a
WRITE allocates its log sectors and issues its burst and its insert. A
burst's data reaches the log at its B response. A sector's AR and its R
data are one step, taken at any time after the sector is durable, and the
log is read in that step, so the reuse guard must hold until then. The
window may release a run from any entry at any time, which stands for
``RUN_HOLD``, a full window and the sweep alike, so no result depends on
which run the builder picks. The gather takes a run's members in the step
that releases them, as ``member_ready`` guarantees.

A few devices keep the state space small. The log forgets a sector's data
when the tail passes it, so a late read of that sector fails at once rather
than after a new write lands there. Sequence numbers are left out, because
no retire compares them. After an MBIST run the host may enable the journal
again, and the test controller's counts restart, so traffic after a test
merges with traffic before it. After a refused start the host stays
disabled. Apart from the restart of a drained journal, every step changes
nothing or moves the journal on towards a bound. The one exception, an offer
that the window refuses while the gather holds its sectors, repeats only
while the gather moves on. So a state from which the journal cannot drain
leads to a state whose steps change nothing, which rumur's deadlock check
reports.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Check
     - Fails when
   * - data
     - a READ returns other than the newest WRITE before it, or a sector that was never written; a READ misses a sector that the backend does not hold either; an address runs past the end of the log; a run carries another sector or older data than the backend holds; the backend differs from the newest writes once the journal has drained
   * - order
     - a response leaves out of command order, or a run ahead of one released before it
   * - ownership
     - a log sector is allocated while a way, a read, a member, a retire, the window or the offer still points at it; a segment's live count drops below zero; two ways hold one sector; the window holds one location twice; a sector reaches the backend twice without a newer write; an aligned way reaches past a retire on both sides; the index is served while BIST owns it or holds its pattern
   * - unexpected message
     - ``insert_done``, a B response, a lookup response or read data arrives for no command waiting on it
   * - deadlock
     - a state that is not drained has no step that changes it

The model leaves out the second bank, writes across a chunk boundary,
splits (which need three sectors), full-bucket stalls and forced offers (two
ways hold any two sectors), buffer capacities and throughput, AXI4 error
responses, bad requests, LOG_BASE and LOG_SIZE changes, core resets outside
MBIST, and the window's cycle timing (one offer every second cycle,
``held_by_gather`` a cycle late, a run cut short at a changed member). The
bank pipeline model covers the stalls, and the testbench covers the rest.

Bank pipeline model
-------------------

``model/wcj_bank_pipeline.m`` steps one bank through one clock cycle in each
rule. The environment chooses, in each cycle, whether a new ordered request
arrives and whether a retire is offered, and the bank does the rest as the
microarchitecture states it (Index bank): the slot rule with its relaxed
start, forwarding from the stage-2 register and the write register, the
priorities, and inserts and lookups in command order.

.. list-table:: Tables, for a read presented in cycle r
   :header-rows: 1

   * - Cycle
     - Table
     - Content
   * - r
     - arbiter
     - chooses the ordered request, else a retire, if the slot is free
   * - r + 1
     - wrapper address register
     - the read, sampled by the SRAM at the end of the cycle
   * - r + 2
     - read register
     - the sampled bucket
   * - r + 3
     - stage 1
     - forwarding, lookup answer
   * - r + 4
     - stage 2
     - new bucket or stall, live-count delta
   * - r + 5
     - stage-2 register
     - write-back presented to the wrappers
   * - r + 6
     - write register
     - write in the wrappers, SRAM written at the end of the cycle; the write register keeps the bucket until the next write-back

The model has two sets of two ways. Set X takes the LBAs a, b and c, so that
a third LBA fills it, and set Y takes d. Extents are one sector long, and an
entry's version stands for its log place. The ordered stream holds up to
five requests, each an insert of a, b, c or d or a lookup of a, b or c,
which arrive in any cycle. A retire names an entry that the SRAM or the
newest copy of set X holds, so it may race any insert in flight. One retire
is offered freely, and any number while an insert is stalled, as the forced
destage would. That covers inserts to one bucket at distances 2 and 4
(X, X and X, Y, X), a retire and an insert to one bucket in both orders,
lookups among them, and an insert to a full bucket.

.. list-table:: Checks of the bank pipeline model
   :header-rows: 1

   * - Check
     - Fails when
   * - data
     - a lookup returns other than the newest insert before it, or misses a write that the backend does not hold; at rest, a sector's newest write is neither in the bank nor at the backend
   * - order
     - a lookup completes, or an insert is written back, ahead of an earlier ordered request
   * - ownership
     - a read and a write meet on the single port; the live count differs from the valid ways of the bucket written back; two ways hold one sector
   * - latency
     - an ordered request offered to an idle bank is not read in that cycle
   * - deadlock
     - a state that is not at rest has no cycle that changes it

The model leaves out the merge itself (extents are one sector), scans (their
stage-1 path is the lookups'), the change broadcast, sequence numbers, the
index clear, MBIST and the other bank.

Decisions
---------

Writing the models forced these decisions, each now stated where this list
names it.

#. The journal is idle only once every READ and WRITE accepted before has
   been answered (interface specification, Configuration registers).
   Otherwise a READ whose lookup is still queued when CTRL.enable is cleared
   lets an MBIST start, and the lookup then reads the index under BIST
   control (message model, fault 11, and R15 of the design review).
#. When the head lies in the tail's segment, the tail moves up to the head
   (microarchitecture, Log space). Otherwise HEAD and TAIL never meet while
   the head is inside a segment, and a disabled journal never becomes idle
   (fault 14).
#. The write register keeps the set and bucket of the last write-back until
   the next one (microarchitecture, Index bank). Only so does it still hold
   them when a read presented four cycles later reaches stage 1.
#. The ordered requests behind an insert that stalls on a full bucket are
   still short of stage 1 when the stall is found at stage 2. They are
   cancelled and issued again after the insert, and retires and scans are
   served while it waits (microarchitecture, Index bank). Letting them on
   breaks command order (pipeline fault 4), and holding the port for the
   stalled insert deadlocks it (pipeline fault 6).

Two more results came out of the runs. With live counts taken from the
deltas, by the segment of each entry's log pointer, an extent that spans a
segment boundary is counted in its first segment, and the tail cannot pass
the second before the first. A merge across a segment therefore does harm
only at the end of the ring, where the extent's addresses run past the log
(fault 1), and the same-segment rule is what prevents it. And no result
depends on which run the builder releases, since the model releases any
entry's run at any time, so the sweep and ``RUN_HOLD`` matter for
starvation only.

The message model also checks the interface specification's rule that a
sector reaches the backend again only after a newer write to it. Written
against the design before R14, where a retire is skipped once a change names
its member, the model breaks that rule (fault 12), and the design as it now
stands keeps it.

Counterexamples
---------------

Each seeded fault below stops its model on the check named. The traces are
in ``build/model/`` after ``make model``, and they are shortest traces. In the
message model, W1, W2 and W3 are writes in command order and the log starts
at sector 2. In the pipeline model, cycles count from the first read.

.. list-table:: Message model
   :header-rows: 1
   :widths: 5 20 15 35 25

   * - Fault
     - Fault seeded
     - Stopped by
     - Trace
     - Testbench case
   * - 1
     - merge across a segment boundary (R3)
     - data: a read address runs past the end of the log
     - W1 and W2 write a, W2 at sector 3. W3 writes b at sector 0 of the next lap and merges with W2's entry. A READ of a and b computes b's address as sector 4.
     - ``rewrite`` run: sequential writes over the segment boundaries and the ring end, with reads over them
   * - 2
     - window accepts an extent that the gather holds (R5)
     - ownership: a sector reaches the backend twice without a newer write
     - W1's entry is offered, released and offered again while the first run is in the gather. Both runs send sector a.
     - the backend check of every run; ``window`` run, entries offered again while held
   * - 3
     - a WRITE takes effect from its header (S1)
     - unexpected message: ``insert_done`` for no write waiting on the index
     - A WRITE with a framing error has been answered FRAMING when its insert completes, and the index now points at log sectors that were never written.
     - ``review`` run: WRITE with an early last beat over acknowledged data, then READ
   * - 4
     - the offer register misses the change broadcast (S2)
     - ownership: a log sector is reused while something still uses it
     - W1's entry is offered, W2 overwrites it while the offer is in transit, the tail passes W1's segment, and W3 is allocated on W1's sector that the stale offer still names.
     - ``review`` run: rewrites of an aged extent swept over the cycles in which it passes from the bank to the window, with the log then wrapped onto its sector (*Design review cases in the top-level testbench*)
   * - 5
     - a lookup passes an earlier insert (S3)
     - data: a read misses a sector that the backend does not hold either
     - W1 writes a, a READ of a follows, and the bank serves the lookup first.
     - ``review`` run: READ, WRITE, READ of one LBA back to back, and a READ behind a WRITE that waits for a forced destage
   * - 6
     - a READ guards its segment only from its AR (S4)
     - data: a read returns a log sector that was never written
     - A READ looks up W1 and waits. W2 overwrites the extent, the tail passes the segment without counting the READ, and the READ then reads the freed sector.
     - ``review`` run: READs holding log pointers while the log fills and retires their extents
   * - 7
     - a core reset leaves the BIST select on (S5)
     - ownership: the index is served while BIST owns it or holds its pattern
     - A core reset during the March, the index clear finishes under the select, the host enables the journal, and W1's insert reaches the index.
     - ``review`` run: core reset during MBIST; ``mbist`` run
   * - 8
     - a disabled journal does not age its entries (R7)
     - deadlock
     - W1 is written and the journal disabled with the entry within ``AGE_LIMIT`` of the head. The MBIST start is refused and nothing can move.
     - ``disable`` run: disable with data held, drain to idle
   * - 9
     - responses leave as soon as they are ready
     - order: a response leaves out of command order
     - W1 waits for its B response, and the FRAMING answer of the WRITE behind it leaves first.
     - ``stress`` run: bad framing among writes, with the response-order check of every run
   * - 10
     - runs leave as soon as they are gathered
     - order: a run leaves ahead of a run released before it
     - W2 trims W1's extent to b. Runs of b and then of a are released, and the run of a leaves first.
     - ``throttle`` run, with the backend image check
   * - 11
     - the journal counts as idle with a command in progress
     - ownership: the index is served while BIST owns it or holds its pattern
     - A READ is queued, CTRL.enable is cleared, MBIST starts, and the bank then serves the lookup.
     - ``mbist`` run: READ and CTRL write back to back in both orders, then an MBIST start through the TAP before the READ is answered
   * - 12
     - retire by location and sequence, skipped once a change names the member (the design before R14)
     - ownership: a sector reaches the backend twice without a newer write
     - W1 writes a and b, its run is released, and W2 trims the entry to b. The run sends a and b, its retire is skipped, and the trimmed b is sent again.
     - ``index`` and ``window`` runs, and the backend check of every run
   * - 13
     - a gather member guards its log sectors only until its data arrives
     - ownership: a log sector is reused while something still uses it
     - W1's run is sent and its retire waits. W2 overwrites the extent, the tail passes the segment, and W3 is allocated on W1's sector, where the waiting retire would take W3's sector a.
     - ``log`` run: a run's retire held at the backend while the log wraps onto its segment
   * - 14
     - the tail moves only by whole segments
     - deadlock
     - W1 is written, destaged and retired with the head inside the segment. The tail cannot move, so the journal never becomes idle.
     - ``disable`` run: drain to idle with the head inside a segment

.. list-table:: Bank pipeline model
   :header-rows: 1
   :widths: 5 20 15 35 25

   * - Fault
     - Fault seeded
     - Stopped by
     - Trace
     - Testbench case
   * - 1
     - write-back presented from stage 2, in a read slot (R1)
     - ownership: a read and a write meet on the single port
     - Inserts of a in cycles 0 and 4. The first insert's write and the second insert's read are both presented in cycle 4.
     - ``index`` run: X, X back to back
   * - 2
     - a retire takes the SRAM data without forwarding (R2)
     - ownership: the live count disagrees with the bucket written back
     - Inserts of a and b in cycles 0 and 4, a retire of a in cycle 6. The retire reads the SRAM before b is written and writes back a bucket without b.
     - ``index`` run: retires among inserts; ``rewrite`` run: rewrites around a run's last beat
   * - 3
     - no forwarding from the write register (R1)
     - data: a lookup misses a write that the backend does not hold
     - An insert of a in cycle 0 and a lookup of a in cycle 4. The lookup samples the SRAM before the write and finds nothing.
     - ``index`` run: X, Y, X
   * - 4
     - a stalled insert lets the requests behind it go on (S3)
     - order: a lookup completes ahead of an earlier request
     - Inserts of a, b and c in cycles 0, 2 and 4 fill set X. The insert of c stalls and the lookup of a behind it completes.
     - ``index`` run: inserts queued behind a full bucket; ``review`` run: READ behind a WRITE that waits for a forced destage
   * - 5
     - fixed alternating read and write slots (S6)
     - latency: an ordered request offered to an idle bank waits for a slot
     - An insert arrives in an odd cycle of an idle bank and waits one cycle, so its commit takes 9 cycles.
     - the index commit latency assertion in ``wcj_top``, in every run
   * - 6
     - a stalled insert keeps retires off the port
     - deadlock
     - The insert of c stalls on a full set X and the forced retire waits behind it.
     - ``index`` run: inserts behind a full bucket, with FORCED_COUNT checked
   * - 7
     - as fault 2, with the live-count check off
     - data: a lookup misses a write that the backend does not hold
     - Inserts of a in cycles 0 and 4, a retire of the first a in cycle 6, a lookup of a in cycle 8. The retire reads the old a from the SRAM, removes it and writes back a bucket without the new a.
     - ``rewrite`` run: rewrites around a run's last beat
