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
   * - ``review,cases``
     - TO BE FILLED
     - TO BE FILLED
   * - ``mbist``
     - five more Marches, each with one word cleared in a chosen set of the 22 macros, so that every macro must report its fail bit exactly
     - passes (release 1.2 tests every macro)

Seeds 1 to 1,600 of the random run on release 1.2 (``make bench-seeds``, 4
at a time) failed 9 times: 4 stalls at LOG_SIZE 9 with ``host_cmd_ready`` low
for good (seeds 31, 188, 596, 875), 3 journals not idle after enable cleared
with TAIL stuck (192, 342, 1234) and 2 commit assertions (260 in
``g_commit[1]``, 368 in ``g_commit[0]``). The seeds that sign-off and CI run
are the seven that fail first, then a mix of log sizes and backend speeds.
