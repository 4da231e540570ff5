=================================================
Run 8: make signoff in a clean clone (unfinished)
=================================================

``make signoff`` in a fresh clone of commit 2aa2a36 with an empty build
folder, except for the synthesized netlist and its stamp, which the flow kept
because the RTL and the synthesis settings are those of run 7. The clone was
brought forward as stages were fixed, and each restart kept the stages whose
inputs were unchanged: floorplan and placement ran at 2aa2a36, the tree stage
at 1ac0bef and global routing at 59b56f1 and later (below). The run was in
detailed routing when it was stopped, so no sign-off check of the
layout ran and no figure below is a sign-off result.

Placement and scan chains::

    [INFO FLW-0969] Scan stitch: 16 chains, 12289 flops, 768 to 769 long, wire 23364 um, 0 buffers removed

Tree stage, with the constraints read again after the tree::

    [INFO FLW-0925] Clock gates: 22 clones added
    worst slack max -18.87
    worst slack min -106.94
    [INFO RSZ-0046] Found 6202 endpoints with hold violations.
    Took 333 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    worst slack max -71.72
    worst slack min -1.52
    tns max -512.62

The setup misses left are row readback inputs: hold repair at FF put three
HB4xp67 cells, about 400 ps at SS, on paths such as ``row0_rb_data[49]`` to
``u_row_writer_0.readback_data_q[49]`` (slack -72.8 ps at SS with placement
parasitics). The port's window is 550 ps of outside delay for setup and 0 for
hold, against a capture clock about 25 ps before the mean arrival.

Own checks on the tree stage's database (placement parasitics, the platform's
clock wire model)::

    cell_report: cells 81407 (11681.6 um2), LVT 20064, RVT 56909, SLVT 4434, left out 5431 fill, decap and tap
    cell_report: SLVT 4434 cells, 5.45% (limit 35%) PASS
    cell_report: hold buffers 7134, 728.0 um2, 6.23% of cell area (limit under 10%) PASS
    unit u_row_writer_1                             853    480.2    546.7    597.2    117.1  FAIL      FAIL
    port row0                                       169    501.1    564.7    597.7     96.6  FAIL      FAIL
    macro u_row_writer_0.u_sram.u_macro               2    565.8    565.8    565.9      0.1  FAIL      PASS
    macro u_staging.u_sram_b1.u_macro                 1    449.1    449.1    449.1      0.0  FAIL      PASS
    all flops and SRAM clock pins                 12312    449.1    518.9    597.7    148.6  FAIL      FAIL
    clock_table: insertion max 597.7 ps (limit 350) FAIL, skew 148.6 ps (limit 80) FAIL

Global routing, with the tree builder's spacing rule taken off its 201 nets
and 10 overflow iterations::

    [INFO FLW-0950] Clock rules: 201 tree nets back to the default rule, trunks kept
    M4              701874        226320           32.25%             4 /  0 / 57
    M6              547071        142246           26.00%             3 /  0 / 104
    Total          4097549       1166868           28.48%            11 /  6 / 204
    [INFO GRT-0303] Global routing runtime = 00:05:04

With the rules on, the same step had run three rounds of 15 iterations in 40
minutes, each round ending with one net's rule taken off.

The later restarts of global routing, each at a new commit, ended as below.

* 59b56f1: the incremental route after the resizer's repairs was still
  running after 35 minutes, and was stopped. Commit e842710 leaves timing
  repair to the ECO stage.
* e842710: the incremental route that the stage still runs took the router's
  default of 50 overflow iterations and stopped on the overflow left::

      [ERROR GRT-0116] Global routing finished with congestion.

  Commit d1ad073 gives the incremental routes the first route's terms.
* d1ad073: the incremental route ended with a warning, the antenna repair
  found nothing (the kit has no antenna rules and no diode cell), and the
  parasitic estimate after it stopped::

      [INFO ANT-0002] Found 0 net violations.
      [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

  Commit 1b8fcfa skips the antenna repair.
* 1b8fcfa: global routing completed in 15.6 minutes (938 s, pin access
  included), with the same overflow of 204 after the first route, and wrote
  its database. So the antenna repair had left the router without routes::

      Total          4097549       1166868           28.48%            11 /  6 / 204
      [INFO GRT-0303] Global routing runtime = 00:06:04
      5_1_grt                          938           2628 a1b85fe3ea148e02ccf4

  Detailed routing ran with 12 threads. Its first iteration ended with
  29,511 violations after about 20 minutes, and the second had reached 80%
  with 9,137 after another 20, at 29.4 GB::

      [INFO DRT-0199]   Number of violations = 29511.
      [INFO DRT-0195] Start 1st optimization iteration.
          Completing 80% with 9137 violations.
          elapsed time = 00:20:30, memory = 29341.06 (MB).

  The run was stopped there, because run 9 (the next tree and routing
  settings on the same placement) needed the memory and the cores.

The overflow that remains after global routing sits in the channel between
the staging band and the mask macro (around x 110 um, y 90 to 100 um) and
beside row 6's macro (x 130 to 140 um, y 0 to 40 um), with cell density
there under 66%. Most congested tiles carry the row macros' read and write
data (``u_row_writer_N.sram_read_data``, ``u_row_writer_N.u_sram.write_data``)
and the encoder's and mask store's buses, which pass the mask macro, whose
M1 to M4 obstruction leaves only M6 for horizontal wires over it.
