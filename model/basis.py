"""Basis terms and target of one subband."""

TERMS = 20
TARGET = 20
FIRST_SAMPLE = 10


def clamp(value):
    return max(-32767, min(32767, value))


def envelope(sample):
    sample_i, sample_q = sample
    return min((sample_i * sample_i + sample_q * sample_q) >> 15, 32767)


def scale(sample, factor):
    sample_i, sample_q = sample
    return (clamp((sample_i * factor + (1 << 14)) >> 15), clamp((sample_q * factor + (1 << 14)) >> 15))


def envelopes(blocks):
    """Return e2[m][c] and e4[m][c] for every index m and subband c."""
    e2 = [[envelope(sample) for sample in block] for block in blocks]
    e4 = [[(value * value) >> 15 for value in row] for row in e2]
    return e2, e4


def terms(blocks, subband, m, e2, e4):
    """Return the 20 terms of subband b at index m (m >= 3), as (I, Q) pairs."""
    b = subband
    u = [blocks[m - d][b] for d in range(4)]
    result = []

    # own-band terms of orders 1, 3 and 5 over delays 0 to 3
    for d in range(4):
        result.append((clamp(u[d][0]), clamp(u[d][1])))
    for d in range(4):
        result.append(scale(u[d], e2[m - d][b]))
    for d in range(4):
        result.append(scale(u[d], e4[m - d][b]))

    # cross-terms with each other subband, delays 0 and 1
    for d in range(2):
        for offset in range(1, 4):
            result.append(scale(u[d], e2[m - d][(b + offset) & 3]))

    # cross-terms with the envelope of the other three subbands, delays 2 and 3
    for d in range(2, 4):
        row = e2[m - d]
        others = min(row[(b + 1) & 3] + row[(b + 2) & 3] + row[(b + 3) & 3], 32767)
        result.append(scale(u[d], others))
    return result


def target(reference_blocks, subband, m):
    sample_i, sample_q = reference_blocks[m][subband]
    return (clamp(sample_i), clamp(sample_q))


def operands(feedback_blocks, reference_blocks, subband):
    """Return, for m = 10 to 255, the 20 terms followed by the target."""
    e2, e4 = envelopes(feedback_blocks)
    rows = []
    for m in range(FIRST_SAMPLE, len(feedback_blocks)):
        row = terms(feedback_blocks, subband, m, e2, e4)
        row.append(target(reference_blocks, subband, m))
        rows.append(row)
    return rows
