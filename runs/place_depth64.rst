Placement at depth 64
=====================

The flow ran from synthesis to placement at ``WINDOW_DEPTH=64``, on one copy
of the RTL (sources hashed 7a6509aac302), with
``make place check-floorplan ir early WINDOW_DEPTH=64 THREADS=3``. Timing is
at the slow corner with the functional constraints: scan flops in, the
window's clock gate in, 5% OCV, 10% on the SRAMs, 27 ps of setup
uncertainty, and ideal clocks, since no clock tree is built yet.

Timing
------

The timing-driven placement is followed by ``repair_design`` and then
``repair_timing``. The paths are reported before and after the timing
repair, since the repair hides what the RTL owes.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Before timing repair
     - -48.6 ps
     - -208.4 ps
     - not taken
   * - Placed
     - +19.2 ps
     - 0
     - +11.8 ps

The placed design meets setup with 19 ps to spare, inside the target of
45 ps. The worst paths before the repair, for the owners of the RTL:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Logic cells
   * - ``axi_arready`` (port, 450 ps budget)
     - ``u_axi_read_arb.in_flight[2]``
     - -48.6 ps
     - 1, behind a long wire
   * - ``axi_arready``
     - ``u_axi_read_arb.in_flight[7]``, ``[6]``, ``[3]``
     - -29.8 to -9.2 ps
     - 1
   * - ``u_log_space.term[50]``
     - ``u_log_space.live[37][11]``, ``live[9][10]``
     - -25.2 to -15.6 ps
     - 5
   * - ``u_log_space.term[106]``, ``term[30]``
     - ``u_log_space.live[10][11]``, ``live[52][11]``
     - -7.6, -5.7 ps
     - 5
   * - ``be_ready`` (port, 495 ps budget)
     - ``u_gather.runs_to_retire[8]``
     - -5.4 ps
     - 10

``axi_arready`` enters at the north edge and is read by the in-flight count
of the read arbiter, so the wire across the die costs what the one gate
does not. Registering it at the port would remove the path. ``be_ready``
goes through ten cells into the gather's retire count, against the rule that
an input meets at most one level of logic before its flop. On earlier states
of the RTL the window's compare (``u_window.state`` to ``u_window.above``, 27
cells) and ``be_ready`` missed by up to 196 ps before repair. Full reports:
``build/wcj_top/place/reports/worst_paths_before_repair.txt`` and
``worst_ends_before_repair.txt``.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Synthesized cells
     - 105,558
   * - Placed cells, taps left out
     - 117,665
   * - Taps and end cells
     - 12,722
   * - Flops, of which scan flops
     - 26,797, 26,696
   * - SLVT share of placed cells
     - 7.2%

The 16 chains hold 1,668 or 1,669 flops each, and the scan enable reaches
them through 1,173 buffers in three levels. The 101 flops left out are the
two of the reset synchroniser, the first stage of the MBIST run synchroniser,
and the 98 TAP flops on ``tck``.

Drop estimate
-------------

``make ir`` builds a trial clock tree in memory, so that the clock's power
lies on its buffers as it will, and solves each net with its own bumps as
20 x 20 um sources at 0.63 V.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - At 1.25 times the power
     - Where
   * - VDD
     - 9.00 mV, 1.43%
     - 1.79%
     - read assembly registers, south-west corner (15.4, 4.1)
   * - VSS
     - 10.49 mV, 1.67%
     - 2.08%
     - gather registers and a clock buffer, east edge (303.5, 83.7)

The estimate rests on these assumptions, so it is an estimate only:

- 141 mW in all: logic switched at 0.2 of the clock on the inputs and 0.1
  elsewhere, not the workload's own activity, which the testbench does not
  give yet;
- each SRAM at its stated power (4.0, 2.5 and 4.5 mW) in place of its
  Liberty's, whose timing and power are typical only;
- M8 and M9 at 0.4 ohm a square, as sign-off takes them;
- a clock tree of the tree builder's own choosing, not the one that the flow
  will build.

The limit is 2.4% at the workload's power, and both nets lie below it.

Sign-off, early
---------------

``make early`` ran ``signoff run signoff/wcj_top.toml --early`` on the
placed DEF, into ``build/flow/signoff-early``, with the best verdict that an
early run can give::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 17 s
  PASS  exceptions   3 of 3 items passed, 608 s
  PASS  constrained  26 of 26 items passed, 608 s
  PASS  sdc          30 of 30 items passed, 611 s
  SIGNOFF PARTIAL wcj_top (not signed off)

The crossing check, which an early run leaves out, was run once on an
earlier placed netlist with the present ``[[crossing]]`` entries, and passed
(8 of 8 items; ``trst_n`` is listed with its reason and not verified).

Floorplan check
---------------

``make check-floorplan`` passed all 103 items on the placed design. It was
seen to fail on a copy of that DEF with ``u_read.u_asm1`` turned R180:

::

  check: FAIL u_read.u_asm1.u_macro is turned R180, one of R0 and MY
  check: FAIL read assembly macros face each other in pairs across a pin channel
  check: 2 failures

Not checked
-----------

No clock tree, global route or detailed route was run, so overflow, DRC,
hold after the tree and extracted timing are open. The 16 chains were traced
by the floorplan check but not simulated.
