===============================================
Run 17: power breakdown of the released block
===============================================

Run 17 splits the block's power while loading, scrubbing and idle by group,
by unit and by register class, so that the clock gating of the next release
rests on measured figures. It ran ``scripts/power_modes.sh`` with
``POWER_THREADS`` 4 on a build folder that links the final database, netlist,
constraints and extraction of a clean build of commit 5d1468e, which holds the
flow inputs of run 16. That build's final database and netlist have run 16's
checksums (``013ab9d5d6fd`` and ``0ad22f758b7e``), so the figures are those of
run 16's layout. The target ``make power-modes`` was
not used, because its flow prerequisite would have run the stages again in a
folder that holds links only. The run took 14 minutes.

Method
======

Each case keeps the activity and the totals of the existing method: the locked
power bench on the final netlist, the tool's power of every cell at TT with the
flow's extraction, and no macro estimate. The power session now also writes
each cell's figure and the share of its clock pins. That share is the drop in
the cell's power when the tool is given its clock pins with no transitions and
its outputs held at their activity. ``scripts/power_groups.py`` reads the final
netlist and the Liberty views, traces the clock from ``cfg_clk`` and
``scan_clk`` forward to the clock pins, and puts every cell in one group and
one unit. The groups are defined below.

========================  ====================================================
Group                     Cells and pins
========================  ====================================================
Shared tree               the cells that the clock ports reach before any
                          clock pin, from the trunk buffers and the clock
                          multiplexer down to and including the first clock
                          gate or group buffer on each path (359 cells: 99
                          of the trunks, multiplexer and root tree, 181 unit
                          gates with their clones, 79 group buffers)
Unit subtrees             the clock cells below a gate or group buffer, with
                          the tree builder's dummy loads and the 15 macro
                          clock cells, which are fed from inside a subtree
                          (2,507 cells)
SRAM clock pins           the share of the macros' ``clk``, ``rclk`` and
                          ``wclk`` pins
Flop clock pins           the share of the flops' ``CLK`` pins
Registers                 the rest of each flop's power (data and scan pins,
                          output net, leakage)
Combinational logic       every other standard cell, with hold buffers and ties
Macros                    the rest of each macro's power
========================  ====================================================

A flop, clock gate or macro belongs to the unit in its name, which is the
top-level instance ``u_*``, with the cipher engine
(``u_keystream.engine[0].cipher``) apart from the rest of the keystream. A
clock cell belongs to the unit of every register and macro below it, and to
none when those belong to several units. Synthesis keeps no unit in the names
of logic cells, so a logic cell goes to the one unit whose registers, macros or
gates it feeds, or else to the one unit whose registers and macros feed it.

A flop is behind a gate when a ``cfg_clock_gate`` (ICG) lies on its clock
path. An ungated flop loads under a condition when Yosys inferred it with an
enable (``$_DFFE_``, ``$_SDFFE_`` or ``$_SDFFCE_`` in its name). The kit's
flops have no enable, so each of these holds its value through a multiplexer
that feeds its own output back. All other flops load every cycle. Every flop
of the conditional class has its own output in the fan-in of its data pin
within eight cells, and 79 of the every-cycle class do (counters and state
registers). The final netlist gives the same class counts as the synthesized
netlist.

Groups
======

The table below gives the power of each group in mW. The case totals are
61.00, 52.99 and 46.53 mW, against 61.0, 53.0 and 46.6 mW in release 1.1 (run
14, on the sign-off's extraction), and the groups add up to them within
0.000002 mW.

=============================  ========  =========  ======
Group                          Workload  Scrubbing  Idle
=============================  ========  =========  ======
Clock, shared tree             2.89      2.86       2.85
Clock, unit subtrees           16.04     14.06      13.58
Clock, SRAM clock pins         19.75     21.47      18.83
Clock, flop clock pins         8.33      7.33       7.11
Clock network                  47.02     45.73      42.37
Registers                      1.06      0.55       0.48
Combinational logic            10.07     2.13       1.75
Macros                         2.86      4.58       1.93
All groups                     61.003    52.990     46.533
=============================  ========  =========  ======

The clock network takes 91% of the idle power. Of the idle tree, the trunk,
multiplexer and root tree take 1.97 mW and the 260 gates and group buffers
0.88 mW. The subtrees below the 79 register groups on the root take 13.44 mW
in every case, since nothing gates them, and the gated subtrees take 0.15 mW
idle against 2.61 mW on the workload. The seven ``fakeram_256x64`` macros
draw 18.83 mW at their clock pins in every case.
The row macros' clock pins draw 0.92 mW on the workload, 2.64 mW while
scrubbing and nothing idle. Scrubbing adds 6.46 mW over idle, 5.29 mW of it in
the row macros, of which 2.64 mW at their clock pins.

The report's own lines for the sums::

    Groups differ from the case totals by at most 0.000002 mW.
    Clock tree cells that serve several units take 8.07, 8.07, 8.07 mW of the tree in these cases.

Units
=====

The table below gives each unit's power in mW, with the clock cells that serve
it alone and the clock pins of its flops and macros counted in its clock
figure. The eight row writers are summed in one row, and each lies between
0.86 and 1.12 mW idle. The tree cells that serve several units are the root
tree and the subtrees of root groups that hold registers of more than one unit.

==================================  ========  =========  ======  ============
Unit                                Workload  Scrubbing  Idle    Idle, clock
==================================  ========  =========  ======  ============
``u_pkt_proc``                      1.85      1.51       1.51    1.50
``u_keystream``                     2.50      2.48       2.48    2.46
``u_keystream.engine[0].cipher``    7.94      0.05       0.05    0.02
``u_ghash``                         3.32      0.05       0.05    0.02
``u_decomp``                        0.55      0.47       0.47    0.47
``u_encoder``                       2.02      1.81       1.81    1.81
``u_staging``                       20.48     20.21      20.21   19.43
``u_row_writer_0`` to ``_7``        10.34     14.30      8.08    4.92
``u_mask_store``                    3.09      3.05       3.00    2.87
``u_scrubber``                      0.76      0.94       0.75    0.74
``u_status``                        0.06      0.06       0.06    0.06
``u_reset``                         0.00      0.00       0.00    0.00
Tree serving several units          8.08      8.07       8.07    8.07
==================================  ========  =========  ======  ============

Staging's idle clock figure holds 16.14 mW at its six macros' clock pins,
1.39 mW at its flops' clock pins and 1.90 mW of its own tree. The mask store's
holds 2.69 mW at its macro's clock pin.

Register classes
================

The table below counts each unit's flops by class, with the power at their
clock pins idle in mW. Gated flops draw nothing there, since none of the 181
unit gates runs idle.

==================================  =====  =========  =====  =========  ===========
Unit                                Every  Condition  Gated  Every, mW  Condition,
                                    cycle                               mW
==================================  =====  =========  =====  =========  ===========
``u_pkt_proc``                      178    432        0      0.223      0.542
``u_keystream``                     46     798        0      0.060      1.001
``u_keystream.engine[0].cipher``    0      0          518    0          0
``u_ghash``                         0      0          682    0          0
``u_decomp``                        31     193        0      0.039      0.242
``u_encoder``                       202    594        0      0.253      0.745
``u_staging``                       9      1,096      0      0.011      1.376
``u_row_writer_0`` to ``_7``        552    800        5,416  0.938      1.003
``u_mask_store``                    14     97         0      0.018      0.122
``u_scrubber``                      185    194        0      0.232      0.244
``u_status``                        18     31         0      0.023      0.039
``u_reset``                         3      0          0      0.004      0
All                                 1,238  4,235      6,616  1.801      5.313
==================================  =====  =========  =====  =========  ===========

A quiet flop draws 1.25 uW at its clock pin. The row writers' readback data
registers (64 a row) load ``rowN_rb_data`` every cycle, and the bench's fabric
model drives those inputs with about one transition in two cycles even idle.
Their clock pins therefore draw 1.75 uW each, and their 512 flops take
0.89 mW of clock pin power and 1.33 mW in all idle. The largest conditional banks are staging's
frame descriptor addresses (``desc_far_q``, 608 flops), the encoder's output
and input FIFOs (364 and 184), the keystream's key and keystream slots (256
each) and tag mask (128), the packet processor's skid buffer (128) and
staging's descriptor slots and mask FIFO (128 each).

Checks and gaps
===============

``power_table.py`` fails when a case's groups leave its total by more than
0.001 mW, when the power run and the netlist do not hold the same cells, and
on a line it cannot parse. With one cell's figure raised by 0.01 mW in a copy
of the idle run it stopped with ``power_table: FAIL idle: groups add up to
+0.009999 mW off the case total``. ``make test-power`` checks the groups,
units, classes and sums on a small netlist in under a second, and failed when
that netlist's conditional register was renamed without its enable. ``.ci/run``
passed on a clean clone of commit 4ee5004 in 24.9 minutes with
``SIGNOFF_CORES`` 4.

An earlier draft of this breakdown, not recorded, gave the same idle total
(46.53 mW), the same SRAM clock pins (18.83 mW) and the same tree in all
(16.43 mW). It split the tree into 8.23 mW shared and 8.20 mW in unit
subtrees, close to this run's 8.07 mW that serves several units and 8.36 mW
that serves one. This run's split of the tree follows the cells instead. The
draft counted 4,294 ungated flops under a condition at 5.39 mW and 6.81 mW at
all flop clock pins, against 4,235, 5.31 mW and 7.11 mW here. Both give
1.255 uW a conditional flop. The cause of the difference was not found.

The sign-off was not run on this build, so there is no sign-off extraction
or activity, and the row of the sign-off's activity is missing from the table
of power runs. The macro estimate of the limits file is left out of every figure
above, as the breakdown uses the macros' own Liberty views. Those views are
typical only, so the macro figures are estimates.

Where gating pays
=================

Idle, 42.37 of 46.53 mW go to the clock, and nearly all of it is outside the
181 unit gates. The largest part is the six staging macros' clock pins at
16.14 mW and the mask macro's at 2.69 mW, which are clocked every cycle
whether they are accessed or not. Next are the 13.44 mW of subtrees below the
root's register groups. Only a gate above a subtree can stop it, and 8.07 mW
of this tree serves registers of several units, because the root groups are
formed by location. The 4,235 ungated flops under a condition draw 5.31 mW at
their clock pins idle, most of it in staging's descriptor registers, the
keystream's key and slot registers and the encoder's FIFOs. The every-cycle
flops draw 1.80 mW, and half of that is the row writers' readback data
registers on the bench's changing readback inputs. The 5.29 mW that scrubbing adds in the row macros is already
under the row writers' gates.
