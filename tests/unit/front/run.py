#!/usr/bin/env python3
"""Analysis bank and basis generator unit tests against the reference model.

Writes its vectors and Verilator builds under build/front/, runs every case and exits non-zero on any miss.
Usage: tests/unit/front/run.py [case ...]
"""

import math
import os
import random
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import bank, basis, gram  # noqa: E402

BUILD = os.path.join(ROOT, "build", "front")
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
MINIMUM_SPACING = 249

BENCHES = {
    "analysis_bank_tb": ["rtl/pipelined_multiplier.sv", "rtl/analysis_bank.sv"],
    "basis_gen_tb": ["rtl/pipelined_multiplier.sv", "rtl/squarer.sv", "rtl/basis_term.sv", "rtl/basis_gen.sv"],
    "squarer_tb": ["rtl/squarer.sv"],
}
MEMORY_FILES = ["rtl/sram_256x128.sv", "sim/fakeram_256x128.sv"]


def word16(value):
    return value & 0xFFFF


def pack_samples(samples):
    word = 0
    for index, (sample_i, sample_q) in enumerate(samples):
        word |= (word16(sample_i) | word16(sample_q) << 16) << (32 * index)
    return word


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def saturate(value):
    return max(-32768, min(32767, int(round(value))))


# Stimulus

def random_stream(rng, length=bank.SAMPLES):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(length)]


def tone_stream(rng, length=bank.SAMPLES):
    # One tone at the centre of each subband and one between bands, near full scale in sum
    frequencies = [0.0, 0.25, 0.5, 0.75, 0.125 + rng.random() * 0.01]
    amplitudes = [9000, 7000, 5000, 6000, 5500]
    phases = [rng.random() * 2 * math.pi for _ in frequencies]
    stream = []
    for n in range(length):
        sample_i = 0.0
        sample_q = 0.0
        for frequency, amplitude, phase in zip(frequencies, amplitudes, phases):
            angle = 2 * math.pi * frequency * n + phase
            sample_i += amplitude * math.cos(angle)
            sample_q += amplitude * math.sin(angle)
        stream.append((saturate(sample_i), saturate(sample_q)))
    return stream


def extreme_stream(rng, length=bank.SAMPLES):
    choices = [-32768, 32767, -32768, 0, 1, -1]
    return [(rng.choice(choices), rng.choice(choices)) for _ in range(length)]


def random_subband_words(rng):
    # Vary the level per sample so that envelopes cover the whole range, clamps included
    words = []
    for _ in range(bank.BLOCKS):
        block = []
        for _ in range(bank.SUBBANDS):
            shift = rng.choice([0, 0, 0, 1, 2, 3, 5, 8, 12])
            if rng.random() < 0.03:
                block.append((-32768, rng.choice([-32768, 32767])))
            else:
                block.append((rng.randint(-32768, 32767) >> shift, rng.randint(-32768, 32767) >> shift))
        words.append(block)
    return words


# Case writers

def bank_case(name, ref_stream, fb_stream, prototype):
    directory = os.path.join(BUILD, "cases", name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "prototype.hex"), [word16(p) for p in prototype], 4)
    for label, stream in (("ref", ref_stream), ("fb", fb_stream)):
        raw = [pack_samples(stream[4 * w:4 * w + 4]) for w in range(bank.BLOCKS)]
        write_hex(os.path.join(directory, f"raw_{label}.hex"), raw, 32)
        blocks = bank.analyse(stream, prototype)
        write_hex(os.path.join(directory, f"sub_{label}.hex"), [pack_samples(b) for b in blocks], 32)
    return directory


def basis_case(name, ref_words, fb_words, passes):
    directory = os.path.join(BUILD, "cases", name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "sub_ref.hex"), [pack_samples(b) for b in ref_words], 32)
    write_hex(os.path.join(directory, "sub_fb.hex"), [pack_samples(b) for b in fb_words], 32)
    rows = {s: basis.operands(fb_words, ref_words, s) for s in range(bank.SUBBANDS)}
    entries = [len(passes)]
    expected = []
    for spacing, subband, selectors in passes:
        u0, v0, u1, v1 = selectors
        entries.append(spacing << 24 | subband << 20 | u0 << 15 | v0 << 10 | u1 << 5 | v1)
        for row in rows[subband]:
            expected.append(pack_samples([row[u0], row[v0], row[u1], row[v1]]))
    write_hex(os.path.join(directory, "passes.hex"), entries, 10)
    write_hex(os.path.join(directory, "operands.hex"), expected, 32)
    return directory


def random_selectors(rng):
    # At most three distinct basis terms, the target anywhere
    terms = rng.sample(range(basis.TERMS), rng.choice([1, 2, 3]))
    pool = terms + [basis.TARGET]
    while True:
        selectors = [rng.choice(pool) for _ in range(4)]
        if len({s for s in selectors if s != basis.TARGET}) <= 3:
            return tuple(selectors)


def make_cases(rng):
    cases = {}
    prototype = bank.DEFAULT_PROTOTYPE
    cases["bank_random"] = ("analysis_bank_tb",
                            bank_case("bank_random", random_stream(rng), random_stream(rng), prototype))
    cases["bank_tones"] = ("analysis_bank_tb",
                           bank_case("bank_tones", tone_stream(rng), tone_stream(rng), prototype))
    random_prototype = [rng.randint(-32768, 32767) for _ in range(16)]
    cases["bank_prototype"] = ("analysis_bank_tb",
                               bank_case("bank_prototype", random_stream(rng), tone_stream(rng), random_prototype))
    cases["bank_extreme"] = ("analysis_bank_tb",
                             bank_case("bank_extreme", extreme_stream(rng), extreme_stream(rng), [-32768] * 16))
    # Odd samples through a single tap of one half put every sum exactly half way between two outputs
    ties_prototype = [16384] + [0] * 15
    cases["bank_ties"] = ("analysis_bank_tb",
                          bank_case("bank_ties", random_stream(rng), extreme_stream(rng), ties_prototype))

    table = gram.pass_table()
    passes = [(MINIMUM_SPACING, s, p) for s in range(bank.SUBBANDS) for p in table]
    cases["basis_table"] = ("basis_gen_tb", basis_case("basis_table", random_subband_words(rng),
                                                       random_subband_words(rng), passes))
    passes = [(rng.choice([MINIMUM_SPACING, MINIMUM_SPACING + 1, rng.randint(MINIMUM_SPACING, 400)]),
               rng.randrange(bank.SUBBANDS), random_selectors(rng)) for _ in range(120)]
    cases["basis_random"] = ("basis_gen_tb", basis_case("basis_random", random_subband_words(rng),
                                                        random_subband_words(rng), passes))
    # The squarer bench checks every input against its own reference and reads no case files
    cases["squarer_all"] = ("squarer_tb", os.path.join(BUILD, "cases", "squarer_all"))
    return cases


# Build and run

def build(bench):
    directory = os.path.join(BUILD, "obj_" + bench)
    sources = BENCHES[bench] + MEMORY_FILES + [os.path.join(HERE, bench + ".sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", bench, "--Mdir", directory, "-o", bench] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return os.path.join(directory, bench)


def main():
    os.makedirs(BUILD, exist_ok=True)
    rng = random.Random(20240611)
    print("front: generating cases", flush=True)
    cases = make_cases(rng)
    wanted = sys.argv[1:] or list(cases)

    binaries = {}
    for bench in sorted({cases[name][0] for name in wanted}):
        print(f"front: building {bench}", flush=True)
        binaries[bench] = build(bench)

    misses = []
    for name in wanted:
        bench, directory = cases[name]
        if binaries[bench] is None:
            print(f"front: {name} MISS (build failed)", flush=True)
            misses.append(name)
            continue
        began = time.time()
        try:
            result = subprocess.run([binaries[bench], f"+case={directory}"], cwd=ROOT, capture_output=True,
                                    text=True, timeout=60)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = "time-out\n"
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        passed = bool(lines) and "BENCH PASS" in lines[-1] and "BENCH FAIL" not in output
        for line in lines:
            if line.startswith(("case", "stream", "ERROR")):
                print("  " + line)
        print(f"front: {name} {'PASS' if passed else 'MISS'} ({time.time() - began:.1f} s)", flush=True)
        if not passed:
            misses.append(name)

    print(f"front: {len(wanted) - len(misses)} of {len(wanted)} passed" + (f", missed {misses}" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
