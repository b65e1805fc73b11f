import math
import random

TONES = 64
FIELDS = 2
CHAINS = 4
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048


def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def quantize(value):
    return clip(math.floor(value + 0.5))


def multipath(paths, snr_db, seed, level=0.5):
    """Tones of every chain and field as complex floats.

    Each path is (delay, amplitude) with the delay in coarse bins, so one
    bin turns the phase by 2*pi/256 from tone to tone. Every path gets its
    own phase at each chain, and each field gets a common phase of its own.
    """
    generator = random.Random(seed)
    path_phase = [[generator.uniform(0.0, 2.0 * math.pi) for _ in range(CHAINS)] for _ in paths]
    field_phase = [[generator.uniform(0.0, 2.0 * math.pi) for _ in range(FIELDS)] for _ in range(CHAINS)]

    clean = [[[0j] * TONES for _ in range(FIELDS)] for _ in range(CHAINS)]
    for index, (delay, amplitude) in enumerate(paths):
        for chain in range(CHAINS):
            for field in range(FIELDS):
                rotation = path_phase[index][chain] + field_phase[chain][field]
                for tone in range(TONES):
                    angle = rotation - 2.0 * math.pi * tone * delay / 256.0
                    clean[chain][field][tone] += amplitude * complex(math.cos(angle), math.sin(angle))

    power = sum(abs(v) ** 2 for chain in clean for field in chain for v in field) / (CHAINS * FIELDS * TONES)
    sigma = math.sqrt(power / 10.0 ** (snr_db / 10.0) / 2.0) if snr_db is not None else 0.0
    noisy = [[[v + complex(generator.gauss(0.0, sigma), generator.gauss(0.0, sigma)) for v in field]
              for field in chain] for chain in clean]

    # Scale to the requested level
    peak = max(max(abs(v.real), abs(v.imag)) for chain in noisy for field in chain for v in field)
    gain = level * SAMPLE_MAX / peak if peak > 0 else 0.0
    return [[[v * gain for v in field] for field in chain] for chain in noisy]


def to_samples(tones):
    return [[[(quantize(v.real), quantize(v.imag)) for v in field] for field in chain] for chain in tones]


def constant_samples(real, imag):
    return [[[(real, imag)] * TONES for _ in range(FIELDS)] for _ in range(CHAINS)]


def beats(samples):
    """128 beats of 96 bits, field 0 tones first."""
    words = []
    for field in range(FIELDS):
        for tone in range(TONES):
            word = 0
            for chain in range(CHAINS):
                real, imag = samples[chain][field][tone]
                word |= (real & 0xFFF) << (24 * chain)
                word |= (imag & 0xFFF) << (24 * chain + 12)
            words.append(word)
    return words
