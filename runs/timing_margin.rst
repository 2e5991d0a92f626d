Setup margin and hold buffers after the clock tree
==================================================

The routed layout at RTL freeze met setup at the slow corner by +9.1 ps in
the flow (+17.8 ps in sign-off), against +42.3 ps in the routed run before it,
and carried 7,989 hold buffers. The lost margin was traced to hold buffers
that the repair put on the port paths, and the buffer count to the order of
the scan chains, to the input ports and to the way the SRAMs are hung on the
clock tree. The scan chains are now ordered leaf by leaf in the clock tree
stage, which removed a third of the hold buffers and gained setup margin in
both modes. A second change, which fed each SRAM from a tap buffer, gained
more in the flow but failed sign-off's hold check, and was not taken.

Builds
------

Every run below is of the frozen RTL (commit ``8e678e3``, ``WINDOW_DEPTH=16``)
in a build folder of its own. The freeze and present runs were built from
synthesis, and the others started from the present run's scan enable tree
stage. A run's figures do not depend on its thread count: the present flow
gave the same sign-off slacks with 8 threads (run ``se1``) and with 4 (the
whole run of commit ``fc3fa1f``).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Stages run
   * - freeze
     - the flow at commit ``05a45e8``
     - synthesis to ``final``
   * - present
     - commit ``d841877``, with the scan enable tree and ECO stages
     - synthesis to ``final``
   * - tap at driver
     - present, each SRAM fed by a tap buffer at the driver of its tree net
     - ``cts`` only
   * - SRAM taps
     - present, each SRAM fed by a tap buffer at the nearest point of its tree net, hung again until none moves (``CTS_SRAM_LEAD_MAX`` 140 ps)
     - ``cts`` to ``droute``, then ``final``
   * - SRAM taps and chains
     - as SRAM taps, and the scan chains ordered leaf by leaf
     - ``cts`` to ``droute``, then ``final``
   * - taps, chains, lead 110
     - as SRAM taps and chains, with ``CTS_SRAM_LEAD_MAX`` at 110 ps, and the ECO stage's repeater halfway to its loads
     - ``cts`` to ``final``
   * - adopted
     - present, with the scan chains ordered leaf by leaf and the ECO stage's repeater halfway to its loads (the commit of this record)
     - ``cts`` to ``final``

The freeze run gave the recorded figures again (107,431 cells, 7,989 hold
buffers, +9.1 ps). The ECO stage as first written stopped on both SRAM taps
runs with two to four nets over its 300 ps target, on the read assembly's
write data (``u_read.u_asm0.u_macro/wd_in[141]`` at 445 ps before the ECO, a
248 um net from a ``BUFx3``). Where a net's driver was a logic cell, the stage
put its repeater at the loads, which left the long wire on the repeater's
input, and round after round added another one there. Those two runs
therefore give their final figures from the final stage run on the detailed
route. The repeater now goes halfway between the driver and the loads that it
takes over, and the stage may take four rounds. The last two runs passed
the stage (31 and 17 cells changed).

Each stage database was read again in both modes at both corners: the clock
tree stage on placement estimates, the global route on its guides, and the
final stage on wires extracted with the platform's rules. The clock skew at
the global route and the final stage is the spread of the registers' arrivals,
midway between early and late, as the clock check takes it.

Where the margin went
---------------------

In the freeze run the worst setup paths at the clock tree stage were counter
updates in ``u_log_space`` (+28.2 ps in func, +1.3 ps in mbist), the first
three behind two hold buffers each (57 to 68 ps). From the global route on, all twenty
in each mode were port registers that wait on an incoming ready, and every one
of them ran through four to six hold buffers::

  450.0  809.6 v input external delay                      axi_awready
   21.8  853.6 v hold21202/Y (BUFx2_ASAP7_75t_L)
   21.0  874.6 v hold21203/Y (BUFx2_ASAP7_75t_L)
   21.0  895.7 v hold21204/Y (BUFx2_ASAP7_75t_L)
   21.2  916.9 v hold21205/Y (BUFx2_ASAP7_75t_L)
   20.2 1139.4 ^ hold20903/Y (BUFx2_ASAP7_75t_L)
   25.0 1164.5 ^ hold20904/Y (BUFx4_ASAP7_75t_L)
          1164.5 ^ u_append.u_aw_skid.out_valid$_DFFE_PP_/D
                9.1   slack (MET)

  22.8  865.2 ^ rebuffer7842/A (INVx4_ASAP7_75t_SL)          axi_wready, 450 ps
  81.4 1065.9 ^ hold23447/Y (BUFx2_ASAP7_75t_L)              fanout 35, slew 137 ps
               23.6   slack (MET)  u_append.u_w_skid.out_data[85]

The repair put the chains on the ready's own fanout tree, so that they delay
every bit of the skid buffer. With the hold buffers taken out of the final
database, setup on placement estimates read +58.9 ps in func and +41.0 ps in
mbist, against +4.1 ps with them, and the port paths left the list. The
endpoints that those chains end on met hold without them (``out_data[85]``
and ``out_valid`` by more than 13 ps, ``out_data[122]`` by 10.1 ps).
Extraction was not the cause: on the same final database the extracted wires
read 5 ps better than the placement estimate.

The clock adds to it. A port budget counts from a register at the mean
arrival, and no pessimism is removed between that register's clock path and
the capturing one, so a port path loses 10% of the insertion delay to the 5%
derates. The port paths lost 33 to 61 ps between the reference register's late
arrival (359.6 ps) and the capturing register's early one.

In the present run the port paths met with about 75 ps, and the worst paths
at every stage were the window's compare (``u_window.state[3]`` to
``u_window.above[*]``), 29 to 32 ps of it spent between launch and capture
clock. Its margin did not fall from the clock tree to the final stage (+35.4,
+35.6 and +38.2 ps).

.. list-table:: Worst setup paths at the slow corner, final stage (func)
   :header-rows: 1

   * - Run
     - Slack
     - Path
     - Class
   * - freeze
     - +9.1
     - ``axi_awready`` to ``u_append.u_aw_skid.out_valid``
     - port wait (450 ps), 6 hold buffers (131 ps), clock 38 ps
   * - freeze
     - +17.7
     - ``be_ready`` to ``u_gather.out_data[122]``
     - port wait (495 ps), 5 hold buffers (126 ps), clock 59 ps
   * - freeze
     - +23.6
     - ``axi_wready`` to ``u_append.u_w_skid.out_data[85]``
     - port wait (450 ps), 6 hold buffers (213 ps), clock 33 ps
   * - present
     - +38.2
     - ``u_window.state[3]`` to ``u_window.above[9]``
     - window compare, clock 32 ps
   * - present
     - +47.1
     - ``u_window.state[3]`` to ``u_window.above[2]``
     - window compare, 1 hold buffer (26 ps), clock 32 ps
   * - present
     - +50.3
     - ``u_host_tx.queue_head[2]`` to ``u_host_tx.insert_credit[11]``
     - wire (205 ps), clock 18 ps
   * - taps, chains, lead 110
     - +76.3
     - ``u_append.u_w_skid.out_data[0]`` to ``axi_wdata[0]``
     - output port (450 ps), clock 37 ps
   * - taps, chains, lead 110
     - +79.5
     - ``u_bank1.u_merge.s2_bucket[164]`` to ``u_bank1.u_merge.s1_cut_head[2]``
     - index merge, clock 35 ps
   * - taps, chains, lead 110
     - +81.5
     - ``u_log_space.term[13]`` to ``u_log_space.live[44][10]``
     - adder chain, 1 hold buffer (23 ps), clock 17 ps
   * - adopted
     - +55.2
     - ``u_window.state[3]`` to ``u_window.above[2]``
     - window compare
   * - adopted
     - +68.2
     - ``axi_wready`` to ``u_append.u_w_skid.out_data[207]``
     - port wait (450 ps)

In mbist the worst path of every run from the SRAM taps on is a live count of
``u_log_space`` (``term[69]`` to ``live[19][10]`` at +48.5 ps in the
taps, chains, lead 110 run), a chain of full adders with one hold buffer of 23 ps at its end.

Why so many hold buffers
------------------------

Each hold buffer was followed to the endpoint that its chain ends on, and the
endpoint's hold slack was read with every hold buffer taken out (placement
estimates, all four scenes).

.. list-table:: Hold buffers at the final stage by the endpoint they serve
   :header-rows: 1

   * - Endpoint
     - freeze
     - present
   * - scan input (``SI``) of the next flop in a chain
     - 3,225
     - 2,997
   * - register after an input port (``host_cmd_data``, ``axi_rdata``), on the bit or its shared net
     - 2,193
     - 1,776
   * - SRAM read register
     - 36
     - 969
   * - other register inputs
     - 912
     - 160
   * - register inputs that meet hold without any hold buffer
     - 1,334
     - 345
   * - SRAM inputs
     - 285
     - 12
   * - output ports
     - 4
     - 0
   * - total
     - 7,989
     - 6,259

By unit, ``u_window`` (1,421 and 1,475) and ``u_host_rx`` (1,682 and 605)
led in both runs, followed by ``u_read`` in the freeze run (1,016) and
``u_append`` in the present one (1,156).

Scan chains
  The chains are stitched by location before the tree exists. In the present
  run 7,786 of the 23,350 links join flops on different leaves of the tree,
  and with 18 to 26 ps of skew at the fast corner the later leaf trails the
  earlier by more than a flop's clock-to-output. In the present run's final
  layout, without its hold buffers, 3,011 scan inputs sat under 13 ps of hold
  slack, 765 under the repair's 5 ps and 331 under zero.

SRAMs on the trunk
  The tree is built without the SRAMs and each is then hung, through a buffer
  at its clock pin, on the tree net that leaves the fewest of its registers
  outside its hold windows. Most of them ended on ``clknet_2_0_0_clk`` and
  ``clknet_2_1_0_clk``, one on the clock port's own net, and their wires
  loaded those trunks: the clock port's net rose to a slew of 121 ps, the
  register insertion from 286.5 to 303.2 ps as built to 371.9 to 397.5 ps,
  and the skew from 16.7 to 25.6 ps (34.3 ps in the freeze run). Each macro
  was also judged before the later ones were hung. ``u_append.u_stage2`` was
  hung on the port's net with its registers near 300 ps and ended 213 ps ahead
  of them, against 196 ps of read data, so that its read registers missed hold
  by 72.9 ps at the slow corner and took 617 hold buffers (352 more for
  ``u_stage3``).

Ports
  The inputs' ``-min 0`` delays are the specification's. The data is counted
  from the early arrival of the register at the mean, the capture from the late
  arrival of its own register, and nothing is removed between the two::

    0.5  278.4 ^ u_gather.m_lba[206]$_DFFE_PP_/CLK       reference, early
    0.0  278.4 v input external delay                    axi_rdata[186]
   24.0  303.5 v input10077/Y (BUFx2_ASAP7_75t_L)
    0.5  336.3 ^ u_axi_read_arb.r_data[186]$_DFF_P_/CLK  capture, late
    0.0  344.3   clock reconvergence pessimism
       -47.4   slack (VIOLATED)                          slow corner, without hold buffers

  The host and AXI4 read data therefore miss hold at the slow corner by up to
  51.8 ps without buffers in the present run. The need falls by a tenth of the
  insertion that is saved, to 42.6 ps in the taps, chains, lead 110 run.

Hold margin
  The constraints hold the specification's 8 ps of hold uncertainty, and
  ``CTS_HOLD_MARGIN`` and ``ROUTE_HOLD_MARGIN`` add 5 ps each on top. They add
  to the count: the global route's repair found 88 endpoints under zero in the
  present run and inserted 2,448 buffers, most of them to lift endpoints from
  0 to 5 ps. That margin is what the drift between stages uses up, though.
  Hold slack moved by up to -3.5 ps from the global route to the extracted
  wires (1st percentile -2.8 ps, present run) and by -5.7 ps in the taps, chains, lead 110 run,
  and by about -11 ps from the clock tree stage to the global route (hold WNS
  +6.3 ps after the tree's repair, -5.0 ps before the global route's). The
  flow's hold after extraction matched sign-off's within 0.2 ps at freeze. The
  margins were therefore left as they are.

Fix
---

Each chain is now ordered leaf by leaf in the clock tree stage, after the
tree is built and before timing repair. Its two ends stay, its inner flops
are grouped by the leaf net that clocks them, and the groups follow each other
where their flops stood on average in the stitched order. Each ``SI`` is
joined straight to the output of the flop before it, and the buffers and
inverters that fed only the old links are removed. In the adopted run the
links between leaves fell from 7,786 to 1,093, and 83 buffers were removed.
The scan shift simulation through all 16 chains passed on its routed netlist
(``make scan-sim``, 23,366 flops), and so did the floorplan and scan check
and the target check.

Two further changes were tried and not taken.

SRAM taps
  Each SRAM's buffer was fed by a tap buffer (``BUFx12``) on the point of the
  candidate tree net nearest to the macro, so that the trunk sees one buffer
  input instead of the macro's wire, and each macro was judged again on the
  finished tree. A first form put the tap at the net's driver and left
  ``g_ring[6]``, ``g_ring[7]`` and ``u_asm0`` with 107 to 138 registers
  outside their windows and 4,636 hold buffers at the tree.

Lead limit of 110 ps
  With the taps, the read registers of the highest macros took hold buffers
  at the global route, where the register tree reads about 30 ps later than
  at the clock tree stage. ``CTS_SRAM_LEAD_MAX`` was cut from 140 to 110 ps.

With both, and the chains, the flow gave +77.0 ps in func and +48.4 ps in
mbist with 3,366 hold buffers, but sign-off's slack group (run ``se2``)
failed hold at the slow corner in every mode::

  fail hold/func/SS: -0.040258 ns (at least 0), u_gather.g_ring[6].u_gather.u_macro/rd_out[45]
    to u_gather.g_ring[6].u_gather.rdata[45]$_DFF_P_/D; 256 of 49564 endpoints miss, by 8.22 ns in all

  0.0754 ^ u_gather.g_ring[6].u_gather.u_macro_clock_tap/Y (BUFx12_ASAP7_75t_L)
  0.1161 ^ u_gather.g_ring[6].u_gather.u_macro/clk (fakeram_256x128)
  0.3124 v u_gather.g_ring[6].u_gather.rdata[45]$_DFF_P_/D           data arrival
  0.3404 ^ u_gather.g_ring[6].u_gather.rdata[45]$_DFF_P_/CLK         capture clock

The macro ended on the root net (``clkbuf_0_clk``), 224 ps ahead of its
read registers, far beyond the 110 ps limit, while the flow's final stage
reported +17.0 ps of hold at the slow corner.

Trace of the disagreement. The trial was rebuilt from its clock tree script
and settings in a clean clone (the flow gave the same figures: +77.0 and
+48.4 ps, 102,438 cells, 3,366 hold buffers) and sign-off's slack group was
run on it again. Sign-off's path shows the tap's output net with 0.62 fF, the
input pin of the macro's buffer alone, where its own SPEF holds 34.8 fF for
that net and the router's extraction 35.6 fF. Its timer logged ``STA-1652``
(``pin u_gather.g_ring\[6\].u_gather.u_macro_clock_tap:36 not found``) on
the 22 tap nets and no other net: the trial's script named each tap's output
net like the tap instance itself, and a SPEF node ``NAME:INDEX`` is read as
an instance's pin before a net's inner node, so the timer dropped the wire of
every tap net. With the wire gone, each macro's clock arrived about 60 ps
early in sign-off. The flow, which extracts in its own session, timed the
wire. Rebuilt with the tap nets renamed (``_clock_tap_net``) and nothing else
changed, the flow's figures stayed the same, no ``STA-1652`` was logged, and
sign-off's slack group passed (run ``se2b``)::

  figures: period_ns=0.9009 setup_slack_ns=0.087994 hold_slack_ns=0.003876

The taps would thus gain 13.3 ps of setup at sign-off (+88.0 ps against
+74.7 ps) but leave 3.9 ps of hold at FF against 8.1 ps. They stay out of
the flow: the block keeps the larger hold margin for the chip's flat timing,
in which the block's inner hold can read a few ps worse than alone, and for
the inputs' extraction margin that the integration notes ask for. ``make check-names`` now fails a layout in which any
net takes an instance's name; it passed on the release layout and failed on
the first trial layout with the 22 tap nets.

Results
-------

The figures are the stages' own reports (setup at SS, hold at FF, over both
modes). The skew is the clock check's at the clock tree stage and the spread
of the registers' arrivals at the later stages, at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup func (ps)
     - Setup mbist (ps)
     - Hold (ps)
     - Hold buffers
     - Cells
     - Skew SS / FF (ps)
   * - freeze
     - cts / groute / final
     - +28.2 / +14.6 / +9.1
     - +1.3 / +14.6 / +9.1
     - +5.6 / +5.2 / +6.2
     - 3,675 / 7,989 / 7,989
     - 103,099 / 107,431 / 107,431
     - 34.3/32.8, 60.3/56.9, 48.9/44.7
   * - present
     - cts / groute / final
     - +35.4 / +35.6 / +38.2
     - +35.4 / +35.6 / +38.2
     - +6.3 / +7.7 / +7.7
     - 3,760 / 6,259 / 6,259
     - 102,767 / 105,273 / 105,273
     - 25.6/17.8, 41.6/26.5, 28.4/18.4
   * - tap at driver
     - cts
     - +41.8
     - +32.0
     - +6.2
     - 4,636
     - 103,577
     - 20.9/14.4
   * - SRAM taps
     - cts / groute / final
     - +55.5 / +45.7 / +55.9
     - +36.8 / +37.4 / +40.7
     - +6.4 / +7.7 / +7.9
     - 2,646 / 6,032 / 6,032
     - 101,628 / 105,058 / 105,058
     - 21.4/19.8, 27.8/22.5, 26.7/21.6
   * - SRAM taps and chains
     - cts / groute / final
     - +51.3 / +60.7 / +67.5
     - +22.1 / +22.8 / +34.0
     - +6.8 / +8.5 / +8.5
     - 1,487 / 3,946 / 3,946
     - 100,210 / 102,673 / 102,673
     - 21.2/19.7, 31.1/24.0, 25.9/20.8
   * - taps, chains, lead 110
     - final
     - +77.0
     - +48.4
     - +3.0
     - 3,366
     - 102,438
     - 21.8/18.2
   * - adopted
     - cts / groute / final
     - +33.3 / +52.5 / +55.2
     - +33.3 / +41.8 / +46.5
     - +6.8 / +8.9 / +8.4
     - 2,424 / 4,200 / 4,200
     - 101,493 / 103,401 / 103,402
     - 25.5/17.7, --, 27.3/17.9

Against the present flow the adopted one gains 17.0 ps of setup in func and
8.3 ps in mbist at the final stage, and 0.7 ps of hold, with 2,059 fewer hold
buffers (33%) and 1,871 fewer cells. Against the freeze run it gains 37 ps of
setup and 3,789 hold buffers. Of the remaining hold buffers, most serve the
registers behind the input ports, whose ``-min 0`` delays the specification
sets, and the SRAM read registers.

Sign-off's slack, electrical, placement, routing, power, constrained and
exceptions checks passed on the adopted layout (run ``se3``, commit
``a7128b3``), at +74.7 ps of setup and +8.1 ps of hold, against +46.2 ps and
+8.0 ps for the present flow (run ``se1``). That run wrote its figures to the
run record of sign-off (``--record``).

Not checked
-----------

The skew at the adopted run's global route was not read. Each run is one
placement, and no other seed was tried. A hold margin of 0 at the clock tree
stage, a wire-aware order of the leaves in a chain, and a hold repair on
extracted wires after the detailed route were considered and not run. The
disagreement between the flow and sign-off on the tapped SRAM's hold was
traced to the tap nets' names (section on the SRAM taps above).
