"""Transmit signal, amplifier and feedback loop."""

import numpy as np

FULL_SCALE = 32768.0
HISTORY = 128
CAPTURE = 1024
FEEDBACK = 2048
FFT_LENGTH = 4096


def band_centre(subband):
    """Centre frequency, in cycles per sample, of the bank's subband b."""
    return ((-subband / 4.0) + 0.5) % 1.0 - 0.5


def carrier(rng, subband, level_dbfs, bandwidth=0.06, length=FFT_LENGTH):
    """One OFDM-like carrier of random QPSK tones, centred in a subband."""
    frequencies = np.fft.fftfreq(FFT_LENGTH)
    offset = (frequencies - band_centre(subband) + 0.5) % 1.0 - 0.5
    used = np.abs(offset) <= bandwidth / 2
    spectrum = np.zeros(FFT_LENGTH, dtype=complex)
    spectrum[used] = (rng.choice([-1.0, 1.0], used.sum()) + 1j * rng.choice([-1.0, 1.0], used.sum()))
    signal = np.fft.ifft(spectrum)[:length]
    power = np.mean(np.abs(signal) ** 2)
    return signal * (FULL_SCALE * 10 ** (level_dbfs / 20) / np.sqrt(power))


def transmit(seed, subbands, level_dbfs, length=HISTORY + FEEDBACK):
    """Sum of one carrier in each listed subband, each at level_dbfs (power relative to full scale)."""
    rng = np.random.default_rng(seed)
    signal = np.zeros(length, dtype=complex)
    for subband in subbands:
        signal += carrier(rng, subband, level_dbfs, length=length)
    return signal


def quantize(signal):
    """Round to 16-bit I and Q with saturation."""
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return real + 1j * imag


def to_pairs(signal):
    return [(int(v.real), int(v.imag)) for v in signal]


class Amplifier:
    """Memory polynomial of odd orders over a few taps, on signals normalized to full scale."""

    # coefficient of order k (rows 1, 3, 5) at tap q (columns)
    DEFAULT = {
        1: [1.0, 0.08 - 0.05j, -0.03 + 0.02j, 0.01j],
        3: [-0.25 + 0.08j, 0.04 - 0.02j, -0.02j, 0.01],
        5: [0.05 - 0.02j, -0.01, 0.005j, 0.0],
    }

    def __init__(self, coefficients=None, gain=None):
        self.coefficients = dict(coefficients or self.DEFAULT)
        # scale the output so that the small-signal gain is one
        linear = sum(self.coefficients[1])
        self.gain = gain if gain is not None else 1.0 / abs(linear)

    def __call__(self, signal):
        normalized = signal / FULL_SCALE
        output = np.zeros_like(normalized)
        for order, taps in self.coefficients.items():
            basis = normalized * np.abs(normalized) ** (order - 1)
            for delay, value in enumerate(taps):
                if value != 0:
                    output[delay:] += value * basis[:len(basis) - delay]
        return output * self.gain * FULL_SCALE


def loop(drive, amplifier, delay):
    """Return the reference capture and the feedback stream for a drive signal.

    drive holds HISTORY samples before the reference capture starts and the rest after.
    Feedback sample j is the amplifier output for drive sample j - delay after the capture start.
    """
    reference = quantize(drive)
    output = quantize(amplifier(reference))
    start = HISTORY - delay
    feedback = output[start:start + FEEDBACK]
    assert start >= 0 and len(feedback) == FEEDBACK
    return reference[HISTORY:HISTORY + CAPTURE], feedback


def constant(value, length=FEEDBACK):
    return np.full(length, complex(*value))


def tone(frequency, amplitude, length=FEEDBACK):
    return amplitude * np.exp(2j * np.pi * frequency * np.arange(length))
