=============================================================
Run 11: RTL names kept, hold repaired on the routed database
=============================================================

Run 11 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` in a clone
of commit ac3b856 with an empty build folder. Before the floorplan stage
began, the clone was brought forward to commit ed1dd32, which changed only
``flow/eco.tcl``, so every stage up to detailed routing ran from the sources
of that commit. The ECO stage then stopped twice and was fixed in between
(commits 05cec9d and b92348b, both to ``flow/eco.tcl`` only); the third try
and everything after it ran at commit b92348b. This machine ran the flow
about three times as fast as the one of runs 9 and 10.

Flow
====

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Synthesis                          72,513 standard cells and 15 macros,
                                   12,258 flops, 9,415 um2 of cells
Scan                               16 chains of 766 to 767 flops, 23,103 um,
                                   33 port buffers
Tree stage                         5,830 hold cells; setup +35.2 ps, hold
                                   +8.2 ps (placement parasitics)
Global routing                     no overflow, 815,911 um; setup -82.8 ps
                                   (global-route parasitics)
Detailed routing                   no marker after 7 iterations, 660,710 um,
                                   849,635 vias, 27.6 minutes at 12 threads,
                                   30.2 GB peak
=================================  ==========================================

The tree stage's repair of slew ahead of timing (commit f331a56) buffered the
three clock gate enable nets that run 10 had left over the limit::

    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.

With the M5 clock wire model on the tree stage's database, the clock table
gave 282.4 to 348.0 ps of insertion and 65.6 ps of skew, within both limits.

ECO stage
=========

The routed database read -110.8 ps of setup and -40.5 ps of hold with
extracted parasitics. Three tries of the stage:

- Commit ed1dd32 repaired hold to a 30 ps margin with 8,006 hold cells, then
  crashed in its own endpoint mend, which read paths that a second search had
  freed. Commit 05cec9d names the endpoints first and returns the margin to
  15 ps, since the trial that had suggested 30 ps had missed paths that the
  stage did not then time.
- Commit 05cec9d repaired hold with 1,501 cells, mended 3 endpoints by hand,
  and the router stopped with DRT-1231 on a flop that the stage had not
  changed. The retry looked the flop up with its escapes stripped, found
  nothing and stopped::

      [ERROR DRT-1231] Pin u_row_writer_4.wr_data\[20\]$_DFFE_PP_/SI does not have access point

- Commit b92348b found the flop, took the wires off its SI net, and the second
  detailed route ran to the end. It held 235 markers from its 10th to its
  24th iteration, on nets that the placement stage had buffered and that the
  stage had routed again as neighbours of new cells.

::

    [INFO FLW-0941] ECO: 21 cells swapped to SLVT, worst setup slack 22.9 ps, hold slack -40.5 ps
    [INFO RSZ-0032] Inserted 1501 hold buffers.
    [INFO FLW-0942] ECO: repaired, 21 cells on SLVT, worst setup slack 22.9 ps, hold slack 3.4 ps
    [INFO FLW-0944] ECO: 5620 nets changed or beside a new cell (1124 neighbours), 4102 old wires removed

Late row writer clocks
======================

The tree stage's table passes with the M5 wire model, but row writers 1, 4
and 5 came out late once routed in runs 9 and 10. A table of every clock net
of run 11, on the tree stage's database (M5 model) and on the routed one
(extracted), shows where row writer 1's time goes (SS, arrivals in ps):

=========================================  ====================  ====================
Net                                        Tree stage            Routed
=========================================  ====================  ====================
Gate output to its subtree's first buffer  250.6 to 253.2,       262.6 to 288.2,
                                           slew 38.4             slew 138.6
First buffer to the 8 leaf buffers         285.5 to 289.4        331.7 to 335.4
Leaf ``clknet_3_5``, 18 registers          315.1 to 331.5        362.7 to 393.6,
                                                                 slew 95.0
=========================================  ====================  ====================

Row writer 1's gated group lies on both sides of the mask macro. Its gate
stands east of the macro at x = 122.3 um, its subtree's first buffer west of
it at x = 99.7 um, and the wire between them goes round the macro's south
end (28.8 um on M4, 59.7 um on M5), 95 um for a 23 um gap, which an ICGx2
drives with 139 ps of slew. One leaf buffer, also west of the macro, drives
18 registers east of it. The tree builder's wire model cannot see the
detour. Row writers 4 and 5 have groups around their own macros.

Three tree-stage trials on run 11's placement split clock groups at any
macro between their registers, with the gates at ICGx4. In the first two the
root net had over 200 sinks (218 and 208), and the tree builder clustered
them behind one more level. The third kept the root at 176 sinks with larger
register groups, and spread the arrivals wider still:

=====================================  ===============  ==========
Tree stage, SS, M5 model               Insertion (ps)   Skew (ps)
=====================================  ===============  ==========
Run 11                                 282.4-348.0      65.6
Gate and register groups split         300.6-420.4      119.8
Gate groups split, root groups of 128  316.2-392.9      76.7
Gate groups split, root groups of 192  261.5-385.6      124.1
=====================================  ===============  ==========

None went further. The fix still open is to keep each gated group on one
side of a macro without adding branches at the root, or to place the gate
and its first buffer on the same side.

Sign-off
========

``signoff run signoff/squall_cfg.toml`` ended ``SIGNOFF FAIL``: 23 checks
passed; rtl and slack failed only because four pending rows no longer
fail (the RTL comparison and hold in the functional mode at SS and TT now
pass); mutants, clocks and electrical are open on their pending rows. The
record check has no earlier record to compare and was not applicable.

=================  =======  =========================================================
Check              Verdict  Figures
=================  =======  =========================================================
slack              fail     setup +20.8 ps at SS, +168.9 at TT, +214.1 at FF; hold
                            func +14.6 / +2.4 / -8.5 ps (1 endpoint at FF), shift
                            -16.7 / -20.8 / -20.8 ps (40 to 43 endpoints, all from
                            scan_en to SE pins)
rtl                fail     every comparison passes (12,385 of 12,433 registers' next
                            states proved, 64 random runs with no difference); the
                            two pending rows must go
electrical         open     slew over 320 ps on 49 pins at SS, 34 at TT, 50 at FF,
                            worst 363.7 ps; capacitance and port buffers pass
clocks             open     clock pin slew at TT 95.1 ps (18 pins over 60); port skew
                            31.8 ps at SS (limit 50)
routing, drc, lvs  pass     0 router markers, 0 DRC violations, 0 opens and shorts
power, ir          pass     111.9 mW on the workload at TT; drop 1.77% on VDD, 2.25%
                            on VSS
equiv, gatesim     pass     final against synthesized netlist; the bench on both
                            netlists from four starts
coverage           pass     98.2% of lines, 97.2% of branches
mutants            open     23 of 30 (76.7%), control 18 of 20
=================  =======  =========================================================

The own checks (``scripts/own_checks.sh``) on the final database:

=================  =======  =========================================================
Check              Verdict  Figures
=================  =======  =========================================================
scan_shift         pass     16 chains, 831 cycles
fourstate          pass     control outputs and gated clocks known after reset
clock_table        fail     258.7 to 394.9 ps, skew 136.1 ps; only row writer 1 over
                            350 ps (279.4 to 394.9 ps)
cell_report        pass     81,539 cells, 11,904.6 um2; SLVT 8.27%; 7,331 hold
                            cells, 6.28% of cell area
utilization        pass     52.26% at the start
=================  =======  =========================================================

Against run 10, hold at FF went from -36.1 ps to -8.5 ps in the functional
mode, the slew misses from 123 to 49 pins, and the RTL comparison from 9,218
differing registers (run 9) to none. The clock table is worse (row writer 1
at 394.9 ps against 376.2 ps in run 10).

ECO stage, fixed
================

The ECO stage of commit 470a129 ran on run 11's routed database in a copy of
its build folder (same stage keys, 12 threads). Its new cells keep a site
from their neighbours, so no neighbour's nets were routed again, and the
router ran without a stop and ended clean::

    [INFO FLW-0944] ECO: 3023 nets changed or beside a new cell (0 neighbours), 1504 old wires removed
    [INFO DRT-0199]   Number of violations = 1973.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0951] ECO: 0 routing markers left

``make signoff`` then ran the final stage and the sign-off on it in the same
copy, which is recorded as run 12. Its figures against run 11's:

=====================================  ======================  ======================
Figure                                 Run 11                  Fixed ECO stage
=====================================  ======================  ======================
Hold, functional, SS / TT / FF         +14.6 / +2.4 / -8.5     +12.9 / +3.1 / -8.0
Hold, shift, SS / TT / FF              -16.7 / -20.8 / -20.8   +13.0 / +3.1 / -8.0
Pins over the slew limit, SS / TT      49 / 34                 2 / 0
Routing, DRC, LVS                      pass                    pass
=====================================  ======================  ======================

Figures are in ps.

The hold miss left is one scan hop at FF, ``u_row_writer_5.mask_read_pointer[1]``
QN straight into ``u_row_writer_5.wr_data[0]`` SI, 0.2 ps of wire, with the
capture clock 46 ps after the launch. Before the ECO stage, the same path
had +25.8 ps, because the flop's QN drove a net with many loads (64 ps from
clock to QN). The stage put hold cells in front of other loads of that net,
which cut the flop's delay to 38 ps, but its session kept the net's extracted
parasitics and went on timing the flop at 64 ps.

Second ECO round
================

Commit 0501101 runs the ECO stage twice, the second time on the first one's
routed output, extracted afresh. Tried on the fixed stage's output above, in
a scratch folder at 12 threads, the second round saw the miss and mended it::

    [INFO FLW-0940] ECO: routed worst setup slack 21.8 ps, hold slack -8.0 ps
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0948] ECO: 1 hold cells put in by hand at endpoints the resizer left
    [INFO FLW-0942] ECO: repaired, 0 cells on SLVT, worst setup slack 21.8 ps, hold slack 5.9 ps
    [INFO DRT-0199]   Number of violations = 0.

Its output, extracted again and timed in a session of one mode and one corner
each (the same script gives -8.0 ps at FF on the fixed stage's final
database, as the sign-off does), has hold slack +35.3 ps at SS and +15.0 ps at
FF in both modes, setup +21.8 ps at SS, and two pins over the slew limit at
SS (``_103659_/B`` at 362 ps, the end of a 112 um net from a NAND2x1, and
``_103829_/B`` at 322 ps), which the stage's repair_design does not take up.
This is not a sign-off result; no whole run has yet been made with the two
rounds.

Not done
========

- The tree fix for row writer 1 (above) is open, and with it the clock table,
  the 18 clock pins over the slew limit at TT, and the skew that the staging
  macros' early clocks add (86 ps without row writer 1).
- Two slew misses remain after the ECO stage's repair_design, for a reason not
  yet found.
- The mutant score is unchanged at 76.7%.
