Release 1.2
===========

Release 1.2 of ``wcj_top`` is a functional ECO on the routed layout of
release 1.1. It mends two faults that a reading of the RTL against the
interface specification found after release 1.1, each reproduced in the
testbench of release 1.1 with its own agents and memories: an MBIST start
was taken while a WRITE was half received, so the WRITE was then answered OK
with March data, and FORCED_COUNT counted one forced destage several times.
Releases 1.0 and 1.1 carry both faults.

The sources of release 1.1 stay as released, so that ``make`` rebuilds its
layout. The RTL and test changes are the patches ``eco/eco1_rtl.patch`` and
``eco/eco1_bench.patch``, which make applies to a copy under
``build/eco1/src``. The ECO is a scripted stage on the routed database of
release 1.1 (``make eco-gds``), and it has its own sign-off configuration,
``signoff/wcj_top_eco1.toml``, with the same limits, release 1.1's goals, a
``[frozen]`` table and the ECO's own bounds.

The faults on release 1.1
-------------------------

The new run ``+test=hazard`` of the patched testbench was first run on the
unpatched RTL of release 1.1 (Verilator, as the bench's make rules build it).
It failed there on both faults, 37,089 cycles, 0.19 s of CPU. First failing
lines::

  ERROR cycle 5495: CFG_RD tag 10 reg 0x0e returned 3, expected 1 to 1 forced destages
  ERROR cycle 5496: FORCED_COUNT is 3 after one forced destage of a full bucket
  ERROR cycle 11586: MBIST start with a CFG_RD response held by the host was not refused: busy 1 done 0 fail 0 refused 0 fail bits 0x000000
  ERROR cycle 20475: MBIST start with a WRITE packet partly received was not refused: busy 1 done 0 fail 0 refused 0 fail bits 0x000000
  ERROR cycle 30386: MBIST start with a WRITE waiting behind a CTRL write that enables the journal was not refused: busy 1 done 0 fail 0 refused 0 fail bits 0x000000
  ERROR cycle 33158: W beat at 0x600000000 carries no payload beat (0000000000000000...), expected lba 0x000123400 serial 7 beat 0
  ERROR cycle 33199: WRITE tag 74 lba 0x000123400 count 1 serial 7 answered OK with 15 of 16 beats in the log at 0x600000000 not as sent
  ERROR cycle 33254: READ tag 75 lba 0x000123400 count 1 sector 0x000123400 beat 0 carries no payload beat (0000000000000000...), expected serial 7

The forced case holds the backend for 5,000 cycles after the fifth write to
bank 0, set 0x42, which spans two of the bank's repeated requests, so release
1.1 reads 3 (the failing case found first read 4 after 8,000 cycles). Its
RUN_COUNT reads 1, as it should. The last MBIST case is the failing case
found first: CFG_RD ID twice, CFG_WR CTRL 1 and a one-sector WRITE to
0x123400 back to back with ``host_rsp_ready`` low, and the start about 1,000
cycles later. The eleven runs of release 1.1 pass on its RTL with the patched
testbench, with the same cycle counts as before, so the stricter counter
checks of the reference model change no stimulus.

The fix
-------

The start rule is in the interface specification, section Test access port:
a rise of ``run`` starts MBIST only if ``enable`` is clear, the journal is
idle and the host interface is quiet. ``wcj_host_rx`` and ``wcj_host_tx``
each drive a ``quiet`` output from registers (no beat in the command skid, no
packet in payload, nothing in dispatch; an empty response queue, no read
streaming, no response in the output skid, no CFG_WR settling), and
``start_allowed`` in ``wcj_top`` takes both. ``STATUS.idle`` keeps its rule,
since the CFG_RD that reads it is a command in flight.

FORCED_COUNT now counts in the window: ``forced_new`` is high in the insert
cycle of a forced offer that becomes a new entry, or that marks a held entry
forced when none at its location was. A re-offer of an entry that the window
holds as forced, that is in the gather or on the backend, or that a newer
write replaced, is not counted. The age scanner's count register is removed.
The reference model now checks WRITE_COUNT, READ_COUNT and ERROR_COUNT
exactly at every CFG_RD, RUN_COUNT and DESTAGE_COUNT exactly where no run
ends around the read, and FORCED_COUNT between a floor and a ceiling from its
own bucket view, which meet in the ``hazard`` run.

The twelve runs on the patched RTL (``make bench`` in the patched copy, four
runs side by side, 9.9 s of CPU in all):

.. list-table::
   :header-rows: 1

   * - Run
     - CPU s
     - Cycles
   * - workload
     - 0.33
     - 33,961 (1,000 beats per 1,000 cycles)
   * - index
     - 0.39
     - 31,355
   * - rewrite
     - 1.30
     - 134,663
   * - throttle
     - 0.33
     - 31,019
   * - disable
     - 0.16
     - 17,419
   * - mbist
     - 0.50
     - 81,033
   * - reset
     - 0.17
     - 16,530
   * - stress
     - 0.44
     - 46,831
   * - review
     - 3.29
     - 410,812
   * - window
     - 0.17
     - 34,236
   * - log
     - 2.16
     - 286,848
   * - hazard
     - 0.64
     - 52,244

Index commit stayed within 8 cycles in every run (the RTL's assertion).
Sign-off's function checks of the patched copy (``make eco-function``, with
the first version of the ``hazard`` run) passed: bench 16 of 16, coverage
98.9% of lines and 96.5% of branches, and mutants 27 of 30 over all modules
(90%) and 16 of 20 in control logic (80%). One survivor lay in the patched
logic: ``!beat_valid`` stuck at 1 in ``quiet`` of ``wcj_host_rx``, which
ignores a command beat that is accepted but not yet parsed. With the journal
disabled and idle and no response pending, such a beat is parsed in the cycle
that it reaches the parser (a header waits for staging room only while
earlier payload is staged, and that needs an unanswered write or a queued
response), so the mutant shows only when the synchronised rise of ``run``
meets that cycle.

The ``hazard`` run was made sharper for it. A start in the quiet journal
first measures the clock edges from the TCK fall in Update-DR to the start
(the last edge with ``host_cmd_ready`` high), and four starts then follow, in
each of which a command's first beat is taken one, two or three edges before
the start edge (a CFG_RD of STATUS, or the header of a one-sector WRITE, with
the responses held). Each must be refused, and the command answered as the
reference model expects. With the mutant written into a copy of the RTL by
hand, the run fails at one edge and passes at two and three, which shows the
alignment::

  ERROR cycle 26875: MBIST start with the first beat of CFG_RD tag 65 reg 0x02 taken at start edge minus 1 was not refused: busy 1 done 0 fail 0 refused 0 fail bits 0x000000

Release 1.1 fails all four (``ERROR cycle 32341`` for the first). The run
grew from 28,644 to 52,244 cycles. Sign-off's mutant check of
the patched copy with the sharper run (``--only mutants,coverage``) then
caught 27 of 30 over all modules (90%) and 17 of 20 in control logic (85%),
against 27 and 17 for release 1.1, and coverage stayed at the figures above.
None of the six survivors lies in the patched logic: two BIST request bits of
index SRAM wrappers and a status synchroniser, which show only when an SRAM
fails (no test at the ports can make one), the age scanner's ``slot_free``
(answered in the design review table for release 1.1's draw), a bit of the
age compare, and the abort arm of ``req_q`` in ``wcj_mbist``.

The ECO
-------

``flow/eco_cones.py`` reads the routed netlist of release 1.1 (written from
its final database by ``flow/eco_netlist.tcl``) and the netlist of the
patched RTL, synthesized with the frozen script and settings on the release's
8 threads. It simulates both over 8,192 random states, with every register,
macro output and port taking the same values by name in both, and compares
the inputs of every register and clock gate, a gated register only in the
states that open its gate. Synthesis numbers its clock gates afresh, so gates
are paired by the registers that they clock. Twenty register inputs changed:
``u_config.destage_event[0]`` and 19 registers of ``u_test.u_mbist``
(``state[0]``, ``bist_busy``, ``done``, ``fail``, ``refused``, ``sel_q``,
``clear_q``, ``second``, ``element[2:0]`` and ``address[7:0]``). No clock
gate's enable and no output changed, one register is removed
(``u_age_scan.forced``) and none is added.

For each changed input the script carries the patched netlist's cone into
the layout, down to nets that the layout already has. A net of the layout is
taken only where its values over the states and the set of registers and
ports that its cone reaches are both equal. 109 cells were added and 197 nets
of the layout reused. ``flow/eco_patch.tcl`` then moves the 20 inputs to the
new logic, removes the dropped register, closes its scan chain by moving the
next flop's scan input onto the register's own scan input, and sweeps the 33
gates that drove nothing any more. The fill is taken out with its names and
places noted, the new cells are placed at the mean of their neighbours and
legalized with every other cell locked, and the fill goes back under its own
names wherever no new cell stands (426 fill cells stay out, and new fill
closes the gaps). The 323 nets whose pins changed are rerouted incrementally,
with no router or antenna violation.

A first layout reused nets on their values alone. It routed clean, and on
the same random states its netlist matched the patched one at every register
input, but sign-off's equivalence check (``--only equiv``) found 8 registers
whose next state differed from the patched synthesis::

  FAIL  equiv        5 of 6 items passed, 221 s
          fail registers: 8 of 23488 registers' next states differ from the synthesised netlist: u_config.destage_event[0], u_test.u_mbist.address[6], u_test.u_mbist.address[7], u_test.u_mbist.bist_busy, u_test.u_mbist.element[0] and 3 more

and the equivalence checker left the proof undecided after 759 s. A start is taken only when some
ten registers hold given values at once, which random states almost never
meet, so a net of the old logic that differed from the new one only there
looked equal. The match on the reached registers was added, which the old
logic (without the host interface's registers) cannot meet, and the second
layout was proved equal (below). That layout carries 14 more cells.

``flow/eco_repair.tcl`` then times the extracted wires as the final stage
does, in both modes at both corners, with the fill out of the way. Before
it, 12 ends were under the repair's setup margin of 45 ps at the slow corner
(worst +1.1 ps, on new paths into ``u_test.u_mbist``) and one under the hold
margin of 11 ps (+10.8 ps, ``u_test.u_mbist.state[0]``). Repair resized 7
cells, 5 of them start cells in place, and added 3 hold buffers, and 21 nets
were rerouted clean. The final stage then filled and reported:

.. list-table:: The flow's final stage, extracted wires
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at the slow corner, func and mbist
     - +55.7 ps
     - +50.4 ps
   * - Hold at the fast corner, every mode
     - +11.0 ps
     - +11.1 ps
   * - Placed cells without taps and fill
     - 95,628
     - 95,706
   * - Hold buffers
     - 6,659
     - 6,662
   * - Fill cells
     - 677,307
     - 677,043
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The whole ECO, from the patched copy to the GDS, took about 8 minutes on 8
threads, synthesis 3 of them.

Equivalence
-----------

``make eco-equiv`` proved the ECO's routed netlist equal to the patched RTL
in 32 s on 4 threads (877 outputs and 2,798 macro pins compared)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; ...

Sign-off's ``equiv`` against the patched synthesis passed 6 of 6 items in
123 s (``--only equiv``).

The frozen base
---------------

The base is rebuilt by the frozen sources and scripts. The routed DEF that
``make gds`` wrote in this project's build folder, and in the clean clone of
the release below, has SHA-256
``a62aba2f7a18b29336c9c0dbdba2d004f6833ed36573df015e4f397ebf60ea21``, the
same as the one that a clean clone of ``ac1055f`` (release 1.1's last record
commit) wrote on the same machine.

Sign-off from a clean checkout
------------------------------

A clean clone of commit ``52a1377`` beside the project, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, from 00:07 to
02:07 on a machine that ran CI in another clone for the first 40 minutes. It
rebuilt release 1.1's layout to the GDS (the routed DEF with the SHA-256
above), applied the ECO, and signed off both::

  SIGNOFF PASS wcj_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed, 2543 s
  PASS  mutants      2 of 2 items passed, 2762 s
  PASS  goals        9 of 9 items passed, 0 s
  figures: ... power_mw=107.66 ... setup_slack_ns=0.070629 hold_slack_ns=0.009064 ... cells_added=112 cells_removed=34 cells_resized=5 cells_moved=0 nets_rerouted=444 eco_cells_changed=151
  SIGNOFF PASS wcj_top_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It then ran the project's own checks on the ECO's layout and the patched RTL,
and all passed (``signoff: 0 of 7 steps failed``): the scan shift simulation
(16 chains; the chain that held the removed register now has 1,461 flops,
23,387 in all), the MBIST simulation with both planted faults found, the
target check (SLVT 7.19%, 6,880 of 95,706 cells; starting utilization 61.94%;
the placed count missed and listed; insertion at SS 392.3 to 466.4 ps, skew
74.1 ps, port registers within 29.2 ps of the mean), the hand-off IR report
(VDD 14.12 mV, 2.24%, and VSS 13.16 mV, 2.09%, at 1.25 times the power,
agreeing with sign-off's 11.297 mV at the workload's power) and the
four-state check of the patched RTL. ``runs/signoff.csv`` gained the ECO's
figures from this run.

Sign-off's gate-level runs, the longest by CPU time in this run, were:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Synthesized netlist, longest run
     - Routed netlist, longest run
     - Routed netlist, ``hazard``
   * - ``wcj_top``
     - 88.2 s (``review``, seed 3)
     - 470.6 s (``review``, seed 2)
     - not in the release's bench
   * - ``wcj_top_eco1``
     - 84.9 s (``review``, seed 3)
     - 450.8 s (``review``, all ones)
     - 54.3 to 57.5 s

Every other run took less. On another machine loaded with other simulations,
the routed netlist's ``review`` runs of release 1.1 took 981 to 1,084 s of CPU
and one logged up to 1,159 s, against sign-off's time-out of 1,200 s, and one
gave no verdict in 20 minutes. A loaded machine thus runs them up to 2.5
times slower than this one. Both configurations set ``patience = 2``, which
gives 2,400 s, about twice the slowest run seen anywhere; no run was
shortened or dropped for it.

Before and after
----------------

.. list-table:: Whole sign-off of the same clean clone
   :header-rows: 1

   * - Figure
     - Release 1.1 (``wcj_top``)
     - Release 1.2 (``wcj_top_eco1``)
   * - Setup at SS, func and mbist
     - +70.6 ps
     - +70.6 ps
   * - Hold at FF, every mode
     - +9.9 ps
     - +9.1 ps
   * - Hold at TT and SS
     - +14.9 ps, +16.6 ps
     - +15.0 ps, +16.6 ps
   * - Workload power at SS
     - 107.66 mW
     - 107.66 mW
   * - Static IR drop at 1.25 times, VDD and VSS
     - 2.24%, 2.09%
     - 2.24%, 2.09%
   * - Placed cells, SLVT share
     - 95,628, 7.19%
     - 95,706, 7.19%
   * - Synthesized cells
     - 77,369
     - 77,367
   * - Wire length
     - 1,168,570 um
     - 1,170,410 um
   * - Scan flops
     - 23,388
     - 23,387
   * - ECO bounds
     -
     - 0 start cells moved; 112 cells added, 34 removed, 5 resized (151, at most 956); 444 nets rerouted (at most 1,004)

Hand-off
--------

``make handoff`` in the same clone wrote the views of the ECO's layout. Its
first start stopped at the netlist, whose comparison with the simulated
netlist looked for the check folder of release 1.1's final stage::

  handoff: FAIL build/handoff/wcj_top.v is not the netlist that the simulations ran (build/checks/eco1/wcj_top.v)

and its IR report then read release 1.1's sign-off report, which the report
refused::

  ir-report: source is sign-off's static IR analysis (build/signoff/wcj_top, verdict PASS, ir pass)
  ir-report: 471 instances of VDD are not in build/eco1/wcj_top/final/wcj_top.def
  ir-report: FAIL

Both were pointed at the ECO's folders (``flow/handoff.mk``), and the rest
ran with ``make -k``. The LEF, the netlist's equivalence with the patched RTL,
the timing read-back (equal to the ECO's final stage in every scene) and the
timing models at TT and FF passed. At SS the model fails its tolerance as
release 1.1's did::

  handoff: liberty: ss: 1440 ports compared, 2 not held (rst_n, trst_n), largest difference -1.22 ps (setup at host_cmd_ready), tolerance 1.00 ps

The worst hold at FF, +9.1 ps against release 1.1's +9.9 ps, is at the input
``axi_rdata[11]`` into ``u_axi_read_arb.r_data[11]``, outside the cones that
the ECO changed; setup at SS is unchanged at +70.6 ps.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` in a clean clone of ``52a1377``, beside
the sign-off run above, passed all fourteen steps in 1,407 s on 8 threads
(``ci: 14 passed, 0 failed``): the function checks of the patched copy took
6 minutes, release 1.1's flow to the GDS 9.5, the ECO to its GDS 3, and the
ECO's equivalence proof 26 s. The slack gate read +41.4 ps of setup on the
placed design and +50.4 ps of setup and +11.1 ps of hold on the ECO's routed
one.
A clean clone of ``e1d6823`` (the release with its records, the hand-off's
fixes and CI's package list) passed all fourteen steps again, alone on the
machine, in 1,263 s.

What was not run
----------------

The new tests were run on release 1.1's RTL, not on its routed netlist. The
hold margin at FF fell by 0.8 ps; the path behind it was not traced. The ECO
adds no flop, so no scan stitching was needed; the chain that held the removed
register closes over it, and the scan shift simulation of the ECO's netlist
passed. Sign-off's release bars (``--release``) were not run on release 1.2.
