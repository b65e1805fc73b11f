import argparse
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import detect  # noqa: E402
from model import scan  # noqa: E402


def unitary(generator, paths):
    """Columns of an orthonormal basis whose first columns follow steering vectors of the given delays."""
    columns = [numpy.exp(-2j * numpy.pi * delay * numpy.arange(16)) for delay in paths]
    noise = numpy.array([[complex(generator.gauss(0, 1), generator.gauss(0, 1)) for _ in range(16)] for _ in range(16)])
    matrix = numpy.column_stack(columns + [noise[:, k] for k in range(16 - len(columns))])
    basis, _ = numpy.linalg.qr(matrix)
    return basis


def to_vectors(basis):
    one = 1 << 22
    return [[(int(round(basis[i][j].real * one)), int(round(basis[i][j].imag * one))) for j in range(16)] for i in range(16)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Eigenvectors, diagonals and expected scores for the scan testbench.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    generator = random.Random(arguments.seed)
    lines = []
    sets = [([0.1], 1), ([0.3, 0.34], 2), ([0.9, 0.05, 0.5], 3), ([0.62, 0.2, 0.4, 0.77], 4), ([0.001], 4),
            ([0.45, 0.5], 4)]
    for index, (paths, d) in enumerate(sets):
        vectors = to_vectors(unitary(generator, paths))
        diagonal = [generator.randrange(-1000, 1 << 19) for _ in range(16)]
        if d == 4:
            diagonal[3] = diagonal[9]
        if index == 5:
            diagonal = [400000, 500000, 300000, 450000] + [generator.randrange(-1000, 200000) for _ in range(12)]
        order = scan.order(diagonal)
        selected = order[:d]
        coarse = scan.coarse_scores(vectors, selected)
        peak = detect.coarse_peak(coarse, 0)
        peak = generator.randrange(256) if peak is None else peak
        fine = scan.fine_scores(vectors, selected, peak)
        words = scan.scan_words(coarse, fine)
        for i in range(16):
            for j in range(16):
                re, im = vectors[i][j]
                lines.append(f"{(im & 0xFFFFFF) << 24 | (re & 0xFFFFFF):016x}")
        lines += [f"{value & 0xFFFFFF:016x}" for value in diagonal]
        lines.append(f"{d | peak << 8 | order[0] << 16 | order[1] << 20 | order[2] << 24 | order[3] << 28:016x}")
        lines += [f"{word:016x}" for word in words]
        print(f"paths {paths} d={d} order={order} peak={peak} best={max(coarse)}")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    pathlib.Path(arguments.output).with_suffix(".count").write_text(f"{len(sets):x}\n")


if __name__ == "__main__":
    main()
