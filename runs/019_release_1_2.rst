=====================================
Run 19: release 1.2, clock gating
=====================================

Run 19 takes release 1.2's clock gating (specification, sections 5.1 to 5.4)
from the sources to sign-off. It ran ``make signoff SIGNOFF_FLAGS=--record``
once, in a fresh clone of commit cd09c88 with an empty build folder and an
empty home folder, ``NUM_CORES`` 4, ``ROUTE_CORES`` 12 and ``SIGNOFF_CORES``
8 (build E). A second clean clone of the same commit ran ``make final`` beside
it (build F). ``make power-modes`` and ``make views`` ran on build E's final
database once its sign-off had extracted it.

Flow
====

The flow took 1 h 30 min from the sources to the final database. The table
below gives build E's stage results.

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Synthesis                          68,715 standard cells and 15 macros,
                                   9,038.5 um2 of standard cells
Tree stage                         95 gates to ICGx2, 7 macro gates to
                                   ICGx8DC, 175 clones, 19 root groups
Tree check                         280.4 to 327.4 ps, 47.0 ps, no group
                                   across a macro
Global routing                     setup -75.7 ps at SS; overflow 1 on M6
                                   (the only one), 788,457 um
Detailed routing                   no marker, 642,471 um, 27.7 minutes at
                                   12 threads, 28.6 GB peak
ECO, first round                   routed setup -94.6 ps, hold -12.6 ps; 83
                                   cells to SLVT, 22 slew buffers, 1,735
                                   hold buffers and 1 mended hold endpoint;
                                   1,808 new cells routed with no marker
ECO, second round                  routed setup +24.7 ps, hold +2.8 ps; no
                                   SLVT swap, 15 new cells, hold
                                   +15.0 ps, no marker
ECO check                          setup +24.7 ps, hold +15.0 ps, no pin over
                                   288 ps or the capacitance limit
=================================  ==========================================

The ECO stage's own lines::

    [INFO FLW-0940] ECO: routed worst setup slack -94.6 ps, hold slack -12.6 ps
    [INFO FLW-0941] ECO: 83 cells swapped to SLVT, worst setup slack 18.2 ps, hold slack -12.6 ps
    [INFO FLW-0954] ECO: 22 buffers put in for slew
    [INFO FLW-0942] ECO: repaired, 83 cells on SLVT, worst setup slack 24.1 ps, hold slack -5.1 ps
    [INFO FLW-0951] ECO: 0 routing markers left
    [INFO FLW-0940] ECO: routed worst setup slack 24.7 ps, hold slack 2.8 ps
    [INFO FLW-0942] ECO: repaired, 0 cells on SLVT, worst setup slack 24.7 ps, hold slack 15.0 ps
    [INFO FLW-0981] ECO check: setup slack 24.7 ps, hold slack 15.0 ps
    [INFO FLW-0983] ECO check: no pin over the slew target of 288 ps or the capacitance limit

The routed database before the ECO was traced at SS on the flow's
extraction (``5_3_fillcell.spef``). Six endpoints missed. The worst runs from
the staging unit's ``current_far_q[15]`` to ``release_state_q[0]``, which is
clocked 59 ps before it. Two weak drivers take a third of the path, the
register's own QN at 245 ps of slew into four loads and an AO21x1 that
placement left on a 16.7 fF wire::

     4   18.8  245.4  151.0  461.8 ^ u_staging.current_far_q[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1   16.7  260.4  142.9  890.9 ^ _102261_/Y (AO21x1_ASAP7_75t_R)
                            -94.6   slack (VIOLATED)

The next misses are in the scrubber's ``next_q`` (-22.9 ps), the mask
macro's address (-21.1 ps) and the cipher engine's ``state[81]`` (-5.8 ps).
Row writer 1's mask read pointer, the worst path of release 1.1.1 before its
ECO, no longer misses. The ECO's first round closed all six with 83 SLVT
swaps and its resizing.

The single overflow at global routing was on M6, and detailed routing left
no marker, so it was not traced.

Sign-off
========

The sign-off ended ``SIGNOFF PASS`` with 27 checks passed and an empty
pending list, and every own check passed. ``make signoff`` took 3 h 10 min of
wall time, 1 h 36 min of it in the rtl check, beside build F and the power and
view runs. The checks that did not apply were lock (the clone had no lock
folder beside it), frozen, antenna, rebuilt, levels, faults and record.
``signoff run --only lock`` in the repository's own checkout, whose locked
files equal commit cd09c88's, passed. The sign-off's lines::

    PASS  slack        36 of 36 items passed, 321 s
    PASS  electrical   13 of 13 items passed, 319 s
    PASS  rtl          7 of 7 items passed, 5771 s
    SIGNOFF PASS squall_cfg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: all passed

The table below gives its figures against release 1.1.1's run.

==========================  =========================  =========================
Figure                      Run 16, build C (1.1.1)    Run 19, build E (1.2)
==========================  =========================  =========================
Verdict                     PASS, 27 checks            PASS, 27 checks
Setup at SS, functional     +14.4 ps                   +24.7 ps
Setup at TT / FF            +179.4 / +245.7 ps         +167.0 / +237.0 ps
Hold at SS / TT / FF        +29.1 / +21.0 / +15.0 ps   +29.3 / +22.1 / +15.0 ps
Worst slew, limit 320 ps    287.4 ps at SS             284.7 ps at SS
Clock pin slew at TT        30.6 ps                    21.6 ps
Port register skew at SS    31.0 ps                    34.2 ps
Clock table (own)           275.7 to 333.8 ps          278.4 to 345.3 ps
Static drop VDD / VSS       1.50% / 2.32%              1.57% / 1.83%
Power at TT, workload       113.1 mW                   83.1 mW
Lines, branches             98.6%, 97.5%               98.6%, 97.1%
Mutants, control logic      26/30, 20/20               26/30, 20/20
Cells, SLVT, hold cells     81,018, 8.49%, 7,104       79,513, 7.63%, 8,212
==========================  =========================  =========================

The ECO check's figures (setup +24.7 ps, hold +15.0 ps) equal the
sign-off's at SS and FF, and the worst slew sits 3.3 ps under the ECO stage's
target of 288 ps. The worst setup path is inside the cipher engine's key
schedule (``key_newer[19]``), and the worst hold at FF on an encoder FIFO
entry's scan input. The rtl check proved 12,223 of 12,271 registers' next
states, all 867 outputs and all 1,693 macro inputs equal to the RTL, and left
48 compare points (the encoder's CRC register) to 20,000 random cycles, one
more than in release 1.1.1. Its DRC ran the deck on 69 of the die's 345
windows, as the tool does by default. The four mutants that survive are the
four of release 1.1.1, and the bench's frame interval is 366.8 cycles against
the goal of 384. The own checks passed: scan shift through all 16 chains in
820 cycles, the four-state run, the clock table, the cell report and the
starting utilization (51.06%). The four-state run of commit cd09c88 watches
release 1.1's 74 gated clocks. Its successor, which watches all 102, passed
on commit 8f52d65 (``make test-fourstate``) with the same RTL.

Power
=====

``make power-modes`` ran on build E's final database with the sign-off's TT
extraction and activity, the method of run 14. The table below gives each
case without the macro estimate, in mW, against the breakdown of release
1.1.1 (run 17, same bench and cases on run 16's final database) and the
targets.

======================  =============  ===========  =========  =======
Case                    Release 1.1.1  Release 1.2  Target     Verdict
                        (run 17)       (run 19)
======================  =============  ===========  =========  =======
Workload                61.00          30.97        61.0       met
Scrubbing only          52.99          19.77        26.5       met
Idle, units gated       46.53          10.23        18.6       met
======================  =============  ===========  =========  =======

The tool's lines::

    Workload, sign-off's activity    26.01    5.05     52.0   83.05  68.7%  98.9% of pins
    Workload, own bench run          25.92    5.05     52.0   82.97  68.8%  98.9% of pins, 27206 cycles
    Scrubbing only                   11.53    8.23     52.0   71.77  83.9%  98.9% of pins, 6000 cycles
    Idle, units gated                 8.30    1.93     52.0   62.23  86.7%  98.9% of pins, 4000 cycles, 0 of 277 unit gates running

The table below splits each case by group, in mW, release 1.1.1 (run 17)
against release 1.2 (run 19).

=============================  ==============  ==============  ==============
Group                          Workload        Scrubbing       Idle
=============================  ==============  ==============  ==============
Clock, shared tree             2.89 / 2.79     2.86 / 2.71     2.85 / 2.67
Clock, unit subtrees           16.04 / 8.25    14.06 / 4.20    13.58 / 2.34
Clock, SRAM clock pins         19.75 / 2.19    21.47 / 3.66    18.83 / 0.00
Clock, flop clock pins         8.33 / 4.07     7.33 / 1.93     7.11 / 1.06
Clock network                  47.02 / 17.30   45.73 / 12.51   42.37 / 6.06
Registers                      1.06 / 1.10     0.55 / 0.57     0.48 / 0.51
Combinational logic            10.07 / 9.72    2.13 / 2.11     1.75 / 1.74
Macros                         2.86 / 2.85     4.58 / 4.58     1.93 / 1.93
Case total                     61.00 / 30.97   52.99 / 19.77   46.53 / 10.23
=============================  ==============  ==============  ==============

Idle, none of the 277 unit and SRAM wrapper gates (clones included) runs, so
the clock network's 6.06 mW is the shared tree, the root groups' subtrees
and the clock pins of the 613 registers that load every cycle, and the
macros' 1.93 mW is their leakage. The idle figure is under the estimate of specification, section 5.4
(12.0 mW). While scrubbing, 59 gates run (7 of the scrubber, 47 of the row
writers with their clones, and 5 of the mask store and its macro), and the
macros' clock pins take 3.66 mW. The
workload fell by half, because the staging and mask macros' clocks and the
unit banks now stop in the cycles of a frame that do not use them. 31
registers of the status unit still load under a condition, and 613 registers
load every cycle.

Clock window
============

The own clock table of build E's final database (SS, extracted, 5% late
derate) gives 278.4 to 345.3 ps and 66.9 ps of skew against 350 ps and
80 ps. Routing added 17.9 ps of insertion and 19.9 ps of skew to the tree
stage's window, inside the 20 ps that the tree targets leave (specification,
section 7.1), but the margin to the insertion limit is 4.7 ps. The latest
registers are row 6's port registers::

    port row6                                       169    295.3    314.7    345.3     50.1  PASS      PASS
    macro u_row_writer_1.u_sram.u_macro               2    329.9    329.9    329.9      0.0  PASS      PASS
    all flops and SRAM clock pins                 12112    278.4    310.4    345.3     66.9  PASS      PASS

The macros arrive between 281.7 ps (row 7) and 329.9 ps (row 1), the staging
macros b0 and b2 at 287.2 and 283.1 ps and the other four at 310.7 to
312.0 ps.

Only two registers lie past 337.7 ps, row writer 6's ``readback_data_q[56]``
and ``readback_data_q[58]`` at 345.3 and 345.2 ps. Both hang on root group
13, which the tree builder placed behind two delay buffers of its own and
three levels of group tree, the last a BUFx24 with a single load::

     9   27.3   26.9   41.5  256.1 ^ delaybuf_18_cfg_clk/Y (BUFx24_ASAP7_75t_SL)
     1    3.0   12.6   29.9  286.0 ^ delaybuf_17_cfg_clk/Y (BUFx24_ASAP7_75t_SL)
     1    2.6    8.2   15.7  301.7 ^ clkbuf_group_13/Y (BUFx12f_ASAP7_75t_SL)
     2    5.3   12.8   21.7  323.4 ^ clkbuf_0_clknet_group_13/Y (BUFx24_ASAP7_75t_SL)
     1    0.6   10.3   21.9  345.3 ^ clkbuf_1_0__f_clknet_group_13/Y (BUFx24_ASAP7_75t_SL)

The next latest registers are row writer 0's readback counter and address
registers at 337.2 to 337.7 ps.

Cells and area
==============

The table below compares the cell report of both releases' final databases.

=============================  ========================  ========================
Figure                         Release 1.1.1 (run 16)    Release 1.2 (run 19)
=============================  ========================  ========================
Synthesized cells              71,916 (9,326.1 um2)      68,715 (9,038.5 um2)
Starting utilization           51.97%                    51.06%
Final cells                    81,018 (11,869.9 um2)     79,513 (11,794.7 um2)
SLVT cells                     6,875 (8.49%)             6,070 (7.63%)
Hold cells                     7,104 (6.11% of area)     8,212 (7.10% of area)
Final utilization              59.99%                    59.75%
=============================  ========================  ========================

Synthesis gave 3,201 fewer cells. The banks whose load condition became
their gate enable (1,030 registers, specification, section 5.1) lost their
hold multiplexers, and the rest of the difference was not broken down. The
hold cells rose by 1,108, as the tree stage of run 18 had shown, where most
of the new hold buffers sit at scan inputs. The cause was not traced.

Repeatability
=============

Build F, a second clean clone of commit cd09c88 with an empty build and
home folder, ran ``make final`` beside build E's sign-off. The table below
gives the database checksums (first 12 hex digits) of both builds from
``make stage-sums``. Every stage's database, the GDS, the netlist and the DEF
are equal. Run 18's tree database, built earlier from the same flow inputs,
also has the checksum of ``4_cts.odb`` below.

==============================  ================  =====
Stage output                    Builds E and F    Equal
==============================  ================  =====
``1_2_yosys.v``                 a64743d44064      yes
``1_synth.odb``                 09811ae77817      yes
``2_floorplan.odb``             cfa2a4c62c7b      yes
``3_3_place_gp.odb``            c4f7bc6e190e      yes
``3_place.odb``                 f941697c567d      yes
``4_cts.odb``                   bdd779b76c35      yes
``5_1_grt.odb``                 0bf36c34a8d1      yes
``5_3_fillcell.odb``            f5feaa0469d5      yes
``5_4_eco.odb``                 177a02b3f1a3      yes
``5_route.odb``                 2a95e4b30a78      yes
``6_final.odb``                 f13a426219b2      yes
``6_final.gds`` (dates zeroed)  fa7cb49da857      yes
``6_final.v``                   bf4de78273ba      yes
``6_final.def``                 ae271aa94c5a      yes
==============================  ================  =====

As in run 16, the constraints that synthesis and global routing write
(``1_synth.sdc``, ``5_1_grt.sdc``) hold their derate lines in a different
order in the two builds, and sorted they are equal. The keys of the stages
that read them differ for that reason alone. Build F's detailed routing took
27.5 minutes at 12 threads, and the whole flow 1 h 35 min beside build E's
sign-off.

Views
=====

``make views`` and ``make view-table`` ran on build E's final database after
its sign-off had extracted it, so the views hold the sign-off's SPEF of each
corner. ``scripts/check_sdc.py``, ``scripts/check_abstract.py`` and the view
table passed, and every interface meets its budget at SS, TT and FF
(integration notes, section 9). The table below gives the views'
checksums (first 12 hex digits).

=============================  ============
View                           Checksum
=============================  ============
``squall_cfg.gds``             9304ef6346e3
``squall_cfg.lef``             fb6f8df19246
``squall_cfg.v``               bf4de78273ba
``squall_cfg_slow.lib``        955ab4ac85a6
``squall_cfg_typical.lib``     d35ac81608b2
``squall_cfg_fast.lib``        c73485522190
``squall_cfg_func.sdc``        4ae38d0151a5
``squall_cfg_shift.sdc``       1d4103955f08
``squall_cfg_SS.spef``         1ac8c410c72d
=============================  ============

The GDS of the views is the merged GDS with the writer's dates, so its
checksum differs from the dates-zeroed figure above.

Not run or not checked
======================

- The clock window ends 4.7 ps under its 350 ps limit, at two registers of
  root group 13 (above). A tree stage that builds a small root group with
  fewer levels would take most of that back. It was not tried.
- The latest row output at SS comes 81.8 ps later than in release 1.1.1
  (integration notes, section 9). A trace of the worst one found
  ``u_row_writer_0.rb_address[10]``'s own QN driving 18.6 fF at 242 ps of
  slew (151.9 ps) and an INVx1 after it (114.9 ps). The sign-off gives that
  output 73.4 ps of slack at SS. Why placement put the register that far
  from its pin was not traced.
- The hold cells rose by 1,108. The cause was not traced.
- The single overflow of global routing on M6 was not traced.
- The tree stage's concerns of run 18 stand: some gate groups hold 1 to 3
  registers, and 14 feed buffers run in every cycle.
- The sign-off's DRC ran the deck on 69 of the die's 345 windows, and its
  rtl check left 48 compare points to random cycles.
- The power figures rest on the macros' typical-only Liberty views, and the
  bench's row models toggle the readback data while the block is idle.
