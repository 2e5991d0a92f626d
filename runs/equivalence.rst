Equivalence of the placed netlist
=================================

The placed design at ``WINDOW_DEPTH=16`` was proved equal to the RTL (sources
hashed ba8b9c12e687) with
``make equiv EQUIV_STAGE=place WINDOW_DEPTH=16 THREADS=4``. Make rebuilt
synthesis and placement first, because the RTL was newer than the placed
database. The netlist was written from the placed database without its
12,264 taps. ``make equiv`` alone takes the last stage of the flow, which was
placement at the time.

Scan is compared in functional mode. The RTL ties ``scan_out`` low and the
chains are stitched after synthesis, so the 16 scan outputs are left out of
both designs, and ``scan_en`` and ``test_mode`` are held at 0. Every other
output and every SRAM pin is compared. Registers are matched by behaviour,
not by name, and every power-up state of the netlist must act as some state
of the RTL, so no reset is assumed. An unknown value of the RTL (where no arm
of a case matches) must be matched whatever value it takes.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Placed cells, taps left out
     - 95,947
   * - Registers
     - 23,175
   * - SRAM macros, compared at their pins
     - 22
   * - Outputs compared
     - 877
   * - SRAM pins compared
     - 2,798
   * - Result
     - proved
   * - Wall time of the check
     - 24 s
   * - Processor time, 4 threads
     - 62 s
   * - Peak memory
     - 1.9 GB
   * - Wall time of the target with synthesis and placement
     - 68 s

Two earlier copies of the RTL, placed at the same depth, were proved the same
way in 27 s each, with the same peak memory.

Failing cases
-------------

Each bad input was a copy of a placed netlist, kept under ``build/equiv``, in
which one ``AND2x2`` gate was changed to ``OR2x2``. The check must fail on
anything but a proof, and it did.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
     - Time
   * - first netlist, gate ``_088716_`` changed
     - difference found at ``be_last``, 1,123 cycles after power-up
     - 357 s
   * - second netlist, gate ``_088886_`` changed
     - registers found to differ, no answer within the time limit
     - 768 s
   * - second netlist unchanged, time limit cut to 10 s
     - no answer within the time limit
     - 10 s

The target ended the second case with these lines::

    equiv: 768 s wall, 2727 s cpu, 2085 MB peak, 877 outputs and 2798 macro pins compared
    equiv: FAIL

The second case was run once more with the core and TAP resets named and
held for 4 cycles, to see whether a trace to a port would come sooner. It
did not: that run used the whole 900 s without an answer. The check
therefore keeps no reset, which is also the stronger claim. The checker's
own verdict lines are kept with the tool notes in the tools folder.

Budget for CI
-------------

A passing check takes about half a minute and 2 GB. A faulty netlist took 6
to 13 minutes to fail, and ``EQUIV_WALL`` (900 s by default) bounds that, so
CI should plan on 15 minutes and 2.5 GB for the check in the worst case.

Not checked
-----------

The netlists after the clock tree and after routing have not been checked
yet. The target takes them as soon as the flow has those stages. The scan
shift mode and the chains themselves are outside this check, as are glitches
on clocks and resets, clock-domain crossings and the inside of the SRAMs.
The proof holds for the RTL named above only, and the target rebuilds the
flow and the reference whenever the RTL changes.
