# ============================================================================
# crc.py
# CRC-32C over bytes and over 37-bit register writes
# ============================================================================

POLYNOMIAL = 0x82F63B78


def _byte_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ POLYNOMIAL if crc & 1 else crc >> 1
        table.append(crc)
    return table


TABLE = _byte_table()


def crc32c_bytes(data, crc=0xFFFFFFFF, final=0xFFFFFFFF):
    """Standard byte-wise CRC-32C (initial and final inversion by default)."""
    for byte in data:
        crc = (crc >> 8) ^ TABLE[(crc ^ byte) & 0xFF]
    return crc ^ final


def crc_register_write(crc, address, data):
    """Running CRC after one register write.

    The 37 bits {address[4:0], data[31:0]} go in data bit 0 first and
    address bit 4 last. The four data bytes use the table, low byte first,
    which is the same bit order, and the address bits go in one at a time.
    """
    for shift in (0, 8, 16, 24):
        crc = (crc >> 8) ^ TABLE[(crc ^ (data >> shift)) & 0xFF]
    for bit in range(5):
        crc ^= (address >> bit) & 1
        crc = (crc >> 1) ^ POLYNOMIAL if crc & 1 else crc >> 1
    return crc
