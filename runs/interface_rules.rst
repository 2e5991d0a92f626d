Interface rules in the top-level testbench
==========================================

Design review row R27 gave the interface specification rules that the bench
did not check: how a clear of ``run`` or ``trst_n`` near the end of a March
ends it, a CFG_RD of an address with no register, and which commands an AXI4
error answers FATAL. The reference model also applied a CFG_WR when its last
beat was taken, where the specification (Registers) applies it when its
response header is formed. The two differ only once the journal is fatal,
where a CFG_WR answered FATAL has no effect. The checks below were written
from the specification and added to existing runs, so the bench keeps twelve
runs. The RTL, the constraints and the flow did not change.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - What it drives and checks
   * - ``mbist_end``
     - ``mbist,mbist_end``
     - A March on good SRAMs, then the Update-DR fall that clears ``run`` placed just before edge 2,553, 2,555 to 2,560 or 2,562 after ``host_cmd_ready`` fell (a low phase of TCK is stretched to place it), and ``trst_n`` before edges 2,553 and 2,562. Each end must abort with ``host_cmd_ready`` high again by edge 263, or complete with ``done`` set and ``fail`` clear and the port high again by edge 270. A fall before edge 2,555 must abort and one before edge 2,560 or later must complete, and both outcomes must occur.
   * - case ``unmapped``
     - ``hazard,cases,mbist_race``
     - A CFG_RD of each of the 240 addresses 0x10 to 0xFF, with the host taking half the response beats. Each must be answered OK with data 0.
   * - case ``fatal``
     - ``hazard,cases,mbist_race``
     - A WRITE whose B response carries SLVERR while the host holds ``host_rsp_ready`` low, and a READ whose R data carries it while the host takes every beat. Each has a WRITE, a READ, CFG_WRs to CTRL, AGE_LIMIT, RUN_HOLD, LOG_SIZE and HEAD, CFG_RDs and commands with a bad opcode, count or length queued behind it, and sent again after the error. Every command formed after the error must be FATAL unless it is malformed (BAD_REQUEST or FRAMING), the CFG_RDs must return the values from before the CFG_WRs answered FATAL, and the CFG_RD and the READ whose headers were formed before the B error must keep OK, the READ with all its data.
   * - reference model
     - every run
     - A CFG_WR changes what a CFG_RD returns only once its response shows that it took effect. Once a response is FATAL, every later one must be, unless it is malformed.

Results
-------

On ``f7cdde5`` every run of ``make bench BENCH_JOBS=8`` passed, in 14.3 s
of CPU for the twelve (``mbist,mbist_end`` 0.99 s, ``hazard,cases,mbist_race``
1.01 s). The ``mbist_end`` lines::

  the clear of run falling before edge 2558 of the March: aborted, host_cmd_ready high again on edge 262 after the fall (bound 263)
  the clear of run falling before edge 2559 of the March: completed, host_cmd_ready high again on edge 269 after the fall (bound 270)
  the clear of run falling before edge 2562 of the March: completed, host_cmd_ready high again on edge 266 after the fall (bound 270)
  trst_n falling before edge 2553 of the March: aborted, host_cmd_ready high again on edge 262 after the fall (bound 263)
  6 Marches aborted and 4 completed by clears around the last access

and of the two cases::

  240 CFG_RDs of addresses 0x10 to 0xFF, 0 not answered OK with data 0
  B SLVERR with the responses held: 39 commands answered, 0 not as the fatal rule gives
  R SLVERR with the responses taken: 39 commands answered, 0 not as the fatal rule gives

The boundary lies between edges 2,558 and 2,559, where the specification
puts it for a clear that reaches the core on the third or fourth edge after
its fall. The check accepts either outcome for falls before edges 2,556 to
2,559, which is looser than that, so a fault that moves the end of the March
by one or two edges would pass it.

Seen to fail
------------

Each check was run on a copy of ``f7cdde5`` with one fault planted in the
RTL, built as ``make bench-build`` builds it. No plant was committed. The
first lines::

  March ignores a clear of run in its last element (wcj_mbist.sv), +test=mbist_end:
  ERROR cycle 5964: the clear of run falling before edge 2553 of the March reached the core during the March's accesses, yet the March completed

  done set eight cycles later after the last access (wcj_mbist.sv), +test=mbist_end:
  ERROR cycle 32544: host_cmd_ready first high on clock edge 277 after the clear of run falling before edge 2559 of the March, later than edge 270 for a March completed

  an unmapped address reads as its own value (wcj_config.sv), +test=cases +case=unmapped:
  ERROR cycle 279: CFG_RD tag 0 reg 0x10 returned 0x10, expected 0x0

  a CFG_WR answered FATAL still takes effect (wcj_config.sv), +test=cases +case=fatal:
  ERROR cycle 1303: CFG_RD tag 12 reg 0x01 returned 0x0, expected 0x1 from the CFG_WRs answered OK ahead of it

The last two lines come from the reference model's own comparison of each
response. In the FATAL run the case's own check follows (``ERROR cycle 1481:
B SLVERR with the responses held: CFG_RD tag 12 reg 0x01 returned 0x0,
expected 0x1 as no CFG_WR answered FATAL takes effect``). In the unmapped
run the model's 200 lines reached the run's error limit first. With the limit
raised to 2,000 in the planted copy's bench, the case's own check fired too
(``ERROR cycle 1015: CFG_RD tag 0 reg 0x10 answered OK with data 0x10,
expected OK with data 0 for an address with no register``, then ``240 CFG_RDs
of addresses 0x10 to 0xFF, 240 not answered OK with data 0``).

Build time
----------

The first build of the new cases took about 16 minutes, nearly all in one
file of 21.5 MB. The ``cases`` test called ``run_case`` from five places, and
the simulator copies a task's whole body, here the list of every case, into
each call. With one call in a loop the largest file is 4.6 MB and the bench
builds in 70 s on 8 jobs.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
``f7cdde5`` built the same routed DEF as release 1.4 (SHA-256
``01a88813...``) and gave::

  PASS  bench        16 of 16 items passed, 177 s
  PASS  coverage     3 of 3 items passed, 230 s
  PASS  gatesim      24 of 24 items passed, 3800 s
  PASS  mutants      2 of 2 items passed, 3968 s
  SIGNOFF PASS wcj_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: 0 of 6 steps failed

in 73.8 minutes. Line coverage rose from 1,899 to 1,900 of 1,911 lines and
branch coverage from 828 to 829 of 852. The mutant check caught 30 of 30 and
19 of 20, as at release 1.4, with the same survivor (95). On the routed
netlist the ``mbist,mbist_end`` run took 188 s of CPU from seed 1 (137 s for
``mbist`` at release 1.4) and ``hazard,cases,mbist_race`` 200 s (198 s).
Every other figure equals release 1.4's, and ``runs/signoff.csv`` was
rewritten unchanged.

Plants on the bench's first form
--------------------------------

The checks were also run, before the change of build, on copies with these
faults planted, all reverted afterwards. ``done`` eight cycles late gave
``host_cmd_ready first high on clock edge 277 ... later than edge 270``. A
clear during the drain that aborts gave ``the clear of run falling before
edge 2560 of the March reached the core after the March's last access, yet
the March was aborted``. A register file that sees only ``cfg_addr[3:0]``
gave ``CFG_RD tag 0 reg 0x10 returned 0x57434a01, expected 0x0``, then the
case's own line, with 75 of the 240 reads nonzero. A fatal flag 40 cycles
late was caught by the case alone (``READ tag 54 ... answered OK with
coverage 0x01 and 16 data beats, expected FATAL with no data beats``); the
model allows OK or FATAL within 8 cycles of an error and missed it. With
the model of release 1.4, the ``fatal`` case gave 12 false errors on the
unchanged RTL, the first ``CFG_RD tag 12 reg 0x01 returned 0x1, expected
0x0``.

Weaknesses
----------

- The end-of-March check accepts either outcome for falls before edges 2,556
  to 2,559, no run in RTL simulation takes the synchroniser's fourth-edge
  latency, and no lower bound is set on the edge where the port reopens. A
  completed March reopens on the same edge whatever the offset, one edge
  inside the bound of 270 at the boundary.
- Unmapped addresses are read only in a disabled, idle journal, and once
  while fatal.
- The ``fatal`` case covers a B error on a one-sector WRITE and an R error
  on a log read for a READ. An error on a gather read is met only by the
  ``stress`` run. LOG_BASE is not read back. After a B error the commands
  behind it are accepted only once the host takes its responses, since the
  CFG_WR behind the failing WRITE waits to take effect.
- Whether the held READ's header was formed before the error cannot be seen
  at the ports. The case waits 400 cycles with its response offered.
- While fatal, "no effect" of a CFG_WR is seen only through CFG_RD values.
  Destage, ``STATUS.idle`` and MBIST starts are free then, so the effect of
  CTRL, AGE_LIMIT or RUN_HOLD on them is not checked.
- The model is stricter than the specification in one place. It expects no
  AXI4 write for a WRITE whose last beat comes more than 8 cycles after the
  error, where the specification allows any WRITE answered FATAL to reach the
  log. The RTL writes none, so nothing fails, but another compliant design
  could.

Field widths and the AGE_LIMIT boundary
---------------------------------------

Two more cases close two of the R27 rules that only unkept probes had
covered. Both ride in the ``cases`` test of the ``hazard,cases,mbist_race``
run, so the bench keeps twelve runs, and both were written from *Kutztown-WCJ
interface* (Registers, and the aging rules under Log):

- ``fields``: in a disabled, idle journal, eleven CFG_WRs with bits set
  outside their fields, each read back: LOG_BASE all ones (reads
  0xFF_FFFF_F000) and 0xA5A5_0012_3456_7FFF (reads 0x12_3456_7000),
  AGE_LIMIT all ones (0xF_FFFF) and 0x8000_0000_0010_0123 (0x123), RUN_HOLD
  all ones (0xFFFF) and 0x1_0001_0200 (0x200), LOG_SIZE 12 (OK) and then
  0x1_0000_000B (BAD_REQUEST, still 12), and CTRL 0xFFFF_FFFF_FFFF_FFFE,
  all ones and 0xFFFF_FFFF_FFFF_FFFE again (0, 1, 0). A core reset follows.
- ``age_range``: LOG_SIZE 9, RUN_HOLD 64, 37 WRITEs of 8 sectors, which take
  the first 296 sectors of the 512-sector log, one extent in each 8-sector
  segment, below the 384 sectors at which the 75% rule ages TAIL's segment.
  The first extent is then 296 sectors behind the head. With AGE_LIMIT 296
  no run may leave in the next 20,000 cycles, and with 295 exactly one
  (RUN_COUNT read before and after). The journal then drains and the model
  checks the backend image.

On ``1089b1e`` every run of ``make bench BENCH_JOBS=3`` passed, with
``hazard,cases,mbist_race`` at 227,675 cycles (165,897 with the ``fields``
case alone, on ``c0daa65``). The ``age_range`` case gave ``AGE_LIMIT 296, ... 0 runs`` and
``AGE_LIMIT 295, ... 1 runs``.

Each case was seen to fail on a copy with one fault planted in the RTL, both
reverted afterwards (``+test=cases +case=NAME``):

- CTRL taking ``enable`` from any bit of the value (``enable <=
  |cfg_value``): ``ERROR cycle 396: CFG_RD tag 17 reg 0x01 returned 0x1,
  expected 0x0 from the CFG_WRs answered OK ahead of it`` from the model,
  then the case's own ``fields: CTRL, bit 0: CFG_RD after a CFG_WR of
  0xfffffffffffffffe gave 0x0000000000000001, the specification gives
  0x0000000000000000``.
- The age scanner's comparison made ``>=`` where the specification says
  "more than": ``ERROR cycle 25337: age range: AGE_LIMIT 296 with the first
  extent 296 sectors behind the head gave 1 runs, not 0``.

Limits of these cases: ``fields`` writes each register only in a disabled,
idle journal, and sets no bit outside CTRL's field while enabling. The
specification's bound that an AGE_LIMIT of ``2^LOG_SIZE - 2^(LOG_SIZE-6)``
or more ages nothing follows from the 75% rule, since no entry outside
TAIL's segment can lie that far behind the head; ``age_range`` checks the
comparison at 296 sectors, below the 75% rule, and not that bound itself.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
``b5622ce`` (release 1.5's RTL, constraints and flow with both cases) built
the same routed DEF as release 1.5 (SHA-256 ``fcd9bcd2...``) and gave
SIGNOFF PASS (28 checks) and ``signoff: 0 of 6 steps failed`` in 77.8
minutes. Coverage stayed at 1,900 of 1,911 lines and 829 of 852 branches,
mutants at 30 of 30 and 19 of 20 (survivor 95), and ``runs/signoff.csv`` was
rewritten unchanged. On the routed netlist ``hazard,cases,mbist_race`` took
267 to 289 s of CPU over its four start values (200 s at ``f7cdde5``).
