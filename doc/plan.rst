Kutztown-WCJ plan
=================

Kutztown-WCJ is the write-coalescing journal of one storage tile of a DPU.
Host writes of 512 B to 4 KB arrive on a 256-bit command stream, are appended
to a log in DRAM through a 256-bit AXI4 master and are recorded in an interval
index of 2,048 extents. Reads that hit the journal are answered from the log
with a coverage mask. A destage merger takes aged extents, sorts them by LBA,
joins neighbours into runs of up to 16 KB and writes each run to the backend
stream. The block is one flat level, ``wcj_top``, in ASAP7 at 1.11 GHz with 22
SRAM macros. This plan and *Kutztown-WCJ interface* are the specification that
you build and verify the design from. Everything that can be seen at the ports
and in the registers is given in the interface document and is not repeated
here.

Function and data flow
----------------------

A sector is 512 B and a beat is 32 B, so a sector is 16 beats. Every stream
moves one beat per cycle.

A write arrives as a header beat followed by its payload. The payload goes into
the append staging FIFO as it arrives, two beats to a 512-bit word. Once the
last beat has been accepted and the length agrees with the header, the append
unit allocates log space after the head and issues the AXI4 write bursts from
the FIFO, and the parser sends one insert to each index bank that the write
touches. The durable pointer advances as B responses return. The write is
answered once every B response for it has returned and every insert has been
written back.

A read looks up the bank or banks that it touches, in command order with the
inserts. Each covered sector is fetched from the log by one AR on ID 0 once it
lies below the durable pointer, and lands in the read assembly ring. The
response carries the coverage mask and the covered sectors in LBA order.

Destage runs beside this traffic. The age scanner walks the buckets in slots
that the banks leave free and offers aged extents to the window, which keeps
them sorted by LBA. The run builder joins adjacent extents into runs of up to
32 sectors, the gather fetches every sector of a run by an AR on ID 1, and the
run leaves on the backend stream. Once the backend has accepted a run's last
beat, its members are retired from the index, and the log space unit frees a
segment when nothing live or in flight remains in it.

Configuration packets travel on the same streams and are answered in command
order with the rest.

Units
-----

The contracts between the units are given in *Kutztown-WCJ microarchitecture*,
section Units and the sections after it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Storage
   * - ``wcj_host_rx``
     - command skid buffer, parser, framing check, dispatch in command order
     - flops
   * - ``wcj_append``
     - log head allocation, staging FIFO, AW and W issue, B tracking, durable pointer
     - 4 x fakeram_256x128
   * - ``wcj_index_bank`` (two)
     - slot control, bucket read, forwarding, write-back, change broadcast
     - 4 x fakeram_256x64 each
   * - ``wcj_index_merge``
     - stage 1 and stage 2 of an insert or a retire
     - flops
   * - ``wcj_read``
     - lookups, coverage, AR on ID 0, durable wait, read assembly ring
     - 2 x fakeram7_64x256
   * - ``wcj_host_tx``
     - response queue in command order, formatting, skid buffer
     - flops
   * - ``wcj_age_scan``
     - bucket walk in free slots, aged and forced offers
     - flops
   * - ``wcj_window``
     - ``WINDOW_DEPTH`` entries sorted by LBA, run builder
     - flops
   * - ``wcj_gather``
     - AR on ID 1, gather ring, backend stream, retires
     - 8 x fakeram_256x128
   * - ``wcj_axi_read_arb``
     - AR arbitration, R routing by ID
     - flops
   * - ``wcj_log_space``
     - head, tail, live sectors of each segment, reuse guard
     - flops
   * - ``wcj_config``
     - registers and counters
     - flops
   * - ``wcj_test``
     - TAP, March C- controller
     - flops
   * - ``wcj_sram_*``, ``wcj_clock_gate``, ``wcj_sync``, ``wcj_reset_sync``
     - wrappers around the macros, ICG cells and synchroniser flops
     -

Index
-----

Format
~~~~~~

An extent lies within one chunk of 16 sectors. LBA bit 4 (bit 0 of the chunk
number) selects the bank, LBA bits 12:5 select the set, and LBA bits 35:13 are
the tag, so a write that crosses a chunk boundary becomes one insert in each
bank. Each bank holds 256 sets of four ways, one way in each of its four
256x64 SRAMs, so one access reads or writes a whole bucket. The two banks hold
2 x 256 x 4 = 2,048 extents.

.. list-table:: Index entry, 64 bits, most significant field first
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the way holds an extent
   * - tag
     - 23
     - LBA bits 35:13
   * - start
     - 4
     - first sector within the chunk
   * - length
     - 4
     - sectors minus one
   * - log pointer
     - 20
     - log sector that holds the first sector
   * - sequence
     - 12
     - the bank's sequence number when the entry was written or last changed

Bank pipeline
~~~~~~~~~~~~~

Each bank is single-ported. An insert reads its bucket, and stage 1 classifies
every valid way with the same tag against the new extent: disjoint, abutting
with a contiguous log pointer in the same segment, overlapping one end,
covered, or containing. Stage 2 builds the new bucket with trimmed and split
remainders, the merged or new entry and a free way, and the bucket is written
back. A merge is made only when both log ranges lie in one segment, so an
extent never spans two segments or the end of the ring. Retires run through
the same two stages, and lookups and scans read through the same stage-1
input.

The table follows one insert or retire whose read is presented to the SRAM
wrappers in cycle r. Each row names what is loaded at the end of the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Loaded at the end of the cycle
   * - r
     - wrappers' address registers (the read is presented)
   * - r + 1
     - the macro samples the read
   * - r + 2
     - wrappers' read registers
   * - r + 3
     - stage-1 register (classification, after forwarding)
   * - r + 4
     - stage-2 register (the new bucket)
   * - r + 5
     - wrappers' write registers (write-back cycle, ``insert_done``)
   * - r + 6
     - the macro writes the bucket

The macro reads at the end of r + 1 and writes at the end of r + 6, an odd
distance apart. While any insert or retire is in flight, the bank therefore
presents reads only in cycles of the same parity as that operation's read, and
a write never meets a read on the port. Lookups and scans write nothing. When
no write is pending, a read may be presented in any cycle and the parity
restarts from it, so an insert that finds its bank without a pending write
starts at once. A bank takes an insert every two cycles, back-to-back inserts
to one bucket included, and serves lookups and scans in the slots left over.
Among the requests that are ready, the ordered request (an insert or a lookup,
in command order) goes first, then a retire, then a scan.

Forwarding. At stage 1 an operation takes, way by way, the newest copy of its
set. The stage-2 register holds the result of an operation read two cycles
earlier, and the write register holds the result of one read four cycles
earlier until the next write-back replaces it. Stage 1 takes the stage-2
register where it holds the set, else the write register, else the SRAM data.
A read six or more cycles later finds the bucket in the SRAM. For example,
with inserts to sets X, Y and X read in cycles r, r + 2 and r + 4, the third
samples the SRAM at the end of r + 5, one cycle before the first is written,
and takes the first one's bucket from the write register at its stage 1 in
r + 7. The stage-2 forward to the next insert to the same bucket closes a loop
of two cycles (stage 1, then stage 2), which is the bank's critical recurrence.

Full bucket. If the new bucket needs more than four ways, nothing is written.
The bank asks the age scanner for a forced destage of that bucket's oldest
entry and retries the insert once a retire to that set has been written back.
The stalled insert holds the inserts and lookups behind it in that bank.

Commit latency
~~~~~~~~~~~~~~

A write that meets no contention has its last bucket written within 8 cycles,
counted from the cycle in which its last beat is accepted on ``host_cmd``,
which is cycle 1 below. Bank and set are header fields, so the decode cycle
presents the insert to the wrappers straight from the last-beat register.
A write that crosses a chunk boundary runs its two inserts in the two banks in
the same cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Pipeline cycle
   * - 1
     - last beat accepted into the last-beat register
     -
   * - 2
     - decode, insert presented to the wrappers' address registers
     - r
   * - 3
     - macro read
     - r + 1
   * - 4
     - read registers
     - r + 2
   * - 5
     - stage 1
     - r + 3
   * - 6
     - stage 2
     - r + 4
   * - 7
     - write registers, ``insert_done``
     - r + 5
   * - 8
     - macro write
     - r + 6

Contention means an earlier ordered request still waiting in the bank, an
insert or retire in flight whose parity delays the read by one cycle, or a full
bucket. A concurrent assertion in ``wcj_top`` checks the latency.

Destage
-------

Scanner. The age scanner reads one bucket of each bank in slots that the banks
leave free, in set order, and offers every valid entry that is aged. An entry
is aged when its log pointer is more than ``AGE_LIMIT`` sectors behind the
head, when the log is at least 75% full and the entry lies in the tail's
segment, or when the journal is disabled, so that a disabled journal drains. A
forced request from a bank makes the scanner read that bucket next and offer
its entry furthest behind the head as a forced offer.

Window. The window keeps up to ``WINDOW_DEPTH`` entries sorted by LBA. An
entry holds the extent (LBA 36 bits, length 4, log pointer 20, sequence 12)
and its location (bank, set and way, 11 bits), 83 bits, and a valid and a
forced flag, so 85 flops. A new offer is compared with every entry and shifted
into place in the same cycle. The window refuses an offer whose location it
already holds, or that shares a sector with a gather member whose retire has
not yet been written back.

Run builder. The builder sweeps upward in LBA from the end of the last
released run and wraps at the top, so that no LBA range starves. A run grows
while the next entry begins where the run ends, up to 32 sectors (16 KB). A run
is released when it reaches 32 sectors or its next entry would take it past 32,
when the window is full, when the oldest entry has waited ``RUN_HOLD`` cycles
(the run then starts at that entry), and at once for a forced entry. Released
members leave one per cycle.

Gather. The gather ring is 512 words of 512 bits over all eight gather
macros, room for two runs of 16 KB. It is written in even cycles and read in
odd cycles, two beats a word, so R and the backend can each move a beat every
cycle. Space for a sector is reserved when its AR is issued, and the AR waits
until the sector lies below the durable pointer. ARs for later runs go out
while earlier runs drain, and each run header follows the previous run's last
beat. Once the backend has accepted a run's last beat, the run belongs to the
backend and every member is retired in its bank.

Ordering rules
--------------

The outcome at the ports is given in *Kutztown-WCJ interface*, section
Requests that meet. Inside the block the following rules hold.

1. Commands take effect in stream order. Nothing of a write takes effect before
   its last beat has been accepted and its length agrees with its header (no
   log space, no AXI4 write, no index change). A read returns the newest data
   of every write whose header came before its own. Within a bank, inserts and
   lookups are served in command order and never pass each other, and a
   stalled insert holds the lookups behind it.
2. A read or a gather of a sector waits until the log range it needs lies
   below the durable pointer, the log position up to which every B response
   has returned.
3. The log is a ring of ``2^LOG_SIZE`` sectors (at most 2^20) at
   ``LOG_BASE``, cut into 64 segments. An append never crosses a segment
   boundary, an AXI4 write burst never crosses a 4 KB boundary, and a merge
   never joins ranges in two segments.
4. A segment is reused only after its live count is zero, every write
   allocated in it has been written to the index or dropped, every read that
   started before that moment has received its last R beat, and every gather
   member accepted before that moment has had its retire written back. A read
   counts from its first lookup, not from its AR. A retire finds its sectors
   by their log place (rule 6), so no log sector that a run has read may go
   to a new write before the run's retire.
5. Runs leave in the order in which they entered the gather, so stale data
   sent ahead of a newer write is overwritten by that write's later destage.
6. Every write-back broadcasts the set and the ways that it changed or removed
   (ways only added are not named), and a changed or new entry gets a new
   sequence number. A copy of a named entry is dropped wherever it is between
   a bank's stage 1 and the window: the scanner drops a held candidate and the
   window removes the entry in the next cycle. A candidate that stage 1 took
   from the stage-2 register meets that operation's broadcast in the same
   cycle and may be dropped, which costs a later rescan and never data. Once
   the backend has accepted a run's last beat, every member of the run is
   retired, whether a change has named it or not. A retire removes exactly
   the sectors that the member sent, wherever the forwarded bucket still maps
   them to the same log sectors: every valid way of the set with the member's
   tag and the same alignment (log pointer minus start offset) loses the part
   that overlaps the member, by a trim or by the removal of the whole way. An
   entry only shrinks or grows to the right once its run has been released,
   so a retire never needs a new way. Until the retire has been written back,
   the window refuses every offer that shares a sector with the member, so a
   trimmed, split or merged remainder of it, in whatever way it lands, is not
   destaged twice, and a newer write to its sectors leaves in a later run. A
   merged entry keeps the way of the older entry, so that its location stays
   the same where it can.
7. Every AR is issued with its buffer space reserved, so ``axi_rready`` is
   high except during a reset and the index clear after it, and neither ID
   can block the other.

Live counts change only by the difference between the forwarded bucket and
the bucket written back, so a retire that loses a race with an insert never
counts a sector twice.

An AXI4 error response makes the journal fatal. Every command whose response
header is formed after it is answered FATAL until a core reset. WRITE and READ are
served only while ``CTRL.enable`` is set. CFG_WR to ``LOG_BASE`` or
``LOG_SIZE``, and an MBIST start, are refused unless the journal is disabled
and idle.

These rules are model-checked before the index and destage RTL is written,
with two small Murphi models that ``make model`` runs in rumur. The first
covers the messages between append, index, read, window, gather and backend,
with two LBAs in one chunk, two ways, a window of two and a log of two
segments. The second follows one bank's pipeline cycle by cycle, with inserts
to one bucket at distances 2 and 4 (X, X and X, Y, X), a retire and an insert
to one bucket in both orders, and a lookup. Both check data, order, ownership
of each sector and deadlock, and every counterexample becomes a testbench
case.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
     - Size (um)
     - IR power each
   * - append staging
     - fakeram_256x128
     - 4
     - FIFO of 256 words of 512 bits
     - 16.72 x 84.0
     - 4.0 mW
   * - interval index
     - fakeram_256x64
     - 8
     - two banks of four ways
     - 16.72 x 42.0
     - 2.5 mW
   * - read assembly
     - fakeram7_64x256
     - 2
     - ring of 64 words of 512 bits, space reserved per sector
     - 33.25 x 46.8
     - 4.5 mW
   * - destage gather
     - fakeram_256x128
     - 8
     - ring of 512 words of 512 bits, space reserved per sector
     - 16.72 x 84.0
     - 4.0 mW

Every buffer of 512-bit words is written in even cycles and read in odd
cycles, two beats a word. The macros take 12 x 1,404.5 + 8 x 702.2 + 2 x
1,556.1 = 25,584 um2, about 25,600 um2. All their pins are on the left edge on
M4, they obstruct M1 to M4, and their supply rails are on M4.

Each wrapper drives address, write enable and write data from flops and
registers the read data, so no macro pin sees logic on either side. The
platform gives the macros a typical Liberty only. Their timing is therefore
derated by 10%, and every figure that rests on it is an estimate. These are
240 ps of clock-to-output (218 ps typical, plus the derate) and 50 ps of setup
and of hold on the inputs. Hold is met by clocking the macros ahead of their
input registers, not by delay chains. The project writes its own behavioural
model of each macro, because the platform has none for two of them and an
empty stub for the third.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - port ``clk``, south centre
     - 900.9 ps (func, mbist), 10 ns (scan_shift)
     - setup uncertainty 27 ps, hold 8 ps, 5% OCV
   * - ``tck``
     - port ``tck``, south
     - 40 ns
     - asynchronous to ``clk`` in every mode

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - What is timed
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - every functional path at 1.11 GHz, the MBIST select's paths included
   * - scan_shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - the 16 chains at 100 MHz, hold on every shift path
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0
     - the March C- controller and the SRAM wrappers at 1.11 GHz

Each mode has its own SDC. The port budgets under Timing budgets apply in
func and mbist, and in scan_shift every port has 25% of the shift period.
The MBIST select is a core register that switches while the clock runs, when
a March starts and when it ends, so no mode holds it and func and mbist time
the same paths. Each SRAM wrapper takes the select into a register of its own
with the rest of the BIST bus, and the index banks close their read slots
from a hold register that rises a cycle before the select.

``clk`` has one tree, rooted at its pin on the south edge. From release 1.1
the tree runs through 918 clock gates (``ICGx3`` inferred by synthesis for
registers that share an enable, in groups of at least 16 bits, and the 16
``ICGx1`` of the window in the RTL), each placed at the centre of its
registers, and the tree builder balances the branches behind the gates
against the rest. The SRAM clock pins hang on that tree, above every gate, at
a point ahead of their wrappers' input registers.
``tck`` clocks only the TAP. The ``run`` bit of MBIST_CTRL enters the core
through a two-flop synchroniser (``wcj_sync``), and each bit of MBIST_STATUS
enters the TCK domain through a synchroniser of its own, bounded to one core
period. ``fail`` and the SRAM fail bits settle two or more core cycles before
``done`` rises and clear two cycles after it falls, so every scan that shows
``done`` shows their final values.

``rst_n`` is asynchronous at the port and is released through a two-stage
reset synchroniser. Every other core register takes the synchronised reset
synchronously, because ASAP7's scan flops have no asynchronous reset. The
handshake outputs are forced low from the moment ``rst_n`` falls, through a
gate with the synchroniser's output or through asynchronous-clear flops kept
off the chains, and stay low until the index clear has finished. A core reset
clears the journal, aborts a running MBIST and holds the BIST select off until
a new start command arrives from the TAP. ``trst_n`` resets the TAP
asynchronously, and the TAP flops are not on the chains. A TAP reset aborts a
March that is still making its accesses, which functional traffic does not
see apart from ``host_cmd_ready``.

The index clear writes zero to all 256 sets of both banks, one set a cycle. It
follows every core reset and every end of MBIST, complete or aborted, so that
no March pattern is ever read as an extent. A BIST-busy flag is set when MBIST
starts and cleared when that clear has finished, and ``host_cmd_ready`` is low
while it is set. The outcome at the ports is given in *Kutztown-WCJ
interface*, sections Resets and Test access port.

Floorplan
---------

Outline
~~~~~~~

The outline is a 4:3 rectangle, wider than tall, sized at 62% starting
utilization. Utilization is the standard-cell area after synthesis and scan
plus the macro area, over the core area less the 35 x 35 = 1,225 um2 keep-out.
The core keeps a margin of 1.08 um (four rows) on each side, and the die grows
in steps of 1.08 x 0.81 um, which keep it 4:3 and the core a whole number of
rows (0.27 um) and sites (0.054 um).

The outline of release 1.1 was derived from the synthesis of release 1.1
(77,391 cells with the 22 SRAMs at a ``WINDOW_DEPTH`` of 16) and is now
fixed. The floorplan stage takes it as the setting ``DIE_SIZE`` and reports
the utilization that it gives. With ``DIE_SIZE`` left empty, the stage sizes
the die itself by the steps below. The areas are those that the floorplan
stage summed in the floorplan of release 1.1, with the method of *Die size
and power grid*. Release 1.0 had an outline of 301.32 x 225.99 um (279 steps),
sized the same way from its larger synthesis.

.. list-table:: Outline of release 1.1
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - standard cells after synthesis
     - 12,526 um2
     - floorplan stage
   * - scan twins (23,477 flops, about 0.073 um2 each)
     - 1,711 um2
     - floorplan stage
   * - macros (22)
     - 25,584 um2
     - floorplan stage, section Memories
   * - sum
     - 39,821 um2
     -
   * - core needed, 39,821 / 0.62 + 1,225
     - 65,453 um2
     -
   * - die, 276 steps of 1.08 x 0.81 um
     - 298.08 x 223.56 um, 66,638.8 um2
     - floorplan stage
   * - core, (298.08 - 2.16) x (223.56 - 2.16)
     - 65,517 um2
     -
   * - core less keep-out
     - 64,292 um2
     - floorplan stage
   * - starting utilization, 39,821 / 64,292
     - 61.9%
     - floorplan stage
   * - core bumps
     - 11 VDD, 13 VSS
     - section Bumps

At 275 steps the core is 294.84 x 220.59 = 65,039 um2, short of the 65,453
um2 needed, so 276 steps is the smallest die. The next two steps (299.16 x
224.37 um at 61.5%, and 300.24 x 225.18 um at 61.0%) stay within a point of
62% but bring no more bumps inside the die, since another bump column needs a
width of 315 um. The floorplan check in CI holds the starting utilization
within a point below 62%.

The specification's limits hold the die area to at most 68,096 um2, the
outline of release 1.0. That limit stays as a ceiling, and the die of release
1.1 takes 298.08 x 223.56 = 66,639 um2 of it.

Regions
~~~~~~~

The monitor keep-out is 35 x 35 um, centred one third of the width in from the
west edge and at half the height. On the die of 298.08 x 223.56 um it spans
x = 81.86 to 116.86 um and y = 94.28 to 129.28 um. It takes no cells and no
M1 to M5 wiring, and its central 20 x 20 um is also blocked on M6 to M9 for
the monitor's own feed from its bump. The keep-out takes no halo, since it
holds no cells.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
     - Reason
   * - west strip
     - host skid buffers, parser, response formatter
     - next to the host pins
   * - north, over the keep-out
     - append staging SRAMs in one row, pin edges in facing pairs, flush with the north core edge, above the keep-out
     - between the command pins and the AXI4 write pins
   * - north, east of the staging row
     - AW, W and B port registers
     - next to the staging read port and the AXI4 write pins
   * - south-west
     - read assembly SRAMs, facing each other
     - next to the response pins
   * - south-centre, east of the keep-out
     - index bank 0 and bank 1, a row of four each
     - central to the parser, the read engine and the window
   * - centre-east
     - destage window and run builder
     - between the index and the gather
   * - east
     - gather SRAMs in two rows of four, with a strip for the backend port registers
     - between the AXI4 read pins and the backend pins

A row of four staging macros with two pin channels is 79 um wide. West of the
keep-out there are 81.9 um, less the west strip, and east of it the staging row
and the gather block (also 79 um) would take 158 of the 181 um and leave no
room for the index and the window. The staging row therefore sits above the
keep-out. It is 84 um tall and must clear the keep-out's top at H/2 + 17.5 um,
so it fits while the following holds:

* H/2 + 17.5 + 84 <= H, so H >= 203 um
* on the 223.56 um die, 111.78 + 17.5 + 84 = 213.28 um, which leaves 10.28 um

The floorplan switches at 205 um, which keeps at least 1 um for the core margin
at the north edge, and below that height the staging SRAMs go as a two-by-two
block west of the keep-out. On the die of release 1.1 the row sits flush with
the north core edge (y = 138.48 to 222.48 um), and its bottom edge lies 9.20 um
above the keep-out's top.

The AXI4 write pins take the west half of the north edge, and over half of
them lie above the staging row. The macros obstruct only M1 to M4, so these
pins and their wires run over the row on M5 to M7 to the port registers east
of it. The
west buses wrap around the keep-out, below it for the header and lookup
traffic and over the staging row on M5 to M7 for read data. R data travels
about 300 um from the AXI4 read pins to the read assembly, through two
register stages.

Pins
~~~~

.. list-table:: 1,444 signal pins
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Edge (um)
     - Pitch (um)
   * - north
     - AXI4 write (west half), AXI4 read (east half)
     - 313 + 313 = 626
     - 298.08
     - 0.476, just under ten M5 tracks
   * - west
     - host command (upper half), host response (lower half)
     - 259 + 259 = 518
     - 223.56
     - 0.43 in each half, every ninth M4 track
   * - east
     - backend stream
     - 259
     - 223.56
     - 0.86
   * - south
     - ``clk``, ``rst_n`` (centre), TAP, scan
     - 2 + 5 + 34 = 41
     - 298.08
     - 7.3

Pins on the north and south edges use M5 and M7, and pins on the west and east
edges use M4 and M6. The north edge is the densest. On the die of release 1.1
its pitch is 298.08 / 626 = 0.476 um, that is 0.476 / 0.048 = 9.9 M5 tracks.

Power grid
----------

Bumps
~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The bumps form a 50 um
array anchored at the keep-out's centre, with sites at x = W/3 + 50i and
y = H/2 + 50j. A site is VDD where i + j is even and VSS where it is odd, and
only sites whose 20 x 20 um landing lies wholly inside the die are used. The
site over the keep-out (i = j = 0) feeds the monitor, so VDD loses its central
bump.

On the 298.08 x 223.56 um die of release 1.1, W/3 = 99.36 um and
H/2 = 111.78 um. The landings fit for i = -1 to 3 (x = 49.36 to 249.36 um)
and j = -2 to 2 (y = 11.78 to 211.78 um), which gives 25 sites. The landings of
rows j = -2 and 2 come within 1.78 um of the south and north edges.

* VDD (i + j even): 2 in each of rows j = -2, 0 and 2 and 3 in each of rows
  j = -1 and 1, so 12, less the monitor's site, 11
* VSS (i + j odd): 3 in each of rows j = -2, 0 and 2 and 2 in each of rows
  j = -1 and 1, so 13

The count stays at 11 and 13 for any 4:3 die at least 220 um tall and under
315 um wide, since j = 2 needs H >= 220 um and i = 4 needs W >= 315 um.

M9 runs vertical straps and M8 horizontal straps of alternating nets, and each
bump feeds the straps of its own net under its landing. Below them, M1 and M2
follow the rows, and M5 to M7 carry straps that connect down, denser around
the keep-out and over the macros. Near the keep-out the straps keep off M5
inside it, and off M6 to M9 over its central 20 x 20 um. The worst drop is
expected there, where the missing bump meets the densest routing. The M8 and
M9 straps of each net start at about a fifth of each layer, and the IR run
sets the final density.

IR budget
~~~~~~~~~

The limit is a static drop of 3% per rail, VDD and VSS, at 1.25 times the
sustained workload's power, at the slow corner (0.63 V). The drop is linear in
the current.

* 3% of 630 mV = 18.9 mV at 1.25 times the power
* 18.9 / 1.25 = 15.1 mV at the workload's own power, which is 2.4% of 630 mV

The sign-off command is given 2.4% at the slow corner as its power corner. A
short script of the project's own scales its currents and drops by 1.25 and
writes the hand-off IR report with its worst instances.

.. list-table:: Power at the workload (estimate)
   :header-rows: 1

   * - Part
     - Power
   * - 8 index macros at 2.5 mW
     - 20 mW
   * - 12 staging and gather macros at 4 mW
     - 48 mW
   * - 2 read assembly macros at 4.5 mW
     - 9 mW
   * - cells and clock tree (estimate)
     - about 53 mW
   * - total
     - about 130 mW

The whole sign-off at RTL freeze measured 122.9 mW at the slow corner
(*Whole sign-off at RTL freeze*). At 0.63 V that is 195 mA, so each of the 11
VDD bumps carries about 18 mA (22 mA at 1.25 times) and each of the 13 VSS
bumps about 15 mA (19 mA).

The 22 macros count once, at exactly 77 mW. The platform's SRAM Liberty
carries a placeholder power of 1.345 pJ on each clock edge and 129 uW of
leakage, about 3.1 mW a macro at 1.11 GHz (typical only, an estimate), and the
sign-off command adds the stated figure to whatever the Liberty gives. Counted
both ways the macros would draw 145 mW and the straps would need about 30% of
each layer. The flow therefore gives sign-off a run-time copy of each SRAM
Liberty without its power groups, built outside the repository.

Timing budgets
--------------

At the slow corner the period is 900.9 ps. The scan flop's clock-to-output is
about 75 ps and its setup about 25 ps (slow-corner LVT Liberty, at 20 ps of
clock slew and a light load), and 5% OCV applies to the data path.

* register to register: (900.9 - 27 - 75 - 25) / 1.05 = 737 ps of logic and
  wire
* SRAM read to the wrapper's read register: 900.9 - 27 - 240 - 25 = about
  610 ps of wire before derate (estimate)

.. list-table:: Port budgets, counted from the mean clock arrival at the registers
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside
     - After 27 ps
     - Input, after setup and OCV
     - Output, after clock-to-output and OCV
   * - host streams
     - 360 ps
     - 541 ps
     - 514 ps
     - 466 ps
     - 418 ps
   * - AXI4
     - 450 ps
     - 451 ps
     - 424 ps
     - 380 ps
     - 332 ps
   * - backend stream
     - 495 ps
     - 406 ps
     - 379 ps
     - 337 ps
     - 289 ps
   * - TAP
     - 25% of 40 ns
     - 30 ns
     -
     -
     -
   * - every port, in scan_shift
     - 25% of 10 ns
     - 7.5 ns
     -
     -
     -

Every port lands in a flop after at most one level of logic, or leaves a flop,
and a port flop near its pin uses under half of its budget. The hold
uncertainty is 8 ps, and hold is met at the slow and the fast corner.

The window is the expected worst path. It compares one new LBA with every
entry (a 36-bit compare) and shifts in the same cycle, and the resulting
position decode drives the enables of 85 flops an entry (1,360 at the depth
of 16). ASAP7 has no enable flop, so each enable is a multiplexer. The window
is placed as one block between the index and the gather. LVT is the base
flavour, and SLVT stays under 25% of the cells.

Size
----

``WINDOW_DEPTH`` moves the size most, and is set within 16 to 80 so that the
placed count comes nearest to 80,000. The estimate made before synthesis,
about 400 cells an entry and 91,600 placed cells at 64 entries, proved low.
The first synthesis of the full RTL (*First synthesis of the full RTL*) gave
about 440 cells an entry, and the logic outside the window places near 87,000
cells alone, mostly in the 256-bit port registers and skid buffers, the live
counts of the log space, the response queue and the inverter after every
flip-flop, since ASAP7's flip-flops have an inverted output only. No depth
from 16 to 80 reaches 80,000, so the depth is 16, the nearest. The depth
bounds how far back destage can merge, not the line rate.

Release 1.1 lets synthesis infer clock gates, in place of an enable
multiplexer in front of each gated register, and loads the SRAM wrappers'
registers only when their macro is used. Its synthesis counts as follows.

.. list-table:: Synthesis of release 1.1, ``WINDOW_DEPTH`` = 16
   :header-rows: 1

   * - Item
     - Value
   * - cells, with the 22 SRAMs
     - 77,391 (77,369 without them)
   * - registers
     - 23,489
   * - inferred clock gates (ICGx3_ASAP7_75t_L)
     - 902, for 13,511 register bits
   * - clock gates instantiated in the RTL
     - 16
   * - area, with the SRAMs at their Liberty area of 25,050 um2
     - 37,575.7 um2, of which 12,526 um2 standard cells

That is 9,250 cells fewer than the synthesis at RTL freeze (86,641 with the
SRAMs), and the outline of release 1.1 is sized from it (section Outline).
No placed count of release 1.1 is given here. At RTL freeze the design of
release 1.0 counted as follows, without taps (12,289) and fill.

.. list-table:: Cells at RTL freeze, release 1.0, ``WINDOW_DEPTH`` = 16
   :header-rows: 1

   * - Part
     - Cells
     - Source
   * - after synthesis (23,467 registers), without the 22 SRAMs
     - 86,619
     - synthesis (86,641 with the SRAMs), *Routed layout at RTL freeze*
   * - scan enable tree
     - 1,036
     - scan stitch stage
   * - port buffers
     - 1,428
     - final stage, by instance name
   * - clock tree buffers
     - 723
     - *Routed layout at RTL freeze*
   * - hold buffers
     - 7,989
     - *Routed layout at RTL freeze*
   * - timing and slew repair, less the cells that repair removed
     - 9,636
     - the remainder
   * - placed and routed
     - 107,431
     - final stage, *Routed layout at RTL freeze*

At RTL freeze placement and routing added 107,431 - 86,619 = 20,812 cells,
24% of the synthesized count (the counts of placed cells leave out the SRAMs,
taps and fill), close to the 20,000 that the estimate allowed. At the same
share the 77,369 cells of release 1.1 would place near 96,000 (an estimate).
The placed count therefore stays above the 80,000 of the specification at
every accepted depth. From release 1.5 synthesis searches at a higher effort
and the timing-driven placer keeps none of its own repair buffers, so the same
RTL as release 1.4 synthesizes to 72,162 cells and places to about 89,400
(record *Release 1.5*), within the project's bar of 92,000 and still about 12%
above the specification's figure.

Verification and sign-off
-------------------------

The specification and a reference model come before the RTL. The top-level
testbench is written from *Kutztown-WCJ interface* separately from the RTL, and
checks every response, AXI4 transaction and backend run against the model. Its
runs include a sustained workload of back-to-back 512 B writes with destage and
read hits. The workload's writes go to a hot set small enough that each sector
is written about twice before it ages, so destage moves about half of the
written volume. Its writes go in ascending LBA order in blocks of eight
sectors, and each block is written again eight blocks later, so the writes of
a block abut in the log and merge into one extent, a bucket holds at most three
extents, and no write meets a full bucket. It has one 512 B read hit for every
eight writes, an AXI4 read and write latency of 100 to 150 cycles and a log
small enough to wrap, and its measured window starts once destage, retires and
log reuse are running. It prints ``FIGURE cmd_beats_per_kcycle N``, the command
beats accepted per 1,000 cycles while the host offers one every cycle, and it
gives the activity for power. The line-rate target below is for this workload
and depends on the order of its writes. Writes in another order, even to a
range of consecutive sectors, split extents and fill buckets, so that writes
wait for forced destages (*Kutztown-WCJ interface*, Requests that meet), and
the target does not cover them.

Each reset is tested alone, in mid-traffic, with an access in the first cycle
after it ends. A short four-state simulation checks that no control output is
unknown after reset. Scan shift through every chain and MBIST are simulated on
the final netlist. ``make signoff`` rebuilds the block from a clean checkout
to GDS and runs the sign-off command with the project's own scripts. The
design has one level, so flat timing across a hierarchy does not apply.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - line rate
     - at least 990 command beats per 1,000 cycles on the workload above
     - workload run (``bench_cmd_beats_per_kcycle``)
   * - setup and hold, every mode
     - slow corner, hold also fast, 27 ps and 8 ps uncertainty, 5% OCV
     - sign-off timing
   * - port budgets
     - 360, 450 and 495 ps
     - sign-off timing
   * - SLVT share
     - at most 25% of cells
     - project script
   * - starting utilization
     - 62%
     - floorplan check in CI
   * - die area
     - at most 68,096 um2, a ceiling from the outline of release 1.0 (the die of release 1.1 is 66,639 um2)
     - sign-off goal (``die_area_um2``)
   * - static IR drop
     - 2.4% at the workload's power (3% at 1.25 times), each rail
     - sign-off and the 1.25 times report
   * - placed cells
     - about 80,000
     - placed run

The results at RTL freeze are given in the record *Whole sign-off at RTL
freeze*, and those at closure in *Kutztown-WCJ*, section Status, and in the
record *Whole sign-off at closure*.
