#!/usr/bin/env python3
"""Write random pass sums and the Gram words they must leave, for the sequencer test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import gram  # noqa: E402

SUBBANDS = 4
SHIFTS = (0, 3)
LOADS = (5000, (1 << 31) - 16)
FIELD = (1 << 41) - 1


def random_sum(rng, entry):
    u, v = entry
    if u == v:
        length = rng.randrange(0, 40)
        real = rng.randrange(0, 1 << length) if length else rng.choice((0, -5))
        return real, 0
    bound = 1 << rng.randrange(8, 39)
    return rng.randrange(-bound, bound), rng.randrange(-bound, bound)


def pack_sum(real, imag):
    return (real & FIELD) | ((imag & FIELD) << 41)


def main():
    out = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    os.makedirs(out, exist_ok=True)
    entries = gram.pass_entries()

    # Write the pass table as the sequencer must issue it
    with open(os.path.join(out, "passes.hex"), "w") as table:
        for u0, v0, u1, v1 in gram.pass_table():
            table.write(f"{(u0 << 15) | (v0 << 10) | (u1 << 5) | v1:05x}\n")

    words = [[0] * gram.WORDS for _ in range(SUBBANDS)]
    for subband_words in words:
        subband_words[gram.COEF_BASE] = 1 << 24
    for adaptation, (shift, load) in enumerate(zip(SHIFTS, LOADS)):
        sums_file = open(os.path.join(out, f"sums_{adaptation}.hex"), "w")
        gram_file = open(os.path.join(out, f"gram_{adaptation}.hex"), "w")
        for subband in range(SUBBANDS):
            sums = {}
            for first, second in entries:
                sum0 = random_sum(rng, first)
                sum1 = random_sum(rng, second)
                sums[gram.entry_address(first)] = sum0
                sums[gram.entry_address(second)] = sum1
                sums_file.write(f"{(pack_sum(*sum1) << 82) | pack_sum(*sum0):041x}\n")
            words[subband] = gram.write_back(words[subband], sums, shift, adaptation == 0, load)
            for word in words[subband]:
                gram_file.write(f"{word:016x}\n")
        sums_file.close()
        gram_file.close()
    print(f"vectors in {out}: {len(entries)} passes, {len(SHIFTS)} adaptations, shifts {SHIFTS}, loads {LOADS}")


if __name__ == "__main__":
    main()
