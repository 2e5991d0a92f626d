Release 1.1
===========

Release 1.1 of ``wcj_top`` recovers the power and the cells that release 1.0
spent on clocking registers that hold and on buffers that no limit asks for,
and keeps every margin that 1.0 signs off with. Synthesis now gates the
clocks of registers that share an enable, the SRAM wrappers load their
registers only when their macro is used, the clock tree is built through the
gates, and the flow adds fewer repair, port and hold buffers. The outline
follows the smaller cell area at the specification's 62% starting
utilization. The trace that these changes start from is the record *Power and
added cells of release 1.0*.

Release 1.1 is commit ``cfc3dc4``: its clean clone gave SIGNOFF PASS. The
commits after it change records, documents and the equivalence check's thread
count (section Equivalence on 8 threads), not the design or the flow.

Sign-off from a clean checkout
------------------------------

A clean clone of commit ``cfc3dc4`` beside the project, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The flow took
about six minutes to the GDS and sign-off about 58 minutes. Sign-off gave
SIGNOFF PASS, the lock compared::

  PASS  slack        63 of 63 items passed, 1300 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... synth_cells=77369 die_area_um2=66639 core_area_um2=65517 cell_area_um2=15905 ... power_mw=107.66 period_ns=0.9009 setup_slack_ns=0.070615 hold_slack_ns=0.009887 ...
  SIGNOFF PASS wcj_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is +9.9 ps in every mode (``u_gather.g_ring[0].u_gather.wdata_n_q[103]``,
a scan input), +14.9 ps at TT and +16.6 ps at SS; setup at SS is +70.6 ps in
func and mbist (``u_age_scan.cand[1]``). The record of sign-off's figures was
renewed by that run and committed. After it, in the same clone, the scan
shift simulation passed (16 chains of 1,461 and 1,462 flops), the MBIST
simulation passed and found both planted faults, the hand-off IR report
passed (VDD 2.24%, VSS 2.09% at 1.25 times the power), the four-state check
passed, and the target check passed with the placed count missed and listed::

  check-targets: met slvt_share, 7.19% SLVT (6875 of 95628 cells), at most 25%
  check-targets: missed placed_cells, 95628 cells without taps and fill, at most 92000, listed in signoff/pending
  check-targets: met starting_utilization, 61.94%, within 1 point below 62%
  check-targets: met port_clock_skew, 4 clock and corner checks, 0 outside the window

The flow gave the same figures as the trial from the same settings and the
same scan tree database below (95,628 cells, +55.7 ps of setup and +11.0 ps
of hold in the final stage), and the CI clones wrote the same routed DEF
(the same checksum), so the build repeats.

Sign-off was then run once more in the same clone with its release bars,
beside a CI run in another clone (``signoff run signoff/wcj_top.toml
--release -j 6 --out build/signoff-release``). It passed in 76 minutes with
the same figures, its record check comparing them with the renewed
``runs/signoff.csv``::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS wcj_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first start of that run stopped with errors after a few minutes, when the
machine's disk filled with old build folders; those were removed and the run
was started again.

First clean checkout
~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``821272d``, with the same synthesis, outline and
tree but without the hold ECO and with hold margins of 5 and 9 ps after the
tree and on the global route, gave SIGNOFF FAIL with 26 checks passed::

  FAIL  slack        61 of 63 items passed, 1067 s
          fail hold/scan_shift/FF: -0.004053 ns (at least 0), u_append.u_stage3.bist_q[6]$_DFF_P_/QN to u_append.u_stage3.addr_q[3]$_DFFE_PP_/D; 1 of 50509 endpoints miss, by 0.004053 ns in all
          fail hold/mbist/FF: -0.004053 ns (at least 0), u_append.u_stage3.bist_q[6]$_DFF_P_/QN to u_append.u_stage3.addr_q[3]$_DFFE_PP_/D; 1 of 50499 endpoints miss, by 0.004053 ns in all
  FAIL  goals        5 of 6 items passed, 0 s
          fail hold_slack_ns: -0.004053 (at least 0.005)
  figures: ... power_mw=107.71 ... setup_slack_ns=0.063516 hold_slack_ns=-0.004053 ...

Its func hold was +1.8 ps at FF, its placed count 96,334, and its power
107.71 mW. Its ``make handoff`` read the timing views back 3 ps under the
flow's hold at FF in func (0.9 against 3.9 ps); section Hand-off timing
read-back gives the cause.

.. list-table:: Release 1.0 against release 1.1 (whole sign-off runs of clean clones of ``098cdb0`` and ``cfc3dc4``)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - synthesized cells, without the SRAMs
     - 86,619
     - 77,369
   * - placed cells, without taps and fill
     - 103,402
     - 95,628
   * - registers
     - 23,467
     - 23,489
   * - clock gates
     - 16
     - 918
   * - clock tree buffers, with the 22 SRAM clock buffers
     - 723
     - 2,084
   * - ``rebuffer*``
     - 8,277
     - 6,841
   * - hold buffers
     - 4,200
     - 6,659
   * - port buffers
     - 1,428
     - 1,428
   * - scan enable tree
     - 1,294
     - 1,273
   * - power of the registers, mW
     - 27.87
     - 15.04
   * - power of the clock tree buffers, mW
     - 10.43
     - 8.91
   * - power of the clock gates, mW
     - 0.01
     - 0.75
   * - power of the rebuffers, hold and port buffers, mW
     - 3.79
     - 2.69
   * - power of the block's cells, mW
     - 45.44
     - 30.46
   * - workload power with the SRAMs, mW
     - 122.61
     - 107.66
   * - setup, SS, func and mbist
     - +74.7 ps
     - +70.6 ps
   * - hold, FF
     - +8.1 ps
     - +9.9 ps, every mode (+16.6 ps at SS)
   * - ``clk`` insertion at the registers, SS (target check)
     - 364 to 391 ps
     - 392.3 to 466.4 ps
   * - register skew, SS and FF (target check)
     - 27.3 and 17.6 ps
     - 74.1 and 58.5 ps
   * - die, starting utilization
     - 301.32 x 225.99 um, 61.65%
     - 298.08 x 223.56 um, 61.94%

The power groups are sign-off's power instances regrouped by
``flow/trace/power_groups.py``. The registers' power fell by 12.8 mW, mostly
the internal power at their clock pins (26.27 to 13.72 mW), while the gates
took 0.75 mW. The tree builds a branch behind every gate, so the tree's cells
tripled and its skew rose, which is what the hold buffers follow. The first
clean checkout's power groups (``821272d``, without the hold ECO) differ from
these by under 0.1 mW each; it had 6,970 rebuffers and 7,260 hold buffers.

Clock gating
------------

The trace found 11,089 of the 23,467 flops behind an enable multiplexer,
loaded in a bit-weighted mean of 21% of the workload's cycles, and 7,467 of
them in under 10%. A gate pays for itself in power and area from about three
bits at those load shares. The least group width was then chosen on the
whole flow, because every gate is a branch of the clock tree:

.. list-table:: Synthesis of the 1.1 RTL by least group width (``ICGx1``)
   :header-rows: 1

   * - Least width
     - Gates
     - Bits gated
     - Cells
   * - 8
     - 1,787
     - 13,685
     - 78,212
   * - 16
     - 902
     - 13,511
     - 77,432
   * - 32
     - 434
     - 12,459
     - 79,071

At 16 bits the gates cover 98.7% of the bits that 8 bits cover with half the
gates, and the synthesized count is the lowest, so the flow takes 16. The
gate cell is ``ICGx3``: with ``ICGx1`` the gates behind which the tree builder
put no buffer drove their registers with a slew of up to 567 ps, and the
tree's skew rose to 57 ps. Synthesis ties each gate's test enable low, and
the scan swap drives it from ``scan_en``, as the RTL's 16 gates are driven,
so that shift clocks every flop of the 16 chains. The scan shift mode holds
``scan_en`` at 1, which opens every gate.

The SRAM wrappers' write data and read data registers (90% of their 7.73 mW)
loaded in every cycle, while the macros are accessed in 9.2% (read
assembly) to 73.5% (staging) of the cycles. The address and write enable
registers now load for an access, the write data for a write or a BIST
access, and the read data in the cycle after a read. Their enables leave out
the BIST select, which case analysis holds constant: with the select in them,
synthesis gated only the read data. This RTL change passed sign-off's lock,
design, bench, coverage and mutant checks on the locked testbench before the
flow took it (all eleven bench runs, 1,000 beats per 1,000 cycles).

Clock tree
----------

The tree builder roots a branch behind every gate. Three forms were tried on
the same placement:

.. list-table:: Clock tree stage of the 1.1 placement (flow's figures, placement estimates)
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Skew, by the tree builder (SS)
     - Hold buffers after the stage
   * - root buffer ``BUFx24`` named, as in 1.0 (``ICGx1``)
     - 2,212 (806 ``BUFx24`` behind the gates)
     - 17.4 ps
     - 5,043
   * - every gate of up to 32 registers a leaf of the tree
     - 683 to 1,326
     - 49.8 to 56.5 ps
     - 7,733 to 8,239
   * - no root buffer named
     - 2,052
     - 41.5 ps
     - 4,266
   * - no root buffer named, and leaves only where a gate's registers lie within 25 um
     - 1,361
     - 27.5 ps
     - 4,093

Leaves of the tree drive their registers without a buffer, but gates whose
registers spread over the die then drove long wires and arrived late. Made a
leaf only where at most 32 registers lie within 25 um (half perimeter), 599
of the 918 gates, they saved 700 clock buffers in the trial, but on the
placement of the clean checkout the tree came out with 67.8 ps of skew at SS
(296.7 to 364.5 ps), and sign-off read 2.0 ps of hold at FF into a register
behind such a gate (``host_cmd_data[1]`` to ``u_host_rx.u_skid.out_data[1]``).
No gate is a leaf in the released flow. It names no root buffer, so that the
builder sizes each branch's root itself, and it places each gate at the
centre of its registers before the tree is built. The SRAMs are hung as before, on
the register tree net that leaves the fewest registers outside their hold
windows, but only on nets above every gate: the walk from the leaf to the
root now steps through a gate's clock input, where it took whatever input
came last before.

Added buffers
-------------

Outputs were first left without a port buffer (885 cells), but sign-off's
electrical check failed on the clean checkout (``port_buffers: 7 ports meet
logic with no buffer or pad between: axi_awvalid, axi_wvalid,
host_cmd_ready, scan_out[12], scan_out[1] and 2 more``), and the ECO stage
met an output net at 325 ps (``axi_araddr[34]``) on a report line that named
the port alone. Every port is buffered again, as at 1.0, and the ECO stage
now reads a port's line and repairs its net with a repeater. The router's timer
now takes the inputs of a gate that one net drives as switching one by one,
as sign-off's timer does (record *Parasitics of the flow against
sign-off's*, section Timers), and adds no crosstalk repair, which no limit
asks for.

The hold repair on the global route padded ends that met its margin
narrowly as well: in one trial it put 3,718 buffers on 115 failing ends.  It
now pads only the ends that miss. The first clean checkout raised its margin
from 5 to 9 ps for the drift to the extracted wires; the released flow pads
at 3 ps there and leaves the 5 ps that the chip can take to the hold ECO on
the routed wires. A hold repair on the extracted wires of the ECO stage was tried
on two clean checkouts' routed designs, at margins of 7, 6, 4 and 1 ps. At
each it found about 3,000 ends under the margin (3,218, 3,203, 3,134 and
3,028) and inserted 8,859 to 10,059 buffers, although the final stage, on
the same wires, reads only one end of the second design under 0 ps and a few
under 6 ps. The stage's timing after its slew repair (constraints read a
second time, case analysis lifted and restored, a slew limit on the design)
did not agree with the final stage's; section Hold on the routed design gives
the cause and the hold ECO stage that replaced those trials. Hold repair after the tree and on the global route keeps the
setup margin of 45 ps, to which the setup repairs now aim (10 and 5 ps
before). With the lower margins the hold buffers of the port paths ate the
setup slack of the ready inputs: a trial's sign-off gave +30.0 ps, at
``be_ready`` to ``u_gather.out_data[35]``, through three hold buffers (75 ps).

.. list-table:: Trials from the same 1.1 placement, global route (flow's figures)
   :header-rows: 1

   * - Trial
     - Cells
     - Hold buffers
     - Clock buffers
     - Setup (SS)
   * - root buffer named, hold repair as in 1.0
     - 96,580
     - 7,976
     - 2,212
     - +42.1 ps
   * - kit's delay cells (``HB*xp67``) for hold
     - 95,066
     - 7,292
     - 2,102
     - +28.2 ps
   * - delay cells, and padding only failing ends
     - 91,345
     - 3,679
     - 2,102
     - +13.7 ps
   * - no root buffer, padding only failing ends at global route
     - 92,821
     - 5,128
     - 2,052
     - +35.2 ps
   * - as above, with the timing-driven placement's own repair dropped
     - 93,157
     - 7,055
     - 2,004
     - +5.1 ps
   * - as above, without hold repair after the tree
     - 93,241
     - 5,510
     - 2,052
     - +3.6 ps
   * - compact gates as leaves
     - 91,521
     - 4,273
     - 1,361
     - +29.3 ps
   * - compact gates as leaves, setup aimed at 45 ps
     - 91,693
     - 4,278
     - 1,361
     - +77.7 ps

The delay cells halved the hold buffers but sat on shared port nets, where
one ``HB1xp67`` with a fanout of three cost 72 ps of setup, and they were not
taken. Dropping the placement's own design repair (6,624 of 1.0's rebuffers)
saved 1,663 cells at placement but cost more hold buffers and setup later,
and was not taken either.

The trial with no root buffer and padding only failing ends was taken to the
end and judged by sign-off's slack and power checks (``--only
slack,power``): +30.0 ps of setup, +5.3 ps of hold at FF, 107.43 mW. The
released flow joins it with the setup aim of 45 ps and a hold margin of 9 ps
on the global route. That combination was first run whole in the clean
checkout below, since the three clean checkouts before it had each shown a
fault that the trials from one placement had not (the ECO stage's port line,
the unbuffered outputs, and the leaf gates' hold).

Hold on the routed design
-------------------------

The first clean checkout (``821272d``, below) left one endpoint 4.1 ps under
0 at FF in sign-off, and its func hold at +1.8 ps, against the release's
+5 ps. The ECO stage's hold repair, tried before it, had read about 3,000
ends under its margin where the final stage read a few. The cause is in the
ECO stage's own timing: it reads the constraints without the built tree, so
that the port budgets count from an ideal clock, and it lifts the case
analysis, so that the scan enable and the BIST select switch in every mode;
both serve its slew repair and neither is how sign-off times hold.

A new stage, ``hold`` (``flow/hold.tcl``), runs between the ECO stage and
fill. It extracts the routed wires as the final stage does, reads the
constraints with the tree built and the case analysis in place, pads the ends
under ``HOLD_ECO_MARGIN`` in func and mbist at both corners while keeping
45 ps of setup (``repair_timing -hold``), legalizes only the new cells,
reroutes their nets and stops on any router or antenna violation. On the
routed design of ``821272d`` its timing before the repair equalled the final
stage's (mbist at FF -2.0 ps, func +3.9 ps at ``u_axi_read_arb.r_data[98]``).

The margin follows from how far sign-off read worse than the final stage.
Sign-off's FF parasitics of ``821272d``, read into a session of the router
with the fast corner alone, gave sign-off's own slack at the worst ends
(-4.08 ps at ``addr_q[3]``, +3.96 ps at ``u_gather.run_lba[152]/SI``), so
the gap is in the extraction, not in the session's corners: with the flow's
own extraction, one corner or two gave the same figures. Among the 244 ends
that both listed within the worst 273 at FF, sign-off read at most 3.9 ps
worse; at a port end (``axi_rresp[0]`` to ``u_axi_read_arb.r_resp_q[0]``)
sign-off's own run read 1.76 ps where the final stage read 7.26 ps, 5.5 ps
worse. The margin is the 5 ps target plus that, rounded up: 11 ps.

.. list-table:: Hold ECO trials on the 1.1 placement (flow's figures after the final stage; ``CTS``/``route`` are the earlier hold margins)
   :header-rows: 1

   * - Trial
     - Cells
     - Hold buffers
     - Setup (SS)
     - Hold (FF)
     - Cells added by the stage
   * - ``821272d``'s routed design, margins 5/9 ps, hold ECO added
     - 96,489
     - 7,415
     - +59.0 ps
     - +11.0 ps
     - 197 (two rounds)
   * - margins 5/5 ps, from the tree stage's database
     - 96,286
     - 7,213
     - +62.3 ps
     - +11.1 ps
     - 350
   * - margins 0/0 ps, from the scan tree's database
     - 96,393
     - 6,673
     - +69.6 ps (SLVT 8.9%)
     - +11.0 ps
     - 340
   * - margins 2/3 ps, from the scan tree's database (released)
     - 95,628
     - 6,659
     - +55.7 ps
     - +11.0 ps
     - 269

Sign-off's timing checks alone (``--only timing``) of the first trial's
layout read +8.6 ps of hold at FF in every mode, +13.3 at TT and +16.5 at SS,
with setup +64.3 ps at SS, and found nothing under the hold rows that were
then pending. The margins after the tree and on the global route now only
keep the routed design near its hold, and the ECO carries the target onto
the extracted wires; at 0 ps the tree's hold repair still added 6,049
buffers against 6,147 at 5 ps, so most hold buffers mend real misses (scan
links between leaves, port paths and SRAM read registers), not margin.

Hand-off timing read-back
-------------------------

The first clean checkout's ``make handoff`` read its timing views back at
0.9 ps of hold in func at FF, against the final stage's 3.9 ps. A read-back
of those views with the worst paths listed put
``u_append.u_w_skid.out_data[197]`` first, at +0.94 ps, where the final
stage read +12.8 ps and sign-off +11.6 ps: its two ``AO32x1`` cells took 9.5
and 7.9 ps in the read-back against 15.3 and 13.8 ps in the final stage. The
hand-off scripts did not take the router's settings, so their timer took the
inputs of a gate that one net drives as switching together, which a hold
check reads faster. With the settings sourced, the same views gave the final
stage's worst end and figure (+3.94 ps at ``u_axi_read_arb.r_data[98]``).
The corner, constraint, timing and model read-back scripts now source them.

``make handoff`` in the clean clone of ``cfc3dc4``, after its whole
sign-off, then gave:

- LEF read-back: PASS. Equivalence of the hand-off netlist: PASS.
- Timing read-back: PASS, every scene equal to the final stage's (func and
  mbist: setup +55.7 ps at SS and +205.6 ps at FF, hold +11.2 and +11.0 ps).
- Model read-back: PASS at TT (largest difference -0.62 ps, setup at
  ``axi_wdata[99]``) and FF (-0.67 ps, ``axi_wdata[210]``), FAIL at SS: the
  model gives 69.44 ps of setup at ``host_cmd_ready`` against the flat
  block's 70.65 ps without the shared clock credit, 1.21 ps against a
  tolerance of 1.0 ps, the model on the pessimistic side. The same figures
  came from a model written and read back without the router's settings, so
  the settings are not its cause. The path runs from
  ``u_host_rx.u_skid.skid_valid`` through a rebuffer tree with a fanout of
  46, an ``AND3x1`` and the port buffer (``BUFx2``) into the 5 fF load. The
  cause of the 1.2 ps inside the model was not traced, and the model
  read-back stays a listed miss; the other interfaces at SS differ by 0.28 to
  0.72 ps.

Equivalence on 8 threads
------------------------

CI of a clean clone of ``cfc3dc4`` (``.ci/run``, empty ``HOME``) passed 12 of
its 13 steps and failed the equivalence of the routed netlist with the RTL:
the equivalence checker, on 8 threads, left the proof undecided after 746 s
(its search budget ran out at 743 s, 1,321 registers without a partner; the
verdict lines stand in the tools' notes).
``make equiv`` in the release clone, on 8 threads, gave the same verdict
after 721 s. The same netlist, byte for byte (the hand-off's functional copy
and the CI clone's), was proved equivalent in 31 s and 27 s on 4 threads.
Sign-off's own ``equiv`` and ``rtl`` checks of the layout passed in the
whole run. The checker's search depends on its thread count, so the
equivalence check now runs on 4 threads whatever ``THREADS`` is (commit
``70f8388``, in ``tools/``). CI of a clean clone of ``70f8388`` with an empty ``HOME``
then passed all 13 steps in 1,226 s on 8 threads (``equiv: exit 0 after
31 s``; ``slack: PASS final hold worst slack 11.0 ps``).

Enable paths into the gates
---------------------------

A gate sits earlier in the tree than its registers, so its enable has less
time. Sign-off's slack check times each gate's enable against the gate's
clock pin, at every corner, and no enable path is among the failing paths or
the worst setup paths at SS in func (the worst is ``be_ready`` to
``u_gather.out_data[28]``, +63.5 ps, in the first clean checkout). A report
of the enable paths from the router's timer on the final database came out
with ideal clocks and was not used. Sign-off's own endpoint table of the
released layout (``timing/func/SS/sta.tsv`` of the clean clone of
``cfc3dc4``) lists all 918 gate enables: the worst is +95.7 ps at SS, at
``clockgate$_223/ENA`` from ``u_host_rx.u_skid.out_data[32]``, the same in
mbist, against +70.6 ps at the worst register; their worst hold at FF is
+37.5 ps (``clockgate$_193/ENA``).

What was not checked
--------------------

- The placed count misses 92,000 (95,628), and stands in
  ``signoff/pending``. Three attempts missed it: the kit's delay cells for
  hold, gates as leaves of the tree, and low hold margins ahead of the hold
  ECO; the hold buffers that remain mend real misses.
- ``make handoff`` fails its model read-back at SS by 0.21 ps over its
  tolerance, at ``host_cmd_ready``; not traced.
- The hold ECO's margin rests on the gap between the flow's and sign-off's
  timing seen on one layout (``821272d``); sign-off of the released layout
  read +9.9 ps where the flow read +11.0 ps.
