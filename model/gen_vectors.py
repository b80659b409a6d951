#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : writes the model check vectors for the testbench
# =============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rxfe_model as model

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "pkg" / "rxfe_pkg.sv"
OUTPUT = ROOT / "tests" / "cases" / "model_check.hex"

SEED = 20261220
NCO_CASES = 256
FILTER_CASES = 8
CASE_SAMPLES = 64
CASE_RESULTS = CASE_SAMPLES // model.DECIMATION
QUARTER_TURN = 1 << (model.PHASE_BITS - 2)


def package_taps(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"\bFILTER_TAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"FILTER_TAPS not found in {path}")
    taps = int(match.group(1))
    model.check_taps(taps)
    return taps


class Source:
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def unsigned(self, bits):
        return self.generator.getrandbits(bits)

    def signed(self, bits):
        return model.wrap(self.generator.getrandbits(bits), bits)

    def below(self, limit):
        return self.generator.getrandbits(32) % limit


# =============================================================================
# NCO cases
# =============================================================================

def nco_phases(source):
    edges = [0x000000, 0x0000FF, 0x000100, 0x200000, 0x3FFF00, 0x3FFFFF,
             0x400000, 0x400100, 0x600000, 0x7FFFFF, 0x800000, 0x800100,
             0xA00000, 0xBFFFFF, 0xC00000, 0xE00000, 0xFFFF00, 0xFFFFFF]
    phases = list(edges)
    spread = NCO_CASES - len(phases)
    step = (1 << model.PHASE_BITS) // spread
    for index in range(spread):
        phases.append(index * step + source.below(step))
    return phases


# =============================================================================
# Filter cases
# =============================================================================

def lowpass(taps):
    shape = [taps // 2 - abs(2 * index - taps + 1) // 2 + 1 for index in range(taps)]
    total = sum(shape)
    return [32768 * value // total for value in shape]


def filter_cases(source, taps):
    cases = []

    # F = 0, lowpass, random data
    samples = [source.signed(12) for _ in range(CASE_SAMPLES)]
    cases.append((0, lowpass(taps), samples))

    # quarter turn, mixed-sign coefficients
    samples = [source.signed(12) for _ in range(CASE_SAMPLES)]
    coefficients = [source.signed(14) for _ in range(taps)]
    cases.append((QUARTER_TURN, coefficients, samples))

    # positive full scale into the largest gain
    cases.append((0, [32767] * taps, [2047] * CASE_SAMPLES))

    # negative full scale, saturating after the first window
    cases.append((0, [32767] * taps, [-2048] * CASE_SAMPLES))

    # negative coefficients only
    samples = [source.signed(12) for _ in range(CASE_SAMPLES)]
    coefficients = [-1 - source.unsigned(15) for _ in range(taps)]
    cases.append((source.unsigned(24), coefficients, samples))

    # quarter turn, full-scale data and coefficients
    samples = [(2047, -2048)[source.unsigned(1)] for _ in range(CASE_SAMPLES)]
    coefficients = [source.signed(16) for _ in range(taps)]
    cases.append((QUARTER_TURN, coefficients, samples))

    # random everything
    samples = [source.signed(12) for _ in range(CASE_SAMPLES)]
    coefficients = [source.signed(16) for _ in range(taps)]
    cases.append((source.unsigned(24), coefficients, samples))

    # two impulses, which show the tap order
    samples = [0] * CASE_SAMPLES
    samples[0] = 2047
    samples[5] = -1000
    coefficients = [1000 * (index + 1) * (-1) ** index for index in range(taps)]
    cases.append((source.unsigned(24), coefficients, samples))

    return cases


# =============================================================================
# Vector file
# =============================================================================

def vector_words(taps, seed=SEED):
    source = Source(seed)
    words = [taps, NCO_CASES]

    for phase in nco_phases(source):
        cosine, sine = model.nco_trig(phase)
        words += [phase, model.pack_iq(cosine, sine)]

    cases = filter_cases(source, taps)
    words.append(len(cases))
    for frequency, coefficients, samples in cases:
        padded = coefficients + [0] * (model.MAX_TAPS - taps)
        results = model.channel_results(samples, frequency, padded, taps)
        words.append(frequency)
        words += [model.to_unsigned(value, 32) for value in padded]
        words += [model.to_unsigned(value, 32) for value in samples]
        words += [model.pack_iq(i_value, q_value) for i_value, q_value in results]
    return words


def vector_text(taps, seed=SEED):
    rule = "// " + "=" * 77
    lines = [rule,
             "// model_check.hex : generated by model/gen_vectors.py, do not edit",
             rule]
    lines += [f"{word:08x}" for word in vector_words(taps, seed)]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the model check vectors.")
    parser.add_argument("--package", default=str(PACKAGE),
                        help="package that sets FILTER_TAPS")
    parser.add_argument("--output", default=str(OUTPUT), help="vector file to write")
    args = parser.parse_args(argv)

    text = vector_text(package_taps(args.package))
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
