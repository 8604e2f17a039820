#!/usr/bin/env python3
import argparse
import math
import os
import sys

MODEL = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(MODEL)
sys.path.insert(0, MODEL)
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))

import accuracy  # noqa: E402
import gen_cases  # noqa: E402
import ifp_model  # noqa: E402
import scenes  # noqa: E402

# lowest SNR in dB accepted against double precision at BIN_SHIFT 4
SNR_FLOOR = {"broadband": 58.0, "narrow lines": 55.0, "weak scene": 40.0, "strongest zero phase": 55.0}


class Checks:
    def __init__(self):
        self.count = 0
        self.failures = []

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)


def check_constants(checks):
    angles = tuple(int(math.floor(math.atan(2.0 ** -index) * 65536 / (2 * math.pi) + 0.5))
                   for index in range(15))
    checks.expect(angles == ifp_model.CORDIC_ANGLES, f"CORDIC angle table {ifp_model.CORDIC_ANGLES}")
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * index)) for index in range(15))
    checks.expect(abs(gain - 1.6467602) < 1e-6, f"CORDIC gain {gain}")
    checks.expect(int(math.floor(65536 / (2 * gain) + 0.5)) == ifp_model.GAIN_COMPENSATION,
                  "gain compensation constant")
    checks.expect(ifp_model.TWIDDLES[0] == (16384, 0), f"twiddle 0 {ifp_model.TWIDDLES[0]}")
    checks.expect(ifp_model.TWIDDLES[32] == (11585, -11585), f"twiddle 32 {ifp_model.TWIDDLES[32]}")
    checks.expect(ifp_model.TWIDDLES[64] == (0, -16384), f"twiddle 64 {ifp_model.TWIDDLES[64]}")


def check_constant_pixels(checks):
    window = scenes.mertz_ramp(128)
    for levels in ((0x0000, 0x8123), (0x0000, 0xFFFF)):
        for bin_shift in (0, 4):
            even, odd = ifp_model.spectra(scenes.constant(levels[0]), scenes.constant(levels[1]),
                                          window, 128, bin_shift)
            checks.expect(not any(even) and not any(odd),
                          f"constant pixels {levels} at BIN_SHIFT {bin_shift} give a nonzero bin")


def check_zero_phase(checks):
    window = scenes.mertz_ramp(128)
    pair = (scenes.strongest_zero_phase(60.0, 30.0), scenes.delta())
    result = ifp_model.process_pair(pair[0], pair[1], window, 128, 4)
    for name, bins in (("centreburst", result.even_bins), ("delta", result.odd_bins)):
        checks.expect(min(bins) >= -2, f"zero-phase {name} has bin {min(bins)}")
        checks.expect(sum(bins) > 50 * len(bins), f"zero-phase {name} has little energy")
    for name, phases in (("centreburst", result.even_phases[1:]), ("delta", result.odd_phases[1:])):
        worst = max(abs(ifp_model.signed16(phase)) for phase in phases)
        checks.expect(worst < 256, f"zero-phase {name} low-resolution phase {worst}")


def check_two_lines(checks):
    window = scenes.mertz_ramp(128)
    for bin_shift in (4, 6):
        expected = 32 * gen_cases.LINE_AMPLITUDE / 2 ** bin_shift
        for phase in (math.pi / 2, -math.pi / 2, 1.0):
            line = scenes.two_lines(gen_cases.LINE_AMPLITUDE, phase)
            bins, _ = ifp_model.spectra(line, scenes.constant(0x8000), window, 128, bin_shift)
            for line_bin, amplitude in ((32, 1.0), (36, 0.2)):
                ratio = bins[line_bin] / (amplitude * expected)
                checks.expect(abs(ratio - 1) < 0.03,
                              f"two lines, phase {phase:.2f}, BIN_SHIFT {bin_shift}: bin {line_bin} "
                              f"is {bins[line_bin]}, expected {amplitude * expected:.0f}")


def check_double_precision(checks):
    window = scenes.mertz_ramp(128)
    for name, pair in accuracy.accuracy_cases():
        figures = accuracy.compare(pair, window, 128, 4)
        checks.expect(figures["snr"] >= SNR_FLOOR[name],
                      f"{name}: {figures['snr']:.1f} dB against double precision")


def check_ports(checks):
    table = list(range(ifp_model.STEPS))
    reads = ifp_model.gather_reads(2, table, frame_base=0xFFFFFF00)
    first = [next(reads) for _ in range(257)]
    checks.expect((first[0].partition, first[0].step, first[0].address) == (0, 0, 0xFFFFFF00),
                  "first read of the scene")
    checks.expect(first[255].address == (0xFFFFFF00 + 255 * 2 ** 19 + 255 * 2 ** 11) % 2 ** 32,
                  "last read of group 0")
    checks.expect((first[256].group, first[256].partition, first[256].address) == (1, 1, 0xFFFFFF10),
                  "first read of group 1")
    checks.expect(ifp_model.packet_tuser(65, 127, 7) == (1 << 10) | 1023, "tuser of row 65, pixel 1023")
    checks.expect(ifp_model.burst_tags(2) == [[0, 1, 2, 3], [4, 5, 6, 7]], "bursts of two lanes")
    bins = list(range(-64, 64))
    burst = ifp_model.burst_words({0: bins, 1: bins})
    checks.expect(burst[1] == (1, 0, 0xFFC1FFC0, False) and burst[-1][3], "burst word order")
    checks.expect(ifp_model.packet_beats(bins)[0] == 0xFFC3FFC2FFC1FFC0, "stream beat packing")


def check_cases(checks, directory):
    for name, text in sorted(gen_cases.build_files().items()):
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            checks.expect(False, f"{path} is missing")
            continue
        with open(path) as handle:
            committed = handle.read()
        differing = [index + 1 for index, (old, new) in
                     enumerate(zip(committed.splitlines(), text.splitlines())) if old != new]
        same_length = len(committed.splitlines()) == len(text.splitlines())
        checks.expect(committed == text,
                      f"{path} differs from the model (lines {differing[:4]}, same length {same_length})")


def flipped_rotation(x, y, theta):
    vector_x = 4 * x
    vector_y = 4 * y
    theta = ifp_model.signed16(theta)
    if theta >= 16384:
        vector_x, vector_y = -vector_x, -vector_y
        theta -= 32768
    elif theta < -16384:
        vector_x, vector_y = -vector_x, -vector_y
        theta += 32768
    residual = theta
    for index, step in enumerate(ifp_model.CORDIC_ANGLES):
        if residual >= 0:
            vector_x, vector_y = vector_x + (vector_y >> index), vector_y - (vector_x >> index)
            residual -= step
        else:
            vector_x, vector_y = vector_x - (vector_y >> index), vector_y + (vector_x >> index)
            residual += step
    return vector_x


def flipped_separation(bin_word, mirror_word):
    even = (bin_word[0] + mirror_word[0], bin_word[1] - mirror_word[1])
    odd = (bin_word[1] - mirror_word[1], mirror_word[0] - bin_word[0])
    return even, odd


MUTANTS = (("cordic_rotate", flipped_rotation), ("separate", flipped_separation))
FUNCTIONAL = (check_constant_pixels, check_zero_phase, check_two_lines, check_double_precision)


def check_mutants(checks):
    # each mutant replaces one model function and must fail the functional checks
    for name, replacement in MUTANTS:
        original = getattr(ifp_model, name)
        setattr(ifp_model, name, replacement)
        try:
            mutant_checks = Checks()
            for check in FUNCTIONAL:
                check(mutant_checks)
        finally:
            setattr(ifp_model, name, original)
        checks.expect(bool(mutant_checks.failures), f"a sign flip in {name} passes the checks")


def main():
    parser = argparse.ArgumentParser(description="check the reference model and the committed test data")
    parser.add_argument("--cases", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    checks = Checks()
    check_constants(checks)
    for check in FUNCTIONAL:
        check(checks)
    check_ports(checks)
    check_mutants(checks)
    check_cases(checks, arguments.cases)

    for failure in checks.failures:
        print(f"FAIL {failure}")
    print(f"selfcheck: {checks.count} checks, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
