Order of the workload's writes
==============================

The line-rate target (*Kutztown-WCJ plan*, Verification and sign-off) is
measured on the bench's ``workload`` run. The plan (Index, Bank pipeline)
merges two extents only when they abut with a contiguous log pointer in one
segment, so two writes to neighbouring sectors merge only if the second
follows the first in the log, and a write into the middle of an extent splits
it. These runs measure whether the layout of a hot set or the order of its
writes keeps buckets from filling, and whether the project's workload meets a
full bucket when it runs long enough for chunks that share a bucket to be
written.

What ran
--------

The bench of ``1854282`` (RTL as in release 1.4, ``3e80200``, WINDOW_DEPTH
16), built as ``make bench-build`` builds it (``BENCH_JOBS=6``), with the probe
``runs/probes/write_order.patch`` applied to ``tb/wcj_tb.sv``. The patch is not
part of the sign-off bench: it reads FORCED_COUNT's register inside the design
by a hierarchical reference, so that no CFG_RD breaks the command stream, and
adds:

- the line ``PROBE workload forced_count N at window end`` to the ``workload``
  run, with the block reached and the span of sectors written;
- a run ``+test=splitprobe``: CFG_WR LOG_SIZE 10 and CTRL 1 only (LOG_BASE,
  AGE_LIMIT and RUN_HOLD at their reset values), sixteen one-sector WRITEs to
  L to L + 15 in that order (L = 0x3_0000_0040, a multiple of 16), then a
  WRITE to L + 5, then a WRITE to L + 10 with a one-sector READ of L + 3 sent
  right behind it; the bench's default AXI4 latencies;
- a run ``+test=hotprobe``: LOG_SIZE 10, AGE_LIMIT 256, RUN_HOLD 256 and CTRL
  1; AXI4 B and R latency 100 to 150 cycles, ``be_ready`` and
  ``host_rsp_ready`` high; a hot set of 360 consecutive sectors from a base
  drawn at random and aligned to 16; one-sector WRITEs (17 beats each) to hot
  sectors drawn at random (``+ascending=1``: in ascending order round the
  range), back to back, with a one-sector READ of one of the last 32 sectors
  written after every eighth WRITE; the beats accepted are counted from the
  1,500th WRITE to the 4,500th, with FORCED_COUNT's increase over the same
  span.

Every run drains at its end, and the model checks every response, AXI4
transaction and the backend image as in every bench run. To repeat, in a
checkout of ``1854282``: ``git apply runs/probes/write_order.patch``, ``make
bench-build``, then ``build/bench/obj/wcj_tb +test=NAME +seed=N
+period_ns=0.9009``, with ``+max_cycles=3000000`` for the runs in random order
and the long workload windows (``+window=N``), which outlast the bench's
default watchdog.

Results
-------

Every run below ended ``BENCH PASS``. The three runs in random order first
stopped at the default watchdog (150,001 cycles), and the workload's window of
400,000 cycles at its own (80,001 cycles); they were run again with
``+max_cycles=3000000``.

``splitprobe``:

.. list-table::
   :header-rows: 1

   * - After
     - FORCED_COUNT
     - Response of the last WRITE, cycles after its header was taken
   * - 16 WRITEs L to L + 15 in order
     - 0
     - 175 (first) to 182 (last)
   * - WRITE L + 5
     - 0
     - 155
   * - WRITE L + 10
     - 1
     - 283; the READ behind it had its header taken 17 cycles after the
       WRITE's and was answered at 284

The sixteen writes merge into one extent; the write to L + 5 splits it into
three, and the write to L + 10 would need a fifth way, so it waits for a
forced destage, with the READ behind it held, though all four extents lie in
16 consecutive sectors.

``hotprobe`` and ``workload``:

.. list-table::
   :header-rows: 1

   * - Run
     - Beats per 1,000 cycles
     - Forced destages in the span (before it)
   * - 360 consecutive sectors, random order, seeds 1, 2, 3
     - 157, 158, 157
     - 2,207 (1,051), 2,206 (1,036), 2,189 (1,007)
   * - 360 consecutive sectors, ascending order, seeds 1, 2, 3
     - 1000, 1000, 1000
     - 0 (0) each
   * - ``workload``, default window of 8,000 cycles
     - 1000
     - 0 from reset to the end of the window; 816 sectors written
   * - ``workload``, window of 400,000 cycles
     - 1000
     - 0; 12,264 sectors written
   * - ``workload``, window of 1,200,000 cycles
     - 1000
     - 0; 35,616 sectors written

The same 360 consecutive sectors fill buckets at once when written in random
order, and none when written in ascending order: the layout of the hot set
alone does not make its extents merge. The project's workload writes blocks
of eight sectors in ascending order and writes each block again eight blocks
later. A block's writes take consecutive log sectors within one segment (the
log pointer moves by eight for each block, and a segment holds 16 sectors at
LOG_SIZE 10), so they merge into one extent. A chunk's two blocks and the
remainder of a block being written again make at most three extents in a
bucket. The chunk that shares a bucket lies 8,192 sectors further on and is
written after the log has wrapped many times, when the first chunk's entries
have left the index. The long windows, which write past 8,192 sectors four
times over, met no full bucket.

Conclusion
----------

The line-rate target depends on the order of the workload's writes, not only
on its hot set being a range of consecutive sectors. The plan's workload
paragraph now states the order and that writes in another order are not
covered, and the README's target row refers to the plan's workload. No RTL,
bench, constraint or layout changed.
