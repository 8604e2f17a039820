import math
import random

STEPS = 256
FULL_SCALE = 65535
MID_SCALE = 32768


def quantize(value):
    return max(0, min(FULL_SCALE, int(math.floor(value + 0.5))))


def gaussian(generator):
    # Box-Muller on random() alone, which stays reproducible across Python versions
    first = 1.0 - generator.random()
    second = generator.random()
    return math.sqrt(-2.0 * math.log(first)) * math.cos(2.0 * math.pi * second)


def cosines(components, zpd_step=128):
    """Sum of cosines, each (frequency in bins, amplitude, phase in radians at the zero path)."""
    values = []
    for step in range(STEPS):
        offset = step - zpd_step
        values.append(sum(amplitude * math.cos(2.0 * math.pi * frequency * offset / STEPS + phase)
                          for frequency, amplitude, phase in components))
    return values


def smooth_phase(generator, spread):
    coefficients = [generator.uniform(-spread, spread) for _ in range(3)]

    def phase(frequency):
        position = (frequency - 64.0) / 64.0
        return coefficients[0] + coefficients[1] * position + coefficients[2] * position * position
    return phase


def broadband_components(centre, width, phase=None, shift=0.0):
    components = []
    for frequency in range(1, 128):
        amplitude = math.exp(-((frequency - centre) / width) ** 2)
        angle = phase(frequency) if phase else 0.0
        angle -= 2.0 * math.pi * frequency * shift / STEPS
        components.append((frequency, amplitude, angle))
    return components


def scaled(values, swing, offset=MID_SCALE):
    """Scale so that the largest excursion from the offset is swing."""
    peak = max(abs(value) for value in values)
    return [offset + value * swing / peak for value in values]


def with_noise(values, generator, sigma):
    return [value + sigma * gaussian(generator) for value in values]


def constant(level):
    return [level] * STEPS


def alternating(period):
    return [FULL_SCALE if (step // (period // 2)) % 2 else 0 for step in range(STEPS)]


def delta(zpd_step=128, level=FULL_SCALE):
    return [level if step == zpd_step else 0 for step in range(STEPS)]


def strongest_zero_phase(centre, width, zpd_step=128):
    values = cosines(broadband_components(centre, width), zpd_step)
    low = min(values)
    high = max(values)
    samples = [quantize((value - low) * FULL_SCALE / (high - low)) for value in values]
    if samples[zpd_step] != FULL_SCALE:
        raise ValueError("zero-path sample is not full scale")
    return samples


def broadband(seed, swing, spread=1.5, shift=0.0, noise=0.0, zpd_step=128):
    generator = random.Random(seed)
    centre = generator.uniform(35.0, 90.0)
    width = generator.uniform(12.0, 35.0)
    components = broadband_components(centre, width, smooth_phase(generator, spread), shift)
    values = scaled(cosines(components, zpd_step), swing)
    if noise:
        values = with_noise(values, generator, noise)
    return [quantize(value) for value in values]


def narrow_lines(seed, swing, count=4, spread=1.0, noise=0.0, zpd_step=128):
    generator = random.Random(seed)
    phase = smooth_phase(generator, spread)
    components = []
    for _ in range(count):
        frequency = generator.uniform(10.0, 118.0)
        components.append((frequency, generator.uniform(0.2, 1.0), phase(frequency)))
    values = scaled(cosines(components, zpd_step), swing)
    if noise:
        values = with_noise(values, generator, noise)
    return [quantize(value) for value in values]


def noise_only(seed, sigma, offset=MID_SCALE):
    generator = random.Random(seed)
    return [quantize(offset + sigma * gaussian(generator)) for _ in range(STEPS)]


def two_lines(amplitude, phase=0.0, zpd_step=128):
    components = [(32, amplitude, phase), (36, 0.2 * amplitude, phase)]
    return [quantize(MID_SCALE + value) for value in cosines(components, zpd_step)]


def mertz_ramp(zpd_step=128):
    return [max(0, min(FULL_SCALE, 1024 * (step - zpd_step + 32))) for step in range(STEPS)]
