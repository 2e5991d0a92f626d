Release 1.3
===========

Release 1.3 of ``wcj_top`` mends a fault that stops the log tail for good,
and lays the fixed design out afresh with the released flow. A reading of
release 1.2's RTL against the interface specification found that the tail
stops moving after 128 READs pass while a destage run waits at the backend,
after which a WRITE that needs the space is never answered. Releases 1.0, 1.1
and 1.2 carry the fault. The same reading found a commit latency assertion
that fires on a legal two-bank WRITE, and left three cases open, which this
release decides: one of them, a READ sent OK with data that the log failed to
return, is a fault and is fixed. Release 1.2's ECO is folded into the
sources, so the tree builds one layout again.

The sources start as release 1.2's function exactly: the RTL and testbench
files that the fix has no reason to touch equal release 1.2's patched copy,
and release 1.2's patches were applied to ``rtl/wcj_top.sv``,
``tb/wcj_tb.sv``, ``tb/wcj_model.sv`` and ``design.json`` (commit
``da4812e``). The ECO patches and their sign-off configuration left the tree.
The ECO stage stays in ``flow/eco.mk`` as a stage that takes a named patch
and a start database.

Tests on release 1.2
--------------------

The new tests were written from the specification and first run on release
1.2's RTL (Verilator, as the bench's make rules build it). Sign-off's bench
allows twelve runs, so ``+test`` now takes a list, run one after another with
a core reset between, and the new tests ride in existing runs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - What it checks
     - First failing line on release 1.2
   * - ``log,tail``
     - the stated case (128 READs pass the tail's mark while a run waits at the backend), gather members passing the mark while a READ's data is held 12,000 cycles, the log 75% full with an unaged entry outside the tail's segment, and the two-bank WRITE; TAIL at every CFG_RD against the oldest sector in use, each command answered within a bound, the journal idle after enable clears
     - ``ERROR cycle 292646: CFG_RD tag 2985 reg 0x08 returned 0x0, expected 0x8 to 0x8: the oldest log sector in use is 0x8 and the ports have been quiet for 1024 cycles``; run alone, the two-bank case stops with ``%Error: wcj_top.sv:755: Assertion failed in wcj_tb.dut.g_commit[1]`` at cycle 595
   * - ``stress,random``
     - 15 seeds of random traffic with random backpressure and latency on every port, LOG_SIZE 9 to 12, AGE_LIMIT and RUN_HOLD rewritten during traffic, every command answered within a stated bound and the journal idle within one after enable clears
     - ``ERROR cycle 105610: WRITE tag 1578 lba 0x41e392bf1 count 8 serial 416 has waited 26524 cycles as the oldest command without a response, over the bound of 26523``
   * - ``hazard,cases``
     - a READ whose AXI4 read returns an error (the read data inverted on its way to the block) answered FATAL with no data, a READ whose OK header left before the error sent in full, later commands FATAL; 20,000 cycles of back-to-back READs to one bank with runs retiring from it and a WRITE every 2,000 cycles, each answered within 300 cycles and read back, TAIL moving
     - ``ERROR cycle 52977: read error on a lone READ: READ tag 108 lba 0x000050040 count 2 answered OK with coverage 0x03 and 32 data beats, expected FATAL with no data beats``
   * - ``mbist``
     - five more Marches, each with one word cleared in a chosen set of the 22 macros, so that every macro must report its fail bit exactly
     - passes (release 1.2 tests every macro)

Seeds 1 to 1,600 of the random run on release 1.2 (``make bench-seeds``, 4
at a time) failed 9 times: 4 stalls at LOG_SIZE 9 with ``host_cmd_ready`` low
for good (seeds 31, 188, 596, 875), 3 journals not idle after enable cleared
with TAIL stuck (192, 342, 1234) and 2 commit assertions (260 in
``g_commit[1]``, 368 in ``g_commit[0]``). The seeds that sign-off and CI run
are the seven that fail first, then a mix of log sizes and backend speeds.

The ``mbist`` run's Marches clear a word through the testbench's own SRAM
models (``tb/sram_models``), which behave as the kit macros' models and clear
a word when the bench asks, because sign-off's bench may not reach inside the
design. Two of release 1.2's mutant survivors, BIST request bits of index
wrappers stuck at 0, fail them (``fail bits 0x387078, expected fail bits
0x387878`` and ``0x155545, expected 0x155555``, each in a copy of
``wcj_sram_256x64.sv`` mutated in one instance). The ``pressure`` case of the
tail run kills a third, bit 6 of the age compare stuck at 0 (``WRITE tag 436
lba 0x000330000 count 1 serial 272 reached the backend, though it has not
aged and lay outside the tail's segment while the log was 75% full``). The
fourth, the abort arm of ``req_q`` in ``wcj_mbist`` never taken, was judged
from a reading and a hand-made mutant to change nothing at the ports (after
an abort the request stays high with the wrappers deselected, and the next
March rewrites the word that it touches), but sign-off's own mutant of it
fails ``test=mbist`` in the release's run (below), so that reading was
wrong for sign-off's form of the mutant.

The fixes
---------

``wcj_log_space`` takes the read and gather start counts as marks when the
tail decides a move, and now holds each count that has reached its mark as
done for the rest of the wait, so that a count that runs 128 or more past its
mark while the other waits no longer reads as behind it. The commit latency
assertion in ``wcj_top`` starts a bank's timer only when every bank that the
write inserts into is free. Both faults are as the reading described.

Of the three open cases, the READ error is a fault: the header of a READ left
as soon as its coverage was known and the data path ignores RRESP, so a READ
whose sector read failed was sent OK with the data that the log returned.
``wcj_top`` now passes a READ's coverage to the response path only once its
read has ended (reads end and give their coverage in dispatch order, so a
signed count of ends less coverages taken suffices), and a READ without
covered sectors is not held. Back-to-back uncovered READs are still accepted
at 388 per 1,000 cycles, as before. RUN_HOLD is counted in eighths, within 9/8
of its value, and back-to-back READs hold a retire for at most 8 cycles in
simulation; both are now stated in the interface specification, the first
checked by the window unit testbench's ``holdbound`` run (release 8P + 8 to
9P + 7 cycles after the insert; an entry expiring at age 8 or 10 fails it)
and the second by a new assertion in ``wcj_top`` that no retire waits more
than 32 cycles, seen to fire with retires held 40 cycles after each lookup::

  [55946000] %Error: wcj_top.sv:792: Assertion failed in wcj_tb.dut.g_retire_wait[0]: 'assert' failed.

On the fixed RTL all twelve runs pass (13.7 s of CPU, ``stress,random`` 6.8
s), the workload gives 1,000 beats per 1,000 cycles, and index commit stays
within 8 cycles. Seeds 1 to 1,600 of the random run pass
(``make bench-seeds``, commit ``fcca488``, 4 at a time).

A test with read data inverted on every AXI4 error response also showed that
a destage run whose gather read fails still goes out on the backend stream
with the returned data. The backend stream cannot mark such a run, and the
specification does not say what the backend does with it. It stays open
(design review table, R23).

The layout
----------

The released flow and settings built the fixed RTL from synthesis on
(``make gds``, 8 threads). Two stages needed a change, each called for by its
report:

- The clock tree stage hangs each SRAM's clock buffer on the tree net that
  leaves the fewest of its registers outside their hold windows. For gather
  SRAM 7 that was the clock port's own net (``sram_clocks.txt``: ``7 levels
  up on clk``), a long wire on the port's driver, and the electrical ECO then
  stopped on it (``eco: net clk has no driving cell``, 312.75 ps at the
  buffer's input). The port's net is now left out of the choice, and SRAM 7
  hangs 4 levels up on ``clknet_2_2_0_clk`` with 10 of 266 registers outside.
- The electrical ECO repairs slew at the assembly SRAMs' write-data pins in
  rounds (56, 18, 8, 4, 1 nets over 300 ps). The last net had one load on a
  largest buffer, whose far half of the loads was empty, and the round
  stopped with a Tcl domain error. A repeater now goes halfway to the load of
  such a net. The stage then ended with 88 cells changed and no net over
  300 ps.

.. list-table:: The flow's final stage, extracted wires
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO)
     - Release 1.3
   * - Setup at the slow corner, func and mbist
     - +50.4 ps
     - +71.2 ps
   * - Hold at the fast corner, every mode
     - +11.1 ps
     - +11.1 ps
   * - Placed cells without taps and fill
     - 95,706
     - 95,643
   * - Hold buffers, clock buffers
     - 6,662, 2,084
     - 6,253, 2,286
   * - SLVT share
     - 7.19%
     - 5.8%
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

A first layout of the tail fix alone, before the READ change, placed 92,957
cells with 4,279 hold buffers; the same flow on the final RTL added about
2,000 more hold buffers, so the placed count depends on small changes of the
netlist, and it stays listed against 92,000. ``make equiv`` proved the routed
netlist equal to the fixed RTL in 22 s on 4 threads (877 outputs and 2,798
macro pins compared).

A partial sign-off of this layout (``--only`` the timing, layout and
structure checks, while the SRAM models were being moved) passed slack,
electrical, corners, clocks, sdc, constrained, parasitics, routing, grid,
placement, structure, crossings and equiv, with setup +77.3 ps at SS and hold
+5.9 ps at FF. The worst hold end is ``u_host_rx.u_skid.out_data[33]`` from
input ``host_cmd_data[33]``, whose budget sign-off times against the clock at
the port registers; release 1.2's worst was also an input (``axi_rdata[11]``,
+9.1 ps).

Sign-off from a clean checkout
------------------------------

A clean clone of commit ``d8bee68`` beside the project, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 08:46 to
10:18, with CI running in another clone for its first 22 minutes. It built
the layout to the GDS (routed DEF SHA-256
``8ecac5cddb62303fe902b324035ac9725cf4d19b2f9ceda18036e765a2488cb1``, the
same in the project's build folder and in CI's clone) and signed it off::

  PASS  mutants      2 of 2 items passed, 3860 s
          note: survivor 30 (all): rtl/wcj_age_scan.sv:118: bit 6 of 'bucket[w].ptr ^ tail_q' stuck at 0 ...
          note: survivor 95 (control): rtl/wcj_age_scan.sv:154: '!offer_valid_q' stuck at 0, in the logic of u_age_scan.slot_free
  PASS  gatesim      24 of 24 items passed, 3909 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... power_mw=107.6 period_ns=0.9009 setup_slack_ns=0.077339 hold_slack_ns=0.005949 ...
  SIGNOFF PASS wcj_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed (``signoff: 0 of 6 steps failed``): the
scan shift simulation (16 chains, 23,393 flops), the MBIST simulation with
both planted faults found, the target check (SLVT 5.80%, 5,546 of 95,643
cells; starting utilization 61.93%; the placed count missed and listed;
insertion at SS 302.3 to 372.3 ps, skew 70.0 ps, port registers within 27.4
ps of the mean), the hand-off IR report (VDD 13.87 mV, 2.20%, VSS 12.99 mV,
2.06%, at 1.25 times the power, agreeing with sign-off's 11.100 mV) and the
four-state check. ``runs/signoff.csv`` holds this run's figures; release
1.2's ECO rows left it with the ECO's configuration.

Mutants caught 29 of 30 (96.7%) and 19 of 20 in control logic (95%), against
27 and 17 at release 1.2. Release 1.2's survivors 5, 23, 92 and 101 (two
BIST request bits, a status synchroniser and the MBIST abort arm) now fail
``test=mbist``. Survivor 30 is the age compare's bit 6 in way 0
alone: sign-off mutates each way's compare on its own, and the pressure
case's one unaged entry never sat in way 0. The case now holds four such
entries, one in each way of one bucket (commit ``8cee225``, after the
sign-off), and ``--only mutants`` on that commit caught 30 of 30 and 19 of 20
(``test=log,tail`` catches mutant 30). Survivor 95 moves an offer by a cycle,
which the specification leaves free (design review table, Mutant
survivors). Coverage passed (3 of 3).

The longest gate-level runs took 1,385 s of CPU (``stress,random`` on the
routed netlist, all four starts 1,358 to 1,385 s) and 234 s on the
synthesized netlist; ``review`` took 499 s. The first is over release 1.2's
time-out of 1,200 s (``patience = 2`` doubled it), so ``patience = 3`` gives
3,600 s.

CI and hand-off
---------------

``.ci/run`` on a clean clone of ``d8bee68`` with an empty ``HOME`` passed all
fourteen steps in 1,348 s, beside the sign-off (``ci: 14 passed, 0 failed``).
Its equivalence step proved the routed netlist equal to the RTL in 30 s::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...

``make handoff`` in the sign-off's clone passed every read-back (``handoff:
PASS, 20 views in build/handoff``). The timing models' port slack lies within
0.92 ps of sign-off's at SS (setup at ``axi_wdata[49]``), 0.46 ps at TT and
0.54 ps at FF, against the tolerance of 1.0 ps that releases 1.1 and 1.2
missed at SS by 0.22 ps.

Before and after
----------------

.. list-table:: Whole sign-off of a clean clone of each release
   :header-rows: 1

   * - Figure
     - Release 1.2 (``52a1377``)
     - Release 1.3 (``d8bee68``)
   * - Setup at SS, func and mbist
     - +70.6 ps
     - +77.3 ps
   * - Hold at FF, every mode
     - +9.1 ps (``axi_rdata[11]``)
     - +5.9 ps (``host_cmd_data[33]``)
   * - Hold at TT and SS
     - +15.0 ps, +16.6 ps
     - +13.2 ps, +14.7 ps
   * - Workload power at SS
     - 107.66 mW
     - 107.60 mW
   * - IR drop at 1.25 times, VDD and VSS
     - 2.24%, 2.09%
     - 2.20%, 2.06%
   * - Placed cells
     - 95,706
     - 95,643
   * - SLVT share
     - 7.19%
     - 5.80%
   * - Worst slew at SS
     - 293.0 ps
     - 258.4 ps
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20 (30 of 30 with ``8cee225``)
   * - Tail fault, READ error fault
     - present
     - fixed

What was not run: the sharper pressure case on the netlists (its commit came
after the sign-off), and the new tests on release 1.2's routed netlist.

Release bars
------------

``signoff run signoff/wcj_top.toml --release -j 8`` on the same clone, after
the whole sign-off, passed::

  PASS  mutants      2 of 2 items passed, 4017 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcj_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI on a clean clone of ``0822863`` (the sharper pressure case and these
records) passed fourteen of fourteen steps in 1,356 s, and its mutant check
left only survivor 95.
