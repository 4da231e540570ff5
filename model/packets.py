# ============================================================================
# packets.py
# Configuration bitstream builder
# ============================================================================

SYNC_WORD = 0xAA995566
DUMMY_WORD = 0xFFFFFFFF

HDR_TYPE1 = 1
HDR_TYPE2 = 2

OP_NOP = 0
OP_READ = 1
OP_WRITE = 2

REG_CRC = 0x00
REG_FAR = 0x01
REG_FDRI = 0x02
REG_CMD = 0x04
REG_CTL = 0x05
REG_MFWR = 0x0A
REG_IV = 0x10
REG_CBLK = 0x11
REG_TAG = 0x12
REG_ZRUN = 0x13
REG_SCRUB0 = 0x14
REG_SCRUB1 = 0x15

REGISTERS = (REG_CRC, REG_FAR, REG_FDRI, REG_CMD, REG_CTL, REG_MFWR, REG_IV,
             REG_CBLK, REG_TAG, REG_ZRUN, REG_SCRUB0, REG_SCRUB1)

CMD_NULL = 0x00
CMD_WCFG = 0x01
CMD_LFRM = 0x03
CMD_RCRC = 0x07
CMD_DESYNC = 0x0D

CTL_DECRYPT = 1
CTL_SCRUB = 2

TYPE1_COUNT_MAX = 0x7FF
TYPE2_COUNT_MAX = 0x7FFFFFF


def type1(op, register, count):
    return (HDR_TYPE1 << 29) | (op << 27) | ((register & 0x1F) << 13) | (count & TYPE1_COUNT_MAX)


def type2(op, count):
    return (HDR_TYPE2 << 29) | (op << 27) | (count & TYPE2_COUNT_MAX)


def nop(count=1):
    return [type1(OP_NOP, 0, 0)] * count


def write(register, words, long_form=False):
    """A register write, as one type 1 packet or a type 1 / type 2 pair."""
    words = list(words)
    if long_form or len(words) > TYPE1_COUNT_MAX:
        return [type1(OP_WRITE, register, 0), type2(OP_WRITE, len(words))] + words
    return [type1(OP_WRITE, register, len(words))] + words


def command(code):
    return write(REG_CMD, [code])


def far(address):
    return write(REG_FAR, [address])


def split_words(frame_words, send_last=False):
    """32-bit stream words of 64-bit frame words, low half first.

    Word 47 of a data frame is sent as zero; a mask frame sends it as is.
    """
    stream = []
    for index, value in enumerate(frame_words):
        if index == 47 and not send_last:
            value = 0
        stream += [value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF]
    return stream


def fdri(frame_words_list, long_form=False, send_last=False):
    payload = []
    for frame in frame_words_list:
        payload += split_words(frame, send_last)
    return write(REG_FDRI, payload, long_form)


def iv_write(iv):
    value = int.from_bytes(iv, "big")
    return write(REG_IV, [(value >> 64) & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF])


def words_to_bytes(words):
    return b"".join((w & 0xFFFFFFFF).to_bytes(4, "big") for w in words)


def bytes_to_words(data):
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


def cipher_block(gcm, iv, plaintext, tamper=None, tag_flip=0):
    """CBLK write, ciphertext and TAG write of one cipher block.

    tamper = (word, bit) flips one ciphertext bit after the tag is made;
    tag_flip is XORed on tag word 0.
    """
    ciphertext, tag = gcm.encrypt(iv, words_to_bytes(plaintext))
    cipher_words = bytes_to_words(ciphertext)
    if tamper is not None:
        cipher_words[tamper[0]] ^= 1 << tamper[1]
    tag_words = bytes_to_words(tag)
    tag_words[0] ^= tag_flip
    return write(REG_CBLK, [len(cipher_words)]) + cipher_words + write(REG_TAG, tag_words)
