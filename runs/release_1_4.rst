Release 1.4
===========

Release 1.4 of ``wcj_top`` mends two faults of the MBIST control and times
the BIST select, which the constraints had held constant, and lays the fixed
design out afresh with the released flow. A reading of release 1.3 against
the interface specification, with simulation, found that a command beat
taken on the clock edge on which an MBIST start is decided is not seen by
that decision, and that ``done`` and ``fail`` cross into ``tck`` together, so
a scan can show a completed March with ``fail`` clear. The same reading found
that func and mbist held the select by case analysis, although it is a core
register that switches at speed.

Tests on release 1.3
--------------------

The tests were written from the specification and first run on release
1.3's RTL (commit ``3380f7f`` with the tests of commits ``e7a7a1a`` and
``9735a6e``, Verilator as the bench's make rules build it). Sign-off's bench
allows twelve runs, so the new test rides in the hazard run.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What it checks
     - First failing line on release 1.3
   * - ``hazard,cases,mbist_race``
     - 18 cases: a CFG_RD of STATUS, a CFG_WR of AGE_LIMIT and a one-sector WRITE header, each offered first on edge 1 to 6 after the ``tck`` fall in Update-DR that raises ``run``; MBIST_STATUS exactly (0x8 refused or 0x2 done), every response, ``host_cmd_ready`` edge by edge (never low for edges 1 and 2, low on edge 4 alone for edge 3, one low stretch from edge 4 otherwise), and STATUS exactly 0x1 after every reset
     - ``ERROR cycle 88547: CFG_RD tag 6863 reg 0x02 shows bist_busy while commands are accepted``; all three commands fail at edge 3 and pass at every other edge, and the WRITE's last payload beat is taken on edge 2,845
   * - ``mbist``
     - two assertions in the MBIST controller, that ``fail`` and the SRAM fail bits hold while ``done`` is set, exercised by the run's five Marches with a word cleared in chosen macros, each ending with ``fail`` set
     - ``[75321000] %Error: wcj_mbist.sv:176: Assertion failed in wcj_tb.dut.u_test.u_mbist: 'assert' failed.``

The bench reaches the design through its ports only, so the order of
``done`` and ``fail`` is checked by the assertions in the RTL, where the
crossing starts. In the zero-delay simulation both bits always reach the TAP
on the same ``tck`` edge, so no scan in simulation can show the fault. The
crossing's own bound is timed by sign-off.

Timed without its case analysis on release 1.3's routed database (a timing
session on the final stage's database with the flow's extraction at the slow
corner, not part of the flow), the select's worst path missed setup by
250.6 ps, with a total of -210,282 ps::

  Startpoint: u_test.u_mbist.sel_q$_DFFE_PP_
  Endpoint: u_append.u_stage2.wdata_n_q[67]$_DFFE_PP_
     1    5.1   35.9   35.8  477.3 ^ u_test.u_mbist_sel_buf/Y (BUFx2_ASAP7_75t_L)
                            1420.0   data arrival time
                            -250.6   slack (VIOLATED)

The fixes
---------

A rise of ``run`` that passes the start check now raises a hold register
(``bist_hold``) instead of starting the March. The hold closes
``host_cmd_ready`` and the index banks' read slots for one cycle, and the
controller checks ``start_allowed`` again on the next edge. A beat taken on
the edge of the first check has reached the host interface's quiet signals
by then, so the start is refused, with ``refused`` set and nothing else
changed. Otherwise the March starts on that edge, with ``bist_busy`` and the
select, as before.

``fail`` is loaded from the SRAM fail bits two core cycles before ``done``
rises, and a start clears it two cycles after ``done`` falls, on the edge on
which the wrappers clear their fail bits. Each status bit crosses on its own
synchroniser within one core period, so a capture that shows ``done`` shows
the final ``fail``. ``busy`` falls after ``done`` once the index clear ends,
and the specification now says so in place of calling every status bit
stable.

The constraints hold the select in no mode. Each SRAM wrapper takes the
select into its BIST bus register, whose other bits it already registered,
so the select has a full cycle to cross the die, and the index banks close
their slots from ``bist_hold``, which rises a cycle ahead of the select and
is a plain register. The mode buffer ``u_test.u_mbist_sel_buf``, which
existed only so that the constraints could name its pin, is gone, and with
it the flow's list of cells to keep: the floorplan stage looked it up by name
and would stop on the new netlist.

On the fixed RTL all twelve runs pass (``make bench``, 4 at a time), the
workload gives 1,000 beats per 1,000 cycles, and index commit stays within 8
cycles. Between the tests' commits and the fix's, ``signoff/pending`` held a
``wcj_top:bench`` row, which the locked list allows until the mend lands; the
fix's commit removed it.

The layout
----------

The released flow and settings built the fixed RTL from synthesis on
(``make route``, 8 threads). Synthesis gave 76,364 cells with 23,518
registers (24 more than release 1.3: the 22 wrappers' select registers, the
hold register and the delayed clear of ``fail``). No stage needed a change
beyond the list of kept cells above.

.. list-table:: The flow's final stage, extracted wires
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at the slow corner, func and mbist
     - +71.2 ps
     - +82.1 ps
   * - Hold at the fast corner, every mode
     - +11.1 ps
     - +11.1 ps
   * - Placed cells without taps and fill
     - 95,643
     - 94,925
   * - Hold buffers, clock buffers
     - 6,253, 2,286
     - 5,557, 1,891
   * - SLVT share
     - 5.8%
     - 9.1%
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

On that layout, timed in the same kind of session at the slow corner, the select register's
worst setup path (to the gather wrappers' BIST bus registers) has +446.2 ps,
the wrappers' select registers +176.9 ps to their input registers, and
``bist_hold`` +165.8 ps (to ``u_bank0.u_way1.addr_q[1]``); their worst hold
ends have +74.6, +40.2 and +70.3 ps. Sign-off's ``slack`` and ``electrical``
checks on it (``--only slack,electrical``) passed, with setup +80.6 ps and
hold +8.1 ps.

Sign-off from a clean checkout
------------------------------

A clean clone of commit ``3e80200`` beside the project, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 23:37 to
01:01, with CI running in another clone for its first 26 minutes. It built
the layout to the GDS (routed DEF SHA-256
``01a88813da3e5895f0cf3521045d5fe5553d58aaf780ee6f30056f786eec1abe``, the
same in the project's build folder and in CI's clone) and signed it off::

  PASS  slack        63 of 63 items passed, 2257 s
  PASS  gatesim      24 of 24 items passed, 4208 s
  PASS  mutants      2 of 2 items passed, 4413 s
          note: survivor 95 (control): rtl/wcj_age_scan.sv:154: '!offer_valid_q' stuck at 0, in the logic of u_age_scan.slot_free
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... power_mw=106.91 period_ns=0.9009 setup_slack_ns=0.08057 hold_slack_ns=0.008063 ...
  SIGNOFF PASS wcj_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed (``signoff: 0 of 6 steps failed``): the
scan shift simulation (16 chains, 23,417 flops), the MBIST simulation with
both planted faults found, the target check (SLVT 9.07%, 8,609 of 94,925
cells; starting utilization 61.85%; the placed count missed and listed;
insertion at SS 320.3 to 393.4 ps, skew 73.1 ps, port registers within 32.1
ps of the mean), the hand-off IR report (VDD 15.51 mV, 2.46%, VSS 11.86 mV,
1.88%, at 1.25 times the power, agreeing with sign-off's 12.407 mV) and the
four-state check. ``runs/signoff.csv`` holds this run's figures. The timing
exceptions fell from 32 to 30, the two case analyses of the select.

Setup at SS is +80.6 ps in func and mbist, and hold +8.1 ps at FF in every
mode, at the input ``host_cmd_data[158]`` (+14.1 ps at SS, +14.9 ps at TT).
The worst slew is 260.4 ps at SS (``rebuffer2326``, limit 320 ps). Mutants
caught 30 of 30 and 19 of 20 in control logic. The one survivor, mutant 95,
moves an offer by a cycle, which the specification leaves free (design
review table, Mutant survivors). The longest gate-level run took 1,462 s of
CPU (``stress,random`` on the routed netlist), inside ``patience = 3``.

CI and hand-off
---------------

``.ci/run`` on a clean clone of ``3e80200`` with an empty ``HOME`` passed all
fourteen steps in 1,565 s, beside the sign-off (``ci: 14 passed, 0
failed``); its mutant check took 425 s and left only survivor 95. CI on a
clean clone of ``5ede2cf`` (these records) passed fourteen of fourteen in
1,152 s with nothing else running, with the same routed DEF.

``make handoff`` in the sign-off's clone passed every read-back (``handoff:
PASS, 20 views in build/handoff``). The timing models' port slack lies within
0.63 ps of sign-off's at SS (hold at ``axi_wdata[115]``), 0.81 ps at TT and
0.31 ps at FF, against the tolerance of 1.0 ps. Its MBIST access file gives
``done`` after 2,569 ``clk`` cycles and ``busy`` clear after 2,827.

Before and after
----------------

.. list-table:: Whole sign-off of a clean clone of each release
   :header-rows: 1

   * - Figure
     - Release 1.3 (``d8bee68``)
     - Release 1.4 (``3e80200``)
   * - Setup at SS, func and mbist
     - +77.3 ps (select held)
     - +80.6 ps (select timed)
   * - Hold at FF, every mode
     - +5.9 ps (``host_cmd_data[33]``)
     - +8.1 ps (``host_cmd_data[158]``)
   * - Hold at TT and SS
     - +13.2 ps, +14.7 ps
     - +14.9 ps, +14.1 ps
   * - Workload power at SS
     - 107.60 mW
     - 106.91 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 2.20%, 2.06%
     - 2.46%, 1.88%
   * - Placed cells
     - 95,643
     - 94,925
   * - SLVT share
     - 5.80%
     - 9.07%
   * - Worst slew at SS
     - 258.4 ps
     - 260.4 ps
   * - Timing exceptions
     - 32
     - 30
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Start race, status crossing, select untimed
     - present
     - fixed

What was not run: the new tests on release 1.3's netlists, and a check of
the TAP's view of ``done`` and ``fail`` with real crossing delays, which no
simulation here models; the order rests on the RTL assertions and on
sign-off's timing of the crossing bound.

Release bars
------------

``signoff run signoff/wcj_top.toml --release -j 8`` on the same clone, after
the whole sign-off and beside ``make handoff``, passed from 01:22 to 02:40::

  PASS  mutants      2 of 2 items passed, 4236 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcj_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

