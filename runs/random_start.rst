Random start states of the top-level testbench
==============================================

The release record listed one open weakness of the testbench: from some
random start states of the simulator, every run stopped at cycle 0, before
the reset had acted. This record traces it.

Cause
-----

Only the reset synchroniser (``wcj_reset_sync``) and the TAP clear
asynchronously, on the falling edge of ``rst_n`` and ``trst_n``; every
other register resets synchronously from the synchroniser's output. At power
on the testbench drove both resets low at time 0. The simulator starts each
variable at a random value, and where that value was already 0 the reset
never fell, so the simulator never ran the asynchronous clear: the
synchroniser kept its random state until the first clock edge. Silicon clears
while the reset is low, with or without an edge. With a random 1 on the
synchroniser's output, the handshake gates were open and the core's
synchronous reset was off in the first cycle, so:

- the port monitor saw handshake outputs high while ``rst_n`` was low
  (``ERROR cycle 0: host_cmd_ready is 1 while rst_n is low``), or
- an RTL assertion, enabled because the core reset was off, fired on random
  FIFO or merge state (``wcj_fifo.sv:48`` in ``u_log_space.u_pending``,
  ``wcj_index_merge.sv:344`` in ``u_bank0.u_merge``).

The fault is in the testbench's stimulus, not in the RTL: the RTL's clear is
level-sensitive in silicon, and sign-off's gate-level runs, which start from
random states as well, passed on both netlists.

Fix
---

``power_on`` in the top-level testbench now drives both resets high for
1 ps and then low, so that they fall at time 0 and the asynchronous clear
acts at once, as it does in silicon. Nothing else in the testbench or the
RTL changed.

Runs
----

Both benches were built in Verilator as sign-off builds its bench
(``--x-initial unique --x-assign unique``), and all eleven runs of the bench
were run from the all-ones start (``+verilator+rand+reset+1``) and from the
random starts 1 to 8 (``+verilator+rand+reset+2 +verilator+seed+N``):

.. list-table::
   :header-rows: 1

   * - Testbench
     - Starts that pass all eleven runs
     - Starts that fail
   * - before the fix (commit ``f1943b4``)
     - all ones, 1, 2, 4, 6, 7
     - 3 and 8 (an RTL assertion at cycle 0), 5 (port monitor at cycle 0),
       each in all eleven runs
   * - after the fix
     - all ones, 1 to 8 (99 of 99 runs)
     - none

The ``disable`` run also passed from random starts 1 to 20 after the fix.
``signoff run signoff/wcj_top.toml --only design,bench`` passed both groups
with the fixed testbench. The fixed testbench's mutant, coverage and
gate-level results come from the whole sign-off run that the README names.
