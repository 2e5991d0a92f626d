Release 1.5
===========

Release 1.5 of ``wcj_top`` is release 1.4's RTL and constraints, synthesized
and laid out again with two changes of the flow, so that the placed count
meets the project's bar of 92,000 cells. Release 1.4 held 94,925.

Where the cells came from
-------------------------

Counted by instance name on release 1.4's databases (the build of the whole
sign-off of a clean clone of ``f7cdde5``, whose routed DEF is release 1.4's;
a router session on each stage's database, not part of the flow), synthesis
gave 76,364 cells and the placement stage's database held 85,903, of which
6,855 were named ``rebuffer``, 1,428 were port buffers and 1,074 scan enable
buffers. The placement log shows that timing-driven global placement ran its
own repair passes on the unfinished placement and kept what they added,
464.1 um2 (+3.26%) and then 110.3 um2 (+0.75%) of cell area, 574.5 um2
(+4.03%) in all (the log lines are in the tools' README, Log excerpts of
release 1.5), while the repair after placement found only 29 slew violations
and added 249 buffers, and timing repair added 601 buffers and removed
1,055. The placer keeps such buffers while the overflow is under
``-keep_resize_below_overflow``, 1 by default, so at every pass.

Trials
------

Trial A ran the flow from placement, with the earlier stages copied from
the same build, and trial B from synthesis in an empty build folder, each on
8 threads in a clone of its own.

.. list-table:: Cells without taps and fill, and the flow's own timing (setup at SS, hold at FF) at each stage
   :header-rows: 1

   * - Stage
     - Release 1.4 (``3e80200``)
     - A: the placer keeps none of its repair buffers, release 1.4's netlist
     - B: A with synthesis at effort high
   * - synthesis
     - 76,364
     - 76,364
     - 72,162
   * - placement, after timing repair
     - 85,903; +40.1 ps
     - 83,430; +46.6 ps
     - 79,761; +13.4 ps
   * - clock tree, after repair
     - 94,057; +48.8 ps, +6.3 ps
     - 91,641; +61.4 ps, +6.5 ps
     - 87,802; +50.6 ps, +5.8 ps
   * - global route, after repair
     - 94,540; +75.6 ps, +3.4 ps
     - 92,100; +67.6 ps, +3.2 ps
     - 89,114; +68.4 ps, +3.1 ps
   * - final stage
     - 94,925; +82.1 ps, +11.1 ps
     - 92,281; +82.6 ps, +11.1 ps
     - 89,412; +70.8 ps, +11.1 ps
   * - hold buffers, clock buffers (final)
     - 5,557, 1,891
     - 4,823, 2,092
     - 4,866, 1,977

In trial A (``PLACE_KEEP_RESIZE = 0``, which left the placer's own repair
passes no added area), the repair after placement found 1,288 slew violations
and added 2,501 buffers. Setup before timing repair fell from -39.8
to -175.5 ps at placement, and the later stages' repair made it up: setup at
the final stage is +82.6 ps, as at release 1.4. The global route ended with
no overflow, and detailed routing with no router or antenna violation. The
count, 92,281, still missed the bar by 281.

Trial B added synthesis at effort high (``SYNTH_EFFORT``, see the tools'
README), which builds at high and at medium and keeps the better; the
build at high stood, and synthesis rated the build at medium 1.1% worse
(log line in the tools' README). The netlist has the same 23,518 registers
and 4,202 fewer cells, and synthesis estimates the clock met with 1 ps to
spare, where it had estimated it missed by 3 ps. The repair after placement
found 1,662 slew violations and added 3,089 buffers. The final stage holds
89,412 cells, 2,588 under the bar, with setup +70.8 ps and hold +11.1 ps,
no overflow at global route, and no router or antenna violation. The
equivalence check of the routed netlist against the RTL (``make equiv``,
4 threads) passed in 23 s (877 outputs and 2,798 macro pins compared), and
sign-off's timing checks on that layout (``signoff run --only
slack,electrical -j 8``) passed with setup +75.9 ps and hold +8.6 ps::

  PASS  slack        63 of 63 items passed, 718 s
  figures: period_ns=0.9009 setup_slack_ns=0.075926 hold_slack_ns=0.008589

``make hold-report`` on trial B's final database counts its hold buffers by
chain::

  hold-buffers: 4866 hold buffers in 2444 chains

.. list-table::
   :header-rows: 1

   * - Chain starts at
     - Chain ends on
     - Release 1.4
     - Trial B
   * - logic
     - register D
     - 2,892
     - 2,309
   * - register
     - register SI
     - 1,221
     - 883
   * - input port
     - logic
     - 322
     - 616
   * - logic
     - output port
     - 7
     - 555
   * - macro
     - register D
     - 733
     - 39
   * - other kinds
     - 
     - 382
     - 464

Scan shift hops between leaves were also measured on trial A's clock tree
database (the clock arrival of each flop at FF, estimated wires, a router
session not part of the flow): of 23,401 hops, 2,420 join different leaves;
the clock tree stage's hold repair put 603 buffers on them and one on a hop
within a leaf. The arrival differences of those hops lie mostly within
10 ps either way (964 from -10 to 0 ps took 82 buffers, 1,051 from 0 to
10 ps took 287, and 178 from 10 to 20 ps took 184), so no order of leaves
that keeps the chains' wire short was expected to remove many of them, and
none was tried.

The release
-----------

Trial B became the release: the placement setting in ``f55bb2e``, the
synthesis effort in ``6aa29f1`` (with a comment in the synthesis script that
trial B did not have) and the placed count's row taken out of
``signoff/pending`` in ``e239d5f``. The RTL, the constraints and every other
stage and setting are release 1.4's.

Sign-off from a clean checkout
------------------------------

A clean clone of commit ``e239d5f`` beside the project, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 13:10 to
14:21 (70.6 min), with nothing else running. It built the layout to the GDS
(routed DEF SHA-256
``fcd9bcd26483dfa9889f38fdc89fdede26d4a0580fba885c75f7a2632067c1c9``, the
same as trial B's) and signed it off::

  PASS  slack        63 of 63 items passed, 1506 s
  PASS  gatesim      24 of 24 items passed, 3463 s
  PASS  mutants      2 of 2 items passed, 3706 s
          note: survivor 95 (control): rtl/wcj_age_scan.sv:154: '!offer_valid_q' stuck at 0, in the logic of u_age_scan.slot_free
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... synth_cells=72140 ... power_mw=107.57 period_ns=0.9009 setup_slack_ns=0.075926 hold_slack_ns=0.008589 ...
  SIGNOFF PASS wcj_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed (``signoff: 0 of 6 steps failed``): the
scan shift simulation (16 chains, 23,417 flops), the MBIST simulation with
both planted faults found, the target check (SLVT 8.88%, 7,944 of 89,412
cells; placed cells 89,412, at most 92,000, met; starting utilization
61.60%; insertion at SS 294.0 to 370.7 ps, skew 76.7 ps, port registers
within 30.6 ps of the mean, window 45 ps), the hand-off IR report (VDD 14.03
mV, 2.23%, VSS 12.94 mV, 2.05%, at 1.25 times the power, agreeing with
sign-off's 11.225 mV at the workload's power) and the four-state check.
``runs/signoff.csv`` holds this run's figures.

Setup at SS is +75.9 ps in func and mbist (``u_window.state[1]`` to
``u_gather.ready_q``), and hold +8.6 ps at FF in every mode, at the input
``host_cmd_data[32]`` (+15.0 ps at TT, +13.9 ps at SS). The worst slew is
256.8 ps at SS (limit 320 ps). Coverage is 1,900 of 1,911 lines and 829 of
852 branches, and mutants caught 30 of 30 and 19 of 20 in control logic, as
at release 1.4, since the RTL and the bench did not change. The longest
gate-level run took 1,372 s of CPU (``stress,random`` on the routed
netlist), inside ``patience = 3``.

Before and after
----------------

.. list-table:: Whole sign-off of a clean clone of each release
   :header-rows: 1

   * - Figure
     - Release 1.4 (``3e80200``)
     - Release 1.5 (``e239d5f``)
   * - Cells after synthesis (sign-off's count)
     - 76,342
     - 72,140
   * - Placed cells
     - 94,925
     - 89,412
   * - Setup at SS, func and mbist
     - +80.6 ps
     - +75.9 ps
   * - Hold at FF, every mode
     - +8.1 ps (``host_cmd_data[158]``)
     - +8.6 ps (``host_cmd_data[32]``)
   * - Hold at TT and SS
     - +14.9 ps, +14.1 ps
     - +15.0 ps, +13.9 ps
   * - Workload power at SS
     - 106.91 mW
     - 107.57 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 2.46%, 1.88%
     - 2.23%, 2.05%
   * - SLVT share
     - 9.07%
     - 8.88%
   * - Cell area, wire length
     - 15,907 um2, 1.153 m
     - 15,809 um2, 1.191 m
   * - Worst slew at SS
     - 260.4 ps
     - 256.8 ps
   * - Timing exceptions
     - 30
     - 30
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The power rose by 0.66 mW although the cells fell by 5,513. Sign-off's
breakdown, against that of the whole sign-off of a clean clone of
``f7cdde5`` (release 1.4's layout): by kind, switching power rose by
0.46 mW, with 3.3% more wire (1.191 m against 1.153 m), and internal power by
0.25 mW, while leakage fell by 0.05 mW; by group, the clock network rose by
0.30 mW (1,977 clock buffers against 1,891) and combinational cells by
0.31 mW. The cause of the longer wire was not traced.

Hand-off
--------

``make handoff THREADS=4`` in the sign-off's clone, beside the release bars,
passed every read-back in 2.4 minutes (``handoff: PASS, 20 views in
build/handoff``). The timing models' port slack lies within 0.95 ps of
sign-off's at SS (setup at ``scan_out[10]``), 0.45 ps at TT and 0.50 ps at
FF, against the tolerance of 1.0 ps. Its MBIST access file gives ``done``
after 2,569 ``clk`` cycles and ``busy`` clear after 2,827, as at release 1.4.

CI
--

``.ci/run`` on a clean clone of ``e239d5f`` with an empty ``HOME`` passed all
fourteen steps in 1,383 s (``ci: 14 passed, 0 failed``), beside the release
bars, and built the same routed DEF (``fcd9bcd2...``). A first start of the
same clone under ``env -i``, which also cleared the machine's ``FLOW_HOME``,
ended with exit 2: ``function`` passed, and the steps that its log showed
before the rerun overwrote it (``unit-window`` to ``scan-sim``) failed, the
synthesis with ``no files matched glob pattern
"/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_*.lib.gz"``.
``.ci/run`` takes the open flow's folder from the environment and does not
set it itself. It was run again with only ``HOME`` replaced. CI of a clean
clone of ``b5622ce`` (these records and the two bench cases of record
*Interface rules in the top-level testbench*) passed fourteen of fourteen in
1,169 s with nothing else running, with the same routed DEF.

Release bars
------------

``signoff run signoff/wcj_top.toml --release -j 6 --out build/signoff/release``
on the same clone, after the whole sign-off and beside ``make handoff`` and
CI, passed from 14:21 to 15:53::

  PASS  gatesim      24 of 24 items passed, 5336 s
  PASS  mutants      2 of 2 items passed, 5462 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcj_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was not run or not traced
------------------------------

- The cause of the 3.3% longer wire and of the 0.66 mW more power.
- Why the hold buffers behind input ports (616) and ahead of output ports
  (555) rose at trial B against release 1.4 (322 and 7); the port budgets
  did not change, and the chains were counted, not traced.
- An order of the scan chains by clock arrival, which the measured arrival
  differences did not promise to pay.
- Synthesis at effort max, and either change alone at other thread counts.
