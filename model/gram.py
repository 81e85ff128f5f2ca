"""Gram build passes, write-back, term scales and the Gram memory word map."""

from model.basis import TARGET, TERMS

WORDS = 253
CROSS_BASE = 210
COEF_BASE = 230
SCALE_WORDS = (250, 251)
EXPONENT_WORD = 252
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
LANE_LIMIT = 1 << 39


def triangle_address(i, j):
    return 20 * i - i * (i - 1) // 2 + (j - i)


def entry_address(entry):
    i, j = entry
    if j == TARGET:
        return CROSS_BASE + i
    return triangle_address(i, j)


def pass_entries():
    """Return the 115 build passes as pairs of entries (i, j), with j = 20 for the target."""
    passes = []
    for i in range(TERMS):
        row = [(i, j) for j in range(i, TERMS)]
        if i % 2 == 1:
            row.append((i, TARGET))
        for first in range(0, len(row), 2):
            passes.append((row[first], row[first + 1]))
        if i % 4 == 2:
            passes.append(((i - 2, TARGET), (i, TARGET)))
    return passes


def pass_table():
    """Return each pass as the operand selectors (u0, v0, u1, v1)."""
    return [(e0[0], e0[1], e1[0], e1[1]) for e0, e1 in pass_entries()]


def conj_product(u, v):
    return (u[0] * v[0] + u[1] * v[1], u[0] * v[1] - u[1] * v[0])


def build_sums(rows):
    """Run the 115 passes over the operand rows; return the exact sums by word address."""
    sums = {}
    for u0, v0, u1, v1 in pass_table():
        for u, v in ((u0, v0), (u1, v1)):
            lane_ii = sum(row[u][0] * row[v][0] for row in rows)
            lane_qq = sum(row[u][1] * row[v][1] for row in rows)
            lane_iq = sum(row[u][0] * row[v][1] for row in rows)
            lane_qi = sum(row[u][1] * row[v][0] for row in rows)
            real = lane_ii + lane_qq
            imag = lane_iq - lane_qi
            assert -LANE_LIMIT <= real < LANE_LIMIT and -LANE_LIMIT <= imag < LANE_LIMIT
            address = entry_address((u, v))
            assert address not in sums
            sums[address] = (real, imag)
    assert len(sums) == CROSS_BASE + TERMS
    return sums


def average(stored, new, shift):
    if shift == 0:
        return new
    return stored + ((new - stored + (1 << (shift - 1))) >> shift)


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def pack(real, imag):
    return (real & MASK32) | ((imag & MASK32) << 32)


def unpack(word):
    return to_signed32(word), to_signed32(word >> 32)


def term_scale(diagonal):
    length = diagonal.bit_length() if diagonal > 0 else 0
    return max((15 - length) >> 1, -8)


def pack_scales(scales):
    low = 0
    high = 0
    for q in range(10):
        low |= (scales[q] & 63) << (6 * q)
        high |= (scales[10 + q] & 63) << (6 * q)
    return low, high


def unpack_scales(words):
    scales = []
    for word in words:
        for q in range(10):
            field = (word >> (6 * q)) & 63
            scales.append(field - 64 if field >> 5 else field)
    return scales


def write_back(words, sums, shift, replace, diag_load=0):
    """Round and average the sums into the Gram words, then record the term scales."""
    result = list(words)
    for address, (real, imag) in sums.items():
        new_real = (real + 128) >> 8
        new_imag = (imag + 128) >> 8
        if replace:
            result[address] = pack(new_real, new_imag)
        else:
            old_real, old_imag = unpack(words[address])
            result[address] = pack(average(old_real, new_real, shift), average(old_imag, new_imag, shift))

    scales = [term_scale(unpack(result[triangle_address(i, i)])[0] + diag_load) for i in range(TERMS)]
    result[SCALE_WORDS[0]], result[SCALE_WORDS[1]] = pack_scales(scales)
    return result


def matrix(words):
    """Return the stored Gram block as a full Hermitian matrix of complex numbers, and c."""
    gram = [[0j] * TERMS for _ in range(TERMS)]
    for i in range(TERMS):
        for j in range(i, TERMS):
            real, imag = unpack(words[triangle_address(i, j)])
            gram[i][j] = complex(real, imag)
            gram[j][i] = complex(real, -imag)
    cross = [complex(*unpack(words[CROSS_BASE + i])) for i in range(TERMS)]
    return gram, cross
