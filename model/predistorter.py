"""Subband predistorter that applies the adapter's coefficients."""

import numpy as np

from model import bank, basis
from model.stimulus import quantize, to_pairs

SUBBANDS = bank.SUBBANDS


def synthesize(corrections, prototype=bank.DEFAULT_PROTOTYPE):
    """Inverse of the analysis bank for small corrections, blocks of four subband values to samples."""
    h = np.array(bank.taps(prototype), dtype=float) / 32768.0
    blocks = len(corrections)
    output = np.zeros(4 * blocks + 32, dtype=complex)
    for b in range(SUBBANDS):
        # place e_b(m) at n = 4m + 3 and filter with 4 h(i) exp(j 2 pi b i / 4), i = 4m + 3 - n
        pulses = np.zeros(4 * blocks + 32, dtype=complex)
        pulses[np.arange(blocks) * 4 + 3 + 28] = [row[b] for row in corrections]
        modulated = 4.0 * h * np.exp(2j * np.pi * b * np.arange(32) / 4)
        output += np.convolve(pulses, modulated[::-1])[31:31 + len(pulses)]
    return output[28:28 + 4 * blocks]


class Predistorter:
    """Applies z_b = sum of x_k t_k over the subband basis of the transmit signal; bypass until loaded."""

    def __init__(self, prototype=bank.DEFAULT_PROTOTYPE):
        self.prototype = prototype
        self.coefficients = None

    def load(self, coefficients):
        self.coefficients = np.array(coefficients, dtype=complex).reshape(SUBBANDS, basis.TERMS)

    def __call__(self, signal):
        samples = quantize(signal)
        if self.coefficients is None:
            return samples
        blocks = bank.analyse(to_pairs(samples), self.prototype)
        e2, e4 = basis.envelopes(blocks)
        corrections = []
        for m in range(len(blocks)):
            row = []
            for b in range(SUBBANDS):
                if m < 3:
                    row.append(0j)
                    continue
                terms = np.array([complex(i, q) for i, q in basis.terms(blocks, b, m, e2, e4)])
                row.append(terms @ self.coefficients[b] - complex(*blocks[m][b]))
            corrections.append(row)
        return samples + synthesize(corrections, self.prototype)
