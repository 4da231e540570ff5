===================================================================
Run 6: first designed clock tree, stopped in global routing
===================================================================

Commit 9642c3b, from a new synthesis of the RTL of commit 1c7d546 (72,406
cells, 9,374 um2) through detailed placement with the scan chains, then the
designed tree stage, then global routing. Global
routing was stopped by hand in its overflow iterations.

Scan stitching put all 12,289 flops on 16 chains of 768 or 769, with an
estimated 23,501 um of chain wire::

    [INFO FLW-0969] Scan stitch: 16 chains, 12289 flops, 768 to 769 long, wire 23501 um, 0 buffers removed

The tree stage built the trunk, hung the 15 macros on the register tree and
repaired hold at a margin of 15 ps::

    [INFO RSZ-0046] Found 7739 endpoints with hold violations.
    cell_report: hold buffers 9091, 927.8 um2, 7.95% of cell area (limit under 10%) PASS
    cell_report: SLVT 4382 cells, 5.34% (limit 35%) PASS

The clock table on the tree stage's database (placement parasitics with the
platform's clock wire resistance) missed both limits::

    unit u_row_writer_2                             853    471.4    544.0    598.6    127.2  FAIL      FAIL
    macro u_row_writer_2.u_sram.u_macro               2    617.5    617.6    617.6      0.1  FAIL      PASS
    clock_table: insertion max 617.6 ps (limit 350) FAIL, skew 172.9 ps (limit 80) FAIL

Global routing then reported::

    [WARNING GRT-0281] Net scan_en has a large fanout of 12365 terminals.
    [INFO GRT-0101] Running extra iterations to remove overflow.

Causes, read from the paths and the nets.

* ``scan_en`` was one unbuffered net to every flop and clock gate. The
  resizer does not repair a net under case analysis, and the functional
  constraints hold ``scan_en`` at 0. Its slew (4.4 ns at the clock mux's
  select input) also reached the mux output through the select arc: 155 ps
  of slew there and about 50 ps of extra delay on every sink.
* The tree builder balanced all branches to the slowest gated one. The GHASH
  gate (683 registers) and the keystream gate (519) needed four levels below
  the gate, and delay buffers were added at the register tree's root to
  match them (about 100 ps).

Fixes for run 7 (commit a3e9269): ``scan_en`` is buffered after stitching
with its case analysis lifted for that step, clock gates over 96 registers
are cloned by location, and each mode holds the other mode's clock port low.
In a trial on this placement, the cloning alone moved the estimated
insertion from 445 to 520 ps to 375 to 503 ps.
