=================================================
Run 30: release 1.4 with resistance-aware routing
=================================================

Run 30 lays out release 1.4 again with the routing stage's global routes
weighing the layers' resistance (commit a01f1bd), for run 26's clock table
miss. It is a clean clone of a01f1bd whose build folder started from a copy
of run 26's (``NUM_CORES`` 4, ``ROUTE_CORES`` 12). ``make views`` kept run
26's stages up to placement, whose inputs are unchanged, and ran the flow
from the tree stage, since f8e1464 changed it.

Probe
=====

Before the run, the global route of run 26's tree stage was repeated with
three changes of the router's terms (the routing stage's layers and
capacities, 4 threads), and each sink's clock arrival was estimated from the
guides at SS. The prediction applies run 28's fit of run 26's extracted
arrivals (0.289 of the global route's excess over the placement estimate,
less 3.1 ps), which ran 7.8 ps low at the latest sink of run 26 itself.

===================================  ===========  ===========  ===============
Global route of run 26's tree        Mean (ps)    Latest (ps)  Latest, fit (ps)
===================================  ===========  ===========  ===============
As in the flow                       326.9        383.3        337.3
Clock nets on M5 to M7               319.3        361.9        333.4
``-critical_nets_percentage 10``     326.9        383.3        337.3
``-resistance_aware``                312.3        335.3        325.8
===================================  ===========  ===========  ===============

With ``-resistance_aware`` the guides of ``clknet_3_4_0_clk`` fell from 59
boxes to 22 and no longer went round the staging macro. The critical-net
term changed nothing, since it ranks signal nets by slack. The flow takes
``-resistance_aware``.

Tree stage and routing
======================

The tree stage removed the unloaded gate clone (f8e1464) and kept run 26's
window::

    [INFO FLW-0938] u_row_writer_0.u_clock_gate.u_icg_clone_1 removed, since it clocked only u_row_writer_0.u_sram.u_macro
    clock_table: insertion max 326.4 ps (limit 328) PASS, skew 51.0 ps (limit 55) PASS

=============================  ==============  ==============
Figure                         Run 26          Run 30
=============================  ==============  ==============
Global route overflow          0               0
Global route wirelength        808,410 um      806,378 um
Global route clock slack       -23.9 ps        -7.7 ps
Global route time              1 min 30 s      3 min 36 s
Detailed routing               0 markers       0 markers, 33 min, 30.2 GB
Routed setup, hold             -36.3, -21.7    -13.4, -9.0 ps
Routed clock window            not taken       277.0-333.5 ps, 56.5 ps skew
=============================  ==============  ==============

The routed clock window is ``scripts/clock_table.tcl`` on the routed
database with the ECO stage's extraction (``5_3_fillcell.spef``). Routing
added 7.1 ps of insertion and 5.5 ps of skew to the tree stage's window,
against 18.7 ps and 18.2 ps in run 26. Row writer 5 is now the latest group
(333.5 ps), and rows 4 and 6 end at 330.4 and 328.5 ps.

ECO stage
=========

The first round's first try stopped with DRT-1231 on a pin of
``u_staging.mask_fifo_data[1][20]``, and its retry, with new cells kept off
that flop and the nets around it routed again, ended with no marker. The
first round's resizer left a scan input's hold at -6.1 ps (RSZ-0064 on
``u_row_writer_6.readback_scrub``'s SI pin), which the second round,
timed on the first round's wires, mended::

    [INFO FLW-0940] ECO: routed worst setup slack -13.4 ps, hold slack -9.0 ps
    [INFO FLW-0942] ECO: repaired, 52 cells on SLVT, worst setup slack 14.0 ps, hold slack -6.7 ps
    [INFO FLW-0943] ECO: 1704 new cells, 10 resized cells moved
    [INFO FLW-0951] ECO: 0 routing markers left
    [INFO FLW-0940] ECO: routed worst setup slack -17.5 ps, hold slack 11.8 ps
    [INFO FLW-0942] ECO: repaired, 26 cells on SLVT, worst setup slack 16.3 ps, hold slack 15.0 ps
    [INFO FLW-0951] ECO: 0 routing markers left
    [INFO FLW-0981] ECO check: setup slack 16.3 ps, hold slack 15.0 ps
    [INFO FLW-0983] ECO check: no pin over the slew target of 288 ps or the capacitance limit

Own checks
==========

``scripts/own_checks.sh`` of a01f1bd ran on the final database, with the
first sign-off part's extractions (``SIGNOFF_DIR=build/signoff/partial``).
Every check passed::

    SCAN SHIFT PASS: 16 chains, 820 cycles
    FOURSTATE PASS: control outputs and 102 gated clocks known from E4 to 400 cycles after F4
    clock_table: insertion max 333.1 ps (limit 340) PASS, skew 56.1 ps (limit 70) PASS
    macro_slack: func SS setup worst 39.8 ps at u_mask_store.u_sram.u_macro/addr_in[5]
    macro_slack: func SS hold worst 68.4 ps at u_mask_store.u_sram.u_macro/wd_in[63]
    macro_slack: func FF hold worst 15.1 ps at u_row_writer_7.u_sram.u_macro/wdata_in[45]
    cell_report: SLVT 5729 cells, 7.51% (limit 35%) PASS
    cell_report: hold buffers 3044, 310.1 um2, 2.70% of cell area (limit under 10%) PASS
    utilization: starting utilization 51.22% (target 52% +- 1) PASS, 51.84% with the spares

The shift mode's macro pins give the same hold figures, and setup 9,039.8 ps
at SS. The clock table no longer lists a driver without a load, since the
tree stage removed the gate clone. The groups' latest sinks, in ps:

=====================  =========  =========
Group                  Run 26     Run 30
=====================  =========  =========
Row writer 4           340.6      330.1
Row writer 5           344.1      333.1
Row writer 6           345.1      328.3
Encoder                334.8      325.8
Scrubber               329.0      325.6
All sinks              345.1      333.1
Skew                   69.2       56.1
=====================  =========  =========

Sign-off checks
===============

The sign-off ran in two parts on the final database, each with its own
folder, beside the own checks (``-j 8``, then ``-j 6``). The first part
(``--only`` with every check that run 26's sign-off judged but ``rtl``,
``bench``, ``coverage`` and ``mutants``, ``build/signoff/partial``) took
15 minutes::

    PASS  slack        36 of 36 items passed, 186 s
    PASS  routing      5 of 5 items passed, 647 s
    PASS  equiv        6 of 6 items passed, 758 s
    PASS  ir           2 of 2 items passed, 849 s
    PASS  gatesim      24 of 24 items passed, 880 s
    PASS  drc          3 of 3 items passed, 915 s
    ERROR goals        2 of 3 items passed, 0 s
            error frame_cycles_per_engine: this run measured no figure bench_frame_interval; ...
    SIGNOFF FAIL squall_cfg (not signed off): 23 passed; failed: goals; not run: bench, coverage, mutants, rtl, frozen, antenna, rebuilt, levels, faults, record

The second part (``--only bench,goals``, ``build/signoff/partial_bench``)
passed the bench with a frame interval of 366.8 cycles, and its goals check
lacked the die's figures in turn. ``goals`` is therefore judged only by a
whole run. The figures of the first part are below, in ps.

======  ==========  ==========  ==========
Mode    Corner      Setup       Hold
======  ==========  ==========  ==========
func    SS          +16.3       +28.9
func    TT          +191.0      +23.0
func    FF          +254.0      +15.0
shift   SS          +953.9      +28.5
shift   TT          +968.3      +23.0
shift   FF          +975.3      +14.8
======  ==========  ==========  ==========

The static drop at SS is 1.60% on VDD and 2.24% on VSS, the power 82.199 mW
at SS with the macro estimate, the worst slew 286.7 ps at SS (a hold
buffer's output), and the cell area 11,499.1 um2 over 76,267 placed cells.
DRC ran on 69 of the die's 345 windows with no marker that it judges.

Power
=====

``make power-modes`` ran on the final database at TT. The whole sign-off has
not run, so it took the flow's extraction (``6_final.spef``) in place of the
sign-off's TT extraction that run 26's figures rest on. Without the macro
estimate, in mW:

=================  ===========  ===========  ======
Case               Run 26       Run 30       Target
=================  ===========  ===========  ======
Workload           31.26        31.19        61.0
Scrubbing only     19.92        19.87        26.5
Idle               10.37        10.33        18.6
=================  ===========  ===========  ======

None of the 293 unit and SRAM wrapper clock gates runs in the idle case (294
in run 26, whose tree kept the unloaded gate clone). The workload takes
83.19 mW with the macro estimate, and leakage is 3.91, 2.21 and 2.10 mW at
SS, TT and FF.

Not done
========

- The whole sign-off of run 30's layout: the rtl check, which took 2 h 24
  min on run 26, and a record for this layout (``--record``). The RTL is
  run 26's, whose sign-off passed the bench, coverage, mutant and rtl
  checks, but the rtl check compares the RTL with this layout's final
  netlist and has not run on it. Release 1.4 is therefore not signed off.
- The run with the release bars.
