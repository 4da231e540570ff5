========================
Squall-CFG design review
========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it,
and each fault found is listed as R1 to R14. A second review of the row
interface, the cipher block rules and the scrubber gave six more cases, S1 to
S6. All twenty were accepted, and the fixes are part of :doc:`specification`
and :doc:`interface`. Severity is high for wrong results, lost data or a
security gap, medium for a missed target or rate, and low for errors of detail.
Each finding is listed below with the run that covers it. A run marked planned
does not exist yet. The trial synthesis later set the engine count to one, and
the rows that this changes say so. Figures of bench runs come from
``tb/run_bench.sh`` on commit 85995f2. Case K1 was added with the key port's
guard, after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 16-frame block needs 384 counter blocks of data, one of headers and
       the tag mask. At 16 cycles each on two engines that is 193 cycles a
       frame, a product of 386 against the goal of 384. A median of frame
       intervals reads the spacing inside a block and passes an engine at half
       rate.
     - Medium
     - Engines take 15 cycles a block (181 cycles a frame with two). The
       figure is the mean over 48 frames between the first verified frames of
       blocks k and k+3. After the trial synthesis one engine is built (362
       cycles a frame), with a 16-bit GHASH digit, and two or three engines
       take a 32-bit digit.
     - Bench run workload (``frame_interval`` 366.0, one engine), and its
       throttled second run, which fails if the figure is below the rate at
       which its source offers words
   * - R2
     - Three mirrored staging pairs and the mask macro with 12 um channels
       need 165 um of a 151 um band, and the core centre, planned for the
       clock root and the OR stage, fell inside a staging macro.
     - Medium
     - The mask macro moved to the north band. The pairs are packed east
       with 12 um channels, so that the core centre falls in a channel, which
       holds the root and the OR stage.
     - Floorplan check in CI (``scripts/check_floorplan.py``)
   * - R3
     - Utilization was computed on the area after scan and repair, which
       gives 48.5% on the synthesized netlist instead of 52%. The 32-bit GHASH
       digit adds about 3,900 cells.
     - Medium
     - Utilization is defined on the synthesized cells plus macros, the
       outline comes from the trial synthesis, and the estimates are 46,000
       and 54,000 cells. The trial synthesis then gave 93,884 cells with one
       engine, and 72,468 with the 16-bit GHASH digit (run 3).
     - Floorplan check in CI
   * - R4
     - Mask frames in a cipher block followed by frames of the same class. The
       encoder needs the mask before the tag arrives, so it deadlocks or builds
       check words on the wrong mask. In clear mode the mask waits behind
       frames that wait for LFRM behind the stalled encoder.
     - High
     - Each class is loaded once after reset in a block of mask frames alone,
       written to the mask store on release. The encoder holds later frames of
       the class until then. Other orders are stream errors.
     - Bench runs masks_cipher and stream_errors (a mask frame among data
       frames)
   * - R5
     - A mask loaded after frames of its class, or cleared by a reset, leaves
       check words built on another mask. The scrubber then flips static bits
       or reports false double errors.
     - High
     - Frames of an unloaded class and second loads are stream errors. The
       scrubber skips classes whose mask is not loaded.
     - Bench run scrub (a reset without mask reload, changing dynamic bits)
   * - R6
     - Two rows read back in overlapping windows while the single-port mask
       store serves one word a cycle, so about 30 words of the second row
       arrive without a mask. That gives false verify errors and breaks the
       5-cycle rule.
     - High
     - A row requests a readback only with the mask grant and a full mask
       FIFO, and keeps the grant to its 48th word. The prefetch reads that
       refill the FIFO during the readback have first priority on the mask
       port.
     - Bench run verify_fail (two rows back to back, long uneven latency and
       gaps, with the 5-cycle assertion)
   * - R7
     - A clear load at one word a cycle needs 47 encoder and 48 verify mask
       reads in a 96-cycle frame, before mask writes and grant changes.
     - Medium
     - Port priority is verify, mask writes, encoder, scrubber, except that
       the encoder passes the eight reads that fill a row's FIFO before its
       readback. Clear and compressed loads are specified at about 100
       cycles a frame.
     - Bench run compress (``clear_frame_interval`` 85.8)
   * - R8
     - Every frame of a region one row high goes to one row, taking 48 write
       cycles, the latency and 48 readback cycles a frame. With three engines
       and a 40-cycle latency the row falls behind.
     - Medium
     - Words are written through to the fabric from the staging bus, and the
       next write overlaps the readback. The fabric's bound RB_LATENCY = 32 is
       part of the interface.
     - Bench run one_row (95.6 cycles a frame at the bound, 111.7 at a
       latency of 48)
   * - R9
     - A block fails its tag after a tampered last frame, and the next block
       opens with an MFWR that copies the tampered frame from staging into
       eight rows with valid check words.
     - High
     - An MFWR copies only the last complete frame of its own staging block,
       or is a stream error.
     - Bench run auth_fail
   * - R10
     - Clock gate enables are 0 or unknown during reset, so gated units get no
       edge and keep their power-up state.
     - High
     - Every gate enable is ORed with its unit's reset, and ``rst_n`` is held
       low for at least 8 cycles.
     - Bench run reset, four-state Icarus run (``make test-fourstate``, in CI),
       which also flags any unknown edge on the 74 gated clocks
   * - R11
     - The clock mux switches between running clocks as ``scan_en`` changes,
       and ``scan_en`` was a case constant in both modes, so its paths were
       timed nowhere.
     - Medium
     - The die's test controller stops both clocks while ``scan_en`` changes,
       with a 20 ns settle time. In shift mode ``scan_en`` is free and timed
       against ``scan_clk``.
     - Sign-off timing in shift mode (planned, no routed run yet), scan shift
       simulation of every chain (``scripts/scan_shift.sh``, passed on run 3's
       placement stitched by the flow's script; planned on a final netlist)
   * - R12
     - With 17 frames that have stuck bits, a 16-entry persistence table
       evicts one entry after another and no count passes 1.
     - Medium
     - Overtaken by S4. The persistence table no longer exists, and the
       correction count in word 47 replaces it.
     - Bench run scrub (a frame corrected three times across passes)
   * - R13
     - Over the cipher logic (7.5 W/mm2) rails of 28 ohm/um fed only at M9
       straps 50 um apart drop 7.2%.
     - Medium
     - M5 straps feed every rail. Rails and M5 take half of the 3% budget, and
       all pitches follow from the cipher region's density.
     - Sign-off ``ir`` check
   * - R14
     - Row pins were miscounted, ready outputs stayed high through the
       synchronizer's cycles without a stated latency, a block growing past
       16 frames had no defined end, and a mask FAR with minor 5 to 7 pointed
       past the mask store.
     - Low
     - Pin counts corrected (now 169 a row), reset latency specified, such a
       block is dropped with its tag, and minors above 4 are stream errors.
     - Bench runs reset and stream_errors
   * - S1
     - One address bus cannot carry the next frame's write address and the
       previous frame's readback address in the same cycle, which the overlap
       of write and readback needs.
     - High
     - ``rowN_rb_addr`` is a separate output, valid with ``rowN_rb_req``
       (169 pins a row with ``rowN_wr_first``).
     - Bench runs verify_fail and workload
   * - S2
     - A cipher block that inherits FAR from an earlier packet is not bound
       to its address by the tag, so a replayed block writes authenticated
       frames elsewhere.
     - High
     - Every cipher block must write FAR before its first frame, or it is a
       stream error.
     - Bench run stream_errors (a cipher block without FAR)
   * - S3
     - The same frame written twice in one row gives a false verify error,
       because the first readback returns the second frame's data.
     - High
     - A frame is held while its row holds an unverified frame at the same
       address.
     - Bench run verify_fail (the same frame twice in a row)
   * - S4
     - The persistence table lost counts through aging and when full, so a
       frame with a stuck bit could miss its third correction.
     - Medium
     - A 2-bit correction count in word 47 bits 15:14, covered by the check
       code and updated by every corrective write, replaces the table.
     - Bench run scrub (three corrections across passes, a count-bit upset)
   * - S5
     - After a reset during a frame write, the fabric could not find the start
       of the next frame.
     - High
     - ``rowN_wr_first`` marks word 0. The fabric restarts its count on it and
       drops an incomplete frame.
     - Bench run reset
   * - S6
     - The engine did not know which frame addresses exist, so FDRI and the
       scrubber could step to frames that are not there.
     - Medium
     - The device frame table in ``cfg_pkg`` and ``next_far()`` define the next
       address. A frame that does not exist, and FDRI past the end of the
       device, are stream errors.
     - Bench runs workload and scrub, and stream_errors (FDRI past the end of
       the device, checked at the error's time by an event check)
   * - K1
     - A key word that the port takes at the edge before the parser takes a
       CBLK data word, at that edge or at the next, is written after the key
       check and becomes part of the new block's key. The port accepts the
       word but its outcome rested on a usage rule of 64 cycles.
     - High
     - The parser holds ``key_ready`` at 0 from a CBLK header at its head
       register until the block's tag result, and takes the CBLK data word
       only while no key word is in the key port's pin register. A key word
       taken before the CBLK data word is written before the check, so one
       taken from 14 edges before the CBLK word's transfer on makes the CBLK
       a stream error, and a later one waits for the block's outcome
       (:doc:`interface`, section 8.1).
     - Bench run key_after_cblk

2. Clock gating of release 1.2
==============================

This section reviews the clock gating plan of release 1.2, which is
:doc:`specification`, sections 5.1 to 5.4, with its amendments to sections
6.5, 7 and 8. Each enable of section 5.1 was taken against every load of every
register in its bank, cycle by cycle, from E4 through F8 and through a load,
a verify, a scrub and a return to idle. Every SRAM read was followed to the
cycle in which its consumer takes the word, and the tree stage's scripts were
followed for a macro whose clock pin is driven by a gate. Cell delays and
setup times are those of the kit's SLVT Liberty views at SS, and the figures
of the plan were recomputed. No enable of section 5.1 was found a cycle late
against the RTL, and the settling terms match the reset sequence of
:doc:`interface`, section 15. The faults found are listed below as G1 to G9.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With its gate inside ``cfg_sram_sp_256x64``, the clock net of
       ``u_staging.u_sram_a0`` is driven by an ICG when the tree stage takes
       the macro clock pins off. ``flow/clock_post.tcl`` treats every macro
       whose net is driven by an ICG as a row macro. It adds an ICGx8DC clone
       fed two levels above the nearest leaf and leaves the wrapper's own
       gate, which ``flow/clock_tree.tcl`` has swapped to ICGx2, on the root
       net with no load. The six staging macros and the mask macro are then
       clocked one level early, the arrangement that put them 86 ps ahead of
       the latest register in run 11, beyond the 80 ps window.
     - Medium
     - Section 6.5 states the flow change. The tree stage keeps each wrapper
       gate as its macro's only clock cell, swaps it to ICGx8DC, places it
       beside the clock pin and feeds it from the net that feeds the nearest
       leaf buffer. The clone step stays for the row macros only, which keep
       the clone of their row's gate (G3).
     - Tree check of runs 18 and 19, every macro inside 330 ps and the 60 ps
       window, and run 19's routed clock table, the macros at 281.7 to
       329.9 ps
   * - G2
     - A staging or mask macro's gate must be no slower than the BUFx12 into
       the 25 fF clock pin. At SS, for 20 to 40 ps of clock slew, BUFx12 takes
       32.1 to 36.3 ps, ICGx4 45.3 to 47.9 ps and ICGx4DC 39.5 to 41.1 ps.
       Only ICGx8DC (27.3 to 29.0 ps) qualifies, and its enable setup is 68.1
       to 76.7 ps, not the 38 to 45 ps of ICGx4. Against the ``ce_in`` path of
       release 1.1 (the BUFx12 delay and 55 ps of derated setup) the enable
       loses 45 to 58 ps, not 15 to 25 ps. The cone starts in staging, which
       holds the block's worst setup path of run 14 (+8.4 ps at SS,
       ``current_far_q`` to ``release_state_q``).
     - Medium
     - The plan names ICGx8DC for every macro gate and budgets its setup.
       Before the RTL changes, the ``sram_enable`` cones of the latest final
       database are timed at SS against a clock one leaf stage (35 ps) earlier
       with 77 ps of setup. A cone that misses is cut at a register beside the
       macro, for example a registered write request in staging.
     - Timing of the ``ce_in`` cones on run 16's database after its first
       ECO round (worst slack 117.2 ps at SS, about 60 ps left with the
       gate), then run 19's sign-off setup at SS, +24.7 ps over every path,
       the gate enables included
   * - G3
     - The plan holds that a row macro gate adds only terms from the row
       writer's own registers to an enable that release 1.1 already met.
       ``scrub_read_hit`` is decoded from the scrubber's ``read_valid_q`` and
       ``read_index_q`` (a compare with 63), and the write term
       ``readback_hit & readback_scrub`` starts at the readback port register.
       The gate is an ICGx8DC with 68 to 77 ps of setup, clocked two leaf
       stages ahead of the row writer, and row macros 0, 3, 4 and 7 lie about
       120 um from the block's centre. Run 9 found the enable of this gate
       (``clkgate_sram_2``) 71.1 ps short at SS before seven cells were
       swapped to SLVT.
     - Medium
     - The row macros get no gate of their own and stay on the x8 clone of
       their row writer's gate, as in release 1.1, whose enable already met
       timing. Their clock still stops whenever the row writer has no work,
       and the saving of a gate at the macro, between accesses inside a busy
       row, was not counted in section 5.4. ``cfg_sram_1r1w_128x64`` is
       unchanged (section 5.2).
     - Tree check of run 19 and its sign-off setup at SS (+24.7 ps)
   * - G4
     - Several bank registers load in every cycle from another unit and are
       read only under a valid bit, so the open check of section 5.3 fails on
       a correct design. In every bench case the dummy words, the sync word
       and the first NOP header pass the parser's head register while the
       decompressor is idle. The free command FIFO entry, which is
       ``cmd_data`` while the FIFO is empty, follows them, so the twin's
       ``target_exists_q`` changes (bits 23:0 of the sync word name no frame,
       those of the NOP header frame 0) while ``u_decomp.u_clock_gate`` is
       closed. In every load the twin's scrubber ``mask_q`` and ``masked_q``
       follow the mask store's and the rows' read data while the scrubber's
       gate is closed. A row writer's ``scrub_read_data_q`` follows a macro
       output that the release 1.1 model replaces after each clock without a
       read and that release 1.2 holds.
     - Medium
     - The check compares every output of each gated unit with its twin in
       each cycle in which the output's valid signal is 1, and every bank
       register in every cycle. Registers that load without a load condition
       (those above, ``far_exists_q``, ``next_far_q``, the encoder's and the
       scrubber's stage registers) are listed with their qualifying valid
       bit and compared only while it is 1.
     - Open check of the gate checks over every bench case, seen to fail
       with one enable term removed (self-test ``settled_removed``)
   * - G5
     - The macro check of section 5.3 cannot fail. The gate's enable is the
       net that drives the macro's own ``ce_in`` (``ren_in`` and ``wen_in`` on
       a row), so a clock edge comes if and only if the enable is 1 for any
       enable expression. It cannot see a removed or delayed term, which the
       plan requires every check to fail on, nor a consumer that samples the
       macro output in a cycle that does not directly follow a read.
     - Low
     - A consumer check replaces it. The bench keeps a shadow copy of each
       macro from the writes at its pins. In each cycle in which staging's
       ``pipe_valid_q``, the mask store's ``read_issued``, the row writer's
       ``verify_hit`` or ``stream_valid`` is 1, or ``scrub_read_data_q`` loads
       a scrub word, the macro's last clocked read must be at the previous
       edge and its output must equal the shadow word.
     - Consumer check of the gate checks over every bench case, seen to fail
       with ``u_staging.u_sram_a0``'s gate held shut. The mutant with
       ``pipe_valid_q`` delayed by a register was not built
   * - G6
     - The twin is the unit's module at commit 5d1468e, renamed, but its
       submodules keep their names. The twin of ``cfg_staging`` then
       instantiates the release 1.2 ``cfg_sram_sp_256x64``, whose gate needs a
       test enable that the release 1.1 instance leaves unconnected. The twins
       of staging, the mask store and the rows therefore run gated macros with
       an undriven test enable, which is not release 1.1.
     - Low
     - The twin renames every module of its subtree at 5d1468e, the SRAM
       wrappers, ``cfg_clock_gate`` and ``cfg_aes_engine`` included, and its
       build fails if a twin instantiates a module of the release 1.2 RTL.
     - Build of the gate checks with every twin module renamed by
       ``tests/gating/make_twins.py``, which stopped with "the twin of
       rtl/cfg_aes_engine.sv instantiates cfg_clock_gate" when a scratch copy
       left ``cfg_clock_gate`` out of the renaming
   * - G7
     - ``decomp_idle`` includes ``!partial``. A DESYNC after the first FDRI
       word of a frame leaves ``half_q`` at 1, the scrubber then runs
       (:doc:`interface`, section 12), and ``u_decomp.u_clock_gate`` stays
       open with no register to load, 229 registers at 2.73 uW (0.63 mW).
       The scrubbing-only figure with the mask macro clocked in every cycle,
       26.4 mW, then rises to 27.0 mW, over the 26.5 mW target.
     - Low
     - The enable takes ``fw_valid_q | zrun_active_q | close_pending_q |
       event_valid_q | error_q`` in place of ``~decomp_idle``, because a
       partial frame changes only with a command, which ``cmd_valid`` already
       opens the gate for.
     - Shut check on the gate checks' case ``desync_scrub`` (a DESYNC after
       a frame's first FDRI word, then scrubbing), seen to fail with
       ``~decomp_idle`` back in the enable
   * - G8
     - The estimates of section 5.4 rest on release 1.1.1's final database,
       whose run record is not in ``runs/``, and its figures do not reconcile
       with the plan's counts. A flop clock pin is taken as 5.39 mW over 4,294
       flops (1.26 uW), while the idle row gives 6.81 mW for the 5,567 root
       registers (1.22 uW). The estimate of about 18 root groups misses the
       macro rule of section 6.5. Each row's 65 readback registers lie on both
       sides of its row macro, so they alone take at least 16 groups, before
       the packet, key, status and reset registers.
     - Low
     - The run record of release 1.1.1 with its ``make power-modes`` table is
       committed before the estimate is used, and the root groups are counted
       on a tree stage run. Six more groups cost about 0.5 mW, inside the
       idle margin of 2.8 mW.
     - Run 18's tree stage (19 root groups) and ``make power-modes`` on run
       19's final database (10.23 mW idle)
   * - G9
     - Section 5.2 states that a reset neither reads nor writes a macro. The
       macro enables are decoded from registers that reset only at E4, so in
       the cycle that ends at E4 staging can still write a word that the
       encoder presents (``sram_write`` from ``output_count_q``), and a row
       macro can still take a staging bus word (``bus_hit``). The gates pass
       those edges.
     - Low
     - No design change. Section 5.2 states that accesses can occur up to E4
       and that nothing reads them afterwards, because reset discards both
       staging blocks and every row's frames (:doc:`interface`, section 15).
     - Bench run reset (reset in mid-traffic)

3. Spare cells of release 1.3
=============================

This section reviews the spare cell plan of release 1.3, which is
:doc:`specification`, section 6.9, with ``flow/spare_cells.tcl``, the spare
figures of ``scripts/check_floorplan.py`` and the run record of run 21. The
cases were worked on the candidate build of commit ca1e9a5, through its tree
stage and global routing, which has no run record yet. Its databases were
read, never written. Geometry comes from the tree stage and global route
databases, which agree on every spare figure. Timing was taken in a scratch
OpenROAD session on the global route database at SS with the 5% derates of
the constraints, with parasitics estimated from placement (``setRC.tcl``,
clock wires as M6), and at FF for hold. The ECO edits of the cases were made
in that session's memory. The plan's count, area and utilization were
recomputed and agree (135 groups of 13 cells, 1.458 um2 a group, 196.8 um2,
0.62 points of utilization). The grid is 15 x 10 cells of 14.62 x 14.47 um,
and the 15 points skipped are the staging band (12) and the mask macro's
column (3). The faults found are listed below as P1 to P7.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An ECO register takes its clock from the nearest leaf net of the
       register tree. For 121 of the 135 spare registers that leaf is behind
       a clock gate. The nearest leaf of ``spare_g132_flop`` (1.03 um) is
       that of row writer 3's gate for mask FIFO entry 3, which passes an
       edge only when that entry is written, and that of ``spare_g074_flop``
       (0.44 um) is the mask store's gate. A register on such a leaf loads
       only when another unit's gate opens. The nearest ungated leaf lies a
       median 17.9 um from a spare register, and up to 68.3 um, and 74 of
       the 135 lie beyond 16 um.
     - High
     - The ECO register takes a leaf of the clock that its bank uses. That
       is a leaf of the gate whose bank it joins, whose enable must cover
       the new register's load or change in the same ECO, or a root group's
       leaf for a root register. The gate checks of :doc:`specification`,
       section 5.3, run on the ECO's RTL patch.
     - Open
   * - P2
     - ``scripts/clock_table.tcl`` counts register clock pins without the
       ``spare_`` cells but takes every pin on ``cfg_clk`` as a sink, so it
       stops on any database in which an ECO has clocked a spare register.
       On a scratch copy of the global route database with
       ``spare_g032_flop`` on ``clknet_1_0__leaf_clknet_group_4`` it ended
       with "clock_table: -1 register clock pins are not on cfg_clk". The
       unchanged database passed (insertion 322.2 ps, skew 45.1 ps).
     - Low
     - Only spare registers whose clock pin is still on their tie net are
       left out of the count, and a clocked spare register is a sink of its
       group's row in the table.
     - Open
   * - P3
     - The pitch assumes an LVT x1 driver at the ECO's input and leaves out
       the spare's own input pin. In the candidate 48,297 of the 72,585
       logic cells are RVT (66.5%), and the RVT NAND2x1, INVx1 and AO21x1
       rise 6.4 ps later per fF at SS (1.11 ps/um of wire). The wires then
       cost 1.99 d + 0.0056 d² ps, 33.3 ps at 16 um, and 30 ps reaches
       only 14.5 um. The NAND2x1 input (0.96 fF) adds 4.9 to 6.1 ps. Section
       6.9 also calls LVT the design's default.
     - Low
     - The allowance is stated for an RVT driver with the spare's input
       pin, about 40 ps at 16 um, and the grid stays at 15 um. The slack
       figures of P4 show where that does not fit.
     - Open
   * - P4
     - The 30 ps covers only the new wires. The spare gates come on top
       (NAND2x1 27.0 to 32.8 ps, INVx1 20.8 ps at SS), and the worked cases
       lost 19.2 to 59.2 ps of setup for one or two gates. On the candidate
       38 endpoints have under 60 ps of setup slack at SS and 237 under
       100 ps, and the flow's own global route report read -46.4 ps. The
       claim that the allowance leaves a typical control path its slack was
       not measured. A metal-only ECO cannot swap thresholds to recover
       slack, because that changes base layers.
     - Low
     - Section 6.9 gives the ECO's whole budget, two gates and their wires
       (about 60 ps at SS), and the hand-off lists the endpoints with less
       final slack than that, since a spare-cell ECO cannot reach them.
     - Open
   * - P5
     - The grid is said to leave about 1.5 um of the reach for a group set
       off its grid point, but 12 groups lie 5.9 to 6.7 um from theirs
       (``g053`` 6.71 um below the staging band, the groups beside the row
       macros 5.90 to 5.95 um). The reach is held by neighbouring groups and
       not by the grid. Measured to the nearest NAND2x1 input rather than
       the group's centre, the farthest logic cell is 15.72 um away
       (``_100371_`` in the channel west of ``u_sram_a2``), 0.28 um inside
       the limit, against 15.04 um by the check.
     - Low
     - Section 6.9 states that the reach rests on the floorplan check. The
       check measures to the nearest input pin of each spare cell kind,
       which the group's centre under-read by 0.7 um at the farthest cell.
     - Floorplan check in CI (to group centres, 15.04 um on the candidate).
       The pin distance is open
   * - P6
     - An ECO register stays off every chain, against the rule that every
       flop is scanned, unless it is stitched in metal, for which the plan
       gives no rule. Stitching cuts a chain, which grows from 755 or 756 flops, takes ``SE`` from
       a ``scan_en`` net and may need hold delay, which the mix cannot give.
       In the candidate 285 of the 3,575 hops between registers on different
       leaves carry an HB4xp67, and none of the 8,498 hops within one leaf.
     - Low
     - The ECO register is stitched between two registers of the leaf that
       it takes, with ``SE`` from their ``scan_en`` net, and the scan shift
       simulation runs on the ECO netlist. A register left off a chain is
       listed as a miss in ``signoff/pending``.
     - Open
   * - P7
     - Section 6.9 gives no ECO procedure, and the spares cannot be wired as
       they stand. Disconnecting a spare input from its tie net failed with
       "[ERROR ODB-0372] Attempt to disconnect iterm spare_g032_nand2_1/A of
       dont_touch net spare_g032_tie". The sign-off's frozen clock tree
       check counts a newly clocked register.
     - Low
     - The ECO script clears dont_touch on each spare it uses and on that
       group's tie net, and the ECO's sign-off configuration lists the spare
       registers that it clocks as exceptions of the frozen tree.
     - Open

The worked cases are listed below. The plan model is 0.88 ps/um for each
wire on the path and 0.0028 d² ps for its resistance, on the assumption
that the wires take M2 and M3 as the flow's average wire model does. The
measured figure is the setup slack lost at the register at SS, gates and
wires together. Hold is the slack at FF after the change.

=====================================  =====================  ==================  =========  =========  ==============
Case                                   Spare group            New wire (um)       Plan (ps)  Lost (ps)  After (ps)
=====================================  =====================  ==================  =========  =========  ==============
1a ``u_status.sts_crc_error`` D,       ``g032``, 5.13 um      4.3 in, 7.2 cond,   9.8        58.1       setup 497.0,
ANDed with ``verify_any_q``                                   2.5 inside, 6.6                           hold 55.2
(NAND2x1 and INVx1)                                           out
1b ``u_status.event_ready[4]`` D,      ``g037``, 3.26 um      4.3 in, 3.4 cond,   5.6        39.1       setup 246.1,
ANDed with ``last_source[2]``                                 2.5 inside, 2.0                           hold 35.7
                                                              out
2 ``u_decomp.next_far_q[23]`` D        ``g050``, 11.53 um     11.1 in, 10.8       19.6       59.2       setup 201.5,
through a NAND2x1 with ``far_q[23]``                          cond, 10.5 out                            hold 36.8
3 ``u_row_writer_3.wr_valid`` D        ``g132``, 9.64 um      19.2 in, 22.2       25.4       19.2       setup 213.6,
through a NAND2x1 with ``wr_first``                           cond, 8.3 out                             hold 19.9
=====================================  =====================  ==================  =========  =========  ==============

Every one of these is served. Case 2 is the decompressor register farthest
from a group, and the row writer register of case 3 sits at the north edge
beside its pin and 8 um west of row macro 3. Its driver already lay 12.6 um
away, so the wire to the spare replaced most of the old one. The farthest
logic cell of the candidate is ``output1506``, the port buffer of
``row3_wr_data[3]``, 15.04 um from ``g132``. No cell has its nearest group
across a macro. The status unit's registers lie within 11.6 um of a group,
both at the west edge and beside the arbiter below the staging band, and the
centre channel holds three groups (``g052``, ``g065``, ``g074``) besides the
six in the channels' soft blockages.

The spare register cases are listed below, with the change of clock arrival
at SS on the leaf's own registers and at the new register.

======================================================  ========  ===============  ====================
Spare register and leaf                                 Distance  Leaf registers   New register
======================================================  ========  ===============  ====================
``g032`` on ``clknet_1_0__leaf_clknet_group_4``         4.1 um    +0.5 to +0.8 ps  at the leaf's latest
(root group, 7 registers)
``g074`` on ``clknet_1_1__leaf_clknet_group_16``        39.8 um   +1.6 to +2.0 ps  4.9 ps after the
(nearest root group leaf, 3 registers)                                             leaf's latest
``g050`` on ``clknet_2_3__leaf_u_decomp.gated_clk``     1.1 um    +0.1 to +0.3 ps  at the leaf's latest
(decompressor gate, 10 registers)
======================================================  ========  ===============  ====================

The skew cost of one more load is small even at 40 um of clock wire. The
fault is the choice of leaf (P1).

The global route of the candidate has no overflow on any layer (M2 46.0%,
M3 41.4% of derated resources). Its iteration 5 report had 18 gcells
overflowing by one track, beside row macro 6 and the mask macro, none within
4 um of a group. The spare groups leave tracks free. Counted from the route
guides, a gcell under a group holds 4.6 nets on M2 and 4.5 on M3, against
7.5 and 6.9 in gcells with logic. Every tie net keeps within 3.4 x 1.1 um on
M1 to M3. The six groups in the staging channels' soft blockages are sound.
They sit 9.5 to 17.9 um from the channel mouths, their tie nets use no track
at a mouth, and their gcells carry 1.0 to 3.8 nets on M2, far below
capacity. They serve the channels' placement and hold buffers (200 cells in
the channel between the second and third pairs).

Detailed routing of an ECO, extracted timing, shift mode timing of a
stitched spare register, and the power, IR drop, DRC and LVS of the groups
were not checked. The ECO edits were never routed, so the wire lengths are
Manhattan estimates and the layer is assumed. Nothing in this section was
run through the sign-off.

4. Busy flag change of release 1.3.1
====================================

This section reviews release 1.3.1, in which a lone first FDRI word left in
the decompressor by a DESYNC no longer sets ``sts_busy``. The review read
:doc:`interface`, sections 3, 5, 11, 12 (with 12.1) and 13, the gate check
case ``desync_scrub`` in :doc:`specification`, section 1 of :doc:`release`,
both patches in ``eco/``, the case ``lone_word`` with its generator, the
locked testbench and the reference model. Each case was worked through the
patched RTL (``make eco-rtl``) cycle by cycle and then run.

The review cases are written through the reference model by
``eco/review/eco1_review_cases.py`` and committed under
``eco/review/cases``. ``make eco-review`` builds both releases with
``make eco-bench``, then runs every review case under the locked testbench of
release 1.3 and of the patched copy. It also runs each case under
``eco/review/busy_trace.sv``, a top that wraps the locked testbench and logs
``sts_busy`` against the parser, decompressor, encoder, staging and row
terms, the scrubber's start term and every scrub readback, both as the
scrubber issues it and at the row's pins. The trace reports what the locked
testbench does not check: its rows accept a scrub readback up to 64 cycles
after ``sts_busy`` was last 0, so they cannot see a short overlap, and
nothing in it checks when ``sts_busy`` rises. On release 1.3 the trace
flags every scrub readback beside a lone word, for example at cycle 3,278
of ``review_next_source``. All figures below come from ``make eco-review``
on commit f86f9b9, with the testbench's plusargs of ``make eco-bench``
(1.0 ns, seed 1). ``make eco-bench`` passed in the same run, with the locked
testbench's 16 runs and the 30 gate checks on the patched copy. E1's fix was
added in commit 6651dc7, and ``make eco-review`` on that commit gave the
figures of ``review_mask_wait`` on the patched copy. The other cases kept
the figures listed here. E5 was fixed in the reference model in commit
d9a7d10, which also changed and regenerated ``review_lone_illegal``, and the
document changes of E2 to E5 were made in commit b16388d. ``make
eco-review`` on d9a7d10 passed all seven cases on the patched copy and gave
the figures of ``review_lone_illegal``. The other six cases kept theirs.

The cases and their results are listed below.

==============================  ==============================  ===========================================
Case                            Release 1.3                     Release 1.3.1 (patched copy)
==============================  ==============================  ===========================================
``review_desync_points``        fails at cycle 22,203, a scrub  passes, 59,605 cycles, 20 frames verified,
                                readback beside the lone word   331 scrub readbacks, none with
                                                                ``sts_busy`` 1
``review_sync_after_desync``    fails at cycle 42,270, the      passes, 74,546 cycles, 24 frames verified,
                                same cause                      one scrub request at the pins with
                                                                ``sts_busy`` 1 (E4)
``review_mask_wait``            fails at cycle 9,861 (E1)       fails at cycle 9,861 (E1) at f86f9b9.
                                                                At 6651dc7 it passes, 22,206 cycles, 17
                                                                frames verified, 95 scrub readbacks, none
                                                                with ``sts_busy`` 1
``review_reset_lone``           fails at cycle 3,414, a scrub   passes, 10,669 cycles, 18 frames verified
                                readback beside the lone word
``review_crc_lone``             fails at cycle 3,414, the       passes, 21,659 cycles, 17 frames verified
                                same cause
``review_next_source``          fails at cycle 3,414, the       passes, 21,768 cycles, 17 frames verified
                                same cause
``review_lone_illegal``         fails at cycle 7,260 (E5) at    fails at cycle 7,260 (E5) at f86f9b9.
                                f86f9b9. At d9a7d10 it passes,  At d9a7d10 it passes, 7,543 cycles, 16
                                7,543 cycles, 16 frames         frames verified, EV_STREAM seen by the
                                verified                        event check at cycle 7,260
==============================  ==============================  ===========================================

The faults found are listed below as E1 to E5. Severity is graded as in
section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The scrubber starts while a load word is still in the encoder. In
       ``review_mask_wait`` the mask of class 4 is released by LFRM and a
       class 4 frame follows at once with only its word 0 before a DESYNC.
       The encoder holds that word until the mask is written. Staging is
       empty from cycle 9,855, when the mask's last word leaves it, so the
       scrubber's start term is 1 for four cycles, and at cycle 9,859 the
       scrubber issues a readback of frame 19000 on row 0 with ``sts_busy``
       at 1, in the cycle in which word 0 reaches staging. The locked
       testbench stops at cycle 9,861 with "row 0: readback request 19000
       for a frame the row has not written, while the engine is busy". This
       is the fault that release 1.3.1 was made to remove, in another state,
       and :doc:`interface`, section 12.1 says that the scrubber stops in
       it. The start term (``ctl_scrub``, ``parser_idle``,
       ``staging_empty`` and the rows) lacks the decompressor and encoder
       terms of ``busy``. After a DESYNC that follows two FDRI words the
       term is 1 for two cycles, one short of a readback
       (``review_desync_points``, cycles 34,715 and 34,716). After a stream
       error the scrubber issues a readback one cycle before ``sts_busy``
       falls (``review_sync_after_desync``, cycles 61,871 and 68,283), and
       the request reaches the pins a cycle after the fall. No data is lost,
       because the load frame waits for the scrubber's frame in hand.
     - Medium
     - Fixed in ``eco/eco1_rtl.patch`` (commit 6651dc7). ``squall_cfg``
       drives the scrubber's ``parser_idle`` input with ``parser_idle &
       decomp_quiet & encoder_idle``, so the start register takes every
       term of ``busy`` and follows its inverse one cycle later, as
       ``sts_busy`` does. The scrubber's own RTL does not change. In the
       routed database the start register's AND3 takes the AND4 whose
       inverse is ``sts_busy``'s D input, a pin move with no spare cell
       (:doc:`release`, section 1.1).
     - ``review_mask_wait`` passes on the patched copy at 6651dc7, with
       the start register at 0 from cycle 9,855 to 9,859. In
       ``review_sync_after_desync`` the start register now rises in the
       cycles in which ``sts_busy`` falls (61,872 and 68,284). In the six
       cases that pass, the trace has no cycle with the start register and
       ``sts_busy`` both at 1, and no scrub readback issued with
       ``sts_busy`` at 1
   * - E2
     - ``sts_busy`` falls while a load still holds data, and
       :doc:`integration`, section 6 was not changed with it. It still says
       that ``sts_busy`` falls only once the load's last frame has been
       compared. In ``review_next_source`` the lone word and its DESYNC leave
       ``sts_busy`` at 0 for the whole wait (5,999 cycles). A port
       multiplexer that hands the port to another source on that fall gives
       the new source a stream error at its first FAR write. The case's
       second source begins with RCRC and FAR, gets EV_STREAM and loses its
       frame up to its next sync word, as section 12.1 specifies. A source
       that writes no FAR after its sync word would have its first FDRI
       word taken as bits 63:32 of the other source's word 0, which shifts
       each of its frames by one 32-bit word, starting at the other
       source's address. That was worked through and not run. Release 1.3
       kept ``sts_busy`` at 1 in this state.
     - Medium
     - Section 6 of :doc:`integration` and section 13 of :doc:`interface`
       now state that ``sts_busy`` falls after a DESYNC with a lone word
       held, and that the multiplexer must not hand the port over or release
       the region until the source has ended its last frame (commit
       b16388d). Whether the lone word should set ``sts_busy`` again, with
       the rows' rule on scrub readbacks changed instead, is a decision for
       the die integration.
     - ``review_next_source`` passes on the patched copy at f86f9b9 and at
       d9a7d10 (``make eco-review``, 7 passed, 0 failed). No run checks the
       multiplexer's rule, which is for the die integration
   * - E3
     - With a lone word held, a sync word that comes three or more idle
       cycles after the DESYNC leaves a low pulse on ``sts_busy`` in the
       middle of the frame. In ``review_sync_after_desync`` gaps of 0, 1
       and 2 idle cycles keep ``sts_busy`` at 1, and gaps of 3, 4, 6, 10 and
       40 cycles give pulses of 1, 2, 4, 8 and 38 cycles (from cycles
       29,230, 35,747, 42,265, 48,785 and 55,309). ``sts_busy`` rises 4
       cycles after the edge at which the sync word transfers (pin register,
       parser, status register), for example transfer at edge 42,265 and
       rise at 42,269.
       Release 1.3 keeps it at 1 throughout. A multiplexer that acts on the
       fall sees the load end in mid-frame.
     - Low
     - As E2. :doc:`integration`, section 6 also states that ``sts_busy``
       rises 4 cycles after a sync word transfers, and that a fall is no
       proof that the load has ended (commit b16388d).
     - ``review_sync_after_desync`` passes on the patched copy at f86f9b9
       and at d9a7d10 (``make eco-review``, 7 passed, 0 failed)
   * - E4
     - :doc:`interface`, section 12.1 says that from release 1.3.1 a busy
       engine never scrubs. A scrub frame that the scrubber takes in hand
       just before the sync word is read with ``sts_busy`` at 1, as section
       16 allows. In ``review_sync_after_desync`` (6 idle cycles) the
       scrubber issues a readback at cycle 42,268 and it reaches row 5's
       pins at cycle 42,270, one cycle after ``sts_busy`` rose. The locked
       testbench accepts it through its 64-cycle allowance.
     - Low
     - Section 12.1 now says that the scrubber starts only while
       ``sts_busy`` is 0, and finishes a frame in hand after a sync word
       with ``sts_busy`` at 1 (section 16), in commit b16388d.
     - ``review_sync_after_desync`` (trace) at f86f9b9. At d9a7d10 the trace
       again shows the one request at row 5's pins at cycle 42,270 with
       ``sts_busy`` at 1, and the case passes (``make eco-review``, 7
       passed, 0 failed)
   * - E5
     - The RTL and the reference model judge a frame's start at different
       words. The decompressor checks FAR at the frame's first FDRI word
       (``start_error`` with ``half_q`` at 0), the model at its first
       64-bit word. A lone word of a frame that may not start is therefore
       never held by the RTL. In ``review_lone_illegal`` a lone word of a
       class 1 frame, whose mask is not loaded, raises EV_STREAM at once in
       the RTL, and the event check after the DESYNC fails at cycle 7,260
       with "code 4 far 000000 seen 1 times, expected none yet". The model
       raises it only at the LFRM after the resync. A stream that went on
       with FDRI instead would give two EV_STREAM in the RTL against one in
       the model. :doc:`interface`, section 7.1 does not say which word is
       judged, and section 12.1 does not cover this lone word.
     - Low
     - Fixed in the reference model (commit d9a7d10). It judges a frame's
       start at the frame's first FDRI word, as the frozen RTL does, and
       raises EV_STREAM there without keeping the word. Sections 7.1 and 14
       of :doc:`interface` state this (commit b16388d). Every other case
       that the model writes is unchanged: the bench cases, ``review_rows``,
       ``review_stream``, ``lone_word``, the gate checks' ``idle`` and
       ``desync_scrub`` and the six other review cases of this section. In
       ``review_lone_illegal`` the event check after the DESYNC now expects
       the event, and a DESYNC follows the LFRM, which no longer leaves the
       parser unsynced. Only that case's stimulus changed.
     - Model test ``test_engine_frame_start_judged_at_first_fdri_word``,
       which fails on the model before d9a7d10. ``review_lone_illegal``
       passes on both releases at d9a7d10 (``make eco-review``, 7 passed,
       0 failed). Its frame's address does not exist either, because
       column 10 holds no class 1 frame, and the model gives that reason

The cases that were worked through and found right are listed below, all on
the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Outcome
     - Run
   * - DESYNC after a FAR write and an FDRI header of count 0
     - Nothing is held, ``sts_busy`` is 0 and the scrubber corrects the
       phase 1 upset before the event check. After a resync the frame starts
       at FAR, and the CRC check after its LFRM matches.
     - ``review_desync_points``, pass
   * - DESYNC after the first FDRI word (lone word)
     - ``sts_busy`` falls one cycle after the parser is idle and stays 0 for
       the whole wait, and the scrubber corrects the upset. The word is in
       the decompressor two cycles before the parser returns to unsynced,
       because the DESYNC needs two packet words after it, so there is no
       cycle in which the word is in the parser's FIFO with the parser
       idle. The frame goes on after a resync, and the CRC check spans the
       DESYNC.
     - ``review_desync_points``, pass
   * - DESYNC after two and after three FDRI words
     - Word 0 is in staging, ``sts_busy`` stays 1 and no upset is corrected
       before the event check. The scrubber resumes after LFRM. At f86f9b9
       the start term is 1 for two cycles and one cycle, without a readback
       (E1). At 6651dc7 it stays 0.
     - ``review_desync_points``, pass
   * - Sync word as the next packet word after the DESYNC, and after 1 or 2
       idle cycles
     - ``sts_busy`` stays 1, the frame goes on with bits 63:32 of word 0 and
       LFRM releases it.
     - ``review_sync_after_desync``, pass
   * - FAR write and LFRM as the first packet after the sync word
     - EV_STREAM, the lone word is dropped, and the scrubber runs again.
     - ``review_sync_after_desync``, pass
   * - Reset while a lone word is held and the scrubber is inside a frame
       (reset 70 cycles after its readback request of cycle 9,202, at about
       125 cycles a frame), and reset at once after the DESYNC
     - ``sts_busy`` is 1 through each reset. After each reset a whole frame
       at the lone word's address is written as sent, so the reset dropped
       the word.
     - ``review_reset_lone``, pass
   * - CRC write that mismatches, then RCRC, while a lone word is held
     - EV_CRC is raised and the scrubber keeps running beside the word. The
       RCRC after the next resync clears the flag and the running CRC, and
       the CRC check after the frame's LFRM, over the words after the RCRC,
       matches.
     - ``review_crc_lone``, pass
   * - One-cycle delay of ``sts_busy``
     - ``decomp_quiet`` adds no register. ``sts_busy`` and the scrubber's
       start register are both one cycle behind their terms, for example
       parser idle at cycle 29,229 and ``sts_busy`` 0 at 29,230.
     - Trace of ``review_sync_after_desync``
   * - Terms of ``decomp_quiet``
     - It is ``decomp_idle`` without ``half_q`` and keeps the zero test of
       ``index_q``, so only the lone word leaves the busy term. While the
       parser is synced, or a stream error's abort is on its way,
       ``parser_idle`` keeps ``busy`` at 1. ``drop_q`` is in neither term,
       as in release 1.3.
     - Reading of the patch. No cycle of any case had ``sts_busy`` 0 with
       a partial frame other than a lone word

The metal edits of both changes were made on a copy of the routed database
and checked there, but not routed (:doc:`release`, section 1.1). A
gate-level simulation, a synthesis of the patched copy and any sign-off of
the patched copy were not run within this review. Run 25 later routed the
edits and ran the ECO's sign-off and the four-state reset run on the patched
copy (:doc:`release`, section 1.2). The unit testbenches were not run on the
patched copy. The lone word with decryption on, which section 12.1 rules
out, and ZRUN, MFWR and CBLK after a lone word were not run.
