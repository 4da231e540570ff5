================================================
Run 18: tree stage of release 1.2's clock gating
================================================

Run 18 takes the RTL of release 1.2 (specification, sections 5.1 and 5.2)
through synthesis, placement and the tree stage, to judge the tree before
any routing. It ran ``make place`` and ``make tree-check`` from an empty build
folder with ``NUM_CORES`` 4, twice: once with the macro gates fed as the
BUFx12 of release 1.1 was, and once with the committed feed (commit 9c870a9).
A third ``make tree-check`` on the committed scripts kept the saved tree
database and passed. Nothing was routed.

Tree stage
==========

The tree stage now finds each staging and mask macro's gate by what it
drives, sizes it to ICGx8DC, takes its clock input off the root before the
tree is built and places it beside the macro's clock pin afterwards. It
stops on a macro gate that is not on the root clock (FLW 927), on a macro
clock that no gate drives (FLW 932) and on a clock cell that cannot be added
(FLW 933). Each stop was seen once, on a dry run with a gate moved onto a
gated clock, on release 1.1.1's placement, and with a clashing net name.

The first run fed each macro gate from the net of the nearest root leaf, as
the BUFx12 was fed. It missed the tree target::

    u_sram_a2 at 337.3 ps, window 280.2 to 337.3 ps, skew 57.1 ps
    2 clock groups across a macro

Release 1.2 gates the staging registers, so the 19 root groups that remain
lie at the core edges and below the staging band, 15 to 55 um from the
staging macros' pins. On a2 that wire cost 11.8 ps and slowed the leaf's own
registers too (rows 2 and 3 at 328.9 ps). Row 6's clone hung on a leaf across
its own macro (333.5 ps). Each macro gate is now fed from the root-tree net of
the nearest gate or group buffer through a BUFx12f and a BUFx24 beside it,
and each row clone from the nearest leaf with no macro in between
(specification, section 6.5).

Results
=======

The table below compares both runs with run 16's tree stage, at SS with the
M6 clock wire model.

=============================  ==================  ====================  ==================
Figure                         Run 16 (1.1.1)      Run 18, first feed    Run 18, committed
=============================  ==================  ====================  ==================
Clock window                   277.2 to 322.7 ps   280.2 to 337.3 ps     280.4 to 327.4 ps
Skew                           45.5 ps             57.1 ps               47.0 ps
Clock groups across a macro    0                   2                     0 of 304
Setup, hold                    +34.5, +6.0 ps      -4.3, +8.0 ps         +12.6, +7.1 ps
Hold buffers                   5,396               5,278                 6,466 (5.68% of area)
Gates, clones                  74, 107             95, 175               95, 175
Root groups                    79                  19                    19
Cells after the tree stage     79,262              not kept              77,693 (SLVT 7.70%)
=============================  ==================  ====================  ==================

The macros arrived between 286.5 ps (``u_sram_b0``) and 312.8 ps
(``u_sram_a0``) against a register mean of 308.0 ps. Every macro gate's
enable had at least 61.6 ps of setup slack at SS (``u_sram_b0``). The
synthesized netlist has 68,715 cells against 71,916, and the starting
utilization is 51.06% (``scripts/utilization.tcl``), inside 52% within one
point. ``make flow-ci`` passed.

Open points
===========

- The window ends 2.6 ps under the tree target, at row writer 1's port
  registers and its macro (327.2 ps). Its clone hangs on a root group of 5
  registers.
- Setup fell from +34.5 to +12.6 ps. The worst path is inside the cipher
  engine (``state[99]`` to ``state[81]``), launched 23.6 ps later than in
  release 1.1.1. It was not traced.
- Hold buffers rose by 20%, 5,475 of them at scan inputs against 4,378 in
  release 1.1.1, and the committed run needed 1,188 more than the first. The
  cause is not known.
- ``u_sram_b0`` and ``u_sram_b2`` lead the other macros by about 20 ps,
  because the branch level tapped follows how the tree builder balanced the
  root tree.
- Splitting at macros leaves some gate groups of 1 to 3 registers.
