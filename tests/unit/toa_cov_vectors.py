import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import covariance  # noqa: E402

DEFINED = 1 << 64


def random_samples(generator, limit):
    return [[[(generator.randint(-limit, limit - 1), generator.randint(-limit, limit - 1)) for _ in range(64)]
             for _ in range(2)] for _ in range(4)]


def full_scale_samples(generator):
    return [[[(generator.choice((-2048, 2047)), generator.choice((-2048, 2047))) for _ in range(64)]
             for _ in range(2)] for _ in range(4)]


def tone_sweep(chain_phase):
    samples = []
    for chain in range(4):
        fields = []
        for field in range(2):
            fields.append([(((k * 37 + chain * 11 + field * 5) % 64) - 32, ((k * 13 + chain_phase) % 48) - 24)
                           for k in range(64)])
        samples.append(fields)
    return samples


def capture_words(samples):
    """Word w of the half as 256 bits, chain c in bits [64c+63:64c]."""
    words = []
    for w in range(64):
        field, pair = divmod(w, 32)
        word = 0
        for chain in range(4):
            for half in range(2):
                re, im = samples[chain][field][2 * pair + half]
                packed = (im & 0xFFF) << 12 | (re & 0xFFF)
                word |= packed << (64 * chain + 24 * half)
        words.append(word)
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(description="CSI halves and expected covariance banks for the covariance testbench.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    generator = random.Random(arguments.seed)
    sets = [
        ("small", random_samples(generator, 4)),
        ("sweep", tone_sweep(3)),
        ("moderate", random_samples(generator, 48)),
        ("medium", random_samples(generator, 200)),
        ("full_scale", full_scale_samples(generator)),
        ("random", random_samples(generator, 2048)),
        ("zero", [[[(0, 0)] * 64 for _ in range(2)] for _ in range(4)]),
    ]
    lines = []
    for name, samples in sets:
        if covariance.raw_upper(samples) != covariance.direct_upper(samples):
            raise SystemExit(f"{name}: the diagonal recursion differs from the direct sums")
        matrix, shift = covariance.covariance(samples)
        banks = covariance.covariance_banks(matrix)
        lines += [f"{word:064x}" for word in capture_words(samples)]
        for bank in banks:
            lines += [f"{(DEFINED | word) if word is not None else 0:064x}" for word in bank]
        lines += [f"{matrix[i][i][0] & 0xFFFFFF:064x}" for i in range(16)]
        lines.append(f"{shift:064x}")
        print(f"{name} shift={shift}")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    pathlib.Path(arguments.output).with_suffix(".count").write_text(f"{len(sets):x}\n")


if __name__ == "__main__":
    main()
