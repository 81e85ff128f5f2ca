"""Reference model self-checks."""

import filecmp
import os
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import adapt, bank, basis, gram, make_cases, predistorter, solver, stimulus  # noqa: E402

sys.path.insert(0, os.path.join(ROOT, "tests"))
import bench_cases  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "model")

# accuracy and closed-loop figures of doc/accuracy.rst
DIAG_LOAD = 64
ACCURACY_LIMIT_DB = -45.0
ACCURACY_SETTLE = 4
LOOP_FIRST_DROP_DB = 10.0
LOOP_SETTLED_DROP_DB = 20.0
LOOP_SETTLE = 4


def complex_blocks(blocks):
    return np.array([[complex(*sample) for sample in block] for block in blocks])


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def case_config(name):
    words = read_hex(os.path.join(CASES, name, "config.hex"))
    assert len(words) == 8
    return words


def hermitian(words):
    matrix, _ = gram.matrix(words)
    return np.array(matrix)


def gnorm_error_db(words, x_words, diag_load):
    """Error of the solver's x against a double-precision solve of the same normal equations, in the G-norm."""
    g, c = gram.matrix(words)
    g = np.array(g) + diag_load * np.eye(basis.TERMS)
    exact = np.linalg.solve(g, np.array(c))
    error = np.array(solver.coefficients(x_words)) - exact
    return 10 * np.log10(np.real(error.conj() @ g @ error) / np.real(exact.conj() @ g @ exact))


def inband_error_db(feedback, drive, subbands):
    """Error between the amplifier output and the transmit signal, in the active subbands, in dB."""
    feedback_blocks = complex_blocks(bank.analyse(stimulus.to_pairs(feedback)))[basis.FIRST_SAMPLE:, subbands]
    drive_blocks = complex_blocks(bank.analyse(stimulus.to_pairs(drive)))[basis.FIRST_SAMPLE:, subbands]
    error = np.sum(np.abs(feedback_blocks - drive_blocks) ** 2)
    return 10 * np.log10(error / np.sum(np.abs(drive_blocks) ** 2))


def case_names():
    return [case.name for case in make_cases.CASES]


# analysis bank

@pytest.mark.parametrize("subband", range(4))
def test_tone_lands_in_its_subband(subband):
    frequency = stimulus.band_centre(subband) + 0.02
    n = np.arange(bank.SAMPLES)
    tone = stimulus.quantize(16000 * np.exp(2j * np.pi * frequency * n))
    blocks = complex_blocks(bank.analyse(stimulus.to_pairs(tone)))[8:]
    power = np.mean(np.abs(blocks) ** 2, axis=0)
    others = max(power[b] for b in range(4) if b != subband)
    rejection = 10 * np.log10(power[subband] / max(others, 1e-3))
    gain = 10 * np.log10(power[subband] / 16000 ** 2)
    print("tone at %.3f: subband %d gain %.2f dB, rejection %.1f dB" % (frequency, subband, gain, rejection))
    assert abs(gain) < 0.5
    assert rejection > 40


def test_full_scale_input_saturates_symmetrically():
    blocks = bank.analyse([(-32768, -32768)] * bank.SAMPLES)
    assert blocks[-1][0] == (-32768, -32768)
    rows = basis.operands(blocks, blocks, 0)
    assert all(abs(part) <= 32767 for row in rows for value in row for part in value)


# build passes

def test_pass_table_covers_every_entry_once():
    table = gram.pass_table()
    entries = [entry for pair in gram.pass_entries() for entry in pair]
    print("passes %d, entries %d" % (len(table), len(entries)))
    assert len(table) == 115
    assert sorted(entries) == sorted([(i, j) for i in range(20) for j in range(i, 20)] +
                                     [(i, basis.TARGET) for i in range(20)])
    for u0, v0, u1, v1 in table:
        assert len({u0, v0, u1, v1} - {basis.TARGET}) <= 3


def test_pass_sums_match_a_direct_product():
    signal = stimulus.quantize(stimulus.transmit(5, (0, 1), -6.0))[:bank.SAMPLES]
    blocks = bank.analyse(stimulus.to_pairs(signal))
    rows = basis.operands(blocks, blocks, 1)
    sums = gram.build_sums(rows)
    values = np.array([[complex(*value) for value in row] for row in rows])
    direct = values.conj().T @ values
    for (i, j), address in ((entry, gram.entry_address(entry)) for pair in gram.pass_entries() for entry in pair):
        assert complex(*sums[address]) == direct[i, j]


PASS_HARNESS = """
module pass_table_harness;
  logic clk = 0;
  logic restart = 1;
  logic advance = 0;
  logic [4:0] u0, v0, u1, v1;
  logic [7:0] address0, address1;
  logic diagonal, last;
  adapt_pass_table dut (.*);
  initial begin
    #1 clk = 1;
    #1 clk = 0;
    restart = 0;
    advance = 1;
    repeat (115) begin
      $display("%0d %0d %0d %0d %0d %0d %0d %0d", u0, v0, u1, v1, address0, address1, diagonal, last);
      #1 clk = 1;
      #1 clk = 0;
    end
    $finish;
  end
endmodule
"""


def test_sequencer_pass_table_matches_the_model():
    source = os.path.join(ROOT, "rtl", "adapt_pass_table.sv")
    folder = os.path.join(BUILD, "pass_table")
    os.makedirs(folder, exist_ok=True)
    harness = os.path.join(folder, "pass_table_harness.sv")
    with open(harness, "w") as handle:
        handle.write(PASS_HARNESS)
    binary = os.path.join(folder, "pass_table.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, harness, source], check=True)
    output = subprocess.run(["vvp", "-n", binary], check=True, capture_output=True, text=True).stdout
    lines = [[int(field) for field in line.split()] for line in output.splitlines() if line[:1].isdigit()]
    assert len(lines) == 115
    for index, ((e0, e1), line) in enumerate(zip(gram.pass_entries(), lines)):
        expected = [e0[0], e0[1], e1[0], e1[1], gram.entry_address(e0), gram.entry_address(e1),
                    int(e0[0] == e0[1]), int(index == 114)]
        assert line == expected, "pass %d: sequencer %s, model %s" % (index, line, expected)
    print("sequencer pass table matches the model in all 115 passes")


# stored Gram blocks (R6)

@pytest.mark.parametrize("name", case_names())
def test_stored_gram_is_hermitian_and_positive_semidefinite(name):
    config = case_config(name)
    adaptations, shift = config[0], config[3]

    # rounded averaging can leave each entry up to 2^(k-1) + 1 LSB from the exact average
    entry_bound = np.sqrt(2) * ((1 << shift >> 1) + 1)
    tolerance = basis.TERMS * entry_bound
    for a in range(adaptations):
        for s in range(4):
            words = read_hex(os.path.join(CASES, name, "gram_%d_%d.hex" % (a, s)))
            assert len(words) == gram.WORDS
            assert all(gram.unpack(words[gram.triangle_address(i, i)])[1] == 0 for i in range(basis.TERMS))
            diagonal = [gram.unpack(words[gram.triangle_address(i, i)])[0] for i in range(basis.TERMS)]
            assert gram.unpack_scales([words[w] for w in gram.SCALE_WORDS]) == [gram.term_scale(value + config[4]) for value in diagonal]
            matrix = hermitian(words)
            assert np.allclose(matrix, matrix.conj().T)
            lowest = np.linalg.eigvalsh(matrix)[0]
            largest = np.max(np.real(np.diag(matrix)))
            print("%s adaptation %d subband %d: lowest eigenvalue %.3g, largest diagonal %.3g"
                  % (name, a, s, lowest, largest))
            assert lowest >= -tolerance


# accuracy (R1)

def test_two_band_accuracy_against_double_precision():
    amplifier = stimulus.Amplifier()
    adapter = adapt.Adapter()
    config = adapt.Config(capture_offset=6, iterations=4, averaging_shift=2, diag_load=DIAG_LOAD)
    errors = []
    for a in range(10):
        reference, feedback = stimulus.loop(stimulus.transmit(200 + a, (0, 1), -12.0), amplifier, 6)
        result = adapter.adapt(stimulus.to_pairs(reference), stimulus.to_pairs(feedback), config)
        row = [gnorm_error_db(result.gram[s], result.coefficients[20 * s:20 * s + 20], config.diag_load)
               for s in (0, 1)]
        errors.append(max(row))
        print("adaptation %d: model error %.1f dB / %.1f dB, solve stopped %x"
              % (a, row[0], row[1], result.solve_stopped))
    settled = max(errors[ACCURACY_SETTLE:])
    print("worst model error from adaptation %d on: %.1f dB (limit %.1f dB)"
          % (ACCURACY_SETTLE, settled, ACCURACY_LIMIT_DB))
    assert settled <= ACCURACY_LIMIT_DB


# closed loop

def test_closed_loop_residual_falls_and_stays_down():
    amplifier = stimulus.Amplifier()
    adapter = adapt.Adapter()
    drive_filter = predistorter.Predistorter()
    delay = 7
    config = adapt.Config(capture_offset=delay, iterations=4, averaging_shift=2, diag_load=DIAG_LOAD)
    residuals = []
    for a in range(8):
        signal = stimulus.transmit(100 + a, (0, 1), -12.0)

        # tap the reference at the predistorter output
        reference, feedback = stimulus.loop(drive_filter(signal), amplifier, delay)
        wanted = stimulus.quantize(signal)[stimulus.HISTORY:stimulus.HISTORY + stimulus.CAPTURE]
        residuals.append(inband_error_db(feedback[delay:delay + stimulus.CAPTURE], wanted, [0, 1]))

        result = adapter.adapt(stimulus.to_pairs(reference), stimulus.to_pairs(feedback), config)
        drive_filter.load(solver.coefficients(result.coefficients))
        print("adaptation %d: in-band residual before it %.1f dB" % (a, residuals[-1]))
    uncorrected = residuals[0]
    first = max(residuals[1:])
    settled = max(residuals[LOOP_SETTLE:])
    print("uncorrected %.1f dB, worst after it %.1f dB, worst from adaptation %d on %.1f dB"
          % (uncorrected, first, LOOP_SETTLE, settled))
    assert first <= uncorrected - LOOP_FIRST_DROP_DB
    assert settled <= uncorrected - LOOP_SETTLED_DROP_DB


# committed vectors

def test_committed_cases_match_their_generator():
    folder = os.path.join(BUILD, "cases_check")
    shutil.rmtree(folder, ignore_errors=True)
    make_cases.main(["--out", folder])
    for name in case_names():
        expected = sorted(os.listdir(os.path.join(folder, name)))
        committed = sorted(os.listdir(os.path.join(CASES, name)))
        assert committed == expected, "%s: file lists differ" % name
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, name), os.path.join(CASES, name),
                                                   expected, shallow=False)
        assert not mismatch and not errors, "%s: %s differ from the generator" % (name, mismatch + errors)
        print("%s: %d files match" % (name, len(match)))


def test_committed_bench_cases_match_their_generator():
    folder = os.path.join(BUILD, "bench_cases_check")
    shutil.rmtree(folder, ignore_errors=True)
    bench_cases.main(["--out", folder])
    for name in sorted(os.listdir(folder)):
        expected = sorted(os.listdir(os.path.join(folder, name)))
        committed = sorted(os.listdir(os.path.join(CASES, name)))
        assert committed == expected, "%s: file lists differ" % name
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(folder, name), os.path.join(CASES, name),
                                                   expected, shallow=False)
        assert not mismatch and not errors, "%s: %s differ from the generator" % (name, mismatch + errors)
        print("%s: %d files match" % (name, len(match)))
