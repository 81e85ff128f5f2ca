"""One adaptation, from the captured streams to the coefficient port."""

from model import bank, basis, gram, solver

SUBBANDS = bank.SUBBANDS
TERMS = basis.TERMS
VECTOR_WORDS = 128


class Config:
    def __init__(self, capture_offset=0, iterations=4, averaging_shift=2, diag_load=0,
                 prototype=bank.DEFAULT_PROTOTYPE):
        assert 0 <= capture_offset < 4096
        assert 1 <= iterations <= 15
        assert 0 <= averaging_shift <= 7
        assert 0 <= diag_load < (1 << 31)
        self.capture_offset = capture_offset
        self.iterations = iterations
        self.averaging_shift = averaging_shift
        self.diag_load = diag_load
        self.prototype = tuple(prototype)


class Result:
    """Memory contents and port output of one adaptation."""

    def __init__(self):
        self.raw_ref = []
        self.raw_fb = []
        self.sub_ref = []
        self.sub_fb = []
        self.gram = []
        self.coefficients = []
        self.solve_stopped = 0
        self.solve_cycles = 0


def pack_samples(samples):
    word = 0
    for i, (sample_i, sample_q) in enumerate(samples):
        word |= ((sample_i & 0xFFFF) | ((sample_q & 0xFFFF) << 16)) << (32 * i)
    return word


def memory_words(rows):
    return [pack_samples(row) for row in rows]


class Adapter:
    """The adapter's state that outlives an adaptation: the Gram and vector memories."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Apply the post-reset clear."""
        self.gram = [[0] * 256 for _ in range(SUBBANDS)]
        for words in self.gram:
            words[gram.COEF_BASE] = 1 << 24
        self.vector = [0] * VECTOR_WORDS
        self.replace = [True] * SUBBANDS

    def capture(self, reference_stream, feedback_stream, offset):
        reference = list(reference_stream[:bank.SAMPLES])
        feedback = list(feedback_stream[offset:offset + bank.SAMPLES])
        assert len(reference) == bank.SAMPLES and len(feedback) == bank.SAMPLES
        return reference, feedback

    def build(self, subband, rows, config):
        sums = gram.build_sums(rows)
        words = self.gram[subband]
        words[:gram.WORDS] = gram.write_back(words[:gram.WORDS], sums, config.averaging_shift,
                                             self.replace[subband], config.diag_load)
        self.replace[subband] = False

    def solve(self, subband, config):
        words = self.gram[subband]
        x_words, stopped, cycles = solver.solve(words[:gram.WORDS], config.iterations, config.diag_load,
                                                subband, self.vector)
        words[gram.COEF_BASE:gram.COEF_BASE + TERMS] = x_words
        return x_words, stopped, cycles

    def adapt(self, reference_stream, feedback_stream, config):
        """Run one adaptation on sample streams of (I, Q) pairs.

        reference_stream holds the samples from the start of the reference capture,
        feedback_stream the feedback samples from the first one after that start.
        """
        result = Result()

        # capture
        reference, feedback = self.capture(reference_stream, feedback_stream, config.capture_offset)
        result.raw_ref = memory_words([reference[n:n + 4] for n in range(0, bank.SAMPLES, 4)])
        result.raw_fb = memory_words([feedback[n:n + 4] for n in range(0, bank.SAMPLES, 4)])

        # analyse both streams
        reference_blocks = bank.analyse(reference, config.prototype)
        feedback_blocks = bank.analyse(feedback, config.prototype)
        result.sub_ref = memory_words(reference_blocks)
        result.sub_fb = memory_words(feedback_blocks)

        # build, solve and send each subband in turn
        for subband in range(SUBBANDS):
            rows = basis.operands(feedback_blocks, reference_blocks, subband)
            self.build(subband, rows, config)
            x_words, stopped, cycles = self.solve(subband, config)
            result.coefficients.extend(x_words)
            result.solve_stopped |= int(stopped) << subband
            result.solve_cycles += cycles

        result.gram = [list(words[:gram.WORDS]) for words in self.gram]
        return result
