Whole sign-off at closure
=========================

``make signoff THREADS=4`` ran in a clean clone of commit ``a7128b3`` with an
empty build folder. It synthesized the RTL, ran the flow to the GDS and the
sign-off command, then the scan shift and MBIST simulations of the routed
netlist, the target check and the IR report. Before the sign-off command
started, the clone was brought to commit ``01e9264``, which changes only the
run records, the pictures and the integration notes, so that sign-off's
record check compared the figures that run ``se3`` had recorded for this
layout. The routed DEF was byte for byte the one that the flow had built in
the working build of the same flow (runs ``se3`` and ``route_chains_by_leaf``).

The verdict was **SIGNOFF PASS**, and the four scripts after it passed.

.. code-block:: text

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 188 s
  PASS  equiv        6 of 6 items passed, 371 s
  PASS  lvs          7 of 7 items passed, 835 s
  PASS  gatesim      22 of 22 items passed, 2483 s
  PASS  electrical   19 of 19 items passed, 2717 s
  PASS  slack        63 of 63 items passed, 2724 s
  PASS  drc          3 of 3 items passed, 3570 s
  PASS  mutants      2 of 2 items passed, 3922 s
  PASS  routing      5 of 5 items passed, 4131 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcj_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan-sim: PASS
  mbist-sim: PASS
  check-targets: PASS
  ir-report: VDD 14.92 mV, 2.37% of the supply at 1.25 times the power, limit 3.0%, met
  ir-report: VSS 17.40 mV, 2.76% of the supply at 1.25 times the power, limit 3.0%, met

The lines above are a selection. The other checks (size, structure, design,
crossings, coverage, grid, placement, rtl, power, macros, ir, parasitics,
corners, exceptions, clocks, constrained and sdc) passed as well. The five
that were not applicable are a frozen design, antenna rules (the kit has
none), rebuilt views, hardened levels and planted faults, none of which this
configuration lists.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Closure
     - RTL freeze
   * - setup WNS, SS (func and mbist)
     - +74.7 ps
     - +17.8 ps
   * - hold WNS, FF
     - +8.1 ps
     - +6.4 ps
   * - worst slew, SS
     - 267.7 ps (limit 320 ps)
     - 407 ps, 10 pins over
   * - placed cells (without taps and fill)
     - 103,402
     - 107,431
   * - cell area
     - 16,452 um2
     - 16,782 um2
   * - wire length
     - 1.136 m
     - 1.118 m
   * - workload power, SS
     - 122.6 mW
     - 122.9 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 2.37%, 2.76%
     - 2.41%, 2.57%
   * - ``clk`` skew at the registers, SS (target's check)
     - 27.3 ps
     - 34.3 ps
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - line and branch coverage
     - 98.9%, 96.5%
     - not recorded here
   * - router and DRC violations
     - 0, 0
     - 0, 0

Three changes since RTL freeze brought the layout here: the scan enable tree
built on the placement and the electrical ECO stage (*Scan enable tree and
electrical ECO*), and the scan chains ordered by clock leaf (*Setup margin and
hold buffers after the clock tree*). The RTL is the one frozen at commit
``8e678e3``. The testbench gained the three review cases of *Design review
cases in the top-level testbench*, and sign-off's bench check ran them.

The run took 86 minutes on 4 cores after the flow, which took about 13 minutes
on 4 threads. The DRC deck ran on a sample of 143 of the 713 windows, as
sign-off draws them, and 179,644 markers of 16 rules that stock blocks also
break were not judged. Sign-off's notes say that the SRAM paths, the power and
the IR drop are estimates, since the SRAMs have typical timing only and their
power is the specification's figure.

An earlier whole run, of commit ``fc3fa1f`` before the chains were ordered,
passed every check but ``record``, whose setup figure (+46.2 ps) lay outside
2% of the period from the one recorded at freeze. Its clone lay outside the
project's folder, so the lock was not compared (N/A). Both were answered in
this run (*Release 1.0*).

Pictures
--------

The layout picture (``doc/layout.png``, in the README) and the placement
density picture below were drawn by ``make layout-image density-image`` from
the routed DEF of this layout. The density picture shades each 5.4 um bin by
the cells' area over the free row area. The densest bins lie along the
channels between the SRAM columns and west of the staging macros, around
the keep-out. Global routing of this layout had no overflow.

.. image:: ../doc/density.png
   :width: 480
