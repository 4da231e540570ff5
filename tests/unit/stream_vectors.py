#!/usr/bin/env python3
# ============================================================================
# stream_vectors.py
# Reference values for the stream unit testbenches
# ============================================================================

import random
import sys
from pathlib import Path

CRC32C_REFLECTED = 0x82F63B78


def crc_step(crc, address, data):
    bits = [(data >> position) & 1 for position in range(32)]
    bits += [(address >> position) & 1 for position in range(5)]
    for bit in bits:
        if (crc ^ bit) & 1:
            crc = (crc >> 1) ^ CRC32C_REFLECTED
        else:
            crc >>= 1
    return crc


def word_codes():
    codes = [value for value in range(3, 64) if bin(value).count("1") >= 2]
    return codes[:48]


def check_word(frame, mask):
    codes = word_codes()
    check = 0
    parity = 0
    for word in range(47):
        masked = frame[word] & ~mask[word] & (2**64 - 1)
        for position in range(64):
            if (masked >> position) & 1:
                check ^= (codes[word] << 6) | position
                parity ^= 1
    overall = parity ^ (bin(check).count("1") & 1)
    return (overall << 12) | check


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)

    # CRC: a few register writes, then the expected value
    writes = [(0x01, 0x00000080), (0x02, 0xDEADBEEF), (0x02, 0x00000000),
              (0x04, 0x00000003), (0x05, 0x00000001)]
    writes += [(rng.choice([0x02, 0x13, 0x0A]), rng.getrandbits(32)) for _ in range(11)]
    crc = 0
    with open(out / "crc_writes.hex", "w") as handle:
        for address, data in writes:
            handle.write(f"{address:02x}{data:08x}\n")
            crc = crc_step(crc, address, data)
    with open(out / "crc_expected.hex", "w") as handle:
        handle.write(f"{crc:08x}\n")

    # masks of five classes, sparse dynamic bits
    mask = []
    for frame_class in range(5):
        for word in range(48):
            value = 0
            for _ in range(rng.randrange(0, 6)):
                value |= 1 << rng.randrange(64)
            mask.append(value)
    mask += [0] * (256 - len(mask))
    with open(out / "mask.hex", "w") as handle:
        for value in mask:
            handle.write(f"{value:016x}\n")

    # frames: class, 48 words (word 47 sent as zero), expected check word
    with open(out / "frames.hex", "w") as handle, open(out / "checks.hex", "w") as checks:
        for number, frame_class in enumerate([0, 3, 4, 1, 0]):
            frame = [rng.getrandbits(64) for _ in range(47)] + [0]
            for word in rng.sample(range(47), 9):
                frame[word] = 0
            if number == 4:
                frame = [0] * 47 + [0]
                frame[5] = mask[frame_class * 48 + 5]
            for word in range(48):
                handle.write(f"{frame_class:x}{frame[word]:016x}\n")
            expected = check_word(frame, mask[frame_class * 48:frame_class * 48 + 48])
            checks.write(f"{expected:016x}\n")


if __name__ == "__main__":
    main()
