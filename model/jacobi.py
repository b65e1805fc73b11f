import math

from model import lane

SIZE = 16
SWEEPS = 4
EIGEN_ONE = 1 << 22

# CORDIC CONSTANTS
MICRO_ROTATIONS = 15                      # each of the three groups, two a cycle
# atan(2**-i), with 1 rad = 2**20
ARCTANGENT = [823550, 486170, 256879, 130396, 65451, 32757, 16383, 8192,
              4096, 2048, 1024, 512, 256, 128, 64]
GAIN_COEFFICIENT = 107922                 # K * 2**16, K = 1.6467602570986222
START = 2547003                           # 2**22 / K
INVERSE_GAIN_SQUARED = 24167              # 2**16 / K**2
NORMAL_BITS = 18
COEFFICIENT_SHIFT = 6                     # 2**22 scale to 2**16
ONE_COEFFICIENT = 1 << 16
DIAG_LIMIT = (1 << 23) - 1


def saturate(value):
    return max(-DIAG_LIMIT, min(DIAG_LIMIT, value))


def shift_signed(value, shift):
    """value << shift, or an arithmetic right shift for a negative shift."""
    return value << shift if shift >= 0 else value >> -shift


def conj(value):
    return (value[0], -value[1])


# PIVOT UNIT
# Every step below is a register stage or a group of micro-rotations of the pivot unit, in order.

def normalization_shift(pivot, delta):
    """Left shift that brings the largest of the three values to 18 bits (negative: right shift)."""
    ones = 0
    for value in (pivot[0], pivot[1], delta):
        ones |= value if value >= 0 else ~value
    return NORMAL_BITS - ones.bit_length()


def quadrant(pivot):
    """Pre-rotation by 0 or -+90 degrees into the right half plane, and the start of the phase rotation."""
    re, im = pivot
    if re >= 0:
        return (re, im), (START, 0)
    if im >= 0:
        return (im, -re), (0, START)
    return (-im, re), (0, -START)


def micro(x, y, i, direction):
    return x - direction * (y >> i), y + direction * (x >> i)


def vector_magnitude(x, y):
    """First vectoring, on the pivot: K * |pivot| and the 16 directions."""
    directions = []
    for i in range(MICRO_ROTATIONS):
        direction = 1 if y < 0 else -1
        directions.append(direction)
        x, y = micro(x, y, i, direction)
    return x, directions


def phase_factor(start, directions):
    """Rotation of the start vector by the pivot's angle, rounded to 18 bits: e**(i arg pivot)."""
    x, y = start
    for i, direction in enumerate(directions):
        x, y = micro(x, y, i, -direction)
    return round_coefficient(x), round_coefficient(y)


def vector_angle(x, y):
    """Second vectoring, on (K |delta|, 2 K |pivot|): K**2 * rho and the angle 2 |theta|."""
    angle = 0
    for i in range(MICRO_ROTATIONS):
        direction = 1 if y < 0 else -1
        x, y = micro(x, y, i, direction)
        angle -= direction * ARCTANGENT[i]
    return x, angle


def rotate_angle(magnitude, negative):
    """Rotation of (1/K, 0) by +-magnitude; the directions of a negative angle are inverted."""
    x, y = START, 0
    remaining = magnitude
    for i in range(MICRO_ROTATIONS):
        sense = 1 if remaining >= 0 else -1
        direction = -sense if negative else sense
        x, y = micro(x, y, i, direction)
        remaining -= sense * ARCTANGENT[i]
    return x, y


def round_coefficient(value):
    return (value + (1 << (COEFFICIENT_SHIFT - 1))) >> COEFFICIENT_SHIFT


def gain_product(magnitude):
    return (magnitude * GAIN_COEFFICIENT + (1 << 15)) >> 16


def unscale(rho, shift):
    if shift > 0:
        return (rho + (1 << (shift - 1))) >> shift
    return rho << -shift


def pivot(value, a, b):
    """Rotation coefficients for the pivot R[q][p] = value, R[p][p] = a, R[q][q] = b.

    Returns phase (multiplies column q), cos, sin, the separately rounded -sin, and the new a and b.
    A pivot of exactly zero needs no rotation: the coefficients are then exactly 1 and 0.
    """
    lane.check(value[0], 24, "pivot.re")
    lane.check(value[1], 24, "pivot.im")
    delta = b - a
    shift = normalization_shift(value, delta)
    (x, y), start = quadrant(value)
    x = shift_signed(x, shift)
    y = shift_signed(y, shift)
    delta_normal = shift_signed(delta, shift)

    magnitude, directions = vector_magnitude(x, y)
    phase = phase_factor(start, directions)

    scaled_delta = gain_product(abs(delta_normal))
    rho_scaled, angle = vector_angle(scaled_delta, 2 * magnitude)
    cos_value, sin_value = rotate_angle(angle >> 1, delta < 0)

    rho = unscale((rho_scaled * INVERSE_GAIN_SQUARED + (1 << 15)) >> 16, shift)
    total = a + b - rho if delta >= 0 else a + b + rho
    half = total >> 1
    if value == (0, 0):
        return {
            "shift": shift,
            "phase": (ONE_COEFFICIENT, 0),
            "cos": ONE_COEFFICIENT,
            "sin": 0,
            "sin_negative": 0,
            "a": a,
            "b": b,
        }
    return {
        "shift": shift,
        "phase": phase,
        "cos": round_coefficient(cos_value),
        "sin": round_coefficient(sin_value),
        "sin_negative": (-sin_value + (1 << (COEFFICIENT_SHIFT - 1))) >> COEFFICIENT_SHIFT,
        "a": saturate(half),
        "b": saturate(a + b - half),
    }


# ORDER OF THE ENTRIES

def positions(lanes):
    """Positions of three cycles that a rotation takes on every lane."""
    return max(8, math.ceil((2 * SIZE - 2) / lanes))


def lane_entries(p, q, lanes):
    """Rows ("r" of column q of R, "v" of column q of V) that each lane handles, in position order.

    Lane 0 takes the R rows of bank 1 from q+1 on, lane 1 those of bank 0 from q+2 on, in steps of two
    around the end of the column and without row p. The other lanes share the V rows. With three
    lanes the V rows from 10 on go to lanes 0 and 1 after their R rows.
    """
    odd = [(q + 1 + 2 * i) % SIZE for i in range(8)]
    even = [(q + 2 + 2 * i) % SIZE for i in range(7)]
    odd = [("r", k) for k in odd if k != p]
    even = [("r", k) for k in even if k != p]
    split = 10 if lanes == 3 else SIZE
    others = lanes - 2
    work = [odd, even]
    base, extra = divmod(split, others)
    first = 0
    for lane in range(others):
        count = base + (1 if lane < extra else 0)
        work.append([("v", k) for k in range(first, first + count)])
        first += count
    if lanes == 3:
        tail = [("v", k) for k in range(split, SIZE)]
        take = positions(lanes) - len(odd)
        work[0] += tail[:take]
        work[1] += tail[take:]
    return work


def entries(p, q):
    """Every row that one rotation updates: 14 of R and 16 of V."""
    return [entry for lane in lane_entries(p, q, 4) for entry in lane]


# ROTATION

def rotate(p, q, covariance, eigen, cache_r, cache_v, diagonal):
    """One rotation on the packed stores and the column p caches, exactly as the array computes it."""
    coefficients = pivot(cache_r[q], diagonal[p], diagonal[q])
    cache_r[q] = (0, 0)
    phase = coefficients["phase"]
    left = (coefficients["cos"], coefficients["sin_negative"])
    right = (coefficients["sin"], coefficients["cos"])
    for kind, k in entries(p, q):
        if kind == "r":
            key = (min(k, q), max(k, q))
            stored = covariance[key]
            column = cache_r
        else:
            key = (k, q)
            stored = eigen[key]
            column = cache_v
        lower = kind == "r" and k > q
        product = lane.multiply_conj_x(stored, phase) if lower else lane.multiply(stored, phase)
        old = column[k]
        column[k] = lane.rotate(old, product, left)
        if lower:
            result = lane.rotate_conj(old, product, right)
        else:
            result = lane.rotate(old, product, right)
        if kind == "r":
            covariance[key] = result
        else:
            eigen[key] = result
    diagonal[p] = coefficients["a"]
    diagonal[q] = coefficients["b"]


def load_column(p, covariance, eigen):
    cache_r = [(0, 0)] * SIZE
    for k in range(SIZE):
        if k < p:
            cache_r[k] = covariance[(k, p)]
        elif k > p:
            cache_r[k] = conj(covariance[(p, k)])
    cache_v = [eigen[(k, p)] for k in range(SIZE)]
    return cache_r, cache_v


def write_column(p, covariance, eigen, cache_r, cache_v):
    for k in range(SIZE):
        if k < p:
            covariance[(k, p)] = cache_r[k]
        elif k > p:
            covariance[(p, k)] = conj(cache_r[k])
        eigen[(k, p)] = cache_v[k]


def check_input(matrix):
    for i in range(SIZE):
        for j in range(SIZE):
            lane.check(matrix[i][j][0], 24, f"R[{i}][{j}].re")
            lane.check(matrix[i][j][1], 24, f"R[{i}][{j}].im")
            if matrix[i][j] != conj(matrix[j][i]):
                raise ValueError(f"R is not Hermitian at ({i}, {j})")


def jacobi(matrix):
    """Four cyclic sweeps on the normalized Hermitian covariance.

    Returns the 16 diagonal entries and V as a 16x16 list of (re, im), 1.0 = 2**22, column j the
    eigenvector of diagonal entry j.
    """
    check_input(matrix)
    covariance = {(i, j): tuple(matrix[i][j]) for i in range(SIZE) for j in range(i + 1, SIZE)}
    eigen = {(i, j): (EIGEN_ONE if i == j else 0, 0) for i in range(SIZE) for j in range(SIZE)}
    diagonal = [matrix[i][i][0] for i in range(SIZE)]
    for _ in range(SWEEPS):
        for p in range(SIZE - 1):
            cache_r, cache_v = load_column(p, covariance, eigen)
            for q in range(p + 1, SIZE):
                rotate(p, q, covariance, eigen, cache_r, cache_v, diagonal)
            write_column(p, covariance, eigen, cache_r, cache_v)
    vectors = [[eigen[(i, j)] for j in range(SIZE)] for i in range(SIZE)]
    return diagonal, vectors


# CYCLES
# toa_jacobi counts from the cycle that loads the pivot register (L). A position j of a lane reads
# its word at L + 14 + 3j (+1 or +2 when lanes share a bank), issues its phase product at L + 19 + 3j
# and its two rotations at L + 26 + 3j and L + 27 + 3j; the first rotated element returns at L + 30.

PIVOT_PERIOD = 30             # first rotated element back in the pivot register
LOAD_CYCLES = 11              # column p into the caches, two rows a cycle, and the read latency
LAST_WRITE = 32               # last write after the last position: L + 3 * positions + 32
WRITE_BACK_CYCLES = 8
DONE_CYCLES = 2               # start pulse to the first load, and the last write to done


def rotation_period(lanes):
    return 3 * max(PIVOT_PERIOD // 3, positions(lanes))


def row_cycles(p, lanes):
    """From the first cache read of row p to the first cache read of the next row.

    The write-back of a row overlaps the next row's load, so only the last row adds it.
    """
    rotations = SIZE - 1 - p
    return LOAD_CYCLES + (rotations - 1) * rotation_period(lanes) + 3 * positions(lanes) + LAST_WRITE


def jacobi_cycles(lanes):
    """Cycles from the start pulse to the done pulse."""
    rows = SWEEPS * sum(row_cycles(p, lanes) for p in range(SIZE - 1))
    return DONE_CYCLES + rows + WRITE_BACK_CYCLES
