Routed layout at depth 16
=========================

The whole flow ran from synthesis to the GDS at ``WINDOW_DEPTH=16`` with
``make place cts route gds BUILD=build/route WINDOW_DEPTH=16 THREADS=8``.
The stages after placement are the clock tree (``cts``, with the clock check),
the global route and its repair (``groute``), the detailed route (``droute``),
and fill with the final reports (``final``). Timing in the flow is at the slow
and fast corners (SS and FF Liberty, the SRAMs' typical view in both, derated
by 10%). Sign-off's timing groups then ran on the routed DEF with
``signoff run signoff/wcj_top.toml --only slack,electrical,clocks -j 8
-D build=build/route --out build/route/signoff-timing``.

Run 1: functional constraints only
----------------------------------

The first run (sources hashed ba8b9c12e687) timed only the functional mode,
as placement does. It routed clean and met timing by the flow's own
extraction (setup +26.3 ps at SS, hold +4.1 ps at FF), but sign-off failed
slack and electrical::

  fail setup/mbist/SS: -0.28358 ns (at least 0), u_test.u_mbist.pattern_q$_DFFE_PP_/QN to
    u_gather.g_ring[6].u_gather.wdata_n_q[122]$_DFF_P_/D; 444 of 49019 endpoints miss, by 28.34 ns in all
  fail hold/func/FF: -0.003937 ns (at least 0), axi_rdata[39] to u_axi_read_arb.r_data[39]$_DFF_P_/D;
    3 of 48980 endpoints miss, by 0.004281 ns in all
  fail slew/func/SS: 33 pins over; worst scan_enable_tree_1_22/A 0.5265 ns (at most 0.32)

The MBIST pattern register drives the write data of all 22 wrappers when the
BIST select is 1. The functional constraints hold the select at 0, so no stage
had timed that net, and it crossed the die at -284 ps. The scan enable tree
is held against repair, because timing repair would remove buffers on a net
that case analysis holds constant. Its long upper nets therefore kept a slew
of up to 527 ps. The hold miss of 4 ps is put down to the stages reading the
SDC before the wires were estimated, so that the flow measured the ports from
another reference register than sign-off did. Run 2 also had newer sources,
so that fix was not seen alone.

Fixes
-----

- The stages from the clock tree on time both modes at both corners
  (``TIMING_MODES``: ``func`` and ``mbist``, four scenes), so the repair sees
  the BIST paths.
- Before each ``repair_design``, the scan enable tree is released, repaired
  for slew and load, and then held again with its new repeaters
  (``flow/scan_enable.tcl``).
- Each stage after the tree reads the constraints once the wires are
  estimated or extracted, with ``clock_tree_built`` set, as sign-off does.

Run 2
-----

The second run was on the present sources (hashed dc50033fd980). It took
6 minutes 23 seconds on 8 threads: synthesis and placement 36 s, clock tree
2 min 53 s, clock check 21 s, global route 58 s, detailed route 57 s, and
fill, extraction, final reports and the GDS merge 38 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Placed cells (no taps)
     - 95,947
     - 96,846
   * - Final cells (no taps or fill)
     - 104,881
     - 109,916
   * - of which hold buffers
     - 8,633
     - 9,733
   * - Taps, fill cells
     - 12,264, 688,803
     - 12,289, 691,217
   * - Cell area, utilization
     - 42,524 um2, 64%
     - 42,941 um2, 64%
   * - SLVT share
     - 8.6%
     - 6.9%
   * - Global route overflow
     - 0
     - 0
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Wire length, vias
     - 1,142,010 um, 1,179,044
     - 1,121,036 um, 1,196,739
   * - Flow, setup WNS at SS (func, mbist)
     - +26.3 ps, not timed
     - +42.3 ps, +42.3 ps
   * - Flow, hold WNS at FF
     - +4.1 ps
     - +6.9 ps
   * - Flow, TNS (setup, hold)
     - 0, 0
     - 0, 0
   * - Sign-off, setup WNS at SS (func, mbist)
     - +33.4 ps, -283.6 ps
     - +42.0 ps, +42.0 ps
   * - Sign-off, hold WNS at FF
     - -3.9 ps
     - +7.0 ps
   * - Sign-off, clock latency, skew, port skew
     - 393 ps, 55.1 ps, 33.5 ps
     - 359 ps, 32.3 ps, 14.1 ps
   * - Sign-off, clock slew at TT
     - 35.1 ps
     - 39.8 ps
   * - Sign-off (slack, electrical, clocks)
     - fail, fail, pass
     - pass, pass, pass

The global route of run 2 began with 41,251 tracks of overflow on 18,994 gcell
edges and ended at 0 after six extra rounds. Its tightest spot is at the
south-west corner, next to the read assembly's pins (121% of what the
detailed router can fill, 5.1% of the die over 100%). The detailed router
cleared it in eight iterations. The clock tree of ``clk`` has 1,245 buffers,
a latency of 264 to 282 ps at SS as built, and a register skew of 17.7 ps
before the SRAMs are hung on it. The clock check then read 27.5 ps of skew
and the port registers within 14 ps of the mean at every mode and corner.

The hold buffers of run 2 end in 4,366 chains. Of these, 1,991 end on scan
inputs (735 in the window), where a chain links flops on different leaves of
the tree, 1,631 on data inputs (the host and AXI4 input registers, whose
minimum input delay is 0, and the read registers of the macros), and 624 in
logic. Only 123 of the macros' 2,776 inputs end a chain, the rest meet their
50 ps of hold from the macros' lead.

Sign-off on run 2 took 34 minutes with ``-j 8``, most of it in the clock
check's audit of the port registers::

  PASS  clocks       24 of 24 items passed, 2019 s
  PASS  electrical   19 of 19 items passed, 840 s
  PASS  slack        63 of 63 items passed, 845 s
  figures: period_ns=0.9009 setup_slack_ns=0.042007 hold_slack_ns=0.00702

Scan shift met setup by 768 ps and hold by the same 7 ps at FF. The flow's
own figures after extraction were within 0.3 ps of sign-off's for setup and
0.1 ps for hold. The committed scripts were run a third time after two last
edits (the detailed route now stops on any violation left, and a macro is no
longer counted among another macro's read registers), and gave the same final
DEF, byte for byte.

SRAM views for sign-off
-----------------------

``make sram-liberty`` writes a copy of each SRAM's Liberty without its
internal and leakage power under ``build/sram_liberty``, and the sign-off
configuration names the copies as the macros' views at every corner, so that
each macro counts at exactly its stated power. The script checks that no pin,
bus, timing or cell group was lost. It was seen to fail when given one of its
own copies, which holds no power group::

  sram_liberty: build/route/sram_liberty/fakeram_256x64.lib has no power group, so it is not an SRAM view with power

Sign-off's timing sessions read the copies. The power check, which is where
they count, was not run.

Not checked
-----------

The whole sign-off (DRC, LVS, routing, power, drop) was not run. The SRAMs
have no layout in the platform, so their cells are empty in the GDS. ASAP7's
LEF has no antenna rules, so the antenna count of 0 checks nothing. The
guides that the detailed route reads back differ in places from the routes
built from them (a warning of the global router), which matters only for
antenna checks.
