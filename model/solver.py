"""Conjugate-gradient solver, bit exact to cg_solver and mac_array."""

import math

TERMS = 20
TRIANGLE = 210
WORD_C = 210
WORD_X = 230
WORD_SCALES = 250
X_FRACTION = 24

# schedule in cycles after the solve_start pulse (doc/solver.rst, "Schedule")
FIRST_PRODUCT = 295
ITERATION_CYCLES = 280
LAST_ITERATION_CYCLES = 321

# u_vec word map
VEC_X = 0
VEC_DIRECTION = (20, 40)
VEC_RECORD = 64

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def bit_length(value):
    """Bits needed beside the sign: -2^b <= value < 2^b."""
    return (value if value >= 0 else ~value).bit_length()


def complex_length(value):
    return max(bit_length(value[0]), bit_length(value[1]))


def vector_length(vector):
    return max((complex_length(v) for v in vector), default=0)


def shift_round(value, shift):
    """value * 2^shift, rounded half up when shift is negative."""
    if shift >= 0:
        return value << shift
    return (value + (1 << (-shift - 1))) >> (-shift)


def clamp_shift(shift, low, high):
    return max(low, min(high, shift))


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return (signed(word, 32), signed(word >> 32, 32))


def pack(value):
    return (value[0] & MASK32) | ((value[1] & MASK32) << 32)


def triangle_address(i, j):
    return 20 * i - i * (i - 1) // 2 + (j - i)


def triangle_order():
    return [(i, j) for i in range(TERMS) for j in range(i, TERMS)]


def decode_scales(words):
    scales = []
    for word in (words[WORD_SCALES], words[WORD_SCALES + 1]):
        for q in range(10):
            scales.append(signed(word >> (6 * q), 4))
    return scales


def normalize(value):
    """Positive value as a mantissa in [2^14, 2^15) and an exponent, truncated.

    A value of zero or less gives (2^14, 0); the caller flags it.
    """
    if value <= 0:
        return (1 << 14), 0
    length = value.bit_length()
    if length >= 15:
        return value >> (length - 15), length - 15
    return value << (15 - length), length - 15


def seed_table():
    return [round(2 ** 21 / (65 + 2 * k)) for k in range(32)]


SEED = seed_table()


def reciprocal(mantissa):
    """y with y * mantissa ~ 2^29, for a mantissa in [2^14, 2^15)."""
    y = SEED[(mantissa >> 9) & 31]
    for _ in range(2):
        t = mantissa * y
        e = ((1 << 30) - t + (1 << 14)) >> 15
        y = saturate((y * e + (1 << 13)) >> 14, 16)
    return y


def scaled_gram(words, scales, diag_load):
    """The 16-bit lane view of the Gram triangle, in read order."""
    gram = []
    for i, j in triangle_order():
        real, imag = unpack(words[triangle_address(i, j)])
        if i == j:
            real += diag_load
        shift = scales[i] + scales[j]
        gram.append((saturate(shift_round(real, shift), 16),
                     saturate(shift_round(imag, shift), 16)))
    return gram


def product(gram, direction):
    """A p, exact, as the lanes and the recirculation store form it."""
    result = [[0, 0] for _ in range(TERMS)]
    for (i, j), (a_real, a_imag) in zip(triangle_order(), gram):
        p_real, p_imag = direction[j]
        result[i][0] += a_real * p_real - a_imag * p_imag
        result[i][1] += a_real * p_imag + a_imag * p_real
        if i != j:
            m_real, m_imag = direction[i]
            result[j][0] += a_real * m_real + a_imag * m_imag
            result[j][1] += a_real * m_imag - a_imag * m_real
    for value in result:
        assert -(1 << 39) <= value[0] < (1 << 39) and -(1 << 39) <= value[1] < (1 << 39)
    return [tuple(v) for v in result]


def to_lane(vector, length):
    """16-bit lane operands of a vector whose largest element needs length bits."""
    shift = max(length - 15, 0)
    lane = [(saturate(shift_round(v[0], -shift), 16), saturate(shift_round(v[1], -shift), 16))
            for v in vector]
    return lane, shift


def dot(first, second):
    return sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(first, second))


class Solve:
    """State of one solve; the names follow doc/solver.rst."""

    def __init__(self, words, iterations, diag_load, subband=0, vec_words=None):
        assert 1 <= iterations <= 15
        assert 0 <= diag_load < (1 << 31)
        self.words = list(words)
        self.iterations = iterations
        self.subband = subband
        self.vec = vec_words
        self.scales = decode_scales(self.words)
        self.gram = scaled_gram(self.words, self.scales, diag_load)
        self.stopped = False
        self.x = [unpack(self.words[WORD_X + i]) for i in range(TERMS)]
        self.c = [unpack(self.words[WORD_C + i]) for i in range(TERMS)]

    def check_exponent(self, *exponents):
        for e in exponents:
            assert -2048 <= e < 2048, "exponent out of the 12-bit range"

    def vec_write(self, address, value):
        if self.vec is not None:
            self.vec[address] = value & MASK64

    # warm start

    def start_vector(self):
        """y0 = x 2^-s on 16 bits, at exponent ey."""
        s = self.scales
        self.x_length = max(complex_length(self.x[i]) - s[i] for i in range(TERMS))
        self.c_length = max(complex_length(self.c[i]) + s[i] for i in range(TERMS))
        ey = self.x_length - 39
        direction = []
        for i in range(TERMS):
            shift = clamp_shift(15 - self.x_length - s[i], -32, 15)
            direction.append(tuple(saturate(shift_round(v, shift), 16) for v in self.x[i]))
            self.vec_write(VEC_X + i, pack(self.x[i]))
        self.p = direction
        self.ep = ey
        self.check_exponent(ey)

    def start_residual(self, w):
        """r0 = b - A y0 with b(i) = c(i) 2^s(i)."""
        s = self.scales
        ey = self.ep
        w_length = vector_length(w)
        er = max(self.c_length - 30, w_length + ey - 30, ey)
        residual = []
        for i in range(TERMS):
            b_shift = clamp_shift(s[i] - er, -32, 30)
            w_shift = clamp_shift(ey - er, -38, 0)
            residual.append(tuple(
                saturate(shift_round(self.c[i][k], b_shift) - shift_round(w[i][k], w_shift), 32)
                for k in range(2)))
        self.r = residual
        self.er = er
        self.r_length = vector_length(residual)
        self.check_exponent(er)

    # one iteration

    def square(self):
        """r^H r from the 16-bit lane view of r; sets rr_mantissa, rr_exponent."""
        lane, shift = to_lane(self.r, self.r_length)
        total = dot(lane, lane)
        if total <= 0:
            self.stopped = True
        mantissa, exponent = normalize(total)
        self.rr_mantissa = mantissa
        self.rr_exponent = exponent + 2 * (self.er + shift)
        self.check_exponent(self.rr_exponent)

    def record(self, index):
        word = (self.rr_mantissa & 0xFFFF) | ((self.rr_exponent & 0xFFFF) << 16)
        word |= int(self.stopped) << 32
        self.vec_write(VEC_RECORD + 16 * self.subband + index, word)

    def step_length(self):
        """alpha = rr / p^H A p from the product in q."""
        q_lane, q_shift = to_lane(self.q, vector_length(self.q))
        self.q_lane = q_lane
        self.eq = self.ep + q_shift
        curvature = dot(self.p, q_lane)
        if curvature <= 0:
            self.stopped = True
        mantissa, exponent = normalize(curvature)
        y = reciprocal(mantissa)
        alpha_mantissa, alpha_exponent = normalize(self.rr_mantissa * y)
        self.alpha = 0 if self.stopped else alpha_mantissa
        self.ea = (self.rr_exponent - 29 - exponent - self.ep - self.eq + alpha_exponent)
        self.check_exponent(self.ea)

    def residual_update(self):
        """r = r - alpha q on 32-bit mantissas."""
        eaq = self.ea + self.eq
        er_new = max(self.er + max(self.r_length - 30, 0), eaq)
        r_shift = clamp_shift(self.er - er_new, -32, 0)
        q_shift = clamp_shift(eaq - er_new, -32, 0)
        residual = []
        for r, q in zip(self.r, self.q_lane):
            residual.append(tuple(
                saturate(shift_round(r[k], r_shift) - shift_round(self.alpha * q[k], q_shift), 32)
                for k in range(2)))
        self.r = residual
        self.er = er_new
        self.r_length = vector_length(residual)
        self.check_exponent(er_new)

    def direction_update(self, first):
        """p = r + beta p, streamed, at an exponent predicted from bounds."""
        if first:
            beta, eb = 0, 0
            ep_new = self.er + self.r_length + 1 - 15
        else:
            y = reciprocal(self.rr_old_mantissa)
            beta, exponent = normalize(self.rr_mantissa * y)
            eb = self.rr_exponent - 29 - self.rr_old_exponent + exponent
            p_length = vector_length(self.p)
            ep_new = max(self.er + self.r_length, eb + self.ep + 15 + p_length) + 1 - 15
        r_shift = clamp_shift(self.er - ep_new, -32, 14)
        p_shift = clamp_shift(eb + self.ep - ep_new, -32, 0)
        direction = []
        for r, p in zip(self.r, self.p):
            direction.append(tuple(
                saturate(shift_round(r[k], r_shift) + shift_round(beta * p[k], p_shift), 16)
                for k in range(2)))
        self.p = direction
        self.ep = ep_new
        self.check_exponent(eb, ep_new)

    def x_update(self, alpha, ea, ep, direction):
        s = self.scales
        for i in range(TERMS):
            shift = clamp_shift(ea + ep + X_FRACTION + s[i], -32, 8)
            self.x[i] = tuple(saturate(self.x[i][k] + shift_round(alpha * direction[i][k], shift), 32)
                              for k in range(2))
            self.vec_write(VEC_X + i, pack(self.x[i]))

    def run(self):
        self.start_vector()
        w = product(self.gram, self.p)
        self.start_residual(w)
        self.square()
        self.record(0)
        self.direction_update(first=True)
        buffer = 0
        self.write_direction(buffer)
        pending = None
        for k in range(1, self.iterations + 1):
            self.q = product(self.gram, self.p)
            if pending is not None:
                self.x_update(*pending)
            self.step_length()
            pending = (self.alpha, self.ea, self.ep, self.p)
            if k == self.iterations:
                break
            self.residual_update()
            self.rr_old_mantissa = self.rr_mantissa
            self.rr_old_exponent = self.rr_exponent
            self.square()
            self.record(k)
            self.direction_update(first=False)
            buffer ^= 1
            self.write_direction(buffer)
        self.x_update(*pending)
        return [pack(v) for v in self.x]

    def write_direction(self, buffer):
        for i, p in enumerate(self.p):
            self.vec_write(VEC_DIRECTION[buffer] + i, (p[0] & 0xFFFF) | ((p[1] & 0xFFFF) << 16))


def solve_cycles(iterations):
    """Cycles from the solve_start pulse to the solve_done pulse."""
    return FIRST_PRODUCT + (iterations - 1) * ITERATION_CYCLES + LAST_ITERATION_CYCLES


def solve(gram_words, iterations, diag_load, subband=0, vec_words=None):
    """Solve one subband's stored block.

    gram_words: the 253 (or more) 64-bit words of the subband's Gram memory.
    Returns (x_words, stopped, cycles): the 20 coefficient words as written to
    words 230-249 and sent on the coefficient port, the solve_stopped flag, and
    the solve's length in cycles. vec_words, a list of 128 ints, receives the
    solver's writes to the vector memory.
    """
    state = Solve(gram_words, iterations, diag_load, subband, vec_words)
    x_words = state.run()
    return x_words, state.stopped, solve_cycles(iterations)


def reference_solve(gram_words, diag_load):
    """Double-precision solution of the stored normal equations, as complex x."""
    import numpy as np
    g = np.zeros((TERMS, TERMS), dtype=complex)
    for i, j in triangle_order():
        real, imag = unpack(gram_words[triangle_address(i, j)])
        g[i, j] = complex(real, imag)
        g[j, i] = complex(real, -imag)
    g += np.eye(TERMS) * diag_load
    c = np.array([complex(*unpack(gram_words[WORD_C + i])) for i in range(TERMS)])
    return np.linalg.solve(g, c)


def coefficients(x_words):
    """Coefficient words as complex values."""
    return [complex(*unpack(w)) / 2 ** X_FRACTION for w in x_words]
