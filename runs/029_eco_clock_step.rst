==========================================
Run 29: late clock step in the ECO, tried
==========================================

Run 29 tried to mend run 26's clock table miss in the ECO stage, where the
routed wires are extracted. It ran on a clean clone at commits 602a9f3 and
a1d03ed, whose stages up to detailed routing are run 26's (their inputs are
unchanged, so ``make`` kept run 26's databases), with ``ROUTE_CORES`` 12. It
was stopped in the ECO stage's second round, and commit 5da0d21 took the
flow back to that of f8e1464.

The step
========

Before its repairs, each ECO round timed every clock sink on the extracted
wires and moved late branches up the tree by the tree stage's rule
(specification, section 6.5): a branch whose sinks all arrived over 332 ps
(the final target of 340 ps less 8 ps) had its delay buffer bypassed, or its
gate or group buffer took its clock from the net above its feeding buffer.
A moved register could be left up to 10 ps short of setup, for the round's
threshold swaps to recover. The nets whose loads changed were routed again
with the round's other nets.

The first start, at 602a9f3, set the step's setup margin at the script's
top level, where it replaced the ECO's swap margin of 10 ps with 20 ps (87
cells went to SLVT in place of 81). It was stopped in the first round, and
a1d03ed runs the step inside a procedure.

First round
===========

The extracted window of run 26's routed database was 275.9 to 345.2 ps. The
first round moved 17 branches::

    [INFO FLW-0936] u_row_writer_6.u_clock_gate.u_icg moved above delaybuf_16_cfg_clk (29.3 ps): its sinks arrived up to 345.2 ps against 332.0 ps
    [INFO FLW-0936] u_row_writer_5.u_clock_gate.u_icg_clone_2 moved above clkbuf_5_18__f_clk (35.9 ps): its sinks arrived up to 344.1 ps against 332.0 ps
    ...
    [INFO FLW-0985] ECO: late clock branches: 17 moved, 0 feed buffers removed, 7 clock nets to route again
    [INFO FLW-0942] ECO: repaired, 81 cells on SLVT, worst setup slack 20.1 ps, hold slack 8.8 ps
    [INFO FLW-0951] ECO: 0 routing markers left

Eleven of the moves put row writer 6's gates above ``delaybuf_16_cfg_clk``,
onto a net that stays beside them. Five put gates of rows 4, 5 and 7 and of
the encoder's input above ``clkbuf_5_18__f_clk``, onto the net from
``delaybuf_17_cfg_clk``, which is the one that crosses the channel above row
writer 6's macro (run 28). Their loads slowed that net for every other sink
on it. ``scripts/clock_table.tcl`` on the round's extraction gave::

    clock_table: insertion max 350.7 ps (limit 350) FAIL, skew 74.7 ps (limit 80) PASS

============================  ===================  ==================
Group, latest sink (ps)       Run 26, final        Run 29, round 1
============================  ===================  ==================
Row writer 0                  330.3                350.7
Row writer 4                  340.6                325.2
Row writer 5                  344.1                331.9
Row writer 6                  345.1                350.5
Encoder                       334.8                349.8
All sinks                     345.1 (skew 69.2)    350.7 (skew 74.7)
============================  ===================  ==================

Rows 4 and 5 came under 332 ps, but the sinks left below
``clkbuf_5_18__f_clk`` (a gate clone of row writer 0, one of row writer 6 and
the encoder's input gate clones) went from about 330 to 350 ps, since that
buffer's stage now took 39.5 ps in place of 35.9 ps behind a slower net. The
second round began to move four of them onto the same net, and was stopped.

Result
======

Moving a branch onto the net above it cannot mend a late branch whose
lateness is that net's own detour: the branch's new load slows the net
further. The next trial has to take the detour out of the clock path, by
routing or by where the tree's buffers stand, not by moving branches.
