First synthesis of the full RTL
===============================

The full RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with
``make synth WINDOW_DEPTH=N``, for five window depths, from one copy of the
RTL (sources hashed 7a6509aac302). Synthesis timed the core clock at
900.9 ps with the functional constraints, so each figure below includes the
SRAM derate, the uncertainty and the port budgets.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Cells
     - Registers
     - Area with macros (um2)
     - SLVT share
     - Slack by the layout estimate (ps)
   * - 16
     - 84,664
     - 22,957
     - 37,993
     - 5.3%
     - +3
   * - 32
     - 91,947
     - 24,237
     - 39,028
     - 5.3%
     - 0
   * - 48
     - 97,803
     - 25,517
     - 39,949
     - 5.3%
     - -6
   * - 64
     - 105,558
     - 26,797
     - 41,020
     - 5.9%
     - -6
   * - 80
     - 112,896
     - 28,077
     - 42,078
     - 5.8%
     - -4

Each window entry costs about 440 cells and 80 registers. Placement adds
about 12,000 cells at depth 64 (scan enable tree, port buffers and timing
repair) and 9,600 at depth 16, so the placed count is 117,665 at depth 64
and 94,273 at depth 16, taps left out.

Outcome
-------

No depth within 16 to 80 brings the placed count near 80,000. The logic
outside the window alone, about 77,600 cells in synthesis, already places
near 87,000, so depth 16 gives the nearest count (94,273 placed). Every depth
passes the size limit of the sign-off configuration (1.5 times its planned
160,000 cells). Depth 80 (112,896 cells) lies just above the 110,000
synthesized cells that one sign-off run is known to fit on this machine.

The SLVT share stays near 6% in synthesis and 6 to 7% after placement
repair, against the limit of 25%.

Earlier states of the RTL gave 116,276 cells (depth 64) at the first
synthesis that elaborated with bodies, and 87,677 at depth 16. The count
falls as the units are finished, so it is to be taken again at RTL freeze.
