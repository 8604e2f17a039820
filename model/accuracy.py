#!/usr/bin/env python3
import argparse
import math
import sys

import numpy

import ifp_model
import scenes

STEPS = ifp_model.STEPS
BINS = ifp_model.BINS
LOW_POINTS = ifp_model.LOW_POINTS
LOW_BINS = ifp_model.LOW_BINS


def wrap_turns(value):
    return (value + 0.5) % 1.0 - 0.5


def split(spectrum, count):
    points = len(spectrum)
    mirror = numpy.conj(spectrum[(-numpy.arange(count)) % points])
    even = (spectrum[:count] + mirror) / 2
    odd = (spectrum[:count] - mirror) / 2j
    return even, odd


def interpolate(phases):
    result = numpy.empty(BINS)
    for high_bin in range(BINS):
        low_bin = high_bin >> 2
        fraction = high_bin & 3
        if low_bin < LOW_BINS - 1:
            delta = wrap_turns(phases[low_bin + 1] - phases[low_bin])
        else:
            delta = wrap_turns(phases[LOW_BINS - 1] - phases[LOW_BINS - 2])
        result[high_bin] = phases[low_bin] + fraction * delta / 4
    return result


def float_pair(even, odd, window, zpd_step=128, bin_shift=4):
    """Mertz spectra of one pair in double precision, by the same definition as the lane."""
    pixels = numpy.array([even, odd], dtype=float)
    halves = (pixels - pixels.mean(axis=1, keepdims=True)) / 2
    weights = numpy.array(window, dtype=float) / 65536

    steps = numpy.arange(STEPS)
    main = numpy.zeros(STEPS, dtype=complex)
    main[(steps - zpd_step) % STEPS] = (halves[0] + 1j * halves[1]) * weights

    central = (zpd_step + numpy.arange(-32, 32)) % STEPS
    free = numpy.zeros(LOW_POINTS, dtype=complex)
    free[(central - zpd_step) % LOW_POINTS] = halves[0][central] + 1j * halves[1][central]
    return float_transforms(main, free, bin_shift)


def float_from_loaded(result, bin_shift=4):
    """Double-precision transforms of the words that the fixed-point load wrote."""
    main = numpy.array([complex(*word) for word in result.main_loaded])
    free = numpy.array([complex(*word) for word in result.free_loaded])
    return float_transforms(main, free, bin_shift)


def float_transforms(main, free, bin_shift):
    low_even, low_odd = split(numpy.fft.fft(free), LOW_BINS)
    high_even, high_odd = split(numpy.fft.fft(main), BINS)
    result = []
    for low, high in ((low_even, high_even), (low_odd, high_odd)):
        phases = interpolate(numpy.angle(low) / (2 * math.pi))
        result.append((high * numpy.exp(-2j * math.pi * phases)).real / 2 ** bin_shift)
    return result


def accuracy_cases():
    strongest = [scenes.strongest_zero_phase(60.0, 30.0), scenes.strongest_zero_phase(45.0, 18.0)]
    return [
        ("broadband", [scenes.broadband(101, 24000), scenes.broadband(102, 24000, shift=1.5)]),
        ("narrow lines", [scenes.narrow_lines(201, 24000), scenes.narrow_lines(202, 24000, count=3)]),
        ("weak scene", [scenes.broadband(301, 3277), scenes.broadband(302, 3277, shift=-2.0)]),
        ("strongest zero phase", strongest),
    ]


def compare(pair, window, zpd_step, bin_shift):
    result = ifp_model.process_pair(pair[0], pair[1], window, zpd_step, bin_shift)
    reference = numpy.concatenate(float_pair(pair[0], pair[1], window, zpd_step, bin_shift))
    fixed = numpy.array(result.even_bins + result.odd_bins, dtype=float)
    error = fixed - reference
    snr = 10 * math.log10(numpy.sum(reference ** 2) / numpy.sum(error ** 2))
    load_error = numpy.concatenate(float_from_loaded(result, bin_shift)) - reference
    load_snr = 10 * math.log10(numpy.sum(reference ** 2) / numpy.sum(load_error ** 2))
    saturated = int(numpy.sum(numpy.abs(reference) >= 32767.5))
    return {
        "low_exponent": result.low_exponent,
        "high_exponent": result.high_exponent,
        "peak": float(numpy.max(numpy.abs(reference))),
        "snr": snr,
        "load_snr": load_snr,
        "bits": snr / (20 * math.log10(2)),
        "worst": float(numpy.max(numpy.abs(error))),
        "saturated": saturated,
    }


def smallest_shift(pair, window, zpd_step):
    reference = numpy.concatenate(float_pair(pair[0], pair[1], window, zpd_step, 0))
    peak = numpy.max(numpy.abs(reference))
    shift = 0
    while peak / 2 ** shift >= 32767:
        shift += 1
    return shift


def main():
    parser = argparse.ArgumentParser(description="fixed-point spectra against double precision")
    parser.add_argument("--zpd-step", type=int, default=128)
    parser.add_argument("--bin-shift", type=int, default=4)
    arguments = parser.parse_args()

    window = scenes.mertz_ramp(arguments.zpd_step)
    print("| case | BIN_SHIFT | E64 | E256 | peak bin | SNR dB | bits | worst error LSB | saturated "
          "| load alone dB |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for name, pair in accuracy_cases():
        for shift in sorted({arguments.bin_shift, smallest_shift(pair, window, arguments.zpd_step)}):
            figures = compare(pair, window, arguments.zpd_step, shift)
            print(f"| {name} | {shift} | {figures['low_exponent']} | {figures['high_exponent']} "
                  f"| {figures['peak']:.0f} | {figures['snr']:.1f} | {figures['bits']:.1f} "
                  f"| {figures['worst']:.2f} | {figures['saturated']} | {figures['load_snr']:.1f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
