==============================================================
Run 7: buffered scan enable and cloned gates, stopped in routing
==============================================================

Commit a3e9269, from a new placement (the functional constraints had changed)
through the tree stage to global routing, which was stopped by hand in its
second round of overflow iterations.

Synthesis and the starting utilization, on this run's netlist::

    72421 1.64E+04 cells
    utilization: cells 72406 (9374.3 um2), macros 15 (7162.8 um2), core 219.24 x 144.72 um (31728.4 um2)
    utilization: starting utilization 52.12% (target 52% +- 1) PASS

The tree stage cloned 22 clock gates and repaired timing with a hold margin
of 10 ps::

    [INFO FLW-0925] Clock gates: 22 clones added
    [INFO RSZ-0046] Found 6484 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7159 hold buffers.
    worst slack max 12.49
    worst slack min 7.81

Own checks on the tree stage's database (placement parasitics with the
platform's clock wire resistance of 51 ohm/um)::

    cell_report: cells 81483 (11695.5 um2), LVT 20112, RVT 56937, SLVT 4434, left out 5431 fill, decap and tap
    cell_report: SLVT 4434 cells, 5.44% (limit 35%) PASS
    cell_report: hold buffers 7159, 730.6 um2, 6.25% of cell area (limit under 10%) PASS
    macro u_row_writer_0.u_sram.u_macro               2    559.3    559.4    559.5      0.1  FAIL      PASS
    all flops and SRAM clock pins                 12312    411.7    478.6    559.5    147.8  FAIL      FAIL
    clock_table: insertion max 559.5 ps (limit 350) FAIL, skew 147.8 ps (limit 80) FAIL

Global routing no longer saw a large net, but overflowed beside the row
macros of the middle columns (rows 1, 2, 5 and 6) and cleared it slowly::

    congestion-5.rpt 1929 tiles, congestion-10.rpt 1305, congestion-15.rpt 506,
    congestion-20.rpt 460, congestion-25.rpt 142
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_row_writer_6.gen_mask_entry\[1\].u_entry_gate.gated_clk

Causes and fixes for run 8.

* The macros were clocked after their registers (row macros up to 559 ps
  against registers from 412 ps), because each hung on the far end of its
  branch, and their inputs need about 50 ps of hold. Run 8 clocks each macro
  from a cell of its own fed two levels above the nearest register leaf
  (commits 44a6974, 1ac0bef). Run 8's hold buffer count (7,134) shows that
  most hold buffers are not at the macros, so this did not relieve the
  overflow beside the row macros, whose cause is not yet found.
* Global routing stops after a fixed number of overflow iterations and
  leaves the rest to the detailed router (commits b7b9861, cd95e43,
  59b56f1).
