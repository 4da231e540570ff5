# ============================================================================
# test_model.py
# Reference model checks against published vectors
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import device, engine, packets  # noqa: E402
from model.aes import Aes256  # noqa: E402
from model.crc import POLYNOMIAL, crc32c_bytes, crc_register_write  # noqa: E402
from model.gcm import Gcm  # noqa: E402
from model.secded import CHECK_WORD, correct, decode, seal  # noqa: E402


# ----------------------------------------------------------------------------
# AES-256, FIPS-197 appendix C.3
# ----------------------------------------------------------------------------
def test_aes256_fips197():
    cipher = Aes256(bytes(range(32)))
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    assert cipher.encrypt(plaintext).hex() == "8ea2b7ca516745bfeafc49904b496089"


# ----------------------------------------------------------------------------
# AES-256-GCM, test cases 13 to 16 of the GCM specification
# ----------------------------------------------------------------------------
KEY_15 = bytes.fromhex("feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308")
IV_15 = bytes.fromhex("cafebabefacedbaddecaf888")
PLAIN_15 = bytes.fromhex(
    "d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72"
    "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255")
CIPHER_15 = bytes.fromhex(
    "522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa"
    "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad")
AAD_16 = bytes.fromhex("feedfacedeadbeeffeedfacedeadbeefabaddad2")

GCM_VECTORS = [
    # case, key, iv, plaintext, aad, ciphertext, tag
    (13, bytes(32), bytes(12), b"", b"", b"", "530f8afbc74536b9a963b4f1c4cb738b"),
    (14, bytes(32), bytes(12), bytes(16), b"",
     bytes.fromhex("cea7403d4d606b6e074ec5d3baf39d18"), "d0d1c8a799996bf0265b98b5d48ab919"),
    (15, KEY_15, IV_15, PLAIN_15, b"", CIPHER_15, "b094dac5d93471bdec1a502270e3cc6c"),
    (16, KEY_15, IV_15, PLAIN_15[:60], AAD_16, CIPHER_15[:60], "76fc6ece0f4e1768cddf8853bb2d551b"),
]


@pytest.mark.parametrize("case, key, iv, plaintext, aad, ciphertext, tag", GCM_VECTORS)
def test_gcm_vectors(case, key, iv, plaintext, aad, ciphertext, tag):
    gcm = Gcm(key)
    produced, produced_tag = gcm.encrypt(iv, plaintext, aad)
    assert produced == ciphertext
    assert produced_tag.hex() == tag
    recovered, ok = gcm.decrypt(iv, ciphertext, bytes.fromhex(tag), aad)
    assert ok and recovered == plaintext


def test_gcm_rejects_a_changed_bit():
    gcm = Gcm(KEY_15)
    changed = bytes([CIPHER_15[0] ^ 1]) + CIPHER_15[1:]
    _, ok = gcm.decrypt(IV_15, changed, bytes.fromhex("b094dac5d93471bdec1a502270e3cc6c"))
    assert not ok


# ----------------------------------------------------------------------------
# CRC-32C
# ----------------------------------------------------------------------------
def test_crc32c_check_value():
    assert crc32c_bytes(b"123456789") == 0xE3069283


def _register_write_serial(crc, address, data):
    value = (address << 32) | data
    for bit in range(37):
        crc ^= (value >> bit) & 1
        crc = (crc >> 1) ^ POLYNOMIAL if crc & 1 else crc >> 1
    return crc


def test_crc_register_write_against_bit_serial():
    generator = random.Random(7)
    crc_fast = crc_serial = 0
    for _ in range(2000):
        address = generator.getrandbits(5)
        data = generator.getrandbits(32)
        crc_fast = crc_register_write(crc_fast, address, data)
        crc_serial = _register_write_serial(crc_serial, address, data)
        assert crc_fast == crc_serial


def test_crc_register_write_single_bits():
    for position in range(37):
        address = 1 << (position - 32) if position >= 32 else 0
        data = 1 << position if position < 32 else 0
        assert crc_register_write(0x5A5A5A5A, address, data) == _register_write_serial(0x5A5A5A5A, address, data)


# ----------------------------------------------------------------------------
# Frame check word
# ----------------------------------------------------------------------------
def _random_frame(generator):
    mask = [generator.getrandbits(64) & generator.getrandbits(64) & generator.getrandbits(64)
            for _ in range(CHECK_WORD)] + [0]
    words = [generator.getrandbits(64) for _ in range(CHECK_WORD)]
    return seal(words, mask), mask


def _covered_bits(mask):
    bits = [(w, b) for w in range(CHECK_WORD) for b in range(64) if not (mask[w] >> b) & 1]
    bits += [(CHECK_WORD, b) for b in range(13)]
    bits += [(CHECK_WORD, 14), (CHECK_WORD, 15)]
    return bits


def _check_bits_literal(words, mask):
    code = 0
    parity = 0
    for word in range(48):
        for bit in range(64):
            covered = word < CHECK_WORD or bit in (14, 15)
            if covered and (words[word] >> bit) & 1 and not (mask[word] >> bit) & 1:
                code ^= (device.word_code(word) << 6) | bit
                parity ^= 1
    return code | ((parity ^ bin(code).count("1")) & 1) << 12


def test_check_word_matches_definition():
    generator = random.Random(10)
    for count in range(4):
        frame, mask = _random_frame(generator)
        frame = seal(frame, mask, count)
        check = frame[CHECK_WORD] & 0x1FFF
        assert frame[CHECK_WORD] >> 13 == count << 1
        assert check == _check_bits_literal(frame, mask)


def test_secded_single_errors():
    generator = random.Random(11)
    for _ in range(40):
        frame, mask = _random_frame(generator)
        assert decode(frame, mask) == ("none",)
        for word, bit in generator.sample(_covered_bits(mask), 60):
            upset = list(frame)
            upset[word] ^= 1 << bit
            outcome, fixed, _, count = correct(upset, mask)
            if word < CHECK_WORD:
                assert outcome == ("data", word, bit)
            elif bit >= 14:
                assert outcome == ("count", bit)
            else:
                assert outcome == ("check", bit)
            assert fixed[:CHECK_WORD] == frame[:CHECK_WORD]
            assert count == 1
            assert decode(fixed, mask) == ("none",)


def test_secded_double_errors():
    generator = random.Random(12)
    for _ in range(40):
        frame, mask = _random_frame(generator)
        covered = _covered_bits(mask)
        for _ in range(60):
            first, second = generator.sample(covered, 2)
            upset = list(frame)
            upset[first[0]] ^= 1 << first[1]
            upset[second[0]] ^= 1 << second[1]
            assert decode(upset, mask) == ("double",)


def test_secded_ignores_dynamic_bits():
    generator = random.Random(13)
    frame, mask = _random_frame(generator)
    upset = list(frame)
    for word in range(CHECK_WORD):
        upset[word] ^= mask[word]
    assert decode(upset, mask) == ("none",)


def test_secded_count_saturates():
    generator = random.Random(14)
    words = [generator.getrandbits(64) for _ in range(CHECK_WORD)]
    mask = [0] * 48
    frame = seal(words, mask, count=3)
    frame[3] ^= 1 << 9
    _, fixed, count_read, count = correct(frame, mask)
    assert count_read == 3 and count == 3 and (fixed[CHECK_WORD] >> 14) & 3 == 3


# ----------------------------------------------------------------------------
# Frame addresses, worked by hand from the frame table
# ----------------------------------------------------------------------------
NEXT_FAR_CASES = [
    # address, next, last
    (0x000000, 0x000001, False),   # IOB column 0, minor 0 to 1
    (0x000035, 0x000080, False),   # minor 53 is the last of 54: column 1
    (0x0000A3, 0x000100, False),   # CLB column 1, minor 35 of 36: column 2
    (0x001FB5, 0x008000, False),   # column 63 minor 53 of writer 0: writer 1 column 0
    (0x019FB5, 0x100000, False),   # writer 3 (row 3) to writer 4 (bottom, row 0)
    (0x119FB5, 0x200200, False),   # writer 7, block type 0 ends: type 1, first BRAM column 4
    (0x20027F, 0x200600, False),   # BRAM column 4, minor 127: column 12
    (0x601001, 0x609000, False),   # clock column 32, minor 1 of writer 0: writer 1
    (0x400003, 0x401F80, False),   # block type 2, column 0 minor 3: column 63
    (0x001003, 0x001080, False),   # block type 0 clock column has 4 frames
    (0x919F03, 0x000000, True),    # last frame of the device
]


@pytest.mark.parametrize("address, expected, last", NEXT_FAR_CASES)
def test_next_far(address, expected, last):
    assert device.next_far(address) == (expected, last)


def test_frame_table():
    assert device.far_exists(device.make_far(0, 5, 17, 35))
    assert not device.far_exists(device.make_far(0, 5, 17, 36))
    assert not device.far_exists(device.make_far(1, 0, 5, 0))
    assert not device.far_exists(0x7 << 21)
    assert not device.far_exists(1 << 17)
    assert device.row_writer(device.make_far(2, 6, 63, 1)) == 6
    assert device.row_address(0x601001) == (3 << 15) | (32 << 7) | 1


# ----------------------------------------------------------------------------
# Engine, small streams
# ----------------------------------------------------------------------------
MASKS = [[0] * 48 for _ in range(5)]


def _run(words, keys=()):
    model = engine.Engine(MASKS)
    for index, data in keys:
        model.key(index, data)
    model.wait(100)
    for word in words:
        model.packet(word)
    return model


def _mask_load(classes):
    stream = []
    for c in classes:
        stream += packets.far(device.make_far(7, 0, 0, c)) + packets.fdri([MASKS[c]], send_last=True)
    return stream + packets.command(packets.CMD_LFRM)


def test_engine_clear_frame_and_crc():
    frame = [i * 0x0101010101010101 for i in range(47)] + [0]
    stream = [packets.DUMMY_WORD, packets.SYNC_WORD] + packets.command(packets.CMD_RCRC) + _mask_load([0])
    stream += packets.far(device.make_far(0, 2, 1, 0)) + packets.fdri([frame]) + packets.command(packets.CMD_LFRM)
    model = _run(stream)
    stream = packets.write(packets.REG_CRC, [model.crc]) + packets.write(packets.REG_CRC, [model.crc ^ 1])
    for word in stream:
        model.packet(word)
    assert [(w.row, w.far) for w in model.writes] == [(2, device.make_far(0, 2, 1, 0))]
    assert model.writes[0].words == seal(frame, MASKS[0])
    assert [e[:2] for e in model.events] == [(engine.EV_CRC, 0)]
    assert model.flags() == 0b010


def test_engine_cipher_block_and_tag_failure():
    key = bytes(range(32))
    keys = [(i, int.from_bytes(key[4 * i:4 * i + 4], "big")) for i in range(8)]
    gcm = Gcm(key)
    iv = bytes.fromhex("000102030405060708090a0b")
    frame = [0x1234_5678_9ABC_DEF0 ^ i for i in range(47)] + [0]
    plain = packets.far(device.make_far(0, 4, 3, 7)) + packets.fdri([frame])
    stream = [packets.SYNC_WORD] + packets.command(packets.CMD_RCRC) + _mask_load([0])
    stream += packets.write(packets.REG_CTL, [packets.CTL_DECRYPT]) + packets.iv_write(iv)
    stream += packets.cipher_block(gcm, iv, plain)
    next_iv = (int.from_bytes(iv, "big") + 1).to_bytes(12, "big")
    stream += packets.cipher_block(gcm, next_iv, plain, tamper=(40, 3))
    model = _run(stream, keys)
    assert len(model.writes) == 1 and model.writes[0].row == 4
    assert [e[:2] for e in model.events] == [(engine.EV_AUTH, 0)]
    assert model.flags() == 0b001


def test_engine_stream_error_unsyncs():
    stream = [packets.SYNC_WORD] + packets.command(packets.CMD_RCRC) + [packets.type1(packets.OP_WRITE, 0x03, 1), 0]
    stream += packets.command(packets.CMD_LFRM)
    model = _run(stream)
    assert [e[0] for e in model.events] == [engine.EV_STREAM]
    assert not model.synced


def test_engine_crc_coverage():
    key = bytes(range(32, 64))
    keys = [(i, int.from_bytes(key[4 * i:4 * i + 4], "big")) for i in range(8)]
    gcm = Gcm(key)
    iv = bytes(12)
    frame = [0x0F0F_0000_0000_0001 * i for i in range(47)] + [0]
    plain = packets.far(0x000100) + packets.fdri([frame]) + packets.nop()
    stream = [packets.SYNC_WORD] + packets.command(packets.CMD_RCRC) + packets.command(packets.CMD_WCFG) + _mask_load([0])
    stream += packets.write(packets.REG_CTL, [packets.CTL_DECRYPT]) + packets.iv_write(iv)
    stream += packets.cipher_block(gcm, iv, plain)
    model = _run(stream, keys)

    # every register data word but CRC and RCRC, headers left out, decrypted words included
    expected = 0
    writes = [(packets.REG_CMD, packets.CMD_WCFG)]
    writes += [(packets.REG_FAR, 7 << 21)] + [(packets.REG_FDRI, w) for w in packets.split_words(MASKS[0], True)]
    writes += [(packets.REG_CMD, packets.CMD_LFRM), (packets.REG_CTL, packets.CTL_DECRYPT)]
    writes += [(packets.REG_IV, 0)] * 3 + [(packets.REG_CBLK, len(plain))]
    writes += [(packets.REG_FAR, 0x000100)] + [(packets.REG_FDRI, w) for w in packets.split_words(frame)]
    writes += [(packets.REG_TAG, w) for w in stream[-4:]]
    for address, data in writes:
        expected = crc_register_write(expected, address, data)
    assert model.crc == expected
    assert len(model.writes) == 1 and not model.events


def test_engine_mask_frames_step_minor():
    stream = [packets.SYNC_WORD] + packets.far(device.make_far(7, 0, 0, 1))
    stream += packets.fdri([MASKS[1], MASKS[2]], send_last=True) + packets.command(packets.CMD_LFRM)
    model = _run(stream)
    assert model.mask_loaded == [False, True, True, False, False]
    assert not model.events


def test_engine_scrub_corrects_and_counts():
    first = device.make_far(3, 0, 32, 0)
    frames = [[(i + 1) * 0x1111 for i in range(47)] + [0], [(i + 7) * 0x0303 for i in range(47)] + [0]]
    stream = [packets.SYNC_WORD] + _mask_load([3]) + packets.far(first) + packets.fdri(frames)
    stream += packets.command(packets.CMD_LFRM)
    stream += packets.write(packets.REG_SCRUB0, [first]) + packets.write(packets.REG_SCRUB1, [first + 1])
    stream += packets.write(packets.REG_CTL, [packets.CTL_SCRUB]) + packets.command(packets.CMD_DESYNC)
    model = _run(stream)
    for phase in (1, 2, 3, 4):
        model.add_upset(engine.Upset(phase, first, phase, 3 * phase))
    model.add_upset(engine.Upset(1, first + 1, 9, 1))
    model.add_upset(engine.Upset(1, first + 1, 9, 2))
    for phase in (1, 2, 3, 4):
        model.mark(phase)
        model.wait(5000)
    codes = [(code, address) for code, address, _ in model.events]
    assert codes.count((engine.EV_CORRECTED, first)) == 4
    assert codes.count((engine.EV_PERSISTENT, first)) == 1
    assert codes.count((engine.EV_DOUBLE, first + 1)) == 1
    write_backs = [w for w in model.writes if w.keepdyn]
    assert [(w.words[CHECK_WORD] >> 14) & 3 for w in write_backs] == [1, 2, 3, 3]


def test_engine_fdri_past_the_last_frame():
    first = device.make_far(4, 7, 38, 0)
    last = device.make_far(4, 7, 62, 3)
    frames = [[(frame << 8) | word for word in range(47)] + [0] for frame in range(17)]
    stream = [packets.SYNC_WORD] + _mask_load([0, 4]) + packets.far(first) + packets.fdri(frames)
    stream += packets.command(packets.CMD_LFRM)
    model = _run(stream)
    assert [w.far for w in model.writes] == device.frames_in_order(first, last)
    assert [e[:2] for e in model.events] == [(engine.EV_STREAM, 0)]
    assert not model.synced

    # a FAR write clears the state, and a write that ends on the last frame is legal
    stream = [packets.SYNC_WORD] + packets.far(0) + packets.fdri(frames[:1])
    stream += packets.far(last) + packets.fdri(frames[:1]) + packets.command(packets.CMD_LFRM)
    for word in stream:
        model.packet(word)
    assert [(w.row, w.far) for w in model.writes[16:]] == [(0, 0), (7, last)]
    assert len(model.events) == 1 and model.synced


def test_engine_event_check():
    model = _run([packets.SYNC_WORD, packets.type1(packets.OP_WRITE, 0x03, 1), 0])
    with pytest.raises(engine.ModelError):
        model.record(engine.KIND_CHECK, 0, 1)
    model.record(engine.KIND_IDLE, 0, engine.SETTLE_CYCLES)
    with pytest.raises(engine.ModelError):
        model.record(engine.KIND_CHECK, 0, 0)
    model.record(engine.KIND_CHECK, 0, 1)


def test_engine_refuses_a_timing_dependent_crc():
    stream = [packets.SYNC_WORD] + packets.command(packets.CMD_RCRC) + [packets.type1(packets.OP_WRITE, 0x03, 0)]
    model = _run(stream)
    for word in [packets.SYNC_WORD] + packets.write(packets.REG_CRC, [0])[:1]:
        model.packet(word)
    with pytest.raises(engine.ModelError):
        model.packet(0)


def test_engine_scrub_after_desync_in_a_load():
    first = device.make_far(3, 0, 32, 0)
    frames = [[(i + 3) * 0x0505 for i in range(47)] + [0] for _ in range(2)]
    stream = [packets.SYNC_WORD] + _mask_load([3]) + packets.far(first) + packets.fdri(frames)
    stream += packets.command(packets.CMD_LFRM)
    stream += packets.write(packets.REG_SCRUB0, [first]) + packets.write(packets.REG_SCRUB1, [first + 1])
    stream += packets.write(packets.REG_CTL, [packets.CTL_SCRUB])
    model = _run(stream)
    model.add_upset(engine.Upset(1, first, 5, 2))
    model.add_upset(engine.Upset(2, first + 1, 6, 3))
    fdri = packets.split_words(frames[0])

    # a lone first word leaves the scrubber running
    for word in packets.far(first) + packets.write(packets.REG_FDRI, fdri[:1]) + packets.command(packets.CMD_DESYNC):
        model.packet(word)
    model.mark(1)
    model.wait(5000)
    assert [e[:2] for e in model.events] == [(engine.EV_CORRECTED, first)]

    # a frame word in staging stops it until the block is resolved
    for word in [packets.SYNC_WORD] + packets.write(packets.REG_FDRI, fdri[1:5]) + packets.command(packets.CMD_DESYNC):
        model.packet(word)
    model.mark(2)
    model.wait(5000)
    assert len(model.events) == 1
    for word in [packets.SYNC_WORD] + packets.command(packets.CMD_LFRM):
        model.packet(word)
    model.wait(5000)
    assert [e[:2] for e in model.events[1:]] == [(engine.EV_STREAM, 0), (engine.EV_CORRECTED, first + 1)]


def test_engine_frame_start_judged_at_first_fdri_word():
    illegal = device.make_far(1, 2, 4, 0)
    stream = [packets.SYNC_WORD] + _mask_load([3]) + packets.far(illegal)
    model = _run(stream)
    assert device.far_exists(illegal) and not model.mask_loaded[1]

    # class 1 has no mask, so the lone first word is a stream error at once
    for word in packets.write(packets.REG_FDRI, [0x0123_4567]):
        model.packet(word)
    assert model.events == [(engine.EV_STREAM, 0, "class mask neither loaded nor pending")]
    assert not model.synced and model.half is None and model.frame is None

    # nothing is held, so LFRM after a resync finds no incomplete frame
    for word in packets.command(packets.CMD_DESYNC) + [packets.SYNC_WORD] + packets.command(packets.CMD_LFRM):
        model.packet(word)
    assert len(model.events) == 1 and model.synced
