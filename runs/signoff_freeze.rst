Whole sign-off at RTL freeze
============================

``signoff run signoff/wcj_top.toml -j 6 --record`` ran on the routed layout
of the record *Routed layout at RTL freeze* (RTL commit ``8e678e3``, flow commit ``d4a8886``),
every group, every mode (``func``, ``scan_shift``, ``mbist``) at SS, TT and
FF. The block is one level, so its timing is flat timing. The verdict was
SIGNOFF FAIL, with 26 checks passed and structure and electrical failed. Excerpts of the report:

.. code-block:: text

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  FAIL  structure    4 of 6 items passed
          fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": axi_arlen[0], ...
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  PASS  bench        15 of 15 items passed
  PASS  crossings    8 of 8 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  lvs          7 of 7 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  rtl          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   13 of 19 items passed
          fail slew/func/SS: 10 pins over; worst scan_enable_tree_1_20/A 0.4069 ns (at most 0.32), scan_enable_tree_1_21/A 0.4054 ns (at most 0.32)
          fail slew/func/TT: 3 pins over; worst scan_enable_tree_1_20/A 0.3263 ns (at most 0.32), scan_enable_tree_1_21/A 0.3245 ns (at most 0.32)
  PASS  slack        63 of 63 items passed
  PASS  corners      14 of 14 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 49 points of power.sources
  PASS  macros       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      5 of 5 items passed

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Result
   * - Setup WNS, slow corner (func and mbist)
     - +17.8 ps
   * - Hold WNS, fast corner
     - +6.4 ps
   * - Static IR drop at the workload's power, slow corner
     - VDD 12.1 mV (1.93%), VSS 12.9 mV (2.05%), limit 2.4%
   * - The same at 1.25 times the power
     - VDD 15.16 mV (2.41%), VSS 16.17 mV (2.57%), limit 3%
   * - Power of the workload, slow corner
     - 122.9 mW
   * - Workload command rate
     - 1000 beats per 1,000 cycles
   * - Mutants caught
     - 28 of 30 over all modules, 18 of 20 in control logic

Causes and fixes
----------------

The structure check failed on ``axi_arlen``, which the interface
specification fixes at 15 because every log read is one sector, and on
``test_mode``, which the block's scan does not read. Both are now listed
under ``[[allow]]`` with their reasons, and ``--only structure`` then passed
7 of 7 on the same netlist.

The electrical check failed on the slew at the inputs of the scan enable
tree's upper buffers. The tree is built from BUFx4 cells at a fanout of 24
and held against timing repair, since case analysis holds ``scan_en``
constant; ``repair_design`` releases it, but its long upper nets still
reached 407 ps against 320 ps on extracted wires. A trial with the tree built
from BUFx12f cells (``SCAN_ENABLE_BUFFER``, in a build of its own) made it
worse: 62 pins over, worst 387 ps at ``scan_enable_tree_0_190/A``, because
the larger inputs load the level above. That trial was not adopted, and the
miss stands in ``signoff/pending``. An ECO stage on the routed database that
adds repeaters on the slow nets is the next step and has not been written.

The run took 75 minutes on 6 cores. ``--record`` wrote its main figures to
the table of sign-off runs in ``runs/``. The hand-off IR report (``make ir-report``) scales this
run's drop by 1.25 and names the worst instances. Its VDD corner is the
south-west, under the read assembly's data registers and the response skid
buffer, next to the host response pins:

.. code-block:: text

  Net      Drop (mV)   At 1.25 (mV)    Share  Verdict
  VDD          12.13          15.16    2.41%  met
  VSS          12.93          16.17    2.57%  met

  Rank  Instance                              Cell                  x (um)  y (um)  Drop (mV)
     1  u_read.u_asm1.rdata[91]$_DFF_P_       SDFHx1_ASAP7_75t_L     15.42    4.59     15.16
     5  u_read.u_asm0.rdata[114]$_DFF_P_      SDFHx1_ASAP7_75t_L     15.42   13.23     14.77
     8  u_host_tx.u_skid.skid_data[112]       SDFHx1_ASAP7_75t_L     14.07   13.23     14.55
  VSS 1 u_append.u_stage3.u_macro_clock_buffer BUFx8_ASAP7_75t_L    122.47  224.10     16.17

The scan and MBIST simulations and the target check ran on this layout in the
CI run from a clean clone, and passed.
