"""Polyphase analysis bank."""

DEFAULT_PROTOTYPE = (
    -21, -60, -84, -52, 78, 273, 387, 221,
    -301, -974, -1305, -731, 1017, 3642, 6306, 7988,
)

SAMPLES = 1024
BLOCKS = 256
SUBBANDS = 4


def sat16(value):
    return max(-32768, min(32767, value))


def taps(prototype=DEFAULT_PROTOTYPE):
    return list(prototype) + list(reversed(prototype))


def analyse(samples, prototype=DEFAULT_PROTOTYPE):
    """Split one captured stream of (I, Q) pairs into blocks of four subband samples."""
    h = taps(prototype)
    padded = [(0, 0)] * 28 + list(samples)
    blocks = []
    for m in range(len(samples) // 4):
        # window w(i) = x(4m + 3 - i), offset by the 28 leading zeros
        newest = 4 * m + 3 + 28

        # form the four polyphase sums
        vi = [0, 0, 0, 0]
        vq = [0, 0, 0, 0]
        for i in range(32):
            sample_i, sample_q = padded[newest - i]
            vi[i & 3] += h[i] * sample_i
            vq[i & 3] += h[i] * sample_q

        # take the four-point DFT, multiplying by -j as (I, Q) -> (Q, -I)
        block = []
        for b in range(SUBBANDS):
            total_i = 0
            total_q = 0
            for p in range(4):
                rotation = (b * p) & 3
                if rotation == 0:
                    total_i += vi[p]
                    total_q += vq[p]
                elif rotation == 1:
                    total_i += vq[p]
                    total_q -= vi[p]
                elif rotation == 2:
                    total_i -= vi[p]
                    total_q -= vq[p]
                else:
                    total_i -= vq[p]
                    total_q += vi[p]
            block.append((sat16((total_i + (1 << 14)) >> 15), sat16((total_q + (1 << 14)) >> 15)))
        blocks.append(block)
    return blocks
