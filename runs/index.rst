==========
Run record
==========

1. Runs
=======

Each run of the flow that decided something is listed below, failed ones
too. The stage is the last one the run reached. Slack is at the SS corner
with the 5% derates and the 30 ps setup uncertainty, with ideal clocks
before the clock tree. Hold is at the FF corner. Area is the standard-cell
area the flow reports, without the 7,019 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - two engines, 32-bit GHASH digit
     - synthesis
     - 106,843
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13,175
   * - 2
     - one engine, 32-bit GHASH digit
     - global placement
     - 93,884
     - -69.1
     - -1,532.6
     - not reported
     - not run
     - not run
     - 11,801
   * - 3
     - commit f7cd499 (one engine, 16-bit GHASH digit)
     - detailed placement
     - 72,468
     - +20.6
     - 0
     - -2.1 (ideal clocks)
     - not run
     - not run
     - 9,386

   * - 4
     - commit e030b13, CI from a clean checkout
     - global placement
     - 72,468
     - +15.2
     - 0
     - not run
     - 0.193 (placer)
     - not run
     - 9,387
   * - 5
     - commit f7cd499, stock clock tree stage
     - clock tree (stopped in hold repair)
     - 72,468 plus repair
     - -574 (ports)
     - not reported
     - -767 (ports)
     - not run
     - not run
     - not reported

   * - 6
     - commit 9642c3b (RTL of 1c7d546), first designed tree
     - global routing (stopped)
     - 82,024
     - not reported
     - not reported
     - not reported
     - overflow, not cleared
     - not run
     - 11,667
   * - 7
     - commit a3e9269, scan enable buffered, gates cloned
     - global routing (stopped)
     - 81,483
     - +12.5 (tree stage)
     - 0 (tree stage)
     - +7.8 (tree stage)
     - 142 tiles after 25 iterations
     - not run
     - 11,696
   * - 8
     - commits 2aa2a36 to 1b8fcfa, make signoff in a clean clone
     - detailed routing (cut short; global routing restarted after each of four flow fixes)
     - 81,407
     - -71.7 (tree stage)
     - -512.6 (tree stage)
     - -1.5 (tree stage)
     - 204 (global route)
     - not run
     - 11,682

   * - 9
     - commits 62be291 to f21045f (RTL of 1c7d546), run 8's placement, make signoff
     - final, GDS and sign-off
     - 81,129
     - pass (sign-off, all modes and corners)
     - 0
     - -57.6 (sign-off, FF)
     - 1 (global route)
     - fail (router's patches lost in the ECO stage)
     - 11,808

   * - 10
     - commit 7995be5 (RTL of 1c7d546), make signoff in a clean clone
     - final, GDS and sign-off (machine shut down during sign-off)
     - not kept
     - pass (sign-off, all modes and corners)
     - 0
     - -36.1 (sign-off, FF)
     - 0 (global route)
     - not reached (sign-off cut off)
     - not kept

   * - 11
     - commits ac3b856 to b92348b (RTL of 8bf80f2), make signoff in a clean clone
     - final, GDS and sign-off
     - 81,539
     - +20.8 (sign-off, SS)
     - 0
     - -20.8 (sign-off, FF)
     - 0 (global route)
     - 0 (sign-off)
     - 11,905

   * - 12
     - commit 470a129, make signoff in a copy of run 11's build folder
     - final, GDS and sign-off (ECO stage and after)
     - 81,540
     - +21.8 (sign-off, SS)
     - 0
     - -8.0 (sign-off, FF)
     - 0 (global route, run 11)
     - 0 (sign-off)
     - 11,905
   * - 13
     - commit 6a581f2 (stages to detailed routing at 2bb6a70), reviewed RTL,
       macro-side clock groups, ECO retry
     - final, GDS and sign-off
     - 80,935
     - +1.0 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0 (global route)
     - 0 (sign-off)
     - 11,800
   * - 14
     - commit 114c5d4 (synthesis and placement at 81f4ccf, sign-off at
       789ab3a), clock groups at every macro, scan enable slew repair
     - final, GDS and sign-off (SIGNOFF PASS)
     - 80,768
     - +8.4 (sign-off, SS)
     - 0
     - +14.8 (sign-off, FF)
     - 0 (global route)
     - 0 (sign-off)
     - 11,830
   * - 15
     - commit 163b0dc, clean rebuild of release 1.1
     - final, GDS and sign-off (SIGNOFF FAIL, three slew misses)
     - 80,776
     - +9.0 (sign-off, SS)
     - 0
     - +14.8 (sign-off, FF)
     - not reported
     - 0 (sign-off)
     - not reported
   * - 16
     - flow inputs of commit c14e3e8, four clean builds on two machines equal
       at every stage; build C (commit 5d1468e) through ``make signoff``
     - final, GDS and sign-off (SIGNOFF PASS)
     - 81,018
     - +14.4 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0 (global route)
     - 0 (sign-off)
     - 11,870
   * - 17
     - commit 5d1468e (flow inputs of run 16), power breakdown of its final
       database by group, unit and register class
     - final (power runs only, no stage run)
     - 81,018 standard cells with Liberty, 15 macros
     - not run
     - not run
     - not run
     - not run
     - not run
     - not reported
   * - 18
     - release 1.2 clock gating (commit 7029f05's RTL), tree stage trial
     - tree stage and tree check
     - 77,693
     - +12.6 (tree stage)
     - not reported
     - +7.1 (tree stage)
     - not run
     - not run
     - not reported
   * - 19
     - release 1.2 clock gating, commit cd09c88, build E through ``make
       signoff`` from a clean checkout, build F to the final database
     - final, GDS and sign-off (SIGNOFF PASS)
     - 79,513
     - +24.7 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 1 on M6 (global route), none left after detailed routing
     - 0 (sign-off)
     - 11,795
   * - 20
     - tree stage trials on a rebuild of commit d1964c4's placement
       (late branches, scan order by clock group)
     - tree stage
     - not reported
     - +1.0 to +20.2 (tree stage)
     - not reported
     - +6.7 to +7.8 (tree stage)
     - not run
     - not run
     - not reported
   * - 21
     - release 1.2 with 135 spare cell groups (flow of commit 12ac0fa),
       beside the same build without spares
     - tree stage, tree check and early sign-off
     - 79,416 (1,755 spares)
     - +1.2 (tree stage)
     - 0
     - +6.9 (tree stage)
     - not run
     - not run
     - not reported
   * - 22
     - release 1.3 candidate, commit ca1e9a5 (spare cells, scan by clock
       group, late branches moved), clean clone, ``make views``
     - final database; views not finished
     - 76,103 (1,755 spares)
     - +10.7 (ECO check, SS)
     - not reported
     - +15.0 (ECO check)
     - 0 (global route)
     - not run
     - 11,447
   * - 23
     - release 1.3, commits 042417a (build G) and a8ac4b4 to adef4b9
       (build H), clean clones
     - sign-off on build G's final database; build H to the final database
     - 76,092 (1,755 spares)
     - +33.5 (ECO check, SS)
     - 0
     - +14.7 (ECO check)
     - 3 (global route, M6), 0 routed
     - see run 23
     - 11,445
   * - 24
     - release 1.3's record on build G (commit cb27ab3); build J, a clean
       clone of cb27ab3 with the release bars
     - record run; build J stopped in the ECO stage
     - as run 23
     - +33.5 (sign-off record, SS)
     - 0 (record run)
     - +14.8 (sign-off record)
     - 3 (global route, M6, build J as build H)
     - not run
     - 11,445
   * - 25
     - ECO 1 (release 1.3.1) on builds H and G, commits 2612981 to c5fff34
     - ECO layout stage, frozen check, views, sign-off with one failed check
       since fixed
     - 76,092 (no spare used)
     - +33.5 (sign-off, SS)
     - 0
     - +14.5 (sign-off, FF)
     - not reported (4 nets rerouted, 0 router markers)
     - 0 (sign-off)
     - 11,445
   * - 26
     - release 1.4 (commit 0df20f3): release 1.3.1's change in ``rtl/``, scrubber range restart, encoder FIFO, macro check derate
     - sign-off
     - 76,298
     - +17.9 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0 (global route)
     - 0 (sign-off)
     - 11,502
   * - 27
     - run 26's, tree stage that removes an unloaded gate clone, clock nets on M6 and M7
     - global route
     - not taken
     - -50.9 (global route)
     - not taken
     - not taken
     - 219 (global route)
     - not reached
     - not taken
   * - 28
     - run 26's, tree stage with a routed estimate (two trials)
     - tree stage
     - not taken
     - not taken
     - not taken
     - not taken
     - not reached
     - not reached
     - not taken
   * - 29
     - run 26's routed database, late clock step in the ECO
     - ECO, second round (stopped)
     - not taken
     - +20.1 (first round)
     - not taken
     - +8.8 (first round)
     - as run 26
     - 0 (first round)
     - not taken
   * - 30
     - release 1.4 (commit a01f1bd), resistance-aware global routing
     - sign-off checks but rtl (whole sign-off not run)
     - 76,267
     - +16.3 (sign-off checks, SS)
     - 0
     - +14.8 (sign-off checks, FF)
     - 0 (global route)
     - 0 (sign-off checks)
     - 11,499
   * - 31
     - release 1.4 with the mask port priority (commit 3d1d2e7)
     - sign-off (``SIGNOFF PASS``)
     - 76,104
     - +14.0 (sign-off, SS)
     - 0
     - +14.8 (sign-off, FF)
     - 1 on M6 (global route)
     - 0 (sign-off)
     - 11,483

The records of the runs are in :doc:`001_trial_synthesis`,
:doc:`002_one_engine`, :doc:`003_placed`, :doc:`004_ci`,
:doc:`005_stock_cts`, :doc:`006_designed_tree`, :doc:`007_scan_en_clones`,
:doc:`008_first_signoff`, :doc:`009_grouped_tree`,
:doc:`010_routed_repair`, :doc:`011_routed_hold`,
:doc:`012_eco_fixed`, :doc:`013_release`, :doc:`014_clock_groups`,
:doc:`015_rebuild`, :doc:`016_repeatable`, :doc:`017_power_breakdown`,
:doc:`018_gating_tree`, :doc:`019_release_1_2`, :doc:`020_tree_trials`,
:doc:`021_spare_cells`, :doc:`022_release_candidate`, :doc:`023_release_1_3`,
:doc:`024_release_1_3_record`, :doc:`025_eco1`, :doc:`026_release_1_4`,
:doc:`027_clock_layers`, :doc:`028_routed_tree_estimate`,
:doc:`029_eco_clock_step`, :doc:`030_resistance_aware_route` and
:doc:`031_mask_port_priority`.

2. CI runs
==========

``.ci/run`` runs ``make ci`` on a clean checkout with an empty home folder.
The table below lists the runs whose time was taken, with what shared the
machine. The mutant check and synthesis take most of each run.

=======  ==================================================  ========  ==================================
Commit   Content                                             Minutes   Beside
=======  ==================================================  ========  ==================================
ac3b856  flow and checks of release 1.0                      18.7      nothing
b148615  flow and checks of release 1.0                      25.0      a full flow run
f802e98  flow of run 14                                      22.8      run 14's detailed routing
8b7cb42  run 14's records, empty pending list                20.8      nothing
8614208  new bench case ``scrub_after_reset``                35.7      two flow runs
4ee5004  tests of the power breakdown                        24.9      nothing, ``SIGNOFF_CORES=4``
cfc44b4  Makefile exports ``FLOW_HOME``, empty environment   22.0      the sign-off's rtl check
3a4597c  release 1.1.1's records                             20.2      the run of 192ec54
192ec54  clock gating of release 1.2 and its gate checks     20.7      the run of 3a4597c
7cf9d06  four-state run over 102 gated clocks, DESYNC case   20.9      run 19's ECO stage
30579d2  release 1.2's records                               22.3      nothing
abd6b8d  spare cells, scan by clock group, review cases      46.7      run 22's routing and a review
e1fd7e9  ``make ci`` runs the tests beside the flow           41.0      two flow runs' routing, a review
2612981  release 1.3's records, ECO 1 stage                  36.8      the CI server
5c36c29  tests and flow as two makes side by side            30.5      ECO 1's sign-off
0df20f3  release 1.4, engine builds, case scrub_range        17.4      run 26's routing, SIGNOFF_CORES=4
06211b4  run 30's records, resistance-aware routing          16.0      run 30's power run, SIGNOFF_CORES=4
59c1b40  mask port priority, engine runs at fast readbacks   21.1      run 31's ECO stage, SIGNOFF_CORES=4
06e0a10  run 31's records and views                          19.1      nothing
=======  ==================================================  ========  ==================================

