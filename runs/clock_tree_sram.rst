Clock tree and SRAM clocking
============================

The clock tree stage was brought up on the placed database at
``WINDOW_DEPTH=64`` (117,665 placed cells, sources hashed 7a6509aac302),
copied from the placement run, with ``make cts`` in a build folder of its own.
Each attempt below was a complete run of the stage: tree, SRAM clocking,
timing and hold repair at the slow and fast corners, legalization. Timing is
on placement estimates of the wires. Only the functional constraints were
timed at this point.

The macros need 50 ps of hold on every input at every corner, and the plan
meets it by clocking each macro ahead of the registers that drive it. The
macro's read data comes 218 ps after its clock edge, at every corner, since
its view is typical only. A macro clocked too far ahead therefore breaks hold
at its own read registers, and the tree is about 1.5 to 2 times as slow at the
slow corner as at the fast one. The SRAM clock pins are taken off the clock
net before the tree is built, and each is hung on a net of the register tree
after it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - How each SRAM is hung
     - Setup WNS (slow)
     - Hold WNS (slow / fast)
     - Hold buffers
   * - A
     - pin straight onto the first tree net that leads its input registers by 60 ps (fast)
     - -129.4 ps
     - -198.7 / -192.7 ps
     - 26,685 (limit reached)
   * - B
     - a buffer at the macro's clock pin, on the first net that leads by 60 ps (fast)
     - +9.3 ps
     - +13.2 / +5.2 ps
     - 14,721
   * - C
     - as B, lead of 50 ps (fast), and back one level where it leads by more than 130 ps (slow)
     - +5.2 ps
     - +17.8 / +6.2 ps
     - 8,056
   * - D
     - as C, judged against the latest read register, with early and late arrivals
     - +1.4 ps
     - +18.9 / +5.9 ps
     - 7,303
   * - E
     - the tree net that leaves the fewest registers outside both windows, early and late arrivals
     - +2.4 ps
     - +8.4 / +0.9 ps
     - 10,613
   * - F
     - as E, with arrivals midway between early and late
     - +1.4 ps
     - +22.3 / +5.9 ps
     - 5,851
   * - G
     - as F, with the buffer at the tree net's driver instead of at the macro
     - -9.6 ps
     - -206.3 / -216.6 ps
     - 2,389 (repair gave up)

A hung the macros' clock pins straight onto upper tree nets. Their long wires
slowed those nets, and every register below them came later. The clock check
failed on it (the first form of ``flow/check_clock.tcl``, with the macros
still counted among the registers)::

  clock: clk slow: FAIL 26721 registers, insertion 228.0 to 743.1 ps, mean 406.0 ps, skew 515.1 ps;
    1706 port registers, worst 148.3 ps from the mean (u_bank0.u_way1.wdata_n_q[47]$_DFF_P_), window 45.0 ps, 784 outside

B gave each macro a buffer of its own at its clock pin and met hold, but
with many buffers. The worst misses before the repair were on the read
registers of macros that had climbed to the root::

  0 | ... | -147.330 | -158630.890 | u_append.u_stage3.rdata\[127\]$_DFF_P_/D

C and D bounded the lead at the slow corner. With early arrivals for the
registers and late ones for the macro (or the reverse), the two windows do
not overlap for the staging and gather macros, and E, which counts the
registers outside both windows, left eight macros on their leaf nets with
half their registers outside::

  u_append.u_stage0.u_macro   0 levels up on clknet_leaf_303_clk  138 of 266 registers outside

The derates fall on the shared part of the two clock paths alike, and
sign-off removes that pessimism, so F compares arrivals midway between early
and late. Every macro then found a net with few or no registers outside, and
hold buffers fell to 5,851. G moved the buffer to the tree net's driver to
keep the macro's wire off the tree. The macros then sat behind wires of up to
200 um, came up to 450 ps late, and the repair could not recover hold.

Outcome
-------

F is the flow's method (``flow/cts.tcl``, ``CTS_SRAM_LEAD = 50`` at the fast
corner, ``CTS_SRAM_LEAD_MAX = 140`` at the slow one). Its report
``reports/sram_clocks.txt`` lists each macro's net and how many of its
registers lie outside. The buffers' wires still delay the nets that they hang
on, which raised the mean insertion from 281 to 375 ps (slow) and the
register skew from 22 to 41 ps in F, against G. The port registers stayed
within 20 ps of the mean.

F was carried through the global and detailed route on the same database,
with 0 overflow and 0 router violations. After extraction it met setup by
2.8 ps at SS and hold by 3.4 ps at FF.

The clock check
---------------

``flow/check_clock.tcl`` runs after the stage (``make cts``), and the global
route waits on it. It reports, for each clock, mode and corner, the
insertion delay and skew of the registers, and how far the registers on
port paths lie from the mean arrival, against 5% of the period or 30 ps,
whichever is more. It was seen to fail on a copy of the depth-16 tree
database with one port register's clock pin moved onto the clock port's net::

  clock: clk slow: FAIL 23077 registers, insertion 97.4 to 464.8 ps, mean 430.2 ps, skew 367.3 ps;
    1690 port registers, worst 332.8 ps from the mean (u_gather.g_ring[0].u_gather.rdata[58]$_DFF_P_), window 45.0 ps, 1 outside
  Error: check_clock.tcl, 104 clock: 4 clock and corner checks failed

Not checked
-----------

The attempts were judged on placement estimates, with the functional
constraints alone. Only F was routed, and only at depth 16 was it taken to
sign-off (see the record of the routed run at depth 16).
