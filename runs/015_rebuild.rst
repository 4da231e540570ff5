==========================================
Run 15: clean rebuild of release 1.1
==========================================

Run 15 is one ``make signoff`` of commit 163b0dc, in a fresh clone with an
empty build folder and ``NUM_CORES`` and ``ROUTE_CORES`` at their Makefile
values. It took 3 h 14 min of wall time with a peak of 32 GB. It was meant to
repeat run 14 and did not: the sign-off ended ``SIGNOFF FAIL`` on the
electrical check.

Figures
=======

The table below sets the run against run 14, which had the same sources.

================================  ==========================  ==================================
Figure                            Run 14                      Run 15
================================  ==========================  ==================================
Verdict                           SIGNOFF PASS, 28 passed     SIGNOFF FAIL, 28 passed,
                                                              electrical failed
Slew (limit 320 ps)               no pin over, worst          3 pins over at SS, TT and FF in
                                  317.5 ps at SS              both modes, worst ``place11631/A``
                                                              340.4 ps at SS
Setup at SS                       +8.4 ps                     +9.0 ps
Hold at SS / TT / FF              +18.3 / +16.7 / +14.8 ps    +33.0 / +22.1 / +14.8 ps
Clock table                       337.2 ps, skew 59.5 ps      332.2 ps, skew 56.3 ps
Port register skew                22.2 ps                     32.6 ps
Tree stage slack                  +4.34 / +5.83 ps            +4.34 / +5.83 ps
Global route wire length          808,180 um                  806,318 um
Detailed route vias               841,241                     835,949
Cells, hold cells, SLVT           80,768, 6,939, 8.43%        80,776, 6,947, 8.43%
================================  ==========================  ==================================

The own checks passed (scan shift, four-state run, clock table, cell report,
utilization).

Cause
=====

The three pins over the limit sit on one select net. Row writer 1's mask
read pointer bit 0 (``mask_read_pointer[0]``, the QN of a x1 scan flop) feeds
one BUFx5 that placement's ``repair_design`` put in, and the BUFx5 drives 41
loads of the mask entry multiplexer. Routed, its wire ran longer than the
placement estimate. Both ECO rounds saw the miss, but the rule that no slew
buffer goes behind a driver of x4 or more left it in place::

    [WARNING FLW-0959] ECO: net11631 keeps its slew miss behind BUFx5_ASAP7_75t_SL

Run 14 had the same net at 317.5 ps or below, so its pass stood 2.5 ps from
the limit, inside the spread between two builds of the same sources. The
tree stage gave the same slack in both runs, but global routing did not give
the same wire length, so the runs parted at or before that stage. The stage
files of run 14 were not kept, so the first stage that differed could not be
found from these two runs. Run 16 compares two builds stage by stage.

Fix
===

- Slew is repaired with a margin: to 80% of the Liberty limit at placement
  and the tree stage, and to 90% (288 ps) at the ECO stage. A net with more
  than eight loads gets its loads split by location into groups with a buffer
  each, and a strong driver's wire gets a buffer halfway to its loads.
- The ECO stage ends with a session that extracts its output and fails on any
  pin over 288 ps at SS or FF.
- The ECO's setup margin is 10 ps and the tree stage's clock window targets
  are 330 ps and 60 ps (specification, section 7.1).
