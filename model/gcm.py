# ============================================================================
# gcm.py
# GHASH and AES-256-GCM with a 96-bit IV
# ============================================================================

from .aes import Aes256

REDUCTION = 0xE1 << 120


def gf_multiply(x, y):
    """Product in GF(2^128) with the GCM bit order (bit 0 is the MSB)."""
    product = 0
    v = y
    for i in range(127, -1, -1):
        if (x >> i) & 1:
            product ^= v
        v = (v >> 1) ^ REDUCTION if v & 1 else v >> 1
    return product


def ghash(hash_key, data):
    """GHASH of data already padded to whole 16-byte blocks."""
    if len(data) % 16:
        raise ValueError("GHASH input must be whole blocks")
    accumulator = 0
    for offset in range(0, len(data), 16):
        block = int.from_bytes(data[offset:offset + 16], "big")
        accumulator = gf_multiply(accumulator ^ block, hash_key)
    return accumulator


def _pad(data):
    return data + bytes(-len(data) % 16)


class Gcm:
    def __init__(self, key):
        self.cipher = Aes256(key)
        self.hash_key = int.from_bytes(self.cipher.encrypt(bytes(16)), "big")

    def counter_block(self, iv, counter):
        return self.cipher.encrypt(iv + (counter & 0xFFFFFFFF).to_bytes(4, "big"))

    def keystream(self, iv, length):
        """Keystream bytes from counter block J0 + 1 onwards."""
        if len(iv) != 12:
            raise ValueError("only 96-bit IVs are modelled")
        stream = bytearray()
        counter = 2
        while len(stream) < length:
            stream += self.counter_block(iv, counter)
            counter += 1
        return bytes(stream[:length])

    def tag(self, iv, ciphertext, aad=b""):
        lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
        digest = ghash(self.hash_key, _pad(aad) + _pad(ciphertext) + lengths)
        mask = int.from_bytes(self.counter_block(iv, 1), "big")
        return (digest ^ mask).to_bytes(16, "big")

    def encrypt(self, iv, plaintext, aad=b""):
        stream = self.keystream(iv, len(plaintext))
        ciphertext = bytes(p ^ s for p, s in zip(plaintext, stream))
        return ciphertext, self.tag(iv, ciphertext, aad)

    def decrypt(self, iv, ciphertext, tag, aad=b""):
        """Plaintext and whether the tag matched."""
        stream = self.keystream(iv, len(ciphertext))
        plaintext = bytes(c ^ s for c, s in zip(ciphertext, stream))
        return plaintext, self.tag(iv, ciphertext, aad) == bytes(tag)
