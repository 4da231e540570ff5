==========================
Squall-CFG reference model
==========================

1. Design
=========

The reference model is a Python package in ``model/`` that gives the function of
Squall-CFG as seen at its ports, as specified in :doc:`interface`. It is a
specification and not a cycle model. Given a stimulus of packet words, key
words, waits, resets and upset marks, it gives the frames each row receives in
order, the scrub write-backs, the events as a multiset and the final sticky
flags. Order across rows and all timing are left out. The package uses the
Python standard library only. Its modules are listed below.

=================  ===============================================================
Module             Contents
=================  ===============================================================
``aes.py``         AES-256 block encryption
``gcm.py``         GHASH and AES-256-GCM with a 96-bit IV
``crc.py``         CRC-32C over bytes and over 37-bit register writes
``secded.py``      masked check word, syndrome decode and scrub correction
``device.py``      frame address fields, device frame table, ``next_far()``,
                   ``word_code()``
``packets.py``     bitstream builder (sync, type 1 and type 2 headers, register
                   writes, frame data, cipher blocks)
``engine.py``      the engine model
``gen_cases.py``   writes the testbench cases into ``tests/cases``
=================  ===============================================================

The frame table, ``next_far()``, ``far_exists()`` and ``word_code()`` are
transcribed from the functions of the package ``cfg_pkg``.

2. Running
==========

The model's own tests and the case generator run from the project root, as
shown below. The tests need pytest.

::

    python3 -m pytest tests/model -q
    python3 model/gen_cases.py            # every case
    python3 model/gen_cases.py scrub      # one case

The tests check the model against the published vectors and definitions listed
below.

======================  ================================================================
Function                Reference
======================  ================================================================
AES-256                 FIPS-197, appendix C.3
AES-256-GCM             test cases 13 to 16 of the GCM specification (96-bit IV), and a
                        changed ciphertext bit that must fail
CRC-32C                 check value ``0xE3069283`` of "123456789" in the byte-wise form,
                        then the 37-bit register write against a bit-serial loop
Check word              the code of :doc:`interface` section 10 computed bit by bit,
                        every single error located, every double error detected over
                        random frames and masks
``next_far()``          eleven addresses worked by hand from the frame table
Engine                  a clear frame with CRC checks, a cipher block and a tampered one,
                        the words that enter the CRC, a header error
======================  ================================================================

3. Engine model
===============

The engine model takes one stimulus record at a time and keeps the state that
the ports reveal: sync, the packet in progress, the open cipher block and its
keystream, the open staging block, FAR, the loaded and pending masks, the key,
IV and block counter, CTL, the scrub range, the CRC and the flags. A released
block adds its frames to the row lists in stream order, each with its check
word. The model also keeps the fabric's stored copy of every frame written,
with the upsets applied, and from it derives verify errors and the scrubber's
results.

The scrubber is modelled by whole passes. On a wait (kind 03 or 06) of at least
4,000 cycles while scrubbing is enabled, the parser is unsynced and the open
staging block holds no frame or frame word, the model walks the scrub range
until a pass changes nothing. A lone first FDRI word left by a DESYNC does not
stop it. Each corrected frame gives
one write-back and its events. A double error is listed once for each time the
frame's stored copy changes, although the engine raises EV_DOUBLE at every
visit.

Some outcomes depend on timing, so the model stops with ``ModelError`` rather
than guess, and the generator keeps clear of them. Such a stimulus has one of
the following.

* A key word while a cipher block is open, or within 64 cycles after a cipher
  block's TAG write.
* A CBLK within 64 cycles after key index 7.
* A CRC check after a stream error without an RCRC in between.
* An RCRC while a verify error may still be on its way.
* A reset while frames are in flight, unless the case states that the reset
  lands before any of them can complete.
* Upsets while scrubbing, not followed at once by a long wait, or a quiet wait
  (kind 04) while the scrubber has frames to read.
* Decryption switched with a clear block open, a DESYNC inside a longer CMD
  packet, or an MFWR of a mask frame.
* An event check (kind 08) less than 64 idle cycles after the last packet or
  key word, or while a verify result may still be on its way.

After a stream error outside a cipher block each case leaves an idle gap of 64
cycles before the next sync word, so that the word can't be taken as a header
while the engine is still finding the error.

4. Case files
=============

Each case is a directory ``tests/cases/<case>`` of the files listed below. All
values are hexadecimal, one to a line. The first line of each file is a comment
that names ``model/gen_cases.py`` as its generator, and ``$readmemh`` skips it.
The files must not be edited, because the generator rewrites them.

=====================  ==============================================================
File                   Line format
=====================  ==============================================================
``stimulus.hex``       48 bits: kind[47:40], argument[39:32], data[31:0]. Kinds are
                       01 packet word, 02 key word (argument = index), 03 idle, 04 wait
                       for quiet (data = time-out), 05 reset pulse (data = cycles),
                       06 wait, 07 mark (argument = number), 08 event check (data =
                       number of events listed so far), 09 key word offered beside the
                       packet stream some cycles after the next packet word, a CBLK
                       data word, transfers (argument = {1'b0, transfers before the
                       CBLK's key check, cycles[2:0], index[2:0]}), FF end
``masks.hex``          64 bits, 5 x 48 lines: the fabric's mask of classes 0 to 4,
                       words 0 to 47, 1 marks a dynamic bit
``expect_frames.hex``  records of 49 lines: a header {31'b0, keepdyn, 5'b0, row[2:0],
                       far[23:0]} and the 48 words, word 47 being the check word. A
                       header of all F ends the file
``expect_events.hex``  28 bits: {code[3:0], far[23:0]}, ended by ``FFFFFFF``
``expect_flags.hex``   3 bits: {verify, crc, auth}
``upsets.hex``         48 bits: phase[47:40], 2'b0, word[37:32], 2'b0, bit[29:24],
                       far[23:0], ended by all F
``params.hex``         four words: readback latency bound, gap percent, dynamic-bit
                       flips (0 or 1), throttle
=====================  ==============================================================

Frames are listed in stream order, and only the order within one row is
binding. In a write-back record (keepdyn 1) the dynamic bits of words 0 to 46
are those the model last stored. The engine writes them back as it read them,
and the fabric may have changed them, so such a record is compared only where
the class mask is 0. An upset flips the fabric's stored copy when the stimulus
passes its mark. If the frame is not stored at that moment, the flip is applied
when the frame's next write completes, which gives a verify error on that
write.

5. Cases
========

The generator is deterministic. Each case has its own seed, and the masks come
from one fixed seed for the device. The cases are listed below. Cycle counts are
the generator's estimate of the time to offer the stimulus, without the final
drain.

=====================  =============================================================  ======  ======  =====  =======
Case                   Content                                                        Frames  Events  Flags  Cycles
=====================  =============================================================  ======  ======  =====  =======
``workload``           key, IV, one cipher block of all five masks, four cipher       64      0       000    14,500
                       blocks of 16 frames in runs of four, every row twice
``auth_fail``          a block altered in flight (EV_AUTH), a block that opens with   6       3       001    3,000
                       MFWR (EV_STREAM), a good block with copies, a wrong tag
``compress``           clear load with zero runs inside and across frames, whole      54      0       000    3,500
                       zero frames and MFWR copies to random rows
``scrub``              16 frames of class 3 over all rows, single upsets in data,     16+7    9       000    25,700
                       check bits 3 and 12 and a count bit, a double upset, a
                       dynamic bit, one frame corrected three times, then a reset
                       and a pass without masks
``verify_fail``        a frame stored with a static bit flipped, two rows back to     17      1       100    3,000
                       back, one address written twice in a row
``reset``              a load, then a block cut by a reset right after its LFRM, a    18      1       000    5,100
                       CBLK without the key, the same load again
``stream_errors``      mask minor 5 and a good block after it, mask and data frames   22      12      010    8,600
                       mixed, unknown register, read opcode, a type 2 NOP with count
                       bit 19, a zero run into a class without a mask, FDRI of 17
                       frames from 15 frames before the device's last, 17 frames in
                       a cipher block, a cipher block without FAR, a two-word IV, a
                       TAG write of three words, a CRC mismatch
``masks_cipher``       five masks in one cipher block under one FAR, frames of every  17      1       000    5,500
                       class in the next block, a second load of a loaded class
``one_row``            two cipher blocks of 16 frames, all to row 6                   32      0       000    7,500
``key_reload``         blocks under one key, a second key between blocks, a new IV    11      0       000    3,900
``scrub_after_reset``  a frame in each row, then for each row an upset, a reset,     8+8     8       000    59,100
                       one mask and at once a scrub of that row's frame, which is
                       ready before the row's drain after the reset ends
=====================  =============================================================  ======  ======  =====  =======

The reset case needs the reset to reach the engine before the first frame of
the cut block has been written in full. The pulse follows the LFRM word at once,
and under the testbench switch ``reset_in_write`` it comes halfway through that
frame.

6. Limits
=========

The model states what the ports show and not when, so the cases carry the
following assumptions.

* A scrub wait of 6,000 cycles holds at least one full pass of the 16-frame
  range, and each phase corrects at most one frame in a row, so the order of
  write-backs within a row is fixed.
* The engine raises EV_DOUBLE for the double-error frame of the scrub case once
  on every pass. The list gives it once, so the testbench must accept further
  EV_DOUBLE events with that frame address.
* The cases do not exercise the points that the model rejects (section 3), nor
  a header error found in the words after a decompressor error, nor a zero run
  or a cipher block that runs past the end of the device.
