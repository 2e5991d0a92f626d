Release 1.0
===========

Release 1.0 of ``wcj_top`` is the layout of commit ``a7128b3``, signed off by
the whole sign-off run of a clean clone (*Whole sign-off at closure*). Its RTL
is the one frozen at commit ``8e678e3``. The hand-off views are built by
``make handoff`` after ``make signoff`` and are not committed.

Sign-off from a clean checkout
------------------------------

Two whole runs were made from clean clones with empty build folders.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Differences from the README of its commit
   * - early
     - ``fc3fa1f``
     - SIGNOFF FAIL on ``record`` alone, 28 checks passed
     - setup +46.2 ps and hold +8.0 ps against +17.8 and +6.4 ps in the README and the record; slew met against 10 pins over; the lock not compared (N/A), because the clone lay outside the project's folder
   * - closure
     - ``a7128b3`` (records of ``01e9264``)
     - SIGNOFF PASS, 29 checks passed
     - none: the README was brought to this run's figures in the commit that holds this record

Each difference of the early run was fixed. The README and the integration
notes now give the closure figures. The record of sign-off's figures was
renewed from run ``se3`` on the closure layout, and the closure run's
``record`` check passed against it. The closure clone lay beside the project
so that the lock was compared, and it passed.

Hand-off views
--------------

``make handoff THREADS=4`` in the closure clone, after its sign-off, wrote
the 20 views of the integration notes in 2.5 minutes, and every read-back
passed:

.. code-block:: text

  handoff: lef: routed 1444 nets to the block's pins, 0 router violations, 0 wiring faults
  handoff: liberty: ss: 1440 ports compared, 2 not held (rst_n, trst_n), largest difference -0.74 ps (setup at axi_wdata[63]), tolerance 1.00 ps
  handoff: liberty: ff: 1440 ports compared, 2 not held (rst_n, trst_n), largest difference -0.46 ps (setup at axi_wdata[63]), tolerance 1.00 ps
  handoff: timing: func_ss setup 55.2 ps, hold 20.3 ps; the flow's slow 55.2 ps, 20.3 ps
  handoff: timing: func_ff setup 211.2 ps, hold 8.4 ps; the flow's fast 211.2 ps, 8.4 ps
  handoff: equiv: PASS
  scan_sim.log:SCAN PASS
  mbist_sim.log:MBIST PASS
  handoff: PASS, 20 views in build/handoff

The timing read-back matches the flow's final stage, whose extraction is
the platform's, not sign-off's (+74.7 ps and +8.1 ps). The TT model passed
its port check as well. DRC and LVS were not run again on the copied GDS,
which is the file that sign-off judged.

Open
----

Nothing stands in ``signoff/pending``. The items that the README lists as
open are not sign-off misses: the placed count above the specification's
80,000, the four mutant survivors that sign-off's own check counts, the
SRAMs' black-box layout and typical-only timing, the testbench's stop at
cycle 0 from two of seven random start states, and the flow's disagreement
with sign-off on the hold of a tapped SRAM, which kept that change out.
