Parasitics of the flow against sign-off's
=========================================

The hand-off views and the flow's own timing rest on the router's
extraction, and sign-off extracts the same layout again with its own tools.
This record compares the two on the layout of the closure run (commit
``a7128b3``, DEF SHA-256 ``6480b1b7471b...``), since the flow's final setup
slack (+55.2 ps) and sign-off's (+74.7 ps) differ by 19.5 ps.

Runs
----

- The router's extraction as the hand-off runs it (``flow/handoff/corner.tcl``
  at SS: the platform's ``rcx_patterns.rules``), once from the routed
  database and once from the DEF read with the kit's LEFs.
- Sign-off's ``parasitics/SS.spef`` of the whole sign-off run of the same
  DEF, extracted with the same rules file.
- Both SPEF files read into one timing session each of the flat block at SS,
  under the constraints that the timing models are written from (the
  functional constraints without input drivers), and the ports tabled as the
  model read-back tables them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extraction
     - Sign-off's extraction
   * - Nets
     - 108,142
     - 108,141 (all but the ``test_mode`` net)
   * - Total net capacitance
     - 213.53 pF (the same from the database and from the DEF)
     - 197.73 pF
   * - Net capacitance, router against sign-off
     - median 1.157 times, 10th percentile 1.068, 90th 1.341
     -
   * - ``clk`` root net
     - 35.77 fF
     - 36.04 fF
   * - Worst setup slack at SS, flat block, model constraints
     - +55.2 ps
     - +63.9 ps
   * - Worst hold slack at SS, same
     - +22.8 ps
     - +24.9 ps

The router's extraction gives 8% more capacitance in total and a median of
16% more on each net. The flow's timing is therefore pessimistic in setup
against sign-off: the extraction alone accounts for 8.7 ps of the 19.5 ps
between the flow's setup figure and sign-off's. The rest was not traced; the
constraints differ in their input drivers and in how the port budgets take
their reference register.

At the ports the two extractions move the slack by a few ps only. Under the
model's constraints the flat block read between 54.3 ps less and 19.5 ps more
slack than sign-off with sign-off's SPEF, and between 55.9 ps less and
20.4 ps more with the router's. The differences at the ports therefore come
from the constraints (the reference register's early and late arrival, taken
without the credit for the clock path that launch and capture share, and the
drivers), not from the parasitics. The hand-off's model read-back tables
them by interface at each corner.

Not done: the same comparison at TT and FF (the kit has one rules set, and
both tools wrote the same parasitics for every corner), and a trace of the
remaining 10.8 ps of setup.
