=======================================
Run 23: release 1.3, the ECO-ready base
=======================================

Run 23 is release 1.3's sign-off run. It has two clean builds with empty build
and home folders (``NUM_CORES`` 4, ``ROUTE_CORES`` 12, ``SIGNOFF_CORES`` 8).

- Build G is a clone of commit 042417a, built with ``make views``. Its views
  were committed as commit adef4b9.
- Build H is a clone of commit a8ac4b4, started with ``make signoff
  SIGNOFF_FLAGS="--release --record"``. Commit adef4b9 adds only the views to
  a8ac4b4, and it was checked out into the clone while build H routed, ahead
  of its views and sign-off steps, so that the sign-off read the committed
  views of a clean checkout of adef4b9.

The flow inputs of the three commits are the same, apart from the text of one
tree stage message and the make flag that keeps a stage's ORFS steps in
order. The builds shared the machine with each other, with a CI run and with
test runs of release 1.3.1, so their times are not the flow's own.

Stages
======

The table below compares the stages of build G with those of run 22, the
candidate of commit ca1e9a5, and of run 19 (release 1.2). Build H's flow log
gives the same figures at every stage that both reached.

=========================  ====================  ====================  ====================
Figure                     Run 19 (release 1.2)  Run 22 (candidate)    Run 23, build G
=========================  ====================  ====================  ====================
Spare cells                none                  135 groups, 1,755     135 groups, 1,755
Tree stage window          280.4-327.4 ps        277.1-322.2 ps        277.1-322.2 ps
Tree stage skew            47.0 ps               45.1 ps               45.1 ps
Tree stage setup, hold     +12.6 ps              +13.1 ps              +13.1 ps, +6.2 ps
Tree stage hold buffers    6,466                 1,372                 1,372
Late branches moved        none                  14                    14, 1 unloaded
                                                                       feed buffer removed
Global route overflow      1 (M6)                0                     3 (M6)
Global route clock slack   -75.7 ps              -46.4 ps              -30.0 ps
Routed setup, hold         -94.6 ps, -12.6 ps    -50.6 ps, -8.2 ps     -10.4 ps, -6.6 ps
ECO check setup, hold      +24.7 ps, +15.0 ps    +10.7 ps, +15.0 ps    +33.5 ps, +14.7 ps
Final cells                79,513                76,103                76,092
Final cell area            11,794.7 um2          11,447.4 um2          11,444.8 um2
Hold buffers, final        8,212 (7.10%)         3,093 (2.76%)         3,082 (2.74%)
SLVT cells, final          7.63%                 8.03%                 7.96%
=========================  ====================  ====================  ====================

Run 22's final database kept ``delaybuf_8``, a tree buffer whose loads had
all been moved above it, and the own clock table stopped on its net. The tree
stage of release 1.3 removes such a buffer::

    [INFO FLW-0937] Late branches: 14 moved, 1 buffers left without a load removed
    clock_table: insertion max 322.2 ps (limit 328) PASS, skew 45.1 ps (limit 55) PASS

The removal changed the placement after the tree stage, so the later stages
differ from run 22's. Global routing ended with 3 overflows on M6, which the
detailed router cleared (0 markers). The ECO stage's first round read
-10.4 ps of setup and -6.6 ps of hold on the routed database and swapped 70
cells to SLVT, and its second round swapped 13 more::

    [INFO FLW-0981] ECO check: setup slack 33.5 ps, hold slack 14.7 ps
    [INFO FLW-0983] ECO check: no pin over the slew target of 288 ps or the capacitance limit

The hold figure is 0.3 ps under the ECO stage's target of +15 ps
(specification, section 7.1). The target is the flow's margin over the
sign-off's limit of 0, and the check reports it without stopping the flow.

Own checks
==========

The own checks passed on build G's final database (``scripts/own_checks.sh``)::

    SCAN SHIFT PASS: 16 chains, 820 cycles
    FOURSTATE PASS: control outputs and 102 gated clocks known from E4 to 400 cycles after F4
    clock_table: insertion max 331.8 ps (limit 340) PASS, skew 61.2 ps (limit 70) PASS
    cell_report: hold buffers 3082, 314.1 um2, 2.74% of cell area (limit under 10%) PASS
    cell_report: SLVT 6057 cells, 7.96% (limit 35%) PASS
    utilization: starting utilization 51.06% (target 52% +- 1) PASS, 51.68% with the spares

The clock table meets the flow's final targets of 340 ps and 70 ps, against
345.3 ps and 66.9 ps in run 19. Routing added 9.6 ps of insertion and 16.1 ps
of skew to the tree stage's window. The tree targets leave 12 ps and 15 ps
for routing (specification, section 7.1), so the skew's addition was 1.1 ps
over its allowance, and the tree stage's window, 9.9 ps under its skew
target, took it up. The floorplan
check at the tree stage found every spare cell fixed and no logic farther
than 15.04 um from a group's centre.

Sign-off
========

``signoff run signoff/squall_cfg.toml -j 8 --record`` ran on build G's
final database in a checkout of adef4b9, with its own ``--out``. The
command refuses ``--release`` together with ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every check that had ended when the session closed passed, 26 of them, and
the rtl check was still running, so the run gave no verdict and
``runs/signoff.csv`` was not renewed. ``lock`` is not applicable in the
build's clone, which has no lock folder, and ``signoff run --only lock``
passed in the repository's checkout. Some lines of the run::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  slack        36 of 36 items passed, 1370 s
    PASS  drc          3 of 3 items passed, 2155 s
    PASS  routing      5 of 5 items passed, 2416 s
    PASS  mutants      2 of 2 items passed, 2435 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release

The timing reports of the run give the worst setup slack as +33.5 ps at SS,
+185.3 ps at TT and +250.9 ps at FF, and the worst hold slack as +26.7,
+22.1 and +14.9 ps, in the functional mode. The shift mode's worst hold is
+14.8 ps at FF.

Builds G and H
==============

``make stage-sums`` gives equal checksums for every database, GDS, netlist
and DEF of the two builds, from synthesis to the final stage. The only file
that differs is ``4_cts.sdc``, whose two derate lines of the register file
macro stand in another order, as in run 16. ``make views`` in both builds
wrote equal abstracts, Liberty views, constraints and netlists. The own
checks in build H gave the figures of build G above. Build H's ``make
signoff`` stopped at the sign-off command, which refused ``--release`` with
``--record`` (exit 2), as a check that cannot run must.

Power
=====

``make power-modes`` first stopped on the spare registers, whose clock pins
are tied, because the power breakdown found no clock for them. The spare
cells now form a group of their own, and the breakdown stops on a spare cell
that is clocked. The table below gives the three cases on build G's final
database, in mW without the macro estimate (TT, the sign-off's extraction),
against release 1.2 (run 19).

=================  ===========  ===========  ======
Case               Release 1.2  Release 1.3  Target
=================  ===========  ===========  ======
Workload           30.97        31.01        61.0
Scrubbing only     19.77        19.74        26.5
Idle               10.23        10.24        18.6
=================  ===========  ===========  ======

The spare cells take 0.002 mW, all of it leakage. The 5,130 fewer hold
buffers changed the totals by less than 0.05 mW, since a hold buffer on a
scan hop switches only when its register's output does.

Wider draws
===========

Five more DRC draws (``--seed`` 11 to 15) and two more mutant draws (seeds 2
and 3) ran on build G's database and sources, each with its own ``--out``,
beside the sign-off.

================  ===================================================================
Draw              Result
================  ===================================================================
DRC, seeds 11-15  pass in each, 69 windows a draw, no marker in the judged rules
Mutants, seed 2   27 of 30 (90.0%), 18 of 20 in control logic; 70.0% by the design's
                  own bench alone
Mutants, seed 3   28 of 30 (93.3%), 20 of 20 in control logic; 83.3% by the design's
                  own bench alone
================  ===================================================================

The six DRC draws (the sign-off's own and seeds 11 to 15) ran the deck on at
least 206 of the die's 345 windows together (``scripts/drc_windows.py``). The
script places each window by the centres of its clipped layers on the grid of
23 by 15 windows that those centres show. A window that is mostly macro
holds too few shapes to be placed with certainty, and three of the six draws
each had two windows that fell in one grid cell, so the count is a lower
bound. The mutant draws pass with the review cases of release 1.3, while
the design's own bench alone would miss the release's 85% in both. Seed 2
left ``u_status.last_source`` stuck in reset, ``u_clock_mux.scan_mode``
inverted, row writer 7's SRAM read enable stuck at 1, and row writer 2's mask
row compare stuck at 1. Seed 3 left a rotation condition of
``u_mask_store`` and one column bit of the scrubber's parity. These were
not compared with the reasons of specification section 8.1, and no test was
added for them in this run.
