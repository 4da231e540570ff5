=========================================================
Run 20: tree stage trials for release 1.3 and scan order
=========================================================

Run 20 rebuilds release 1.2 (commit d1964c4, the flow of commit cd09c88) in a
clean clone to its tree stage, and tries changes to the tree stage and to the
scan stitching on that one placement, each in a scratch folder with
``NUM_CORES`` 4. Every figure below is from ``scripts/clock_table.tcl`` with
the tree stage's M6 clock wire model at SS, and from the tree stage's own log.
Nothing of the trials was routed. The rebuild's tree stage equals run 19's
(280.4 to 327.4 ps, 47.0 ps), and its detailed routing was stopped to free
the machine for the release candidate.

Hold buffers at scan inputs
===========================

Release 1.2 added 1,108 hold cells over release 1.1.1, most of them at scan
inputs. A trace of every scan hop on the rebuild's tree database, with the
branch cell (gate, clone or root group buffer) that clocks each end, gave the
cause::

    links 12073 cross-branch 7378
    hold cells on same-branch links 1 on cross-branch links 5475

Hops inside one branch needed no hold delay even where their clocks differ by
up to 10 ps. Hops between two branches needed 0.74 hold cells each, although
2,877 of them see a clock difference under 10 ps. Their clock paths part at
the root, so the 5% derates count on some 200 ps of each path, and the hold
check loses about 20 ps to them. Release 1.2's gates split the registers into
more branches, so more hops crossed. The stitching now orders each chain's
region group by group, in the groups that the tree stage forms
(``flow/clock_groups.tcl``).

==========================================  ===============  ===============
Tree stage, same tree                       By location      By clock group
==========================================  ===============  ===============
Hold misses before repair                   6,315            1,147
Hold buffers inserted                       6,411            1,296
Scan wire                                   22.8 mm          36.4 mm
Setup WNS after repair                      +20.2 ps         +15.7 ps
==========================================  ===============  ===============

Late branches
=============

The latest sinks of run 19 were root group 13's two registers behind two of
the tree builder's delay buffers and two levels of single-load buffers. The
rebuild's tree database holds 34 delay buffers. Three gates of one register
each sit on chains of three, and every branch of at most 8 registers has two
levels of buffers below it. The table below gives each trial; specification
section 6.5 describes the one kept.

===============================================  ===============  =======  =========  ============
Trial                                            Window           Skew     Setup WNS  Hold buffers
===============================================  ===============  =======  =========  ============
Release 1.2's tree stage                         280.4-327.4 ps   47.0 ps  +12.6 ps   6,466
30 branches of at most 8 registers held off the  281.0-342.5 ps   61.5 ps  +18.5 ps   6,561
tree and fed above the nearest ungated leaf
The same, fed one level higher, with delay       261.3-344.5 ps   83.2 ps  +16.9 ps   6,534
buffers bypassed
Delay buffers over the window bypassed (5)       280.4-325.0 ps   44.6 ps  +20.2 ps   6,411
The same with scan by clock group                280.4-325.0 ps   44.6 ps  +15.7 ps   1,296
Late branches moved up (22), no setup rule       280.4-322.7 ps   42.2 ps  +5.5 ps    1,336
Late branches moved up (109), floor 2 ps above   281.1-325.7 ps   44.6 ps  +1.0 ps    1,563
the earliest, threshold following the mean
Late branches moved up (22), threshold fixed,    281.1-324.4 ps   43.3 ps  +10.1 ps   1,441
setup rule (kept)
===============================================  ===============  =======  =========  ============

Holding the small branches off the tree made the window worse. Fed above the
nearest ungated leaf, the small gates arrived 10 to 25 ps after that leaf's
registers, and the tree builder then balanced the root tree differently,
which put a decompressor clone at 342.5 ps. Moving late branches up works,
but each move takes capture time from the branch's registers. Without a rule
the setup slack after repair fell to +5.5 ps. With the threshold following a
falling mean, 109 branches moved, and the estimate, which does not update the
loads of the feeding buffers, drifted, so the window grew again and setup
fell to +1.0 ps. The kept version fixes the threshold at the first mean plus
12 ps, keeps every sink 2 ps above the earliest, and moves no branch whose
registers would keep less than 20 ps of setup slack. Its latest sinks are the
cipher engine's (324.4 ps), whose registers end the critical paths and stay.

The tree stage's targets were 330 ps and 60 ps. They are now 328 ps and
55 ps, from the routing addition of run 16 and of run 19 past root group 13
(specification, section 7.1), under the final targets of 340 ps and 70 ps.

Not done
========

- The kept tree stage was not routed in this run. The release candidate
  routes it with the spare cells.
- Single-load buffers that the tree builder puts under a small branch are
  still built. The moves take such a branch above its delay buffer, but do
  not remove the levels below it.
