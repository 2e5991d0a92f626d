Kutztown-WCJ integration notes
==============================

Kutztown-WCJ is the write-coalescing journal of one storage tile, and the DPU
holds eight of them, one in each tile. You receive it as a hardened block,
``wcj_top``, in ASAP7 at 1.11 GHz, with its own power bumps and a keep-out for
the tile's process and temperature monitor. Its outline is near 280 x 210 um,
an estimate until the first synthesis has been counted (*Kutztown-WCJ plan*,
Floorplan). The ports, packets, registers and reset behaviour are given in
*Kutztown-WCJ interface*. These notes say what the chip must supply around
the block.

Edges and neighbours
--------------------

Every port is registered inside the block. The budgets below are what the
block leaves to the chip, counted from the clock's mean arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Connects to
     - Pins
     - Delay left to the chip (in and out)
   * - west, upper half
     - host command stream
     - queue engine
     - 259
     - 360 ps
   * - west, lower half
     - host response stream
     - queue engine
     - 259
     - 360 ps
   * - north, west half
     - AXI4 write
     - NoC adapter
     - 313
     - 450 ps
   * - north, east half
     - AXI4 read
     - NoC adapter
     - 313
     - 450 ps
   * - east
     - backend stream
     - backend
     - 259
     - 495 ps
   * - south, centre
     - ``clk``, ``rst_n``
     - clock and reset
     - 2
     -
   * - south
     - TAP
     - chip test controller
     - 5
     - 25% of the TCK period
   * - south
     - scan
     - chip test controller
     - 34
     - 25% of the shift period

The north edge carries 626 pins at a pitch of 0.45 um, and the pin positions
are in the LEF. Place the block unrotated, so that each interface faces its
neighbour. The block uses M1 to M7 for its signals and M8 and M9 for its power
straps, so no chip wire crosses it.

NoC adapter
-----------

The block drives only the AXI4 signals that it needs. The NoC adapter supplies
the rest with fixed values.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - AWBURST, ARBURST
     - INCR
   * - AWSIZE, ARSIZE
     - 32 bytes a beat
   * - WSTRB
     - all 32 strobes set
   * - AWLOCK, ARLOCK
     - normal access
   * - AWCACHE, ARCACHE
     - 0
   * - AWPROT, ARPROT
     - 0
   * - AWID
     - 0

The block relies on the following order, and the adapter must keep it. Write
responses return in issue order. Read data of one ID returns in issue order,
and beats of the two IDs (``axi_arid`` 0 for host reads, 1 for destage) may
interleave at any beat. Every address is a multiple of 512 bytes, no write
burst crosses a 4 KB boundary, and every read is one burst of 16 beats.
``axi_rready`` is high at all times outside reset and the index clear after
it, because every read is issued with its buffer space reserved. A response
other than OKAY on B or R makes the journal fatal until the next core reset.

Reset
-----

``rst_n`` is shared by the block, the queue engine, the NoC adapter and the
backend, as AXI4 requires of its two sides. Assertion is asynchronous. From the
moment ``rst_n`` falls, every handshake output of the block is low, so no
transfer completes during reset. Keep ``clk`` running while ``rst_n`` is low,
and hold it low for at least two ``clk`` cycles, because the core's registers
take the synchronised reset on a clock edge. After ``rst_n`` rises, the block
releases its internal reset two clock edges later and clears its index for 256
cycles. Its handshake outputs stay low until then.

A core reset drops traffic on both sides of every interface.

.. list-table::
   :header-rows: 1

   * - Interface
     - Dropped in the block
     - Must be dropped by the neighbour
   * - host streams
     - partly received commands, queued responses
     - the rest of a partly sent command, a partly received response, every unanswered command
   * - AXI4
     - outstanding writes and reads, staged payload
     - outstanding transactions, so that no B or R of them arrives after reset
   * - backend stream
     - runs in the gather, the rest of a partly sent run
     - the partly received run
   * - journal
     - index, window, log pointers, registers and counters
     -

Writes that were acknowledged but not yet destaged are lost, and the host must
treat a core reset that way. A core reset also returns the registers to their
reset values (the journal comes up disabled), aborts a running MBIST and holds
the BIST select off until a new start command arrives from the TAP.

TAP and scan
------------

``tck`` runs at 25 MHz, asynchronous to ``clk``. The block holds a complete
IEEE 1149.1 TAP with a 4-bit instruction register and IDCODE 0x15C7A001, the
same in every tile, so in a chain of the eight tiles each is found by its
position. ``trst_n`` resets the TAP alone, and functional traffic does not see
it apart from a short index clear if it aborts an MBIST. Drive ``tdi``,
``tms`` and ``trst_n`` from the chip's test controller and take ``tdo`` into
the next TAP or to the chip's TDO.

.. list-table::
   :header-rows: 1

   * - Signal
     - Functional operation
     - Scan shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``clk``
     - 1.11 GHz
     - shift clock, at most 100 MHz
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - unused
     - 16 chains

Chain lengths and order are in the final netlist. ASAP7's scan flop has only
an inverted output, so a chain may invert between its input and its output,
and the pattern generator must take that from the netlist. The TAP flops and
the asynchronous-clear handshake flops are not on the chains. The block's
constraints time shift only, and capture with ``test_mode`` high and
``scan_en`` low is not a timed mode of the block.

MBIST procedure
---------------

MBIST runs March C- on all 22 SRAMs in parallel at the core clock, with
``test_mode`` and ``scan_en`` at 0.

1. Bring the journal to disabled and idle. Send CFG_WR of 0 to CTRL, then
   CFG_RD of STATUS until ``idle`` is set. After a core reset the journal is
   already disabled and idle once ``host_cmd_ready`` has risen.
2. Through the TAP, load instruction MBIST_CTRL (1000) and shift ``run`` = 0,
   then ``run`` = 1. The rise of ``run`` starts the March.
3. Load instruction MBIST_STATUS (1001) and shift its 26 bits until ``done``
   is set. If ``refused`` is set instead, the journal was not disabled and
   idle, and nothing ran.
4. Read ``fail`` and the 22 fail bits. Their mapping to the SRAMs is given in
   *Kutztown-WCJ interface*, section Test access port.
5. Shift ``run`` = 0 under MBIST_CTRL, which readies the next start.

A March takes about 2,600 core cycles (10 accesses to each of 256 words, at
one access a cycle), under 3 us. Clearing ``run`` during a March aborts it, and
so do ``trst_n`` and a core reset. The index clear follows every end of MBIST,
complete or aborted, and ``host_cmd_ready`` is low and ``STATUS.bist_busy`` set
until it has finished. After a core reset, MBIST starts again only on a new
rise of ``run``, so step 2 shifts 0 before 1.

Hand-off views
--------------

The views below are built by the Makefile from a clean checkout. At this
revision the Makefile has no rule for them yet, and none has been built.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners or modes
   * - GDS
     - merged layout, SRAMs included
     -
   * - LEF
     - outline, pins, obstructions, supply pins at the bump landings, keep-out
     -
   * - Liberty
     - timing model of the ports
     - slow (0.63 V, 100 C), typical, fast
   * - netlist
     - final Verilog, scan stitched
     -
   * - SPEF
     - parasitics of the routed block
     - one set, since ASAP7 has one set of extraction rules
   * - SDC
     - clocks, case analysis, port budgets
     - func, scan_shift, mbist
   * - routed database
     - DEF
     -
   * - IR report
     - static drop at 1.25 times the workload's power, worst instances named
     - slow

Each Liberty view is written in a session of its own corner, from an SDC
without the port driving cells, so that no arc carries the clock port's driver
twice. Every port is registered, so no arc passes through an SRAM, and the
views do not rest on the SRAMs' typical-only timing.

Power and the monitor
---------------------

The block is fed from its own bumps on a 50 um array, anchored at the centre of
the monitor keep-out. With the block's origin at (x0, y0), site (i, j) lies at
x = x0 + W/3 + 50i and y = y0 + H/2 + 50j, and is VDD where i + j is even and
VSS where it is odd. The block uses only the sites whose 20 x 20 um landing
lies wholly inside it, which on the estimated outline are 7 VDD and 7 VSS
bumps, each carrying about 30 mA by estimate (*Kutztown-WCJ plan*, Power
grid). Place each
tile so that its bump sites fall on the chip's bump array with the same
alternation.

The site at the keep-out's centre (i = j = 0) has VDD parity but feeds the
monitor, so the chip's bump map needs one monitor bump in each tile. The
keep-out is 35 x 35 um, centred one third of the block's width in from its
west edge and at half its height. The block places no cells and no M1 to M5
wiring in it, and keeps its central 20 x 20 um free on M6 to M9 as well, for
the monitor's feed from its bump. The block carries no signal of the monitor
and reserves no tracks for one outside the keep-out.

The block's limit is a static drop of 3% of 0.63 V on each rail at 1.25 times
its workload's power, at the slow corner, with its bump landings taken as ideal
sources. No IR run has been made at this revision. The drop in the package, the bumps and any chip-level grid above the
landings adds to it. The chip's own limit is therefore shared out between the
levels. The block takes 3% of it, and the levels above share what remains. If
the chip's limit leaves no room above 3%, the block's share must be lowered and
its grid analysed again.
