import argparse
import os
import sys

# One BLAS thread, since the matrices are 16 x 16 and other jobs share the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy  # noqa: E402

from model import cases  # noqa: E402
from model import toa_model  # noqa: E402

SIZE = 16
SUBARRAYS = 49
GRID = 4  # points per phase step of the 4096-step circle
TOLERANCE_BINS = 1.0


def complex_samples(beats):
    values = toa_model.samples(toa_model.capture_words(beats))
    return numpy.array([[[complex(real, imag) for real, imag in field] for field in chain] for chain in values])


def smoothed_covariance(tones):
    matrix = numpy.zeros((SIZE, SIZE), dtype=complex)
    for chain in tones:
        for field in chain:
            for start in range(SUBARRAYS):
                window = field[start:start + SIZE]
                matrix += numpy.outer(window, window.conj())
    exchange = numpy.eye(SIZE)[::-1]
    return matrix + exchange @ matrix.conj() @ exchange


def steering(phases):
    return numpy.exp(-2j * numpy.pi * numpy.outer(numpy.arange(SIZE), phases) / 4096.0)


def spectra(beats, d):
    """Signal subspace score and MUSIC pseudo-spectrum on a grid of phase steps."""
    values, vectors = numpy.linalg.eigh(smoothed_covariance(complex_samples(beats)))
    order = numpy.argsort(values)[::-1]
    signal = vectors[:, order[:d]]
    noise = vectors[:, order[d:]]
    phases = numpy.arange(4096 * GRID) / GRID
    vectors_on_grid = steering(phases)
    score = numpy.sum(numpy.abs(signal.conj().T @ vectors_on_grid) ** 2, axis=0)
    music = 1.0 / numpy.maximum(numpy.sum(numpy.abs(noise.conj().T @ vectors_on_grid) ** 2, axis=0), 1e-12)
    return phases, score, music


def local_peak(phases, spectrum, centre):
    """Largest point within two coarse bins of centre, in coarse bins."""
    distance = (phases - centre * 16.0 + 2048.0) % 4096.0 - 2048.0
    window = numpy.abs(distance) <= 32.0
    index = numpy.flatnonzero(window)[numpy.argmax(spectrum[window])]
    return phases[index] / 16.0


def circular_error(value, truth):
    return (value - truth + 128.0) % 256.0 - 128.0


def check(case):
    beats = cases.case_beats(case)
    threshold = cases.case_threshold(case, beats)
    steps = toa_model.measure(beats, case["d"], threshold)
    word = toa_model.fields(steps["result"])
    row = {"name": case["name"], "d": case["d"], "truth": case.get("clean"), "found": word["found"]}
    row["exact"] = word["toa"] / 1024.0 if word["found"] else None

    phases, score, music = spectra(beats, case["d"])
    if row["exact"] is not None and numpy.max(score) > 0:
        row["float_score"] = local_peak(phases, score, row["exact"])
        row["float_music"] = local_peak(phases, music, row["exact"]) if case["d"] < SIZE else None
    else:
        row["float_score"] = row["float_music"] = None

    if row["truth"] is None:
        row["error"] = None
        row["ok"] = None
    elif row["exact"] is None:
        row["error"] = None
        row["ok"] = False
    else:
        row["error"] = circular_error(row["exact"], row["truth"])
        row["ok"] = abs(row["error"]) <= TOLERANCE_BINS
    return row


def text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.float_check",
        description="Compares the bit-exact result of every case with a floating-point MUSIC reference "
                    "and with the true delay of the clean cases.")
    parser.add_argument("--case", help="check only this case")
    arguments = parser.parse_args(argv)

    chosen = [case for case in cases.CASES if arguments.case in (None, case["name"])]
    if not chosen:
        parser.error(f"no case {arguments.case}")
    print(f"{'case':<22}{'d':>2}{'truth':>9}{'exact':>9}{'float':>9}{'music':>9}{'error':>8}  verdict")
    failures = 0
    for case in chosen:
        row = check(case)
        verdict = {True: "within a bin", False: "FAIL", None: "not a clean case"}[row["ok"]]
        if row["ok"] is False:
            failures += 1
        print(f"{row['name']:<22}{row['d']:>2}{text(row['truth'], 2):>9}{text(row['exact']):>9}"
              f"{text(row['float_score']):>9}{text(row['float_music']):>9}{text(row['error']):>8}  {verdict}")
    clean = sum(1 for case in chosen if case.get("clean") is not None)
    print(f"{clean - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
