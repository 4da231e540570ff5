===================================================
Run 16: repeatable build and margins, release 1.1.1
===================================================

Run 16 rebuilds the block from clean checkouts until two builds of the same
flow inputs give equal databases at every stage, with the flow closing to
margins inside the specification's limits (specification, section 7.1).
Every build ran in a fresh clone with an empty build folder, an empty home
folder, ``NUM_CORES`` 4 and ``ROUTE_CORES`` 12.

Repeatability
=============

Each stage now writes its key and the SHA-256 of its outputs beside its
stamp (``make stage-sums``). The key covers every settings file, the
constraints, the sign-off tool's port budget procedures that the constraints
source, and the scripts and platform of the ORFS install, which it did not
before. A GDS is summed with the writer's dates zeroed.

Two probe builds of commit 163b0dc, run side by side to global routing, gave
equal databases from synthesis on, but their netlists differed. The only
differences were ``src`` attributes that name the clone's folder, so
synthesis now strips them (``SYNTH_REPEATABLE_BUILD``). With that and the
package constants removed, the netlist equals the probes' apart from those
attributes, so the constant removal changed no cell.

Two clean builds of commit 8614208 were equal through detailed placement and
parted at the tree stage. The tree logs first differed inside
``flow/clock_tree.tcl``::

    [INFO CTS-0010]  Clock net "clknet_group_76" has 35 sinks.     (first build)
    [INFO CTS-0010]  Clock net "clknet_group_76" has 34 sinks.     (second build)

The script splits each clock group at the median of its sinks' coordinates
and broke ties by sorting on the sinks' pin handles. A handle is the pin's
memory address written in hex, so the order of tied sinks followed the
allocator and the address layout of each run. Two pins with one coordinate
then fell into different halves. The ties are now broken by pin name (commit
c14e3e8). The probes had met the same order by chance.

The table below gives the database checksums (first 12 hex digits) of the two
builds of the release's flow inputs. Build A is the clone of commit 8614208
whose synthesis and placement are listed above, continued at commit c14e3e8,
where every stage up to placement kept its key. Build B is a clean clone of
commit c14e3e8. A third tree stage from build A's placement, in a scratch
clone, gave the same tree database.

=============================  ================  ================  =========
Stage output                   Build A           Build B           Equal
=============================  ================  ================  =========
``1_2_yosys.v``                ad9c8f509f99      ad9c8f509f99      yes
``1_synth.odb``                cab0dad3bd33      cab0dad3bd33      yes
``2_floorplan.odb``            4304675a80e9      4304675a80e9      yes
``3_3_place_gp.odb``           2f5a9f5a4592      2f5a9f5a4592      yes
``3_place.odb``                ec1627caf86c      ec1627caf86c      yes
``4_cts.odb``                  dd3bda49c307      dd3bda49c307      yes
``5_1_grt.odb``                8fc31e04b894      8fc31e04b894      yes
``5_3_fillcell.odb``           bf952497602a      bf952497602a      yes
``5_4_eco.odb``                d3c00f22d5a2      d3c00f22d5a2      yes
``5_route.odb``                2a55a27ec2b6      2a55a27ec2b6      yes
``6_final.odb``                013ab9d5d6fd      013ab9d5d6fd      yes
``6_final.gds`` (dates zeroed) 72e474baf75d      72e474baf75d      yes
``6_final.v``                  0ad22f758b7e      0ad22f758b7e      yes
``6_final.def``                19460d2b46f8      19460d2b46f8      yes
=============================  ================  ================  =========

The keys of the stages after the tree stage differ between the builds,
because the timer writes a stage's constraints with its per-cell derates in
the order of its own memory. The two SDC files hold the same lines in a
different order, which sorting them shows, and the databases are equal. This
order was left as it is.

Builds C and D are two more clean clones, of commit 5d1468e, whose flow
inputs are those of c14e3e8, built side by side on a second machine of the
same kind with empty build folders. Build C ran ``make signoff
SIGNOFF_FLAGS=--record`` and build D ``make final``. Every database, the GDS,
the netlist and the DEF of both equal the table above, stage by stage, so
four builds on two machines gave one result. In these two builds the
derate order also differed in ``1_synth.sdc``, with the same lines sorted.

The earlier runs cannot be compared stage by stage, since their stage files
were not kept. Run 14 and run 15 parted at or before global routing, and the
probes of the same commit on this session's install gave a third result at
the tree stage (setup +4.10 ps against +4.34 ps). The tie order above
explains such a spread. The install was not keyed before, so a change of it
between those runs cannot be ruled out.

Flow
====

The figures below are build A's. Build B's logs give the same lines.

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Tree stage                         107 gate clones, 79 root groups, 5,396
                                   hold buffers; setup +34.5 ps, hold +6.0 ps
                                   (placement parasitics; run 14: +4.3 ps)
Tree check                         268 clock groups, none across a macro;
                                   clock window 322.7 ps and 45.5 ps against
                                   the targets of 330 ps and 60 ps
Global routing                     no overflow, 807,287 um
Detailed routing                   no marker, 653,719 um, 838,111 vias, 65.8
                                   minutes at 12 threads beside other runs,
                                   29.4 GB peak
ECO, first round                   routed setup -169.4 ps, hold -20.8 ps;
                                   100 cells to SLVT (+10.6 ps), 12 slew
                                   buffers, 3 mended hold endpoints, setup
                                   +13.0 ps; stopped once on DRT-1231 at
                                   ``u_scrubber.data_stage_index[4]``, and the
                                   retry routed with no marker
ECO, second round                  routed setup +4.2 ps, hold +12.8 ps; 11
                                   cells to SLVT, no slew buffer, setup
                                   +14.4 ps, hold +15.0 ps, no marker;
                                   656,766 um, 847,982 vias
ECO check                          setup +14.4 ps, hold +15.0 ps, no pin over
                                   288 ps or the capacitance limit
=================================  ==========================================

The ECO stage's own lines::

    [INFO FLW-0940] ECO: routed worst setup slack -169.4 ps, hold slack -20.8 ps
    [INFO FLW-0941] ECO: 100 cells swapped to SLVT, worst setup slack 10.6 ps, hold slack -20.8 ps
    [INFO FLW-0954] ECO: 12 buffers put in for slew
    [INFO FLW-0942] ECO: repaired, 100 cells on SLVT, worst setup slack 13.0 ps, hold slack -16.8 ps
    [INFO FLW-0951] ECO: 0 routing markers left
    [INFO FLW-0940] ECO: routed worst setup slack 4.2 ps, hold slack 12.8 ps
    [INFO FLW-0942] ECO: repaired, 11 cells on SLVT, worst setup slack 14.4 ps, hold slack 15.0 ps
    [INFO FLW-0981] ECO check: setup slack 14.4 ps, hold slack 15.0 ps
    [INFO FLW-0983] ECO check: no pin over the slew target of 288 ps or the capacitance limit

The tree stage's setup slack rose from +4.3 to +34.5 ps with the slew margin
at placement. The routed database read far worse setup than run 14's
(-169.4 against -55.8 ps) before the ECO's threshold swaps. A trace of build
C's routed database at SS with its extraction found the cause in the net of
run 15's slew miss. Row writer 1's ``mask_read_pointer[0]`` drives the mask
entry multiplexer through two BUFx5 from placement, the second of which takes
352 ps to its farthest load of 44 over the routed wire::

    41   57.1   33.1   49.9  434.6 v place11632/Y (BUFx5_ASAP7_75t_L)
    44   31.4   88.6  352.0  786.6 v place11631/Y (BUFx5_ASAP7_75t_L)
                            -169.4   slack (VIOLATED)

Seven endpoints missed, the two worst of them in row writer 1 from that
register (-169.4 and -138.9 ps) and the next in the cipher engine
(-23.6 ps). The ECO's first round splits the net's loads by location
(12 slew buffers) and swaps 100 cells, which closed it. Placement still
builds the two-buffer chain, so the routed figure before the ECO will stay
at about -170 ps until placement buffers that net by location too.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` on build A was stopped in its rtl
check, with every other check passed, when the first machine was replaced.
Build C ran the whole target again from its clean checkout, both ECO rounds
and the own checks included, and ended ``SIGNOFF PASS`` with 27 checks
passed and an empty pending list. The target took 4 h 20 min of wall time
(its rtl check 1 h 50 min), beside build D and other work. The checks that
did not apply were lock (the clone had no lock folder beside it), frozen,
antenna, rebuilt, levels, faults and record. ``signoff run --only lock`` in
the repository's own checkout, whose locked files equal commit 5d1468e's,
passed. The sign-off's lines::

    PASS  slack        36 of 36 items passed, 432 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  rtl          7 of 7 items passed, 6597 s
    SIGNOFF PASS squall_cfg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: all passed

The table below gives its figures against run 14's and run 15's.

==========================  =========================  =========================  =========================
Figure                      Run 14                     Run 15                     Run 16, build C
==========================  =========================  =========================  =========================
Verdict                     PASS, 28 checks            FAIL (electrical)          PASS, 27 checks
Setup at SS, functional     +8.4 ps                    +9.0 ps                    +14.4 ps
Hold at SS / TT / FF        +18.3 / +16.7 / +14.8 ps   +33.0 / +22.1 / +14.8 ps   +29.1 / +21.0 / +15.0 ps
Worst slew, limit 320 ps    317.5 ps at SS             340.4 ps at SS             287.4 ps at SS
Clock pin slew at TT        28.7 ps                    not kept                   30.6 ps
Port register skew at SS    22.2 ps                    32.6 ps                    31.0 ps
Clock table (own)           277.7 to 337.2 ps          max 332.2 ps               275.7 to 333.8 ps
Static drop VDD / VSS       1.52% / 2.44%              not kept                   1.50% / 2.32%
Power at TT, workload       113.1 mW                   not kept                   113.1 mW
Lines, branches             98.5%, 97.4%               not kept                   98.6%, 97.5%
Mutants, control logic      26/30, 19/20               not kept                   26/30, 20/20
Cells, SLVT, hold cells     80,768, 8.43%, 6,939       80,776, 8.43%, 6,947       81,018, 8.49%, 7,104
==========================  =========================  =========================  =========================

The ECO check's figures (setup +14.4 ps, hold +15.0 ps) equal the sign-off's
at SS and FF, and the worst slew of 287.4 ps at SS sits under the ECO stage's
target of 288 ps. The rtl check proved 12,217 of 12,264 registers' next
states and all 867 outputs equal to the RTL, and left 47 compare points
(the encoder's CRC register) to 20,000 random cycles, as in run 14. Its DRC
ran the deck on 69 of the die's 345 windows, as the tool does by default. The
own checks passed: scan shift through all 16 chains in 820 cycles, the
four-state run, the clock table, the cell report (hold cells 6.11% of cell
area) and the starting utilization (51.97%).

The own clock table of build C's final database (SS, extracted) gives the
latest units and the earliest pin below::

    group                                         sinks      min     mean      max     skew
    all flops and SRAM clock pins                 12112    275.7    299.6    333.8     58.1
    unit u_row_writer_6                             846    279.4    315.2    333.8     54.4
    unit u_row_writer_3                             846    283.6    300.4    333.0     49.4
    unit u_row_writer_2                             846    277.0    299.8    332.0     55.1
    unit u_row_writer_7                             846    278.4    302.5    331.7     53.3
    unit u_mask_store                               111    280.5    304.5    329.2     48.7
    macro u_row_writer_5.u_sram.u_macro               2    275.7    275.8    275.8      0.1

The surviving mutants are the four of specification, section 8. The fifth of
run 15, row writer 2's drain count, is caught by the bench case
``scrub_after_reset``.
