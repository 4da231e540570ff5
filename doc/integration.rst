============================
Squall-CFG integration notes
============================

1. Design
=========

Squall-CFG sits in the configuration column at the centre of the die, between
the port multiplexer on its west side and the eight fabric rows on its north and
south edges. Its east edge faces the fabric clock spine and has no pins. The
ports and the rules seen at them are specified in :doc:`interface`. This
document gives what the die must provide around the block.

2. Clocks
=========

``cfg_clk`` (1.0 GHz) is the only functional clock, and every port but
``rst_n`` is synchronous to it. The block's tree delivers at most 350 ps of
insertion at every flop and SRAM clock pin, the same as the fabric row
controllers' trees, with at most 80 ps of skew. The port budgets are counted
from the mean clock arrival at the port registers, so the die's tree must reach
``cfg_clk`` at the block pin and the fabric row controllers with the same
latency. ``scan_clk`` (100 MHz) is used only in the shift mode.

3. Test protocol
================

The block has no clock controller of its own. ``cfg_clock_mux`` selects
``scan_clk`` while ``scan_mode`` and ``scan_en`` are both 1 and ``cfg_clk``
otherwise. It has no glitch protection, so the die's test controller must hold
both clocks low whenever ``scan_en`` or ``scan_mode`` changes. After each change
both clocks stay low for a settle time of at least 20 ns before the next pulse
on either clock. ``scan_en`` drives the scan-enable pin of every flop and the
test pin of every clock gate. It is timed in the shift mode against one 10 ns
``scan_clk`` period, and the second period covers the clock mux's select path.

A test pattern runs as follows.

#. With both clocks low, set ``scan_mode`` to 1 and ``scan_en`` to 1, and wait
   the settle time.
#. Shift with pulses on ``scan_clk``, ``cfg_clk`` held low.
#. Stop ``scan_clk`` low, set ``scan_en`` to 0 and wait the settle time.
#. Give the launch and capture pulses on ``cfg_clk``, 1.0 ns apart for an
   at-speed pattern, and stop it low.
#. Set ``scan_en`` to 1, wait the settle time and shift the result out.

Capture runs on the functional paths, so the ``func`` mode's timing covers it.
While ``scan_mode`` is 1 the internal reset is held inactive. On leaving test
mode, set ``scan_mode`` and ``scan_en`` to 0 with the clocks stopped, start
``cfg_clk`` and hold ``rst_n`` low for at least 8 cycles, because every flop
holds scan data.

There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, each of fewer
than 900 flops, stitched by location after placement. ASAP7's scan flop has
only an inverted output, so a chain may invert the data it shifts. The chain
order and each chain's inversion come with the hand-off netlist.

4. Reset
========

The block has one clock domain and one reset. ``rst_n`` may fall and rise at any
time, since it is sampled by a synchronizer, but ``cfg_clk`` must run and
``rst_n`` must stay low for at least 8 cycles. The units are reset from the
third edge after the first edge that samples ``rst_n`` low, and run again from
the third edge after the first edge that samples it high (edges E4 and F4 of
:doc:`interface`, section 15). While the units are reset, ``pkt_ready`` and
``key_ready`` are 0, ``sts_busy`` is 1 and the row outputs are idle. Both ready
outputs rise at F4, so the port multiplexer and the key store can transfer a
word at the next edge. A word taken by the block just before its internal reset
is lost.

A reset discards everything in flight and clears the key, IV, FAR, CTL, the
scrub range, the CRC, the error flags and the loaded masks. The bitstream source
must then send the key, the masks and the load again from their start. A frame
cut short at a row is dropped by the fabric at the next ``rowN_wr_first``.

5. Fabric rows
==============

A row's pins lie up to half a die away, so its inputs and outputs have 550 ps
budgets. The fabric must meet the rules below.

* Take every frame as 48 words marked by ``rowN_wr_valid``, restart its word
  count on ``rowN_wr_first`` and drop a frame that was cut short. Only a reset
  cuts a frame short, because staging sends a frame without gaps.
* Keep its own dynamic bits of a frame written with ``rowN_wr_keepdyn`` = 1.
* Answer every ``rowN_rb_req`` with exactly 48 words of the frame named on
  ``rowN_rb_addr``, in order, with gaps allowed. The row takes words from the
  cycle of the request on.
* Send the first word within RB_LATENCY = 32 cycles of the request. The
  engine's rates rest on this bound. A slower fabric gives correct results at a
  lower rate.
* Send the last word within RB_DRAIN = 256 cycles of the request. After a reset
  each row waits that long before its first request, so that a readback
  requested before the reset is never taken for a new one.

A readback that never completes stops verification in every row, because rows
verify one at a time. The engine has no time-out.

6. Port multiplexer
===================

The port multiplexer drives the packet port (350 ps input budget, 400 ps for
``pkt_ready``) and takes the status outputs (400 ps). It holds the reconfigured
region decoupled during a load and releases it in a fixed window after the load.

A mismatching readback word sets ``sts_verify_error`` 4 cycles after it is at a
row's pins. After a load whose frames are complete, ``sts_busy`` falls only
once the load's last frame has been compared and its EV_VERIFY, if any, taken,
at least two cycles after a mismatch in that frame has set
``sts_verify_error``. The multiplexer may therefore sample
``sts_verify_error`` in the first cycle in which ``sts_busy`` is 0, and release
the region only if it is 0. If it is 1, the region stays decoupled and
the failing frames are named by EV_VERIFY events. ``sts_auth_error`` and
``sts_crc_error`` mean that part of the load was discarded or corrupt, and
should hold the region in the same way. The flags are sticky, so each load
begins with RCRC to clear those of an earlier load.

``sts_busy`` is 1 from edge s+4, where s is the edge at which a sync word
transfers. A DESYNC after the first FDRI word of a frame leaves that word alone
in the decompressor, and from release 1.3.1
``sts_busy`` falls in that state although the frame is incomplete
(:doc:`interface`, section 12.1). If the source resumes the frame after three
or more idle cycles, ``sts_busy`` shows a low pulse in the middle of it. A fall
of ``sts_busy`` is therefore no proof that the load has ended. The multiplexer
must not hand the port to another source or release the region until the
source has ended its last frame. A hand-over on the fall gives the next source
a stream error at its first FAR write or, if that source writes no FAR, joins
its first FDRI word to the held word.

Events arrive on ``sts_event_valid`` at most one a cycle and without
back-pressure, so the multiplexer must take one every cycle.

7. Power
========

The block's supply pins are its M9 straps, where the die's grid connects them.
They are 1.6 um wide at a pitch of 21.6 um for each net, with VDD and VSS 10.8
um apart. The abstract also gives the M8 straps below them as pins, 1.6 um wide
at a pitch of 10.8 um for each net. The block's static drop is at most 3% from
those pins down, at the macro power of 4 mW for each 256x64 and 3 mW for each
128x64 macro at full activity (estimates). The die's grid from its bumps to the
block's pins adds its own drop, so the die's IR budget must leave 3% to the
block. In the sign-off of run 31 (release 1.4) the block's own static drop at
SS is 1.72% on VDD and 2.36% on VSS on the workload's power, which leaves
1.28% on VDD and 0.64% on VSS to the die's grid above the block. The same
sign-off puts the workload at 82.2 mW at SS with the macro estimate, about
2.5 W/mm2 over the die.

``make power-modes`` times the final database at TT with its extracted
parasitics, on the activity of the top-level bench run on the final netlist.
The workload is the bench's workload case. Scrubbing is the scrub case between
its second and third marks, where the scrubber alone runs. Idle is a case
without input after reset, in which no unit or SRAM wrapper clock gate runs.
Leakage is taken at each corner without activity. The figures of run 31
(release 1.4) are listed below in mW, on the sign-off's TT extraction of its
final database.

==========================================  =====  ======  ========  =====  =====
Figure                                      Cells  Macros  Estimate  Total  SRAM
==========================================  =====  ======  ========  =====  =====
Workload, bench run on the final netlist    25.99  5.02    52.0      83.01  68.7%
Scrubbing only, 6,000 cycles                11.51  8.23    52.0      71.74  84.0%
Idle with the units gated, 4,000 cycles     8.23   1.93    52.0      62.16  86.8%
Leakage at SS                               2.04   1.93    none      3.97   48.7%
Leakage at TT                               0.28   1.93    none      2.22   87.2%
Leakage at FF                               0.17   1.93    none      2.11   91.8%
==========================================  =====  ======  ========  =====  =====

In run 31's idle case none of the 285 unit and SRAM wrapper clock gates
(clones included) runs.

Macros are the macros' own Liberty figures, and Estimate adds the macro power
above to each macro, 52 mW for the 15 macros, as sign-off does. The SRAM share
is the macros' part of the total with that estimate, so it rests on the
estimate. The estimate is for full activity and is added in the idle and
scrubbing rows too, so those rows overstate the macros. The macros' Liberty
views are typical only, so their leakage is the same at every corner. Without
the estimate the block takes 31.01 mW on the workload, 19.74 mW scrubbing only
and 10.16 mW idle in run 31, against 31.01, 19.74 and 10.24 mW in release 1.3
and 61.0, 53.0 and 46.6 mW in release 1.1.1.

The same target splits the workload, scrubbing and idle figures without the
estimate by group (clock tree, clock pins of flops and macros, registers,
logic, spare cells, macros), by unit and by register class. The groups add up
to each case's total, and the records of runs 17 and 19 list them. The spare
cells take about 0.002 mW in each case, all of it leakage (run 23).

8. Hand-off views
=================

``make views`` builds the views below from the routed database into
``build/views/``. Release 1.0's views were built from run 13's final database
(flow inputs of commit 6a581f2) and release 1.1's from run 14's (flow inputs
of commit 114c5d4). Release 1.1.1's views were built from run 16's final
database (flow inputs of commit c14e3e8) at commit 9daed91. Release 1.2's
views were built from run 19's final database (commit cd09c88) in the same
clone, after its sign-off had written its extractions.

Release 1.3's views were built from the final database of run 23's build G, a
clean build of commit 042417a, whose flow inputs are those of commit adef4b9
apart from the text of one tree stage message and a make flag. Release 1.4's
views were built from run 31's final database, a clean clone of commit
3d1d2e7, in the same clone at commit 59c1b40, whose later commits change no
flow input (run record of run 31). The abstract, the Liberty views and the two mode
constraints of release 1.4 are committed under ``views/``. They are generated
by ``make views`` (``make views-update`` copies them). ``scripts/check_abstract.py``
and ``scripts/check_sdc.py`` passed on each release's views.

=================  ==========================================================================
View               Content
=================  ==========================================================================
GDS                the routed block, with the SRAM macros as references
LEF                the abstract, with signal pins on their edges, VDD and VSS on the M8 and
                   M9 straps, and obstructions on M1 to M7 over the whole block
Liberty            a timing model for the SS, the TT and the FF corner, each written in a
                   session of its own, from the final SDC without its port drivers
Netlist            the final Verilog netlist with the scan chains stitched
SPEF               the flow's extraction, and sign-off's extraction for SS, TT and FF when
                   sign-off has run, which are the same since the kit has one set of rules
SDC                the ``func`` and ``shift`` constraints in plain SDC, written from the final
                   database with every port delay as a number
Macro power        the figures of section 7, for the die's power and IR analysis
=================  ==========================================================================

The abstract of run 31, like those of runs 13, 14, 16, 19, 23, 26 and 30, has
676 signal pins on the north edge (rows 0 to 3), 676 on the south edge (rows 4
to 7) and 141 on the west edge (packet, key, status, clock, reset and scan),
and none on the east edge. The block routes nothing on M8 and M9 besides the
supply straps, so the abstract leaves those layers open between its pins.

Each port delay of the hand-off SDC holds the registers' clock arrival that
the committed constraints count their budgets from, the late arrival at SS in
a late delay and the early one at FF in an early delay, so that setup at SS
and hold at FF see the sign-off's port delays. At the other corner inputs are
timed tighter and outputs looser by the change of the clock arrival between
corners. The late delays are written in a session that loads only the SS
corner, and the early ones in a session that loads only FF, as the sign-off
times each corner alone. Against one session with both corners loaded, the
delays of run 16 moved by at most 0.9 ps, because the constraints then chose
the reference register nearest the mean at both corners at once.

9. Port timing
==============

``make view-table`` reads the Liberty views and gives each interface's worst
port timing against its budget at the 4 fF load of the budgets. Budgets are
counted from the midpoint of the view's clock tree paths, which stands for the
registers' mean clock arrival that the budgets use. A late margin is what is
left of the cycle after the budget, the setup or the clock-to-output. An early
margin is what is left after hold or before the earliest output change. The
figures of run 31's views (release 1.4, committed under ``views/``) are
listed below in ps, late at SS and early at FF, with the worst row of each
direction named.

======================  ======  ================  =========  ================  ==========
Interface               Budget  Setup or latest   Late       Hold or earliest  Early
                                output at SS      margin SS  output at FF      margin FF
======================  ======  ================  =========  ================  ==========
Packet in               350     -64.4             451.2      135.0             49.9
``pkt_ready``           400     433.0             430.2      272.5             87.6
Key in                  500     -84.5             321.3      137.6             47.3
``key_ready``           400     500.6             362.5      304.7             119.8
Status out              400     489.4             373.8      240.9             56.0
Row readback in         550     31.8 (row 6)      155.0      143.1 (row 2)     41.7
Row outputs             550     569.2 (row 3)     143.9      233.3 (row 4)     48.4
``scan_in``             500     -55.4             292.2      137.2             47.7
``scan_out``            400     615.5             247.7      259.0             74.2
======================  ======  ================  =========  ================  ==========

Every interface meets its budget at SS, TT and FF. The clock insertion at
``cfg_clk`` that the views of run 31 carry is 230.2 to 296.2 ps at SS, 183.6
to 238.7 ps at TT and 159.6 to 210.1 ps at FF, within the 350 ps limit. These
figures leave out the 5% late derate of the sign-off's clock window, with
which the latest register of run 31 is clocked at 328.1 ps with 59.5 ps of
skew (``scripts/clock_table.tcl``, run record of run 31), within the 350 ps
limit and the flow's own target of 340 ps. The latest row output at SS comes
at 569.2 ps, so its late margin is 143.9 ps. The scan ports are
timed against the side-band budgets that the functional constraints give
them. Every port has a register at its pin (:doc:`interface`, section 2), so
by design no path in the table passes through an SRAM macro, and the figures
do not rest on the macros' typical-only views. This has not been checked path by path, and a path that did meet a macro would
be an estimate at SS and FF.
