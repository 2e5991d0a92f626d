Design review cases in the top-level testbench
==============================================

Three cases of the design review table were covered by the message model
alone: a change broadcast that must catch an extent in transit to the window
(S2), an MBIST start while a READ is unanswered (R15), and a retire held
while the log wraps onto its segment (part of R14). Each is now a case in an
existing run of the top-level testbench, so the bench still has eleven runs.
The cases were written from the interface specification and the plan, and the
reference model checks every response, backend beat and the final backend
image, as in every other run.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - On the design
     - With the fix reverted
   * - S2, rewrite of an extent in transit
     - ``review``
     - PASS, 36 replays
     - FAIL: the backend gets the data of the write that reused the log sector
   * - R15, MBIST start behind a READ
     - ``mbist``
     - PASS, both orders
     - FAIL: the start is accepted with the READ unanswered
   * - retire held over a log wrap
     - ``log``
     - PASS
     - FAIL: the log sectors of the held run are written again before its retire

Rewrite of an extent in transit (S2)
------------------------------------

Two 1-sector writes go to one bucket (bank 0, set 40) of a 512-sector log
with ``AGE_LIMIT`` 0. The scanner offers way 0 first, so the target in way 1
waits in the scanner while the window takes the first one. A calibration
replay from a core reset, at ``RUN_HOLD`` 8, gives the cycle of the target's
destage read on ID 1 (589 cycles after the ports open). Each of 36 replays
from the same reset then sends an 8-sector rewrite of the target whose bucket
write falls 10 to 45 cycles before that read, which spans the target's way
from the bank's stage 1 to the window's insert. ``RUN_HOLD`` 8192 keeps
anything the window takes while the first extent is rewritten and 61 writes
wrap the log, so that a last write covers both first log sectors. Then
``RUN_HOLD`` 8 releases it. A stale target would be gathered from its old log
sector, which now holds the last write's data. Every replay checks that the
first write is answered on the same cycle as in the calibration, and the
calibration is repeated at the end.

The fix was reverted in a scratch copy in two parts and as a whole. In the age
scanner, the held bucket no longer drops ways that a change names
(``kill_ways`` tied to 0) and the offer register is no longer cleared by a
change. In the window, a pending offer stays live whatever change arrives
(``pending_live`` and ``new_live``). Each version failed:

.. code-block:: text

  scanner and window: ERROR cycle 183213: backend run at lba 0x002468500, sector 0 beat 0 carries lba 0x00468ae11 serial 846 beat 0
  scanner only:       ERROR cycle 211123: backend run at 0x002468500 carries for sector 0x002468500 the data of serial 978, which wrote no such sector
  window only:        ERROR cycle 183213: backend run at lba 0x002468500, sector 0 beat 0 carries lba 0x00468ae11 serial 846 beat 0

The scanner part alone failed only in the replay whose bucket write fell 23
cycles before the read, and the window part in those at 20 and 21. An earlier
version of the case with a single extent in the bucket passed with the
scanner part reverted, most likely because the window took each offer as
soon as it was made, so that its own check at the take covered the same
cycles. The case therefore puts a second extent ahead of the target.

MBIST start behind a READ (R15)
-------------------------------

In an empty, enabled journal the host stops taking responses and sends a
CFG_RD, then a READ and a CTRL write that clears ``enable``, in both orders.
The CFG_RD fills the response path, so the READ's response stays in the
block. An MBIST start through the TAP must then be refused: ``refused`` set,
``busy`` clear, and ``host_cmd_ready`` high throughout. Once the responses
are taken, the same start is accepted in the idle journal and aborted by
clearing ``run``.

The fix, the count of READs and WRITEs not yet answered in ``STATUS.idle``,
was removed in a scratch copy of ``wcj_config``. The order with the CTRL write
first failed:

.. code-block:: text

  ERROR cycle 24430: MBIST start with READ tag 67 lba 0x000ab002d count 7 unanswered was not refused: busy 1 done 0 fail 0 refused 0 fail bits 0x000000
  ERROR cycle 24430: host_cmd_ready fell after the MBIST start that should have been refused
  BENCH FAIL: 2 errors in test mbist

With the READ first the start was still refused, because a CFG_WR takes
effect when its response leaves, after the READ's, so ``enable`` was still
set. That order passes with or without the fix.

Retire held over a log wrap
---------------------------

An 8-sector write fills segment 0 of a 512-sector log and reaches the
backend, which holds the run's last beat, so the run's retire waits. A
rewrite of the same sectors leaves segment 0 without live data, and 62
writes move the head around the ring until a third write of those sectors is
due at the same log place. A monitor fails on any AXI4 write burst into the
held run's log sectors before the backend takes the last beat, as rule 4 of
the plan's ordering rules requires. After the release, a READ of the sectors must cover
all eight, and the drain checks the backend image.

The fix that keeps a gather member against segment reuse until its retire is
written back was reverted in a scratch copy: ``gather_end`` pulsed at the
member's last R beat, as before R14. The run failed:

.. code-block:: text

  ERROR cycle 281930: AW addr 0xb20000000 len 127 writes log sectors that a run on the backend read, before the backend took the run's last beat
  ERROR cycle 283437: READ tag 2812 lba 0x000812340 count 8 does not cover sector 0x000812340, whose newest write (serial 2044) has not reached the backend
  ERROR cycle 283894: backend lacks sector 0x000812340 serial 2044 (holds serial 1980)

The held run's retire took the third write's extent, which had the same tag
and log alignment, so the newest data was lost from both the index and the
backend.

Runs
----

``make bench`` built the testbench in Verilator
and ran all eleven runs, which passed. ``signoff run signoff/wcj_top.toml
--only design,bench`` passed both groups (bench 15 of 15 items). The three
affected runs also passed with ``+seed=2`` and ``+seed=3``, and from random
and all-ones starts of Verilator's uninitialized state (seeds 1, 2, 4, 6 and
7). Random starts 3 and 5 fail at cycle 0, before the reset has acted, on an
RTL assertion in a FIFO or on the port monitor's check of the outputs while
``rst_n`` is low. The testbench before these cases fails there too, as a
build on sign-off's unmutated netlist showed for both starts. The cause, the testbench's
power-on stimulus, was traced and fixed afterwards (record Random start states
of the top-level testbench).

.. list-table:: Run lengths in cycles
   :header-rows: 1

   * - Run
     - Before
     - After
     - CPU time after
   * - ``review``
     - 82,033
     - 410,812
     - 3.7 s
   * - ``mbist``
     - 65,835
     - 81,033
     - 0.6 s
   * - ``log``
     - 272,668
     - 286,848
     - 2.8 s

The eleven runs take about 10 s of CPU time together, within sign-off's 40 s.

Not checked
-----------

The new cases were not run on a netlist, so sign-off's gate-level runs,
coverage and mutant check were not repeated with them, and the ``review``
run is now five times longer there too. The R15 case checks the refusal that
keeps BIST off the index, not a lookup under BIST itself. The retire is held
at the backend, not behind ordered traffic to its bank as the message model's
counterexample has it.
