# =============================================================================
# test_model_vectors.py : model check vectors for the testbench
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import gen_vectors
import rxfe_model as model

VECTORS = Path(__file__).resolve().parent / "cases" / "model_check.hex"


def read_words(text):
    words = []
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def signed(word, bits=32):
    return model.wrap(word, bits)


def split_cases(words):
    taps, nco_count = words[0], words[1]
    nco = [(words[2 + 2 * index], words[3 + 2 * index]) for index in range(nco_count)]
    position = 2 + 2 * nco_count
    filter_count = words[position]
    position += 1
    cases = []
    for _ in range(filter_count):
        frequency = words[position]
        coefficients = [signed(word) for word in words[position + 1:position + 17]]
        samples = [signed(word) for word in words[position + 17:position + 81]]
        results = [model.unpack_iq(word) for word in words[position + 81:position + 97]]
        cases.append((frequency, coefficients, samples, results))
        position += 97
    assert position == len(words)
    return taps, nco, cases


# =============================================================================
# Reproducibility
# =============================================================================

def test_generation_repeats():
    taps = gen_vectors.package_taps()

    assert gen_vectors.vector_text(taps) == gen_vectors.vector_text(taps)


def test_committed_file_is_current(tmp_path):
    output = tmp_path / "model_check.hex"
    gen_vectors.main(["--output", str(output)])

    assert output.read_bytes() == VECTORS.read_bytes()


def test_package_length_is_parsed(tmp_path):
    package = tmp_path / "rxfe_pkg.sv"
    package.write_text("package rxfe_pkg;\n  localparam int FILTER_TAPS = 10;\nendpackage\n")
    words = read_words(gen_vectors.vector_text(gen_vectors.package_taps(package)))

    assert words[0] == 10
    assert gen_vectors.package_taps() == read_words(VECTORS.read_text())[0]


# =============================================================================
# Layout and content
# =============================================================================

def test_header_comments():
    lines = VECTORS.read_text().splitlines()

    assert all(line.startswith("//") for line in lines[:3])
    assert "gen_vectors.py" in lines[1] and "do not edit" in lines[1]
    assert all(len(line) == 8 for line in lines[3:])


def test_nco_pairs_match_model():
    taps, nco, _ = split_cases(read_words(VECTORS.read_text()))

    assert len(nco) == 256
    assert len({phase for phase, _ in nco}) == 256
    assert {phase >> 22 for phase, _ in nco} == {0, 1, 2, 3}
    for phase, word in nco:
        assert phase < 1 << 24
        assert model.unpack_iq(word) == model.nco_trig(phase)


def test_filter_cases_match_direct_form():
    taps, _, cases = split_cases(read_words(VECTORS.read_text()))

    assert len(cases) == 8
    for frequency, coefficients, samples, results in cases:
        assert frequency < 1 << 24
        assert coefficients[taps:] == [0] * (16 - taps)
        assert all(-2048 <= sample <= 2047 for sample in samples)
        assert all(-32768 <= value <= 32767 for value in coefficients)
        assert results == model.channel_results_direct(samples, frequency, coefficients, taps)


def test_filter_cases_cover_required_conditions():
    taps, _, cases = split_cases(read_words(VECTORS.read_text()))
    rails = [value for case in cases for pair in case[3] for value in pair]

    assert 32767 in rails and -32768 in rails
    assert any(min(case[1][:taps]) < 0 for case in cases)
    assert any(max(case[1][:taps]) < 0 for case in cases)
    assert any(case[0] == 0 for case in cases)
    assert any(case[0] == 1 << 22 for case in cases)
    assert any({2047, -2048} >= set(case[2]) for case in cases)
