import math

SIZE = 16
CIRCLE = 4096
COARSE_BINS = 256
FINE_BINS = 64
COARSE_STEP = 16
VECTORS = 4
ONE = 1 << 16
PRODUCT_SHIFT = 25
MAGNITUDE_LIMIT = (1 << 16) - 1
SCORE_LIMIT = (1 << 32) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SUBSPACE SELECT

def order(diagonal):
    """Indices of the four largest diagonal entries, largest first; a tie goes to the lower index."""
    return sorted(range(SIZE), key=lambda index: (-diagonal[index], index))[:VECTORS]


def select(diagonal, d):
    return order(diagonal)[:d]


# STEERING

def rounded(value):
    return math.floor(value * ONE + 0.5)


HIGH_TABLE = [(rounded(math.cos(2 * math.pi * h / 128)), rounded(math.sin(2 * math.pi * h / 128))) for h in range(32)]
LOW_TABLE = [(rounded(math.cos(2 * math.pi * l / CIRCLE)), rounded(math.sin(2 * math.pi * l / CIRCLE))) for l in range(32)]


def steering_value(angle):
    """(cos, sin) of angle/4096 of a turn, 18-bit signed with 1.0 = 2^16.

    The first quarter turn is the product of a 32-entry table in steps of 1/128 turn and a 32-entry
    table in steps of 1/4096 turn, rounded half up; the quadrant then swaps and negates.
    """
    angle %= CIRCLE
    quadrant = angle >> 10
    high_cos, high_sin = HIGH_TABLE[(angle >> 5) & 31]
    low_cos, low_sin = LOW_TABLE[angle & 31]
    cos = (high_cos * low_cos - high_sin * low_sin + (1 << 15)) >> 16
    sin = (high_sin * low_cos + high_cos * low_sin + (1 << 15)) >> 16
    if quadrant == 0:
        return cos, sin
    if quadrant == 1:
        return -sin, cos
    if quadrant == 2:
        return -cos, -sin
    return sin, -cos


def steering_vector(step):
    return [steering_value(step * i) for i in range(SIZE)]


# SCORES

def projection(vectors, column, steering):
    """Sum over i of V[i][column] * a[i], exact."""
    re = 0
    im = 0
    for i in range(SIZE):
        v_re, v_im = vectors[i][column]
        a_re, a_im = steering[i]
        re += v_re * a_re - v_im * a_im
        im += v_re * a_im + v_im * a_re
    return re, im


def magnitude(component):
    return min(abs(component >> PRODUCT_SHIFT), MAGNITUDE_LIMIT)


def score(vectors, selected, step):
    steering = steering_vector(step)
    total = 0
    for column in selected:
        re, im = projection(vectors, column, steering)
        total += magnitude(re) ** 2 + magnitude(im) ** 2
    return min(total, SCORE_LIMIT)


def fine_step(coarse_peak, k):
    return (COARSE_STEP * (coarse_peak - 2) + k) % CIRCLE


def coarse_scores(vectors, selected):
    return [score(vectors, selected, COARSE_STEP * b) for b in range(COARSE_BINS)]


def fine_scores(vectors, selected, coarse_peak):
    return [score(vectors, selected, fine_step(coarse_peak, k)) for k in range(FINE_BINS)]


# SCAN MEMORY

def scan_words(coarse, fine=None):
    """Scan SRAM words 0..159; fine words stay None when the fine scan is skipped."""
    words = [coarse[2 * w] | coarse[2 * w + 1] << 32 for w in range(COARSE_BINS // 2)]
    if fine is None:
        return words + [None] * (FINE_BINS // 2)
    return words + [fine[2 * w] | fine[2 * w + 1] << 32 for w in range(FINE_BINS // 2)]


# CYCLES

DIAGONAL_READS = 16
COPY_STEPS = 24
SELECT_PIPELINE = 3
COPY_PIPELINE = 4
BIN_PIPELINE = 24


def select_cycles(lanes):
    """Diagonal reads for the order, then the copies of three selected columns."""
    return DIAGONAL_READS + SELECT_PIPELINE + COPY_STEPS + COPY_PIPELINE


def cycles(lanes, d=VECTORS):
    """Coarse and fine scans. A lane takes one eigenvector, so fewer than four lanes need a second pass when d needs it."""
    passes = math.ceil(min(d, VECTORS) / lanes)
    return passes * (COARSE_BINS + FINE_BINS) * SIZE + 2 * BIN_PIPELINE
