Hot set of the workload
=======================

The line-rate target (*Kutztown-WCJ plan*, Verification and sign-off) is
measured on the bench's ``workload`` run, whose writes go to consecutive
sectors. *Kutztown-WCJ interface* (Requests that meet) makes a WRITE to a
full bucket wait for a forced destage of the bucket's oldest entry, with the
commands behind it. These runs measure what that rule costs when the hot set
is drawn at random, and whether the project's workload ever meets it.

What ran
--------

The bench of release 1.4 (the tree of ``5538e3a``, RTL as in ``3e80200``,
WINDOW_DEPTH 16), built as ``make bench-build`` builds it, with the probe
``runs/probes/hot_set.patch`` applied to ``tb/wcj_tb.sv``. The patch is not
part of the sign-off bench: it reads FORCED_COUNT's register inside the
design by a hierarchical reference, so that no CFG_RD breaks the command
stream, and adds:

- the line ``PROBE workload forced_count N at window end`` to the ``workload``
  run;
- a run ``+test=hotprobe``: after a core reset, LOG_SIZE 10, AGE_LIMIT 256,
  RUN_HOLD 256 (``+hold=N`` changes it) and CTRL 1; AXI4 B and R latency 100
  to 150 cycles, ``be_ready`` and ``host_rsp_ready`` high; 360 distinct hot
  sectors drawn at random below 2^30; one-sector WRITEs (17 beats each) to
  hot sectors drawn at random, back to back, with a one-sector READ of one of
  the last 32 sectors written after every eighth WRITE; the beats accepted are
  counted from the 1,500th WRITE to the 4,500th, with FORCED_COUNT's increase
  over the same span. The run then drains, and the model checks every
  response, AXI4 transaction and the backend image as in every bench run.

To repeat, in a checkout of ``5538e3a`` (the patch does not apply to the
later bench): ``git apply runs/probes/hot_set.patch``, ``make bench-build``, then
``build/bench/obj/wcj_tb +test=hotprobe +seed=N +period_ns=0.9009``.

Results
-------

Every run ended ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Beats per 1,000 cycles
     - Forced destages in the span (before it)
   * - ``workload`` (the project's, RUN_HOLD 512)
     - 1000
     - 0 from reset to the end of the window
   * - ``hotprobe`` seed 1
     - 1000
     - 0 (0)
   * - ``hotprobe`` seed 1, RUN_HOLD 512
     - 1000
     - 0 (0)
   * - ``hotprobe`` seed 2
     - 976
     - 7 (0)
   * - ``hotprobe`` seed 3
     - 956
     - 13 (8)
   * - ``hotprobe`` seed 4
     - 992
     - 2 (0)
   * - ``hotprobe`` seed 5
     - 990
     - 3 (1)
   * - ``hotprobe`` seed 6
     - 1000
     - 0 (0)

Each span holds 51,375 beats; the rate falls with the forced destages in it,
at about 180 cycles of held command stream for each (seed 2: 1,247 cycles
above 51,375 for 7; seed 3: 2,361 for 13). The project's workload meets no
full bucket: its hot set, about 800 consecutive sectors from an address
aligned to 8,192 sectors, stays within the 8,192 sectors that map one chunk to
each of the 512 buckets, so each bucket holds one chunk's extents, which
merge. That reason is incomplete: the extents merge because of the order of
the workload's writes, and the same consecutive sectors written in random
order fill buckets (record *Order of the workload's writes*).

Conclusion
----------

The 990 target holds for the project's workload and not for every hot set of
its size. The plan's workload paragraph and its Targets table, and the
README's target row, now say so. No RTL, bench, constraint or layout changed.
