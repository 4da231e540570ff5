==================================
Run 21: spare cells for metal ECOs
==================================

Run 21 takes release 1.2's sources with the spare cells of the specification
(section 6.9) through ``make flow-ci``, ``make place`` and ``make
tree-check``, and runs the early sign-off on the placed database. The same
build folder first ran ``make tree-check`` on the flow without spares (commit
d1964c4), which gives the figures to compare with. Both used ``NUM_CORES`` 4
and shared one synthesis. The spare-cell flow is that of commit 12ac0fa.
Nothing was routed.

Spare cells
===========

The floorplan stage's log gives the grid::

    [INFO FLW-0976] Spare cells: 135 groups (6 in staging channels), 1755 cells, 196.8 um2
    [INFO FLW-0977] Spare cells: 15 of 150 grid points skipped, their cells all macro or halo

``scripts/utilization.tcl`` on the floorplan database reads::

    utilization: spares 1755 cells in 135 groups (196.8 um2), from 2_floorplan.odb
    utilization: starting utilization 51.06% (target 52% +- 1) PASS, 51.68% with the spares

A first grid kept every group out of the staging channels' soft blockages.
Tried on the placement of the build without spares, it left 65 cells more
than 16 um from a group: 61 in the channel between the second and third
staging pairs, mostly placement buffers, up to 28.2 um away, and four in the
east channel at up to 20.1 um. A grid cell that has no spot outside a
blockage now takes its group inside the channel's blockage, which gives the
six channel groups above. The first build of run 21 also named each tie net
as its tie cell, and the netlist written from the placed database then
failed to compile for the scan shift (``'spare_g000_tie' has already been
declared in this scope``). The tie cell is now named ``tielo``, and the
results below are those of the build with that name. Its placement and tree
were the same as the first build's.

Checks
======

The floorplan check's spare figures on the placed and the tree databases
are listed below.

=================================  ==========================  ==========================
Figure                             Global placement            Tree stage
=================================  ==========================  ==========================
Groups with the planned mix        135 of 135                  135 of 135
Spare cells fixed                  1,755 of 1,755              1,755 of 1,755
Farthest logic cell from a group   15.67 um (``_100495_``,     15.04 um (``output1506``,
                                   channel beside ``a2``)      north edge)
Cells over a macro, left out       531                         0
=================================  ==========================  ==========================

``ci_check.tcl`` found the 135 spare clock pins among the unclocked register
pins of ``check_setup`` in both modes and passed once they were left out
(``check_setup: 135 spare flop clock pins tied low, left out``). The check
was seen to fail on a bad input. On a copy of the placed database with the
clock pin of ``u_status.sts_busy`` left open it still failed, listing that pin
alone.

The floorplan check failed on three bad inputs made from the tree stage's
DEF. With ``spare_g010_nand2_1`` and all of channel group ``g066`` removed it
reported ``spare groups with the planned mix 133 of 134`` and the farthest
cell at 20.74 um. With only the 37 groups of even grid columns and lines,
which is the grid at twice the pitch, the farthest cell was 42.88 um away.
With one spare register PLACED instead of FIXED, ``spare cells fixed`` read
1,754 of 1,755. Each run ended with exit status 1.

The scan stitch left the spare registers out (``Scan stitch: 16 chains,
12089 flops, 755 to 756 long``). The gate-level scan shift of
``scripts/scan_shift.sh`` on the netlist written from the placed database
passed (``SCAN SHIFT PASS: 16 chains, 820 cycles``).

Tree stage
==========

The tree builder ignored the spare registers. In the tree database every one
of the 135 spare clock pins is still on its own tie net, and 12,089
registers sit on clock nets, as without spares. The spare registers carry
dont_touch and the tree builder did not stop on them (no ODB-0370). The
table below compares both builds.

==================================  ======================  ======================
Figure                              Without spares          With spares
==================================  ======================  ======================
Cells after detailed placement      68,208                  69,970 (1,755 spares)
Scan chain wire                     22,783 um               22,550 um
Gate clones, root groups            175, 19                 178, 20
Clock groups checked                304                     308
Clock window, skew (tree check)     280.4 to 327.4 ps,      277.1 to 324.8 ps,
                                    47.0 ps                 47.7 ps
Setup, hold after the tree stage    +12.6, +7.1 ps          +1.2, +6.9 ps
Hold buffers                        6,466                   6,445
Cells after the tree stage          77,693                  79,416 (1,755 spares)
==================================  ======================  ======================

The build without spares equals run 18's committed tree stage in every
figure that run 18 recorded.

Early sign-off
==============

``signoff run signoff/squall_cfg.toml --early`` on the placed database
(``build/signoff/early_spares``, ``-j 4``) ended ``SIGNOFF PARTIAL`` with
its four early checks passed::

    PASS  placement    2 of 2 items passed, 11 s
    PASS  exceptions   3 of 3 items passed, 150 s
    PASS  constrained  19 of 19 items passed, 150 s
    PASS  sdc          21 of 21 items passed, 152 s

It reported nothing on the spares. Its timing records list the 135 spare
clock pins as tied registers.

Open points
===========

- Setup after the tree stage fell from +12.6 to +1.2 ps. The worst path
  runs from the reset tree register ``u_reset.gen_tree[0].tree_q`` through
  five placement buffers to row writer 0's clone gate ``clkgate_sram_0``, far
  from any channel group. It was not traced further, and no ECO stage has
  run on this build.
- Global routing, detailed routing, the ECO stage and the full sign-off have
  not been run with the spares.
- The global placement figure leaves out the 531 cells over a macro, and
  there the farthest cell lies 0.3 um inside the limit.
