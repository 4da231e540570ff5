=====================================================
Run 13: reviewed RTL, macro-side clock groups, ECO retry
=====================================================

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit 2bb6a70
with an empty build folder. Synthesis through detailed routing ran at that
commit. The first ECO round then stopped with DRT-1231 and its in-session retry
left 1,036 router markers, so the run was stopped and the ECO stage fixed
(commit f6f1365). ``make signoff`` ran again in the same build folder, kept every
stage up to detailed routing by its content key, and ran both ECO rounds, the
final stage and the sign-off at commit 6a581f2, which differs from f6f1365 in
the pending list alone. It is the first run of the RTL without the frame replay,
the staging row timer and the decompressor's copy of ``next_far()``, and with the
key port hold.

Flow
====

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Synthesis                          71,931 standard cells and 15 macros
                                   (582 fewer than run 11), 9,324 um2 of cells
Scan                               16 chains of 755 to 756 flops (12,089),
                                   22,820 um
Tree stage                         44 gate clones, 65 root groups, 5,656 hold
                                   cells; setup +5.6 ps, hold +8.1 ps
                                   (placement parasitics)
Tree check                         191 clock groups, none across a wide macro
                                   (run 11's tree: 9 crossings)
Global routing                     no overflow, 811,727 um; setup -34.2 ps
                                   (global-route parasitics)
Detailed routing                   no marker, 657,709 um, 838,363 vias, 29.0
                                   minutes at 12 threads, 29.9 GB peak
=================================  ==========================================

Clock tree
==========

The tree stage's clock table, with the M6 clock wire model, gave 279.5 to
337.1 ps of insertion and 57.6 ps of skew. The routed and extracted table
gave 280.8 to 376.9 ps and 96.0 ps. The staging macros now sit inside the
window (317.9 ps and up), and row writer 1, whose gate group had crossed the
mask macro, went from 394.9 ps in run 11 to 355.4 ps. Row writers 5 and 6
came out 32 and 43 ps later than the model, and they set the maximum. Their
groups span their own row macros, which the macro-side rule leaves out,
since in run 11 such groups had arrived within the model's spread. Whether
their wires go round those macros has not been checked in this run. The M6
model met every group's earliest register within 10 ps, but not the latest
registers of row writers 1, 5, 6 and 7 and the scrubber (18 to 43 ps).

The table below gives each flop group's and each macro's clock arrival at SS
in ps: the tree stage's estimate with the M6 model, then the routed and
extracted minimum, maximum and skew (``scripts/clock_table.tcl`` on the final
database), and the routed maximum less the estimated one.

====================================  ========  ========  ========  ========  ========  ========
Group                                 Tree min  Tree max       Min       Max      Skew  Max diff
====================================  ========  ========  ========  ========  ========  ========
u_decomp                                 284.2     320.4     284.6     331.9      47.3     +11.5
u_encoder                                281.9     328.1     280.9     321.6      40.7      -6.5
u_ghash                                  289.5     326.3     285.5     322.4      36.9      -3.9
u_keystream                              287.4     331.2     283.6     324.7      41.2      -6.5
u_keystream.engine[0].cipher             290.4     302.4     288.9     305.2      16.3      +2.8
u_mask_store                             282.4     318.3     281.8     320.1      38.2      +1.8
u_pkt_proc                               288.9     331.2     284.9     335.3      50.5      +4.1
u_reset                                  289.1     289.2     285.1     285.7       0.6      -3.5
u_row_writer_0                           285.8     324.1     289.0     334.9      45.9     +10.8
u_row_writer_1                           281.6     337.1     282.3     355.4      73.1     +18.3
u_row_writer_2                           283.2     326.7     287.0     327.9      40.9      +1.2
u_row_writer_3                           288.2     328.7     293.2     328.6      35.5      -0.1
u_row_writer_4                           300.5     331.0     298.1     331.9      33.8      +0.9
u_row_writer_5                           303.8     325.5     313.4     357.6      44.2     +32.1
u_row_writer_6                           299.2     333.7     303.9     376.9      73.0     +43.2
u_row_writer_7                           293.1     321.4     294.9     347.0      52.1     +25.6
u_scrubber                               283.0     322.9     283.3     340.9      57.6     +18.0
u_staging                                281.9     320.5     280.8     324.4      43.6      +3.9
u_status                                 303.4     331.6     302.1     325.2      23.1      -6.4
port packet                              292.0     297.0     289.1     297.8       8.7      +0.8
port key                                 296.1     321.8     296.3     313.8      17.5      -8.0
port status                              321.4     331.6     315.3     325.2       9.9      -6.4
port row0                                290.4     323.2     289.0     319.9      30.9      -3.3
port row1                                285.2     325.0     292.7     321.7      29.1      -3.3
port row2                                283.2     311.6     287.0     310.7      23.6      -0.9
port row3                                288.2     328.7     293.2     325.9      32.7      -2.8
port row4                                318.0     331.0     312.3     331.9      19.7      +0.9
port row5                                315.6     322.7     313.4     331.9      18.6      +9.2
port row6                                307.9     323.8     303.9     347.3      43.4     +23.5
port row7                                306.2     321.4     303.0     344.5      41.6     +23.1
macro u_mask_store                       333.1     333.1     328.9     328.9       0.0      -4.2
macro u_row_writer_0                     289.6     289.7     286.2     287.2       1.0      -2.5
macro u_row_writer_1                     306.5     306.6     301.3     302.0       0.7      -4.6
macro u_row_writer_2                     279.5     279.6     289.3     290.3       1.0     +10.7
macro u_row_writer_3                     308.9     309.1     305.2     306.2       1.0      -2.9
macro u_row_writer_4                     314.9     315.0     308.7     309.3       0.7      -5.7
macro u_row_writer_5                     312.3     312.4     319.5     319.7       0.1      +7.3
macro u_row_writer_6                     310.5     310.6     331.8     332.5       0.7     +21.9
macro u_row_writer_7                     299.8     299.9     295.3     296.3       1.0      -3.6
macro u_staging_a0                       303.6     303.6     304.0     304.0       0.0      +0.4
macro u_staging_a1                       299.5     299.5     302.0     302.0       0.0      +2.5
macro u_staging_a2                       295.0     295.0     295.4     295.4       0.0      +0.4
macro u_staging_b0                       300.3     300.3     302.6     302.6       0.0      +2.3
macro u_staging_b1                       295.8     295.8     297.5     297.5       0.0      +1.7
macro u_staging_b2                       325.2     325.2     317.9     317.9       0.0      -7.3
====================================  ========  ========  ========  ========  ========  ========

All flops and SRAM clock pins: 279.5 to 337.1 ps (57.6 ps) at the tree stage,
280.8 to 376.9 ps (96.0 ps) routed::

    clock_table: insertion max 376.9 ps (limit 350) FAIL, skew 96.0 ps (limit 80) FAIL


Tree check
==========

``make tree-check`` holds the tree stage's database to the floorplan check
with the rule that no gate's or root group's registers, subtree and driver lie
on both sides of a macro 12 um wide or more. Run on run 11's tree (which run 12
shares), it failed with 9 crossings, among them row writer 1's gate::

    MISS clock groups across a wide macro     9                        0 (macros 12 um wide and more)
         u_row_writer_0.u_clock_gate.u_icg (102 cells, x 64.0 to 123.9) across u_mask_store.u_sram.u_macro
         u_row_writer_1.u_clock_gate.u_icg (102 cells, x 91.1 to 130.0) across u_mask_store.u_sram.u_macro
    check_floorplan: 1 misses

On run 13's tree it passed with 191 groups and no miss.

ECO stage
=========

The routed database read -32.6 ps of setup and -28.1 ps of hold. In the first
round, 25 cells went to SLVT (setup +0.9 ps), repair_design buffered 13 nets,
the new driver buffers took 7 nets that it had left over the slew limit, and
1,568 hold cells and one mended endpoint brought hold to -4.6 ps in the
stage's own two-corner session. The router then stopped in its first
iteration::

    [ERROR DRT-1231] Pin u_row_writer_1.gen_mask_entry\[2\].entry_q\[2\]$_DFF_P_/SE does not have access point

No new cell stood near that flop. The kept wires of its neighbours' nets had
taken its access points. The in-session retry of commit 2bb6a70 started from
the stopped router's partial wires (24,265 markers in its first iteration,
against 1,973 in run 12) and held 1,036 markers through 24 iterations and two
reroutes. With commit f6f1365 the stage lists the flop and fails, and the
Makefile starts the round again. The second try kept new cells off the flop
and rerouted the nets of the 8 cells around it::

    [INFO FLW-0955] ECO: new cells kept off 1 cells whose pins stopped the router
    [INFO FLW-0958] ECO: nets of 8 cells around 1 stuck pins routed again
    [INFO FLW-0951] ECO: 0 routing markers left

The second round found +1.0 ps of setup and +14.5 ps of hold, added 6 hold
cells and one driver buffer, and routed them with no marker.

Own timing sessions of one corner each on the final database, before the
sign-off, gave setup +1.0 ps at SS, and hold +23.1 / +18.0 / +8.2 ps at SS /
TT / FF in the functional mode and +23.1 / +8.3 ps at SS / FF in the shift
mode. Hold at FF, which run 12 missed by 8.0 ps, now passes. The readback
port registers are the main hold risk, and at FF they and the packet pin
registers (+8.2 ps at ``u_pkt_proc.pin_data_q[6]``) hold the least slack of
the block: +8.4 ps at ``u_row_writer_7.readback_data_q[56]``, +8.5 ps at
``u_row_writer_7.readback_data_q[32]`` and +8.7 ps at
``u_row_writer_4.readback_data_q[4]``, each fed from its row's ``rb_data`` pin.

Sign-off
========

``signoff run signoff/squall_cfg.toml`` ended ``SIGNOFF OPEN``. Every check
passed apart from electrical and clocks, which are open on their pending rows.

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

The own checks then ran on the final database: scan shift passed (16 chains,
820 cycles), the four-state run passed, the cell report passed (80,935 cells,
SLVT 8.24%, 7,229 hold cells at 6.25% of cell area), starting utilization
passed (51.97%), and the clock table failed at 376.9 ps and 96.0 ps, so
``make signoff`` ended with exit 1::

    own checks: 1 failed (clock_table)
    signoff: sign-off command exit 0, own checks exit 1

Not done in this run
====================

The slew misses on the scan enable's branches and the late row writer clocks
are listed in ``signoff/pending`` with their figures and causes. Neither has a
fix in the flow yet.
