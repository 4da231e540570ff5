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
