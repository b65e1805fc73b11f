import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import detect  # noqa: E402
from model import scan  # noqa: E402


def planted(generator, peaks, floor=1 << 20):
    scores = [generator.randrange(floor) for _ in range(detect.COARSE_BINS)]
    for b, height in peaks:
        scores[b % 256] = height
        scores[(b - 1) % 256] = height // 2
        scores[(b + 1) % 256] = height // 3
    return scores


def fine_hill(generator, centre, height, width):
    return [max(0, height - width * (k - centre) ** 2 + generator.randrange(1 << 12)) for k in range(64)]


def cases(generator):
    top = (1 << 32) - 1
    yield "inside", planted(generator, [(40, 1 << 30), (90, 1 << 31)]), fine_hill(generator, 31, 1 << 30, 1 << 20), 1 << 29, 2
    yield "bin_0", planted(generator, [(0, 1 << 30)]), fine_hill(generator, 32, 1 << 30, 1 << 22), 1 << 28, 1
    yield "bin_255", planted(generator, [(255, 1 << 30)]), fine_hill(generator, 33, 1 << 30, 1 << 18), 1 << 28, 4
    yield "none", planted(generator, [(10, 1 << 24)]), None, 1 << 30, 3
    yield "flat", [5] * 256, None, 0, 1
    yield "plateau", planted(generator, [(77, 1 << 29), (78, 1 << 29)]), [top] + [0] * 63, 1 << 28, 2
    yield "fine_end", planted(generator, [(130, top)]), [k for k in range(64)], 0, 3
    yield "fine_equal", planted(generator, [(200, 1 << 31)]), [9] * 30 + [10, 10, 10] + [9] * 31, 1 << 30, 4
    yield "fine_odd", planted(generator, [(3, 1 << 31)]), fine_hill(generator, 17, top >> 2, 1 << 21), 1 << 30, 1
    for index in range(12):
        peaks = [(generator.randrange(256), generator.randrange(1 << 32)) for _ in range(generator.randrange(1, 4))]
        coarse = planted(generator, peaks)
        threshold = generator.randrange(1 << 32)
        fine = [generator.randrange(1 << 32) for _ in range(64)]
        if index % 3 == 0:
            fine = fine_hill(generator, generator.randrange(1, 63), generator.randrange(1 << 31, 1 << 32), generator.randrange(1 << 24))
        yield f"random_{index}", coarse, fine, threshold, generator.randrange(1, 5)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Score sets and expected results for the detector testbench.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    generator = random.Random(arguments.seed)
    lines = []
    count = 0
    for name, coarse, fine, threshold, d in cases(generator):
        shift = generator.randrange(16)
        peak = detect.coarse_peak(coarse, threshold)
        if peak is not None and fine is None:
            fine = [generator.randrange(1 << 32) for _ in range(64)]
        words = scan.scan_words(coarse, fine if peak is not None else [0] * 64)
        expected = detect.detect(coarse, fine, threshold, d, shift)
        found = peak is not None
        lines += [f"{word:016x}" for word in words]
        lines.append(f"{threshold:016x}")
        lines.append(f"{d | shift << 8 | int(found) << 16 | (peak or 0) << 24:016x}")
        lines.append(f"{expected:016x}")
        count += 1
        print(f"{name} peak={peak} result={expected:016x}")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    pathlib.Path(arguments.output).with_suffix(".count").write_text(f"{count:x}\n")


if __name__ == "__main__":
    main()
