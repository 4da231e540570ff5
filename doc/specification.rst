==========================
Squall-CFG specification
==========================

1. Design
=========

Squall-CFG is the partial-reconfiguration frame engine of one FPGA die. It is
placed in the configuration column at the centre of the die, and a four-die
device carries four of them. The engine takes 32-bit configuration packets
from the port multiplexer, decrypts and authenticates them, expands them into
frames of 48 words of 64 bits, adds a check word to each frame and writes the
frames to the eight fabric rows. Every frame is read back and compared under a
mask of dynamic bits (LUTRAM and block RAM contents). While no load runs, a
scrubber reads the configuration memory, corrects single-bit upsets and reports
double and persistent ones.

The block is one flat level (top module ``squall_cfg``) in the ASAP7 PDK,
clocked by ``cfg_clk`` at 1.0 GHz. Its main figures are listed below. Cell
counts come from the trial synthesis, and areas and power are estimates until
the first routed run replaces them.

============================  ====================================================
Item                          Value
============================  ====================================================
Packet port                   32 bits, valid/ready, in-band control
Cipher                        AES-256-GCM, 1 counter-mode engine
                              (``CIPHER_ENGINES``, 1 to 3 allowed)
Frame                         48 x 64 bits, word 47 is the check word
Fabric rows                   8, each with a write bus and a readback bus
Encrypted load                about 362 cycles a frame (366.0 in bench run
                              workload)
Clear load                    96 packet words an uncompressed frame, at most
                              one a cycle (85.8 cycles a frame with zero runs
                              in bench run compress)
Clocks                        ``cfg_clk`` 1.0 ns, ``scan_clk`` 10 ns (shift only)
Cells                         72,468 synthesized, 12,289 of them flops
                              (run 3), ceiling 100,000
SRAM macros                   7 ``fakeram_256x64``, 8 ``fakeregfile_128x64``
Outline                       223.56 x 149.04 um, core 219.24 x 144.72 um
                              (section 6.1)
Pins                          141 west, 676 north, 676 south, none east
============================  ====================================================

Everything seen at the ports is specified in :doc:`interface`. The clock, test
and reset protocol that the die must follow is in :doc:`integration`.

2. Data path and units
======================

Packets pass through the units below in this order. Each unit is one module in
one file. The cell counts are estimates from a quick Yosys mapping of each unit
alone, and the counts of the flow's own synthesis are recorded in ``runs/``.

=========================  ===================  ========================================  ====================  ===========
Unit                       Module               Function                                  Rate                  Est. cells
=========================  ===================  ========================================  ====================  ===========
Packet processor           ``cfg_pkt_proc``     sync word, headers, registers, cipher     1 word/cycle          2,645
                                                block framing, CTL and scrub range
Keystream                  ``cfg_keystream``    key port, IV and counter, keystream       128 bit/15 cycles     4,800
                                                FIFO, hash key, tag mask                  an engine             without
                                                                                                                engines
Cipher engine (x1)         ``cfg_aes_engine``   AES-256 of counter blocks, one round a    128 bit/15 cycles     12,500
                                                cycle, round keys on the fly
GHASH                      ``cfg_ghash``        GF(2^128) multiply, 16-bit digit with     128 bit/8 cycles      12,200
                                                one engine and 32-bit with two or three,  (16-bit digit)        (32-bit
                                                tag compare                                                     digit)
Decompressor               ``cfg_decomp``       FDRI pairing, ZRUN, MFWR, FAR advance,    1 word/cycle out      1,388
                                                frame-level stream checks
Encoder                    ``cfg_encoder``      masked SEC-DED check word, CRC-32C        1 word/cycle          4,186
Staging                    ``cfg_staging``      two 16-frame blocks, release in stream    1 word/cycle          5,503
                                                order, same-address hold
Row writer (x8)            ``cfg_row_writer``   two frame slots, write, readback and      1 word/cycle          2,600 each
                                                compare, scrub read and write-back
Mask store                 ``cfg_mask_store``   masks of five classes, port priority,     1 access/cycle        541
                                                verify grant and prefetch
Scrubber                   ``cfg_scrubber``     frame walk, masked syndrome, correction   row-bound             2,684
Status                     ``cfg_status``       verify-error OR stage, sticky flags,      1 event/cycle         416
                                                event arbiter
=========================  ===================  ========================================  ====================  ===========

SRAMs, clock gates, the clock multiplexer and the reset synchronizer are used
only through the wrappers ``cfg_sram_sp_256x64``, ``cfg_sram_1r1w_128x64``,
``cfg_clock_gate``, ``cfg_clock_mux`` and ``cfg_reset_sync``. Shared constants,
the frame address layout and the device frame table are in the package
``cfg_pkg``.

2.1 Stream and authentication
-----------------------------

The packet format follows the thesis on scalable reconfigurable architectures,
section 4.2.1 (type 1 and type 2 packets, the FAR, FDRI, CMD, MFWR and CRC
registers and the RCRC command). The frame address keeps the fields of section
4.2.3 of the same thesis. The block adds registers for the IV, the cipher block
length, the tag, zero-word runs and the scrub range.

With decryption on, every frame arrives in a cipher block of at most 16 frames.
The block is one AES-256-GCM message whose ciphertext includes its packet
headers. Its plaintext is parsed by the same packet processor and staged. Nothing
of the block reaches a row or the mask store until its tag matches, and a block
whose tag fails is discarded. A cipher block must write FAR before its first
frame. The tag covers only the block's own words, so a block that inherited its
frame address from an earlier packet could be replayed to another address.

A multi-frame write copies only the last complete frame of its own staging
block, so a copy can never come from a discarded or released block.

2.2 Frames, masks and the frame table
-------------------------------------

Word 47 of every frame is the check word, a SEC-DED code over words 0 to 46 and
a 2-bit correction count, with the dynamic bits of the frame's class taken as
zero. The encoder builds it from the readback mask, so verification and scrubbing
never act on a dynamic bit. Each class's mask is a device constant, loaded once
after reset in a block of mask frames alone. The encoder holds frames of a class
until its mask is written.

The device frame table in ``cfg_pkg`` gives the frames of each column per block
type. Block type 0 uses the frame counts per column kind of the thesis on
scalable reconfigurable architectures, Table 4-1 (CLB 36, DSP 28, BRAM 30, IOB
54, clock column 4), on 64 columns per row. The function ``next_far()`` gives
the next address for FDRI auto-increment and for the scrubber. A frame to an
address that does not exist, and FDRI past the last frame of the device, are
stream errors.

2.3 Rows
--------

Each row writer owns one 1R1W macro with two frame slots, the frame being
written and the frame waiting for or in verification. Words from the staging bus
go to the fabric and into the macro at once. The write bus and the readback bus
each carry their own address (``rowN_addr`` and ``rowN_rb_addr``), so the write
of one frame overlaps the readback of the previous one. ``rowN_wr_first`` marks
word 0 of every frame, so that the fabric restarts its word count and drops a
frame that a reset cut short. Staging sends a frame's words on consecutive
cycles, so a row never sends a load frame twice.

Rows verify one at a time. A row requests a readback only once the mask store
has granted it and its mask FIFO is full, and it keeps the grant until the 48th
word is compared. A frame is held while its row holds an unverified frame at the
same address, because the first frame's readback would otherwise be compared
against the second frame's data.

2.4 Scrubber
------------

The scrubber walks the scrub range while the parser is unsynced and no frame is
in staging or the rows. It corrects single errors, writes the frame back with
the fabric keeping its dynamic bits, and reports double errors. The correction
count in word 47 (bits 15:14) is covered by the check code and incremented by
every corrective write, so the count travels with the frame and no table can
overflow or age. A frame that reaches three corrections is reported as
persistent, the repeat count that separates transient from persistent faults in
the fault-tolerance paper on partial dynamic reconfiguration, section 3.2.

3. Throughput
=============

The requirement gives each cipher engine one 128-bit block every 16 cycles, and
the plan had two engines. The trial synthesis gave 106,843 cells with two
engines (13,993 flops, 20,194.5 um2 including 7,019 um2 of macros) and 93,884
cells with one (18,819.9 um2), both far above the planned 46,000. The engine
count that comes nearest 50,000 cells is one, so ``CIPHER_ENGINES`` is 1. With
one engine GHASH needs only a 16-bit digit, and run 3 synthesized 72,468 cells. The
rate figures below were measured by ``tb/run_bench.sh`` and ``make bench-engines``
on commit 9b5caf6.

A 16-frame block holds 49,152 bits of frame data, which is 384 counter blocks.
Its ciphertext also carries at least one block of packet headers (a FAR write
and the FDRI headers), and the tag needs the mask E_K(J0). That makes 386 engine
operations a block. An engine takes 15 cycles an operation (one load cycle and
14 rounds), so one engine needs 5,790 cycles a block, about 362 cycles a frame.
The hash key H is computed once at each key load. Bench run workload measured
``frame_interval`` 366.0 with ``cipher_engines`` 1, a product of 366.0 against
the goal of at most 384.

The frame rate scales with ``CIPHER_ENGINES``, and the GHASH digit follows the
engine count, as the table below shows. The measured interval is the workload
run's ``frame_interval``, with one engine in the built design and with two and
three in the builds of ``make bench-engines``.

=======  ==============  ========  ==================  ====================  ==========================
Engines  Cycles a frame  Measured  Interval x engines  Engine output         GHASH digit
=======  ==============  ========  ==================  ====================  ==========================
1        362             366.0     366.0               1 block / 15 cycles   16 bits, 8 cycles a block
2        181             183.5     367.0               1 block / 7.5 cycles  32 bits, 4 cycles a block
3        121             123.6     370.8               1 block / 5 cycles    32 bits, 4 cycles a block
=======  ==============  ========  ==================  ====================  ==========================

The packet processor takes one word a cycle, well above the cipher rate.

Rows verify one frame at a time, and each verify holds the mask grant from its
prefetch to the 48th readback word. Bench run one_row, with every frame in one
row, measured 95.6 cycles a frame at the readback latency bound RB_LATENCY = 32,
and 111.7 at a latency of 48. That serves three engines (121 cycles a frame),
and the write of the next frame overlaps the readback. A clear frame takes 96 FDRI words at one word a cycle,
and zero runs and copies shorten it. Bench run compress measured
``clear_frame_interval`` 85.8 on a clear load with zero runs and copies.

The mask port gives one access a cycle, shared by verify (48 words a frame) and
the encoder (up to 47 words a frame). A row asks for its readback only once its
mask FIFO holds eight words, so the eight prefetch reads that fill the FIFO let
the encoder go first. The other 40 refill the FIFO while the row takes its
readback words back to back, and they go first, so a readback holds the port
for 40 of about 48 cycles at any readback latency. The encoder's input FIFO
keeps the frame words that arrive meanwhile, so that the engines need not wait.
It holds 2 frame words with one engine, where the engine is slower than the
port, and 2 + 8 x (engines - 1) with more. A verify whose fill waits for the
encoder starts its readback later, so the encoder's backlog lowers the rate of a
clear load and of a single row a little, and the engines keep their rate at
every readback latency.

``make bench-engines`` runs the builds with two and three engines on the
workload and on a stream whose 24 cipher blocks send frame i of block k to row
(k + i) mod 8, with the rows' first readback word after a random 1 to 32
cycles (the workload's own latency) or after exactly 1 or 32. The table below
gives their ``frame_interval``.

=======  ===============  ===========  ============  ==========  ===========
Engines  Workload, 1-32   Workload, 1  Workload, 32  Spread, 1   Spread, 32
=======  ===============  ===========  ============  ==========  ===========
2        183.5            184.0        184.1         187.8       187.8
3        123.6            123.9        123.6         127.1       127.1
=======  ===============  ===========  ============  ==========  ===========

The workload run prints ``FIGURE frame_interval N``, the mean number of cycles a
verified frame between the first verified frames of blocks k and k+3 (48 frames
of whole blocks), and ``FIGURE cipher_engines N``. The mean is used because
frames leave a block in bursts about 48 to 110 cycles apart, and a median would
read that spacing and miss a slow engine.

4. Memories
===========

The 15 macros are the kit's and are listed below. Both kinds have only a typical
Liberty view, so their delays and their setup and hold checks carry a 10%
derate, and every figure resting on them is an estimate.

=================  ======================  =====  ===============  ============  =========
Use                Macro                   Count  Words in use     Clock pins    Power
=================  ======================  =====  ===============  ============  =========
Staging blocks     ``fakeram_256x64``      6      768 per block    ``clk``       4 mW each
Row frame slots    ``fakeregfile_128x64``  8      2 x 48 per row   ``rclk``,     3 mW each
                                                                   ``wclk``
Readback masks     ``fakeram_256x64``      1      5 x 48           ``clk``       4 mW
=================  ======================  =====  ===============  ============  =========

Block A uses macros ``u_sram_a0`` to ``u_sram_a2`` and block B uses
``u_sram_b0`` to ``u_sram_b2``. Word w of frame f sits at linear index 48f + w,
which is macro (48f + w) / 256 at address (48f + w) mod 256. A row macro holds
slot 0 at addresses 0 to 47 and slot 1 at 64 to 111, and both of its clocks are
``cfg_clk``. The mask store holds word w of class c at address 48c + w. The
power figures are those of full activity and are estimates. The kit's shipped
regfile model has the wrong ports, so the project uses its own simulation model
with the pins of the LEF and Liberty views.

5. Clocks, reset, modes and test
================================

``cfg_clk`` is the only functional clock. Every port but ``rst_n`` is
synchronous to it, because the port multiplexer synchronizes the die's external
interfaces. ``cfg_clock_mux`` selects ``scan_clk`` when ``scan_mode`` and
``scan_en`` are both 1, and ``cfg_clk`` otherwise, so capture runs at speed on
the functional paths. The two modes are timed with the case analysis below.

=======  ==========================================  ============  =======
Mode     Case analysis                               Clock         Period
=======  ==========================================  ============  =======
func     ``scan_mode`` = 0, ``scan_en`` = 0          ``cfg_clk``   1.0 ns
shift    ``scan_mode`` = 1, mux select pin = 1       ``scan_clk``  10 ns
=======  ==========================================  ============  =======

In shift mode ``scan_en`` stays free, so its paths to every scan-enable and
clock-gate test pin are timed against ``scan_clk``. The block has no clock
controller of its own. The die's test controller stops both clocks while
``scan_en`` changes, as :doc:`integration` states.

``rst_n`` passes a two-flop synchronizer and one tree register for each unit,
so assertion and release both act a fixed number of cycles after the pin (see
:doc:`interface`, section 15). ASAP7's scan flop (SDFH) has no reset pin, so
every register resets synchronously, and ``scan_mode`` holds the internal reset
inactive. Each row writer, each cipher engine and GHASH has its own clock gate
(``cfg_clock_gate`` around the kit's ICG, test enable from ``scan_en``). Every
such gate enable is ORed with its unit's reset, so gated units see their reset
edges. The row writers also clock each of the eight entries of their mask FIFO
through a gate of its own, because the kit's flops have no enable pin. Those
entries hold only data, so their enables carry no reset. With one engine
release 1.1 has 74 clock gates, and release 1.2 adds the 28 gates of
sections 5.1 and 5.2. Port input registers are never gated.

Every flop is a scan flop. Sixteen chains (``scan_in[15:0]`` to
``scan_out[15:0]``) share the flops, of which run 3 has 12,289, so a chain
holds at most 769. They are stitched after placement, in the order of the
clock tree's register groups (section 6.6), and no chain ends on a
synchronizer stage. ``scan_out`` is tied to 0
in the RTL until then.

5.1 Clock gating
----------------

Release 1.2 stops the clock of every register bank while its unit has no work,
and the clock of every SRAM macro in each cycle without an access. Every new
gate is a ``cfg_clock_gate`` with its test enable on ``scan_en``, and every one
hangs from the shared tree at the level of the gates and group buffers of
release 1.1, so no path from the root passes two gates (section 6.5). The ICG
latches its enable while the clock is low, so an enable that is 1 in a cycle
lets through the edge that ends that cycle. Each enable below is therefore the
condition, in the same cycle, under which a register of the bank loads at the
next edge. An enable one cycle late loses that load, and one a cycle early
costs only power.

The smallest bank worth a gate follows from the idle breakdown of release
1.1.1's final database (run 17). A flop's clock pin takes 5.31 mW / 4,235 =
1.25 uW, and the subtrees below the 79 root groups take 13.44 mW for 5,617
root registers, 2.39 uW a register, so a closed gate saves 3.64 uW for each
register it serves. A new branch costs its gate (0.88 mW / 260 gates and
group buffers = 3.4 uW) and its share of the root tree (1.97 mW / 274 branch
and macro cells = 7.2 uW), 10.6 uW in all, so a gate that never opens pays
for itself from 3 registers. The smallest bank given a gate is 16 registers,
because each gate also adds an enable path and a clock group to the tree, and
at 16 a gate still pays when it is closed in a third of the cycles.
In idle the cost is one branch a group whatever the activity, so a bank is
split from its unit's gate only where its load is much rarer than the unit's
work (FIFO entries, tables, the key). The other registers of a unit share one
gate, which section 6.5 clones into groups of at most 96.

The register counts below come from a Yosys run of the RTL (``read_slang``,
``proc``, ``memory_map``, ``opt_dff``) of the whole block and one of each
unit alone, and the synthesized RTL of release 1.2. The block has 5,617
registers on the root clock in release 1.1. The gates below serve 4,956 of
them, and 661 stay on the root clock.

==================================  =========  ======  ==================================================
Gate (instance)                     Registers  Groups  Enable
==================================  =========  ======  ==================================================
``u_pkt_proc.u_clock_gate``         579        7       ``rst | pin_valid_q | (skid_count_q != 0) |
                                                       head_valid | ~parser_idle | decomp_error |
                                                       result_valid | ~pkt_ready_q | ~pin_ready_q``
``u_keystream.u_key_gate``          256        3       ``rst | key_write``
``u_keystream.u_slot_gate[k]``      2 x 128    2 + 2   ``result_stream & (write_slot == k)``
``u_keystream.u_tag_gate``          128        2       ``result_mask``
``u_keystream.u_iv_gate``           96         1       ``rst | (iv_write & (iv_index != 3)) |
                                                       advance_iv``
``u_keystream.u_clock_gate``        71         1       ``rst | key_write | block_start | block_open |
                                                       hash_pending | hash_busy | mask_pending |
                                                       ~engine_ready[0] | engine_done[0]``
``u_decomp.u_clock_gate``           229        3       ``rst | cmd_valid | fw_valid_q |
                                                       zrun_active_q | close_pending_q |
                                                       event_valid_q | error_q |
                                                       ~far_settled_q | peek_q``
``u_encoder.u_input_gate[k]``       2 x 97     2 x 2   ``input_push & (input_write_q == k)``
``u_encoder.u_output_gate[k]``      4 x 97     4 x 2   ``stage2_valid_q & (output_write_q == k)``
``u_encoder.u_clock_gate``          260        3       ``rst | fw_valid | ~encoder_idle | crc_write |
                                                       crc_clear | crc_check``
``u_staging.u_desc_gate[b]``        2 x 368    2 x 4   ``(fill_commit | fill_copy) & (fill_q == b)``
``u_staging.u_clock_gate``          384        4       ``rst | staged_valid | ~staging_empty``
``u_mask_store.u_data_gate``        64         1       ``read_issued``
``u_mask_store.u_clock_gate``       47         1       ``rst | sram_enable | (verify_request != 0) |
                                                       granted | read_issued | prefetch_issued |
                                                       mask_bus_valid_q``
``u_scrubber.u_clock_gate``         436        5       ``rst | enabled_q | (state != SCRUB_IDLE) |
                                                       event_valid_q``
Row writer gates, row pins          8 x 104    8 x 2   unchanged (``gate_request | gate_linger``)
==================================  =========  ======  ==================================================

The banks of each unit gate are the unit's registers less those listed below
and those of its other gates. The key gate serves ``cipher_key``, the slot
gates the keystream FIFO's ``slot`` entries, the tag gate ``tag_mask``, the IV
gate ``iv``, the encoder's entry gates ``input_fifo`` and ``output_fifo``, the
descriptor gates ``desc_far_q`` and ``desc_slot_q`` of one block, and the mask
store's data gate ``read_data_q``. A bank whose gate enable equals its load
condition (the slot, tag, encoder entry and mask data banks, 1,030 registers)
is written with no load condition in the RTL, so synthesis drops its hold
multiplexers, as in the row writers' mask FIFO entries. The row pin output
registers (``wr_valid``, ``wr_first``, ``wr_keepdyn``, ``wr_address``,
``wr_data``, ``rb_req``, ``rb_address``) move onto their row writer's gate.
Each of their loads (``bus_hit``, ``stream_valid``, ``start_readback``) is
already a term of ``gate_request``, and ``gate_linger`` passes the edge at
which the pulses return to 0, so that gate's enable is unchanged.

The registers that stay on the root clock are listed below with the reason.
They take 0.83 mW of flop clock pins in idle.

=================================================  =====  ==========================================================
Registers                                          Count  Reason
=================================================  =====  ==========================================================
Port inputs (readback 8 x 65, packet 33, key 36)   589    never gated, and they capture the events that open the
                                                          gates
Reset synchronizer and tree registers              19     they carry the reset that opens every gate
``key_ready``, ``pin_key_ready``                   2      ``key_ready`` toggles every other cycle while the key port
                                                          waits (:doc:`interface`, section 8.1)
``u_scrubber.enabled_q``                           1      it registers the scrubber's start condition and opens the
                                                          scrubber's gate
Status unit                                        50     the verify-error pipeline and the event arbiter, which
                                                          takes an event from any of 12 sources in the cycle after
                                                          it is raised (0.14 mW in idle)
=================================================  =====  ==========================================================

Some enables carry terms that are not work but settling. After the reset is
released, ``pkt_ready_q`` rises at F4 and ``pin_ready_q`` at F5 with no input,
hence ``~pkt_ready_q | ~pin_ready_q``. The decompressor's ``next_far_q``
follows ``far_q`` one edge later (``far_settled_q``), and ``peek_q`` falls one
edge after ``cmd_valid``. Every gate whose bank holds a register with a reset
has ``rst`` in its enable, so the gate passes every edge from E4 to F3
(:doc:`interface`, section 15) and the unit sees each reset edge. The gates
without ``rst`` serve data banks that have no reset in release 1.1 either, and
every read of them is qualified by a valid bit or count that the reset clears
(``fill``, ``tag_mask_valid``, ``input_count_q``, ``output_count_q``,
``frames_q``, ``read_issued``). A gate held off across a reset therefore holds
only data that nothing reads.

In shift mode ``scan_en`` opens every gate, so every flop shifts and every
flop stays on its chain, as in release 1.1. The die's test controller stops
both clocks while ``scan_en`` changes, and the ICG's latch is open while the
clock is low, so the first functional edge after shift follows each gate's
functional enable. During capture the enables are ordinary logic.

5.2 SRAM clock gating
---------------------

The staging wrapper ``cfg_sram_sp_256x64`` holds a gate of its own on its
clock input, with the macro's chip enable as its enable, so the six staging
macros and the mask macro are clocked only in cycles with a read or a write.
The unit passes the wrapper the root clock. The gate is the macro's clock cell
of section 6.5, placed beside its clock pin, so it replaces the BUFx12 of
release 1.1 and adds no branch. The gate carries no reset term. A macro can
still be written in the cycles up to E4, from registers that reset only at E4,
and nothing reads those words afterwards, because a reset discards both
staging blocks (:doc:`interface`, section 15).

The row macros get no gate of their own. Each stays on the x8 clone of its
row writer's gate, so its clock already stops whenever the row writer has no
work. A gate at the macro would also stop it between accesses inside a busy
row, which section 5.4 does not count, and its enable would take the
scrubber's read command across the block to a gate clocked two leaf stages
ahead of the row writer. ``cfg_sram_1r1w_128x64`` is therefore unchanged.

A read enabled in cycle c is performed at the edge that ends c, and its word
is at the macro's output through cycle c + 1. Staging takes read data only in
the cycle after an enabled read (``pipe_valid_q``) and the mask store only
under ``read_issued``, both at the edge that ends that cycle. If cycle c + 1
has no access, that edge does not reach the macro, and its output keeps the
word until the next access. The unit therefore takes the same word as in
release 1.1, where the macro was clocked and the simulation model turned its
output unknown only after that edge. The model in ``sim/`` keeps its output
when no edge arrives and needs no change. Output after a write is never used.

The gate must be no slower than the BUFx12 that it replaces, because staging
macro a0 arrived at 322.9 ps at run 14's tree stage, 7.1 ps under the tree
target. The table below gives the kit's SLVT cells at SS into the macro's
25 fF clock pin, for 20 to 40 ps of clock slew.

=========  ==================  ==================
Cell       Clock to output     Enable setup
=========  ==================  ==================
BUFx12f    32.1 to 36.3 ps     none
ICGx4      45.3 to 47.9 ps     38 to 45 ps
ICGx4DC    39.5 to 41.1 ps     not used
ICGx8DC    27.3 to 29.0 ps     68.1 to 76.7 ps
=========  ==================  ==================

Only ICGx8DC is as fast, so every macro gate is an ICGx8DC. It is clocked one
leaf stage (25 to 35 ps) ahead of the registers that launch the enable. Against release 1.1's
``ce_in`` path (the BUFx12's delay and 55 ps of derated setup), the enable
therefore has 45 to 58 ps less time. On run 16's database after its first
ECO round, timed at SS with extracted parasitics, every ``ce_in`` pin had at
least 117.2 ps of setup slack (``u_sram_b0``, from the encoder's
``output_read_q``), and the BUFx12 took its clock 33.7 ps after the net that
the gate will take it from. The enables therefore keep about 60 ps, and the first tree stage of release
1.2 gave at least 61.6 ps (``u_sram_b0``). An enable
that misses in release 1.2 is cut at a register beside the macro, and is never
met by clocking its gate later.

5.3 Gate checks
---------------

The checks below are needed by the bench in files of their own, since the
locked bench and its cases stay as they are. Each must be seen to fail once,
on the RTL with one enable term removed and with one enable delayed by a
register.

The open check compares each gated unit with its release 1.1 twin. The twin
is the unit's module at commit 5d1468e, the last before the gating, with every
module of its subtree renamed (the SRAM wrappers, ``cfg_clock_gate`` and the
cipher engine included), bound beside the unit and driven by the same inputs.
Its build fails if a twin instantiates a module of release 1.2. Every output
of each gated unit equals its twin's in each cycle in which the output's valid
signal is 1, and every register of a new gate's bank equals its twin in every
cycle of every bench case. A few registers load in every cycle without a load
condition and are read only under a valid bit, so they are compared only
while that bit is 1. They are listed below.

==============================================  ==============================================
Registers                                       Compared while
==============================================  ==============================================
``u_decomp.target_exists_q``                    ``peek_q`` is 1, the one cycle in which it is read
``u_decomp.far_exists_q``                       ``cmd_valid`` or the decompressor is not idle
``u_decomp.next_far_q``                         ``far_settled_q`` is 1
``u_scrubber.mask_q``, ``masked_q``             the scrubber is not idle
Encoder and scrubber stage registers            their stage's valid bit
==============================================  ==============================================

The consumer check covers the macro gates. The bench keeps a copy of each
staging and mask macro from the writes at its pins. In each cycle in which
staging's ``pipe_valid_q`` or the mask store's ``read_issued`` is 1, the
macro's last clocked read must be at the previous edge and its output must
equal the copy's word.

The shut check counts the edges that each gate passes in the windows below,
which must be 0.

====================================================================  ==========================================================
Window                                                                Gates that pass no edge
====================================================================  ==========================================================
Idle case (no input after reset), from edge F8                        every new gate of sections 5.1 and 5.2
Idle case, from edge F4 + RB_DRAIN + 2                                every row writer gate, the mask FIFO entry gates included
Scrubbing only, from a scrub case's second mark to its third          the gates of ``u_pkt_proc``, ``u_keystream``, ``u_decomp``,
                                                                      ``u_encoder`` and ``u_staging``, the cipher engine's and
                                                                      GHASH's gates, and the six staging macros' gates
====================================================================  ==========================================================

The idle window starts at F8, three edges after F5, which is the last edge
that the settling terms above pass (``pin_ready_q`` rises at F5). The reset
check is the converse. In every reset of every bench case, each gate with
``rst`` in its enable passes every edge from E4 to F3.

The scrub cases are the bench's ``scrub`` and the gate checks' own
``desync_scrub``. The second loads the 16 frames of class 3, then writes FAR
and only the first FDRI word of a frame before its DESYNC, so the scrubber
runs while the decompressor holds that word (:doc:`interface`, section 12).
Its ``half_q`` must be 1 and its ``index_q`` 0 in every cycle of the window.
The lone word keeps ``sts_busy`` at 1, so in this case alone the bench's rows
accept scrub reads while that word is the engine's only work. From release
1.3.1 the lone word no longer sets ``sts_busy``, and the gate testbench of
release 1.3.1 runs the case without that allowance.

The four-state reset run in Icarus (``make test-fourstate``) watches every
gated clock, 102 with one engine, and fails if the design holds a different
number of the kit's ICGs. A gate with ``rst`` in its enable is watched from
E4 and every other gate from E5, because its enable comes from registers that
reset at E4. Each gated clock must then stay known until 400 cycles after F4.

5.4 Power of release 1.2
------------------------

Release 1.1 gives 61.0 mW on the workload, 53.0 mW scrubbing only and
46.6 mW idle (``make power-modes``, TT, extracted, without the macro
estimate). The targets of release 1.2 are at most 18.6 mW idle and 26.5 mW
scrubbing only, and the workload not above 61.0 mW. The idle estimate is
built from run 17's breakdown of release 1.1.1's final database, with the
assumptions listed beside each row.

===========================  ========  ========  ============================================================
Idle, TT, mW                 1.1.1     1.2       Assumption
===========================  ========  ========  ============================================================
SRAM macro clock pins        18.83     0.00      no access in idle, so no macro gate opens
Shared tree                  2.85      3.31      the root tree and the branch cells, 274 branches then 304
                                                 (289 branch cells of the first tree stage of release 1.2 and
                                                 the 15 macro cells), and the 14 feed buffers of the macro
                                                 gates (section 6.5) at the mean branch cost
Unit subtrees                13.58     3.38      only the root groups run, 19 of release 1.1's 79 at its mean
                                                 (3.23 mW), and the gated subtrees as now (0.15 mW)
Flop clock pins              7.11      1.09      661 registers, the 520 readback port registers at the
                                                 1.75 uW that the bench's row models cause, the rest at 1.25
Closed ICGs                  0         0.05      78 new gates and macro gates at 0.7 uW
Registers, logic, macros     4.16      4.16      unchanged
Total                        46.53     12.0      target 18.6
===========================  ========  ========  ============================================================

Scrubbing only adds 6.46 mW over idle in release 1.1.1, 5.29 mW of it in the
row macros (run 17). With that addition unchanged, release 1.2 adds back the
clocks that the scrubber's work opens: its own gate (436 registers at
3.64 uW, 1.59 mW), the
mask macro while the scrubber reads its 48 mask words of each frame (about half
the cycles, 1.35 mW), the mask store (about half the cycles, 0.15 mW) and the
pin registers of the row being scrubbed (0.28 mW). That gives 12.0 + 6.46 +
3.37 = 21.8 mW against 26.5 mW, and 23.2 mW if the mask macro were clocked in
every cycle of a scrub.

On the workload every unit runs, and the estimate takes no credit for banks
that close between loads. The staging macros take 96 accesses for every frame
of 362 cycles, 4.4% of their cycles, which saves 15.4 mW of 16.14, and the mask
macro 95 (48 verify and up to 47 encoder reads), which saves 2.0 mW. The new
gates add about 1 uW each while open. The workload is therefore estimated at
about 44 mW, well under 61.0 mW.

Run 19, release 1.2's sign-off run, measured 10.23 mW idle, 19.77 mW
scrubbing only and 30.97 mW on the workload (``make power-modes`` on the
sign-off's TT extraction). Idle, the shared tree took 2.67 mW, the unit
subtrees 2.34 mW and the flop clock pins 1.06 mW, each under its estimate
above. The workload came in under the estimate, because the bank gates also
close between a unit's loads.

A gate at unit level ahead of the bank gates is not used. It would stop the
root tree's share of its groups, 7.2 uW a group of the 71 new groups
(0.5 mW in all), but it puts a second ICG in series, whose clock to
output delay is 35 to 58 ps at SS (ICGx2, 12 to 23 fF). Run 14 left 12.8 ps
under the 350 ps limit routed and 7.1 ps under the tree target of 330 ps, and
the tree would have to delay every other sink as much to hold the 80 ps skew.
The idle estimate meets its target with 6.6 mW to spare without it.

6. Floorplan and clocking
=========================

6.1 Outline
-----------

The outline is a rectangle 1.5 times as wide as it is tall, sized for a starting
utilization of 52%. Utilization is taken as the synthesized standard cells
(before scan, tree and repair) plus the macros, over the core area. The outline
was derived by ``make outline`` from the netlist of run 3 (72,468 cells with the
macros), as listed below, and is frozen at RTL freeze. Later netlists change the
utilization and not the outline.

=================================================  ========================================
Quantity                                           Value
=================================================  ========================================
Standard cells of run 3, by LEF size               9,387 um2
Staging and mask macros                            7 x 702.2 um2
Row macros                                         8 x 280.9 um2
Macros                                             7,163 um2
Core at 52%                                        31,827 um2
Die height H, from (1.5H - 4.32)(H - 4.32) = core  149.26 um
Die height, rounded to a multiple of 0.54 um       149.04 um
Die width, 1.5H                                    223.56 um
Core margin on each side                           2.16 um (8 rows)
Core                                               x 2.16 to 221.40 um, y 2.16 to 146.88 um
Core size                                          219.24 x 144.72 um (31,728 um2)
Utilization                                        52.2%
=================================================  ========================================

Rounding the height to whole pairs of rows makes the width a multiple of 0.81 um
(15 sites), so that rows and sites stay on their grid. The floorplan step of run
3 reported an effective utilization of 0.522. The coordinates below are those of
the die, whose origin is its south-west corner. The core centre is at (111.78,
74.52).

The RTL is frozen at commit 1c7d546, with one cipher engine (``CIPHER_ENGINES``
= 1). Its synthesis in run 7 has 72,406 standard cells (9,374 um2) besides the
15 macros, and a starting utilization of 52.12% by ``scripts/utilization.tcl``.
The outline is frozen with it: die 223.56 x 149.04 um, core 219.24 x 144.72
um, 1.5 to 1. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

One RTL change has been made since. Commit 8bf80f2 resets the scrubber's
event code register, because the sign-off's rtl check found that synthesis
had tied its bit 2 to 1, as the register had no reset and every load sets
that bit (run record of run 10, section 'RTL comparison'). The same commit
maps arrays to flops ahead of synthesis and keeps the state machines'
encoding, so that every register keeps its RTL name and meaning. Synthesis of
that commit has 72,513 standard cells besides the macros, 107 more than
before, and 43 um2 more cell area. Run 11's rtl check passes on it.

6.2 Regions and macros
----------------------

The floorplan follows the data flow from the west edge to the centre and on to
the north and south edges. The regions are listed below.

=================  =========================================================================
Region             Contents
=================  =========================================================================
West, x < 60 um    pin registers of the packet, key and status ports, packet processor,
                   keystream, the cipher engine, GHASH, decompressor, encoder
Middle band        six staging macros in three back-to-back pairs, x from 72.3 to 196.7 um
                   and y from 49.3 to 91.3 um, staging control and read mux at the channel
                   mouths
North band         row macros 0 to 3 flush with the north core edge with their row writers,
                   mask macro and mask store between row macros 1 and 2
South band         row macros 4 to 7 flush with the south core edge, mirrored about x, in
                   the same columns, with their row writers
Centre channel     verify-error OR stage and the clock tree root, in a strip from x = 108.8
                   to 114.8 um
=================  =========================================================================

The macros are placed by ``flow/floorplan.tcl``, which finds them by instance
name, at the lower-left corners below.

================  ============================  ===========  ================================================
Macros            Owner                         Orientation  Lower-left corners (um)
================  ============================  ===========  ================================================
Rows 0 to 3       ``u_row_writer_0`` to ``_3``  N            x = 25.385, 80.195, 135.005, 189.815, y = 113.28
Rows 4 to 7       ``u_row_writer_4`` to ``_7``  FS           x as rows 0 to 3, y = 2.184
Mask              ``u_mask_store``              N            x = 103.42, y = 104.88
Staging a0 to a2  ``u_staging``                 N            x = 72.34, 117.78, 163.22, y = 49.344
Staging b0 to b2  ``u_staging``                 FN           x = 89.06, 134.50, 179.94, y = 49.344
================  ============================  ===========  ================================================

The core is cut into four columns of 54.81 um. Row macro N (8.36 x 33.6 um) is
centred in column N mod 4, flush north for rows 0 to 3 and flush south,
mirrored about x, for rows 4 to 7. The mask macro (16.72 x 42.0 um) is flush
north and centred on the line between columns 1 and 2, which is the core's
centre line. Its pins face 14.9 um of open core toward row macro 1, and the pins
of row macro 2 face the same width toward the back of the mask macro. Macros
keep N, FN, S or FS orientation, so that their M4 pins stay horizontal.

The staging band is one macro height (42.0 um), placed midway between the top of
the south row macros (35.76 um) and the bottom of the mask macro (104.88 um), so
that about 13.5 um of core remain below and above it for logic. Each pair is a
block A macro in N orientation with its pins west and a block B macro in FN with
its pins east, back to back, so that every pin edge faces a channel of 12 um (at
least 10 um is required). The channel between the first and second pairs is
centred on the core centre. Three pairs of 33.44 um and four channels take
148.3 um, from x = 60.34 to 208.66 um, and the last macro ends 24.7 um from the
east core edge, of which 12 um are its channel.

The band is not packed flush east. With its east channel at the core edge it
would span 73.1 to 221.4 um, and the core centre would fall inside macro b0
(x = 101.80 to 118.52 um), where neither the clock root nor the OR stage can go.
That is the failing case of finding R2 in :doc:`design_review`. The floorplan
script stops if the band leaves less than one channel width at the east edge.

Rows are cut 2.0 um around every macro, and from any gap under 10 um between
two macros stacked in y, because such a gap holds only short rows that are hard
to reach. The narrowest such gap in this floorplan is 13.5 um, so only the halos
are cut. Soft placement blockages cover the four staging channels for the height
of the band, so that global placement keeps them free while legalization may
still use them. Logic in the channels leaves global routing short of tracks at
their mouths. The centre channel keeps a strip of 6 um free down its middle
(x = 108.78 to 114.78 um) for the OR stage and the clock root. Partial
blockages are not used, because the detailed placer treats them as hard ones.

The staging bus is one 64-bit broadcast from the band to all eight row writers,
with a register stage in each band. Row macros 0, 3, 4 and 7 lie farthest from
the core centre, about 120 um away, and that hop has a full cycle. The
verify-error path has a register at each hop: row pin, compare at the row, OR
stage in the centre channel, and output register at the west edge.

6.3 Pins
--------

Each row has 169 pins, so the north and south edges carry 676 pins each on M5. A
row's pins are spread in name order over its macro's column, less 1 um at each
end (52.8 um), at a pitch of 0.31 um (six to seven M5 tracks). The west edge
carries 141 pins on M4, placed as listed below.

=========================================  =====  ===================
Pins                                       Count  y (um)
=========================================  =====  ===================
``cfg_clk``, ``scan_clk``, ``rst_n``       3      73.0 to 76.0
Packet and key ports                       71     78.5 to 145.0
Status and scan ports                      67     4.0 to 70.5
=========================================  =====  ===================

Each group is spread evenly in name order, so that buses keep their bit order.
The east edge has no signal pins, because the fabric clock spine runs there.
Signals route on M2 to M7 and the clock on M4 to M7, and M8 and M9 carry only
the power grid.

6.4 Timing budget
-----------------

A 1.0 ns cycle at the SS corner (0.63 V, 100 C, 5% OCV) leaves about 800 ps of
logic, derived below. Clock-to-Q and setup are estimates for the kit's scan
flop.

===========================================  ========
Item                                         ps
===========================================  ========
Period                                       1,000
Setup uncertainty                            -30
Clock-to-Q (estimate)                        -60
Setup time (estimate)                        -25
OCV on 600 ps of unshared clock path (5%)    -30
Left for data                                855
Logic after the 5% data derate               about 800
===========================================  ========

That is 20 to 25 gate levels between flops. The AES round (S-box, ShiftRows,
MixColumns and AddRoundKey, with the next round key in parallel) is the critical
loop, and the GHASH digit with its reduction is the second. If the round misses
after placement, each engine becomes a two-stage round with two counter blocks
interleaved (29 cycles for two blocks), which keeps it under 15 cycles a block.

The port budgets are counted from the mean clock arrival at the registers. A
port register may sit up to 40 ps (half the skew window) from the mean, and the
table below gives what is left for the path between pin and register.

=================================================  ===========  ===========
Interface                                          Budget       Left inside
=================================================  ===========  ===========
``pkt_valid``, ``pkt_data`` in                     350 ps       555 ps
``key_*`` in                                       500 ps       405 ps
``rowN_rb_valid``, ``rowN_rb_data`` in             550 ps       355 ps
``pkt_ready``, ``key_ready``, ``sts_*`` out        400 ps       470 ps
``rowN_*`` out                                     550 ps       320 ps
=================================================  ===========  ===========

Every port has a register at the pin, so these paths are a few micrometres
long, and the binding limits at the ports are skew and hold.

6.5 Clock tree
--------------

``cfg_clk`` and ``scan_clk`` enter at the middle of the west edge (y = 74.52
um). Each pin drives one BUFx24 beside it, and that buffer drives about 108 um
of double-width, double-spacing wire to the clock multiplexer, which is placed
in the strip of the centre channel at the core centre. The multiplexer's output
is the root of the tree. Every cell on the clock path is SLVT: the trunk
buffers, the multiplexer, the clock gates (at x2), the tree buffers (BUFx16f
and BUFx24) and the macro clock cells. Clock cells are under 2% of all cells,
so this costs little of the SLVT share (section 6.7).

Below the root, every branch has the same form. A clock gate that clocks more
than 96 registers is cloned, each copy taking a compact group split at the
median along the longer side. The registers that hang on the root itself
(5,601 in run 9) are split the same way into groups of at most 96, each behind
one BUFx12f at its centre. Each branch cell, gate or group buffer, drives a
group of at most 96 registers, for which the tree builder adds two levels.
Without the groups, the root's registers got a four-level tree of their own,
which the tree builder balanced against the gated branches with chains of
delay buffers (about 115 ps in run 8).

A clock gate's or root group's registers that lie on both sides of a macro are
split at the macro's middle before the tree is built, so that the gate or group
buffer, its subtree and its registers keep to one side; a gate that a macro
parts from its registers moves to their centre. Every macro's obstructions
reach M4, and a clock wire across one was routed round it. In run 11, row
writer 1's gate stood east of the mask macro and its first buffer west of it
(95 um of wire for a 23 um gap, 46 ps late). Run 13 applied the rule to macros
at least 12 um wide only, and its row writers came late at their own row
macros (8.4 um wide): row writer 6's gate drove its first buffer across its
row macro through 60 um of wire round the macro's end for a 14 um gap, 43 ps
later than the model. The rule therefore covers every macro. It raises the
gates and group buffers on the root net from 183 (run 13) to 259 (107 gate
clones, 78 root groups, on run 13's placement). The tree builder is given no
sink clustering: up to run 13 no net was large enough for it to apply, and on
the 259 branch cells it built nine leaf buffers that each drove up to 28 gates
over 90 to 117 um, about 40 ps more insertion than a plain H-tree. The
floorplan check holds the tree stage's database to the rule before global
routing; on run 13's tree it finds 76 groups across a macro.

The SRAM clock pins are taken off the clock nets before the tree is built and
put back after, each on a cell of its own beside the pins. A staging macro and
the mask macro get a BUFx12 fed from the net that feeds the nearest leaf
buffer, so that the macro is clocked with its registers. A row macro gets a
clone of its row's clock gate at x8 drive, since its two clock pins load 50 fF,
and the clone, about one buffer stage slower than a leaf buffer, is fed one
level higher.

From release 1.2 the clock cell of each staging and mask macro is its
wrapper's gate (section 5.2), an ICGx8DC beside the clock pin. The tree stage
keeps it as the macro's only clock cell and makes no clone of it. Release
1.2 gates the staging registers, so the remaining root groups lie at the core
edges and below the staging band, and the nearest ungated leaf lies 15 to
55 um from a staging macro's pins. Fed from that leaf, as the BUFx12 was,
``u_sram_a2`` arrived at 337.3 ps at the first tree stage, over the 330 ps
target, and the leaf's own registers came late with it. Each macro gate is
therefore fed from the root-tree net of the nearest gate or group buffer,
through a BUFx12f and a BUFx24 beside the gate, which stand in for a branch
cell and the first level below it. These 14 buffers run in every cycle. Row
macros keep the x8 clone of their row's gate, fed from the nearest leaf with
no macro in between.

Release 1.2 adds 71 groups of new gates (section 5.1) and leaves 19 root
groups. The root net then carries 289 branch cells besides the 15 macro
cells, against 259 in run 14. Every new gate hangs from the root net as the
gates of release 1.1 do, with two tree levels below it, so the tree keeps its
depth. No gate is placed ahead of another, because a second ICG in series
adds 35 to 58 ps at SS to the sinks below it (section 5.4).

The tree builder balances the branches below the root with delay buffers,
and for a branch of a few registers it also builds two levels of
single-load buffers. Its estimate overshot for such branches. In run 19 root
group 13 (two registers of row writer 6) sat behind two delay buffers and two
single-load levels and ended the routed window at 345.3 ps. Once the tree is
built, the tree stage therefore times it with the M6 model and moves the
latest branches up. A delay buffer whose sinks all arrive more than 12 ps
after the mean is bypassed, and a gate or group buffer whose sinks all do
takes its clock from the net above its feeding buffer, latest first. Nothing
moves that would put a sink within 2 ps of the window's earliest, or leave
one of its registers under 20 ps of setup slack, since an earlier clock takes
that register's capture time. The setup rule keeps the cipher engine's
registers, which end the critical paths, where they are.

Two ways to build small branches with fewer levels were tried first on one
placement (run 20). Held off the tree and fed from the net above the nearest
ungated leaf, the 30 branches of at most 8 registers arrived 10 to 25 ps
after the leaves' registers, and the tree builder balanced the rest of the
root tree differently, which put a decompressor group at 342.5 ps. Fed one
level higher, they ended the window at 344.5 ps with 83.2 ps of skew. Both
were dropped. The table below gives the tree stage of each trial on the same
placement, with the M6 model.

=============================================  ===============  =======  ==========  ============
Tree stage of run 20, SS                       Window           Skew     Setup WNS   Hold buffers
=============================================  ===============  =======  ==========  ============
Release 1.2's tree stage                       280.4-327.4 ps   47.0 ps  +12.6 ps    6,466
Small branches held off, fed above a leaf      281.0-342.5 ps   61.5 ps  +18.5 ps    6,561
Delay buffers bypassed                         280.4-325.0 ps   44.6 ps  +20.2 ps    6,411
Same, with the chains ordered by group         280.4-325.0 ps   44.6 ps  +15.7 ps    1,296
Late branches moved, no setup rule             280.4-322.7 ps   42.2 ps  +5.5 ps     1,336
Late branches moved with the setup rule        281.1-324.4 ps   43.3 ps  +10.1 ps    1,441
=============================================  ===============  =======  ==========  ============

All registers and SRAM clock pins share one window of 80 ps at SS, limited to
350 ps, so a macro clocked early for its inputs' hold may lead the latest
register by at most 80 ps. The registers alone spread over about 50 ps at the
tree stage, and the routed clock adds up to 10 ps at either end (see below),
so a macro may lead the mean register arrival by at most about 80 - 25 - 10 =
45 ps, and by less where its own group is late. One level of lead (a BUFx24
stage and its leaf wire, 25 to 35 ps) fits that bound only where the macro's
nearest leaf is itself at the mean. The staging macros lie near the root, and
their leaves were early already, so one level put them 86 ps ahead of the
latest register in run 11. The macros therefore take no lead. Their inputs'
hold time (about 50 ps at every corner) is met by hold repair with data-path
delay, which the hold budget of section 6.6 already counts.

The limits are 350 ps of insertion and 80 ps of skew at SS over every register
and SRAM clock pin. The tree stage estimates clock wires with the M6 layer's
resistance and capacitance. Against run 11's routed and extracted clock, an M5
model put every group 20 to 25 ps late, and the M6 model put each group's
earliest and latest register within 10 ps of the extracted figure, apart from
groups whose wires went round a macro. ``scripts/clock_table.tcl`` gives each
flop group's and each macro's figures, with the M6 model before routing and
extracted parasitics after, and ``runs/`` holds the tables of each run. The
table below compares run 11's tree stage with the trial of the wide-macro rule
on the same placement, and run 13's tree stage with the trial of the rule over
every macro (114c5d4) on run 13's placement, all with the M6 model.

=====================================  ===============  ===============  ===============  ===============
Tree stage, SS, M6 clock wire model    Run 11           Trial (a0fccc0)  Run 13           Trial (114c5d4)
=====================================  ===============  ===============  ===============  ===============
Insertion, registers and SRAM pins     264.5-332.1 ps   286.8-332.8 ps   279.5-337.1 ps   281.4-323.1 ps
Skew                                   67.6 ps          46.0 ps          57.6 ps          41.8 ps
Hold buffers after repair              5,830            5,820            not taken        not taken
=====================================  ===============  ===============  ===============  ===============

Run 11's routed block was clocked between 258.7 and 394.9 ps at SS with
extracted parasitics (skew 136.1 ps). Row writer 1's registers reached 394.9 ps
through the wire round the mask macro, and the staging macros opened the window
at 258.7 ps.

Run 13, with the wide-macro rule, was clocked between 279.5 and 337.1 ps
(57.6 ps) at its tree stage and between 280.8 and 376.9 ps (96.0 ps) once
routed and extracted. The staging macros lay inside the window, and every
group's earliest register came within 10 ps of the model. The latest registers
of row writers 1, 5, 6 and 7 and of the scrubber came 18 to 43 ps later than
the model. A trace of each one's clock path, tree stage against extracted,
found the cause: row writer 6's gate to its first buffer (13.9 um apart,
either side of the row macro) was routed up to y = 51 um and back, past the
macro's end, and reached the buffer 32 ps late with 94 ps of slew; row writers
5 and 1 had the same crossing at their mask-entry gates, and the scrubber's
group buffer hung on a tree net that crossed row writer 6's macro. Hence the
rule over every macro above.

Run 14, with the rule over every macro, was clocked between 281.3 and
322.9 ps (41.7 ps) at its tree stage and between 277.7 and 337.2 ps (59.5 ps)
once routed and extracted, inside both limits. Every group's latest register
came within 10 ps of the model apart from row writers 3 (+18.7 ps) and 2
(+11.4 ps) and row 5's port registers (+16.8 ps); the run record holds the
group table.

Run 26 (release 1.4) was clocked between 275.4 and 326.4 ps at its tree
stage and up to 345.1 ps once routed and extracted. Row writers 4, 5 and 6
ended the window. Two tree nets east of row writer 6's macro fed buffers
west of it, and global routing took both up over a staging macro and back
in place of across the 13.5 um channel between the row macros and the
staging macros: ``clknet_3_4_0_clk`` ran 86 um between buffers 42 um apart.
The tree stage draws clock wires straight, and moving late branches cannot
mend such a detour, since a branch moved onto the detoured net slows it
further (runs 28 and 29). The routing stage's global routes now weigh the
layers' resistance (``-resistance_aware``). On run 26's tree stage that took
the detour out and the global route's estimate of the latest clock sink from
383.3 to 335.3 ps. Run 30, whose tree stage differs from run 26's only by
a gate clone without load that it removes, was clocked up to 333.5 ps (skew
56.5 ps) after detailed routing and up to 333.1 ps (56.1 ps) in its final
database, both extracted. Run 31, with the same flow on the netlist of the
mask port change, was clocked up to 328.1 ps (59.5 ps) in its final
database.

6.6 Hold
--------

Hold is checked at the SS and FF corners with 8 ps of uncertainty. At FF an
input may change at the mean clock arrival (minimum input delay 0), while its
register may be clocked up to 40 ps later. With the uncertainty and the flop's
hold time, each port input needs about 50 ps of added delay, about five hold
buffers. The fakeram and fakeregfile inputs need about 50 ps at every corner.
The kit's hold-buffer cells (HB1 to HB4) are allowed. The estimate below is
held against the limit of 10% of cell area.

===================================================  ==========  =======  ========
Endpoints                                            Count       Buffers  um2
===================================================  ==========  =======  ========
Port inputs (8 x 65 readback, 69 packet and key)     589         2,945    172
Macro inputs (7 x 74, 8 x 80, write mask tied)       1,158       5,790    338
Scan chain hops, 0.28 a flop                         12,289      3,441    200
Total (HB1xp67, 0.058 um2 each)                                  12,176   706
===================================================  ==========  =======  ========

The flop count is that of run 3, which has 9,387 um2 of standard cells, so
the hold buffers would take about 7.5% of cell area, and less once scan, tree
and repair add their own.
The SRAM clock pins stay on the register tree, which keeps the macro inputs'
hold short. The cell count is the tighter limit.

A scan hop between registers of two clock groups needs hold delay in shift
mode even where both are clocked at the same time, because their clock paths
part at the root and the 5% derates count on some 200 ps of each. Up to
release 1.2 the chains were stitched by location alone. On the tree stage of
a rebuild of release 1.2 (run 20), 7,378 of the 12,073 hops joined two
groups, and those hops took all but one of the 5,475 hold buffers at scan
inputs. Release 1.3 stitches each chain's region group by group, the groups
as the tree stage forms them (``flow/clock_groups.tcl``), in serpentine order
of their centres and each group's registers in serpentine order from the end
of the previous group. On the same placement the tree stage then found 1,147
hold misses instead of 6,315 and inserted 1,296 hold buffers instead of
6,411. The chains' wire grew from 22.8 to 36.4 mm. The 12,176 buffers of the estimate added to the 72,468
synthesized cells give about 84,600 cells, inside the ceiling of 100,000.

6.7 Threshold voltages
----------------------

LVT is the default and gives the flops. The clock path is SLVT (section 6.5).
Elsewhere SLVT is swapped in only on paths that miss in LVT, and at most 35%
of cells may be SLVT (about 25,400 of the 72,468 of run 3). The cipher engine and the 16-bit GHASH take
about 20,200 cells in unit synthesis, about 28% of that count, so both could go
to SLVT whole within the limit. Run 3's placed netlist has 3,748 SLVT cells of
76,945 (4.9%). These shares are estimates until the routed runs
measure them.

6.8 Power grid
--------------

The power estimate is 60 to 80 mW of logic plus 52 mW of macros at full
activity, about 3.4 to 4.0 W/mm2 averaged over the die and about 7.5 W/mm2 over
the cipher logic. The grid is sized for the cipher region's density everywhere,
at the SS supply of 0.63 V. There, J = 7.5 W/mm2 / 0.63 V = 11.9 uA/um2, and the
3% limit is 18.9 mV for each net. The M9 straps are the block's supply pins, so
the drop is counted from M9 down.

A strap of resistance r per micrometre that carries a uniform current i per
micrometre, fed by the layer above at a pitch L, drops r i L²/8 midway between
feeds. A strap of one net feeds a band as wide as its pitch, so i is J times the
pitch. The resistances are the platform's figures for minimum width, scaled to
the strap width, with M1 and M2 in parallel for the rails. M8 has no platform
figure and is taken at 0.7 ohm a square, which errs high. The grid and its
drops are listed below, with widths and pitches per net.

============  ===  ==========  ==========  ==========  =========  ======  =========
Layer         Dir  Width (um)  Pitch (um)  r (ohm/um)  i (uA/um)  L (um)  Drop (mV)
============  ===  ==========  ==========  ==========  =========  ======  =========
M1, M2 rails  H    0.018       0.54        28          6.4        10.8    2.6
V2 to V4                                                                  1.0
M5            V    0.216       10.8        2.14        128        5.4     1.0
M6            H    0.288       5.4         1.32        64         10.8    1.2
M7            V    0.544       10.8        0.74        128        10.8    1.4
M8            H    1.6         10.8        0.44        128        21.6    3.3
V5 to V8                                                                  1.5
M9            V    1.6         21.6                                       pins
============  ===  ==========  ==========  ==========  =========  ======  =========

The rails, their vias and M5 drop 4.6 mV (0.7%), and M6 to M8 with their vias
7.4 mV (1.2%). The grid drops 12.0 mV (1.9%) in all, which leaves 1.1% of the
limit. The via rows are allowances. Charging every cut of the built arrays with
the platform's resistance for one cut, although V4 and V5 use bar cuts up to
288 nm long, gives 1.3 mV and 2.4 mV instead, and 13.2 mV (2.1%) in all. M6 and
M7 carry straps of their own, because a via stack from M5 to M8 leaves M6 pads
wider than the 640 nm of rule M6.W.2.

Each macro has a grid of its own, M5 straps 0.12 um wide every 2.16 um over the
macro and 1 um around it, because the core's 10.8 um pitch can miss an 8.36 um
regfile. These straps reach the macros' M4 supply pins through the project's own
via (``sram_via45``), whose M4 pad is 72 nm tall inside the 96 nm pin. The
generated via filled the whole pin height, and an M4 width of four minimum
widths is flagged by rule M4.W.3. A 256x64 macro draws about 9 uA/um2 (4 mW over
702 um2), less than the cipher logic. A regfile draws about 17 uA/um2 (3 mW over
281 um2), which is more, but only over 8.36 um of each strap span. Its excess,
taken on top of the cipher density, adds about 2 mV on M6 to M8, which the
margin covers.

No IR analysis has been run. Every drop in this section is derived by hand, and
the sign-off ``ir`` check will replace them with measured figures.

6.9 Spare cells
---------------

The block carries spare cells, so that a functional change after hand-off can
be made in metal alone. They are placed in groups on a grid at the floorplan
stage (``flow/spare_cells.tcl``, run after the power grid) and are fixed,
dont_touch and wired only to their supplies and to a tie cell, so that every
later stage leaves them where they are. All spare cells are LVT, the design's
default, at x1 or x2 drive. The cells of one group are listed below.

=====================  =====  ===================================================
Cell                   Count  Use
=====================  =====  ===================================================
NAND2x1, NAND2x2       1, 1   two-input NAND
NOR2x1, NOR2x2         1, 1   two-input NOR
INVx1, INVx2           2, 1   inverters
AOI21x1, OAI21x1       1, 1   and-or-invert and or-and-invert
BUFx2                  1      buffer
AO22x1                 1      multiplexer, with one INVx1 for the select
SDFHx1                 1      spare register
TIELOx1                1      holds every input of the group low
=====================  =====  ===================================================

The kit has no MUX2 cell in its Liberty or LEF views, so a multiplexer is
made of the AO22x1 and one of the INVx1 cells (Y = S B + S' A). Each group
has one spare register, an SDFHx1, because every register of the design is
an SDFHx1 and a spare of the same cell can be stitched into a scan chain in
metal. The scan stitch leaves the spare registers out of every chain.

Every input of a group, the register's CLK, D, SE and SI included, is tied
low through the group's own TIELOx1, and every output is left open. A spare
register therefore has no clock, and the tree builder never sees it. An ECO
that uses it connects its CLK to the nearest leaf net of the register tree,
which adds one load to an existing leaf buffer, and no tree buffer is added
or moved. In run 21 the tree stage left all 135 spare clock pins on their tie
nets, with the same 12,089 registers on the clock nets as the build without
spares. The spare registers carry dont_touch like the other spare cells, and
the tree builder did not stop on them.

The grid pitch follows from the delay that an ECO's new wire may add at SS.
A spare at a Manhattan distance d from the logic it changes adds about d of
wire from the existing net to its input and d from its output back to the
sink. Each micrometre of either wire loads its driver with 0.173 fF (the
flow's signal wire model, with 32 ohm/um). The NAND2x1 LVT cell at SS rises
5.1 ps later per fF of load at 20 ps of input slew (27.9, 42.6 and 71.8 ps
at 2.88, 5.76 and 11.52 fF), so the spare's output costs 0.88 ps/um, and an
existing x1 driver at the input costs as much. The distributed resistance
of both wires adds 0.0055 d² ps. The ECO's wire is allowed 30 ps at SS, a
small part of the 1,000 ps cycle that leaves a typical control path its
slack. The figures are listed below.

=================================================  ==========================
Quantity                                           Value
=================================================  ==========================
Delay of the ECO's wires at distance d             1.77 d + 0.0055 d² ps
Allowance at SS                                    30 ps
Largest distance from any logic cell to a group    16 um (29.7 ps)
Grid pitch                                         15 um
Grid                                               15 x 10 cells of 14.62 x
                                                   14.47 um over the core
Farthest point of a cell from its centre           14.54 um
=================================================  ==========================

On a square grid the farthest point of a cell lies one pitch from its centre
in Manhattan distance. The pitch of 15 um leaves about 1.5 um of the 16 um
limit for a group that a tap cell, a row end or a macro halo sets off its
grid point. Each group goes to the free spot nearest its grid point, with
its centre inside the point's cell. A spot lies in two abutting rows, on the
site grid and clear of macros and their halos, tap cells and placement
blockages. A cell with no such spot takes the nearest spot inside a staging
channel's soft blockage, and a cell that is all macro and halo gets no
group. A trial of the grid without those channel groups, on the placement
of the build without spares, left 65 cells of the channel between the
second and third staging pairs and of the east channel up to 28.2 um from
the nearest group, most of them placement buffers. A group without wires
takes none of the tracks that the blockage keeps free at the channel mouths.

The floorplan check holds every placed database to the grid: each group
must hold the whole mix and be fixed, and no placed logic cell may lie more
than 16 um from a group's centre. Global placement leaves some cells over a
macro until legalization moves them, and those are left out of its figure.
The grid in run 21 gives the figures below, inside the frozen outline.

==================================================  ==============================
Figure (run 21)                                     Value
==================================================  ==============================
Grid points                                         150
Points skipped, cell all macro and halo             15
Groups                                              135, 6 of them in staging
                                                    channels
Spare cells                                         1,755 (13 a group)
Spare cell area                                     196.8 um2 (1.458 um2 a group)
Starting utilization without and with the spares    51.06%, 51.68%
Farthest logic cell from a group, global placement  15.67 um
Farthest logic cell from a group, tree stage        15.04 um
==================================================  ==============================

The placement of run 21 is shown below, with the spare cells in magenta.

.. figure:: spare_cells.png

   Placement of run 21 with the spare cells

7. Budgets
==========

The budgets that the design must meet are listed below. Rows marked own are
measured by the project's own scripts.

==================================================  =================================  ========================
Item                                                Target                             Measured by
==================================================  =================================  ========================
Setup at SS, 0.63 V, 100 C, 5% OCV                  not negative, 30 ps uncertainty    signoff
Hold at SS and FF                                   not negative, 8 ps uncertainty     signoff
Clock insertion at every flop and SRAM clock pin    at most 350 ps                     own, per flop group and
                                                                                       macro, per run
Clock skew over the same pins                       at most 80 ps                      own
Hold buffer area                                    under 10% of cell area             own
SLVT cells                                          at most 35% of cells               own
Starting utilization                                52%                                own, in CI
Logic cell to the nearest spare group               at most 16 um                      own, in CI
Static IR drop                                      at most 3% per net                 signoff
Readback word to ``sts_verify_error``               at most 5 cycles                   bench assertion
Frame interval x engine count                       at most 384 cycles                 signoff goal
Cells                                               about 50,000 (ceiling 100,000)     signoff
Idle power, TT, extracted, no macro estimate        at most 18.6 mW                    own, ``make power-modes``
Scrubbing-only power, the same way                  at most 26.5 mW                    own, ``make power-modes``
Workload power, the same way                        at most 61.0 mW                    own, ``make power-modes``
==================================================  =================================  ========================

7.1 Flow margins
----------------

The flow closes to targets tighter than the budgets above, so that the
sign-off's own extraction and the spread between two builds cannot turn a
pass into a miss. Each margin is derived from the largest difference seen
between the flow's figure and the sign-off's, or between two builds of the
same sources, in runs 13 to 15. The tree check stops the flow on a clock
window over its targets, and the ECO stage's last session stops it on a slew
over its target. The setup and hold targets are the repair margins of the ECO
stage, and its last session reports both figures.

=====================  ============  ===========  ==========  =================================================
Figure                 Stage         Budget       Target      Largest difference seen
=====================  ============  ===========  ==========  =================================================
Slew                   placement,    320 ps       256 ps      a net that placement left under the limit
                       tree                                   reached 340.4 ps routed (run 15)
Slew                   ECO, last     320 ps       288 ps      sign-off's worst pin 317.5 ps in run 14 and
                       round                                  340.4 ps in run 15, from the same sources
Setup at SS            ECO           0            +10 ps      flow against sign-off 0.0 ps (runs 13 and 14),
                                                              build against build 0.6 ps (runs 14 and 15)
Hold at SS and FF      ECO           0            +15 ps      the flow's FF session read 3.6 ps under the
                                                              sign-off (run 14)
Clock insertion        final         350 ps       340 ps      the flow's margin for the hand-off
Clock skew             final         80 ps        70 ps       the flow's margin for the hand-off
Clock insertion        tree          350 ps       328 ps      routing added 11.1 ps (run 16), and 10.3 ps in run
                                                              19 past root group 13 (section 6.5)
Clock skew             tree          80 ps        55 ps       routing added 12.6 ps (run 16), and 12.3 ps in run
                                                              19 past root group 13
=====================  ============  ===========  ==========  =================================================

The slew targets are 80% and 90% of the Liberty limit. The placement and tree
stages repair to 80%, because a routed wire runs longer than its placement
estimate. The ECO stage repairs to 90% on extracted parasitics, and its last
session extracts the result again and fails on any pin over 288 ps at SS or FF.
The setup target is twice the 5 ps of release 1.1, since the last ECO round
times its new cells without their wires. The final clock window is held 10 ps
inside each limit, so that an ECO's few new loads and a second build's spread
stay clear of it, and the own clock table checks the final database against 340
ps and 70 ps. The tree targets leave under those the largest routing addition
seen on a tree that the tree stage still builds, 11.1 ps of insertion and 12.6
ps of skew in run 16. Run 19's routing added 17.9 ps and 19.9 ps, but only 10.3
ps and 12.3 ps past root group 13, whose two registers sat behind two of the
tree builder's delay buffers and two levels of single-load buffers. The tree
stage now moves such a branch above its delay buffer (section 6.5). Run 13's
routing added 39.8 ps of insertion, but that was before clock groups were split
at every macro (section 6.5).

Run 16 closed inside every target. Routing added 11.1 ps of insertion (322.7
to 333.8 ps) and 12.6 ps of skew (45.5 to 58.1 ps) to the tree stage's
window. The ECO stage's last session read setup +14.4 ps and hold +15.0 ps,
equal to the sign-off's at SS and FF, and the sign-off's worst slew was
287.4 ps against the ECO target of 288 ps.

Run 19 (release 1.2) also closed inside every target. Routing added 17.9 ps
of insertion (327.4 to 345.3 ps) and 19.9 ps of skew (47.0 to 66.9 ps), so
the routed window used nearly all of the 20 ps that the tree targets leave.
The ECO stage's last session read setup +24.7 ps and hold +15.0 ps, equal to
the sign-off's, and the sign-off's worst slew was 284.7 ps.

Run 23 (release 1.3) met the final targets on build G's database, with
331.8 ps of insertion and 61.2 ps of skew. Routing added 9.6 ps of insertion
(322.2 to 331.8 ps) and 16.1 ps of skew (45.1 to 61.2 ps). The skew's
addition was 1.1 ps over the 15 ps that the tree target leaves, and the tree
stage's window, 9.9 ps under its target, took it up. The ECO stage's last
session read setup +33.5 ps and hold +14.7 ps, 0.3 ps under the hold target.

Run 26 (release 1.4) missed the final insertion target. Routing added 18.7
ps of insertion (326.4 to 345.1 ps) and 18.2 ps of skew (51.0 to 69.2 ps),
because two tree nets went round a staging macro (section 6.5). Run 30, with
resistance-aware global routing on the same tree, met both final targets:
routing added 6.7 ps of insertion (326.4 to 333.1 ps) and 5.1 ps of skew
(51.0 to 56.1 ps). Its ECO stage's last session read setup +16.3 ps and hold
+15.0 ps, equal to the sign-off checks' at SS and FF, and their worst slew was
286.7 ps.

Run 31 (release 1.4 with the mask port change) met the final targets with
328.1 ps of insertion and 59.5 ps of skew. Routing added 8.5 ps of insertion
(319.6 to 328.1 ps) and 13.5 ps of skew (46.0 to 59.5 ps). The ECO stage's
last session read setup +14.0 ps and hold +15.0 ps. The sign-off read +14.0
ps and +14.8 ps at SS and FF, and its worst slew was 287.3 ps.

8. Verification
===============

The sign-off's bench sees the block only at its ports, with cases that the
reference model generates (:doc:`model`, section 5). The clock gate checks of
``make bench`` reach into the units, so they stay out of the sign-off's runs,
and so do the gate checks of release 1.2 (section 5.3).

Some mutants of the sign-off's mutant check change nothing that this
specification lets a port show, so the bench has no check for them. They are
listed below with the reason.

=========================================================  ==============================================================
Mutant                                                     Reason
=========================================================  ==============================================================
``zrun_active_q`` at 0 in ``u_decomp.block_close``         A ZRUN stays at the head of the decompressor's command queue
                                                           until its last zero word, so a block close never meets an
                                                           active run, and every later word follows the run in stream
                                                           order (:doc:`interface`, section 7.1).
``u_scrubber.row_q[1]`` at 1 on the return to idle         The scrubber takes the row from each frame's address again
                                                           before that frame's readback (:doc:`interface`, section 12),
                                                           so the value held between frames reaches no port.
Bit 0 of ``u_status.pick_index`` at 0                      The arbiter then keeps an odd source as the even one below it
                                                           for its round-robin pointer. The event itself comes from the
                                                           one-hot grant, so only the order of sources waiting at once
                                                           changes, and events of different units may leave in any
                                                           order (:doc:`interface`, sections 13 and 16).
``mask_count[3]`` inverted in row writer 1's gate enable   The gate then stays open while the row writer has no work,
                                                           which costs power and changes no port, since section 5 sets no
                                                           time at which a unit's gate must close. The gate checks of
                                                           ``make bench`` catch it.
=========================================================  ==============================================================

8.1 Review draws
----------------

Two more draws of the mutant check on commit d1964c4, with seeds 2 and 3
(``signoff run signoff/squall_cfg.toml --only mutants --seed N -j 4``), left
the survivors listed below. Seed 2 caught 24 of 30 mutants over all modules,
under the 26 that the check needs, and 17 of 20 in control logic. Seed 3
caught 26 of 30, 25 of them by the design's own bench, and 18 of 20 in
control logic.

Two cases answer them. Both are written by ``tests/review/review_cases.py``
and run under the locked bench as an extra bench of the sign-off.
``review_rows`` verifies one zero frame of class 1 at a time, in a row order
that gives the verify grant a lone request at every offset from 1 to 7 after
the row that it last granted. It then fails the verify of one frame in each
row, through a different mask FIFO entry in each row, and writes two
addresses of each row twice, the first held by slot 0 and the second by
slot 1. ``review_stream``
sends 56 frames of row 5 far faster than the row verifies them, so that
staging fills and the encoder holds its words. It then writes four illegal
ZRUN counts and SCRUB0 and SCRUB1 values on both sides of every limit of the
frame table, each followed by its own event check. Last, a key word
transfers at edge P+2 beside a CBLK whose header follows an IV word that
decodes as an FDRI header. The survivors and their outcome are listed below, with the
numbers from 90 taken from the draw in control logic.

============  ===========================================  ==============================================================
Seed, no.     Mutant                                       Outcome
============  ===========================================  ==============================================================
2, 10         Bit 1 of ``u_status.last_source`` at 1       Not caught. After each pick the round robin restarts above a
                                                           source with bit 1 set, so only the order in which sources
                                                           waiting together are served changes. A source alone is still
                                                           taken at once, and events of different units may leave in
                                                           any order (:doc:`interface`, sections 13 and 16).
2, 12         ``scan_mode`` inverted at                    Not caught. With ``scan_en`` at 0, as in the func mode and as
              ``u_clock_mux.u_select``                     the sign-off holds it, the select is 0 either way. In shift
                                                           mode the mux would pick ``cfg_clk``, which the RTL cannot
                                                           show, because its ``scan_out`` is tied to 0 until the chains
                                                           are stitched. The scan shift check on the final netlist
                                                           shifts on ``scan_clk`` with ``cfg_clk`` held at 0, which is
                                                           the case that the mutant breaks.
2, 15         Row writer 0's gate of mask FIFO entry 0     ``review_rows``. The entry keeps its start value, so row 0
              without a clock                              either compares the dynamic bits of words 0, 8, 16 and so on,
                                                           or misses a static error in them. The case has both.
2, 17         Row writer 7's macro read enable at 1, also  Not caught. The macro is then read in every cycle that row
              drawn as no. 101                             writer 7's gate passes. Each use of its read data (the verify
                                                           compare, the write-back and the scrub read register) follows a
                                                           read that the row writer enables anyway, so the extra reads
                                                           only give words that nothing takes.
2, 18         Row writer 0's ``head_slot`` at 1 in         ``review_rows``. Staging then compares a frame with the
              ``row_hold_address``                         address in slot 1, so a second frame to the address of an
                                                           unverified frame in slot 0 is written before the first is
                                                           verified.
2, 29         The packet processor's ``column_kind()``     ``review_stream``. A SCRUB0 value of class 0, column 0,
              gives DSP for columns 0 and 63               minor 53 becomes a stream error.
2, 91         ``verify_state == VERIFY_FINISH`` inverted   ``review_rows``. Row writer 3 leaves VERIFY_FINISH one edge
              in row writer 3's ``event_pending``          after it raises EV_VERIFY, before the status unit takes the
                                                           event, so the event is lost.
2, 104        ``mask_bus_row == ROW_INDEX`` at 1 in row    Not caught. Row writer 2 then also takes the mask words of
              writer 2's ``mask_hit``                      other rows. Each grant sends exactly 48 words to one row and
                                                           grants never overlap, so its word count (4 bits) and pointers
                                                           (3 bits) are back at their values before each of its own
                                                           grants, and each entry that it compares was written in its own
                                                           grant.
3, 6          ``u_mask_store.rotated`` misses row 4 at     Not caught. A lone request of row 4 after a grant to row 3
              offset 0, the turn after row 3               still wins, because the winner defaults to the row after the
                                                           last one granted. With other rows waiting, row 4 is served
                                                           after them, which changes only the order of readbacks
                                                           between rows. Frames of different rows are verified in any
                                                           order (:doc:`interface`, section 16), so no case can expect
                                                           one.
3, 7          Bit 52 of the constant in the scrubber's     Not caught. Yosys folds the AND with ``index_column(0)``, and
              ``index_parity[0]``                          the mutant XORs a constant 1 into bit 0 of the index parity
                                                           of every word. The scrubber sums all 48 words of a frame
                                                           before it decodes, so the ones cancel and the syndrome is
                                                           unchanged.
3, 8          The packet processor's ``column_frames()``   ``review_stream``. A SCRUB0 or SCRUB1 value of class 3 in a
              gives 4 more frames of class 3 in every      column other than 32 is accepted.
              column
3, 14         ``scan_en`` inverted at the test pin of      ``review_stream``. The gate passes every edge, so output FIFO
              ``u_encoder.u_output_gate[2]``               entry 2 takes a new word at each edge. Once staging is full
                                                           and the FIFO holds words, entry 2 is overwritten before it is
                                                           read, and row 5 receives a wrong word.
3, 90         The ``ST_HEADER`` match inverted for         ``review_stream``. ``reg_frame_q`` then follows the data
              ``u_pkt_proc.reg_frame_q``                   words, and after the IV word the CBLK data word is taken
                                                           without waiting for the key port to fall quiet. The key word
                                                           at P+2 then clears the key after the check, the block is
                                                           accepted and the parser stays synced. A bad header after the
                                                           block then raises an EV_STREAM, where the design's unsynced
                                                           parser ignores it.
3, 96         ``u_decomp.zrun_count_ok`` at 1              ``review_stream``. ZRUN counts of 0 and 769, and counts with
                                                           bit 10 or bit 31 set, are no longer stream errors.
============  ===========================================  ==============================================================

The same draws on commit f53133a, which adds both cases, caught the counts
listed below, with the default draw of ``signoff run signoff/squall_cfg.toml
--only bench,coverage,mutants -j 4`` beside them. The first column of counts
for the default draw is run 19's, on commit cd09c88. Extra benches count only
for review draws, so the design's own bench still catches what it caught on
commit d1964c4 (21 of 30 and 16 of 20 with seed 2, 25 of 30 and 18 of 20 with
seed 3). The default draw keeps the four survivors of the table above, as
in run 19. Its coverage check reached 99.1% of lines and 97.8% of branches
with the extra benches, against 98.5% and 96.9% by the design's own bench.

=======  =============  ===================  ===================
Seed     Draw           Commit d1964c4       Commit f53133a
=======  =============  ===================  ===================
2        All modules    24 of 30, fail       27 of 30, pass
2        Control logic  17 of 20             18 of 20
3        All modules    26 of 30             28 of 30
3        Control logic  18 of 20             20 of 20
Default  All modules    26 of 30 (run 19)    26 of 30
Default  Control logic  20 of 20 (run 19)    20 of 20
=======  =============  ===================  ===================
