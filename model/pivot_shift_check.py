"""Pivot outputs with the normalization shift 2 less wherever the input is at most one bit long.

Run as python3 -m model.pivot_shift_check. The first count must be zero: the rounding of cos, sin, rho and the
new diagonals hides a shift of 2 less for every pivot and diagonal difference within -2 to 1. The second
comparison, at a bit length of 2, must find differences, so that the first is known to see a change.
"""
import itertools
import sys

from model import jacobi

normal_shift = jacobi.normalization_shift


def input_length(pivot, delta):
    ones = 0
    for value in (pivot[0], pivot[1], delta):
        ones |= value if value >= 0 else ~value
    return ones.bit_length()


def shorter_shift(lengths):
    def shift(pivot, delta):
        value = normal_shift(pivot, delta)
        return value - 2 if input_length(pivot, delta) in lengths else value
    return shift


def count_changes(lengths, values, diagonals):
    inputs = 0
    changed = 0
    for re, im, delta in itertools.product(values, values, values):
        if (re, im) == (0, 0) or input_length((re, im), delta) not in lengths:
            continue
        for a in diagonals:
            jacobi.normalization_shift = normal_shift
            normal = dict(jacobi.pivot((re, im), a, a + delta))
            jacobi.normalization_shift = shorter_shift(lengths)
            shorter = dict(jacobi.pivot((re, im), a, a + delta))
            jacobi.normalization_shift = normal_shift
            normal.pop("shift")
            shorter.pop("shift")
            inputs += 1
            changed += normal != shorter
    return inputs, changed


def main():
    diagonals = list(range(-8, 9)) + [jacobi.DIAG_LIMIT - 1, -jacobi.DIAG_LIMIT]
    inputs, changed = count_changes((0, 1), (-2, -1, 0, 1), diagonals)
    print(f"bit length 0 or 1: {inputs} inputs, {changed} with other outputs")
    wider_inputs, wider_changed = count_changes((2,), range(-4, 4), diagonals)
    print(f"bit length 2: {wider_inputs} inputs, {wider_changed} with other outputs")
    if inputs == 0 or changed != 0 or wider_changed == 0:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
