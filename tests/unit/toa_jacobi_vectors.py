import argparse
import cmath
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import jacobi  # noqa: E402

SIZE = jacobi.SIZE
STORED = 1 << 19


def covariance_location(i, j):
    return (i + j) % 2, (i << 3) | (j >> 1)


def eigenvector_location(i, j):
    return i % 2, (j << 3) | (i >> 1)


def pack(re, im):
    return ((im & 0xFFFFFF) << 24) | (re & 0xFFFFFF)


def hermitian(upper):
    matrix = [[(0, 0)] * SIZE for _ in range(SIZE)]
    for (i, j), (re, im) in upper.items():
        matrix[i][j] = (re, im)
        matrix[j][i] = (re, -im)
    return matrix


def scaled(matrix, limit=STORED):
    """Largest component brought to the stored range, as block normalization leaves it."""
    largest = max(max(abs(re), abs(im)) for row in matrix for re, im in row) or 1

    def scale(value):
        magnitude = abs(value) * limit // largest
        return -magnitude if value < 0 else magnitude

    return [[(scale(re), scale(im)) for re, im in row] for row in matrix]


def snapshots(generator, rank, paths):
    """Sum of rank outer products of random integer vectors (positive semidefinite)."""
    total = {(i, j): (0, 0) for i in range(SIZE) for j in range(i, SIZE)}
    for _ in range(rank):
        amplitude = generator.randrange(1, 2048)
        steps = [generator.uniform(0, 6.283) for _ in range(paths)]
        vector = []
        for k in range(SIZE):
            re = generator.randrange(-64, 65)
            im = generator.randrange(-64, 65)
            for step in steps:
                value = amplitude * cmath.exp(1j * step * k)
                re += int(value.real)
                im += int(value.imag)
            vector.append((re, im))
        for i in range(SIZE):
            for j in range(i, SIZE):
                a, b = vector[i], vector[j]
                re, im = total[(i, j)]
                total[(i, j)] = (re + a[0] * b[0] + a[1] * b[1], im + a[1] * b[0] - a[0] * b[1])
    matrix = hermitian(total)
    for i in range(SIZE):
        matrix[i][i] = (matrix[i][i][0], 0)
    return scaled(matrix)


def cases(generator):
    yield "zero", hermitian({(i, j): (0, 0) for i in range(SIZE) for j in range(i, SIZE)})
    yield "diagonal", hermitian({(i, j): ((generator.randrange(STORED), 0) if i == j else (0, 0))
                                 for i in range(SIZE) for j in range(i, SIZE)})
    yield "rank_one_full_scale", hermitian({(i, j): (STORED, 0) for i in range(SIZE) for j in range(i, SIZE)})
    yield "one_path", snapshots(generator, 8, 1)
    yield "three_paths", snapshots(generator, 8, 3)
    yield "full_rank", snapshots(generator, 24, 2)
    wild = {(i, j): ((generator.randrange(-STORED, STORED + 1), 0) if i == j else
                     (generator.randrange(-STORED, STORED + 1), generator.randrange(-STORED, STORED + 1)))
            for i in range(SIZE) for j in range(i, SIZE)}
    yield "indefinite_full_scale", hermitian(wild)


def words(matrix):
    """Covariance banks, identity V banks, initial diagonal, expected diagonal and V banks."""
    lines = []
    cov_banks = [[0] * 128 for _ in range(2)]
    for i in range(SIZE):
        for j in range(i + 1, SIZE):
            bank, address = covariance_location(i, j)
            cov_banks[bank][address] = pack(*matrix[i][j])
    lines += cov_banks[0] + cov_banks[1]
    identity = [[0] * 128 for _ in range(2)]
    for i in range(SIZE):
        bank, address = eigenvector_location(i, i)
        identity[bank][address] = pack(jacobi.EIGEN_ONE, 0)
    lines += identity[0] + identity[1]
    lines += [matrix[i][i][0] & 0xFFFFFF for i in range(SIZE)]
    diagonal, vectors = jacobi.jacobi(matrix)
    lines += [value & 0xFFFFFF for value in diagonal]
    eig_banks = [[0] * 128 for _ in range(2)]
    for i in range(SIZE):
        for j in range(SIZE):
            bank, address = eigenvector_location(i, j)
            eig_banks[bank][address] = pack(*vectors[i][j])
    lines += eig_banks[0] + eig_banks[1]
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Matrices and expected Jacobi results for the toa_jacobi testbench.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=4, help="LANES of the package under test")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, to see the bench fail")
    arguments = parser.parse_args(argv)
    generator = random.Random(arguments.seed)
    lines = []
    count = 0
    for name, matrix in cases(generator):
        lines += words(matrix)
        count += 1
        print(name)
    if arguments.corrupt:
        lines[-5] ^= 1 << 30
    output = pathlib.Path(arguments.output)
    output.write_text("".join(f"{word:016x}\n" for word in lines))
    output.with_suffix(".count").write_text(f"{count:x}\n{jacobi.jacobi_cycles(arguments.lanes):x}\n")


if __name__ == "__main__":
    main()
