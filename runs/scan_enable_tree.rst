Scan enable tree and electrical ECO
===================================

The routed design at RTL freeze failed sign-off's slew check on 10 pins at
the slow corner (worst 407 ps at ``scan_enable_tree_1_20/A`` against 320 ps)
and 3 at the typical corner (*Whole sign-off at RTL freeze*). A later build of
the same sources, timed by sign-off's electrical group alone, failed on 23
pins at the slow corner and 7 at the typical corner. Its worst pin
(``_108490_/A1``, 401.7 ps) was not in the scan enable tree. It was a load of
the MBIST select buffer, reached through two buffers that timing repair had
added (``rebuffer7247``, ``rebuffer7248``, BUFx2).

Cause
-----

Both nets are held constant by case analysis in every mode (``scan_en`` and
the BIST select). Repair of slew and load skips a constant net, and the flow's
electrical report did not list it, so neither was repaired nor seen before
sign-off, which judges every net. The tree itself had been built at chain
stitching, before placement, as BUFx4 cells at a fanout of 24 without regard
to where the flops would land. Its upper nets then ran up to 265 um, driven by
the BUFx2 cells that repair put in.

Fix
---

* The ``scan_tree`` stage, after placement, takes out the stitching's tree
  and builds a new one from the placed flops. It splits the loads at the
  median of their wider side until each leaf holds at most 24 pins within a
  half perimeter of 40 um, and puts a BUFx4 at each leaf's centre. Upper
  levels group up to 8 buffers within 80 um under a BUFx8 at their centre,
  and a group of one passes its input up unbuffered. Two repeaters carry the
  port to the root. Each driver is then sized up (BUFx4 to BUFx16f) until its
  slowest load meets 150 ps on estimated wires, and the tree is held against
  later repair.
* Repair of slew and load, and the flow's electrical reports, now lift every
  case analysis of each mode and restore it afterwards.
* The ``eco`` stage runs on the routed database. It extracts the wires, lists
  every pin over 300 ps at the slow corner with the case analysis lifted, and
  upsizes the driving buffer or adds a repeater for the far half of its loads.
  It then legalizes the changed cells alone, routes their nets again
  incrementally, and stops with an error if the route is not clean or if a
  net is still over after two rounds. The 20 ps below the limit covers the
  difference between the flow's extraction and sign-off's.

The ``eco`` stage was seen to stop on a bad input once: with no rounds
allowed (``ECO_ROUNDS=0``, in a scratch build) it ended with "3 nets are
still over the target".

Results
-------

The tree by level from the port, before and after, with sign-off's slow-corner
SPEF of each layout. Before is the build at RTL freeze. After is the build of
commit d841877 (``make scan-enable-report`` with sign-off's SPEF of run
``se1``). Lengths are routed lengths.

.. list-table:: Tree at RTL freeze (placement-time tree, after repair)
   :header-rows: 1

   * - Level
     - Nets
     - Worst load slew (ps)
   * - 1
     - 2 (BUFx2, 178 and 265 um)
     - 408
   * - 2
     - 15
     - 274
   * - 3
     - 305
     - 231
   * - 4
     - 357
     - 246
   * - 5
     - 204
     - 180
   * - 6
     - 162
     - 199

.. list-table:: Tree built on the placement, commit d841877
   :header-rows: 1

   * - Level
     - Nets
     - Drivers
     - Fanout
     - Length (um)
     - Worst load slew (ps)
   * - 0
     - 1
     - port
     - 1
     - 2
     - 14
   * - 1 and 2
     - 1 each
     - BUFx8 (repeaters)
     - 1
     - 64
     - 41
   * - 3
     - 1
     - BUFx8
     - 2
     - 178
     - 87
   * - 4
     - 2
     - BUFx8
     - 2
     - 88 to 120
     - 42
   * - 5
     - 4
     - BUFx8
     - 2 to 3
     - 103 to 141
     - 52
   * - 6
     - 9
     - BUFx8
     - 2 to 3
     - 29 to 60
     - 32
   * - 7
     - 19
     - BUFx8
     - 2 to 8
     - 15 to 88
     - 51
   * - 8
     - 64
     - BUFx4, BUFx8
     - 1 to 23
     - 0 to 108
     - 102
   * - 9
     - 240
     - BUFx4, BUFx8
     - 1 to 23
     - 0 to 91
     - 114
   * - 10
     - 457
     - BUFx4, BUFx8
     - 1 to 23
     - 0 to 79
     - 112
   * - 11
     - 496
     - BUFx4
     - 1 to 23
     - 0 to 61
     - 115

The tree holds 1,294 buffers for 23,382 scan enable pins (1,036 before).
Leaves lie at levels 8 to 11, since upper groups of one pass up. The median
split leaves 11 leaves with a single flop and 23 with three or fewer, where a
flop lies apart from its neighbours. That costs a few buffers and was left.

The ``eco`` stage found no net of the tree over 300 ps. It found three data
inputs of the read assembly SRAMs (``u_read.u_asm0.u_macro/wd_in[139]`` at
330 ps, ``u_read.u_asm1.u_macro/wd_in[90]`` at 306 ps and ``wd_in[111]`` at
300 ps), upsized their drivers (two BUFx3 to BUFx4, one BUFx12f to BUFx16f)
in one round, and routed them with no router or antenna violation.

.. list-table:: Sign-off's electrical group
   :header-rows: 1

   * - Run
     - Slow corner
     - Typical corner
     - Fast corner
   * - RTL freeze, whole sign-off
     - 10 pins over, worst 407 ps
     - 3 pins over, worst 326 ps
     - passed
   * - ``se1``, commit d841877, ``--only slack,electrical``
     - 0 pins over, worst 246 ps (``rebuffer8534/Y``)
     - 0 pins over, worst 221 ps
     - 0 pins over, worst 220 ps

Run ``se1`` passed every slew and capacitance item of the three modes and the
port buffer item. Its only failure was the pending row of this miss, which
sign-off asked to remove, and the row has been removed. The same run's slack
group passed at +46.2 ps setup and +8.0 ps hold. The flow's final stage of
that build gives +38.2 ps setup at the slow corner and +7.7 ps hold at the
fast corner, with 105,273 cells, of which 701 are clock buffers and 6,259
hold buffers.

Not checked in this record: the whole sign-off of this layout (see the
closure record), and the scan shift simulation on this tree's netlist.
