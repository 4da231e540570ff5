==============================
Squall-CFG ports and registers
==============================

1. Design
=========

Squall-CFG takes a stream of 32-bit configuration packets on one valid/ready
port and a 256-bit key on a second port. It writes 48-word frames to eight
fabric rows, reads every frame back, and reports errors and events on status
outputs. All control is in-band, by register writes in the packet stream. This
document specifies everything seen at the ports. The constants, the frame
address layout, the device frame table, ``next_far()`` and ``word_code()`` are
those of the package ``cfg_pkg``. Cycles are ``cfg_clk`` cycles.

2. Ports
========

Every input has a register at the pin before any logic, and every output comes
from a flop. A transfer on a valid/ready pair happens at a ``cfg_clk`` edge at
which both are 1. Once a source raises valid it holds the word until the
transfer. Budgets are the input or output delay in the ``func`` mode, counted
from the mean clock arrival at the registers. The clock, reset and scan ports
are listed first.

==============  ====  =====  ========================================================
Port            Dir   Width  Meaning
==============  ====  =====  ========================================================
``cfg_clk``     in    1      functional clock, 1.0 GHz
``scan_clk``    in    1      scan shift clock, 100 MHz, selected only while
                             ``scan_mode`` and ``scan_en`` are both 1
``rst_n``       in    1      reset, active low, synchronized inside (section 15)
``scan_mode``   in    1      scan test mode, 0 in functional use
``scan_en``     in    1      scan shift enable, also the clock gates' test enable
``scan_in``     in    16     scan chain inputs
``scan_out``    out   16     scan chain outputs
==============  ====  =====  ========================================================

The packet, key and status ports are on the west edge and are listed below.

======================  ====  =====  ======  =================================================
Port                    Dir   Width  Budget  Meaning
======================  ====  =====  ======  =================================================
``pkt_valid``           in    1      350 ps  packet word valid
``pkt_data``            in    32     350 ps  packet word
``pkt_ready``           out   1      400 ps  the engine takes a packet word
``key_valid``           in    1      500 ps  key word valid
``key_index``           in    3      500 ps  word of the 256-bit key, 0 is bits 255:224
``key_data``            in    32     500 ps  key word
``key_ready``           out   1      400 ps  the engine takes a key word
``sts_busy``            out   1      400 ps  reset, or a load in progress (section 13)
``sts_verify_error``    out   1      400 ps  sticky, a readback mismatched under the mask
``sts_crc_error``       out   1      400 ps  sticky, a CRC register write mismatched
``sts_auth_error``      out   1      400 ps  sticky, a GCM tag mismatched
``sts_event_valid``     out   1      400 ps  an event this cycle, no back-pressure, units in
                                                 any order (section 13)
``sts_event_code``      out   4      400 ps  event code, with ``sts_event_valid``
``sts_event_far``       out   24     400 ps  frame address of the event, 0 where none applies
======================  ====  =====  ======  =================================================

Each fabric row N (0 to 7) has the ports below, on the north edge for rows 0 to
3 and on the south edge for rows 4 to 7. All have a budget of 550 ps. Outputs
marked "with" carry meaning only in a cycle where the named signal is 1.

=====================  ====  =====  ===================================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ===================================================================
``rowN_wr_valid``      out   1      a frame word is written to row N this cycle
``rowN_wr_first``      out   1      with ``rowN_wr_valid``, this is word 0 of a frame
``rowN_wr_keepdyn``    out   1      with ``rowN_wr_valid``, the fabric keeps the frame's dynamic bits
``rowN_addr``          out   18     with ``rowN_wr_valid``, {block type, column, minor} of the frame
``rowN_wr_data``       out   64     with ``rowN_wr_valid``, the frame word
``rowN_rb_req``        out   1      one-cycle readback request
``rowN_rb_addr``       out   18     with ``rowN_rb_req``, the frame to read back, as ``rowN_addr``
``rowN_rb_valid``      in    1      readback word valid
``rowN_rb_data``       in    64     readback word
=====================  ====  =====  ===================================================================

The east edge has no pins.

3. Packet stream
================

After reset the parser is unsynced and ignores every word until the sync word
``0xAA995566``. From then on every word is a packet header or packet data, until
a DESYNC command or a stream error returns the parser to unsynced. The header
fields are listed below.

=======  ================  =======  ==============  ===================================
Header   Bits 31:29        28:27    Address         Word count
=======  ================  =======  ==============  ===================================
Type 1   ``001``           opcode   bits 17:13      bits 10:0 (bits 26:18 and 12:11
                                                    are ignored)
Type 2   ``010``           opcode   that of the     bits 26:0
                                    last type 1
=======  ================  =======  ==============  ===================================

The opcode is 00 for NOP and 10 for a write. A write header is followed by its
count of data words, which are written to the register one by one. A write with
a count of 0 writes nothing. Outside a cipher block it is legal for every
register of section 4, and inside one for the registers that section allows
there. A NOP has no data and its count must be 0. Every type 1 header, NOP or
write, sets the address that later type 2 headers use. A type 2 header uses the
address of the last type 1 header since reset (CRC if there was none), so a
stream should give a type 1 header first after each sync word. The read opcode
(01) and opcode 11 are stream errors, because the engine has no readback port. A
header of any other type, a write to an address not listed in section 4, and the
sync word in place of a header (its type is 101) are stream errors.

4. Registers
============

Each register is written one 32-bit data word at a time, with the effect listed
below. Registers marked clear are legal only outside a cipher block. Inside a
cipher block only FAR, FDRI, MFWR, ZRUN and NOP headers are legal.

======  =======  =====  =====================================================================
Name    Address  Where  Effect of each data word
======  =======  =====  =====================================================================
CRC     0x00     clear  compared with the running CRC (section 9), and not added to it
FAR     0x01     any    bits 23:0 are the frame address of the next frame, legal only between
                        frames, reset value 0
FDRI    0x02     any    frame data, two words to a 64-bit frame word (section 7)
CMD     0x04     clear  bits 4:0 are a command (section 5), bits 31:5 are ignored
CTL     0x05     clear  bit 0 enables decryption and bit 1 the scrubber, bits 31:2 are
                        ignored, reset value 0
MFWR    0x0A     any    bits 23:0 are a target frame address for a copy of the last frame
                        (section 7)
IV      0x10     clear  IV bits 95:64, 63:32 and 31:0, in one packet of exactly three
                        words
CBLK    0x11     clear  a count N (1 to 4095) in bits 11:0, with bits 31:12 zero, in a
                        packet of exactly one word, announcing a cipher block of N words
                        (section 8)
TAG     0x12     clear  four words of the GCM tag, only as the type 1 packet that ends a
                        cipher block (section 8)
ZRUN    0x13     any    a count N (1 to 768) of zero frame words in bits 9:0, with bits
                        31:10 zero (section 7)
SCRUB0  0x14     clear  bits 23:0 are the first frame address of the scrub range, reset
                        value 0
SCRUB1  0x15     clear  bits 23:0 are the last frame address of the scrub range, reset
                        value 0
======  =======  =====  =====================================================================

With decryption on, a write of a nonzero count to FDRI, ZRUN, MFWR or FAR
outside a cipher block is a stream error. SCRUB0 and SCRUB1 must name a frame
that exists (``far_exists()``). Bits 31:24 of FAR, MFWR, SCRUB0 and SCRUB1 are
ignored. Ignored bits still enter the CRC with the rest of their word.

5. Commands
===========

A CMD data word carries one of the commands below in bits 4:0. Any other code is
a stream error.

======  ====  =============================================================================
Name    Code  Effect
======  ====  =============================================================================
NULL    0     none
WCFG    1     none
LFRM    3     releases the open clear staging block, does nothing if the block is
              empty, and is a stream error while a frame is incomplete
RCRC    7     clears the running CRC to 0, and the three sticky error flags one
              cycle later (section 9)
DESYNC  13    returns the parser to unsynced, leaving an open clear block and an
              incomplete frame as they are
======  ====  =============================================================================

6. Frame addresses
==================

A frame address (``far_t``) has the fields below, after the thesis on scalable
reconfigurable architectures, section 4.2.3.

===========  ======  ===========================================================
Field        Bits    Use
===========  ======  ===========================================================
Block type   23:21   0 to 4 are the five frame classes, 7 is a mask frame
Bottom       20      top (0) or bottom (1) half
Row          19:15   bits 1:0 with the bottom bit select the row, bits 4:2 are 0
Column       14:7    0 to 63
Minor        6:0     frame in the column
===========  ======  ===========================================================

A frame goes to row writer {bottom, row[1:0]}, so rows 0 to 3 are the top half
and rows 4 to 7 the bottom half. On the row ports the address is {block type,
column, minor}. A frame address exists (``far_exists()``) when its block type is
0 to 4, row bits 4:2 are 0 and its minor is below the frame count of its column.
The frame counts per column kind are listed below. Block type 0 takes the counts
of the thesis on scalable reconfigurable architectures, Table 4-1.

===========  ===================  ======  ======  ======  ======  ======
Column kind  Columns              Type 0  Type 1  Type 2  Type 3  Type 4
===========  ===================  ======  ======  ======  ======  ======
IOB          0, 63                54      0       4       0       0
Clock        32                   4       0       0       2       0
BRAM         c mod 8 = 4          30      128     0       0       0
DSP          c mod 8 = 6          28      0       0       0       4
CLB          the other 45         36      0       0       0       0
===========  ===================  ======  ======  ======  ======  ======

A row thus holds 2,196, 1,024, 8, 2 and 32 frames of types 0 to 4 (3,262 in
all), and the device 26,096. ``next_far()`` gives the next frame in load and
scrub order: the next minor, then the next column that holds frames of the same
type, then the next row writer (0 to 7), then the next block type. The frame
after the last frame of type 4 in row writer 7 is past the end of the device.

7. Frames and staging blocks
============================

7.1 Frame data
--------------

A frame is 48 words of 64 bits. FDRI words are taken in pairs, the first word
giving bits 31:0 and the second bits 63:32 of a frame word, so a frame takes 96
FDRI words. Word 47 of a data frame is sent as zero. Whatever it holds is
ignored and replaced by the check word (section 10). A frame may span several
FDRI and ZRUN packets. Its address is the value of FAR when its word 0 arrives,
and after its word 47 FAR advances by ``next_far()``. A frame to an address that
does not exist, and a frame that would follow the last frame of the device, are
stream errors. These and the other checks of a frame's start (section 14) are
made at the frame's first FDRI word, which carries bits 31:0 of word 0, or at
the ZRUN word that starts the frame. A frame that may not start is a stream
error at that word, and the word is not kept. A ZRUN word keeps the frames that
it completes before a frame that may not start, and is not added to the CRC.

A ZRUN word N adds N zero frame words (1 to 768) at the current position. It
must come at a 64-bit word boundary, not between the two halves of an FDRI
word, and it may start and end inside a frame. Frames completed by a ZRUN
advance FAR as FDRI frames do.

Each MFWR data word is a target address. The last complete frame of the current
staging block is copied to the target as a new frame of the block, with the same
data and check word. The target must exist and have the block type of the
source. MFWR is legal only between frames and does not change FAR.

7.2 Staging blocks
------------------

Frames are collected in staging blocks of at most 16 frames, each copy by MFWR
counting as one frame. With decryption off, a block opens at its first frame and
is closed and released right after its 16th frame, or on LFRM. With decryption
on, a block is exactly one cipher block and is released when its tag matches. A
released block's frames go to the rows in stream order (section 11).

An incomplete frame is a stream error when LFRM, a CBLK or the end of a cipher
block finds it. At the end of a cipher block it is found after the block's last
word and before the tag, so the block raises EV_STREAM and no EV_AUTH. A clear
block that is still open when a CBLK is taken is a stream error as well, and it
is discarded (section 14).

7.3 Mask frames
---------------

A frame with block type 7 is a mask frame. Its minor (0 to 4) names the class
whose readback mask it carries, and its other address fields are not used. Its
48 words are the mask itself (a 1 marks a dynamic bit), with no check word, and
it is sent to no row. A block that holds mask frames holds nothing else, and is
written to the mask store when it is released, at two words every three cycles
while no verify prefetch takes the port. A class counts as loaded once word 47
of its mask is written. After a mask frame FAR advances by one minor, so the
masks of several classes in rising order may follow one FAR write. A data frame
after a mask frame needs a FAR write of its own.

A class is pending while its mask frame sits in a block that has not been
discarded. Each class may be loaded once after reset. A data frame of a class
that is neither loaded nor pending, and a second mask frame of a class that is
loaded or pending, are stream errors. The encoder holds the first data frame of
a class until its mask is loaded.

8. Cipher blocks and the key
============================

8.1 Key port
------------

The key store writes the 256-bit AES key as eight words, ``key_index`` 0 being
bits 255:224. Each index keeps the last word written to it, and a word that has
not been written since reset is zero. ``key_ready`` is 1 at most every other
cycle, so the port takes at most one word in two cycles. A word that transfers
at edge K is held in the pin register and written to the key store at K+1.
Every word taken clears the key's loaded state. A word to index 7 also starts
the computation of the hash key H = E_K(0^128), and the key counts as loaded
from the 17th edge after index 7 transfers, one cycle after H reaches GHASH. A
new key is written in full, ending with index 7.

``key_ready`` is 0 during reset, for 18 cycles after index 7 transfers, and
while the parser holds the port for a cipher block. The hold starts in the
cycle in which a CBLK header reaches the parser's head register and lasts
until the parser acts on the block's tag result, so it covers the block's
keystream and the end of its GHASH. The parser takes a CBLK data word only in a cycle in which
``key_ready`` is 0 and no key word is in the pin register, and it checks the
key's loaded state as it takes the word. Every key word that the port takes
before the CBLK data word is therefore written before that check, and none is
taken after it until the block's outcome.

Let P be the edge at which the CBLK data word transfers on the packet port.
With the packet port otherwise idle, the parser takes the CBLK header by P+2
and the data word at P+3, or at P+4 when a key word transfers at P+2. The
outcomes are listed below.

==========================================  ==============================================
Key transfer                                Outcome
==========================================  ==============================================
Index 7 at P-15 or earlier as the last      the CBLK finds the key loaded and the block
key word up to P+2                          uses that key
Any key word from P-14 to P+2               the CBLK finds no key loaded and is a stream
                                            error
A key word offered from P+3 on              ``key_ready`` is 0 from edge P+2 at the latest,
                                            so the word waits until the block's outcome
                                            and then belongs to the next key
==========================================  ==============================================

When earlier words hold the parser up, ``key_ready`` falls later, at the
first edge after the CBLK header reaches the head register, and the same rule
holds. A key word either transfers before the CBLK data word is taken, and
then decides the CBLK's key check, or waits for the block's outcome. A source
that loads a key and then opens a block therefore sends the CBLK data word at
least 15 cycles after index 7 transfers.

8.2 Cipher block
----------------

A clear CBLK word N announces a cipher block of the next N packet words. The
parser takes a CBLK data word only once the keystream of the previous block is
complete. A CBLK with decryption off or no key loaded, with a count of 0 or with
bits 31:12 not zero is a stream error. All N words are ciphertext, headers
included. Keystream word i is XORed onto packet word i, and the plaintext words
are parsed as packets. A packet must end inside the block, and the block must
write FAR before its first frame. After the N words one clear type 1 write of
four words to TAG must follow, and anything else in its place is a stream
error (section 14).

The block is one AES-256-GCM message with empty additional data. Packet word i,
big-endian, is bytes 4i to 4i+3 of the ciphertext, and the ciphertext is 32N
bits long. The counters of the k-th block since IV was last written (k = 0, 1,
and so on, every accepted CBLK counting, whatever the block's outcome) are set
as follows.

* IV\ :sub:`k` is IV + k, a 96-bit sum. The IV register itself counts up by one
  when the last counter block of a block is issued, and each IV data word
  replaces its 32 bits of the register.
* J0 is IV\ :sub:`k` followed by ``0x00000001``.
* Counter block j (j = 1, 2, and so on) is J0 with its low 32 bits increased by
  j modulo 2\ :sup:`32`.
* Keystream word i is bits 127-32(i mod 4) down to 96-32(i mod 4) of
  E_K(counter block floor(i/4) + 1), bit 127 being the first bit of byte 0.
* The expected tag is GHASH_H over the ciphertext, padded with zeros to whole
  blocks, and the length block (0, 32N), XOR E_K(J0). All 128 bits are
  compared, with byte 0 of the tag in bits 31:24 of the first TAG word.

The engine computes the hash key, the tag mask E_K(J0) and the keystream blocks
in that order, and its keystream FIFO holds ``CIPHER_ENGINES`` + 1 blocks.

If the tag matches, the block is released. If not, the block is discarded,
``sts_auth_error`` is set and EV_AUTH (far 0) is raised. The parser stays
synced in both cases. After the TAG write the parser takes no word until it has
acted on the tag result. A block in which a stream error was found raises
neither the flag nor EV_AUTH (section 14).

9. CRC
======

The running CRC is CRC-32C (polynomial ``0x1EDC6F41``, reflected ``0x82F63B78``),
with initial value 0 after reset and RCRC and no final inversion. Every
plaintext register data word written to any register but CRC is added whole, as
37 bits {address[4:0], data[31:0]}. That includes the CBLK, IV, CTL and TAG
words, the decrypted words of a cipher block (also of a block whose tag later
fails) and every CMD word but RCRC. Headers, the sync word and the words before
it are not added. The data word that causes a stream error is not added, and
neither are the words dropped after it, the TAG words of a block with a stream
error included. A CBLK word is added as it is taken, so it stays added when its
block fails because a clear block is still open. The addition is the
bit-serial form below.

::

    for each added write (address, data):
        for j in 0 .. 36:
            bit = data[j] if j < 32 else address[j - 32]
            feedback = crc[0] xor bit
            crc = crc >> 1
            if feedback: crc = crc xor 0x82F63B78

A CRC data word that differs from ``crc`` sets ``sts_crc_error`` and raises
EV_CRC (far 0). A second mismatch while that event is still held sets the flag
but raises no event of its own. RCRC clears the CRC at the first edge after the
parser takes it and the flags at the second, so a mismatch of a CRC word just
before RCRC sets the flag first and is then cleared with it.

10. Masks and the check word
============================

Word 47 of every frame written to a row is the check word. Its bits 12:0 are a
SEC-DED code, bits 15:14 are the correction count (0 after a load), and every
other bit is 0. Let m(w, b) be bit b of word w of the mask of the frame's class.
A bit (w, b) is covered when m(w, b) is 0 and either w is 0 to 46, or w is 47
and b is 14 or 15. The column of a covered bit is the 12-bit value
{``word_code(w)``, b[5:0]}, where ``word_code(w)`` is the w-th value from 3 to
63, in rising order, with at least two bits set (3, 5, 6, 7, 9, and so on, up
to 54 for w = 47). The code is computed as below.

::

    c[11:0] = XOR of column(w, b) over every covered bit (w, b) that is 1
    c[12]   = XOR of every covered bit and of c[11:0]

No column has fewer than two of bits 11:6 set, so a syndrome with one bit set
names a check bit and every data column is distinct. Bits 15:14 and 12:0 of a
mask's word 47 must be 0, because a dynamic check or count bit could not be
protected. The engine does not check this.

11. Rows
========

11.1 Write
----------

A row writer drives each frame as 48 words on consecutive cycles, word 0 first,
with ``rowN_wr_valid``, ``rowN_wr_first`` with word 0, the frame's address on
``rowN_addr`` and ``rowN_wr_keepdyn`` = 0. Word 47 is the check word. On
``rowN_wr_first`` the fabric restarts its word count and drops any incomplete
frame.

A row passes words from staging to its pins as they arrive, and staging sends
the 48 words of a frame on consecutive cycles, so a load frame is driven once.
Only a reset can cut a frame short.

11.2 Readback and verify
------------------------

After a frame is written, its row waits for the mask grant, because rows verify
one at a time. It then pulses ``rowN_rb_req`` for one cycle with the frame's
address on ``rowN_rb_addr``. The fabric returns the frame's 48 words in order on
``rowN_rb_valid`` and ``rowN_rb_data``. The first word arrives at most
RB_LATENCY = 32 cycles after the request, and gaps between words are allowed.
A later first word gives correct results at a lower rate. A row has at most one
request outstanding. It takes words from the cycle in which ``rowN_rb_req`` is 1
(a word at the pins in that cycle is taken) up to the 48th, and ignores words at
any other time. The last word of every readback must arrive within
RB_DRAIN = 256 cycles of its request. After a reset each row waits RB_DRAIN
cycles before its first readback request, for verify and scrub alike.

Each readback word is compared with the word written. A difference in a bit
whose mask bit is 0 sets ``sts_verify_error`` 4 cycles after the cycle in which
the word is at the pins (two register stages in the row and two in the status
unit), within the limit of 5. After the 48th word is compared, one EV_VERIFY is
raised for a failing frame, with the frame's full 24-bit address, and the row
keeps the frame until the event is taken. A failing frame is not written again.

11.3 Slots and order
--------------------

A row holds at most two frames, one being written and one waiting for or in
verification. The write of a frame may overlap the readback of the row's
previous frame. A frame is held while its row holds a frame at the same address
that is not yet verified, so the second write of a frame starts only after the
last readback word of the first. From a scrub readback until its write-back
ends, or until the scrubber releases the row without one, the row takes no load
frame and shows the scrub address as its held frame. A load that starts
meanwhile waits for the scrubber's frame in hand. Staging releases one frame at
a time in stream order over all rows, so a frame that waits for its row also
holds back every later frame, whatever its row.

12. Scrubber
============

The scrubber runs while CTL bit 1 is 1 and the engine is not busy, that is
while the parser is unsynced and idle and no word, frame or event of a load
is in the decompressor, the encoder, staging or the rows (section 13). A lone
first FDRI word of a frame, left in the decompressor by a DESYNC, does not
stop it (section 12.1). The scrubber's start register takes the same terms
as ``sts_busy`` and is one cycle behind them as well, so it starts in the
cycle in which ``sts_busy`` falls. Release 1.3 leaves the decompressor and
the encoder out of the start condition, and can start the scrubber while a
load word waits in the encoder with staging empty.
The scrubber walks from SCRUB0 in ``next_far()`` order
until it has visited SCRUB1, then starts again at SCRUB0. A walk that passes the
end of the device goes on from the device's first frame. Addresses that do not
exist and frames of a class whose mask is not loaded are skipped. A skipped
frame counts as visited. When the scrubber starts after a load, it resumes at
the frame after the last one it finished. It starts at SCRUB0 after a reset,
and when SCRUB0 or SCRUB1 holds a value other than the one its walk began with.

For each frame the scrubber requests a readback through the frame's row, as in
section 11.2, and decodes the masked syndrome. The syndrome s is c[11:0] of the
code computed over the frame read, XOR the c[11:0] read in word 47. The parity
p is the XOR of every covered bit read, all of c[11:0] read and c[12] read. The
outcomes are listed below.

=====================================================  ==============================================
Syndrome                                               Outcome
=====================================================  ==============================================
s = 0, p = 0                                           no error, nothing written
p = 1, s = 0, or s with one bit set                    single error in a check bit, corrected
p = 1, s = the column of a covered bit                 single error in that bit, corrected
p = 0, s not 0                                         double error
p = 1, any other s (no bit, or a dynamic bit)          double error
=====================================================  ==============================================

A corrected frame is written back through its row as 48 words with
``rowN_wr_keepdyn`` = 1 and ``rowN_wr_first`` with word 0. Dynamic bits of words
0 to 46 are written as read, and the fabric keeps its own. The correction count
is the count read (after its own correction) plus one, saturating at 3. Word 47
carries the recomputed check bits in bits 12:0 and the count in bits 15:14, and
bit 13 and bits 63:16 are written as 0. A write-back is not read back.
EV_CORRECTED is raised with the frame's address, followed by EV_PERSISTENT only
when the count goes from 2 to 3. A double error raises EV_DOUBLE with the
frame's address and writes nothing, on every pass while the frame still holds
it. The delay from a scrubbed frame's last readback word to its events is free.

12.1 DESYNC inside a load
-------------------------

A DESYNC leaves an incomplete frame and an open clear block as they are
(section 5), in one of the three states listed below. None of them arises with
decryption on, because a cipher block ends before its DESYNC can be parsed and
an incomplete frame at its end is a stream error (section 7.2). The scrubber
and ``sts_busy`` then behave as follows.

===============================  ==========================================  ========  ============
State                            Load data held                              Scrubber  ``sts_busy``
===============================  ==========================================  ========  ============
Lone first FDRI word             bits 31:0 of word 0 in the decompressor     runs      0
Incomplete frame                 words 0 to n-1 of the frame in staging,     stopped   1
                                 and perhaps half of word n
Open clear block                 complete frames in staging, not released    stopped   1
===============================  ==========================================  ========  ============

In the first state no word of the load has left the decompressor, so staging
and the rows are free and the scrubber runs. Only the first word of a frame
that may start is held, because the frame's start is judged at that word
(section 7.1). From release 1.3.1 the lone word does not set ``sts_busy``
(section 13). The scrubber starts only while ``sts_busy`` is 0, and a frame
that it has in hand when a sync word arrives is finished with ``sts_busy`` at
1 (section 16). Release 1.3 keeps ``sts_busy`` at 1 while it scrubs beside
the word.

In the other two states staging holds a block that has not been released, and
the load stays in progress. The scrubber waits for staging to be empty, as it
does during any load, and ``sts_busy`` stays 1. The source ends such a load
after a sync word. LFRM releases an open block whose frames are complete, and
is a stream error that discards the block when a frame is incomplete. The
scrubber resumes at its next frame once the parser is unsynced again.

After a lone first word the stream can go on as listed below, once it is
synced again. The sync word stops the scrubber as any load does (section 16).

=========================  ==============================================================
Next write                 Outcome
=========================  ==============================================================
FDRI                       the next data word is bits 63:32 of word 0, and the frame
                           goes on at the frame address written before the DESYNC
FAR                        stream error (a FAR write in the middle of a frame), EV_STREAM,
                           the lone word is dropped, FAR keeps its value and the parser
                           returns to unsynced
LFRM                       stream error (an incomplete frame at LFRM), EV_STREAM, the lone
                           word is dropped and the parser returns to unsynced
=========================  ==============================================================

After either stream error the scrubber runs again. A ZRUN, an MFWR or a CBLK
after the lone word is a stream error as well, with the outcome of section 14.

13. Status and events
=====================

``sts_busy`` is 1 during reset and while the parser is synced or any word,
frame or event is in the parser, the decompressor, the encoder, staging or the
rows. A row holds a frame until it is verified and its EV_VERIFY, if any, is
taken, and an incomplete frame left by a DESYNC counts as well. From release
1.3.1 a lone first FDRI word in the decompressor does not count, because the
scrubber runs beside it (section 12.1). ``sts_busy`` therefore falls after a
DESYNC that leaves a lone word, although the source has not ended its frame,
and the port multiplexer must not hand the port to another source or release
the region until the source has ended its last frame (integration notes,
section 6). Scrubbing alone does not set ``sts_busy``. ``sts_busy`` is a
register, one cycle behind these conditions.
The three error flags are sticky until RCRC or reset, and an error that arrives
in the cycle of the RCRC clear leaves its flag set.

The status unit has no event FIFO. Each source (the packet processor, the
decompressor, the encoder, the scrubber and the eight row writers) holds one
event until a round-robin arbiter takes it, and the event reaches the registered
pins two cycles after the source raises it. ``sts_event_valid`` carries at most
one event a cycle, with its code and frame address, and has no back-pressure. A
source waits while its event is held, so no event is lost. The one exception is
a CRC mismatch while EV_CRC is still held, which sets the flag only (section 9).
Events of different units come out in any order, and those of one unit in the
order raised. The event codes are listed below.

=================  ====  ==============================  ================
Event              Code  Cause                           ``sts_event_far``
=================  ====  ==============================  ================
``EV_VERIFY``      1     a frame failed its readback     the frame
``EV_CRC``         2     a CRC word mismatched           0
``EV_AUTH``        3     a GCM tag mismatched            0
``EV_STREAM``      4     a stream error                  0
``EV_CORRECTED``   5     the scrubber corrected a frame  the frame
``EV_DOUBLE``      6     the scrubber found a double     the frame
                         error
``EV_PERSISTENT``  7     a frame's correction count      the frame
                         reached 3
=================  ====  ==============================  ================

14. Stream errors
=================

Every stream error raises EV_STREAM (far 0). What is discarded depends on where
the error is found, as listed below.

================================================  ==========================================================
Where                                             Outcome
================================================  ==========================================================
Inside a cipher block                             the block is discarded, its remaining words are decrypted
                                                  and dropped, its TAG write is read and not added to the
                                                  CRC, no EV_AUTH is raised, and the parser stays synced
In place of the TAG write                         the block is discarded, no EV_AUTH is raised, and the
                                                  parser returns to unsynced
Outside a cipher block                            the open clear block is discarded, and the parser returns
                                                  to unsynced
================================================  ==========================================================

A discarded block leaves FAR where its frames advanced it.

The conditions that are stream errors are listed below, beyond the header,
register and command errors of sections 3 to 5.

* A FAR write or an MFWR in the middle of a frame.
* A frame to an address that does not exist, or a frame after the last frame of
  the device.
* A mask frame whose minor is 5 to 127, or a frame of block type 5 or 6.
* A 17th frame or copy in a cipher block.
* An incomplete frame at LFRM or at the end of a cipher block.
* A clear block still open, or a frame incomplete, at a CBLK. This counts as an
  error inside the new cipher block, whose words are then dropped, and the clear
  block is discarded when that block ends.
* An MFWR with no complete frame earlier in its own staging block, or with a
  target of another block type or one that does not exist.
* A data frame of a class that is neither loaded nor pending, a second mask
  load of a class, or mask and data frames in one block.
* A write of a nonzero count to FDRI, ZRUN, MFWR or FAR outside a cipher block
  with decryption on.
* A CBLK with decryption off or no key loaded, with a count of 0 or with bits
  31:12 not zero, and a CBLK packet of more than one word.
* Inside a cipher block, a write to a register other than FAR, FDRI, MFWR and
  ZRUN, a packet that does not end inside the block (found at its header, so
  none of its data words enters the CRC), or a frame before the block's FAR
  write.
* Anything but a type 1 write of four words to TAG after a cipher block, and a
  TAG write of a nonzero count anywhere else.
* An IV packet of one, two or more than three words, a ZRUN of 0, above 768 or
  with bits 31:10 not zero, and a SCRUB0 or SCRUB1 address that does not exist.

The checks of a frame's start are made at its first FDRI word, or at the ZRUN
word that starts it, and EV_STREAM is raised for that word (section 7.1). They
are the checks above on the frame's address, the end of the device, the mask
frame's minor, the block type, the 17th frame, mask and data frames in one
block, the class's mask and a frame before the cipher block's FAR write.

15. Reset
=========

``rst_n`` is sampled by a two-flop synchronizer and one tree register for each
unit. Let E1 be the first ``cfg_clk`` edge that samples ``rst_n`` low and F1 the
first that samples it high again. The units apply their reset at every edge from
E4 to F3, and run normally from F4. ``rst_n`` must be low for at least 8 cycles.

=========  ==================================================================================
Edge       Effect
=========  ==================================================================================
E3         the tree registers assert the internal reset
E4         every unit is in reset, ``pkt_ready``, ``key_ready``, ``rowN_wr_valid``,
           ``rowN_rb_req``, ``sts_event_valid`` and the three error flags are 0 and
           ``sts_busy`` is 1 from here
F3         the internal reset is released
F4         the units run, ``pkt_ready`` and ``key_ready`` rise and ``sts_busy`` falls,
           so the first packet or key word transfers at F5 at the earliest
=========  ==================================================================================

A word transferred up to E4 may act until E4, and is then discarded with
everything else in the engine. No port takes a transfer from E5 to F4, and row
inputs are ignored from E4 to F4. Reset returns every unit to idle, discards
both staging blocks and the events not yet output, and clears the key, IV, FAR,
CTL, SCRUB0, SCRUB1, the CRC, the loaded and pending mask bits and the three
error flags. The address of type 2 headers returns to CRC, the verify grant's
round robin starts again at row 0 and the scrubber's walk at SCRUB0. SRAM
contents are kept, but the masks must be loaded again before frames of their
class. A frame cut short at a row is dropped by the fabric at the next
``rowN_wr_first``. After F4 each row waits RB_DRAIN = 256 cycles before its
first readback request, so that words of a readback requested before the reset
are ignored. While ``scan_mode`` is 1 the internal reset is held inactive. The
block has one clock domain, so there is no partial reset.

16. Where requests meet
=======================

Wherever two requests can meet on one address or resource, the outcome is fixed
as listed below, or the order is free.

================================  ==========================================================================
Meeting                           Outcome
================================  ==========================================================================
Staging blocks                    One block fills while the other is released. A block is freed once all its
                                  frames are in rows. When both blocks are in use the next frame waits at the
                                  encoder. Blocks are released in stream order.
Mask store port                   One access a cycle, in the priority: the granted row's verify prefetch,
                                  then mask writes, then the encoder, then the scrubber. The encoder passes
                                  the eight prefetch reads that fill the row's mask FIFO before its
                                  readback, unless a mask write waits. The encoder also waits while a mask
                                  write waits. A lower requester waits, and nothing is dropped.
Verify grant                      One row at a time, round robin among the rows with a frame to verify,
                                  starting at row 0 after reset. The grant serves exactly one frame (48 mask
                                  words), and one cycle without a grant passes between two grants.
A row's two slots                 The write of frame n+1 may overlap the readback of frame n. Frame n+2 waits
                                  until frame n is verified.
Same address in one row           A frame waits while its row holds an unverified frame at its address. The
                                  fabric then holds the later frame, and each readback is compared with its
                                  own frame.
Same address, earlier verified    The later write overwrites. No hold.
Frames of different rows          Released to the rows in stream order, one frame at a time, and verified in
                                  any order relative to each other.
Scrubber against a load           The load starts when the parser leaves unsynced. The scrubber finishes the
                                  frame in hand (readback and any write-back) and stops. From the scrub
                                  readback until the write-back ends, or the scrubber releases the row, the
                                  row takes no load frame and holds the scrub address, so on a shared address
                                  the load's write comes last. The scrubber resumes at its next frame once
                                  it may run again (section 12).
Scrub range written               The range changes only during a load. A load that stages no frame can end
                                  while the scrubber still has a frame in hand. The scrubber finishes that
                                  frame, and a changed range then restarts the walk at SCRUB0.
Mask write against held frames    A frame of class c leaves the encoder only after word 47 of c's mask is
                                  written.
Key write against a cipher block  The port closes when a CBLK header reaches the parser and opens after
                                  the block's outcome. A key word taken before the CBLK data word is written
                                  before the key check, and a later one waits (section 8.1).
CBLK against an open block        The parser takes a CBLK data word only once the previous block's keystream
                                  is complete.
RCRC against errors in flight     RCRC clears the CRC at the first edge after the parser takes it and the
                                  flags at the second. A verify error of an earlier frame found later sets
                                  ``sts_verify_error`` again. An error and the clear in one cycle leave the
                                  flag set.
Events of several units           One event a cycle is output, two cycles after its source raises it, in any
                                  order between units. None is lost, except a second CRC mismatch while
                                  EV_CRC is held.
================================  ==========================================================================
