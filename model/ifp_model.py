#!/usr/bin/env python3
import argparse
import math
import sys
from dataclasses import dataclass

STEPS = 256
BINS = 128
LOW_POINTS = 64
LOW_BINS = 32
CENTRAL_HALF = 32
GROUPS_PER_ROW = 128
PIXELS_PER_GROUP = 8
PARTITIONS = 4
FRAME_COUNT = 1 << 13

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
CORDIC_WIDTH = 22
GAIN_COMPENSATION = 19898
TWIDDLE_SCALE_BITS = 14

# pass shift chosen from the widest component, and its two stage shifts
PASS_LIMITS = ((0, 13), (1, 14), (2, 15))
STAGE_SHIFTS = ((0, 0), (1, 0), (1, 1), (2, 1))


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


TWIDDLES = tuple(
    (round_half_away(16384 * math.cos(2 * math.pi * n / 256)),
     round_half_away(-16384 * math.sin(2 * math.pi * n / 256)))
    for n in range(128))


def rs(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# A word that leaves its specified width raises instead of wrapping, so that a
# fault in the scaling rules shows up in the model rather than as a mismatch.
def check_width(value, bits, what):
    if not fits(value, bits):
        raise ArithmeticError(f"{what} {value} exceeds {bits} bits")
    return value


def signed16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def sat16(value):
    return max(-0x8000, min(0x7FFF, value))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def pack_complex(word):
    real, imag = word
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def transform_bank_location(region, address):
    """Bank and physical address of logical address 0..255 of region 0 (main) or 1 (free)."""
    return parity(address), (region << 7) | (address >> 1)


# pixel sums and load

def pixel_sum(samples):
    total = sum(samples)
    if not 0 <= total < 1 << 24:
        raise ArithmeticError(f"pixel sum {total} exceeds 24 bits")
    return total


def pixel_mean(total):
    return (total + 128) >> 8


def half_sample(sample, mean):
    difference = check_width(sample - mean, 17, "mean-free sample")
    return difference >> 1


def load(even, odd, window, zpd_step):
    sums = (pixel_sum(even), pixel_sum(odd))
    means = (pixel_mean(sums[0]), pixel_mean(sums[1]))
    halves = [(half_sample(even[s], means[0]), half_sample(odd[s], means[1]))
              for s in range(STEPS)]

    main = [None] * STEPS
    for step in range(STEPS):
        weight = window[step]
        real, imag = halves[step]
        main[(step - zpd_step) % STEPS] = (
            check_width(rs(real * weight, 16), 16, "loaded word"),
            check_width(rs(imag * weight, 16), 16, "loaded word"))

    free = [None] * LOW_POINTS
    for step in copy_pass_steps(zpd_step):
        free[(step - zpd_step) % LOW_POINTS] = halves[step]

    return sums, means, main, free


def copy_pass_steps(zpd_step):
    return [(zpd_step + offset) % STEPS for offset in range(-CENTRAL_HALF, CENTRAL_HALF)]


# block floating point transform

def pass_shift(words):
    low = min(min(real, imag) for real, imag in words)
    high = max(max(real, imag) for real, imag in words)
    for shift, bits in PASS_LIMITS:
        if fits(low, bits) and fits(high, bits):
            return shift
    return 3


def butterfly(first, second, twiddle, shift):
    sum_real = first[0] + second[0]
    sum_imag = first[1] + second[1]
    diff_real = first[0] - second[0]
    diff_imag = first[1] - second[1]
    product_real = diff_real * twiddle[0] - diff_imag * twiddle[1]
    product_imag = diff_real * twiddle[1] + diff_imag * twiddle[0]
    upper = (check_width(rs(sum_real, shift), 16, "transform word"),
             check_width(rs(sum_imag, shift), 16, "transform word"))
    lower = (check_width(rs(product_real, TWIDDLE_SCALE_BITS + shift), 16, "transform word"),
             check_width(rs(product_imag, TWIDDLE_SCALE_BITS + shift), 16, "transform word"))
    return upper, lower


def transform(words):
    """In-place radix-2 decimation in frequency, natural order in, bit-reversed out."""
    data = list(words)
    points = len(data)
    stages = points.bit_length() - 1
    shifts = []
    for memory_pass in range(stages // 2):
        shift = pass_shift(data)
        shifts.append(shift)
        for stage, stage_shift in zip((2 * memory_pass, 2 * memory_pass + 1), STAGE_SHIFTS[shift]):
            span = points >> (stage + 1)
            stride = STEPS // (2 * span)
            for index in range(points):
                if index & span:
                    continue
                twiddle = TWIDDLES[(index % span) * stride]
                data[index], data[index + span] = butterfly(
                    data[index], data[index + span], twiddle, stage_shift)
    return data, shifts


# separation and CORDIC

def separate(bin_word, mirror_word):
    even = (bin_word[0] + mirror_word[0], bin_word[1] - mirror_word[1])
    odd = (bin_word[1] + mirror_word[1], mirror_word[0] - bin_word[0])
    return even, odd


def cordic_vector(x, y):
    vector_x = 4 * x
    vector_y = 4 * y
    angle = 0
    if vector_x < 0:
        vector_x, vector_y = -vector_x, -vector_y
        angle = 32768
    for index, step in enumerate(CORDIC_ANGLES):
        if vector_y >= 0:
            vector_x, vector_y = vector_x + (vector_y >> index), vector_y - (vector_x >> index)
            angle += step
        else:
            vector_x, vector_y = vector_x - (vector_y >> index), vector_y + (vector_x >> index)
            angle -= step
        check_width(vector_x, CORDIC_WIDTH, "vectoring x")
        check_width(vector_y, CORDIC_WIDTH, "vectoring y")
    return angle % 65536


def cordic_rotate(x, y, theta):
    vector_x = 4 * x
    vector_y = 4 * y
    theta = signed16(theta)
    if theta >= 16384:
        vector_x, vector_y = -vector_x, -vector_y
        theta -= 32768
    elif theta < -16384:
        vector_x, vector_y = -vector_x, -vector_y
        theta += 32768
    residual = theta
    for index, step in enumerate(CORDIC_ANGLES):
        if residual >= 0:
            vector_x, vector_y = vector_x - (vector_y >> index), vector_y + (vector_x >> index)
            residual -= step
        else:
            vector_x, vector_y = vector_x + (vector_y >> index), vector_y - (vector_x >> index)
            residual += step
        check_width(vector_x, CORDIC_WIDTH, "rotation x")
        check_width(vector_y, CORDIC_WIDTH, "rotation y")
    return vector_x


def low_resolution_phases(low_spectrum):
    even_phases = []
    odd_phases = []
    for low_bin in range(LOW_BINS):
        bin_word = low_spectrum[bitrev(low_bin, 6)]
        mirror_word = low_spectrum[bitrev((LOW_POINTS - low_bin) % LOW_POINTS, 6)]
        even, odd = separate(bin_word, mirror_word)
        even_phases.append(cordic_vector(*even))
        odd_phases.append(cordic_vector(*odd))
    return even_phases, odd_phases


def interpolate_phases(phases):
    result = []
    for high_bin in range(BINS):
        low_bin = high_bin >> 2
        fraction = high_bin & 3
        if low_bin < LOW_BINS - 1:
            delta = signed16(phases[low_bin + 1] - phases[low_bin])
        else:
            delta = signed16(phases[LOW_BINS - 1] - phases[LOW_BINS - 2])
        result.append((phases[low_bin] + ((fraction * delta) >> 2)) % 65536)
    return result


def output_bin(x, y, phase, exponent, bin_shift):
    real = cordic_rotate(x, y, -phase)
    scaled = real * GAIN_COMPENSATION
    return sat16(rs(scaled, 18 + bin_shift - exponent))


# one pair of interferograms

@dataclass
class PairResult:
    sums: tuple
    means: tuple
    main_loaded: list
    free_loaded: list
    low_shifts: list
    high_shifts: list
    low_exponent: int
    high_exponent: int
    low_spectrum: list
    high_spectrum: list
    even_phases: list
    odd_phases: list
    phase_words: list
    even_bin_phases: list
    odd_bin_phases: list
    even_bins: list
    odd_bins: list


def process_pair(even, odd, window, zpd_step=128, bin_shift=4):
    """Run one lane's pair period. even and odd are 256 pixel samples in step order."""
    if len(even) != STEPS or len(odd) != STEPS or len(window) != STEPS:
        raise ValueError("interferograms and window need 256 entries")
    sums, means, main, free = load(even, odd, window, zpd_step)

    low_spectrum, low_shifts = transform(free)
    even_phases, odd_phases = low_resolution_phases(low_spectrum)
    phase_words = [(odd_phase << 16) | even_phase
                   for even_phase, odd_phase in zip(even_phases, odd_phases)]

    high_spectrum, high_shifts = transform(main)
    exponent = sum(high_shifts)
    even_bin_phases = interpolate_phases(even_phases)
    odd_bin_phases = interpolate_phases(odd_phases)

    even_bins = []
    odd_bins = []
    for high_bin in range(BINS):
        bin_word = high_spectrum[bitrev(high_bin, 8)]
        mirror_word = high_spectrum[bitrev((STEPS - high_bin) % STEPS, 8)]
        even_value, odd_value = separate(bin_word, mirror_word)
        even_bins.append(output_bin(*even_value, even_bin_phases[high_bin], exponent, bin_shift))
        odd_bins.append(output_bin(*odd_value, odd_bin_phases[high_bin], exponent, bin_shift))

    return PairResult(sums, means, main, free, low_shifts, high_shifts, sum(low_shifts),
                      exponent, low_spectrum, high_spectrum, even_phases, odd_phases,
                      phase_words, even_bin_phases, odd_bin_phases, even_bins, odd_bins)


def spectra(even, odd, window, zpd_step=128, bin_shift=4):
    result = process_pair(even, odd, window, zpd_step, bin_shift)
    return result.even_bins, result.odd_bins


# spectrum words and packets

def spectrum_words(bins):
    return [((bins[2 * word + 1] & 0xFFFF) << 16) | (bins[2 * word] & 0xFFFF)
            for word in range(BINS // 2)]


def burst_words(bins_by_tag):
    """Words of one partition burst as (tag, word index, data, last), in port order."""
    tags = sorted(bins_by_tag)
    words = {tag: spectrum_words(bins_by_tag[tag]) for tag in tags}
    burst = []
    for word_index in range(BINS // 2):
        for tag in tags:
            burst.append((tag, word_index, words[tag][word_index], False))
    tag, word_index, data, _ = burst[-1]
    burst[-1] = (tag, word_index, data, True)
    return burst


def burst_tags(lanes=2):
    """Tags of each pair period's burst for a group."""
    pairs_per_burst = lanes
    return [[tag for pair in range(first, first + pairs_per_burst) for tag in (2 * pair, 2 * pair + 1)]
            for first in range(0, PIXELS_PER_GROUP // 2, pairs_per_burst)]


def packet_beats(bins):
    beats = []
    for beat in range(BINS // 4):
        value = 0
        for lane in range(4):
            value |= (bins[4 * beat + lane] & 0xFFFF) << (16 * lane)
        beats.append(value)
    return beats


def packet_tuser(row, group, tag):
    return ((row & 0x3F) << 10) | ((PIXELS_PER_GROUP * group + tag) & 0x3FF)


# gather order

@dataclass
class Read:
    row: int
    group: int
    partition: int
    step: int
    frame: int
    address: int


def read_address(frame_base, row, step, group, table):
    frame = (row + table[step]) % FRAME_COUNT
    return frame, (frame_base + (frame << 19) + (step << 11) + group * 16) % (1 << 32)


def gather_reads(row_count, table, frame_base=0):
    """Reads of a scene in issue order. IDs are free and not modelled."""
    for row in range(row_count):
        for group in range(GROUPS_PER_ROW):
            for step in range(STEPS):
                frame, address = read_address(frame_base, row, step, group, table)
                yield Read(row, group, group % PARTITIONS, step, frame, address)


def scene_packets(row_count, lanes=2):
    """Packets of a scene as (row, group, partition, tag, tuser), in tag order within a group."""
    for row in range(row_count):
        for group in range(GROUPS_PER_ROW):
            for tags in burst_tags(lanes):
                for tag in tags:
                    yield row, group, group % PARTITIONS, tag, packet_tuser(row, group, tag)


def beat_data(pixel_samples, step):
    """128-bit beat of eight pixels at one step, pixel k in bits 16k+15:16k."""
    value = 0
    for pixel, samples in enumerate(pixel_samples):
        value |= (samples[step] & 0xFFFF) << (16 * pixel)
    return value


# hex files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def format_word(value):
    return f"{value & 0xFFFF:04x}"


def main():
    parser = argparse.ArgumentParser(description="print the intermediate values of one pair")
    parser.add_argument("interferograms")
    parser.add_argument("window")
    parser.add_argument("--pair", type=int, default=0)
    parser.add_argument("--zpd-step", type=int, default=128)
    parser.add_argument("--bin-shift", type=int, default=4)
    arguments = parser.parse_args()

    samples = read_hex(arguments.interferograms)
    window = read_hex(arguments.window)
    first = 2 * arguments.pair * STEPS
    even = samples[first:first + STEPS]
    odd = samples[first + STEPS:first + 2 * STEPS]
    result = process_pair(even, odd, window, arguments.zpd_step, arguments.bin_shift)

    print(f"sums {result.sums[0]:06x} {result.sums[1]:06x}")
    print(f"means {result.means[0]:04x} {result.means[1]:04x}")
    print("main loaded")
    for address, word in enumerate(result.main_loaded):
        print(f"  {address:3d} {pack_complex(word):08x}")
    print("free loaded")
    for address, word in enumerate(result.free_loaded):
        print(f"  {address:3d} {pack_complex(word):08x}")
    print(f"low pass shifts {result.low_shifts} exponent {result.low_exponent}")
    print(f"high pass shifts {result.high_shifts} exponent {result.high_exponent}")
    print("phase words")
    for low_bin, word in enumerate(result.phase_words):
        print(f"  {64 + low_bin:3d} {word:08x}")
    print("bins even odd")
    for high_bin in range(BINS):
        print(f"  {high_bin:3d} {format_word(result.even_bins[high_bin])} "
              f"{format_word(result.odd_bins[high_bin])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
