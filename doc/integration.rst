Kutztown-WCJ integration notes
==============================

``wcj_top`` is the write-coalescing journal of one storage tile, and the DPU
holds one in each of its eight tiles. You receive it as a hardened block in
ASAP7, clocked at 1.11 GHz, with its own power bumps and a keep-out for the
tile's process and temperature monitor. Ports, packets, registers and the
behaviour of each reset are specified in *Kutztown-WCJ interface*. These notes
say what the chip must provide around the block.

Release 1.5 is release 1.4's RTL and constraints, synthesized and laid out
again by the released flow with a higher synthesis effort and a placement
that keeps no buffers of the placer's own repair. Its ports, pin order,
outline, bumps, keep-out and power grid are those of releases 1.1 to 1.4, so
a chip floorplan made for release 1.1 stands, but the cells and wires inside
are new, and nothing changes in the behaviour at the ports.

Release 1.4, laid out afresh from fixed RTL, changed three things at the
test access port and the command port (*Kutztown-WCJ interface*, section
Test access port), and release 1.5 keeps them:

- An MBIST start that passes its check lowers ``host_cmd_ready`` for one
  cycle and is checked again, so a command beat taken on the edge on which
  the start is decided refuses it. In releases 1.0 to 1.3 such a beat was
  taken and the March ran anyway, with the command answered in its middle or
  its packet held across it, so a chip test program for those releases must
  keep the command stream idle from before it raises ``run``.
- The March starts one ``clk`` cycle later than in release 1.3, on the fourth
  rising edge after Update-DR (the fifth when the synchroniser resolves
  late). Its length and the reopening of ``host_cmd_ready`` after it are
  unchanged.
- ``fail`` and the SRAM fail bits are final in every scan of MBIST_STATUS
  that shows ``done``. In releases 1.0 to 1.3 a scan could, rarely, show
  ``done`` with ``fail`` still clear, so read ``fail`` from a later scan
  there.

The BIST select is now timed in func and mbist, which changes nothing at the
ports. Release 1.3's three changes at the ports stand: the log tail moves
after any number of READs, a READ with covered sectors is answered only once
all its data has arrived (FATAL with no data when an AXI4 read for it fails),
and RUN_HOLD is counted in eighths of its value.

A destage run whose log read fails still reaches the backend with the data
returned, and the backend stream cannot mark it (design review table, R23).
Treat the runs after a fatal error of the journal as suspect.

The timing at the ports moved a little. Setup at SS is +75.9 ps (+80.6 ps in
release 1.4), and the worst hold at FF is +8.6 ps, at the input
``host_cmd_data[32]``, against +8.1 ps at ``host_cmd_data[158]`` in release
1.4, so the chip has 0.5 ps more hold margin at the inputs than before.
The hand-off views of release 1.5 (``make handoff``) read back in full: the
LEF, the netlist equivalence, the timing read-back and the timing models at
SS, TT and FF, each within 1.0 ps of sign-off at every port (0.95 ps at SS,
setup at ``scan_out[10]``).

Each figure measured on a layout is given once, with the run that it comes
from. The figures under Figures come from the whole sign-off of release 1.5
and the routed layout that it judged (record *Release 1.5*). The figures of
releases 1.0 to 1.4 are in their records.

Outline
-------

The outline changed from 301.32 x 225.99 um in release 1.0 to 298.08 x
223.56 um in release 1.1, because the die was sized again from the smaller
synthesis of release 1.1. A floorplan of the chip made for release 1.0 must
therefore be redone with the LEF of release 1.1. The keep-out, the pin
regions and the bump sites below all moved with the outline.

.. list-table:: Outline of release 1.1 (*Kutztown-WCJ plan*, section Outline)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 298.08 x 223.56 um, 66,639 um2
   * - core, 1.08 um inside each die edge
     - 295.92 x 221.40 um
   * - monitor keep-out, 35 x 35 um
     - x = 81.86 to 116.86 um, y = 94.28 to 129.28 um
   * - bumps feeding the block
     - 11 VDD, 13 VSS

Placement and pins
------------------

Place the block unrotated, so that each interface faces its neighbour: the
queue engine to the west, the NoC to the north, the backend to the east, and
clock, reset and test to the south. The block uses M1 to M7 for its signals
and M8 and M9 for its power straps, and no chip wire may cross it.

Each interface has its own region of its edge, set by rule from the outline.
Within its region each pin is placed near the logic that it serves, so the
pins of an interface take only part of the region. Pins on the north and
south edges alternate between M5 and M7, and pins on the west and east edges
between M4 and M6. Each pin is a minimum-width shape at the die edge, at
least 0.192 um from the next pin on its layer and at least 5 um from a
corner. The hand-off LEF gives the exact position and layer of every pin, and
``make handoff`` rebuilds it from the routed block. The regions below are
measured from the block's lower-left corner on the outline of release 1.1.

.. list-table:: Signal pin regions by edge, release 1.1
   :header-rows: 1

   * - Edge
     - Interface
     - Region (um)
     - Pins
   * - north
     - AXI4 write (AW, W, B)
     - x 0 to 149.04, the west half
     - 313
   * - north
     - AXI4 read (AR, R)
     - x 149.04 to 298.08, the east half
     - 313
   * - west
     - host command stream
     - y 111.78 to 223.56, the upper half
     - 259
   * - west
     - host response stream
     - y 0 to 111.78, the lower half
     - 259
   * - east
     - backend stream
     - y 0 to 223.56, the whole edge
     - 259
   * - south
     - ``clk``, ``rst_n``
     - x 144.04 to 154.04, within 5 um of the centre
     - 2
   * - south
     - TAP (``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``)
     - x 154.04 to 174.04
     - 5
   * - south
     - ``test_mode``, ``scan_en``
     - x 124.04 to 144.04
     - 2
   * - south
     - ``scan_in[k]`` and ``scan_out[k]``, side by side
     - within 2 um of x = 18.63 (k + 0.5)
     - 32
   * - all
     -
     -
     - 1,444

By edge, that is 626 pins north, 518 west, 259 east and 41 south.

NoC adapter
-----------

The block drives only the AXI4 signals that it needs. The NoC adapter must
supply the rest with fixed values.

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
   * - AWCACHE, ARCACHE, AWPROT, ARPROT
     - 0
   * - AWID
     - 0

The adapter must return write responses in issue order, and read data of one
ID in issue order. Beats of the two read IDs (``axi_arid`` 0 for host reads,
1 for destage) may interleave at any beat. Every address is a multiple of
512 bytes, no write burst crosses a 4 KB boundary, and every read is one burst
of 16 beats. ``axi_rready`` is high at all times outside reset and the index
clear after it. A response other than OKAY on B or R makes the journal fatal
until the next core reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Rate
     - Notes
   * - ``clk``
     - core clock
     - 1.11 GHz (900.9 ps) in func and mbist, 100 MHz in scan shift
     - one tree, rooted at the pin, uncertainty 27 ps (setup) and 8 ps (hold)
   * - ``tck``
     - TAP clock
     - 25 MHz
     - asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
     -
     - asserts asynchronously, released through a two-stage synchroniser
   * - ``trst_n``
     - TAP reset, active low
     -
     - asynchronous

Each reset can be asserted alone (*Kutztown-WCJ interface*, sections Resets
and Test access port).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - What the ports show
   * - ``rst_n``
     - clears the journal, drops acknowledged writes that were not destaged and every partly sent packet, aborts a running MBIST
     - every handshake output is low from the fall of ``rst_n``, and the first transfer can take place on the 262nd rising edge of ``clk`` after it rises
   * - ``trst_n``
     - returns the TAP to Test-Logic-Reset, clears MBIST_CTRL, aborts a March that is still making its accesses and lets one past its last access complete
     - nothing, unless MBIST was running, in which case ``host_cmd_ready`` is low until the index clear after the March ends, and high again by the 263rd rising edge of ``clk`` after ``trst_n`` falls after an abort, or by the 270th when the March completes

Keep ``clk`` running while ``rst_n`` is low and for the 262 cycles after it
rises, because the core takes the synchronised reset on clock edges and then
clears its index. Share ``rst_n`` with the queue engine, the NoC adapter and
the backend, as AXI4 requires of its two sides, so that each neighbour drops
its half of every transfer that the block drops.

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

The host must treat a core reset as the loss of every write that was
acknowledged but not yet destaged. The journal comes up disabled.

Port budgets
------------

Every port is registered inside the block. The specification gives each
neighbour the external delay below, and the block meets the rest of the
period. Delays count from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` pin, and each hand-off SDC names the register
that serves as the reference. Balance each neighbour's clock to that
arrival. The minimum delay is 0 in both directions. An input may therefore
change just after the block's clock edge, and an output changes no earlier
than that edge, which leaves the neighbour's own hold time to the chip's clock
balance.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input and output delay
     - Driver that sign-off assumes
     - Load that sign-off assumes
   * - host streams
     - ``host_*``
     - 360 ps
     - BUFx4_ASAP7_75t_L
     - 5 fF
   * - AXI4
     - ``axi_*``
     - 450 ps
     - BUFx4_ASAP7_75t_L
     - 10 fF
   * - backend stream
     - ``be_*``
     - 495 ps
     - BUFx4_ASAP7_75t_L
     - 10 fF
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - 25% of the TCK period (10 ns)
     - BUFx4_ASAP7_75t_L
     - 5 fF
   * - scan ports in func and mbist
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 25% of the period (225.2 ps)
     - BUFx4_ASAP7_75t_L
     - 5 fF
   * - every port in scan shift
     -
     - 25% of the shift period (2.5 ns)
     - BUFx4_ASAP7_75t_L
     - as above

If a neighbour drives a port more weakly, or loads an output more heavily,
time that port again with the block's Liberty view.

Power and bumps
---------------

``VDD`` and ``VSS`` are pins on M9. In the routed design they are the block's
M9 straps, vertical and 1.6 um wide, in VDD and VSS pairs at a 5.4 um pitch,
and M8 carries the horizontal straps under them. Connect the chip's bumps to
them at the bump landings, each 20 x 20 um, where every landing covers three
or four straps of its own net. No other supply connection is needed.

The bumps form a 50 um array of alternating VDD and VSS, anchored at the
centre of the monitor keep-out, at (99.36, 111.78) um from the block's
lower-left corner in release 1.1. Site (i, j) lies at x = 99.36 + 50i and
y = 111.78 + 50j, and is VDD where i + j is even. The block uses every site
whose landing lies wholly inside it, which gives 25 sites (i = -1 to 3,
j = -2 to 2). The site at the keep-out's centre has VDD parity but feeds the
monitor, not the block, so the block has 11 VDD and 13 VSS bumps. Place each
tile so that its sites fall on the chip's bump array with the same
alternation, and give the chip's bump map one monitor bump in each tile.

.. list-table:: Bump map of release 1.1, landing centres in um from the block's lower-left corner
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - x = 49.36
     - x = 99.36
     - x = 149.36
     - x = 199.36
     - x = 249.36
   * - y = 211.78
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - y = 161.78
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 111.78
     - VSS
     - monitor
     - VSS
     - VDD
     - VSS
   * - y = 61.78
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 11.78
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

In release 1.0 every site lay 1.08 um further east and 1.215 um further
north, so a bump map drawn for release 1.0 does not fit release 1.1.

IR drop
-------

The specification's limit is a static drop of 3% of 0.63 V (18.9 mV) on each
rail at 1.25 times the power of the sustained workload, at the slow corner.
In a hierarchy the drops of the levels add, so the limit is shared out
between them. Sign-off measures the block's own drop from ideal sources on
the M9 straps under its landings, and the package, the bumps and any chip
grid above the landings may take only what the block leaves of 3%. The
block's drop and the share left for the chip are given in the table under
Figures. If the chip needs a larger share, the block's grid must be made
stronger and analysed again. The hand-off IR report names the worst instances.

Monitor keep-out
----------------

The keep-out is 35 x 35 um, centred at one third of the block's width and half
its height, at x = 81.86 to 116.86 um and y = 94.28 to 129.28 um in release
1.1. The block places no cells and no M1 to M5 wiring in it. Its central
20 x 20 um (x = 89.36 to 109.36 um, y = 101.78 to 121.78 um), which lies under the
monitor's bump landing, is also free of M6 to M9, for the monitor's own supply
from that bump. The block's M6 and M7 signals and its M6 to M9 straps may
cross the rest of the keep-out. The block carries no signal of the monitor and
reserves no tracks for one outside the keep-out.

Scan
----

The block has 16 scan chains, stitched by location after the first global
placement and then ordered leaf by leaf of the clock tree, with their ends in
place, so that few shift paths cross between leaves. ``scan_en`` feeds a
buffer tree built on the placement. Scan shift runs on ``clk`` at up to 100 MHz with ``scan_en`` high
(active high). From release 1.1 about 13,500 flops sit behind 918 clock
gates (902 inferred by synthesis, 16 in the RTL), and ``scan_en`` is the test
enable of every gate, so every gate is open while ``scan_en`` is high and
shift clocks every flop on the chains. During capture each gate follows its
functional enable. The block does not read ``test_mode``. The scan shift
constraints hold it high, as the tester does, but its value does not matter
to the block. The TAP flops, the asynchronous-clear flops of the reset
synchroniser and the handshake outputs, and the first stage of the MBIST run
synchroniser are not on the chains.

ASAP7's scan flop has only an inverted output. Every flop therefore inverts
the bit that it passes on, and so does every inverter between flops. A chain
whose count of inversions is odd gives at ``scan_out`` the complement of what
was shifted in. The hand-off chain file gives, for each chain, its length, its
inversions and the polarity that each flop holds. Take them from there when
you generate patterns.

The block's constraints time shift only. Capture, with ``scan_en`` low, is
not a timed mode of the block.

MBIST
-----

MBIST runs March C- on all 22 SRAMs in parallel at the core clock, through
the TAP (*Kutztown-WCJ interface*, section Test access port). Drive ``tdi``,
``tms`` and ``trst_n`` from the chip's test controller, and take ``tdo`` into
the next TAP or to the chip's TDO. The IDCODE is 0x15C7A001 in every tile,
and in a chain of the eight tiles each is found by its position.

1. Bring the journal to disabled and idle. Send CFG_WR of 0 to CTRL, then
   CFG_RD of STATUS until ``idle`` is set. After a core reset the journal is
   already disabled and idle once ``host_cmd_ready`` has risen.
2. Load instruction MBIST_CTRL (1000) and shift ``run`` = 0, then ``run`` = 1.
   The rise of ``run`` starts the March on the fourth rising edge of ``clk``
   after Update-DR, or on the fifth when the synchroniser resolves late. Hold
   off commands from the third edge on, since a beat taken on the edge before
   the start refuses it.
3. Load instruction MBIST_STATUS (1001) and shift its 26 bits until ``done``
   is set. If ``refused`` is set instead, the journal was not disabled and
   idle, or a command beat met the start, and nothing ran.
4. Read ``fail`` and the 22 fail bits from the scan that shows ``done``. They
   are final there, and are mapped to the SRAMs as the interface
   specification gives.
5. Shift ``run`` = 0 under MBIST_CTRL, which readies the next start.

A March takes about 2,600 core cycles (10 accesses to each of 256 words),
under 3 us. A core reset aborts it at any point. Clearing ``run`` or asserting
``trst_n`` aborts it while it is still making its accesses, and after its last
access lets it complete with ``done`` set. The index clear follows every end
of MBIST, and ``host_cmd_ready`` is low until it has finished.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/handoff/``, taken from the final stage of the flow, and reads each
one back with the tool that consumes it. Its working files and logs are kept
in ``build/wcj_top/handoff/``. None of them is committed. The IR report is
the one that ``make ir-report`` writes from sign-off's IR analysis of the
final layout, and the timing models are compared with sign-off's port
figures, so ``make handoff`` runs the whole sign-off first where its report
is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Content and use
     - Corner or mode
   * - ``wcj_top.odb``, ``wcj_top.def``
     - the routed database and its DEF with fill, as the final stage wrote them
     -
   * - ``wcj_top.gds``
     - the layout, to merge into the chip's. The SRAMs have no layout in the kit and stand as empty cells, to be filled with the SRAM layout that the chip uses
     -
   * - ``wcj_top.lef``
     - outline, signal pins, the VDD and VSS pins on M9 and the obstructions, for the chip's floorplan and routing
     -
   * - ``wcj_top_ss.lib``, ``wcj_top_tt.lib``, ``wcj_top_ff.lib``
     - timing model of the block's ports in functional mode, for chip timing
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - ``wcj_top.v``
     - netlist without taps and fill, scan stitched, for simulation and equivalence
     -
   * - ``wcj_top_phys.v``
     - netlist with every cell, taps and fill included, and its supply pins, for LVS and physical checks
     -
   * - ``wcj_top_ss.spef``, ``wcj_top_tt.spef``, ``wcj_top_ff.spef``
     - parasitics of the routed block, for flat timing of the chip with the Liberty of the same corner
     - SS, TT, FF
   * - ``wcj_top_func.sdc``, ``wcj_top_scan_shift.sdc``, ``wcj_top_mbist.sdc``
     - clocks, case analysis, drivers, loads, derates, exceptions and port delays of each mode, as the routed block is timed
     - func, scan_shift, mbist
   * - ``scan_chains.txt``
     - the 16 chains with their lengths, inversions, output polarity and flop order, the shift enable and its polarity, and the shift clock
     - scan_shift
   * - ``mbist_access.txt``
     - TAP instructions, the MBIST access sequence, the map of the status and fail bits, and the run time in ``clk`` cycles
     - mbist
   * - ``ir_report.txt``
     - static drop of each rail at 1.25 times the workload's power, with the 20 worst instances of each rail
     - SS
   * - ``scan_sim.log``
     - simulation of a shift through every chain of the final netlist
     - scan_shift
   * - ``mbist_sim.log``
     - simulation of March C- through the TAP on the final netlist
     - mbist
   * - ``README.txt``
     - checksums of the views, and the results of their read-back
     -

The abstract blocks M1 to M7 over the whole outline, because the block routes
signals on all of them. The keep-out's 35 um square on M1 to M5 and the
monitor's 20 um square on M6 to M9 are listed as obstructions of their own,
so that you can tell them from the block. The M8 straps, and the parts of the
M9 straps outside the bump landings, are obstructions as well. Each port of
VDD and VSS holds the pieces of that net's M9 straps under one landing, each
as wide as its strap. The
signal pins lie on the block's own routing tracks, so place the block with its
origin on a multiple of 2.88 um, the common step of the track pitches of M1
to M9. Placed off that step, many of the M4 and M6 pins have no access for the
router.

Each timing model is written in a session of its own corner, from the
functional constraints without their ``set_driving_cell`` lines, because a
model counts the clock port's driver into every arc. Time the block through
its model with propagated clocks, as the chip is timed once its tree is
built. The setup and hold checks at the inputs already hold the block's own
5% derate, but the clock-to-output arcs do not, so derate the block's
instance as you derate your own cells. The model has no clock paths inside
the block that a launch and a capture could share, so its outputs show less
slack than the flat block by that shared part, which the port table in
``README.txt`` gives for each interface at SS. ``rst_n`` and ``trst_n`` are bounded in the block by a maximum delay
without clock latency, which the model does not carry. Constrain them in the
chip's own constraints.

The read-back also compares each model with the whole sign-off run of the
same layout, port by port. Sign-off lists the worst path at each endpoint, so
an output's figure is that port's worst path, and an input's is the worst of
the endpoint paths that start at it. With the functional constraints'
driving cell on its signal inputs, the model gives, against sign-off:

.. list-table:: Driven model against sign-off, ps (``make handoff`` after the whole sign-off of a clean clone of commit ``a10c2f9``, the closure layout)
   :header-rows: 1

   * - Corner
     - Outputs, setup and hold
     - Inputs, setup
     - Inputs, hold
   * - SS
     - 13.2 to 57.9 less
     - 60.7 less to 11.4 more
     - 4.8 less to 13.4 more
   * - TT
     - 11.2 to 44.4 less
     - 14.8 less to 8.0 more
     - 3.0 less to 9.0 more
   * - FF
     - 10.2 to 35.8 less
     - 15.1 less to 6.8 more
     - 2.8 less to 6.6 more

The outputs lose the credit for the clock path that launch and capture
share. At the inputs the model gives more hold slack than sign-off at most
ports, by up to 13.4 ps at SS and 6.6 ps at FF (``host_cmd_data[96]``). Two
causes explain it (record Parasitics of the flow against sign-off's):

- Sign-off's constraints drive the block's clock ports through a buffer
  whose derated delay costs every port path 6.5 ps at SS and 2.5 ps at FF.
  The models leave that driver out; in the chip, your own clock tree and
  derates take its place.
- The views rest on the router's extraction, whose larger capacitance gives
  the input paths up to 7.1 ps more hold slack at SS, and 3.5 ps at FF, than
  sign-off's extraction of the same layout.

Keep 3.5 ps of hold margin at the block's inputs at FF (7.1 ps at SS) when
the chip is timed through the models, or flat with the block's netlist and
SPEF, which rest on the same extraction.

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. Each was extracted in its corner's own session, by the
router, which gives 8% more net capacitance in total than sign-off's
extraction of the same layout with the same rules (a median of 16% a net;
record Parasitics of the flow against sign-off's). Timing on these files
in the router's timer therefore reads less setup slack than sign-off: +55.2
against +74.7 ps at SS. The extraction gives 8.7 ps of that, and the rest
comes from the router's timer, which adds a delay where several inputs of
one cell sit on one net and switch together. Sign-off's timer does not model
that. The netlist holds 18,542 such cells, which synthesis maps so. With
sign-off's parasitics, the router's timer reads up to 36 ps less setup slack
and up to 6.8 ps less hold slack at FF than sign-off's at some endpoints, and
the block meets both in either timer. Each mode's
SDC is the project's constraints read on the routed block, with the slow and
fast corners loaded as the flow times them, and written out with every
object resolved. Port delays count from the clock arrival at the register
that ``-reference_pin`` names, which is the register nearest the mean arrival
of its clock at both corners. Each driving cell is named without its library,
so that every corner takes its own. The flow times func and mbist, and only
sign-off times scan_shift.

.. list-table:: Read-back of the views
   :header-rows: 1

   * - View
     - Read back by
     - Held to
   * - LEF
     - the router, into an empty design that holds only the block, placed on the track step
     - the die and ports of the layout, the pin edges and layers, the keep-out, the supply pins under every landing, and a route to every signal pin without a router violation or wiring fault
   * - Liberty
     - the timer, each corner in a design that holds only the block, with the flat block's port constraints and propagated clocks
     - the flat block's setup and hold slack at every port and the same corner, within 1 ps, without the shared clock credit, and never above the slack with that credit; compared, not held, with the whole sign-off run's figures at every port, with the inputs driven
   * - netlist, SPEF and SDC
     - the timer, with the netlist linked from Liberty alone, every mode at every corner
     - parasitics on every net with a load, and the final stage's own setup and hold slack of func and mbist at SS and FF, within 0.5 ps
   * - netlist
     - the equivalence checker, against the RTL with the parameters of synthesis, with ``scan_en`` and ``test_mode`` held low and ``scan_out`` taken off a copy
     - a proof, which alone passes
   * - netlist
     - the scan and MBIST simulations, which run on the netlist written from the final DEF
     - ``wcj_top.v``, which must be the same netlist but for the order of its wire declarations

The SRAMs have a typical timing view only, which the flow and the views read
at every corner under a 10% derate. No arc of the timing models passes
through an SRAM, since every port is registered, but the clock tree's load at
the SRAMs' clock pins comes from that view. Every timing figure of the SPEF
and SDC read-back that rests on a path into or out of an SRAM is an estimate
at every corner, and so are the power and the IR report, whose SRAM power is
the specification's figure and not a characterised one.

Figures
-------

The SRAMs have a typical timing view only. The flow and sign-off read that
view at every corner, not scaled to SS or FF, and the constraints derate its
delays by 10% (later on setup paths, earlier on hold paths). Every figure that
rests on SRAM timing is therefore an estimate, and the table marks it. The
power of the SRAMs is taken from the specification's figures, not from their
Liberty, so the power and IR figures do not rest on their timing view, but
they are estimates as well, since no characterised SRAM power stands behind
them.

.. list-table:: Figures of release 1.5 (whole sign-off of a clean clone of commit ``e239d5f``, and the target check and IR report after it)
   :header-rows: 1

   * - Figure
     - Value
     - Estimate
   * - setup WNS, SS, func and mbist
     - +75.9 ps
     - yes, SRAM timing
   * - hold WNS, FF
     - +8.6 ps, every mode (an input, ``host_cmd_data[32]``; +8.1 ps in release 1.4)
     - yes, SRAM timing
   * - port budgets, every mode
     - met
     - no
   * - ``clk`` insertion at the registers, SS, and register skew
     - 294.0 to 370.7 ps, 76.7 ps
     - no
   * - port registers from the mean arrival, worst
     - 30.6 ps (window 45 ps)
     - no
   * - workload power, SS
     - 107.6 mW
     - yes, SRAM power
   * - block's IR drop at 1.25 times, VDD
     - 14.03 mV, 2.23%
     - yes, SRAM power
   * - block's IR drop at 1.25 times, VSS
     - 12.94 mV, 2.05%
     - yes, SRAM power
   * - left for the chip at 1.25 times, VDD
     - 4.87 mV, 0.77% (18.9 - 14.03 mV)
     - yes, SRAM power
   * - left for the chip at 1.25 times, VSS
     - 5.96 mV, 0.95% (18.9 - 12.94 mV)
     - yes, SRAM power
   * - mean current a bump at 1.25 times, VDD and VSS
     - 19 mA and 16 mA (134.5 mW at 0.63 V over 11 and 13 bumps)
     - yes, SRAM power
   * - scan chains
     - 16 chains, 7 of 1,463 flops and 9 of 1,464, 23,417 flops in all
     - no
   * - worst slew, SS
     - 256.8 ps (limit 320 ps), at ``_082208_/A``
     - no
