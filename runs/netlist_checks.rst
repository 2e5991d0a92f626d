Netlist checks on the placed design
===================================

Four checks cover what sign-off does not: a scan shift simulation through
every chain, an MBIST simulation through the TAP, the targets that no
sign-off check measures, and the hand-off IR report. Each takes the layout
as ``CHECK_DEF`` and prints its last line as ``PASS`` or ``FAIL``. They ran
on the placed design at ``WINDOW_DEPTH`` 16 (``build/wcj_top/place/wcj_top.def``,
SHA-256 ``ce4513607cda…``, 94,354 cells and 23,073 scan flops), with three
threads::

  make scan-sim mbist-sim check-targets THREADS=3
  make ir-estimate THREADS=3
  make ir-report THREADS=3 IR_ESTIMATE_DIR=build/checks/place/ir-estimate/reports

The netlist is written from the DEF without taps and fill, and the chains are
traced in the same pass, through buffers and inverters, from each
``scan_in`` pin to its ``scan_out`` pin. Both simulations run in four states
from unknown, with the kit's cell models renamed to LVT and SLVT under
``build/checks/cells`` and the project's own SRAM models.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
     - Wall time
   * - ``scan-sim``
     - PASS
     - 16 chains of 1,442 or 1,443 flops, each first bit out after exactly
       its length, 513 or 514 random bits matched on each, chain 15 inverted
       (an odd length), no scan flop off a chain
     - 4 s, of which 2 s simulate 1,955 shifts
   * - ``mbist-sim``
     - PASS
     - IDCODE ``15C7A001``, MBIST_STATUS ``0000002`` with good SRAMs,
       ``0800006`` with bit 100 of gather 5 stuck at 1, ``0008006`` with
       bit 40 of index bank 1 way 3 stuck at 0
     - 7 s
   * - ``check-targets``
     - PASS
     - SLVT 5.66% (5,339 of 94,354 cells), starting utilization 61.70%,
       port clock skew not judged since no clock tree exists yet
     - 2 s
   * - ``ir-report``
     - PASS, on an estimate
     - VDD 12.90 mV (2.05%), VSS 10.27 mV (1.63%) at 1.25 times the power,
       against 3%
     - 6 s

The host interface comes out of reset 262 cycles after ``rst_n`` rises, and
each March is done by the second status poll, 5.5 us after the start. Every
start was accepted, so the journal was disabled and idle after reset, as the
refused bit would show otherwise.

No routed sign-off run exists yet, so ``ir-report`` takes the flow's own drop
estimate. The estimate in ``build/wcj_top/ir/reports`` predates the placed DEF
and the report refused it. ``make ir-estimate`` made a fresh one of the same
database with the flow's IR script, under ``build/checks/place`` (13 s). Its
activity is assumed (0.2 on the inputs, 0.1 elsewhere), and it builds a trial
clock tree of its own, whose 905 buffers are named in the report but are not
in the layout. The worst VDD instances lie in the read assembly registers at the
south-west corner. The worst VSS instances lie near gather 0, in the buffers
along the south edge east of the index banks, and at the backend registers on
the east edge.

Failures on bad inputs
----------------------

Each check was seen to fail on a copy of the placed DEF, or of its inputs,
made under ``build/checks/bad``:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Output
   * - ``scan-sim``
     - SE pin of ``u_read.u_asm1.rdata[10]`` taken off its net
     - ``chain 3 FAIL, 1442 flops, first bit out after no shifts, 0 bits
       matched, 514 wrong``; the chain trace itself still passed, since it
       does not follow the scan enable
   * - ``mbist-sim``
     - pin ``rd_out[3]`` of index bank 0 way 1 taken off its net
     - ``MBIST_STATUS 0000X0X, not 0000002``, the fail bit and the bit of
       that SRAM unknown, in all three Marches
   * - ``check-targets``
     - every third LVT logic cell turned SLVT
     - ``FAIL slvt_share, 37.10% SLVT (35010 of 94354 cells), at most 25%,
       not listed in signoff/pending``; with a pending file that lists
       ``slvt_share`` the check passed and named it as missed
   * - ``ir-report``
     - the flow's estimate older than the DEF
     - ``ir_VSS.csv predates build/wcj_top/place/wcj_top.def, so it
       describes another layout``
   * - ``ir-report``
     - estimate with every VDD voltage lowered by 10 mV
     - ``VDD 25.40 mV, 4.03% ... missed`` and ``signoff/pending does not
       list ir_drop_peak``; with a pending file that lists it, the report
       passed and named the miss
   * - all four
     - a DEF path that does not exist
     - ``no layout ...`` and ``FAIL``

The sign-off path of ``ir-report`` was run on a copy of the estimate laid out
as sign-off writes it (``ir/NET.voltage.csv`` and ``report.json``). It agreed
with a stated ``ir_drop_mv`` of 10.3 mV and failed on a stated 9.0 mV.

Trial on a routed layout
------------------------

The checks also ran on the routed layout of the depth 64 netlist in
``build/route/wcj_top/final`` (128,701 cells, 26,696 scan flops, 758,412 fill
cells left out of the netlist). ``scan-sim`` and ``mbist-sim`` passed, in
2 s and 11 s of simulation. ``check-targets`` judged the clock tree there
with extracted parasitics and found every port register within its window
(``clk`` skew 41.1 ps at the slow corner, port registers at most 21.9 ps from
the mean arrival of 365.9 ps, against a window of 45 ps). It failed on the
starting utilization, because that flow run has no floorplan sizing of its
own: give ``CHECK_SIZING`` the sizing of the floorplan that the routed
layout came from.

Not checked
-----------

- The simulations are zero-delay, with the cell models' timing paths and
  checks off. Timing stays with sign-off.
- The scan bench shifts only. Capture through the functional logic, and the
  scan enable's timing against the shift clock, are not simulated.
- The MBIST bench forces stuck bits in two of the 22 SRAMs. The other 20
  are covered by the clean run only, which sees their fail bits stay low.
- Port clock skew was not judged on the placed design, which has no clock
  tree.
- The IR figures rest on the flow's estimate, with assumed activity and SRAM
  models that are typical only, so they are estimates. The report has not yet
  been made from a routed sign-off run.
