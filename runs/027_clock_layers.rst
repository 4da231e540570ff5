======================================
Run 27: clock nets on M6 and M7, tried
======================================

Run 27 tried two tree and routing changes for run 26's clock table miss on
a copy of run 26's build, from the tree stage to global routing
(``NUM_CORES`` 4, ``ROUTE_CORES`` 6). It shared the machine with run 26's
sign-off.

- The tree stage removes a gate clone that clocked only its row macro once
  the macro has a clone of its own::

      [INFO FLW-0938] u_row_writer_0.u_clock_gate.u_icg_clone_1 removed, since it clocked only u_row_writer_0.u_sram.u_macro
      clock_table: insertion max 326.4 ps (limit 328) PASS, skew 51.0 ps (limit 55) PASS

  The tree window did not change. Commit f8e1464 keeps this change.
- Clock nets were routed on M6 and M7 only (``set_routing_layers -clock``),
  so that the router's layers match the tree stage's M6 estimate and pass
  over the macros, whose obstructions end at M4.

Global routing with clock nets on M6 and M7 gave the figures below.

========================  ==========  ==============
Figure                    Run 26      Run 27
========================  ==========  ==============
Overflow                  0           219 (194 on M7, 25 on M6)
Clock slack, estimated    -23.9 ps    -50.9 ps
========================  ==========  ==============

The overflow would have slowed detailed routing and the slack was worse, so
the run was stopped after global routing and the layer change was dropped.
The clock nets keep M4 to M7.
