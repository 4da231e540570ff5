# ============================================================================
# aes.py
# AES-256 block encryption
# ============================================================================


def _multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
        b >>= 1
    return product


def _build_sbox():
    inverse = [0] * 256
    for value in range(1, 256):
        for candidate in range(1, 256):
            if _multiply(value, candidate) == 1:
                inverse[value] = candidate
                break
    sbox = []
    for value in range(256):
        x = inverse[value]
        result = 0x63
        for shift in range(5):
            result ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(result)
    return sbox


SBOX = _build_sbox()
XTIME = [_multiply(value, 2) for value in range(256)]


def expand_key(key):
    """Round keys of a 32-byte key, as 15 lists of 16 bytes."""
    if len(key) != 32:
        raise ValueError("AES-256 needs a 32-byte key")
    words = [list(key[4 * i:4 * i + 4]) for i in range(8)]
    rcon = 1
    for i in range(8, 60):
        temp = list(words[i - 1])
        if i % 8 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = XTIME[rcon]
        elif i % 8 == 4:
            temp = [SBOX[b] for b in temp]
        words.append([a ^ b for a, b in zip(words[i - 8], temp)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(15)]


def _mix_column(column):
    a0, a1, a2, a3 = column
    total = a0 ^ a1 ^ a2 ^ a3
    return [a0 ^ total ^ XTIME[a0 ^ a1],
            a1 ^ total ^ XTIME[a1 ^ a2],
            a2 ^ total ^ XTIME[a2 ^ a3],
            a3 ^ total ^ XTIME[a3 ^ a0]]


def encrypt_block(round_keys, block):
    """Encrypt one 16-byte block with expanded round keys."""
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for round_index in range(1, 15):
        state = [SBOX[b] for b in state]

        # shift rows (state is column major)
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]

        if round_index != 14:
            mixed = []
            for c in range(4):
                mixed += _mix_column(state[4 * c:4 * c + 4])
            state = mixed

        state = [b ^ k for b, k in zip(state, round_keys[round_index])]
    return bytes(state)


class Aes256:
    def __init__(self, key):
        self.round_keys = expand_key(bytes(key))

    def encrypt(self, block):
        return encrypt_block(self.round_keys, bytes(block))
