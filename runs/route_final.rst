Routed layout at RTL freeze
===========================

The whole flow ran from synthesis to the GDS on the frozen RTL (commit
``8e678e3``, ``WINDOW_DEPTH=16``) with ``make route gds sram-liberty
THREADS=8`` in 7 min 19 s. It is the layout that the whole sign-off run
judged.

Against the earlier routed run (*Routed layout at depth 16*, run 2), the RTL gained
a register stage on the BIST bus inside every SRAM wrapper and the count of
queued commands in ``STATUS.idle``. The BIST register took the March
controller's pattern flop off the die-wide net that had missed mbist setup by
284 ps. The slow-corner setup margin fell from 42.3 to 9.1 ps. The worst
endpoints are now the AXI4 write skid buffers of the append unit
(``u_append.u_aw_skid.out_valid`` at +9.1 ps, ``u_append.u_w_skid.out_data``
from +23.6 ps) and the backend output register of the gather
(``u_gather.out_data`` from +17.7 ps), that is the port-side registers that
wait on an incoming ready. The cause of the drop between the two runs was not
traced further.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (``dc50033fd980``)
     - At freeze
   * - Synthesized cells with the 22 SRAMs, registers
     - not recorded
     - 86,641, 23,467
   * - Final cells without taps and fill
     - 109,916
     - 107,431
   * - of which hold buffers, clock buffers
     - 9,733, not recorded
     - 7,989, 723
   * - Cell area, utilization
     - 42,941 um2, 64%
     - 42,724 um2, 64%
   * - SLVT share
     - 6.9%
     - 8.2%
   * - Setup WNS, slow corner, func and mbist
     - +42.3 ps
     - +9.1 ps
   * - Hold WNS, fast corner
     - +6.9 ps
     - +6.2 ps
   * - Global route overflow, router violations
     - 0, 0
     - 0, 0
   * - clk insertion at the slow corner, register skew
     - 264 to 282 ps as built
     - 321 to 356 ps, 34.3 ps
   * - Port registers from the mean arrival, worst
     - 14.1 ps (sign-off)
     - 16.1 ps (``flow/check_clock.tcl``, window 45 ps)

The global route started with overflow and cleared it in its extra rounds
(``Overflow: 7 tracks on 7 gcell edges`` before the last round). The figures
are the flow's own, on extracted wires; sign-off's follow in the record
*Whole sign-off at RTL freeze*.
