# ============================================================================
# device.py
# Frame address fields, device frame table and next_far
# ============================================================================

COLUMNS = 64
ROWS = 8
FRAME_WORDS = 48
BLOCK_FRAMES = 16
CLASSES = 5
BLOCK_TYPE_MASK = 7

COL_CLB = 0
COL_DSP = 1
COL_BRAM = 2
COL_IOB = 3
COL_CLK = 4


def make_far(block_type, writer, column, minor):
    """Frame address from a block type, a row writer 0..7, column and minor."""
    bottom = (writer >> 2) & 1
    row = writer & 3
    return (block_type << 21) | (bottom << 20) | (row << 15) | (column << 7) | minor


def far_fields(far):
    """(block_type, bottom, row, column, minor) of a frame address."""
    return ((far >> 21) & 7, (far >> 20) & 1, (far >> 15) & 31, (far >> 7) & 0xFF, far & 0x7F)


def block_type(far):
    return (far >> 21) & 7


def minor(far):
    return far & 0x7F


def row_writer(far):
    _, bottom, row, _, _ = far_fields(far)
    return (bottom << 2) | (row & 3)


def row_address(far):
    """Address as driven on rowN_addr: {block_type, column, minor}."""
    kind, _, _, column, low = far_fields(far)
    return (kind << 15) | (column << 7) | low


def column_kind(column):
    if column in (0, 63):
        return COL_IOB
    if column == 32:
        return COL_CLK
    if column & 7 == 4:
        return COL_BRAM
    if column & 7 == 6:
        return COL_DSP
    return COL_CLB


def column_frames(kind_of_block, column):
    if column >= COLUMNS:
        return 0
    kind = column_kind(column)
    if kind_of_block == 0:
        return {COL_CLB: 36, COL_DSP: 28, COL_BRAM: 30, COL_IOB: 54}.get(kind, 4)
    if kind_of_block == 1:
        return 128 if kind == COL_BRAM else 0
    if kind_of_block == 2:
        return 4 if kind == COL_IOB else 0
    if kind_of_block == 3:
        return 2 if kind == COL_CLK else 0
    if kind_of_block == 4:
        return 4 if kind == COL_DSP else 0
    return 0


def far_exists(far):
    kind, _, row, column, low = far_fields(far)
    if kind > 4 or row >> 2:
        return False
    return low < column_frames(kind, column)


def first_column(kind_of_block, after, from_start):
    for column in range(COLUMNS):
        if (from_start or column > after) and column_frames(kind_of_block, column):
            return column
    return COLUMNS


def next_far(far):
    """(next address, last) in load and scrub order."""
    kind, bottom, row, column, low = far_fields(far)
    if low + 1 < column_frames(kind, column):
        return (far & ~0x7F) | (low + 1), False
    following = first_column(kind, column, False)
    if following != COLUMNS:
        return (far & ~0x7FFF) | (following << 7), False
    writer = ((bottom << 2) | (row & 3)) + 1
    last = False
    if writer == 8:
        writer = 0
        kind = (kind + 1) & 7
    if kind > 4:
        last = True
        kind = 0
    # row bits 4:2 are cleared here, as in the package function
    return make_far(kind, writer, first_column(kind, 0, True), 0), last


DEVICE_FRAMES = 26096


def frames_in_order(first, last):
    """Every address from first to last inclusive, in next_far order.

    A walk that passes the end of the device goes on from its first frame.
    """
    addresses = [first]
    far = first
    while far != last:
        far, _ = next_far(far)
        if len(addresses) > DEVICE_FRAMES:
            raise ValueError("range end is not a frame of the device")
        addresses.append(far)
    return addresses


def word_code(word):
    """6-bit check column of frame word 0..47 (at least two bits set)."""
    seen = 0
    for value in range(3, 64):
        if bin(value).count("1") >= 2:
            if seen == word:
                return value
            seen += 1
    return 0


WORD_CODES = [word_code(w) for w in range(FRAME_WORDS)]
