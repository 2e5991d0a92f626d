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
between the flow's setup figure and sign-off's. The rest comes from the two
timers (section Timers).

Timers
------

To split off the timer, the routed DEF of the same layout was timed at SS
and at FF once in the router's timer and once in the open timer that
sign-off runs (OpenROAD), each alone with one corner loaded, from the same
DEF, the same Liberty files (the LVT and SLVT sets and the SRAM views), the
functional constraints and sign-off's SPEF of that corner. The timing runs were
one-off scripts and are not kept. Each wrote its worst path of up to 3,000
endpoints in each path group, and the two tables were differenced endpoint
by endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's timer
     - Sign-off's timer
   * - Worst setup slack at SS
     - +63.9 ps
     - +74.7 ps (as sign-off's own run)
   * - Worst hold slack at FF
     - +8.06 ps
     - +8.07 ps
   * - Setup at SS, router less sign-off's timer, 2,937 endpoints
     - minimum -36.4, median -0.2, maximum +2.7 ps
     -
   * - Hold at SS, same, 3,066 endpoints
     - minimum -11.8, median 0.0, maximum +0.3 ps
     -
   * - Hold at FF, same, 3,070 endpoints
     - minimum -6.8, median 0.0, maximum +0.5 ps
     -

Both timers give the worst setup path from ``u_window.state[3]`` to
``u_window.above[2]``, with the same clock arrivals, the same reconvergence
credit and the same setup time. Its data arrival differs by 10.8 ps, and
9.3 ps of that lies in one stage, ``_144720_`` (OA332x1), whose inputs A1,
B1 and C1 sit on one net. The delay calculation of the arc from A1 reads the
same table value in both timers (46.8 ps), and the router's timer adds
8.9 ps because several inputs of the cell switch together, which sign-off's
timer does not model. With the 5% derate that gives 58.4 against 49.1 ps.
The other 1.5 ps is spread over the path's other stages and was not traced
stage by stage.

The routed netlist holds 18,542 cells with two or more input pins on one
net, as synthesis maps them (10,299 of them AO32x1 with A2 and A3 joined),
counted from the routed DEF. Against sign-off's timer, the router's timer
reads up to 36.4 ps less setup slack at some endpoints and at most 2.7 ps
more, and at most 0.5 ps more hold slack. Only the worst path's difference
was traced to its cells. With sign-off's
parasitics, the block meets setup (+63.9 ps) and hold (+8.06 ps at FF) in
the router's timer as well. The hand-off's timing models are written by the
router's timer, so they include this delay.

Ports: the timing models against sign-off
-----------------------------------------

The hand-off's model read-back compares each model, its signal inputs driven
as the functional constraints drive them, with sign-off's worst path at each
port. To split that difference by cause, the flat block was timed in the
router's timer at SS and FF three more times, each reading sign-off's SPEF in
place of the router's extraction (``flow/handoff/corner.tcl`` with the
extraction taken out), each tabled without the credit for the clock path
that launch and capture share, as the model read-back tables the flat block:
under the functional constraints without drivers, with the driving cell on
the signal inputs alone, and with the constraints' driving cell on every
input, the clock ports included, as sign-off times the block. The port tables of these runs, of the hand-off's
own read-back (``make handoff`` after the whole sign-off of a clean clone of
commit ``a10c2f9``) and of sign-off were then differenced port by port. Each
column below is the model's slack less sign-off's part that the row's cause
explains, in ps, as minimum, median and maximum over the ports (reset ports
left out):

.. list-table:: Hold at the inputs
   :header-rows: 1

   * - Corner
     - Model less sign-off
     - Router's extraction less sign-off's
     - Model's input driver less the flat block's
     - Sign-off's driver on the clock ports
     - Rest (constraints)
   * - SS (544 inputs)
     - -4.8, 8.4, 13.4
     - -4.4, 1.9, 7.1
     - -0.3, 0.1, 2.7
     - 2.9, 6.5, 6.5
     - -13.8, 0.0, 0.3
   * - FF (545 inputs)
     - -2.8, 4.2, 6.6
     - -3.9, 1.1, 3.5
     - -0.1, 0.1, 1.9
     - 1.2, 2.5, 2.5
     - -6.3, 0.5, 0.7

The medians add up (8.4 = 1.9 + 0.1 + 6.5 + 0.0 at SS). So:

- The router's timer, given sign-off's parasitics and sign-off's own
  constraints, reproduces sign-off's figure at each input within 0.3 ps at SS
  and 0.7 ps at FF (the last column, at most ports exactly).
- The model reproduces the flat block's input driver within 2.7 ps.
- Sign-off's constraints drive the clock ports through a buffer whose delay
  takes the 5% derate, which costs every port path 6.5 ps at SS and 2.5 ps at
  FF. The models are written without that driver, as a model counts a clock
  port's driver into every arc; in the chip, the chip's own tree and derates
  take its place.
- The rest, up to 7.1 ps at SS and 3.5 ps at FF, is the router's extraction,
  whose larger capacitance slows the input paths.

At the outputs the model reads 13 to 58 ps less than sign-off at SS, most of
it (a median of 52 ps) the credit for the clock path shared by launch and
capture, which a model cannot give; the extraction moves the outputs by
-12.2 to +9.1 ps at SS.

Not done: the split at TT, the comparison of total capacitance at TT and FF
(the kit has one rules set, and both tools wrote the same parasitics for
every corner), and the two timers compared in the mbist mode and at TT.
