Kutztown-WCJ interface
======================

This document gives everything that can be seen at the ports and in the
configuration registers of ``wcj_top``. You can build a testbench and a
reference model from it alone. A sector is 512 B, a beat is 32 B, so a sector
is 16 beats. Bit 0 of a beat is its least significant bit, and byte ``k`` of
a beat occupies bits ``8k+7`` to ``8k``.

Ports
-----

Every port is registered inside the block. A valid/ready transfer takes place
on a rising edge of ``clk`` where both are high. ``ready`` and ``valid``
outputs come from flops, gated only by the reset described under Resets.

.. list-table:: Host command stream (west edge, upper half)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``host_cmd_valid``
     - in
     - 1
     - a beat is offered
   * - ``host_cmd_ready``
     - out
     - 1
     - the block accepts the beat
   * - ``host_cmd_data``
     - in
     - 256
     - header or payload beat
   * - ``host_cmd_last``
     - in
     - 1
     - final beat of a command packet

.. list-table:: Host response stream (west edge, lower half)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``host_rsp_valid``
     - out
     - 1
     - a beat is offered
   * - ``host_rsp_ready``
     - in
     - 1
     - the host accepts the beat
   * - ``host_rsp_data``
     - out
     - 256
     - header or read data beat
   * - ``host_rsp_last``
     - out
     - 1
     - final beat of a response packet

.. list-table:: AXI4 master (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - byte address, a multiple of 512
   * - ``axi_awlen``
     - out
     - 8
     - beats minus one, at most 127
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_wdata``, ``axi_wlast``
     - out
     - 256, 1
     - write data, last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - write response, anything but OKAY (0) is fatal
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_araddr``
     - out
     - 40
     - byte address, a multiple of 512
   * - ``axi_arlen``
     - out
     - 8
     - always 15 (one sector)
   * - ``axi_arid``
     - out
     - 1
     - 0 for a host read, 1 for a destage gather
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``axi_rdata``, ``axi_rlast``
     - in
     - 256, 1
     - read data, last beat of a burst
   * - ``axi_rresp``
     - in
     - 2
     - read response, anything but OKAY (0) is fatal
   * - ``axi_rid``
     - in
     - 1
     - ID of the burst that the beat belongs to

The NoC adapter supplies the remaining AXI4 signals: INCR bursts, 32-byte
beats, all write strobes set, no lock, cache or protection attributes, and
write ID 0. Write responses must return in issue order. Read data of one ID
returns in issue order, and beats of the two IDs may interleave at any beat.

.. list-table:: Backend stream (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``be_valid``, ``be_ready``
     - out, in
     - 1, 1
     - beat handshake
   * - ``be_data``
     - out
     - 256
     - run header or run data beat
   * - ``be_last``
     - out
     - 1
     - final beat of a run

.. list-table:: Clock, reset and test (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.11 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, out
     - 1 each
     - IEEE 1149.1 test access port, 25 MHz
   * - ``trst_n``
     - in
     - 1
     - test access port reset, active low, asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - scan controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains, stitched after synthesis; ``scan_out`` is 0 in the RTL

Command packets
---------------

A command is one header beat followed, for a write, by 16 payload beats for
each sector, in LBA order. ``host_cmd_last`` marks the final beat.

.. list-table:: Command header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - opcode
     - 1 WRITE, 2 READ, 3 CFG_WR, 4 CFG_RD
   * - 31:16
     - tag
     - returned in the response
   * - 35:32
     - count
     - sectors, 1 to 8, for WRITE and READ
   * - 99:64
     - lba
     - first sector
   * - 135:128
     - register
     - configuration register address, for CFG_WR and CFG_RD
   * - 255:192
     - data
     - value for CFG_WR

Other bits are ignored. A WRITE must be ``1 + 16 * count`` beats long, and
every other command exactly one beat. The length is checked at
``host_cmd_last``, and nothing of a write takes effect before then: no log
space is allocated, no AXI4 write is issued and the index is not changed.

.. list-table:: Outcome of a command, in the order the checks apply
   :header-rows: 1

   * - Condition
     - Status
     - Effect
   * - unknown opcode, or count 0 or above 8 for WRITE or READ
     - BAD_REQUEST (2)
     - packet dropped up to its last beat
   * - length disagrees with the header
     - FRAMING (1)
     - packet dropped, nothing changed
   * - journal fatal after an AXI4 error
     - FATAL (5)
     - nothing changed, except for a WRITE as under Requests that meet, and a CFG_RD still returns the register's value
   * - WRITE or READ while ``CTRL.enable`` is clear
     - DISABLED (3)
     - nothing changed
   * - CFG_WR to an unknown or read-only register, or a bad LOG_SIZE value
     - BAD_REQUEST (2)
     - nothing changed
   * - CFG_WR to LOG_BASE or LOG_SIZE unless disabled and idle
     - REFUSED (4)
     - nothing changed
   * - otherwise
     - OK (0)
     - the command takes effect

Response packets
----------------

Every command gets exactly one response, and responses leave in command
order. A response is one header beat, followed for an OK read by 16 beats for
each covered sector, in LBA order. ``host_rsp_last`` marks the final beat.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - status
     - 0 OK, 1 FRAMING, 2 BAD_REQUEST, 3 DISABLED, 4 REFUSED, 5 FATAL
   * - 7:4
     - opcode
     - bits 3:0 of the command's opcode
   * - 31:16
     - tag
     - the command's tag
   * - 39:32
     - coverage
     - READ: bit ``i`` is set when sector ``lba + i`` is held by the journal
   * - 255:192
     - data
     - CFG_RD: the register's value

Other bits are 0. A WRITE is answered once its payload is durable in the log
(every B response for it has returned) and every extent of it has been
written to the index. A READ returns, for each covered sector, the data of
the newest WRITE to that sector whose header came before the READ's header.
Coverage bits for sectors beyond ``count`` are 0.

A READ with covered sectors is answered only once the data of all of them has
arrived from the log. When an AXI4 read for it returns an error (RRESP other
than OKAY), the journal becomes fatal before its header can leave, and the
READ is answered FATAL with no data beats. An OK header is therefore always
followed by the data as written.

The block forms a response header once the command can be answered and every
earlier header has been formed, and it holds at most two formed beats that the
host has not yet taken.

Backend runs
------------

A run is one header beat followed by 16 beats for each sector, in LBA order,
and ``be_last`` marks its final beat.

.. list-table:: Run header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35:0
     - lba
     - first sector of the run
   * - 69:64
     - count
     - sectors, 1 to 32

Other bits are 0. A run holds consecutive sectors. Runs leave in the order
in which they were formed, so when two runs hold the same sector the later
one holds the newer data. Once the journal is idle, the backend holds the
data of the newest acknowledged write of every sector that was ever written.
A sector reaches the backend again only after a newer write to it.

Log layout
----------

The log is a ring of ``2^LOG_SIZE`` sectors at byte address ``LOG_BASE``,
cut into 64 equal segments. Sector ``p`` of the ring is at byte address
``LOG_BASE + 512 * p``. A write takes the next free sectors after the head.
When its sectors do not fit in what is left of the head's segment, the head
first moves to the start of the next segment. An AXI4 write burst never
crosses a 4 KB boundary, so a write becomes one or two bursts. Every read of
the log, by a READ or by destage, is one burst of one sector (``axi_arlen``
= 15). A read or destage of a sector is issued only once every B response
for that sector's write has returned.

Configuration registers
-----------------------

Registers are 64 bits wide and reached by CFG_WR and CFG_RD.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x0000_0000_5743_4A01
     - block identifier and version
   * - 0x01
     - CTRL
     - RW
     - 0
     - bit 0 ``enable``: WRITE and READ are served
   * - 0x02
     - STATUS
     - RO
     - 0x1
     - bit 0 ``idle``, bit 1 ``fatal``, bit 2 ``bist_busy``, bit 3 ``log_full``
   * - 0x03
     - LOG_BASE
     - RW
     - 0
     - bits 39:12 of the log's byte address, bits 11:0 read 0
   * - 0x04
     - LOG_SIZE
     - RW
     - 20
     - log2 of the ring size in sectors, 9 to 20
   * - 0x05
     - AGE_LIMIT
     - RW
     - 4096
     - bits 19:0, an entry ages when its log pointer is more than this many sectors behind the head
   * - 0x06
     - RUN_HOLD
     - RW
     - 1024
     - bits 15:0, cycles that the oldest window entry may wait before its run is released, counted in eighths as described below
   * - 0x07
     - HEAD
     - RO
     - 0
     - bits 20:0, next log sector to allocate, with a wrap bit above the ring
   * - 0x08
     - TAIL
     - RO
     - 0
     - bits 20:0, oldest log sector still in use, with a wrap bit
   * - 0x09
     - DURABLE
     - RO
     - 0
     - bits 20:0, log position up to which every B response has returned
   * - 0x0A
     - WRITE_COUNT
     - RO
     - 0
     - bits 31:0, WRITE commands answered OK
   * - 0x0B
     - READ_COUNT
     - RO
     - 0
     - bits 31:0, READ commands answered OK
   * - 0x0C
     - RUN_COUNT
     - RO
     - 0
     - bits 31:0, runs whose last beat the backend accepted
   * - 0x0D
     - DESTAGE_COUNT
     - RO
     - 0
     - bits 31:0, sectors sent to the backend
   * - 0x0E
     - FORCED_COUNT
     - RO
     - 0
     - bits 31:0, forced destages of a full bucket
   * - 0x0F
     - ERROR_COUNT
     - RO
     - 0
     - bits 31:0, responses with a status other than OK

A CFG_WR ignores the bits outside its register's field, and a CFG_RD returns
them as 0. LOG_SIZE is checked on its whole value, and a value outside 9 to 20
is answered BAD_REQUEST. A CFG_RD of an address with no register is answered
OK with data 0. A CFG_WR to LOG_BASE or LOG_SIZE is accepted only while
``enable`` is clear and the journal is idle, and it sets HEAD, TAIL and
DURABLE to 0.

A CFG_RD samples its register, and a CFG_WR takes effect, when its response
header is formed, which is in command order. Commands after a CFG_WR wait
until it has taken effect, so CTRL, LOG_BASE, LOG_SIZE, AGE_LIMIT and RUN_HOLD
read as in command order. Commands after a CFG_RD do not wait for it, so
STATUS, HEAD, TAIL, DURABLE, RUN_COUNT, DESTAGE_COUNT and FORCED_COUNT can
include the effect of commands sent after it. For example, a CFG_RD of HEAD
behind a WRITE that waits for its B response can count the sectors of WRITEs
sent after the CFG_RD.

Pointers in HEAD, TAIL and DURABLE count modulo ``2^(LOG_SIZE+1)``, so a full
ring and an empty one differ in the wrap bit. Their values are free while the
journal is fatal.

The journal is idle when every READ and WRITE accepted before has been
answered, the index, the destage window and the gather buffer are empty,
HEAD, TAIL and DURABLE are equal, and no AXI4 transaction is outstanding.
``STATUS.idle`` shows that state. While ``enable`` is clear, every entry
counts as aged, so the journal drains to idle by itself. ``log_full`` is set
while a write waits for log space. Commands behind that write wait with it,
so only a CFG_RD sent ahead of the write reads ``log_full`` as 1, when its
header is formed while the write waits.

TAIL moves forward one log segment at a time. A segment is a 64th of the ring,
``2^(LOG_SIZE-6)`` sectors. Once the segment that holds TAIL contains no entry
of the index, TAIL moves to the end of that segment, or only as far as the
oldest sector that a WRITE in progress still needs (a WRITE needs its sectors
until its payload is durable and indexed). Before each step the journal waits
until every READ and every gather transfer from the log that had started when
the step was decided has its data. It waits for none that start later, however
many of them pass meanwhile, so freed log space is always reused.

Besides the entries that AGE_LIMIT ages, every entry in TAIL's segment ages
once HEAD is at least ``3 * 2^(LOG_SIZE-2)`` sectors ahead of TAIL (the log is
75% full). While no commands are in flight and the destage window has room,
the journal checks every entry for age at least once every 3,600 cycles, in
one pass over the index. No entry outside TAIL's segment is ever more than
``2^LOG_SIZE - 2^(LOG_SIZE-6)`` sectors behind HEAD, so AGE_LIMIT must be below
that for entries to age by it. At or above it, which includes the reset value
4096 for LOG_SIZE 9 to 12, entries age only by the 75% rule. Once the log is
75% full the journal then takes writes at about one segment per pass (64
sectors per 3,600 cycles at LOG_SIZE 12), a fraction of the line rate.

The destage window measures an entry's wait in ticks of one free-running
counter. It ticks once every ``P = ceil(RUN_HOLD/8)`` cycles, and every cycle
while RUN_HOLD is 8 or less (``P`` is then 1). An entry expires at the ninth
tick after it entered the window (the cycle in which the window writes it),
which comes between ``8P + 1`` and ``9P`` cycles after it entered, and a run
that starts at the entry is then released. RUN_HOLD therefore bounds the wait
to within 9/8 of its value, and not exactly. While the gather buffer has
room, ``be_ready`` is high and no other run is released in the meantime, the
run's header beat leaves on the backend stream at most ``9P + 12`` cycles
after the entry entered the window (1,164 cycles at the reset value of 1024).

The counters are cleared by a core reset and wrap at ``2^32``. WRITE_COUNT,
READ_COUNT and ERROR_COUNT count a response as it is sent, so a CFG_RD sees
every response ahead of its own. RUN_COUNT and DESTAGE_COUNT count a run when
the backend takes its last beat. FORCED_COUNT counts each forced destage of a
full bucket once, when the destage window takes the bucket's oldest entry as a
new forced entry or marks an entry that it already holds as forced. While the
write waits, the bank repeats its request every 2,048 cycles. A repeated offer
is not counted when the window already holds that entry as forced, when the
entry is in the gather buffer or on the backend, or when a newer write has
replaced it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two WRITEs to overlapping LBAs
     - the later header wins for every shared sector, in reads and at the backend
   * - WRITE then READ of one LBA
     - the READ returns the WRITE's data, even when its payload is not yet durable (the read waits)
   * - READ then WRITE of one LBA
     - the READ returns the older data, or no coverage
   * - READ against a destage and retire of the same extent
     - the READ returns the journal's data when its lookup comes before the retire, and no coverage after; the log segment is not reused until the read has its data
   * - WRITE to a sector while its old run is in the gather or on the backend
     - the old run still goes out, and the newer write stays in the journal and follows in a later run
   * - WRITE to a full bucket
     - the write waits for a forced destage of the bucket's oldest entry; commands behind it wait
   * - CFG_WR during traffic
     - takes effect in command order; earlier commands are not affected
   * - MBIST start during traffic or with data held
     - refused; ``MBIST_STATUS.refused`` is set (the rule is under Test access port)
   * - AXI4 error response
     - the journal becomes fatal until a core reset. Every command whose response header is formed after that is answered FATAL, unless its opcode, count or length is bad (BAD_REQUEST or FRAMING). A CFG_WR answered FATAL has no effect, while a WRITE answered FATAL can still have been written to the log and indexed, and can reach the backend. A response formed before the error keeps its status, so up to two responses that the host has not yet taken can still be OK, and a READ whose OK header was formed sends all its data as written
   * - back-to-back READs while a destage run retires its entries from the same index bank
     - lookups take the bank ahead of retires, but at most four READs are in flight, so the bank has free cycles and each retire waits at most 32 cycles; READs never hold destage, log reuse or a later WRITE without bound, and a WRITE is never passed by a later READ in the bank

Where two destage runs are ready, the order of the runs on the backend is
free, subject to the rule that a newer write to a sector leaves later.
The order of AXI4 transactions of ID 0 and ID 1 against each other is free.

Resets
------

``rst_n`` resets the core. From the moment ``rst_n`` falls, not from the next
clock edge, the handshake outputs ``host_cmd_ready``, ``host_rsp_valid``,
``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``,
``axi_rready`` and ``be_valid`` are low. They stay low until the index clear
that follows the release of reset has finished, which is 256 cycles after the
internal reset is released, two clock edges after ``rst_n`` rises. So no port
accepts or offers a transfer while the logic behind it is in reset. The first
transfer can take place on the 262nd rising edge of ``clk`` after ``rst_n``
rises. A core reset clears the journal: acknowledged writes that were not
destaged are lost, and partly sent packets on every stream are dropped. The
host, the NoC port and the backend share ``rst_n`` with the block, so their
own state is reset with it. A core reset also aborts a running MBIST and
holds the BIST select off until a new start command from the TAP.

``trst_n`` resets the TAP alone. The TAP goes to Test-Logic-Reset and its
MBIST_CTRL register clears, which acts on a running MBIST as clearing ``run``
does (see Test access port). Functional traffic does not see it, apart from
``host_cmd_ready`` being low until the index clear that follows the end of
MBIST has finished.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x15C7A001; selected after Test-Logic-Reset
   * - MBIST_CTRL
     - 1000
     - 1 bit, ``run``
   * - MBIST_STATUS
     - 1001
     - 26 bits: 0 ``busy``, 1 ``done``, 2 ``fail``, 3 ``refused``, 25:4 one fail bit per SRAM
   * - BYPASS
     - 1111 and every other code
     - 1 bit

A rise of ``run`` starts MBIST only if ``enable`` is clear, the journal is
idle and the host interface is quiet, and sets ``refused`` otherwise. The host
interface is quiet when no command beat that the block has accepted waits to
be parsed, no packet is partly received (its first beat accepted and its last
not yet), every command received has its response queued, no response is
queued or waiting on ``host_rsp_*``, and no CFG_WR is still taking effect.
So a start is refused while the host holds ``host_rsp_ready`` low on a
response, and while a WRITE's payload sits in the staging SRAMs, whatever
commands are ahead of it. ``STATUS.idle`` does not include the host interface,
because the CFG_RD that reads STATUS is itself a command in flight. A refused
start changes nothing else.

The core sees a rise of ``run`` on the third rising edge of ``clk`` after the
falling edge of ``tck`` in Update-DR that sets it, or on the fourth when its
synchroniser resolves late, and checks the start on that edge. A start that
passes this check lowers ``host_cmd_ready`` for one cycle, so that no beat is
taken on the next edge, and is checked again on that edge. A beat taken on
the edge of the first check makes the second check fail, and the start is
then refused, with ``host_cmd_ready`` high again after one cycle. Otherwise
the March starts on the edge of the second check. MBIST runs March C- on all
22 SRAMs at the core clock. While MBIST runs, and until the index clear that follows its end,
``STATUS.bist_busy`` is set and ``host_cmd_ready`` is low. The index clear
follows every end of MBIST, complete or aborted, so no March pattern is ever
read as an extent.

Clearing ``run`` while the March is making its accesses aborts it, and so does
asserting ``trst_n``, which clears ``run``. A clear that reaches the core after
the last access lets the March complete with ``done`` set. After an
abort, ``host_cmd_ready`` is high again by the 263rd rising edge of ``clk``
after ``trst_n`` falls or after the falling edge of ``tck`` in Update-DR that
clears ``run``. After a clear that lets the March complete, it is high again
by the 270th such edge.

Each status bit crosses from the core clock on its own. ``fail`` and the SRAM
fail bits settle before ``done`` rises and clear after it falls, so every
scan that shows ``done`` set shows their final values. ``busy`` falls after
``done`` is set, once the index clear has finished, and a later rise of
``run`` can set ``refused``.

``busy`` is ``STATUS.bist_busy``. ``done`` is set when a March completes, and
``fail`` is then set if any SRAM fail bit is. A start clears ``done``,
``fail``, ``refused`` and the SRAM fail bits. A rise of ``run`` while ``busy``
is set is refused as well. A core reset clears every status bit, and a TAP
reset clears none.

.. list-table:: SRAM fail bits in MBIST_STATUS
   :header-rows: 1

   * - Bits
     - SRAMs
   * - 7:4
     - append staging 0 to 3
   * - 15:8
     - index bank 0 ways 0 to 3, then bank 1 ways 0 to 3
   * - 17:16
     - read assembly 0 and 1
   * - 25:18
     - destage gather 0 to 7
