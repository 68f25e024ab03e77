MAX_LOG2 = 12
LINE_MASK = (1 << 40) - 1

REPEAT = 0
MIRROR = 1
CLAMP = 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def level_log2(log2_size, level):
    # Mode fields above 12 are treated as 12, the same as the RTL does.
    return max(0, min(log2_size, MAX_LOG2) - level)


def wrap(t, size, mode):
    if mode == REPEAT:
        return t & (size - 1)
    if mode == MIRROR:
        m = t & (2 * size - 1)
        return m if m < size else 2 * size - 1 - m
    return min(max(t, 0), size - 1)


def set_index(lx, ly, tag_sets=16):
    if tag_sets == 16:
        return (((ly >> 1) & 3) << 2) | ((lx >> 1) & 3)
    return (((ly >> 1) & 3) << 1) | ((lx >> 1) & 1)


def line_tag(lx, ly, tag_sets=16):
    if tag_sets == 16:
        return (lx >> 3, ly >> 3)
    return (lx >> 2, ly >> 3)


def line_number(line_base, lx, ly, level, log2w):
    shift = max(0, level_log2(log2w, level) - 3)
    return (line_base + (ly << shift) + lx) & LINE_MASK


def half_select(level, line_base):
    parity = bin((line_base >> 19) & ((1 << 21) - 1)).count("1") & 1
    return (level & 1) ^ parity


def footprint(u, v, level, wrap_u, wrap_v, line_base, log2w, log2h, tag_sets=16):
    u = to_signed(u, 16)
    v = to_signed(v, 16)
    width = 1 << level_log2(log2w, level)
    height = 1 << level_log2(log2h, level)
    set_bits = 4 if tag_sets == 16 else 3

    x0 = wrap(u, width, wrap_u)
    x1 = wrap(u + 1, width, wrap_u)
    y0 = wrap(v, height, wrap_v)
    y1 = wrap(v + 1, height, wrap_v)
    corners = [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]

    lines = [None] * 4
    banks = [None] * 4
    corner_bank = []
    for x, y in corners:
        lx = x >> 3
        ly = y >> 3
        p = 2 * (ly & 1) + (lx & 1)
        s = set_index(lx, ly, tag_sets)
        lines[p] = dict(lx=lx, ly=ly, set=s, tag=line_tag(lx, ly, tag_sets),
                        number=line_number(line_base, lx, ly, level, log2w))
        b = 2 * (y & 1) + (x & 1)
        slot = (p << set_bits) | s
        banks[b] = dict(line=p, word=(slot << 2) | ((y >> 1) & 3), sel=(x >> 1) & 3)
        corner_bank.append(b)

    # Every bank gets a word at F, also a bank that no corner uses. Its texel is taken from
    # the corner coordinates of the bank's own parity, or from x0 (y0) when x0 = x1 (y0 = y1).
    issue_words = []
    for b in range(4):
        x = x0 if (x0 & 1) == (b & 1) else x1
        y = y0 if (y0 & 1) == (b >> 1) else y1
        lx = x >> 3
        ly = y >> 3
        slot = ((2 * (ly & 1) + (lx & 1)) << set_bits) | set_index(lx, ly, tag_sets)
        issue_words.append(((slot << 2) | ((y >> 1) & 3), (x >> 1) & 3))

    return dict(half=half_select(level, line_base), corners=corners, lines=lines,
                banks=banks, corner_bank=corner_bank, issue_words=issue_words)


def texel(line, x, y):
    h = (line & ((1 << 26) - 1)) ^ ((line >> 26) & ((1 << 14) - 1))
    return (h << 6) | ((y & 7) << 3) | (x & 7)


def beat(line, r):
    data = 0
    for x in range(8):
        data |= texel(line, x, r) << (32 * x)
    return data


# Fill beat r as bank writes (b, y[2:1] part of the word address, 128-bit data)
def fill_writes(r, beat_data):
    writes = []
    for pu in range(2):
        word = 0
        for sel in range(4):
            x = 2 * sel + pu
            word |= ((beat_data >> (32 * x)) & 0xFFFFFFFF) << (32 * sel)
        writes.append((2 * (r & 1) + pu, (r >> 1) & 3, word))
    return writes
