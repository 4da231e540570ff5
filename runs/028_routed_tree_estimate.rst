====================================================
Run 28: tree stage with a routed estimate, tried
====================================================

Run 28 tried to give the tree stage's late-branch step an estimate of the
clock wires' routed detours, for run 26's clock table miss (345.1 ps
against the flow's 340 ps target). It ran the tree stage twice on a copy of
run 26's build at commits 755c2c6 and 234e0cf (``NUM_CORES`` 4). Both were
dropped, and commit 5850ff3 took the tree stage back.

Where run 26's clock went
=========================

The three estimates of each of the 12,112 clock sinks of run 26 were
compared at SS: the tree stage's own (placement, clock wires as M6), one
from a global route of the tree stage's database (``estimate_parasitics
-global_routing`` with the routing stage's layers and capacities), and the
extracted one of the final database.

=========================  ========  ========  ========
Estimate                   Earliest  Mean      Latest
=========================  ========  ========  ========
Tree stage (placement)     275.4     307.2     326.4
Global route               285.6     326.9     383.3
Extracted, final           276.0     309.8     345.1
=========================  ========  ========  ========

The global route gave the latest sinks to row writers 6, 5 and 4 (383.3,
375.6 and 371.9 ps), as the extraction did, but read 17.1 ps late on
average, with a standard deviation of 10.1 ps against the extraction. A
least-squares fit of the extracted arrival's excess over the placement
estimate gave 0.289 times the global route's excess, less 3.1 ps
(correlation 0.70; the rest has a standard deviation of 3.9 ps and reaches
11.7 ps).

The guides of ``clknet_3_4_0_clk`` show the detour already at global
route: from ``clkbuf_3_4_0_clk`` at (150.0, 39.1) um the net climbs to
y = 58.7 um over staging macro b1, crosses west on M6 and comes back down to
``clkbuf_5_16__f_clk`` at (131.3, 15.9) um, in place of crossing the 13.5 um
channel between the row macros and the staging macros above row writer 6's
macro. The net from ``delaybuf_17_cfg_clk`` to ``clkbuf_5_18__f_clk``,
which feeds rows 4 and 5, crosses the same channel; its stage took 50.6 ps
extracted against 37.8 ps at the tree stage.

Tree stage trials
=================

Both trials gave each sink its placement estimate plus 0.3 of its global
route excess over the mean excess, and moved late branches by the tree
stage's rule (specification, section 6.5) against that estimate. The global
route added 26.3 ps to the mean and up to 70.2 ps, and the blended window
was 272.8 to 338.3 ps.

- Commit 755c2c6 took off each move's delay from the sinks below it, as the
  tree stage does. It made 46 moves, 9 of them gates moved onto the net of
  ``delaybuf_17_cfg_clk``, the one that crosses the channel. The tree check
  failed::

      clock_table: insertion max 334.0 ps (limit 328) FAIL, skew 55.5 ps (limit 55) FAIL

  With the fit above, its routed window would end at 348.2 ps, against
  337.3 ps for run 26's own tree stage (whose routed window ended at
  345.1 ps; the fit runs low at the ends).
- Commit 234e0cf timed every sink again after each move. Each gate moved
  onto a detoured net loaded it, and the latest arrival rose to 373 ps after
  35 moves. The stage was stopped.

A move up the tree puts a gate onto the net above it, and where that net is
the detoured one, its new load delays every other sink on it. The tree
stage therefore cannot mend a detour by moving branches. Release 1.4 moves
late branches again once the routed wires are extracted, in the ECO rounds
(run 29).
