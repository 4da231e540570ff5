=======================================================
Run 14: clock groups at every macro, scan enable repair
=======================================================

Run 14 is ``make place``, ``make final`` and then ``make signoff
SIGNOFF_FLAGS=--record`` in a clone of the repository with an empty build
folder. Synthesis and placement ran at commit 81f4ccf, and the tree stage
through the final stage at commit 114c5d4; the two differ in no input of the
first stages. The sign-off ran at commit 789ab3a, which differs from 114c5d4
in the specification, one unit bench and the pending list, none of them an
input of a flow stage, so ``make signoff`` kept every stage by its content
key. The placement equals run 13's (same database checksum).

What changed from run 13:

- Every macro, the row macros included, parts a clock gate's or root group's
  registers (``flow/clock_tree.tcl``), and a gate that a macro parts from its
  registers moves to their centre. Run 13 left the row macros out.
- The tree builder clusters no sinks (``flow/cts.mk``): with 259 branch cells
  on the root net, clustering would have driven them from nine leaf buffers
  over up to 117 um.
- The floorplan check's tree rule counts every macro.
- The ECO stage lifts the scan enable's case for ``repair_design`` as well as
  for hold repair, puts no driver buffer behind a buffer of x4 or more, and
  swaps setup paths to SLVT up to a 5 ps margin.

Flow
====

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Synthesis                          71,931 standard cells and 15 macros (as
                                   run 13)
Tree stage                         107 gate clones, 78 root groups (259
                                   branch cells on the root net), 5,277 hold
                                   cells; setup +4.3 ps, hold +5.8 ps
                                   (placement parasitics)
Tree check                         267 clock groups, none across a macro
                                   (run 13's tree: 76 across a macro)
Global routing                     no overflow, 808,180 um; setup -32.4 ps
                                   (global-route parasitics)
Detailed routing                   no marker, 654,115 um, 841,241 vias, 28.3
                                   minutes at 12 threads, 30.1 GB peak
=================================  ==========================================

Clock tree
==========

The tree stage's clock table, with the M6 clock wire model, gave 281.3 to
322.9 ps of insertion and 41.7 ps of skew. The routed and extracted table
(``scripts/clock_table.tcl`` on the final database, own session before the
sign-off) gave 277.7 to 337.2 ps and 59.5 ps, inside both limits. Run 13 had
280.8 to 376.9 ps and 96.0 ps. Every group's latest register came within
10 ps of the model apart from row writer 3 (+18.7 ps), row 5's port
registers (+16.8 ps) and row writer 2 (+11.4 ps); row writer 3 now sets the
maximum.

The table below gives each flop group's and each macro's clock arrival at SS
in ps: the tree stage's estimate with the M6 model, then the routed and
extracted minimum, maximum and skew, and the routed maximum less the
estimated one.

====================================  ========  ========  ========  ========  ========  ========
Group                                 Tree min  Tree max       Min       Max      Skew  Max diff
====================================  ========  ========  ========  ========  ========  ========
u_decomp                                 281.9     313.3     283.9     318.7      34.7      +5.4
u_encoder                                283.0     312.6     283.9     317.7      33.7      +5.1
u_ghash                                  292.1     301.6     284.9     299.6      14.8      -2.0
u_keystream                              286.8     313.7     281.3     312.2      30.9      -1.5
u_keystream.engine[0].cipher             289.4     310.7     284.0     308.1      24.1      -2.6
u_mask_store                             281.3     312.5     283.2     318.9      35.7      +6.4
u_pkt_proc                               286.8     313.9     281.7     311.1      29.5      -2.8
u_reset                                  299.3     299.4     294.0     294.5       0.6      -4.9
u_row_writer_0                           285.7     313.3     281.6     316.3      34.7      +3.0
u_row_writer_1                           281.9     317.3     279.9     315.8      36.0      -1.5
u_row_writer_2                           281.3     311.1     282.9     322.5      39.6     +11.4
u_row_writer_3                           286.4     318.5     284.4     337.2      52.8     +18.7
u_row_writer_4                           287.0     312.9     283.5     310.7      27.2      -2.2
u_row_writer_5                           284.5     314.8     281.3     316.2      34.9      +1.4
u_row_writer_6                           281.5     313.6     279.5     323.5      44.0      +9.9
u_row_writer_7                           283.3     318.7     279.4     322.9      43.6      +4.2
u_scrubber                               282.3     312.9     279.3     319.1      39.7      +6.2
u_staging                                282.6     313.2     283.2     317.2      34.0      +4.0
u_status                                 284.4     309.4     284.8     303.1      18.3      -6.3
port packet                              288.7     302.1     283.9     298.2      14.3      -3.9
port key                                 291.9     313.7     288.0     308.0      20.0      -5.7
port status                              289.0     309.4     285.3     303.1      17.8      -6.3
port row0                                285.7     309.0     281.6     309.7      28.2      +0.7
port row1                                281.9     308.1     282.8     306.7      23.9      -1.4
port row2                                281.3     311.1     282.9     311.8      28.9      +0.7
port row3                                288.5     318.5     284.4     322.2      37.9      +3.7
port row4                                289.2     307.9     284.1     302.5      18.4      -5.4
port row5                                284.5     298.6     286.7     315.4      28.8     +16.8
port row6                                284.5     312.6     280.8     319.6      38.7      +7.0
port row7                                283.3     318.7     279.4     316.2      36.9      -2.5
macro u_mask_store                       314.5     314.5     312.5     312.5       0.0      -2.0
macro u_row_writer_0                     288.0     288.1     284.7     285.7       1.0      -2.4
macro u_row_writer_1                     281.9     282.0     277.7     278.4       0.7      -3.6
macro u_row_writer_2                     303.2     303.3     301.9     302.0       0.1      -1.3
macro u_row_writer_3                     307.3     307.4     304.9     305.9       1.0      -1.5
macro u_row_writer_4                     284.8     284.9     282.1     282.8       0.7      -2.1
macro u_row_writer_5                     283.9     284.0     279.6     280.3       0.7      -3.7
macro u_row_writer_6                     307.9     308.1     316.1     316.8       0.7      +8.7
macro u_row_writer_7                     307.3     307.4     299.3     300.3       1.0      -7.1
macro u_staging_a0                       322.9     322.9     319.0     319.0       0.0      -3.9
macro u_staging_a1                       298.5     298.5     297.5     297.5       0.0      -1.0
macro u_staging_a2                       316.9     316.9     315.7     315.7       0.0      -1.2
macro u_staging_b0                       299.3     299.3     298.2     298.2       0.0      -1.1
macro u_staging_b1                       318.8     318.8     316.9     316.9       0.0      -1.9
macro u_staging_b2                       301.1     301.1     295.4     295.4       0.0      -5.7
====================================  ========  ========  ========  ========  ========  ========

All flops and SRAM clock pins: 281.3 to 322.9 ps (41.7 ps) at the tree stage,
277.7 to 337.2 ps (59.5 ps) routed::

    clock_table: insertion max 337.2 ps (limit 350) PASS, skew 59.5 ps (limit 80) PASS

Tree check
==========

``make tree-check`` now holds the tree stage's database to the rule that no
gate's or root group's registers, subtree and driver lie on both sides of any
macro. Run on run 13's tree, the check failed with 76 groups across a macro::

    MISS clock groups across a macro          76                       0
         clkbuf_group_31 (103 cells, x 129.6 to 156.5) across u_row_writer_6.u_sram.u_macro
    check_floorplan: 1 misses

On run 14's tree it passed with 267 groups and no miss.

ECO stage
=========

The routed database read -55.8 ps of setup and -7.2 ps of hold. In the first
round, 48 cells went to SLVT (setup +8.2 ps). ``repair_design``, with the scan
enable's case lifted, found 21 slew misses and buffered 21 nets, the driver
buffers took 5 more nets, and 1,652 hold cells and 3 mended endpoints left
hold at -6.8 ps in the stage's own two-corner session. The router stopped on
a pin without access point (DRT-1231 at
``u_scrubber.data_stage_index[4]``), and the round's second try, with new
cells kept off that flop and the nets of the 9 cells around it rerouted,
ended with no marker::

    [INFO FLW-0955] ECO: new cells kept off 1 cells whose pins stopped the router
    [INFO FLW-0958] ECO: nets of 9 cells around 1 stuck pins routed again
    [INFO FLW-0951] ECO: 0 routing markers left

The second round found +8.4 ps of setup and +11.7 ps of hold, added 10 hold
cells, found no slew miss and routed with no marker.

Own timing sessions of one corner each on the final database, with the flow's
extracted parasitics and before the sign-off, gave setup +8.4 ps at SS, hold
+29.7 / +20.6 / +11.2 ps at SS / TT / FF in the functional mode and +29.7 /
+11.2 ps at SS / FF in the shift mode, no slew miss at any corner in either
mode, and a worst register or SRAM clock pin slew of 38.1 ps at TT (limit
60 ps; 54.7 ps at SS), at ``u_row_writer_7.u_sram.u_macro/rclk``. The pending
list was emptied on these figures before the sign-off started.

Sign-off
========

``signoff run signoff/squall_cfg.toml`` ended ``SIGNOFF PASS``: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record were not
applicable::

    SIGNOFF PASS squall_cfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================  =======  =========================================================
Check              Verdict  Figures
=================  =======  =========================================================
slack              pass     setup +8.4 ps at SS (``u_staging.current_far_q[15]`` to
                            ``u_staging.release_state_q[0]``), +186.2 at TT, +251.0
                            at FF; hold +18.3 / +16.7 / +14.8 ps at SS / TT / FF in
                            both modes
electrical         pass     no pin over the slew or capacitance limit; worst slew
                            317.5 ps at SS (``_101356_/B``, limit 320) and 305.1 ps
                            at FF (``clkgate_sram_4/SE``)
clocks             pass     register clock pin slew 28.7 ps at TT (limit 60), port
                            register skew 22.2 ps at SS (limit 50)
rtl                pass     12,217 of 12,264 registers' next states and all 867
                            outputs proved equal to the RTL; 47 compare points rest
                            on 20,000 random cycles (no difference in 64 runs)
routing, drc, lvs  pass     0 router markers, 0 DRC violations, no open or short
power, ir          pass     113.1 mW at TT on the workload; drop 1.52% on VDD,
                            2.44% on VSS
equiv, gatesim     pass     netlist against the RTL, gate-level bench runs
bench, coverage    pass     98.5% of lines, 97.4% of branches
mutants            pass     26 of 30 (86.7%), 19 of 20 in control logic
goals              pass     die area 33,319 um2
=================  =======  =========================================================

The own checks then ran on the final database and all passed, so ``make
signoff`` exited 0::

    own: scan_shift PASS        16 chains, 820 cycles
    own: fourstate PASS
    own: clock_table PASS       insertion max 337.2 ps (limit 350), skew 59.5 ps (limit 80)
    own: cell_report PASS       80,768 cells, SLVT 8.43%, 6,939 hold cells at 5.99% of cell area
    own: utilization PASS       starting utilization 51.97%
    signoff: sign-off command exit 0, own checks exit 0

Readback ports
==============

The readback port registers are the block's main hold risk. In the own FF
session they held the least readback slack at +11.2 ps
(``u_row_writer_7.readback_data_q[55]``), +11.3 ps
(``u_row_writer_4.readback_data_q[60]``) and +11.3 ps
(``u_row_writer_5.readback_data_q[50]``), each fed from its row's
``rb_data`` pin; at SS the least was +68.5 ps and at TT +43.6 ps. The
sign-off's worst hold endpoint at FF is a scan chain hop
(``u_pkt_proc.data_count_q[13]``'s SI pin, +14.8 ps), so the sign-off times
the readback registers at least 3.6 ps better than the own session, which
reads the flow's extraction of one corner.

Views and power
===============

``make views`` and ``make view-table`` ran on run 14's final database: every
interface meets its budget at SS, TT and FF, and ``scripts/check_abstract.py``
passed. ``make power-modes`` gave 112.97 mW on the workload (113.08 mW on the
sign-off's activity), 105.01 mW scrubbing only and 98.56 mW idle with none of
the 181 unit clock gates running, and leakage of 3.79 / 2.19 / 2.09 mW at SS /
TT / FF. The figures are in the integration notes, sections 7 and 9.

Margins
=======

The run passes with thin margins in three places: setup at SS (+8.4 ps),
slew at SS (2.5 ps under the limit at ``_101356_/B``) and the clock window
(12.8 ps under 350 ps at row writer 3, whose latest register came 18.7 ps
after the tree stage's model). None of them was worked on in this run.
