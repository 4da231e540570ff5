==========================
Run 26: release 1.4 layout
==========================

Run 26 lays out release 1.4 and signs it off. Release 1.4 takes release
1.3.1's RTL change into ``rtl/``, restarts the scrubber's walk on a changed
range, deepens the encoder's input FIFO for two and three engines, derates the
macros' setup and hold checks, and runs the power and IR checks at SS (release
notes, section 1).

The build is a clean clone with empty build and home folders (``NUM_CORES``
4, ``ROUTE_CORES`` 12, ``SIGNOFF_CORES`` 8). It was started at commit d8f98e4
with ``make views``, stopped by the tree check, moved to commit ee7daa7, whose
tree stage no longer feeds a macro gate from behind a delay buffer, and run
again from the tree stage. Once the views were written the clone was moved to
commit 0df20f3, which adds only tests, scripts and documents, and ``make
signoff SIGNOFF_FLAGS=--record`` found every stage's inputs unchanged, wrote
the views again and ran the sign-off and the own checks. The flow inputs of
ee7daa7 and 0df20f3 are the same. The build shared the machine with a CI run
and with run 27.

Tree stage
==========

The first tree stage stopped the flow::

    macro u_staging.u_sram_a0.u_macro   1   353.1   353.1   353.1   0.0  FAIL  PASS
    clock_table: insertion max 353.1 ps (limit 328) FAIL, skew 77.7 ps (limit 55) FAIL

Every register group was within 326.4 ps. The staging macro's gate had been
fed from ``delaynet_24_cfg_clk``, the net behind one of the tree builder's
delay buffers, which delays a short branch on purpose, and the macro's two
feed buffers and gate came on top of it. The macro gates now take the nearest
feed that no delay buffer drives::

    clock_table: insertion max 326.4 ps (limit 328) PASS, skew 51.0 ps (limit 55) PASS

Stages
======

The table below compares the stages with those of run 23's build G (release
1.3).

=========================  ====================  ====================
Figure                     Run 23, build G       Run 26
=========================  ====================  ====================
Synthesized cells          68,715                69,030
Tree stage window          277.1-322.2 ps        326.4 ps, 51.0 ps skew
Global route overflow      3 (M6)                0
Global route clock slack   -30.0 ps              -23.9 ps
Detailed routing           0 markers             0 markers, 34 min
Routed setup, hold         -10.4 ps, -6.6 ps     -36.3 ps, -21.7 ps
ECO check setup, hold      +33.5 ps, +14.7 ps    +17.9 ps, +15.0 ps
=========================  ====================  ====================

The routed hold miss of -21.7 ps is the macros' hold times, which the check
derate makes 10% longer. The ECO stage's first round swapped 64 cells to SLVT
and repaired hold, with 1,718 new cells, and its second round added 36::

    [INFO FLW-0940] ECO: routed worst setup slack -36.3 ps, hold slack -21.7 ps
    [INFO FLW-0942] ECO: repaired, 81 cells on SLVT, worst setup slack 20.1 ps, hold slack 10.2 ps
    [INFO FLW-0942] ECO: repaired, 0 cells on SLVT, worst setup slack 18.1 ps, hold slack 15.0 ps
    [INFO FLW-0981] ECO check: setup slack 17.9 ps, hold slack 15.0 ps
    [INFO FLW-0983] ECO check: no pin over the slew target of 288 ps or the capacitance limit

The flow's own drop analysis in the final report read 9.75% at its worst
point on VDD at the slow corner, with an average drop of 0.67%. It feeds the
grid differently from the sign-off and is not a figure of the block.

Sign-off
========

The sign-off (``signoff run signoff/squall_cfg.toml -j 8 --record``, commit
0df20f3) ended ``SIGNOFF PASS``::

    PASS  rtl          7 of 7 items passed, 8640 s
            note: not a full proof: 49 of 39033 compare points rest on 20000 random cycles (u_encoder.crc_q[0], ...)
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS squall_cfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check took 2 h 24 min, and the run 2 h 30 min. Its 20 record rows
are committed in ``runs/signoff.csv`` (synthesized cells 69,015 as the
sign-off counts them, cell area 11,502 um2, power 82.262 mW at SS with the
macro estimate, setup +17.9 ps, hold +15.0 ps, 65,426 timed endpoints). The
timing figures below are read from the sign-off's reports
(``timing/*/setup.rpt``, ``hold.rpt``, ``max_slew.rpt``, ``ir/*.log``).

======  ==========  ==========  ==========
Mode    Corner      Setup (ps)  Hold (ps)
======  ==========  ==========  ==========
func    SS          +17.9       +29.7
func    TT          +179.5      +22.8
func    FF          +247.6      +15.0
shift   SS          +953.9      +29.8
shift   TT          +968.3      +22.8
shift   FF          +975.3      +15.0
======  ==========  ==========  ==========

The worst slew is 284.1 ps at SS against the 320 ps limit. Coverage is 98.2%
of lines and 96.8% of branches by the design's own bench, and 26 of 30
mutants are caught (86.7%), every control logic mutant among them. The four
survivors (8, 11, 20 and 22 of the default draw) are run 23's, which the
specification, section 8, lists. The bench ran its 16 runs, ``scrub_range``
and ``lone_word`` among them.

Own checks
==========

``scripts/own_checks.sh`` of commit 94f6205 ran on the final database with
the sign-off's extractions (``SIGNOFF_DIR``), beside the sign-off's rtl
check, and gave the same figures as the run's own checks. Every check passed but the clock table::

    SCAN SHIFT PASS: 16 chains, 820 cycles
    FOURSTATE PASS: control outputs and 102 gated clocks known from E4 to 400 cycles after F4
    clock_table: insertion max 345.1 ps (limit 340) FAIL, skew 69.2 ps (limit 70) PASS
    macro_slack: func SS setup worst 17.9 ps at u_staging.u_sram_a0.u_macro/wd_in[63]
    macro_slack: func FF hold worst 15.1 ps at u_staging.u_sram_a2.u_macro/wd_in[63]
    cell_report: hold buffers 3070, 312.8 um2, 2.72% of cell area (limit under 10%) PASS
    cell_report: SLVT 5736 cells, 7.52% (limit 35%) PASS
    utilization: starting utilization 51.22% (target 52% +- 1) PASS, 51.84% with the spares

The final database has 76,298 cells (11,502.2 um2). In ``make signoff`` the
own checks of commit 0df20f3 gave the same figures, except that their clock
table stopped on the SPEF's missing net of a gate clone that drives nothing
(section "Not done") before it read the window. Commit 7a225b8 lists such a driver in place of failing
on it, since a net without a load has no wire to extract.

Clock table
===========

The clock table misses the flow's final target of 340 ps by 5.1 ps, while
it meets the specification's 350 ps. Routing added 18.7 ps to the tree
stage's 326.4 ps, against the margin of 11.1 ps that the tree target keeps
(specification, section 7.1). The late groups are row writers 4, 5 and 6.
The clock path of the latest register, ``u_row_writer_6.wr_address[3]``, is
listed below at SS, extracted and as the tree stage estimated it.

==========================  ===============  ===============
Stage output                Routed (ps)      Tree stage (ps)
==========================  ===============  ===============
``clkbuf_0_clk``            27.2             28.5
``clkbuf_3_4_0_clk``        55.7             50.9
``clkbuf_5_16__f_clk``      43.8             27.0
``delaybuf_16_cfg_clk``     26.3             26.1
row writer 6's gate         25.6             21.8
==========================  ===============  ===============

The net ``clknet_3_4_0_clk`` joins ``clkbuf_3_4_0_clk`` at (150.0, 39.2) um
to ``clkbuf_5_16__f_clk`` at (131.3, 15.9) um, 42 um apart, and was routed
over 86 um, 59 um of it on M5. ``clkbuf_5_16__f_clk`` stands in the channel
west of row writer 6's macro (135.0 to 143.4 um), where the macro's pins
are, and the tree stage's estimate, with clock wires on M6 and no detour,
does not see such a route. The load on ``clkbuf_3_4_0_clk`` doubled from
11.2 to 22.1 fF. The miss stands in ``signoff/pending``.

Macro pins
==========

The macros' setup and hold checks now carry the 10% derate. The worst slack
at the macros' 1,670 data, address and enable pins (``scripts/macro_slack.tcl``
on the sign-off's extraction) is listed below in ps.

======  ======  ===========  ===========
Mode    Corner  Setup        Hold
======  ======  ===========  ===========
func    SS      +17.9        +72.9
func    FF      +385.6       +15.1
shift   SS      +9,017.9     +72.9
shift   FF      +9,385.6     +15.1
======  ======  ===========  ===========

Power and IR drop
=================

The sign-off's power and IR checks ran at SS, as the limits file now sets.
The static drop is 1.61% on VDD and 2.24% on VSS, against 1.34% and 2.14% at
TT in run 23, within the 3% limit. ``make power-modes`` (TT, the sign-off's
TT extraction) gives the figures below in mW, without the macro estimate.

=================  ===========  ===========  ======
Case               Release 1.3  Release 1.4  Target
=================  ===========  ===========  ======
Workload           31.01        31.26        61.0
Scrubbing only     19.74        19.92        26.5
Idle               10.24        10.37        18.6
=================  ===========  ===========  ======

Leakage is 3.91 mW at SS, 2.21 mW at TT and 2.10 mW at FF, with the macros'
1.93 mW at every corner. The workload takes 83.3 mW at TT with the macro
estimate.

Not done
========

- The clock table's miss is not mended. The next layout needs a tree stage
  that sees the route of a clock net past a macro's pin channel.
- The row writer 0 gate clone ``u_row_writer_0.u_clock_gate.u_icg_clone_1``
  is left without a load once its macro has its own clone. The own checks
  list its driver, and the tree stage of commit f8e1464 removes such a clone
  (run 27), after this layout.
- The run with the release bars (``--release``) was not made. It needs the
  record of this run.
