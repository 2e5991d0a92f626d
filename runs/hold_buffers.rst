Hold buffers of release 1.4
===========================

The placed count of release 1.4 is 94,925 cells against the target of
92,000, and 5,557 of its cells are hold buffers. ``make hold-report`` counts
them on a routed layout by chain. A chain starts at the buffer whose input
is driven by something other than a hold buffer and takes every hold buffer
that it drives, so a chain is counted by the pin kind that drives it and the
pin kind that it ends on (``several`` where its ends differ).

What ran
--------

``make hold-report HOLD_REPORT_ODB=...`` on the ``final`` stage's database of
the release build of ``3e80200`` (routed DEF SHA-256 ``01a88813...``, the
layout that was signed off)::

  hold-buffers: 5557 hold buffers in 2886 chains

.. list-table::
   :header-rows: 1

   * - Chain starts at
     - Chain ends on
     - Buffers
   * - logic
     - register D
     - 2,892
   * - register
     - register SI
     - 1,221
   * - macro
     - register D
     - 733
   * - input port
     - logic
     - 322
   * - register
     - logic
     - 149
   * - logic
     - register SI
     - 96
   * - register
     - several
     - 74
   * - logic
     - logic
     - 38
   * - register
     - macro
     - 18
   * - logic
     - macro
     - 7
   * - logic
     - output port
     - 7

Reading
-------

About a quarter of the buffers (1,221 in chains from a register to a scan
input, 1,391 with the chains from logic and those with several ends) pad scan
shift paths, which run from a register's output straight to its neighbour's
scan input. The clock stage already orders each chain leaf by leaf once the
tree is built, and its log in the same build gives::

  cts: scan chains ordered by leaf, 13983 hops between leaves before and 2255 after, 46 buffers removed

so these buffers sit on the 2,255 hops that remain between leaves, where the
later leaf can trail the earlier by the skew. Fewer, larger leaves, or a
chain order that joins leaves of close arrival, would need fewer of them. The
733 buffers behind the SRAMs' read data sit on paths that the clock stage
makes short on purpose, since it clocks each macro ahead of its registers to
give the macro's inputs their 50 ps of hold; this is read from the clock
stage's rules, not traced path by path. The 2,892 buffers on functional paths
into register D pins were not traced further. Nothing in the layout, the
flow's stages or the sign-off changed.
