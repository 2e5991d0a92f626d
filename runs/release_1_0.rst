Release 1.0
===========

Release 1.0 of ``wcj_top`` is commit ``9d63da2``. Later commits add run
records, documents, a check of the routed net names and make rules of the
hand-off, and leave the RTL, the constraints and the flow's stages as they
are, so the flow rebuilds the same layout from them (section Third clean
checkout). The release's layout is the one of commit ``a7128b3``, rebuilt unchanged (the
same DEF, SHA-256 ``6480b1b7471b...``), and its RTL is the one frozen at
commit ``8e678e3``. A first cut, commit ``b3ee953``, was followed by a fix of
the testbench's power-on and a comparison of the hand-off timing models with
sign-off (section Second clean checkout), so the release moved to the commit
that holds both; the whole sign-off run of a clean clone of commit
``a10c2f9``, which differs from the release only in its records and
documents, gave SIGNOFF PASS. The hand-off views are built by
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

Second clean checkout
---------------------

Four more runs were made from clean clones with empty build folders after
the first cut.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Differences from the README of its commit
   * - whole sign-off, ``make signoff THREADS=4``
     - ``f1943b4``
     - SIGNOFF PASS, 28 checks passed, in 91 minutes with the flow; scan shift, MBIST, target check and IR report passed
     - the lock not compared (N/A), because the clone lay outside the project's folder; every figure equal to the README's
   * - CI, ``.ci/run`` with an empty ``HOME``
     - ``f1943b4``
     - 12 of 12 steps passed in 1,080 s on 8 threads, beside the sign-off run on 4
     - the README gave no time for the twelve steps; it now gives this one
   * - sign-off's function groups (design, bench, coverage, gatesim, mutants) with the fixed testbench
     - ``a10c2f9``
     - all five passed; the same four mutant survivors (4, 23, 94, 99)
     - none
   * - whole sign-off, ``make signoff THREADS=4``, clone beside the project
     - ``a10c2f9``
     - SIGNOFF PASS, 29 checks passed (lock included), in 86 minutes with the flow; scan shift, MBIST, target check and IR report passed
     - none: every figure equal to the README's

The flow rebuilt the same DEF in both clones. The lines of the last run:

.. code-block:: text

  figures: ... synth_cells=86619 die_area_um2=68095 core_area_um2=66961 cell_area_um2=16452 wire_length_um=1.1364e+06 power_mw=122.61 period_ns=0.9009 setup_slack_ns=0.074729 hold_slack_ns=0.008066 timed_endpoints=1.515e+05 exceptions=32 excepted_endpoints=234 max_delays_ns=10.901
  SIGNOFF PASS wcj_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan-sim: PASS
  mbist-sim: PASS
  check-targets: met slvt_share, 8.58% SLVT (8868 of 103402 cells), at most 25%
  check-targets: met starting_utilization, 61.65%, within 1 point below 62%
  check-targets: met port_clock_skew, 4 clock and corner checks, 0 outside the window
  ir-report: VDD 14.92 mV, 2.37% of the supply at 1.25 times the power, limit 3.0%, met
  ir-report: VSS 17.40 mV, 2.76% of the supply at 1.25 times the power, limit 3.0%, met

Two changes landed between the first cut and this run. The testbench now
gives the resets a falling edge at power-on, which ended its stop at cycle 0
from some random start states (record Random start states of the top-level
testbench). The hand-off's model read-back now also compares each model with
the whole sign-off run's worst path at every port. ``make handoff
THREADS=8`` in the last clone wrote the 20 views in 2.4 minutes, and every
read-back passed:

.. code-block:: text

  handoff: liberty: ss: against sign-off at 2859 port checks, the driven model gives at most 13.38 ps more slack (hold at host_cmd_data[96]), at most 60.71 ps less (setup at host_cmd_data[140])
  handoff: liberty: tt: against sign-off at 2859 port checks, the driven model gives at most 9.04 ps more slack (hold at host_cmd_data[96]), at most 44.39 ps less (hold at be_data[52])
  handoff: liberty: ff: against sign-off at 2860 port checks, the driven model gives at most 6.80 ps more slack (setup at axi_rdata[158]), at most 35.78 ps less (hold at be_data[52])
  handoff: PASS, 20 views in build/handoff

The step that takes sign-off's port figures was seen to fail on three bad
inputs, each run by hand: a report whose verdict was changed to FAIL, a file
other than the DEF that sign-off judged, and a sign-off folder without the
timing tables::

  handoff: signoff ports: FAIL sign-off's verdict in .../report.json is FAIL, not that of a whole run that passed or left only listed misses
  handoff: signoff ports: FAIL sign-off judged build/wcj_top/final/wcj_top.def, whose SHA-256 is not that of .../README.rst
  handoff: signoff ports: FAIL sign-off timed no func at SS: .../timing/func/SS/sta.tsv is missing

The models give more hold slack than sign-off at most inputs, by up to
13.4 ps at SS and 6.6 ps at FF. This is listed as open, and the integration
notes tell the chip team to keep that margin (section Hand-off views). After
the release it was split by cause (record Parasitics of the flow against
sign-off's): sign-off's driver on the clock ports, which the models leave
out by design, and the router's extraction, which alone gives up to 7.1 ps at
SS and 3.5 ps at FF.

After the release, CI gained the check that no net takes an instance's
name, and ``.ci/run`` with an empty ``HOME`` passed all thirteen steps in a
clean clone of commit ``a4cbf54`` in 976 s on 8 threads. The lock check was
not applicable there (N/A), since the clone lay outside the project's
folder.

Third clean checkout
--------------------

A clone of commit ``098cdb0`` beside the project, with an empty build
folder, ran ``make signoff THREADS=4`` in 88 minutes: 10 minutes of flow to
the GDS, 76 of sign-off and one of the scripts after it. It rebuilt the same
DEF (SHA-256 ``6480b1b7471b...``), and sign-off passed with the same
figures:

.. code-block:: text

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 777 s
  PASS  slack        63 of 63 items passed, 1744 s
  PASS  electrical   19 of 19 items passed, 1738 s
  PASS  drc          3 of 3 items passed, 4090 s
  PASS  mutants      2 of 2 items passed, 4246 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcj_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... synth_cells=86619 die_area_um2=68095 cell_area_um2=16452 wire_length_um=1.1364e+06 power_mw=122.61 setup_slack_ns=0.074729 hold_slack_ns=0.008066
  scan-sim: PASS
  mbist-sim: PASS
  check-targets: PASS
  ir-report: VDD 14.92 mV, 2.37% of the supply at 1.25 times the power, limit 3.0%, met
  ir-report: VSS 17.40 mV, 2.76% of the supply at 1.25 times the power, limit 3.0%, met

The ``signoff`` target of that commit did not yet run the four-state check,
so ``make xcheck`` ran after it in the same clone and passed
(``xcheck: PASS``). From commit ``18a076b`` on, ``make signoff`` runs it.
``make handoff THREADS=8`` then wrote the 20 views in under 3 minutes, and
every read-back passed with the lines of the second clean checkout, to the
hundredth of a ps. Every figure equals the README's.

Sign-off was then run once more in the same clone with its release bars,
under which an open item fails, into a folder of its own
(``signoff run signoff/wcj_top.toml --release -j 4 --out
build/signoff-release``). It passed in 78 minutes with the same figures:

.. code-block:: text

  PASS  drc          3 of 3 items passed, 4480 s
  PASS  mutants      2 of 2 items passed, 4686 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... synth_cells=86619 die_area_um2=68095 ... power_mw=122.61 period_ns=0.9009 setup_slack_ns=0.074729 hold_slack_ns=0.008066
  SIGNOFF PASS wcj_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its DRC deck ran on the same 143 of the die's 713 windows as the run
without the bars. To check more of the die, sign-off's DRC alone was run six
more times in the same clone, each with another draw of windows and a folder
of its own (``--only drc --seed N`` for N of 2 to 7, 21 to 23 minutes each
on 4 cores). Every draw passed (``PASS drc 3 of 3 items passed``). Counted
from the shapes of the window files, the seven draws together covered about
360 of the 713 windows, so about half of the die was not checked by the
deck. The router reports no violation over the whole die.

Beside that run, ``.ci/run`` with an empty ``HOME`` passed all thirteen
steps in a clean clone of commit ``3a70ef8`` in 1,051 s on 8 threads
(``ci: 13 passed, 0 failed``).

Open
----

Nothing stands in ``signoff/pending``. The items that the README lists as
open are not sign-off misses: the placed count above the specification's
80,000, the four mutant survivors that sign-off's own check counts, the
SRAMs' black-box layout and typical-only timing, and the timing models'
extra hold slack at the inputs against sign-off. The testbench's stop at
cycle 0 from some random start states, open at the first cut, was traced and
fixed. The flow's disagreement with sign-off on the hold of a tapped SRAM,
also open at the first cut, was traced after the release to the trial's net
names (record Setup margin and hold buffers after the clock tree, SRAM taps); the
taps stay out for their smaller hold margin at FF.
