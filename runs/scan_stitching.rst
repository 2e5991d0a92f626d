Scan stitching
==============

Scan flops are swapped in after the floorplan and the 16 chains are stitched
by location after a first global placement. Three faults were found on the
way, each by a check of the placed design, and each led to a change of
``flow/scan_stitch.tcl`` or of the floorplan check.

Functional net taken by scan_out
--------------------------------

The first early sign-off run failed ``constrained`` in every mode on one
unconstrained endpoint, the ``ce_in`` pin of an index SRAM. The inverter in
front of that pin had lost its driver. The stitch had
connected the QN pin of the last flop of a chain to a new net for
``scan_out``, which moved the pin off its functional net. The port is now
joined to the flop's existing net, which keeps its functional loads. A net
is made only where QN was open.

Scan enable tree taken out by repair
------------------------------------

After placement the floorplan check found SE nets with far more than the 24
loads that the stitch gives each buffer. ``scan_en`` is held at 0 by case
analysis in the functional constraints, so timing repair treated the tree as
buffers on a constant net and removed some of them. The tree's buffers and
nets are now marked do-not-touch once the tree is built.

Chains broken at inverters
--------------------------

The floorplan check first found all 16 chains broken. Timing repair had
replaced buffers on the chain nets by pairs of inverters, and once by a
``CKINVDCx20``, and the check followed buffers only. It now follows buffers,
inverters and delay cells. Chain lengths also differed by 12 flops, because
the stitch cut the flops into equal strips with the remainder in the last
chain; it now deals the remainder out, so that chains differ by one flop at
most.

.. list-table::
   :header-rows: 1

   * - Check item
     - Before
     - After
   * - chains from scan_in to scan_out
     - 0 of 16
     - 16 of 16
   * - chain lengths
     - 1,711 to 1,723
     - 1,668 to 1,669 (depth 64)
   * - SE pins behind the buffer tree
     - fan-out over 25
     - every buffer drives 24 or fewer

The chains are traced, not simulated; a shift simulation through every chain
is still to be run on the final netlist.
