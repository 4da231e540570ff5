# ============================================================================
# engine.py
# Port-level reference model of the frame engine
# ============================================================================

from dataclasses import dataclass, field

from . import device
from . import packets
from .crc import crc_register_write
from .gcm import Gcm
from .secded import CHECK_WORD, correct, seal

EV_VERIFY = 1
EV_CRC = 2
EV_AUTH = 3
EV_STREAM = 4
EV_CORRECTED = 5
EV_DOUBLE = 6
EV_PERSISTENT = 7

KIND_PACKET = 0x01
KIND_KEY = 0x02
KIND_IDLE = 0x03
KIND_QUIET = 0x04
KIND_RESET = 0x05
KIND_WAIT = 0x06
KIND_MARK = 0x07
KIND_CHECK = 0x08
KIND_KEY_AFTER = 0x09

# argument bit of KIND_KEY_AFTER: the word transfers before the CBLK's key check
KEY_BEFORE_CHECK = 0x40
KIND_END = 0xFF

# A wait this long lets the key store finish H and the tag check finish.
SETTLE_CYCLES = 64

CIPHER_REGISTERS = (packets.REG_FAR, packets.REG_FDRI, packets.REG_MFWR, packets.REG_ZRUN)
ZRUN_MAX = 768
CBLK_MAX = 4095


class ModelError(Exception):
    """The stimulus reaches a point where the specification gives no single outcome."""


@dataclass
class FrameWrite:
    row: int
    far: int
    words: list
    keepdyn: bool = False
    previous: list = None
    applied: list = field(default_factory=list)


@dataclass
class Upset:
    phase: int
    far: int
    word: int
    bit: int


@dataclass
class StagedFrame:
    far: int
    words: list
    is_mask: bool


@dataclass
class CipherState:
    length: int
    keystream: list
    iv: bytes
    gcm: Gcm
    index: int = 0
    ciphertext: list = field(default_factory=list)
    error: bool = False


class Engine:
    def __init__(self, fabric_masks, upsets=(), scrub_wait_min=4000):
        self.fabric_masks = [list(m) for m in fabric_masks]
        self.upsets = list(upsets)
        self.scrub_wait_min = scrub_wait_min
        self.armed = []

        self.fabric = {}
        self.writes = []
        self.events = []
        self.unsettled = []
        self.unsettled_events = 0
        self.double_reported = set()
        self.idle_cycles = 0
        self.mask_store = [[0] * device.FRAME_WORDS for _ in range(device.CLASSES)]
        self._reset()

    def add_upset(self, upset):
        self.upsets.append(upset)

    # ------------------------------------------------------------------------
    # Reset state
    # ------------------------------------------------------------------------
    def _reset(self):
        self.synced = False
        self.ctl = 0
        self.key_words = [0] * 8
        self.key_loaded = False
        self.gcm = None
        self.key_settled = True
        self.key_later = None
        self.cipher_since_wait = False
        self.iv = 0
        self.iv_count = 0
        self.iv_words = []
        self.scrub_first = 0
        self.scrub_last = 0
        self.mask_loaded = [False] * device.CLASSES
        self.mask_pending = [False] * device.CLASSES
        self.crc = 0
        self.crc_uncertain = False
        self.flag_verify = False
        self.flag_crc = False
        self.flag_auth = False
        self._clear_packet()
        self.last_register = packets.REG_CRC
        self.cipher = None
        self.awaiting_tag = None
        self.tag_words = []
        self.far = None
        self.far_past_end = False
        self.half = None
        self.frame = None
        self.block = []
        self.block_cipher = False
        self.block_far_written = False

    def _clear_packet(self):
        self.register = None
        self.remaining = 0

    # ------------------------------------------------------------------------
    # Stimulus records
    # ------------------------------------------------------------------------
    def record(self, kind, argument, data, cut_in_flight=False):
        """One stimulus record; cut_in_flight goes with a reset (see reset)."""
        if kind not in (KIND_MARK, KIND_CHECK):
            self._check_scrub_timing(kind, data)
        if kind == KIND_PACKET:
            self.packet(data)
        elif kind == KIND_KEY:
            self.key(argument, data)
        elif kind == KIND_KEY_AFTER:
            self.key_after(argument, data)
        elif kind in (KIND_IDLE, KIND_WAIT):
            self.wait(data)
        elif kind == KIND_QUIET:
            self.quiet()
        elif kind == KIND_RESET:
            self.reset(cut_in_flight)
        elif kind == KIND_MARK:
            self.mark(argument)
        elif kind == KIND_CHECK:
            self.check_events(data)
        elif kind == KIND_END:
            pass
        else:
            raise ModelError(f"unknown stimulus kind {kind:#x}")

    def key(self, index, data):
        if self.cipher is not None or self.awaiting_tag is not None:
            raise ModelError("key word while a cipher block is open (the port would stall the stimulus)")
        if self.cipher_since_wait:
            raise ModelError("key word too soon after a cipher block (tag check in flight)")
        self._key_word(index, data)

    def key_after(self, argument, data):
        """A key word offered just after the next packet word, a CBLK data word.

        Bit 6 of argument says that it transfers before the parser takes the
        CBLK word, and so before its key check. Otherwise it waits for the
        block's outcome.
        """
        if argument & KEY_BEFORE_CHECK:
            self._key_word(argument, data)
        else:
            self.key_later = (argument, data)

    def _key_word(self, index, data):
        self.idle_cycles = 0
        self.key_loaded = False
        self.key_words[index & 7] = data & 0xFFFFFFFF
        if index & 7 == 7:
            key = b"".join(w.to_bytes(4, "big") for w in self.key_words)
            self.gcm = Gcm(key)
            self.key_loaded = True
            self.key_settled = False

    def wait(self, cycles):
        self.idle_cycles += cycles
        if cycles >= SETTLE_CYCLES:
            self.key_settled = True
            self.cipher_since_wait = False
        if self._scrub_active() and cycles >= self.scrub_wait_min:
            self._scrub_until_stable()

    def quiet(self):
        if self._scrub_active() and self._scrub_has_work():
            raise ModelError("quiet wait while the scrubber has frames to read")
        self.key_settled = True
        self.cipher_since_wait = False
        self.idle_cycles = SETTLE_CYCLES
        self.unsettled = []
        self.unsettled_events = 0

    def reset(self, cut_in_flight=False):
        """Reset; cut_in_flight states that the reset lands before any frame in flight completes."""
        if self.unsettled_events:
            raise ModelError("events raised shortly before a reset may be lost")
        if self.unsettled and not cut_in_flight:
            raise ModelError("frames in flight at a reset: wait for quiet first or cut them")
        for write in reversed(self.unsettled):
            self.writes.remove(write)
            if write.previous is None:
                del self.fabric[write.far]
            else:
                self.fabric[write.far] = write.previous
            self.armed += write.applied
        self.unsettled = []
        self.double_reported = set()
        self._reset()

    def check_events(self, count):
        """Event check: the engine has raised exactly the first count listed events."""
        if self.unsettled_events:
            raise ModelError("event check while a verify result may still be pending")
        if self.idle_cycles < SETTLE_CYCLES:
            raise ModelError("event check less than 64 idle cycles after the last packet or key word")
        if count != len(self.events):
            raise ModelError(f"event check of {count} events where the model lists {len(self.events)}")

    def mark(self, number):
        # An upset on a frame not yet stored waits for that frame's next write.
        for upset in self.upsets:
            if upset.phase != number:
                continue
            if upset.far in self.fabric:
                self._flip(upset)
            else:
                self.armed.append(upset)

    def _flip(self, upset):
        self.fabric[upset.far][upset.word] ^= 1 << upset.bit
        self.double_reported.discard(upset.far)

    def _store(self, address, words, mask=None):
        """Fabric copy after a write (a mask keeps the stored dynamic bits).

        Returns the copy before the write and the armed upsets it took.
        """
        previous = self.fabric.get(address)
        if mask is None:
            self.fabric[address] = list(words)
        else:
            self.fabric[address] = [(w & ~m) | (s & m) for w, s, m in zip(words, previous, mask)]
        self.double_reported.discard(address)
        applied = [u for u in self.armed if u.far == address]
        for upset in applied:
            self.armed.remove(upset)
            self._flip(upset)
        return (None if previous is None else list(previous)), applied

    # ------------------------------------------------------------------------
    # Packet port
    # ------------------------------------------------------------------------
    def packet(self, word):
        word &= 0xFFFFFFFF
        self.idle_cycles = 0
        if self.cipher is not None:
            cipher = self.cipher
            plain = word ^ cipher.keystream[cipher.index]
            cipher.ciphertext.append(word)
            cipher.index += 1
            if not cipher.error:
                self._parse(plain, True)
            if cipher.index == cipher.length:
                self._cipher_words_done()
            return
        if not self.synced:
            if word == packets.SYNC_WORD:
                self.synced = True
                self._clear_packet()
            return
        self._parse(word, False)

    def _parse(self, word, in_cipher):
        if self.remaining:
            self.remaining -= 1
            self._register_write(self.register, word, in_cipher)
            return

        if self.awaiting_tag is not None:
            self._tag_header(word)
            return

        kind = word >> 29
        operation = (word >> 27) & 3
        if kind == packets.HDR_TYPE1:
            register = (word >> 13) & 0x1F
            count = word & packets.TYPE1_COUNT_MAX
            self.last_register = register
        elif kind == packets.HDR_TYPE2:
            register = self.last_register
            count = word & packets.TYPE2_COUNT_MAX
        else:
            self._parser_error("header type")
            return

        if operation == packets.OP_NOP:
            if count:
                self._parser_error("NOP with a word count")
            return
        if operation != packets.OP_WRITE:
            self._parser_error("read or reserved opcode")
            return
        if register not in packets.REGISTERS:
            self._parser_error("unknown register")
            return
        if register == packets.REG_TAG:
            self._parser_error("TAG write outside a tag slot")
            return
        if in_cipher:
            if register not in CIPHER_REGISTERS:
                self._parser_error("register not allowed in a cipher block")
                return
            if count > self.cipher.length - self.cipher.index:
                self._parser_error("packet runs past the cipher block")
                return
        elif self.ctl & packets.CTL_DECRYPT and register in CIPHER_REGISTERS:
            self._parser_error("frame register in clear with decryption on")
            return
        if count and register == packets.REG_IV and count != 3:
            self._parser_error("IV write of other than three words")
            return
        if count and register == packets.REG_CBLK and count != 1:
            self._parser_error("CBLK write of other than one word")
            return

        self.register = register
        self.remaining = count
        if register == packets.REG_IV:
            self.iv_words = []

    def _tag_header(self, word):
        cipher = self.awaiting_tag
        good = (word >> 29 == packets.HDR_TYPE1 and (word >> 27) & 3 == packets.OP_WRITE
                and (word >> 13) & 0x1F == packets.REG_TAG and word & packets.TYPE1_COUNT_MAX == 4)
        if not good:
            if cipher.error:
                raise ModelError("malformed TAG write after a discarded cipher block")
            self.awaiting_tag = None
            self._parser_error("missing TAG write")
            return
        self.last_register = packets.REG_TAG
        self.register = packets.REG_TAG
        self.remaining = 4
        self.tag_words = []

    # ------------------------------------------------------------------------
    # Register writes
    # ------------------------------------------------------------------------
    def _add_crc(self, register, data):
        self.crc = crc_register_write(self.crc, register, data)

    def _register_write(self, register, data, in_cipher):
        if register == packets.REG_CRC:
            if self.crc_uncertain:
                raise ModelError("CRC check after a stream error without RCRC")
            if data != self.crc:
                self._event(EV_CRC, 0)
                self.flag_crc = True
            return

        if register == packets.REG_CMD:
            code = data & 0x1F
            if code == packets.CMD_RCRC:
                if self.unsettled_events:
                    raise ModelError("RCRC while a verify result may still be pending")
                self.crc = 0
                self.crc_uncertain = False
                self.flag_verify = self.flag_crc = self.flag_auth = False
                return
            if code not in (packets.CMD_NULL, packets.CMD_WCFG, packets.CMD_LFRM, packets.CMD_DESYNC):
                self._parser_error("unknown command")
                return
            self._add_crc(register, data)
            if code == packets.CMD_LFRM:
                self._end_clear_block()
            elif code == packets.CMD_DESYNC:
                if self.remaining:
                    raise ModelError("DESYNC with more words in its packet")
                self.synced = False
                self._clear_packet()
            return

        if register == packets.REG_CBLK:
            if not 1 <= data <= CBLK_MAX:
                self._parser_error("cipher block length")
                return
            if not self.ctl & packets.CTL_DECRYPT or not self.key_loaded:
                self._parser_error("CBLK with decryption off or no key")
                return
            if not self.key_settled:
                raise ModelError("CBLK too soon after a key load")
            if self.block or self.frame is not None or self.half is not None:
                raise ModelError("CBLK with a clear block open")
            self._add_crc(register, data)
            self._open_cipher(data)
            return

        if register == packets.REG_ZRUN and not 1 <= data <= ZRUN_MAX:
            self._parser_error("zero run length")
            return

        if register in (packets.REG_SCRUB0, packets.REG_SCRUB1):
            if not device.far_exists(data & 0xFFFFFF):
                self._parser_error("scrub address does not exist")
                return
            self._add_crc(register, data)
            if register == packets.REG_SCRUB0:
                self.scrub_first = data & 0xFFFFFF
            else:
                self.scrub_last = data & 0xFFFFFF
            return

        if register == packets.REG_TAG:
            cipher = self.awaiting_tag
            if not cipher.error:
                self._add_crc(register, data)
            self.tag_words.append(data)
            if len(self.tag_words) == 4:
                self.awaiting_tag = None
                self._tag_result(cipher)
                if self.key_later is not None:
                    self._key_word(*self.key_later)
                    self.key_later = None
            return

        self._add_crc(register, data)

        if register == packets.REG_CTL:
            if (data ^ self.ctl) & packets.CTL_DECRYPT and (self.block or self.frame or self.half is not None):
                raise ModelError("decryption switched with a clear block open")
            self.ctl = data & 3
        elif register == packets.REG_IV:
            self.iv_words.append(data)
            if len(self.iv_words) == 3:
                value = (self.iv_words[0] << 64) | (self.iv_words[1] << 32) | self.iv_words[2]
                self.iv = value
                self.iv_count = 0
        elif register == packets.REG_FAR:
            self._far_write(data & 0xFFFFFF, in_cipher)
        elif register == packets.REG_FDRI:
            # A frame's start is judged at its first FDRI word, as in the RTL,
            # so a lone word of a frame that may not start is never held.
            if self.half is not None:
                value = self.half | (data << 32)
                self.half = None
                self._frame_word(value, in_cipher)
            elif self._frame_may_start(in_cipher):
                self.half = data
        elif register == packets.REG_ZRUN:
            if self.half is not None:
                self._decomp_error("zero run off a 64-bit boundary")
                return
            for _ in range(data):
                if not self._frame_word(0, in_cipher):
                    break
        elif register == packets.REG_MFWR:
            self._multi_frame_write(data & 0xFFFFFF, in_cipher)

    # ------------------------------------------------------------------------
    # Cipher blocks
    # ------------------------------------------------------------------------
    def _open_cipher(self, length):
        iv_value = (self.iv + self.iv_count) % (1 << 96)
        self.iv_count += 1
        iv = iv_value.to_bytes(12, "big")
        stream = self.gcm.keystream(iv, 4 * length)
        keystream = [int.from_bytes(stream[4 * i:4 * i + 4], "big") for i in range(length)]
        self.cipher = CipherState(length, keystream, iv, self.gcm)
        self.cipher_since_wait = True
        self.block = []
        self.block_cipher = True
        self.block_far_written = False

    def _cipher_words_done(self):
        cipher = self.cipher
        self.cipher = None
        self._clear_packet()
        self.awaiting_tag = cipher

    def _tag_result(self, cipher):
        self.block_cipher = False
        if cipher.error:
            return
        tag = b"".join(w.to_bytes(4, "big") for w in self.tag_words)
        ciphertext = packets.words_to_bytes(cipher.ciphertext)
        if cipher.gcm.tag(cipher.iv, ciphertext) != tag:
            self._event(EV_AUTH, 0)
            self.flag_auth = True
            self._discard_block()
        elif self.frame is not None or self.half is not None:
            self._event(EV_STREAM, 0)
            self.crc_uncertain = True
            self._discard_block()
        else:
            self._release_block()

    # ------------------------------------------------------------------------
    # Frames and staging blocks
    # ------------------------------------------------------------------------
    def _far_write(self, address, in_cipher):
        if self.frame is not None or self.half is not None:
            self._decomp_error("FAR write inside a frame")
            return
        self.far = address
        self.far_past_end = False
        if in_cipher:
            self.block_far_written = True

    def _frame_check(self, address, in_cipher):
        """Reason why a frame may not start at this address, or None."""
        if in_cipher and not self.block_far_written:
            return "cipher block without FAR"
        if address is None:
            raise ModelError("frame with no frame address since reset")
        if self.far_past_end:
            return "FDRI past the last frame of the device"
        kind = device.block_type(address)
        is_mask = kind == device.BLOCK_TYPE_MASK
        if is_mask:
            if device.minor(address) >= device.CLASSES:
                return "mask frame minor out of range"
        elif not device.far_exists(address):
            return "frame address does not exist"
        if len(self.block) >= device.BLOCK_FRAMES:
            return "block exceeds 16 frames"
        if is_mask:
            if any(not f.is_mask for f in self.block):
                return "mask frame in a block of data frames"
            target = device.minor(address)
            if self.mask_loaded[target] or self.mask_pending[target]:
                return "second mask load"
        else:
            if any(f.is_mask for f in self.block):
                return "data frame in a block of mask frames"
            if not self.mask_loaded[kind]:
                return "class mask neither loaded nor pending"
        return None

    def _frame_may_start(self, in_cipher):
        """False after the stream error of a frame that may not start at FAR."""
        if self.frame is not None:
            return True
        reason = self._frame_check(self.far, in_cipher)
        if reason:
            self._decomp_error(reason)
            return False
        return True

    def _frame_word(self, value, in_cipher):
        """One 64-bit frame word; False once a stream error dropped the rest."""
        if self.frame is None:
            if not self._frame_may_start(in_cipher):
                return False
            self.frame = StagedFrame(self.far, [], device.block_type(self.far) == device.BLOCK_TYPE_MASK)
        frame = self.frame
        if len(frame.words) == CHECK_WORD and not frame.is_mask:
            value = 0
        frame.words.append(value)
        if len(frame.words) == device.FRAME_WORDS:
            self.frame = None
            self.block.append(frame)
            if frame.is_mask:
                self.mask_pending[device.minor(frame.far)] = True
                self.far = (frame.far & ~0x7F) | ((frame.far + 1) & 0x7F)
            else:
                self.far, self.far_past_end = device.next_far(frame.far)
            if not self.block_cipher and len(self.block) == device.BLOCK_FRAMES:
                self._release_block()
        return True

    def _multi_frame_write(self, target, in_cipher):
        if self.frame is not None or self.half is not None:
            self._decomp_error("MFWR inside a frame")
            return
        if len(self.block) >= device.BLOCK_FRAMES:
            self._decomp_error("block exceeds 16 frames")
            return
        if not self.block:
            self._decomp_error("MFWR with no frame in its block")
            return
        source = self.block[-1]
        if source.is_mask:
            raise ModelError("MFWR of a mask frame")
        if device.block_type(target) != device.block_type(source.far):
            self._decomp_error("MFWR target of another block type")
            return
        if not device.far_exists(target):
            self._decomp_error("MFWR target does not exist")
            return
        self.block.append(StagedFrame(target, list(source.words), False))
        if not self.block_cipher and len(self.block) == device.BLOCK_FRAMES:
            self._release_block()

    def _end_clear_block(self):
        if self.frame is not None or self.half is not None:
            self._decomp_error("incomplete frame at LFRM")
            return
        if self.block and not self.block_cipher:
            self._release_block()

    def _discard_block(self):
        for frame in self.block:
            if frame.is_mask:
                self.mask_pending[device.minor(frame.far)] = False
        if self.frame is not None and self.frame.is_mask:
            self.mask_pending[device.minor(self.frame.far)] = False
        self.block = []
        self.frame = None
        self.half = None

    def _release_block(self):
        block = self.block
        self.block = []
        for frame in block:
            if frame.is_mask:
                target = device.minor(frame.far)
                self.mask_store[target] = list(frame.words)
                self.mask_loaded[target] = True
                self.mask_pending[target] = False
        for frame in block:
            if not frame.is_mask:
                self._write_frame(frame.far, frame.words)

    def _write_frame(self, address, words):
        kind = device.block_type(address)
        mask = self.mask_store[kind]
        sealed = seal(words, mask)
        row = device.row_writer(address)
        write = FrameWrite(row, address, sealed)
        self.writes.append(write)
        self.unsettled.append(write)
        write.previous, write.applied = self._store(address, sealed)

        # readback differs in a static bit
        if any((s ^ w) & ~m for s, w, m in zip(self.fabric[address], sealed, mask)):
            self._event(EV_VERIFY, address)
            self.flag_verify = True
            self.unsettled_events += 1

    # ------------------------------------------------------------------------
    # Stream errors
    # ------------------------------------------------------------------------
    def _parser_error(self, reason):
        self._stream_error(reason)

    def _decomp_error(self, reason):
        self._stream_error(reason)

    def _stream_error(self, reason):
        # The CRC is not defined after a stream error until the next RCRC.
        self.crc_uncertain = True
        self._event(EV_STREAM, 0, reason)
        if self.cipher is not None:
            self.cipher.error = True
            self._discard_block()
            self._clear_packet()
            return
        self._discard_block()
        self.block_cipher = False
        self.synced = False
        self._clear_packet()

    def _event(self, code, address, reason=None):
        self.events.append((code, address, reason))

    # ------------------------------------------------------------------------
    # Scrubber
    # ------------------------------------------------------------------------
    def _scrub_active(self):
        # A block or frame word in staging stops the scrubber, a lone first
        # FDRI word in the decompressor does not.
        return (bool(self.ctl & packets.CTL_SCRUB) and not self.synced and not self.block
                and self.frame is None)

    def _scrub_range(self):
        return device.frames_in_order(self.scrub_first, self.scrub_last)

    def _scrub_frames(self):
        for address in self._scrub_range():
            kind = device.block_type(address)
            if not self.mask_loaded[kind]:
                continue
            if address not in self.fabric:
                raise ModelError(f"scrub range holds frame {address:06x} of unknown contents")
            yield address, kind

    def _scrub_has_work(self):
        return any(True for _ in self._scrub_frames())

    def _scrub_pending(self):
        """The scrubber would change a frame or raise a new event."""
        for address, kind in self._scrub_frames():
            outcome = correct(self.fabric[address], self.mask_store[kind])[0]
            if outcome[0] == "double" and address not in self.double_reported:
                return True
            if outcome[0] not in ("none", "double"):
                return True
        return False

    def _check_scrub_timing(self, kind, data):
        if not self._scrub_active():
            return
        if kind in (KIND_IDLE, KIND_WAIT) and data >= self.scrub_wait_min:
            return
        if self._scrub_pending():
            raise ModelError("scrubber work would depend on timing: a long wait must follow the upset")

    def _scrub_until_stable(self):
        for _ in range(4):
            if not self._scrub_pass():
                return
        raise ModelError("scrub passes do not settle")

    def _scrub_pass(self):
        changed = False
        for address, kind in self._scrub_frames():
            mask = self.mask_store[kind]
            outcome, frame, count_read, count = correct(self.fabric[address], mask)
            if outcome[0] == "none":
                continue
            if outcome[0] == "double":
                if address not in self.double_reported:
                    self.double_reported.add(address)
                    self._event(EV_DOUBLE, address)
                continue
            self.writes.append(FrameWrite(device.row_writer(address), address, frame, keepdyn=True))
            self._store(address, frame, self.fabric_masks[kind])
            self._event(EV_CORRECTED, address)
            if count_read == 2:
                self._event(EV_PERSISTENT, address)
            changed = True
        return changed

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    def flags(self):
        return (int(self.flag_verify) << 2) | (int(self.flag_crc) << 1) | int(self.flag_auth)

    def row_frames(self, row):
        return [w for w in self.writes if w.row == row]

