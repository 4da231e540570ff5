================================================
Run 9: grouped SLVT clock tree, graded routing
================================================

Run 9 is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of the
repository, started at commit b51cab7 with the tree stage and brought forward
to commit f21045f as routing and the ECO stage were fixed (below); ``make
views`` ran at commit 137a179. Its build folder started with run 8's
synthesis, floorplan and placement databases, which the stage keys accepted
by content, because their inputs are unchanged since run 8 (commit 1b8fcfa).
The tree stage and everything after it ran anew, and each restart kept the
stages whose inputs were unchanged.

Clock tree
==========

Two causes made run 8's insertion and skew. The 5,601 registers on the root
had a four-level tree of their own, which the tree builder balanced against
the gated branches with chains of delay buffers, and the gated branches
reached their 96 gates through a shallow tree with long wires, so that the
gates were clocked between 304 and 394 ps (M5 wire model). Commit b51cab7
splits the root's registers into groups of at most 96 behind one BUFx12f
each, so that all 160 branches below the root have the same form, and puts
every clock cell in SLVT.

Trials on run 8's placement, tree built and macro clock cells added, no
repair, SS, M5 wire model:

=====================================  ===============  ==========
Trial                                  Insertion (ps)   Skew (ps)
=====================================  ===============  ==========
Run 8's tree (repeated)                403.2-508.6      105.4
SLVT clock cells                       347.0-434.1      87.1
SLVT, gate cells clustered by 10       320.7-414.0      93.3
SLVT and register groups of 96         290.3-357.9      67.6
Groups of 40 instead of 96             299.8-412.6      112.8
Groups of 96 behind BUFx12f            287.4-354.0      66.6
=====================================  ===============  ==========

The tree stage on run 8's placement, with the constraints read again after
the tree and setup and hold repaired at both corners::

    [INFO FLW-0926] Root registers: 64 groups, each behind one buffer
    [INFO CTS-0010]  Clock net "clk" has 160 sinks.
    worst slack max -4.24
    worst slack min -59.61
    [INFO RSZ-0046] Found 5687 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5963 hold buffers.
    worst slack max 37.37
    worst slack min 5.78

=====================================  ===============  ===============
Tree stage, SS, platform wire model    Run 8            Run 9
=====================================  ===============  ===============
Insertion, registers and SRAM pins     449.1-597.7 ps   327.7-406.7 ps
Skew                                   148.6 ps         79.0 ps
Endpoints with hold misses             6,202            5,687
Hold buffers                           7,134            5,963
Worst setup slack after repair         -71.7 ps         +37.4 ps
SLVT share                             5.45%            7.78%
=====================================  ===============  ===============

Global routing
==============

With the platform's flat 25% reduction on every layer, run 8 overflowed 204
times, with M2 and M3 41% used and M7 5%. A trial global route of run 9's
tree database with 0.50 on M2, 0.40 on M3, 0.25 on M4 and 0.10 on M5 to M7
ended with an overflow of 2, and commit a2d1c76 puts these terms into the
flow. The stage then ended with no overflow::

    Total          4079218       1129462           27.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 810329 um
    [INFO FLW-0009] Clock cfg_clk slack -18.960

Detailed routing, first attempt
===============================

The first detailed route went from 22,297 markers after the first iteration
(29,511 in run 8) to 18 after the eighth::

    [INFO DRT-0199]   Number of violations = 22297.
    [INFO DRT-0199]   Number of violations = 2678.
    [INFO DRT-0199]   Number of violations = 1604.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 18.

The report after the fifth iteration lists 19 markers: 18 of the kit's
rect-only rule on the four clock trunk nets, where their double-width wire
meets the clock pins, the trunk buffers and the mux, and one short on M2. Each later iteration took
about 2 minutes and none cleared them, so the run was stopped. Commit c0d91a3
routes the trunks at double spacing and the default width, and stops
detailed routing after 24 iterations. Global and detailed routing then ran
again from the same tree database. The second global route ended with an
overflow of 1 and a worst slack of -36.7 ps with global-route parasitics.

Detailed routing and the ECO stage
==================================

The second detailed route ended clean after its eighth iteration::

    [INFO DRT-0199]   Number of violations = 21830.
    [INFO DRT-0199]   Number of violations = 2520.
    [INFO DRT-0199]   Number of violations = 1709.
    [INFO DRT-0199]   Number of violations = 0.

On the routed database, with extracted parasitics read for each corner, the
ECO stage found::

    [INFO FLW-0940] ECO: routed worst setup slack -71.1 ps, hold slack -57.6 ps

The setup misses were three paths to the enable of ``clkgate_sram_2``, the
clock gate that the tree stage adds beside row 1's macro, far from the
logic that drives the enable. The hold misses were 184 scan hops, mostly in
row writer 1's mask entries, where the routed clock arrivals differ from the
placement estimate that the tree stage repaired against.

The first ECO round repaired both with the resizer (2 threshold swaps and
80 hold buffers), then routed incrementally. The detailed router's first
iteration then reported 1,034,867 markers at 30%, as if the whole block
were being routed again, and the round was stopped. A second version with
the resizer's threshold swaps alone stopped with signal 11 in a global
routing callback, and under incremental global routing the same swaps took
the swapped cells' wires off. Commit f21045f swaps the cells of each failing
setup path to SLVT directly, which keeps every wire, and leaves the hold
misses::

    [INFO FLW-0942] ECO: 7 cells swapped to SLVT, worst setup slack 9.8 ps, hold slack -57.6 ps

Final stage and hand-off views
==============================

The final stage placed fill, extracted the routed block and streamed the GDS
(100 MB, the regfile macro empty because the kit ships no layout of it). Its
own drop analysis, at SS with the flow's default activity (146 mW) and the
grid fed at its M9 straps, reported 8.73% on VDD and 8.87% on VSS. These are
the flow's estimates, not the sign-off's figures, which follow below.

``make views`` ran beside the sign-off and wrote the abstract, a timing view
for SS and one for FF (each in a session with only its corner loaded), the
netlist, the SPEF, both modes' constraints and the GDS. The clock-to-output
of ``sts_verify_error`` reads 406.2 ps in the slow view and 260.7 ps in the
fast one, at the smallest load.

Own checks
==========

``scripts/own_checks.sh`` ran on the final database beside the sign-off
(``build/checks/own_early``)::

    own: scan_shift PASS
      SCAN SHIFT PASS: 16 chains, 833 cycles
    own: fourstate PASS
    own: clock_table FAIL
      clock_table: insertion max 397.1 ps (limit 350) FAIL, skew 119.7 ps (limit 80) FAIL
    own: cell_report PASS
      cell_report: SLVT 6321 cells, 7.79% (limit 35%) PASS
      cell_report: hold buffers 5963, 608.6 um2, 5.15% of cell area (limit under 10%) PASS
    own: utilization PASS
      utilization: starting utilization 52.12% (target 52% +- 1) PASS

The utilization check reads the first floorplan database, which the build
folder had not taken over from run 8, so it was copied from run 8's build
(same inputs by content). With extracted parasitics the registers and SRAM
pins are clocked between 277.4 and 397.1 ps at SS (mean 319.4 ps). Most unit
groups lie under 350 ps with under 45 ps of skew. The misses are in the row
writers: row writer 1 reaches 397.1 ps, row writer 4 387.5 ps and row writers
0, 2 and 5 between 355 and 369 ps, and the staging macros, clocked early on
purpose, open the window at 277 ps.

=================================  ==============  ==============
Clock at SS                        Run 8 (tree)    Run 9 (routed)
=================================  ==============  ==============
Insertion                          449.1-597.7 ps  277.4-397.1 ps
Skew                               148.6 ps        119.7 ps
Parasitics                         placement       extracted
=================================  ==============  ==============

Sign-off
========

``signoff run signoff/squall_cfg.toml -j 8 --record`` ran on the final
database and GDS. The groups ended as below (times are from the start of
the run).

=============  =======  ================================================
Check          Verdict  Items and cause
=============  =======  ================================================
lock           pass     2 of 2
placement      pass     4 of 4
size           pass     2 of 2
design         pass     14 of 14
structure      pass     7 of 7
grid           pass     7 of 7
coverage       pass     3 of 3
crossings      pass     6 of 6
bench          pass     16 of 16
macros         pass     11 of 11
parasitics     pass     3 of 3
corners        pass     11 of 11
power          pass     3 of 3, 112 mW at TT on the workload
ir             pass     2 of 2, 1.37% on VDD and 2.17% on VSS at TT
gatesim        pass     24 of 24
equiv          pass     6 of 6
exceptions     pass     3 of 3
constrained    pass     19 of 19
slack          fail     30 of 36: setup passes everywhere, hold misses
electrical     fail     6 of 13: slew on 66 pins at SS, 9 scan ports
routing        fail     4 of 21: corner spacing and end-of-line markers
drc            fail     2 of 8: corner spacing, V1 enclosure by M2
lvs            fail     6 of 7: six M2 shapes missing from the GDS
clocks         fail     8 of 10: clock pin slew 80.9 ps at TT (limit 60)
sdc            fail     19 of 21: scan ports have no functional budget
rtl            fail     4 of 6: 9,218 of 12,135 registers differ
goals          pass     1 of 1, frame cycles per engine 366.8
mutants        open     23 of 30 (pending)
record         n/a      20 figures written to ``runs/signoff.csv``
=============  =======  ================================================

The run ended::

    SIGNOFF FAIL squall_cfg (not signed off): 19 passed; failed: rtl, routing, drc, lvs, slack, clocks, electrical, sdc; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=111.69 period_ns=1 setup_slack_ns=0.00979 hold_slack_ns=-0.057565 ...

The rtl check compares the final netlist with the RTL by proof and by
random cycles. It found 9,218 of 12,135 registers and 494 of 1,693 macro
inputs different, with 301 RTL registers and 248 final registers left
without a partner, while gatesim (the bench on both netlists from random
starts) and equiv (final against synthesized netlist) passed. The cause has
not been investigated.

The hold misses are scan hops into row writer 1's mask entries::

    fail hold/func/FF: -0.057565 ns (at least 0), u_row_writer_1.mask_read_pointer[2]$_SDFFE_PP0P_/QN to u_row_writer_1.gen_mask_entry[3].entry_q[36]$_DFF_P_/SI; 142 of 25837 endpoints miss, by 1.567 ns in all

The routing and DRC markers have one cause. The ECO stage extracted the
routed database and then wrote it, and extraction drops the detailed
router's patches, as the routing check's own note says::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/V1.M2.EN.2: 22099 of 'enclosure of V1 by M2 on one side : 5nm'

The routed database holds 147,076 patches in its DEF and run 9's 5_route
none. Commit c2c41fd extracts in a session of its own. On run 9's routed
database the new ECO stage keeps all 147,076 patches and makes the same
seven swaps. The final stage was then built again from it in a scratch
folder (GDS 110 MB against 100 MB), and ``signoff run --only
routing,drc,lvs`` on that result passed all three::

    PASS  lvs          7 of 7 items passed, 250 s
    PASS  routing      5 of 5 items passed, 867 s
    PASS  drc          3 of 3 items passed, 1126 s

The full sign-off has not yet run on a final stage with the fixed ECO.

The scan ports' functional budgets were missing from the sign-off
configuration only (the SDC has them). With them added, ``signoff run
--early`` on a placed database of the same netlist passed its sdc check (21
of 21 items).
