=====================================================
Run 22: release 1.3 candidate, spare cells and tree
=====================================================

Run 22 builds commit ca1e9a5, whose flow inputs are those of release 1.3
(spare cells, scan chains by clock group, late branches moved at the tree
stage), with ``make views`` in a fresh clone with an empty build folder and
an empty home folder (``NUM_CORES`` 4, ``ROUTE_CORES`` 12). Later commits
change documents, tests and the committed views only. The run shared the
machine with a CI run and a review, and its detailed routing took 57 minutes.
It is the candidate for the release run, not a sign-off: the sign-off command
was not run on it in full.

Stages
======

The table below compares the stages of run 22 with those of run 19 (release
1.2).

=========================  ========================  ========================
Figure                     Run 19 (release 1.2)      Run 22 (candidate)
=========================  ========================  ========================
Spare cells                none                      135 groups, 1,755 cells
Scan chain wire            22.8 mm                   36.9 mm
Tree stage window          280.4-327.4 ps            277.1-322.2 ps
Tree stage skew            47.0 ps                   45.1 ps
Tree stage setup           +12.6 ps                  +13.1 ps
Tree stage hold buffers    6,466                     1,372
Late branches moved        none                      14
Global route overflow      1 (M6)                    0
Global route setup         -75.7 ps                  -46.4 ps
Routed setup, hold         -94.6 ps, -12.6 ps        -50.6 ps, -8.2 ps
ECO check setup, hold      +24.7 ps, +15.0 ps        +10.7 ps, +15.0 ps
Final cells                79,513                    76,103
Final cell area            11,794.7 um2              11,447.4 um2
Hold buffers, final        8,212 (7.10% of area)     3,093 (2.76% of area)
SLVT cells, final          7.63%                     8.03%
=========================  ========================  ========================

The ECO stage's first round read -50.6 ps of setup and -8.2 ps of hold on the
routed database, swapped 115 cells to SLVT and added 1,748 cells. Its first
try stopped on a pin without access point (DRT-1231,
``u_row_writer_5.wr_data[41]``'s SE pin) and its retry routed. The second
round read -0.6 ps and +14.1 ps and ended at +10.8 ps and +15.0 ps, and the
ECO check read setup +10.7 ps, hold +15.0 ps, and no pin over the 288 ps slew
target::

    [INFO FLW-0981] ECO check: setup slack 10.7 ps, hold slack 15.0 ps
    [INFO FLW-0983] ECO check: no pin over the slew target of 288 ps or the capacitance limit

Cells and hold buffers
======================

Ordering the chains by clock group took the final hold buffers from 8,212 to
3,093, and the final cells from 79,513 to 76,103 with the 1,755 spare cells
included (``scripts/cell_report.tcl``)::

    cell_report: cells 76103 (11447.4 um2), LVT 20035, RVT 49960, SLVT 6108
    cell_report: hold buffers 3093, 315.4 um2, 2.76% of cell area (limit under 10%) PASS

Clock table: a dead delay buffer
================================

The own clock table on the final database stopped::

    clock_table: 6_final.spef misses the nets of 1 drivers (delaybuf_8_cfg_clk/Y)

The tree stage moved every branch that ``delaybuf_8`` fed above it, and left
the buffer driving a net with no load, which has no wire and so no place in
the SPEF. It costs power in every cycle and is no part of any sink's path.
The tree stage now removes a buffer that the moves left without a load
(commit after this run). That change has not run yet, so the final clock
window of run 22 was not measured.

Not done
========

- ``make views`` did not finish before the session ended, so the views are
  not committed yet and ``[[rebuilt]]`` has compared nothing.
- The sign-off command, the DRC draws, ``make power-modes``, the scan shift
  and the utilization check were not run on this candidate.
- The repeatability of the new tree stage was not checked with a second
  build.
