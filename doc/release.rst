===========================
Squall-CFG release notes
===========================

1. Release 1.4
==============

Release 1.4 is a new layout. It takes release 1.3.1's RTL change into
``rtl/``, mends the faults of release 1.3.1 listed below, and runs the
sign-off with the macros' setup and hold checks derated and with static IR
drop at SS. Run 31 (``runs/031_mask_port_priority.rst``) laid it out from a
clean clone of 3d1d2e7, and its sign-off at 59c1b40, whose later commits
change no flow input, ended ``SIGNOFF PASS``. Runs 26 and 30 laid out the
RTL before the mask port change. The changes are listed below.

- Release 1.3.1's change of ``sts_busy`` and of the scrubber's start is part
  of ``rtl/`` (section 2). Its bench case, ``lone_word``, is written by
  ``tests/regress/lone_word_case.py`` into ``tests/regress/cases`` and runs
  in the sign-off's bench.
- A load that changed SCRUB0 or SCRUB1 but staged no frame could end while
  the scrubber had a frame in hand. The scrubber compared the range with the
  one its walk began with only when it started, so it finished that frame,
  went on with the old range and never returned to SCRUB0. It now also
  compares the range where it advances, and a changed range restarts the
  walk at SCRUB0 (:doc:`interface`, sections 12 and 16). The bench case
  ``scrub_range`` changes the range by four such loads (register writes
  alone, RCRC and a CRC check, a cipher block of NOPs, and a frame refused by
  a stream error), each while the scrubber has a frame in hand, and checks
  that an upset in each new range is corrected.
- With two or three cipher engines the encrypted frame rate did not scale.
  A readback holds the mask port for 40 of about 48 cycles, and the
  encoder's two-entry input FIFO could not keep the frame words that arrived
  meanwhile, so the packet port and the engines stopped. The input FIFO now
  holds 2 + 8 x (engines - 1) frame words, and 2 with one engine.
- With two or three engines the frame rate also fell when rows answered
  readbacks within a few cycles, because the verify prefetch then held the
  mask port in 48 of every 67 cycles while a row verified a block. The eight
  prefetch reads that fill a row's mask FIFO before its readback now let the
  encoder go first (specification, section 3). A clear load and a single row
  lose a little rate to it: bench run compress gives
  ``clear_frame_interval`` 85.8 and one_row 95.6 cycles a frame, against 81.6
  and 95.0 before.
- ``make bench-engines`` builds the bench with two and three engines and
  runs the workload with the rows' first readback word after a random 1 to
  32 cycles and after exactly 1 and 32, and a stream that spreads each
  cipher block's frames over every row, after 1 and 32 cycles. Each run must
  stay within 384 cycles a frame x engines, and the spread stream may not be
  slower at 1 cycle than at 32.
- ``constraints/func.sdc`` and ``constraints/shift.sdc`` derate the macros'
  setup and hold checks by 10% as well as their delays, so a setup or hold
  time of 50 ps counts as 55 ps.
- The sign-off's power and IR checks run at SS, as the limits file now sets.
- The tree stage no longer feeds a macro clock gate from a net behind one of
  the tree's delay buffers, which put a staging macro at 353.1 ps, and it
  removes a row macro's gate clone that is left without a load once the
  macro has a clone of its own.
- Every global route of the routing stage weighs the layers' resistance
  (``-resistance_aware``). Without it, two tree nets went round a staging
  macro in run 26, and its latest register was clocked at 345.1 ps. Run 31
  is clocked up to 328.1 ps with 59.5 ps of skew (:doc:`specification`,
  section 6.5).

1.1 Sign-off
------------

Run 31's sign-off ended ``SIGNOFF PASS`` with 28 checks passed and renewed
the record rows. Its rtl check took 1 h 58 min, with 47 of 39,033 compare
points resting on 20,000 random cycles. Every own check passed. The figures
are listed below against release 1.3 (run 23) and run 30, the layout of the
RTL before the mask port change, whose sign-off ran in two ``--only`` parts
without the rtl check.

=========================  ====================  ====================  ====================
Figure                     Release 1.3 (run 23)  Run 30                Run 31
=========================  ====================  ====================  ====================
Setup at SS                +33.5 ps              +16.3 ps              +14.0 ps
Hold at SS, TT, FF         +26.7, +22.1, +14.9   +28.9, +23.0, +15.0   +29.1, +23.1, +14.8
Macro pins, setup at SS    not taken             +39.8 ps              +48.3 ps
Macro pins, hold at FF     not taken             +15.1 ps              +15.1 ps
Clock insertion, skew      331.8 ps, 61.2 ps     333.1 ps, 56.1 ps     328.1 ps, 59.5 ps
Static IR drop             1.34%, 2.14% at TT    1.60%, 2.24% at SS    1.72%, 2.36% at SS
Final cells                76,092                76,267                76,104
Hold buffers               3,082 (2.74%)         3,044 (2.70%)         3,075 (2.73%)
SLVT cells                 7.96%                 7.51%                 9.70%
Power at SS, macro est.    not taken             82.199 mW             82.206 mW
Workload power (TT)        31.01 mW              31.19 mW              31.01 mW
=========================  ====================  ====================  ====================

1.2 Known limits
----------------

- The run with the release bars (``--release``) is still to be made.
- ``tb/squall_cfg_tb.sv`` is locked, so the bound of 384 cycles a frame x
  engines for two and three engines is applied by ``make bench-engines``
  and not by the bench itself.
- The fabric model answers a readback request after 1 cycle at the
  earliest, so ``make bench-engines`` takes 1 cycle as the fast case, while
  the interface allows a first word in the cycle of the request.

2. Release 1.3.1
================

Release 1.3.1 changes the busy flag after a DESYNC that leaves the first FDRI
word of a frame alone in the decompressor. Release 1.3 scrubs in that state
and holds ``sts_busy`` at 1, so the port multiplexer sees a load in progress
while the fabric sees scrub readbacks from a busy engine, and the locked
bench's rows refuse those readbacks. From release 1.3.1 the lone word does not
set ``sts_busy`` (:doc:`interface`, sections 12.1 and 13). An incomplete frame
with words in staging and an open clear block are left as in release 1.3. The
scrubber waits and ``sts_busy`` stays 1, because staging holds load data that
has not been released.

Release 1.3.1 also closes finding E1 of :doc:`design_review`, section 4.
Release 1.3 starts the scrubber on CTL bit 1, an idle parser, an empty
staging buffer and idle rows, so it can start while a load word waits in the
encoder for its mask. From release 1.3.1 the scrubber's start register takes
the decompressor and encoder terms of ``busy`` as well, and it rises in the
cycle in which ``sts_busy`` falls (:doc:`interface`, section 12).

Findings E2 to E4 of the same review are closed in the documents, with no
change to the RTL. ``sts_busy`` falls after a DESYNC that leaves a lone word,
although the source has not ended its frame, so the port multiplexer must not
hand the port over or release the region until the source has ended its last
frame (:doc:`interface`, section 13, and :doc:`integration`, section 6). The
integration notes also give the rise of ``sts_busy`` 4 cycles after a sync
word transfers. :doc:`interface`, section 12.1 says that the scrubber starts
only while ``sts_busy`` is 0 and finishes a frame in hand after a sync word
with ``sts_busy`` at 1.

Release 1.3's RTL, scripts and routed database stay frozen, so the changes
are kept as two patches against release 1.3, and ``make eco-rtl`` applies
them to a copy of the sources under ``build/eco/src``. The ECO's make targets
named in this section run at commit b5b116a. From release 1.4 the change is
part of ``rtl/`` (section 1). The RTL changes go
into the routed database as a metal-only ECO (section 2.1). The patches are
listed below.

=========================  ===========================================================
Patch                      Change
=========================  ===========================================================
``eco/eco1_rtl.patch``     ``cfg_decomp`` gets the output ``decomp_quiet``, its idle term
                           with ``index_q`` equal to 0 in place of the partial frame
                           term, so ``half_q`` is left out. ``busy`` in ``squall_cfg``
                           takes ``decomp_quiet`` in place of ``decomp_idle``, which
                           keeps its meaning for the unit testbenches and the gate
                           checks' twin comparison and is left open at the top.
                           The scrubber's ``parser_idle`` input takes ``parser_idle &
                           decomp_quiet & encoder_idle``, so ``cfg_scrubber`` and its
                           twin are unchanged.
``eco/eco1_gating.patch``  The gate testbench no longer forces the bench's
                           ``scrub_allowed`` in the case ``desync_scrub``.
=========================  ===========================================================

No register is added. Two registers' fan-in cones change. ``half_q`` leaves
the cone of ``u_status.sts_busy`` (``rst | busy``), and the cone of
``u_scrubber.enabled_q`` gains the decompressor and encoder terms. In a
synthesis of release 1.3 (``make netlist`` at commit 98ba5f8) the zero detect of ``index_q`` is a net of its own
(``_033734_``, from the AND3 ``_084945_``). An AND2 (``_085067_``) joins it
with ``half_q`` into the decompressor's term for no partial frame, and that
term is one input of the AND4 ``_122535_``, whose inverse is the D input of
``u_status.sts_busy``. The ECO moves that AND4 input from the AND2's output to the zero
detect's net, which is a metal change with no spare cell. The AND2 keeps its
five other loads. A synthesis of the patched copy, made the same way, gives a
cone whose register inputs are those of release 1.3 less ``half_q``. The
routed database of release 1.3 keeps these names, and section 2.1 gives both
edits there.

The reference model now stops scrubbing while the open staging block holds a
frame or a frame word, as the RTL of both releases does. Its test
``test_engine_scrub_after_desync_in_a_load`` covers a lone word and a frame
with words in staging. The committed cases do not change with it.

For finding E5 the model also judges a frame's start (its address, block and
class checks) at the frame's first FDRI word, as the RTL of both releases
does, and no longer at its first 64-bit word (:doc:`interface`, sections 7.1
and 14). A lone first word of a frame that may not start thus raises
EV_STREAM at once and is never held. The test
``test_engine_frame_start_judged_at_first_fdri_word`` covers it and fails on
the earlier model. The committed cases do not change with it either, except
the review case ``review_lone_illegal``. Its event check after the DESYNC now
expects the event, and a DESYNC follows its LFRM, which no longer leaves the
parser unsynced.

The bench case ``lone_word`` is written by ``tests/regress/lone_word_case.py``
through the reference model and committed under ``tests/regress/cases``. It loads the 16 frames
of class 3, then leaves a lone word after a DESYNC while the scrubber corrects
an upset, continues that frame after a resync, ends two more lone words with
a FAR write and with LFRM, writes a frame between them that shows FAR kept
its value, and leaves an open clear block and then an incomplete frame, in
each of which an event check shows that the scrubber waits. It runs under the locked bench with no force. ``make test-model``
compares it with its generator's output, and ``make eco-bench`` runs it on
both releases, then the locked bench's list and the gate checks on the
patched copy.

One ``make eco-bench`` from an empty ``build/eco``, at commit b568624, took
5.1 minutes and passed. Its results and those of the other runs on the patched copy are
listed below.

==================================  ======================================  ==================================
Run                                 Release 1.3                             Release 1.3.1 (patched copy)
==================================  ======================================  ==================================
``lone_word``, locked bench         fails at cycle 3,414, "row 0:           passes, 65,518 cycles, 8 events,
                                    readback request 19001 for a frame      19 frames verified
                                    the row has not written, while the
                                    engine is busy"
Locked bench list                   16 runs, 0 failed                       16 runs, 0 failed
Gate checks                         ``desync_scrub`` fails without the      30 passed, 0 failed
                                    force, with the same message            (18 cases, 12 self-tests)
Four-state reset run                not run                                 pass, 102 gated clocks
==================================  ======================================  ==================================

``make test-model`` passed with the changed model (36 tests, every committed
case equal to its generator's output).

E1's fix needs no change in the reference model. The model has no cycle
timing and puts a frame's first 64-bit word into staging as it arrives, so
it already stops the scrubber in the state of E1.

With E1's fix, ``make eco-review``, which runs ``make eco-bench`` first, and
``make test-model`` were run on commit 6651dc7 on two cores. ``make
eco-bench`` passed, and the first three rows of the table above did not
change (``lone_word`` kept its 65,518 cycles). The four-state reset run was
not repeated. ``make eco-review`` took 9.7 minutes and passed six
of the seven review cases on the patched copy, ``review_mask_wait`` among
them. ``review_lone_illegal`` failed on both releases (finding E5, a
difference between the model and the RTL), so the target failed. ``make
test-model`` passed its 36 tests.

With E5's model change, ``make eco-review`` was run on commit d9a7d10 on
three cores and took 10.5 minutes. ``make eco-bench`` passed within it, with
the figures of the first three rows of the table above, and all seven review
cases passed on the patched copy. ``review_lone_illegal`` also passes on
release 1.3 (7,543 cycles, 16 frames verified). ``make test-model`` passed its
37 tests, with every committed case equal to its generator's output.

2.1 Metal edits
---------------

Both changes are made in release 1.3's routed database by moving one input
pin each to an existing net, so no spare cell and no new net is used. The
AND4 ``_122535_`` forms the inverse of ``busy`` together with the inverse of
the reset, and its output ``_066049_`` drives the D input of
``u_status.sts_busy`` through a BUFx2 (``place9726``) and an inverter. Its
input D is ``net9756``, which carries the parser, staging and row terms from
the AND3 ``_117340_`` through the BUFx2 ``place9757``. The same net is input
C of the AND3 ``_117341_``, whose output is the D input of
``u_scrubber.enabled_q``, and whose inputs A and B carry CTL bit 1 and the
inverse of the reset. Once the busy edit has moved the AND4's input A to the
zero detect of ``index_q``, ``_066049_`` holds every term of the new start
condition, and the start AND3 takes it in place of ``net9756``. The edits
must therefore be made in the order listed below. Distances are Manhattan,
between pin centres.

==============  ======================  =======================  ========================  =============================
Edit            Pin moved               From net (driver)        To net (driver)           Distance
==============  ======================  =======================  ========================  =============================
Busy flag       ``_122535_`` A          ``_033856_`` (AND2       ``_033734_`` (AND3        26.1 um to the driver,
                (AND4x1, SL)            ``_085067_``)            ``_084945_``)             13.2 um to the nearest pin
                                                                                           (``_084976_`` B)
Scrubber start  ``_117341_`` C          ``net9756`` (BUFx2       ``_066049_`` (AND4        0.95 um to the driver,
                (AND3x1, RVT)           ``place9757``)           ``_122535_``)             1.0 um to ``place9726`` A
==============  ======================  =======================  ========================  =============================

After the edits ``_033856_`` keeps six loads and ``net9756`` one, the AND4's
input D. The nearest spare group, ``g034``, lies about 4 um below the start
AND3 and is left as it is, with its tie net.

The start term before and after the edits is listed below for a few states,
with CTL bit 1 set and no reset.

==========================================  ============================  ================  ================  ===========  ======
State                                       Parser, staging, rows idle    ``decomp_quiet``  ``encoder_idle``  Release 1.3  Edited
==========================================  ============================  ================  ================  ===========  ======
Lone first FDRI word held                   1                             1                 1                 1            1
Word 0 held in the encoder, staging empty   1                             1                 0                 1            0
Other decompressor work                     1                             0                 1                 1            0
Load in staging or the rows                 0                             any               any               0            0
==========================================  ============================  ================  ================  ===========  ======

``eco/eco1_edit.tcl`` holds the edits, for a layout script to source after
it reads the database. It first checks the master and pin connections of
both edited cells and of the drivers of every net named above, the zero
detect down to the six ``index_q`` registers, the ``half_q`` register, the
start register and the pin count of each of the four nets. Any difference
stops it with ``utl::error``. It then clears dont_touch on both cells and
the four nets, moves the pins, checks every new connection and pin count,
and sets ``::eco1_nets`` to the nets whose pins changed (``_033856_``,
``_033734_``, ``net9756`` and ``_066049_``). Sourced a second time, it stops
at its first check (FLW-1105).

``make eco1-check`` copies a routed database (``ECO_ODB``, by default the
build's final database) and sources the fragment on the copy. It then walks
the edited cone back from the D inputs of both registers to register outputs
and terms that the edits leave alone, writes it as a netlist, and proves it
equal to the patched RTL's terms in ``eco/eco1_cone_ref.v`` with a Yosys
miter. On the unedited database (``ECO_APPLY=0``) the proof fails, with a
counterexample in the state of E1 (CTL bit 1 set, the parser, staging and
rows idle, the encoder and the decompressor busy). Last, the edited paths
are timed at the slow corner on placement estimates, before and after the
edits, because the routed parasitics hold no wire for a moved pin. A
negative slack fails the target, and with 250 ps more setup uncertainty it
failed at the start register (-33.2 ps after the edits).

``make eco1-check`` on commit 6651dc7, with release 1.3's routed database
and constraints, passed. Its slacks in ps are listed below.

==================================  =====================  =====================
Path                                Release 1.3            Edited
                                    (setup, hold)          (setup, hold)
==================================  =====================  =====================
To ``u_scrubber.enabled_q`` D       209.4, 81.3            186.8, 81.3
To ``u_status.sts_busy`` D          134.2, 167.0           132.6, 189.1
Through ``_084945_`` Y              260.6, 167.0           247.0, 124.9
Through ``_122535_`` Y              134.2, 167.0           132.6, 124.9
Through ``place9757`` Y             134.2, 215.2           132.6, 222.2
==================================  =====================  =====================

2.2 Layout and sign-off
-----------------------

Run 25 (``runs/025_eco1.rst``) made the edits with ``make eco1-layout`` on
the final database of run 23's build H. The stage routed the four nets
again with no router marker, used no spare cell, and gave the same database
and GDS on build G. The ECO's sign-off configuration keeps release 1.3's
placement, layers, pins, pin order, outline and clock tree, and its frozen
check found no change in any of them. The ECO's goals (no cell added, moved
or resized, at most four nets rerouted) passed, with four nets rerouted.

The ECO's views replace release 1.3's in ``views/``. They differ from them
by at most 0.26 ps in the Liberty views and 0.37 ps in the port delays of
the constraints, and the abstract is the same.

The sign-off of run 25 against the patched RTL is listed below. The
equivalence check first compared the final netlist with a fresh synthesis of
the patched copy and left the encoder's ``crc_q[25]`` undecided. It now
compares it with release 1.3's synthesis netlist carrying the same two pin
moves (``make eco1-netlist``), and passed.

==============================================  =======  ==============================================
Check                                           Verdict  Figures
==============================================  =======  ==============================================
frozen                                          pass     6 items, no change against release 1.3
rebuilt                                         pass     the 6 committed views equal the ECO's
slack, electrical, clocks, corners              pass     36, 13, 10 and 11 items
power, ir                                       pass     3 and 2 items
routing, drc, lvs                               pass     no open or short, 0 DRC violations on the
                                                         sign-off's 69 windows
bench, coverage, gatesim                        pass     16, 3 and 24 items, ``lone_word`` among the
                                                         bench runs
mutants                                         pass     26 of 30 (86.7%) by the design's own bench,
                                                         20 of 20 in control logic
structure, crossings, placement, grid, size,    pass
macros, sdc, constrained, exceptions,
parasitics, design
equiv                                           fail     ``u_encoder.crc_q[25]`` undecided against the
                                                         fresh synthesis; passed at c5fff34 against
                                                         the netlist with the pin moves
rtl                                             pass     7 items in 14,710 s; 45 of 39,033 compare
                                                         points rest on 20,000 random cycles
==============================================  =======  ==============================================

Setup and hold at SS and TT did not change. At FF the worst setup fell from
+250.9 to +250.5 ps and the worst hold from +14.9 to +14.5 ps, both on input
port paths whose port delays follow the extracted clock arrival.

2.3 Known limits
----------------

- After a DESYNC the scrubber still waits while an incomplete frame's words
  or an open clear block are in staging, until the source sends a sync word
  and LFRM.
- Release 1.3.1's sign-off run failed only on the equivalence check, which
  passed in a run of its own with the reference netlist. A full run with it,
  and ``make signoff`` of both levels from a clean checkout, have not run.
- ``make ci`` runs neither ``make eco-bench``, ``make eco-review`` nor
  ``make eco1-check``.

3. Release 1.3
==============

Release 1.3 is the base for metal-only ECOs. Its RTL is release 1.2's. It adds
spare cells, stitches the scan chains by clock group, moves late clock
branches at the tree stage, and commits the hand-off views. Run 23
(``runs/023_release_1_3.rst``) made two clean builds of the release's flow
inputs, which gave the same databases at every stage, and ran ``signoff run
--record`` on build G's final database in a checkout of commit adef4b9, which
holds the views. Every check of that run that had ended when the session
closed passed, 26 of them, with the committed views equal to the rebuilt
ones. Its rtl check had not ended, so release 1.3 is not signed off. Run 24
(``runs/024_release_1_3_record.rst``) renewed the sign-off record in a run of
its own (commit cb27ab3). A third clean build, of cb27ab3 with the release
bars, equalled build H up to detailed routing and was stopped in the ECO
stage, before its sign-off.

Changes from release 1.2:

- 135 fixed groups of 13 spare cells on a 15 um grid, 1,755 cells and
  196.8 um2, which take the starting utilization from 51.06% to 51.68%
  (specification, section 6.9). No logic cell is farther than 15.04 um from
  a group's centre. Scan and the clock table leave them out.
- The scan chains are stitched inside the clock tree's register groups,
  which took the tree stage's hold buffers from 6,466 to 1,372 and the final
  ones from 8,212 to 3,082 (2.74% of cell area).
- The tree stage moves a branch whose sinks all arrive late above its feed
  buffer, bypasses a delay buffer over the window, and removes a feed buffer
  that the moves leave without a load (specification, section 6.5). The
  tree targets are 328 ps and 55 ps, and the final clock table's 340 ps and
  70 ps (specification, section 7.1).
- ``views/`` holds the LEF abstract, the Liberty views at SS, TT and FF and
  the two mode constraints, written by ``make views`` and compared by the
  sign-off's ``rebuilt`` check. Each timing view is written in a session with
  only its own corner loaded.
- ``make ci`` runs the tests beside the flow to global placement.

The clock window and the cells of the final database are listed below
(``scripts/clock_table.tcl`` and ``scripts/cell_report.tcl``).

=======================  ====================  ====================
Figure                   Release 1.2 (run 19)  Release 1.3 (run 23)
=======================  ====================  ====================
Clock insertion          278.4-345.3 ps        at most 331.8 ps
Clock skew               66.9 ps               61.2 ps
Final cells              79,513                76,092
Cell area                11,794.7 um2          11,444.8 um2
Hold buffers             8,212 (7.10%)         3,082 (2.74%)
SLVT cells               7.63%                 7.96%
=======================  ====================  ====================

The power of the three cases, in mW without the macro estimate, is listed
below (``make power-modes``, TT, the sign-off's extraction).

=================  ===========  ===========  ======
Case               Release 1.2  Release 1.3  Target
=================  ===========  ===========  ======
Workload           30.97        31.01        61.0
Scrubbing only     19.77        19.74        26.5
Idle               10.23        10.24        18.6
=================  ===========  ===========  ======

3.1 Sign-off
------------

The table below gives the checks of run 23's sign-off on build G that had
ended. ``lock`` was run apart in the repository's checkout, since the
build's clone has no lock folder, and passed.

===========================================  =======  ==============================================
Check                                        Verdict  Figures
===========================================  =======  ==============================================
rebuilt                                      pass     the 6 committed views equal the rebuilt ones
slack, electrical, clocks, corners           pass     36, 13, 10 and 11 items
power, ir                                    pass     3 and 2 items
routing, drc, lvs                            pass     0 router markers, 0 DRC violations on 69
                                                      windows, no open or short
equiv, gatesim                               pass     6 and 24 items
bench, coverage                              pass     98.5% of lines, 96.9% of branches by the
                                                      design's own bench alone
mutants                                      pass     26 of 30 (86.7%) by the design's own bench,
                                                      20 of 20 in control logic
structure, crossings, placement, grid, size  pass
macros, sdc, constrained, exceptions,        pass
parasitics, design
rtl                                          running  not ended when the session closed
===========================================  =======  ==============================================

3.2 Known limits
----------------

- The sign-off command refuses ``--release`` and ``--record`` in one run, so
  the figures were recorded in run 24 (commit cb27ab3), and the run with the
  release bars on a clean checkout of that commit is still to be made.
- The spare register's nearest leaf is gated for 121 of the 135 groups, so
  clocking a spare register as planned would give it a gated clock (design
  review, section 3, finding P1).
- Routing added 16.1 ps of skew, 1.1 ps over the 15 ps that the tree target
  leaves for it.
- The limits of release 1.2 that concern the SRAM views, the functional-mode
  equivalence and the DRC's sampled windows stand.

4. Release 1.2
==============

Release 1.2 stops the clocks of idle register banks and of SRAM macros in
cycles without an access, and hands the block over from run 19. One ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit cd09c88
(build E) ended ``SIGNOFF PASS`` with 27 checks passed and an empty pending
list, every own check passed, and ``make power-modes`` on its final database
meets the three power targets. A second clean build of that commit (build
F) gave the same database at every stage. The run, its power tables and its
clock table are recorded in ``runs/019_release_1_2.rst``, and the views were
built from the same final database.

Changes from release 1.1.1:

- Every register bank whose unit has no work has a clock gate, 21 of them
  besides the gates of release 1.1, and each staging and mask SRAM wrapper
  gates its macro's clock with the macro's chip enable (specification,
  sections 5.1 and 5.2). Banks whose gate enable equals their load condition
  lost their hold multiplexers, 1,030 registers.
- The row macros stay on their row writer's gate clone, and the
  decompressor's gate no longer stays open on a partial frame (design
  review, findings G3 and G7).
- The tree stage sizes each macro gate to ICGx8DC and feeds it from the root
  tree through a BUFx12f and a BUFx24 beside the gate (specification, section
  6.5). It stops on a macro gate off the root clock, a macro clock that no
  gate drives and a clock cell that cannot be added.
- ``make power-modes`` splits each case by group, unit and register class and
  counts every unit and wrapper gate with its clones. ``make test-power``
  checks its tables in CI.
- ``make bench`` runs the gate checks of release 1.2 after the locked bench
  (specification, section 5.3), 15 cases and 12 self-tests at commit cd09c88.
  Later commits, which change no design file, add the DESYNC case of finding
  G7 (commit 282aa8a) and let the four-state run watch all 102 gated clocks
  (commit 8f52d65).

The power targets of the release are met, in mW without the macro estimate
(``make power-modes``, TT, the sign-off's extraction).

===============  =============  ===========  ======
Case             Release 1.1.1  Release 1.2  Target
===============  =============  ===========  ======
Workload         61.00          30.97        61.0
Scrubbing only   52.99          19.77        26.5
Idle             46.53          10.23        18.6
===============  =============  ===========  ======

4.1 Sign-off
------------

The table below gives the sign-off checks of run 19's build E.

=================  =======  =========================================================
Check              Verdict  Figures
=================  =======  =========================================================
slack              pass     setup +24.7 ps at SS, +167.0 at TT, +237.0 at FF; hold
                            +29.3 / +22.1 / +15.0 ps at SS / TT / FF, both modes
electrical         pass     no pin over the slew or capacitance limit at any corner;
                            worst slew 284.7 ps at SS (limit 320)
clocks             pass     register clock pin slew 21.6 ps at TT (limit 60); port
                            register skew 34.2 ps at SS (limit 50)
rtl                pass     12,223 of 12,271 registers' next states and all 867
                            outputs proved equal to the RTL; 48 compare points
                            rest on 20,000 random cycles
routing, drc, lvs  pass     0 router markers, 0 DRC violations, no open or short
power, ir          pass     83.1 mW at TT on the workload; drop 1.57% on VDD,
                            1.83% on VSS
equiv, gatesim     pass     netlist against the RTL, gate-level bench runs
bench, coverage    pass     98.6% of lines, 97.1% of branches
mutants            pass     26 of 30 (86.7%), 20 of 20 in control logic
lock               n/a      the build's clone had no lock folder; ``signoff run
                            --only lock`` passed in the repository's checkout
=================  =======  =========================================================

The own checks passed: scan shift (16 chains, 820 cycles), the four-state
run, the clock table (278.4 to 345.3 ps, 66.9 ps), the cell report (79,513
cells, SLVT 7.63%, 8,212 hold cells at 7.10% of cell area) and the starting
utilization (51.06%).

4.2 Known limits
----------------

- The SRAM macros have typical-only timing and power views. Their timing
  carries a 10% derate (specification, section 4), and their power is the
  estimate of 4 mW for each 256x64 and 3 mW for each 128x64 macro.
- The sign-off compares the netlist with the RTL in the functional mode only;
  the scan chains are checked by the own scan shift run.
- The sign-off's DRC runs the deck on 69 of the die's 345 windows, as the
  command does by default.
- The latest register is clocked at 345.3 ps, 4.7 ps under the 350 ps limit
  (row 6's port registers). Routing added 17.9 ps of insertion and 19.9 ps
  of skew to the tree stage's window, inside the 20 ps that the tree targets
  leave (specification, section 7.1).
- In the gate checks' case ``desync_scrub`` the bench's rows accept scrub
  reads while the engine is busy with a lone FDRI word (specification,
  section 5.3). The locked bench's rows refuse them.
- A key word that a source sends before a block's TAG and then waits for will
  wait until the tag result (:doc:`interface`, section 8.1).

5. Release 1.1.1
================

Release 1.1.1 hands the block over from run 16, whose flow inputs are those
of commit c14e3e8. Four builds of those inputs from clean checkouts, on two
machines, gave equal databases at every stage through the final database, the
GDS and the netlist. One ``make signoff`` from a clean checkout of commit
5d1468e (build C) ended ``SIGNOFF PASS`` with 27 checks passed and an empty
pending list, and every own check passed. The run and its stage checksums are
recorded in ``runs/016_repeatable.rst``. The views were built from the same
final database at commit 9daed91.

Changes from release 1.1:

- The tree stage breaks ties among clock sinks by pin name. Ties broken by
  pin handle followed memory addresses, which made two builds of one commit
  split clock groups differently.
- Synthesis strips source locations from the netlist, and every stage's key
  covers all settings files, the constraints, the sign-off's port budget
  procedures and the ORFS install. Each stage records its outputs'
  checksums.
- Slew is repaired to 80% of the Liberty limit at placement and the tree
  stage and to 288 ps (90%) at the ECO stage, whose last session fails on
  any pin over 288 ps. A wide net's loads are split by location, one buffer
  a group.
- The ECO stage swaps setup paths to SLVT up to 10 ps, and the tree check
  holds the tree stage's clock window to 330 ps and 60 ps (specification,
  section 7.1).
- The package constants ``OP_READ`` and ``CBLK_MAX_WORDS`` are removed. The
  netlist is unchanged.
- A bench case (``scrub_after_reset``) covers each row's drain after reset.
- The hand-off SDC of each mode is written from the final database with
  numeric port delays, and the layout picture has a legend.

5.1 Sign-off
------------

The table below gives the sign-off checks of run 16's build C.

=================  =======  =========================================================
Check              Verdict  Figures
=================  =======  =========================================================
slack              pass     setup +14.4 ps at SS, +179.4 at TT, +245.7 at FF; hold
                            +29.1 / +21.0 / +15.0 ps at SS / TT / FF, both modes
electrical         pass     no pin over the slew or capacitance limit at any corner;
                            worst slew 287.4 ps at SS (limit 320)
clocks             pass     register clock pin slew 30.6 ps at TT (limit 60); port
                            register skew 31.0 ps at SS (limit 50)
rtl                pass     12,217 of 12,264 registers' next states and all 867
                            outputs proved equal to the RTL; 47 compare points
                            rest on 20,000 random cycles
routing, drc, lvs  pass     0 router markers, 0 DRC violations, no open or short
power, ir          pass     113.1 mW at TT on the workload; drop 1.50% on VDD,
                            2.32% on VSS
equiv, gatesim     pass     netlist against the RTL, gate-level bench runs
bench, coverage    pass     98.6% of lines, 97.5% of branches
mutants            pass     26 of 30 (86.7%), 20 of 20 in control logic
lock               n/a      the build's clone had no lock folder; ``signoff run
                            --only lock`` passed in the repository's checkout
=================  =======  =========================================================

The own checks passed: scan shift (16 chains, 820 cycles), the four-state
run, the clock table (275.7 to 333.8 ps, 58.1 ps), the cell report (81,018
cells, SLVT 8.49%, 7,104 hold cells at 6.11% of cell area) and the starting
utilization (51.97%).

5.2 Known limits
----------------

- The SRAM macros have typical-only timing and power views. Their timing
  carries a 10% derate (specification, section 4), and their power is the
  estimate of 4 mW for each 256x64 and 3 mW for each 128x64 macro.
- The sign-off compares the netlist with the RTL in the functional mode only;
  the scan chains are checked by the own scan shift run.
- The sign-off's DRC runs the deck on 69 of the die's 345 windows, as the
  command does by default.
- Before the ECO stage the routed block misses setup by 169.4 ps on row
  writer 1's mask read pointer net, which placement buffers with two BUFx5 in
  series. The ECO stage's slew split and SLVT swaps close it in every build.
- A key word that a source sends before a block's TAG and then waits for will
  wait until the tag result (:doc:`interface`, section 8.1).

6. Release 1.1
==============

Release 1.1 hands the block over to the die integration from run 14, whose
flow inputs are those of commit 114c5d4. The block is signed off: run 14's
sign-off ended ``SIGNOFF PASS`` with 28 checks passed and an empty pending
list, and every own check passed. The run and its figures are recorded in
``runs/014_clock_groups.rst``. The release's documents are those of commit
8b7cb42.

The sign-off did not repeat from a clean checkout. Run 15, one ``make
signoff`` of commit 163b0dc in a fresh clone with an empty build folder,
ended ``SIGNOFF FAIL`` on the electrical check: three pins were over the
320 ps slew limit at SS, TT and FF, the worst ``place11631/A`` at 340.4 ps at
SS. Setup was +9.0 ps at SS, hold +33.0 / +22.1 / +14.8 ps at SS / TT / FF,
and the own checks passed.

Changes from release 1.0, all in the flow (the RTL and the constraints are
unchanged):

- Clock gate and root register groups are split at every macro, the row
  macros included, and the tree builder clusters no sinks. The clock window at
  SS, extracted, went from 280.8 to 376.9 ps (skew 96.0 ps) to 277.7 to
  337.2 ps (59.5 ps), and the worst register clock pin slew at TT from 76.3 ps
  to 38.1 ps.
- The ECO stage repairs slew with the scan enable's case lifted and puts no
  driver buffer behind a strong one. Run 13's 64 slew misses at SS on the scan
  enable's branches are gone.
- The ECO stage swaps setup paths to SLVT up to a 5 ps margin: setup at SS is
  +8.4 ps (run 13: +1.0 ps).

6.1 Views
---------

``make views`` wrote the files of section 6.1 from run 14's final database into
``build/views/``, with the sign-off's extraction of each corner, and
``scripts/check_abstract.py`` passed on the abstract. ``make view-table`` found
every interface within its budget at SS, TT and FF, and ``make power-modes``
gave the power of each mode of use. Both are in :doc:`integration`, sections 7
and 9.

6.2 Sign-off
------------

The table below gives run 14's sign-off checks.

=================  =======  =========================================================
Check              Verdict  Figures
=================  =======  =========================================================
slack              pass     setup +8.4 ps at SS, +186.2 at TT, +251.0 at FF; hold
                            +18.3 / +16.7 / +14.8 ps at SS / TT / FF, both modes
electrical         pass     no pin over the slew or capacitance limit at any corner;
                            worst slew 317.5 ps at SS (limit 320)
clocks             pass     register clock pin slew 28.7 ps at TT (limit 60)
rtl                pass     12,217 of 12,264 registers' next states and all 867
                            outputs proved equal to the RTL; 47 compare points
                            rest on 20,000 random cycles
routing, drc, lvs  pass     0 router markers, 0 DRC violations, no open or short
power, ir          pass     113.1 mW at TT on the workload; drop 1.52% on VDD,
                            2.44% on VSS
equiv, gatesim     pass     netlist against the RTL, gate-level bench runs
bench, coverage    pass     98.5% of lines, 97.4% of branches
mutants            pass     26 of 30 (86.7%), 19 of 20 in control logic
=================  =======  =========================================================

The own checks passed: scan shift (16 chains, 820 cycles), the four-state
run, the clock table (277.7 to 337.2 ps, 59.5 ps), the cell report (80,768
cells, SLVT 8.43%, 6,939 hold cells at 5.99% of cell area) and the starting
utilization (51.97%).

6.3 Known limits
----------------

- The SRAM macros have typical-only timing and power views. Their timing carries
  a 10% derate (specification, section 4), and their power is the
  estimate of 4 mW for each 256x64 and 3 mW for each 128x64 macro.
- The sign-off compares the netlist with the RTL in the functional mode only
  (``scan_en`` and ``scan_mode`` at 0); the scan chains are checked by the own
  scan shift run.
- The clock gate checks of the bench reach into the units and therefore run in
  ``make bench`` (and CI) but not in the sign-off's mutant runs, so row writer
  1's gate enable term survives there.
- A key word that a source sends before a block's TAG and then waits for will
  wait until the tag result, since the key port stays closed from the CBLK
  header to the block's outcome (:doc:`interface`, section 8.1).
- Thin margins: setup at SS is +8.4 ps, the worst slew at SS is 317.5 ps
  against 320 ps (``_101356_/B``), and the clock window ends 12.8 ps under
  350 ps at row writer 3, whose latest register came 18.7 ps later than the
  tree stage's model.

7. Release 1.0
==============

Release 1.0 hands the block over to the die integration from run 13, whose
flow inputs are those of commit 6a581f2. The block is not signed off. Run 13's
sign-off ended ``SIGNOFF OPEN``, and three items stay open with the figures
and causes given in section 7.3.

7.1 Views
---------

``make views`` wrote the views below from run 13's final database into
``build/views/``. They are generated and are not part of the repository.

======================================  ==============================================
File                                    Content
======================================  ==============================================
``squall_cfg.gds``                      layout, SRAM macros as references
``squall_cfg.lef``                      abstract, signal pins on their edges, VDD and
                                        VSS on the M8 and M9 straps, M1 to M7 blocked
``squall_cfg_slow.lib``                 port timing model at SS
``squall_cfg_typical.lib``              port timing model at TT
``squall_cfg_fast.lib``                 port timing model at FF
``squall_cfg.v``                        final netlist with the scan chains
``squall_cfg.spef``                     the flow's extraction
``squall_cfg_SS.spef`` to ``_FF.spef``  the sign-off's extraction of each corner
``squall_cfg_func.sdc``                 constraints of the ``func`` mode
``squall_cfg_shift.sdc``                constraints of the ``shift`` mode
======================================  ==============================================

The port timing of these views, against the budgets, and the power figures
are in :doc:`integration`, sections 7 and 9.

7.2 Sign-off
------------

The table below gives run 13's sign-off checks.

=================  =======  =========================================================
Check              Verdict  Figures
=================  =======  =========================================================
slack              pass     setup +1.0 ps at SS, +187.1 at TT, +249.7 at FF; hold
                            +23.1 / +18.0 / +15.0 ps at SS / TT / FF, both modes
electrical         open     slew over 320 ps on 64 pins at SS (worst 591.7 ps), 64 at
                            TT, 55 at FF, on the scan enable's branches
clocks             open     clock pin slew at TT 76.3 ps (36 pins over 60)
rtl                pass     12,217 of 12,264 registers' next states and all 867
                            outputs proved equal to the RTL
routing, drc, lvs  pass     0 router markers, 0 DRC violations, no open or short
power, ir          pass     111.8 mW at TT on the workload; drop 1.56% on VDD,
                            2.57% on VSS
equiv, gatesim     pass     netlist against the RTL, gate-level bench runs
bench, coverage    pass     98.5% of lines, 97.4% of branches
mutants            pass     26 of 30 (86.7%), 19 of 20 in control logic
=================  =======  =========================================================

7.3 Open items
--------------

The items below are on the pending list of the release.

=============================  ==================================  ==============================================
Item                           Figure (run 13)                     Cause
=============================  ==================================  ==============================================
Slew on scan enable branches   64 pins over 320 ps at SS, worst    the ECO stage repairs slew with ``scan_en`` held
                               591.7 ps; 64 at TT, 55 at FF        at its mode's constant, so those nets are left
                                                                   out, and its hold repair adds cells on them
Clock window                   insertion 280.8 to 376.9 ps         row writers 5 and 6 came 32 and 43 ps later
                               (limit 350), skew 96.0 ps           than the tree stage's model; their groups span
                               (limit 80)                          their row macros, not yet shown to be the cause
Clock pin slew at TT           36 pins over 60 ps, worst 76.3 ps   row writer leaves, worst in row writer 2;
                                                                   cause not yet found
=============================  ==================================  ==============================================

7.4 Known limits
----------------

- The SRAM macros have typical-only timing and power views. Their timing carries
  a 10% derate (specification, section 4), and their power is the
  estimate of 4 mW for each 256x64 and 3 mW for each 128x64 macro.
- Setup at SS has little margin after the ECO stage (+1.0 ps in the stage's own
  timing), because the stage swaps cells to SLVT only until the worst path
  passes.
- The clock gate checks of the bench reach into the units and therefore run in
  ``make bench`` (and CI) but not in the sign-off's mutant runs, so row writer
  1's gate enable term survives there.
- ``stream_chain_tb``, a unit bench, leaves the parser's ``key_quiet`` input low,
  which is harmless only because it sends no cipher block.
- A key word that a source sends before a block's TAG and then waits for will
  wait until the tag result, since the key port stays closed from the CBLK
  header to the block's outcome (:doc:`interface`, section 8.1).

8. RTL freeze and later changes
===============================

The RTL was frozen at commit 1c7d546 with one cipher engine, whose synthesis
had 72,406 standard cells (9,374 um2) besides the 15 macros. The outline was
frozen with it: die 223.56 x 149.04 um, core 219.24 x 144.72 um, at a
starting utilization of 52.12% (run 7). Every later RTL change has a reason
from a report, a review or a failing test, written in its commit. The table
below lists them.

=======  ======================================================  ====================
Commit   Change and reason                                       Synthesized cells
=======  ======================================================  ====================
8bf80f2  resets the scrubber's event code register, whose bit 2  72,513 (run 11)
         synthesis had tied to 1 (found by the rtl check); maps
         arrays to flops ahead of synthesis and keeps the state
         machines' encoding, so that registers keep their names
219f69c  removes logic that could not act or repeated other      71,931 (run 13)
         logic: the row writer's frame replay, the staging row
         timer, the decompressor's own ``next_far()`` and an
         unused package constant (design review)
4170180  guards the key port against a cipher block (design      71,931 (run 13)
         review, case K1)
5d245d9  removes two unused package constants                    no cell changed
91092aa  clock gating of release 1.2 (specification, sections    68,715 (run 19)
         5.1 and 5.2)
8b8d15d  row macros back on their row writer's gate clone, and   68,715 (run 19)
         the decompressor's gate no longer held open by a
         partial frame (design review, findings G3 and G7)
d8f98e4  release 1.3.1's ``sts_busy`` and scrubber start terms   69,030 (run 26)
         join ``rtl/``, the scrubber restarts its walk on a
         changed range where it advances, and the encoder's
         input FIFO grows with two or three engines (release
         1.4)
=======  ======================================================  ====================
