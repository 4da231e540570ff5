=====================================
Run 25: ECO 1 on release 1.3's layout
=====================================

Run 25 makes release 1.3.1's metal edits on the final database of release
1.3 and signs the result off against the patched RTL. It ran in the clones
of run 23's builds H and G (``NUM_CORES`` 4, ``ROUTE_CORES`` 12,
``SIGNOFF_CORES`` 8), beside run 24's build J and its record run, so its
times are not the flow's own.

Layout stage
============

``make eco1-layout`` in build H's clone (commit 2612981) copied the final
database, sourced ``eco/eco1_edit.tcl`` inside an incremental global route,
destroyed the wires of the four nets whose pins moved, and routed them
again::

    [INFO FLW-1108] eco1: _122535_/A moved from _033856_ to _033734_
    [INFO FLW-1108] eco1: _117341_/C moved from net9756 to _066049_
    [INFO FLW-1008] ECO 1: 4 nets rerouted, no routing marker

No spare cell was used. The detailed router still worked over the whole
block: its first pass left 39 markers and its second none, 15.5 and 16.0
minutes at 30.5 GB of peak memory. With extraction, the final report and the
GDS, the stage took 54 minutes.

The same stage on build G's final database, whose content equals build H's,
gave the same database, GDS, netlist and DEF::

    eco1_layout 6_final.odb e535a0e4df66525b2b58104a2263c2ccacdacca71da71153111a9d6d31601f15
    eco1_layout 6_final.gds 48611e65cce51673a2e6183f5bbc6b0293fa50acf5f8e902c319851da6abb3f3

Build G's clone ran it as ``make -o final eco1-layout``, because its own tree
stage key is out of date (run 24). The ECO stage's key was the same in both.

Frozen check and goals
======================

``signoff run signoff/squall_cfg_eco1.toml --only frozen,goals`` on build
H's result found nothing changed that ``[frozen]`` keeps, with release 1.3's
final database as the start::

    PASS  frozen       6 of 6 items passed, 212 s
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The ECO's goals on cells added, moved and resized (0) and nets rerouted (at
most 4) passed. The goals that take the bench's and the floorplan's figures
could not be judged in that partial run.

Views
=====

``make eco1-views`` wrote the hand-off views from the ECO's database, and
they are committed in ``views/`` (commit 2de452a). The abstract is equal to
release 1.3's. The clock tree values of the Liberty views moved by at most
0.26 ps, and the port delays of the two mode constraints by at most 0.37
ps. ``make view-table`` gives the same port timing as release 1.3's views
to 0.1 ps.

Sign-off
========

``signoff run signoff/squall_cfg_eco1.toml -j 8 --record`` ran on build H's
result at commit 2de452a. Its netlist for the equivalence check was then a
fresh synthesis of the patched copy, and that check failed::

    ERROR equiv        5 of 6 items passed, 2928 s
            error registers: 1 of 12119 registers' next states are undecided: u_encoder.crc_q[25]

The encoder does not change in release 1.3.1, so the fresh synthesis had
only restructured that CRC bit's cone, and the prover's conflict limit ended
before it decided. The ECO's reference netlist is now release 1.3's
synthesis netlist with the same two pin moves (``eco/eco1_netlist.py``,
``make eco1-netlist``), which is the netlist that the layout implements.
With it the check passed at commit c5fff34::

    PASS  size         2 of 2 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 118 s

The run ended ``SIGNOFF FAIL`` with 28 checks passed and ``equiv`` failed. Its
checks are listed below. It wrote the ECO's 20 figures to
``runs/signoff.csv``, and ``signoff run signoff/squall_cfg_eco1.toml --only
size,record --record`` at c5fff34 then renewed the synthesized cell count
from the reference netlist (68,715, against 68,733 in the fresh synthesis).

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

The worst slacks of the sign-off's timing reports are listed below in ps,
against release 1.3's sign-off of run 23 on build G.

==================  =====================  =====================
Mode and corner     Release 1.3            Release 1.3.1
                    (setup, hold)          (setup, hold)
==================  =====================  =====================
func, SS            +33.5, +26.7           +33.5, +26.7
func, TT            +185.3, +22.1          +185.3, +22.1
func, FF            +250.9, +14.9          +250.5, +14.5
shift, FF hold      +14.8                  +14.4
==================  =====================  =====================

The worst setup and hold at FF are input port paths (``row1_rb_data[41]`` and
``key_data[31]``), whose port delays follow the registers' clock arrival and
moved with the extraction, as the views' did.

Own checks
==========

The own checks of ``scripts/own_checks.sh`` on the ECO's database, with its
scan chain list and starting utilization from release 1.3 and the four-state
run on the patched copy, passed::

    SCAN SHIFT PASS: 16 chains, 820 cycles
    FOURSTATE PASS: control outputs and 102 gated clocks known from E4 to 400 cycles after F4
    clock_table: insertion max 331.8 ps (limit 340) PASS, skew 61.2 ps (limit 70) PASS
    cell_report: cells 76092 (11444.8 um2), LVT 20067, RVT 49968, SLVT 6057
    cell_report: hold buffers 3082, 314.1 um2, 2.74% of cell area (limit under 10%) PASS

``make eco1-check`` on build H's final database also passed. The edited cone
was proved equal to the patched RTL's terms, and the edited paths kept at
least 132.3 ps of setup and 81.3 ps of hold on placement estimates.

The failing-then-passing case is ``lone_word`` of ``make eco-bench``
(release note, section 1): it fails on release 1.3's RTL at cycle 3,414 with
the locked bench's "readback request 19001 for a frame the row has not
written, while the engine is busy", and passes on the patched copy.

Not done
========

- A full sign-off run with the new reference netlist, and so a SIGNOFF
  verdict for release 1.3.1 from one run. The rtl check alone took 4 hours
  beside the other runs.
- ``make signoff`` of both levels from a clean checkout.
