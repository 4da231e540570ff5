=====================================
Run 3: placed trial netlist
=====================================

Commit f7cd499 (one engine, 16-bit GHASH digit) synthesized to 72,468
cells, 12,289 of them flops (16,404.5 um2 with the macros). The outline was
derived from this netlist for 52% starting utilization at 1.5:1, a die of
223.56 x 149.04 um with a 2.16 um margin. The floorplan step reported::

    [INFO IFP-0104] Effective utilization:                0.522
    Design area 16572 um^2 52% utilization.

Scan flops (SDFHx1) were swapped in after the floorplan, and the clock
gates are in the netlist from synthesis. After detailed placement the SS
corner, with derates and uncertainty and ideal clocks, read::

    tns max 0.00
    worst slack max 20.57
    cfg_clk period_min = 979.43 fmax = 1021.00

The worst hold path at FF, before any clock tree or hold repair, is the
write data into a row macro (-2.1 ps with ideal clocks), the path that the
plan expects hold buffers on.

The picture in ``doc/placement.png`` was drawn from this database by
``make picture``. It shows the staging macros in three back-to-back pairs
in the middle band, the row macros flush with the north and south edges
with the mask macro between rows 1 and 2, the cipher and GHASH logic in the
west region and the row writers above and below their macros.

Not run: clock tree, routing, and any sign-off check that needs them.
