==============================================================
Run 10: clock layers, scan port buffers, routed hold repair
==============================================================

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of commit
7995be5 with an empty build folder, so every stage ran from the sources.
Synthesis gave the same netlist as run 9 (the files differ only in their
source path attributes). The ECO stage of commit 3a91cf1 was tried twice in
the clone and failed both times (below); the clone's ``flow/eco.tcl`` was
then set back to commit 7995be5's, so the stages that ran to the end are
commit 7995be5's throughout.

The machine that held the run was shut down while its sign-off was still
running, after the routing check. The build folder, the reports and the
record that ``--record`` would have written were lost with it. The figures
below were read from the stage logs and the sign-off log while the run was
going; no file of the run survives to show them again.

Scan port buffers
=================

Run 9's sign-off found nine scan ports meeting logic with no buffer between,
because the chains reach ``scan_in`` and ``scan_out`` after the flow has
buffered the ports, and the flow skips ``scan_en``, which the functional
mode holds by case analysis. ``flow/detail_place.tcl`` now gives each scan
port a buffer beside its pin right after stitching, ahead of the scan
enable's buffer tree::

    [INFO FLW-0969] Scan stitch: 16 chains, 12289 flops, 768 to 769 long, wire 23364 um, 0 buffers removed
    [INFO FLW-0970] Scan ports: 33 buffers added

Clock routing layers
====================

Run 9's clock table on its first final database gave arrivals up to 397.1
ps, against 344 ps in the tree stage's M5 wire model. The platform sets
``MIN_CLK_ROUTING_LAYER`` to M4, but the stock scripts never apply it, and
commit 7995be5 calls ``set_routing_layers -clock M4-M7`` before global
routing. The commit's reason rested on a count of clock wire by layer in
run 9's first final DEF, which had lost the router's patches and most clock
wire (5.6 mm in all). Counted again on the final DEF rebuilt from the fixed
ECO stage, run 9 had half of its 38.0 mm of clock wire on M2 and M3, and run
10 has the same share of 37.2 mm (M2 7.7 mm, M3 11.9, M4 8.7, M5 6.5, M6
2.4). That is about 1.6 um of M2 and M3 for each of the 12,312 clock pins,
the connections down to the pins, so the setting changed little, and the
cause of the late leaves is still open.

The tree stage is unchanged from run 9. With the M5 model that the tree is
built with, its clock table reads (``scripts/clock_table.tcl`` with the M5
clock wire model in a scratch copy, on ``4_cts.odb``)::

    all flops and SRAM clock pins                 12312    292.8    326.8    356.8     64.0  FAIL      PASS
    clock_table: insertion max 356.8 ps (limit 350) FAIL, skew 64.0 ps (limit 80) PASS

The latest sinks are ``u_encoder.output_fifo`` registers behind
``clknet_group_50``, eight cells below the clock mux: the root's three
levels, a delay buffer that the tree builder adds for balance, the group's
BUFx12f and the two levels that the tree builder puts below each group.

The tree stage repaired hold with 5,946 cells (run 9: 5,963) and ended at
+23.5 ps setup and +5.6 ps hold with placement parasitics. Global routing
ended with no overflow::

    Total          4079198       1127927           27.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 807155 um
    [INFO FLW-0009] Clock cfg_clk slack -96.637

Hold and slew repair on the routed database
===========================================

Run 9's ECO stage only swapped threshold voltages, and left 142 hold misses
at FF and 66 slew misses at SS. Its first try with hold buffers had sent the
detailed router into a whole-block reroute, in a session that had already
lost the router's patches to extraction. The new ECO stage (commit 3a91cf1)
reads the extracted parasitics for each corner, removes the fill, repairs
slew and hold with the resizer, places the new and resized cells with every
other cell locked, takes the wires off each net whose pins changed, and
routes those nets incrementally.

Its first version ran on run 9's routed database in a scratch build at 8
threads. It added 1,480 hold cells and 16 buffers, moved no existing cell,
and changed 2,947 nets. The detailed router's passes still cover the whole
block (pin access 12 minutes, two iterations of about 20 minutes each), and
it ended with no marker (1,888, 46, 21, 2, 1, 0). ``signoff run --only
slack,electrical,clocks,routing,drc,lvs`` on the final stage built from it:

=====================================  ======================  ======================
Figure                                 Run 9                   Run 9, new ECO stage
=====================================  ======================  ======================
Setup, functional, SS / TT / FF        +9.8 / +174.6 / +219.0  +14.8 / +175.0 / +218.4
Hold, functional, SS                   -37.5                   +4.2
Hold, functional, TT / FF              -48.3 / -57.6           -8.0 / -15.6 (2 endpoints)
Hold, shift, SS / TT / FF              -37.5 / -48.3 / -57.6   -14.0 / -14.0 / -15.5
Pins over the slew limit, SS           66                      0
Clock pin slew at TT                   80.9 (39 pins)          80.7 (39 pins)
Routing, DRC, LVS                      fail (patches lost)     pass
=====================================  ======================  ======================

Figures are in ps. The hold misses left were paths from the scan ports and
from ``scan_en`` to SE pins, which the ECO session did not see. Its
constraints set the port budgets from the tree stage's mean clock arrival,
and the functional mode's case analysis on ``scan_en`` hides the SE paths
that the shift mode times. The version that run 10 used reads the
constraints again from the routed arrivals and repairs hold with
``scan_en`` free.

RTL comparison
==============

Run 9's sign-off failed the rtl check with 9,218 of 12,135 registers and
494 of 1,693 macro inputs differing from the RTL, while gatesim and equiv
passed. The coarse synthesis log, run again with full logging, shows three
ways in which synthesis changed registers under their names:

- The fsm pass recoded four state machines to one-hot (``u_pkt_proc.state_q``
  from 3 bits to 7, ``u_scrubber.state`` from 4 to 12, ``u_scrubber.kind_q``
  from 3 to 5, ``u_staging.release_state_q`` from 2 to 4), so that the
  netlist's ``state_q[0]`` to ``[2]`` are one-hot bits.
- The memory passes dropped the constant lanes 13, 14 and 17 to 19 of each
  row writer's ``slot_far`` and numbered the other 19 anew, so that the
  netlist's ``slot_far[0][13]`` held the RTL's bit 15. The first registers
  reported, ``wr_address[13]`` and ``[14]``, read those lanes.
- Array read and address registers were merged into the arrays and came back
  as 19 unnamed flops (``_130068_`` to ``_130086_``).

Every other register on the two lists was a knock-on effect. Commit 8bf80f2
maps the arrays to flops before synthesis (``flow/synth_memory.tcl``) and
keeps the state machines' encoding (``-nofsm``). A netlist synthesized so in
a scratch folder, compared by ``signoff run --only rtl`` with a copy of the
configuration that names it, left one register::

    registers: 1 of 12424 registers' next states differ from the RTL: u_status.sts_event_code[2]
    1 registers of the RTL have no partner: event_code[14]

``u_scrubber.event_code_q`` had no reset, and every load sets its bit 2, so
synthesis tied that bit to 1 while the check kept the RTL register. Commit
8bf80f2 resets it, an RTL change made with that report line as its reason.
The synthesized netlist then has 72,513 standard cells against 72,406, and its
worst setup slack at synthesis (no wires) is 40 ps lower on the same path.
Run 10 was synthesized before that commit, so its own rtl check still
compares the old netlist.

The ECO stage of commit 3a91cf1 on run 10
=========================================

In run 10's clone, the new ECO stage read the routed database at -157.4 ps of
setup and -36.1 ps of hold (fast corner, extracted). It swapped 24 cells to
SLVT, which brought setup to +22.1 ps, added 1,420 hold cells and 15 buffers,
and reached -11.2 ps of hold, where the resizer gave up on one endpoint
(RSZ-0064 on ``u_row_writer_1.scrub_read_data[58]``, an SI pin). The detailed
router then stopped twice with DRT-1231, a pin without an access point, on
cells that the stage had not changed: ``u_ghash.hash_key_value[98]/SE`` and
``u_row_writer_0.gen_mask_entry[2].entry_q[43]/D``. Commit 092506d's retry,
which looked for those pins in the stage log, found none, since the log was
not yet written when the router stopped. Later commits keep the router's
messages in a string for the retry (0b7f879), take the wires off the nets of
every cell that abuts a new one (ecfacd9), repair hold to a margin of 30 ps,
and put a hold cell in front of each endpoint that the resizer leaves
(ed1dd32). None of them ran in run 10.

With commit 7995be5's stage, which only swaps threshold voltages, the ECO
stage ended at +22.1 ps of setup after 24 swaps and -36.1 ps of hold, and the
final stage and ``make views`` ran. Detailed routing before it had taken 2
hours 5 minutes at 12 threads, with a peak of 30.6 GB, and ended with no
marker (23,644, 2,996, 1,672, 33, 7, 7 and 0 markers after its iterations).

Sign-off, as far as it ran
==========================

================  =======  ===============================================================
Check             Verdict  Figures
================  =======  ===============================================================
lock              pass
placement         pass
size              pass
structure         pass
design            pass
grid              pass
crossings         pass
bench             pass
macros            pass
parasitics        pass
corners           pass
lvs               pass
coverage          pass
routing           pass
electrical        fail     slew over the 320 ps limit on 123 pins at SS, 62 at TT, 59 at
                           FF; worst ``clkgate_sram_5/ENA`` 458 ps and
                           ``u_row_writer_4.u_clock_gate.u_icg/ENA`` 447 ps; the scan ports
                           pass the port buffer check
slack             open     setup passes; hold -28.9 ps at SS, -32.5 at TT, -36.1 at FF,
                           worst ``u_row_writer_5.rb_address[9]`` QN to
                           ``u_row_writer_4.slot_far[0][1]`` SI; 68 endpoints in func and
                           86 in shift at FF
================  =======  ===============================================================

The checks drc, rtl, clocks, power, ir, equiv, gatesim, mutants, sdc, goals
and record had not reported when the machine was shut down, and the own
checks had not started. The slew misses sit on the enable nets of the clock
gates and their clones beside the SRAMs, which nothing buffers after
placement; commit f331a56 repairs them in the tree stage.

Clock table on the final database
=================================

``scripts/clock_table.tcl`` on run 10's final database with extracted
parasitics, run by hand while the sign-off ran, gave 278.8 to 376.2 ps of
insertion and 97.4 ps of skew at SS (run 9: 277.4 to 397.1 ps, 119.7 ps).
The late groups are row writers 1 (369.7 ps), 4 (376.2 ps) and 5 (351.8 ps).
Against the tree stage's 292.8 to 356.8 ps, the row writers' leaves gain up to
20 ps more than the rest once the wires are extracted; the cause is not yet
known, and the coupling of leaf wires on M2 and M3 is one suspect.

RTL comparison of commit 8bf80f2
================================

A scratch ``signoff run --only rtl`` on a netlist synthesized with commit
8bf80f2's flow and RTL was still running when the machine was shut down, and
its verdict was lost. The flow change alone had left the one register named
above.
