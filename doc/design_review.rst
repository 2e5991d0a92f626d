Kutztown-WCJ design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and who worked from the requirements and the plan alone. They worked
concrete cases through it, recomputed its budgets and reported only faults
that they could show with a failing case (R1 to R13). A second review of the
plan, after those fixes, found six more (S1 to S6). Faults found later by
verification are added with their fix (R14 and on). R16 and R17 were found
after release 1.1 and are fixed in release 1.2, which releases 1.0 and 1.1
lack. R18 to R22 were found after release 1.2 and are settled in release 1.3,
which releases 1.0 to 1.2 lack. R24 to R26 were found after release 1.3 and
are fixed in release 1.4, and R27 changed the interface specification alone.
R23 is open. Every fix below is in the plan,
the interface specification or the microarchitecture.

The last column names runs of the top-level testbench (``+test=NAME``),
unless it names a protocol model, a sign-off check or a flow step. A model
fault number refers to the counterexamples in the protocol models document,
where ``make model`` shows each fault stopped by its check.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 8 26 20

   * - #
     - Found by
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - plan review
     - With the bucket write at R+4, inserts to one bucket two slots apart put a write-back on the read of the insert after next. With the write at R+5 and no write register, the third insert of X, Y, X misses the first one's result, and its write-back deletes it.
     - blocking
     - A write register puts the write at R+5, in a write slot, and bank and set load the wrappers' address register straight from the header, so header to write stays 8 cycles. Stage 1 forwards from the stage-2 register (two slots) and the write register (four slots), the stage-2 register first.
     - bank pipeline model, faults 1 and 3; ``index`` run, X, X and X, Y, X
   * - R2
     - plan review
     - A retire that reads the bucket before an insert's write-back clears the insert's rewrite of the same LBA. In the other order a segment's live count falls twice.
     - blocking
     - Retires, lookups and scans read through the same stage-1 forwarding as inserts, and live counts change only by the difference between the forwarded bucket and the bucket written back.
     - bank pipeline model, faults 2 and 7; ``index`` run, retires among inserts; ``rewrite`` run, rewrites around a run's last backend beat
   * - R3
     - plan review
     - Sequential writes whose log ranges meet at a segment boundary merge into one extent. Counted by write, its retire empties the wrong segment and the tail stops. At the ring end the extent's addresses run past the log.
     - blocking
     - A merge is made only when both log ranges lie in one segment.
     - message model, fault 1; ``rewrite`` run, sequential writes over a log of 512 sectors until it has wrapped twice
   * - R4
     - plan review
     - Two run buffers at an AXI4 latency of 100 cycles give about 15 one-sector runs per 1,000 cycles against 58 needed, and a one-beat assembly buffer cannot fill while it drains.
     - blocking
     - Gather and read assembly are rings of 512-bit words, written in even and read in odd cycles, with space reserved per sector at AR issue, and run headers follow back to back. The plan states the workload.
     - ``workload`` run, ``bench_cmd_beats_per_kcycle`` of at least 990
   * - R5
     - plan review
     - An extent stays valid while its run is in the gather, so the next scan offers it again and it is sent twice.
     - serious
     - The window refuses an offer that shares a sector with a gather member whose retire has not been written back (first by location, changed by R14).
     - message model, fault 2; the backend check of every run; ``window`` run
   * - R6
     - plan review
     - With the backend slow, lowest-LBA release leaves the high LBAs in the window, their segments never empty, and the log fills.
     - serious
     - The run builder sweeps upward from the end of the last run and wraps, and ``RUN_HOLD`` is timed on the oldest entry.
     - ``throttle`` run, with its bound on the wait after aging; ``log`` run
   * - R7
     - plan review
     - A disabled journal stops the head, so nothing ages, while LOG_BASE changes and MBIST starts are still accepted with data held.
     - serious
     - Every entry counts as aged while disabled. Idle is defined and shown in STATUS, and LOG_BASE, LOG_SIZE and an MBIST start are refused unless the journal is disabled and idle.
     - message model, faults 8 and 14; ``disable`` run
   * - R8
     - plan review
     - CTRL.enable is accepted during MBIST, so inserts reach SRAMs under BIST control, and a March aborted by a TAP reset leaves patterns that destage reads as extents.
     - serious
     - A BIST-busy flag holds ``host_cmd_ready`` low until the index clear that follows every end of MBIST, complete or aborted.
     - ``mbist`` run, aborts by ``trst_n`` and by clearing ``run``, with the buckets read back
   * - R9
     - plan review
     - A synchronously reset ``ready`` stays high into the reset, so a beat that the host counted is dropped, and a backend run cut short is continued by the next run's beats.
     - serious
     - Every handshake output is forced low from the moment ``rst_n`` falls, and the host, the NoC port and the backend share ``rst_n``.
     - ``reset`` run, reset in mid-packet on every stream and an access in the first cycle after it
   * - R10
     - plan review
     - The IR limit was converted at the typical corner, so a grid that passes there fails at the slow corner.
     - serious
     - The limit is 2.4% (15.1 mV) with the slow corner as the power corner, and a project script writes the report at 1.25 times the power.
     - sign-off ir check; hand-off IR report
   * - R11
     - plan review
     - The macro Liberty's own power is added to the stated macro power, so the grid is sized for 145 mW of macros instead of 77 mW.
     - serious
     - Sign-off reads a run-time copy of each macro Liberty without its power groups.
     - sign-off power check, with macro power equal to 22 macros at the stated figures
   * - R12
     - plan review
     - The staging row does not fit west of the keep-out, and above it only without halos.
     - serious
     - The row sits flush with the north core edge and the keep-out's top, and becomes a two-by-two block west of the keep-out below a 205 um die.
     - floorplan check in CI; sign-off placement check
   * - R13
     - plan review
     - The cell estimate left out the wrappers' flops and multiplexers and priced a window entry too low, so the design would land near 92,000 placed cells.
     - minor
     - The size table is corrected, and ``WINDOW_DEPTH`` is set from the first synthesis count.
     - first synthesis count and the placed run
   * - S1
     - second review
     - A WRITE with a framing error had started its insert at the header, so the acknowledged data of its LBAs was replaced by an extent over unwritten log before the WRITE was dropped.
     - blocking
     - The length is checked at the last beat, and only then is log space allocated, AW issued and the insert started. The 8-cycle commit latency counts from the last beat.
     - message model, fault 3; ``review`` run, WRITE with an early last beat; ``stress`` run, bad framing
   * - S2
     - second review
     - An entry on its way from the age scanner to the window missed its invalidation, so a stale extent could later overwrite newer data at the backend.
     - blocking
     - The change broadcast is compared with every entry held or in transit between the bank's stage 1 and the gather.
     - message model, fault 4; ``review`` run, rewrites of an aged extent swept over the cycles in which it passes from the bank to the window, with the log then wrapped onto its sector
   * - S3
     - second review
     - Bank priorities let a read and a write of one LBA pass each other, a lookup overtaking an insert ahead of it or a stalled insert.
     - blocking
     - Each bank serves inserts and lookups in command order, also behind a stalled insert, whose followers are cancelled and issued again. Priorities apply only between that stream, retires and scans.
     - message model, fault 5; bank pipeline model, faults 4 and 6; ``review`` run, READ, WRITE, READ of one LBA and a READ behind a WRITE that waits for a forced destage; ``index`` run
   * - S4
     - second review
     - A log segment could be reused under a READ that held its pointer but had not issued its AR.
     - blocking
     - The reuse guard counts a read from its bucket lookup until its last R beat, and a gather member from its acceptance (changed by R14).
     - message model, fault 6; ``review`` run, READs holding log pointers while the log fills
   * - S5
     - second review
     - A core reset during MBIST could open the ports on an uncleared index with the BIST select still on.
     - serious
     - The select comes from the core-clock controller. A core reset aborts MBIST and holds the select off until a new start command, and the index clear runs after every reset.
     - message model, fault 7; ``review`` run, core reset during MBIST; ``mbist`` run
   * - S6
     - second review
     - With fixed alternating slots, half the writes took 9 cycles to index commit.
     - serious
     - When no write is pending in the bank's pipeline, an arriving operation reads at once and the slot parity restarts from it.
     - bank pipeline model, fault 5; the commit latency assertion in ``wcj_top``, in every run
   * - R14
     - top-level testbench
     - An insert trims, splits or merges an extent whose run is in the gather. Its retire was skipped, so the part already sent went out again, and a split's right part or a merged entry in another way escaped a refusal by location.
     - serious
     - Every member is retired, and a retire removes the sectors that the member sent from every way with the same tag and log alignment. The window refuses an offer that shares a sector with a member not yet retired, a merged entry keeps its older way, and the tail waits for a member's retire, not its data.
     - message model, faults 12 and 13; ``index``, ``reset``, ``stress`` and ``window`` runs; ``log`` run, a run's retire held at the backend while the log wraps onto its segment; the index-bank, window and gather unit testbenches
   * - R15
     - message model
     - A READ whose lookup is still queued when CTRL.enable is cleared lets an MBIST start, and the lookup then reads the index under BIST control.
     - serious
     - The journal is idle only once every READ and WRITE accepted before has been answered.
     - message model, fault 11; ``mbist`` run, READ and CTRL write back to back in both orders, then an MBIST start through the TAP before the READ is answered
   * - R16
     - reading of the RTL against the interface specification, after release 1.1
     - With the journal disabled and idle and ``host_rsp_ready`` low, CFG_RD ID, CFG_RD ID, CFG_WR CTRL 1 and a one-sector WRITE are sent back to back. The two responses fill the response path, the CFG_WR waits, and the WRITE's last beat waits behind it with 15 payload beats in the staging SRAMs. An MBIST start through the TAP is taken, because the start rule looked only at ``enable`` and at the journal being idle. The March overwrites the staged payload, the CFG_WR then enables the journal, the WRITE is answered OK, 15 of its 16 beats reach the log as zeros, and a READ of the sector returns zeros with coverage 0x01.
     - serious
     - A start also needs a quiet host interface: no accepted beat waiting, no packet partly received, nothing between the parser and the response queue, no response queued or waiting on ``host_rsp_*``, and no CFG_WR still settling. ``STATUS.idle`` keeps its own rule. Fixed in release 1.2 by the functional ECO.
     - ``hazard`` run, starts with a response held, with a WRITE partly received, with a command's first beat taken one to three clock edges before the start edge, and the failing case above, each refused with the payload, the responses and the READ checked exactly
   * - R17
     - reading of the RTL against the interface specification, after release 1.1
     - Five one-sector WRITEs to bank 0, set 0x42 with the backend held: the fifth overflows the bucket and forces one destage, which waits at the backend. The bank repeats its request every 2,048 cycles, the age scanner offers the same entry, the window drops it because it is in the gather, and the scanner counted every forced offer taken. FORCED_COUNT read 4 against RUN_COUNT 1 after 8,000 cycles.
     - minor
     - FORCED_COUNT counts a forced destage once, when the window takes the entry as a new forced entry or marks an entry that it holds as forced; the window gives the count, and the scanner's count register is removed. Fixed in release 1.2 by the functional ECO.
     - ``hazard`` run, FORCED_COUNT and RUN_COUNT exactly 1 after a held forced run that the bank asked for three times; the reference model checks every statistics counter exactly where it can know its value

   * - R18
     - reading of the RTL against the interface specification, after release 1.2
     - LOG_SIZE 9, AGE_LIMIT 4, RUN_HOLD 4, ``be_ready`` held low. WRITE lba 0x100 count 8 (log sectors 0 to 7), and once its run waits at the backend the same WRITE again (sectors 8 to 15), then 128 uncovered READs back to back. The tail had taken marks of the read and gather start counts and waited for both 8-bit differences, ends less marks, to read below 128 in one cycle. The READs ran the read count 128 past its mark while the gather count waited, so TAIL stayed 0 after the run was sent and retired, and the 63rd of 70 later WRITEs never got its log space (``host_cmd_ready`` low for good). With 127 READs TAIL reads 0x10.
     - serious
     - Each count that has reached its mark is held as done for the rest of the wait. TAIL's movement is stated in the interface specification (Configuration registers).
     - ``log,tail`` run: READs passing the mark while a run waits at the backend, gather members passing it while a READ's data is held, TAIL checked at every CFG_RD against the oldest sector in use, and the journal idle within a stated bound after enable clears; ``stress,random`` run, 15 seeds with a liveness bound on every command (seeds 1 to 1,600 outside CI, ``make bench-seeds``)
   * - R19
     - reading of the RTL against the interface specification, after release 1.2
     - With the backend held and bucket 0x42 of bank 0 full, a fifth WRITE to it stalls, four READs fill bank 0's queue, and a WRITE that crosses from bank 0 into bank 1 waits in the parser. The commit latency assertion started bank 1's timer because it checked each bank's own request register, while the parser ends the packet only when every bank that it inserts into has room, and the simulation stopped near cycle 595.
     - minor
     - A write counts as uncontended only when every bank that it inserts into is free. The assertion alone changes.
     - ``log,tail`` run, the failing case with the ports checked exactly; the commit latency assertion in every run
   * - R20
     - decision on a case that the reading of release 1.2 left open
     - A READ of two covered sectors whose OK header has gone when the AXI4 read of its second sector returns SLVERR. The header left as soon as coverage was known, the data path ignores RRESP, so the READ was sent OK with the returned data in place of the sector's, and only later commands were answered FATAL.
     - serious
     - A READ's coverage reaches the response path only once all its data has arrived (``wcj_top``), so the error makes the journal fatal first and the READ is answered FATAL with no data. A READ with no covered sector is not held. Stated in the interface specification (Response packets, Requests that meet).
     - ``hazard,cases`` run, read-error cases with the read data inverted on error responses: a lone READ answered FATAL, and a READ whose OK header left before the error sent in full
   * - R21
     - decision on a case that the reading of release 1.2 left open
     - The register table gave RUN_HOLD in cycles, which reads as exact. The window counts an entry's wait in ticks of ``ceil(RUN_HOLD/8)`` cycles and expires it at the ninth tick, so RUN_HOLD 1024 releases a run 1,025 to 1,152 cycles after its entry entered the window.
     - minor
     - No design change. The rule and the bound on the run's header at the backend are stated in the interface specification (Configuration registers).
     - window unit testbench, run ``holdbound`` (``make unit-window``, in CI): release 8P + 8 to 9P + 7 cycles after the insert, at every tick phase, for six RUN_HOLD values; the bound on the header at the backend is not checked at the ports
   * - R22
     - decision on a case that the reading of release 1.2 left open
     - A READ every cycle to one index bank while destage runs retire entries from it. Lookups take the bank ahead of retires, so retires might be held without bound.
     - minor
     - No design change. At most four READs are in flight, so back-to-back READs are accepted at about 2 in 5 cycles and a retire waited at most 8 cycles. The interface specification states a bound of 32 cycles (Requests that meet), which an assertion in ``wcj_top`` checks.
     - ``hazard,cases`` run, 20,000 cycles of back-to-back READs with runs retiring from the same bank and a WRITE every 2,000 cycles, each answered within 300 cycles and read back, TAIL moving; the retire-wait assertion in ``wcj_top`` in every run (seen to fire with retires held 40 cycles after each lookup)
   * - R23
     - testbench of release 1.3, with read data corrupted on every AXI4 error response
     - A destage run is released and its gather read of the log returns SLVERR. The journal becomes fatal, but the run still goes out on the backend stream with the data that the log returned, and the backend stream has no way to mark it.
     - serious
     - Open. The interface specification does not yet say what the backend must do with a run that follows a fatal error; a fix changes the backend interface and is left to a later release.
     - none yet; seen in the ``stress`` run with read data inverted on every error response (``backend run at lba 0x000006010, sector 1 beat 4 carries no payload beat``)
   * - R24
     - reading of release 1.3 against the interface specification, with simulation
     - After a core reset, with the journal disabled and idle, ``run`` is shifted to 1 and a one-beat CFG_RD of STATUS is offered so that it is taken on the third ``clk`` edge after Update-DR, the edge on which the start was decided. The decision used registers loaded before that edge, so the March started, the CFG_RD was answered in its middle OK with ``bist_busy`` set, and a WRITE header in its place stayed half received across the March and was answered DISABLED 2,845 cycles later.
     - minor
     - A start that passes its check raises a hold register that closes ``host_cmd_ready`` for one cycle, and is checked again on the next edge, where a beat taken on the first edge refuses it. Stated in the interface specification (Test access port). Release 1.4, in the RTL.
     - ``hazard,cases,mbist_race`` run: CFG_RD, CFG_WR and a WRITE header offered first on each of edges 1 to 6, with MBIST_STATUS, every response and ``host_cmd_ready`` checked exactly (fails on release 1.3 at edge 3 for all three)
   * - R25
     - reading of release 1.3 against the interface specification
     - A March that finds a faulty SRAM sets ``done`` and ``fail`` on one core edge, and each crosses into ``tck`` on its own synchroniser, bounded only by its own maximum delay. A ``tck`` edge between the two arrivals gives a Capture-DR that shows ``done`` with ``fail`` clear, and a test program that reads ``fail`` from the first scan that shows ``done`` passes the SRAM. A start cleared both on one edge too.
     - minor
     - ``fail`` is loaded two core cycles before ``done`` rises, and a start clears it two cycles after ``done`` falls, with the SRAM fail bits. The crossings are bounded to one core period, so every scan that shows ``done`` shows the final values. Release 1.4, in the RTL and the constraints' reason.
     - assertions in the MBIST controller that ``fail`` and the SRAM fail bits hold while ``done`` is set, exercised by the five faulted Marches of the ``mbist`` run (fails on release 1.3 at the first); the crossing bound is timed by sign-off
   * - R26
     - reading of release 1.3's constraints against the requirements
     - func and mbist held the BIST select constant by case analysis, but the select is a core register that switches at speed when a March starts and ends. No check timed any path from it, and one of them (through ``slot_open`` in the index banks) decided the age scanner's handshake with a bank in one cycle, so a late select could leave the scanner waiting for a read that the bank never made. Timed without the case analysis on release 1.3's routed database, the select's worst path missed setup at SS by 250.6 ps.
     - minor
     - No case analysis holds the select. Each SRAM wrapper registers it with the rest of the BIST bus, and the banks close their slots from the hold register of R24, a cycle ahead of the select. Release 1.4, in the RTL and the constraints.
     - sign-off's ``slack`` check in func and mbist at SS and FF on the release 1.4 and 1.5 layouts; ``mbist`` run
   * - R27
     - reading of the interface specification against release 1.3
     - The specification gave STATUS a reset value of 0, where the first CFG_RD after a reset reads 0x1, and said that clearing ``run`` or asserting ``trst_n`` aborts a March, where a clear that reaches the core after the last access lets it complete. It left open when a configuration access samples or takes effect, bits outside a register's field, an address with no register, which commands an AXI4 error answers FATAL, the pointers once fatal, and the AGE_LIMIT range that ages anything.
     - minor
     - Documents only: the interface specification and the integration notes state release 1.3's behaviour, which serves the host and meets the requirements.
     - ``mbist,mbist_end`` run: clears of ``run`` falling before edges 2,553 to 2,562 of the March and ``trst_n`` before edges 2,553 and 2,562, six aborted with ``host_cmd_ready`` high again on edge 262 (bound 263) and four completed with ``done`` and high again on edges 266 to 269 (bound 270); ``hazard,cases,mbist_race`` run, case ``unmapped`` (a CFG_RD of each of the 240 addresses without a register) and case ``fatal`` (a B and an R SLVERR, each with 39 commands around it, with the responses held and taken); the reference model applies a CFG_WR when its response is formed, in every run; the ``mbist_race`` case reads STATUS as exactly 0x1 after every reset; case ``fields`` (eleven CFG_WRs with bits outside the fields of CTRL, LOG_BASE, AGE_LIMIT, RUN_HOLD and LOG_SIZE, read back) and case ``age_range`` (AGE_LIMIT 296 and 295 with an extent 296 sectors behind the head, below the 75% rule: no run, then one) in the same run. The bound above which AGE_LIMIT ages nothing follows from the 75% rule and is not checked on its own

Mutant survivors
----------------

At releases 1.4 and 1.5 (the same RTL and bench) sign-off's mutant check
catches all 30 of its mutants and 19 of 20 in control logic, and the survivor is the age scanner's ``slot_free``
mutant below. At release 1.3 it caught 29 of 30 and 19 of 20, and 30 of 30 once the tail run's pressure case holds
an unaged entry in every way of one bucket. The MBIST run now clears a word
in chosen macros and checks every fail bit, which catches the BIST request
bits of the index wrappers that survived release 1.2's draw, the
synchroniser of MBIST_STATUS bit 11, and the never-taken abort arm of
``req_q`` in ``wcj_mbist`` (all four fail ``test=mbist`` in the release's
run). The one survivor left, ``!offer_valid_q`` stuck at 0 in the age
scanner's ``slot_free``, is mutant 94 of the table below. The rest of this section
answers the draw of the frozen RTL of release 1.0.

Sign-off's mutant check of the frozen RTL catches 46 of its 50 mutants (28 of
30 over all modules, 18 of 20 in control logic). The four survivors are
answered below. Three of them show only when an SRAM fails, which no run of
the top-level testbench can make, because that testbench reaches the design
through its ports alone. The MBIST fault testbench (``make mbist-fault``)
corrupts one word of one macro model at a time between March elements and
checks the fail bits through the TAP. It fails on each of these three, run on
sign-off's own mutated netlist, and passes without a mutant. Sign-off does
not run it, so the check's count stays at 46.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Mutant
     - Change
     - Effect
     - Answer
   * - 4
     - ``u_bank1.u_way3.bist_q.req`` stuck at 0 (``wcj_sram_256x64``)
     - index bank 1 way 3 takes no BIST access and never sets its fail bit
     - ``mbist-fault``: a corrupted word in that way gives MBIST_STATUS ``0000002``, not ``0008006``
   * - 23
     - the synchroniser of MBIST_STATUS bit 11 stuck at 0 (``wcj_sync`` in ``u_tap``)
     - the fail bit of index bank 0 way 3 never reaches the TAP
     - ``mbist-fault``: a corrupted word in that way gives ``0000006``, not ``0000806``
   * - 99
     - the MARCH arm of ``req_q`` in ``wcj_mbist`` never taken
     - the March steps through its addresses without one SRAM access and reports done with no failure
     - ``mbist-fault``: none of the 22 corrupted words is reported
   * - 94
     - ``!offer_valid_q`` stuck at 0 in the age scanner's ``slot_free``
     - a candidate waits in the scanner until the window is ready instead of in the offer register
     - none: it changes only cycles that the specification leaves free, as written below

Mutant 94 only moves where an aged candidate waits while the window is not
ready. The design loads it into the offer register, and the window takes it
in its first ready cycle. The mutant keeps it in the scanner's bucket register
and loads it in that cycle, so the window takes it a cycle or more later. Both
registers drop a candidate that a change names, and a forced scan abandons
either in the same way, so the mutant changes only when an extent is offered,
and with it the cycles of later refusals, destage reads, runs and retires.
The specification leaves those cycles free. It bounds only the hold time of
the oldest window entry, counted from its entry to the window, and the time
for a scan of every bucket while the window has room, during which the window
is ready in all but a few cycles of each insert. With the mutant written
into the RTL of commit ``18a076b`` by hand, every one of the eleven runs of
``make bench`` passes, and the run lengths move by -17.1% (``throttle``,
25,705 cycles against 31,019) to +2.4% (``disable``, 17,834 against 17,419).
