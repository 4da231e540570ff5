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
     - Bench run workload (``frame_interval`` 366.8, one engine), and its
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
       FIFO, and keeps the grant to its 48th word. Verify has first priority
       on the mask port.
     - Bench run verify_fail (two rows back to back, long uneven latency and
       gaps, with the 5-cycle assertion)
   * - R7
     - A clear load at one word a cycle needs 47 encoder and 48 verify mask
       reads in a 96-cycle frame, before mask writes and grant changes.
     - Medium
     - Port priority is verify, mask writes, encoder, scrubber. Clear and
       compressed loads are specified at about 100 cycles a frame.
     - Bench run compress (``clear_frame_interval`` 81.6)
   * - R8
     - Every frame of a region one row high goes to one row, taking 48 write
       cycles, the latency and 48 readback cycles a frame. With three engines
       and a 40-cycle latency the row falls behind.
     - Medium
     - Words are written through to the fabric from the staging bus, and the
       next write overlaps the readback. The fabric's bound RB_LATENCY = 32 is
       part of the interface.
     - Bench run one_row (95.0 cycles a frame at the bound, 111.0 at a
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
