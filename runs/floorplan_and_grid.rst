Die size and power grid
=======================

The die is sized by the floorplan stage from the synthesized netlist:
standard cells after synthesis, plus the area that scan adds when each flop
becomes its scan twin, plus the 22 macros, at the starting utilization of
62%, over the core less the 35 x 35 um keep-out. The outline is 4:3 on a
lattice of 1.08 x 0.81 um steps, which keeps the core a whole number of rows
(0.27 um) and sites (0.054 um). A core margin of 1.08 um is kept on every
side.

Derivation at depth 64
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis
     - 15,970 um2
   * - Scan twins (26,696 flops, +0.073 um2 each)
     - 1,953 um2
   * - Macros (22)
     - 25,584 um2
   * - Core needed: 43,507 / 0.62 + 1,225
     - 71,398 um2
   * - Smallest 4:3 die whose core holds it (289 steps)
     - 312.12 x 234.09 um
   * - Core less keep-out
     - 70,664 um2
   * - Starting utilization
     - 61.6%

The keep-out is centred at (104.04, 117.05) um. The staging row fits over it
(the die is taller than 205 um), flush with the north core edge.

Bumps at the die's edges
------------------------

The bump array is anchored at the keep-out's centre, so one micron of die
width decides whether a column of bumps lands inside the die. On an earlier
state of the RTL (112,215 cells at depth 64) the smallest die was 314.28 x
235.71 um. It held 11 VDD and 13 VSS bumps, because the east column's
landings ended 0.5 um beyond the die, and the east edge, where the gather's
registers and a trunk buffer of the clock tree sit, was fed from bumps 50 um
away.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Utilization
     - Core bumps (VDD / VSS)
     - VDD drop
     - VSS drop
   * - 314.28 x 235.71
     - 62.0%
     - 11 / 13
     - 16.14 mV, 2.56%
     - 9.20 mV, 1.46%
   * - 315.36 x 236.52
     - 61.5%
     - 14 / 15
     - 9.54 mV, 1.51%
     - 7.48 mV, 1.19%

The VDD drop of the smaller die broke the limit of 2.4%. The floorplan stage
therefore grows the die step by step while the utilization stays within a
point of 62%, and keeps the smallest size that holds the most bumps. The
floorplan check holds the starting utilization to that band. At the present
depth 64 no larger die within the band gains a column, and the die stays at
312.12 x 234.09 um with 11 VDD and 13 VSS bumps.

M8 and M9 pitch
---------------

M8 and M9 carry only the supply. Their straps are 1.6 um wide, in
alternating VDD and VSS pairs. The least spacing of two such straps on a long
parallel run is 1.0 um, so the pair pitch must be at least 5.2 um. Two
pitches were compared on the same netlist (112,997 cells) and die (315.36 x
236.52 um), with the same drop estimate (``make ir``):

.. list-table::
   :header-rows: 1

   * - Pair pitch
     - Cover of each net
     - VDD drop
     - VSS drop
   * - 7.2 um
     - 22%
     - 11.73 mV, 1.86%
     - 8.51 mV, 1.35%
   * - 5.4 um
     - 30%
     - 9.95 mV, 1.58%
     - 7.29 mV, 1.16%

The pitch of 5.4 um was kept, for the margin that the workload's own power,
not yet measured, may need. Each 20 um landing then covers three or four
straps of its own net.

Not checked
-----------

The grid has not been through the router or the DRC deck. pdngen leaves out
24 vias between M5 and M6 where an M6 strap overlaps a macro's edge by under
0.04 um; these were not judged. M7's right-way on-grid rule is not checked
for the straps.
