Kutztown-WCJ microarchitecture
==============================

This document gives the units inside ``wcj_top`` and the contracts between
them. Types and sizes are in ``wcj_pkg``. Every unit takes ``rst``, the
synchronised core reset, as a synchronous active-high reset, and is clocked
by ``clk``. A pulse is high for one cycle. A valid/ready pair transfers on a
rising edge where both are high, and ``valid`` never waits for ``ready``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_host_rx``
     - ``wcj_host_rx``
     - command skid buffer, parser, framing check, dispatch in command order
   * - ``u_append``
     - ``wcj_append``
     - staging FIFO over four 256x128 SRAMs, AW, W and B, durable pointer
   * - ``u_bank0``, ``u_bank1``
     - ``wcj_index_bank``
     - slot control, bucket read, forwarding, write-back, broadcast
   * - ``u_bank*.u_merge``
     - ``wcj_index_merge``
     - stage 1 and stage 2 of an insert or retire
   * - ``u_read``
     - ``wcj_read``
     - lookups, coverage, AR on ID 0, assembly ring over two 64x256 SRAMs
   * - ``u_host_tx``
     - ``wcj_host_tx``
     - response queue in command order, formatting, skid buffer
   * - ``u_age_scan``
     - ``wcj_age_scan``
     - bucket walk in idle slots, aged and forced offers
   * - ``u_window``
     - ``wcj_window``
     - ``WINDOW_DEPTH`` entries sorted by LBA, run builder
   * - ``u_gather``
     - ``wcj_gather``
     - AR on ID 1, gather ring over eight 256x128 SRAMs, backend stream, retires
   * - ``u_axi_read_arb``
     - ``wcj_axi_read_arb``
     - AR arbitration, R routing by ID
   * - ``u_log_space``
     - ``wcj_log_space``
     - head, tail, live sectors of each segment, reuse guard
   * - ``u_config``
     - ``wcj_config``
     - registers and counters
   * - ``u_test``
     - ``wcj_test``
     - TAP (``u_tap``), March C- controller (``u_mbist``)
   * - ``u_reset_sync``
     - ``wcj_reset_sync``
     - two-stage reset synchroniser, asynchronous assertion

SRAM wrappers
-------------

``wcj_sram_256x64``, ``wcj_sram_256x128`` and ``wcj_sram_64x256`` each hold
one macro. The wrapper registers ``req``, ``write``, ``addr`` and ``wdata``
(behind the BIST multiplexer) and registers the macro's read data. A read
presented in cycle ``c`` is sampled by the macro at the end of ``c + 1`` and
appears on ``rdata`` in cycle ``c + 3``. ``rdata`` holds its value until the
next read. A write presented in cycle ``c`` is written at the end of
``c + 1``. One access is presented in each cycle at most.

The wrapper takes the whole BIST bus, ``bist.sel`` included, into a register
of its own (``bist_q``), so that the bus has a full cycle to cross the die.
While the registered select is high the functional inputs are ignored and the
wrapper takes ``bist.req``, ``bist.write`` and ``bist.addr``, and writes every
bit as ``bist.pattern``. A read with ``bist.check`` set is compared, three cycles
later, with every bit equal to ``bist.pattern``, and a mismatch sets the
sticky ``bist_fail``, which ``bist.clear`` clears. A wrapper whose macro is
64 words deep ignores BIST accesses with ``bist.addr[7:6]`` not zero.

The wrapper's registers load only when their macro is used, so that
synthesis can gate their clocks. ``write`` and ``addr`` load for an access,
``wdata`` for a write or any BIST access (a BIST read takes its pattern from
that register), and ``rdata`` in the cycle after the macro has read, which a
flop (``read_q``) marks. The enables take the functional and the BIST request
together and leave out the select. A load
that no access follows is harmless, because the macro ignores its inputs
while ``req`` is low. ``rdata`` therefore holds the word of the last read, as
the macro holds ``rd_out`` from one read to the next through writes and idle
cycles, which the project's behavioural models of the macros do.

Test controller
---------------

``wcj_test`` holds the TAP (``u_tap``) and the March C- controller
(``u_mbist``).
The TAP's ``run`` bit reaches ``clk`` through a ``wcj_sync``, and each
MBIST_STATUS bit reaches ``tck`` through a ``wcj_sync`` of its own.
``bist_fail[k]`` is MBIST_STATUS bit ``k + 4``, so the SRAMs are connected in
the order of the fail-bit table in the interface specification.

A rise of the synchronised ``run`` is checked against ``start_allowed`` when
no March or clear is in progress, and sets ``refused`` when the check fails.
``start_allowed`` is ``!enable && idle && ports_open`` and, from release 1.2,
both halves of the host interface quiet: ``quiet`` of ``wcj_host_rx`` (no beat
in its skid, no packet in payload, no dispatch) and of ``wcj_host_tx`` (an
empty response queue, no read streaming, no response in its skid and no
CFG_WR pending). The two are combinational, from registers, so each check
takes one cycle. A check that passes raises ``bist_hold``, which closes the
command port (``host_cmd_ready``) and the index banks' read slots, and the
controller checks ``start_allowed`` again on the next edge. A beat taken on
the edge of the first check reaches the quiet signals only then, so the
second check refuses such a start, lowers ``bist_hold`` and sets
``refused``, with nothing else changed. A second check that passes pulses
``bist.clear`` and raises ``bist.sel`` and ``bist_busy``. The banks close
their slots from ``bist_hold``, which rises a cycle ahead of the select, so
no path from the select reaches the age scanner's handshake with a bank.
The March then presents one access in each cycle, over addresses 0 to 255:
w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), r0. That is
2,560 accesses, and ``done`` rises 2,568 cycles after ``bist_busy``, eight
cycles after the last access so that its compare has landed. ``fail`` is
loaded from the SRAM fail bits two cycles before ``done`` rises, and a start
clears it two cycles after ``done`` falls, when the SRAM fail bits clear. Each
bit crosses into ``tck`` on its own synchroniser within one core period, so a
scan that shows ``done`` shows the final ``fail`` and SRAM fail bits.

A fall of ``run`` during the accesses aborts the March. After the end,
complete or aborted, ``bist.sel`` falls and ``clear_request`` pulses, and
``bist_hold`` and ``bist_busy`` fall once ``clear_busy`` has risen and fallen
again. A core reset returns the controller to idle at once, with
``bist.sel``, ``bist_hold``, ``bist_busy`` and every status bit low and no
clear request, since the reset's own index clear follows. The edge detector follows ``run`` through
the reset, so a run bit held across it starts nothing.

Index bank
----------

Chunk bit 0 (LBA bit 4) selects the bank, LBA bits 12:5 the set, and LBA bits
35:13 are the tag. The bank has one single-ported SRAM per way, so a bucket is
read or written in one access.

Ordered requests (``req``) are the inserts and lookups of the commands in
command order. Inserts and lookups never pass each other in a bank, and a
stalled insert holds the lookups behind it. Retires and scans have their own
ports. Priority among what is ready is: the ordered request, then a retire,
then a scan.

Slots. A read presented to the wrappers in cycle ``r`` by an insert or a
retire is written back through the wrappers in cycle ``r + 5``. While any
insert or retire is in flight, reads are presented only in cycles of the
same parity as that operation's read, so that a write never meets a read.
When no write is pending, a read may be presented in any cycle, and the
parity restarts from it. Lookups and scans write nothing.

Forwarding. At stage 1 (cycle ``r + 3``) an operation that reads set ``s``
takes, way by way, the newest copy of ``s`` from the stage-2 register, else
from the write register, else from the SRAM. The stage-2 register serves a
read two cycles later and the write register a read four cycles later, and
the stage-2 register wins where both hold ``s``. The write register keeps the
set and bucket of the last write-back until the next one.

Insert. Stage 1 classifies each valid way with the same tag against the new
extent: disjoint, abutting with a contiguous log pointer in the same segment
(``ptr & seg_mask`` of the later range not zero), overlapping one end,
covered, or containing. Stage 2 builds the new bucket: covered ways are
removed, overlapped ways trimmed, a containing way split into two, and the
new extent merged with an abutting way or written to a free way. A merged
entry stays in the way of the entry that it grew from (the left one where
both sides abut), so its location does not change. A changed or new entry
gets the bank's next sequence number, and the counter advances at every
write-back. If the result needs more
than four ways, nothing is written, ``force_valid`` pulses with the set, and
the insert retries when a retire to that set has been written back. The
ordered requests issued behind it are still short of stage 1 when the stall
is found at stage 2, and they are cancelled and issued again after the
insert. Retires and scans are served while it waits.
``insert_done`` pulses in the cycle of each insert's write-back, in insert
order.

Lookup. ``lookup_valid`` pulses with the stage-1 bucket (``lookup_rsp``),
three cycles after the read is presented. The requester must take every
pulse.

Retire. A retire names the sectors that one run member sent and the log
sectors they came from (``set``, ``tag``, ``start``, ``len_m1`` and ``ptr``
of ``retire_t``). In the stage-1 bucket, every valid way with that tag
whose alignment (log pointer minus start offset) equals the retire's loses
the sectors that it shares with the retire. The way is removed when the
retire covers it, and otherwise trimmed to the part outside, with the next
sequence number. An entry only shrinks or grows to the right once its run
has been released, so no aligned way reaches past the retire on both sides.
If one does, it is left as it is and an assertion fails. ``retire_done``
pulses at the write-back cycle with ``retire_done_info``, the retire itself,
whether any way changed or not.

Scan. ``scan_rsp_valid`` pulses with the stage-1 bucket of ``scan_set``.

Write-back effects. At each write-back, ``change_valid`` pulses with the set
and the ways that were changed or removed (not the ways only added), and
``delta_valid`` pulses with the old and new contents of every way whose
entry changed, for the live counts. A way that was invalid and stays invalid,
or is unchanged, gives a delta with both valid bits low.

Clear. ``clear_start`` writes zero to all 256 sets, one set a cycle, while
``clear_busy`` is high. The bank takes no other request meanwhile.

Destage path
------------

``wcj_age_scan`` reads one bucket of each bank in slots that the banks leave
free, in set order, and offers each valid entry that is aged: its log
pointer is more than ``age_limit`` sectors behind ``head``, or ``pressure``
is high and the entry lies in the tail's segment, or ``enable`` is low. A
``force_valid`` from a bank makes it read that bucket next and offer its
oldest entry (furthest behind ``head``) with ``offer_force``. A candidate
held in the scanner is dropped when a ``change`` names its location.

``wcj_window`` keeps up to ``DEPTH`` entries sorted by LBA. An offer is
dropped when the window holds its location or ``held_by_gather`` is high for
it. ``held_query`` is the offer itself in the cycle that the window takes
it, and the window samples ``held_by_gather`` in the next cycle. The window
never releases a member in the cycle in which it takes an offer.
A ``change`` removes every entry at a named location, in the cycle after it.
From release 1.2 the window drives ``forced_new`` to ``wcj_config`` for
FORCED_COUNT: high in the insert cycle of a forced offer that becomes a new
entry, or that marks a held entry at its location forced when none of them
was. The age scanner no longer counts forced offers.
The run builder sweeps upward in LBA from the end of the last released run
and wraps at the top. A run extends while the next entry begins where the run
ends, up to 32 sectors and 12 members (a chunk holds four extents at most, so
the member limit never shortens a run of 32 sectors). A run is released when
it reaches either limit or its next entry would pass one, when the window is
full, when the oldest entry has waited ``run_hold`` cycles (the run then
starts at that entry), or at once for a forced entry. The wait is counted in
eighths of ``run_hold``, rounded up, and an entry has waited after nine of
them. Released members leave in consecutive cycles on ``member`` with
``first`` and ``last`` marking the run. ``run_count`` is the run's sectors up
to and including that member, so the last member carries the run's total.
A run ends early, at the member before one that a ``change`` has named, so it
stays contiguous. An offer is taken at most every second cycle. Each entry's
data register has its own ``wcj_clock_gate``, whose test enable is the
window's ``scan_en`` input.

``wcj_gather`` reserves space for each sector in its ring of 512 words of
512 bits when it issues the sector's AR on ID 1, so ``r_valid`` is always
taken. A sector's AR waits until ``is_durable`` holds for its member. The ring
is written in even cycles and read in odd cycles, two beats a word. Runs
leave on the backend in release order, each header right after the previous
run's last beat. Once the backend has accepted a run's last beat, every
member of the run is retired, in the bank that chunk bit 0 of its LBA
selects, whether a ``change`` has named it or not. The gather does not use
the change broadcasts. ``held_by_gather`` is high in the cycle after
``held_query`` when a member accepted before the query's cycle, whose
retire has not been written back, shares a sector with the query: the same
chunk (LBA bits 35:4) and overlapping offset ranges. Each member's compare
is registered, and only the OR over the valid members follows the register.
``member_ready`` rises only with room for 12 members and a run, and stays
high until the run's last member. The run header takes its count from that
member. Retires of one bank complete in the order the bank took them.
``gather_start`` pulses for each member accepted and ``gather_end`` for each
member that leaves the gather once its retire has been written back, both in
member order.

``wcj_axi_read_arb`` alternates between the two AR requesters when both
wait, registers AR and R at the port, and routes R beats by ``axi_rid``.
``r_error`` pulses on a beat with ``axi_rresp`` not OKAY.

Log space
---------

``wcj_log_space`` keeps ``head``, ``tail`` and the live entries of each of
the 64 segments, from the banks' deltas. An entry never spans two segments,
so a segment holds no live sector exactly when its count is zero. The
segment of log pointer ``p`` is ``p >> (LOG_SIZE - 6)``. The tail moves past
a segment when its live count is
zero, every write allocated in it has been written to the index (or
dropped), every read that looked up before that moment has received its last
R beat, and every gather member accepted before that moment has left the
gather. When the head lies in the tail's segment, the tail moves up to the
head instead. Reads count from their first lookup, not from their AR. A retire
finds its sectors by their log place, so a log sector that a run has read
must not go to a new write before the run's retire has been written back.
Reads and gathers each finish in their own order, so two start counters and
two end counters suffice. When the tail decides a move, it takes both start
counts as marks and waits until each end count has reached its mark. An end
count that has reached its mark is held as done for the rest of the wait,
because while the other count waits it can run 128 or more past its mark,
and the 8-bit difference would then read as behind the mark again.

A READ's coverage reaches ``wcj_host_tx`` only once its read has ended (all
its R beats are in the assembly ring) or when it covers no sector. Reads end
and hand over their coverage in dispatch order, so ``wcj_top`` counts reads
ended less coverages taken, and the head's read has ended when that count is
positive. An AXI4 read error sets ``fatal`` before the read ends, so the
response path answers the READ FATAL and drops its data.

Index commit latency
--------------------

For a write that meets no contention, the bucket write-back cycle of its
last insert is at most 8 cycles after the cycle in which the last beat of the
write is accepted on ``host_cmd``: last-beat register, bank request (the
wrappers' address registers), macro read, read register, stage 1, stage 2,
write register, write. A concurrent assertion in ``wcj_top`` checks it. A
write that inserts into both banks is uncontended only when both banks are
free, because the parser ends the packet only when every bank that it
inserts into has room.
