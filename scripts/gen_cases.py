#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import ifp_model  # noqa: E402
import scenes  # noqa: E402

PAIRS = 32
CONFIGURATIONS = (
    ("expected_z128_s4.hex", "window.hex", 128, 4),
    ("expected_z100_s2.hex", "window_z100.hex", 100, 2),
    ("expected_z128_s0.hex", "window.hex", 128, 0),
)
LINE_AMPLITUDE = 12000
KINDS = ("broadband", "shifted", "lines", "weak", "noise", "noisy lines")


def pixel_of_kind(kind, seed):
    generator = random.Random(seed + 500)
    if kind == "broadband":
        return scenes.broadband(seed, generator.uniform(8000, 26000))
    if kind == "shifted":
        return scenes.broadband(seed, generator.uniform(8000, 26000), shift=generator.uniform(-3.0, 3.0))
    if kind == "lines":
        return scenes.narrow_lines(seed, generator.uniform(8000, 24000), count=generator.randint(2, 6))
    if kind == "weak":
        return scenes.broadband(seed, 3277, shift=generator.uniform(-1.0, 1.0))
    if kind == "noise":
        return scenes.noise_only(seed, generator.uniform(500, 4000))
    if kind == "noisy lines":
        return scenes.narrow_lines(seed, generator.uniform(4000, 16000), count=3, noise=200.0)
    raise ValueError(kind)


def widest_second_pass():
    # Four samples of the copy pass, 13-bit after the mean is taken, that the
    # first pass of the 64-point transform grows to 23,167, so that its second
    # pass needs the largest shift. Both pixels are the same.
    samples = scenes.constant(scenes.MID_SCALE)
    for step, offset in ((100, -8192), (116, 8190), (132, -8192), (148, 8190)):
        samples[step] += offset
    return samples


def interferogram_pairs():
    pairs = [
        (scenes.constant(0x0000), scenes.constant(0x8123)),
        (scenes.constant(0x0000), scenes.constant(0xFFFF)),
        (scenes.alternating(2), scenes.alternating(4)),
        (scenes.strongest_zero_phase(60.0, 30.0), scenes.delta()),
        (scenes.two_lines(LINE_AMPLITUDE, math.pi / 2), scenes.two_lines(LINE_AMPLITUDE, -math.pi / 2)),
    ]
    for pair in range(len(pairs), PAIRS - 1):
        even_kind = KINDS[(pair - 5) % len(KINDS)]
        odd_kind = KINDS[(pair - 2) % len(KINDS)]
        pairs.append((pixel_of_kind(even_kind, 1000 * pair), pixel_of_kind(odd_kind, 1000 * pair + 1)))
    pairs.append((widest_second_pass(), widest_second_pass()))
    return pairs


def lines(values):
    return "".join(ifp_model.format_word(value) + "\n" for value in values)


def build_files():
    pairs = interferogram_pairs()
    windows = {"window.hex": scenes.mertz_ramp(128), "window_z100.hex": scenes.mertz_ramp(100)}
    files = {
        "interferograms.hex": lines(sample for pair in pairs for pixel in pair for sample in pixel),
        "registration.hex": lines(range(ifp_model.STEPS)),
    }
    for name, window in windows.items():
        files[name] = lines(window)
    for name, window_name, zpd_step, bin_shift in CONFIGURATIONS:
        window = windows[window_name]
        bins = []
        for even, odd in pairs:
            even_bins, odd_bins = ifp_model.spectra(even, odd, window, zpd_step, bin_shift)
            bins.extend(even_bins)
            bins.extend(odd_bins)
        files[name] = lines(bins)
    return files


def main():
    parser = argparse.ArgumentParser(description="write the testbench's interferograms and expected spectra")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, text in sorted(build_files().items()):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
