import math

SIZE = 16
SNAPSHOTS = 49
CHAINS = 4
FIELDS = 2
STORED_BITS = 19


def product(a, b):
    """a * conj(b) of two (re, im) pairs."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sequences(samples):
    """The 8 tone sequences in chain-major order, each 64 (I, Q) pairs."""
    return [samples[chain][field] for chain in range(CHAINS) for field in range(FIELDS)]


# DIRECT FIRST ROW

def first_row(samples):
    row = []
    for lag in range(SIZE):
        total = (0, 0)
        for tones in sequences(samples):
            for k in range(SNAPSHOTS):
                total = add(total, product(tones[k], tones[k + lag]))
        row.append(total)
    return row


# DIAGONAL RECURSION

def correction(samples, i, j):
    """R[i+1][j+1] - R[i][j], summed over the 8 sequences."""
    total = (0, 0)
    for tones in sequences(samples):
        entering = product(tones[SNAPSHOTS + i], tones[SNAPSHOTS + j])
        leaving = product(tones[i], tones[j])
        total = add(total, (entering[0] - leaving[0], entering[1] - leaving[1]))
    return total


def raw_upper(samples):
    """Exact sums R[i][j] for i <= j, keyed by (i, j)."""
    row = first_row(samples)
    upper = {}
    for lag in range(SIZE):
        value = row[lag]
        upper[(0, lag)] = value
        for i in range(SIZE - 1 - lag):
            value = add(value, correction(samples, i, i + lag))
            upper[(i + 1, i + 1 + lag)] = value
    return upper


def direct_upper(samples):
    """The same sums without the recursion, for checking it."""
    upper = {}
    for i in range(SIZE):
        for j in range(i, SIZE):
            total = (0, 0)
            for tones in sequences(samples):
                for k in range(SNAPSHOTS):
                    total = add(total, product(tones[k + i], tones[k + j]))
            upper[(i, j)] = total
    return upper


# FORWARD-BACKWARD AND NORMALIZATION

def forward_backward(upper):
    """F[i][j] = R[i][j] + conj(R[15-i][15-j]), which is R[i][j] + R[15-j][15-i] on the upper triangle."""
    return {(i, j): add(upper[(i, j)], upper[(SIZE - 1 - j, SIZE - 1 - i)]) for (i, j) in upper}


def normalization_shift(summed):
    largest = max(max(abs(re), abs(im)) for re, im in summed.values())
    return max(0, largest.bit_length() - STORED_BITS)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def normalize(summed, shift):
    return {key: (round_shift(re, shift), round_shift(im, shift)) for key, (re, im) in summed.items()}


def full_matrix(upper):
    matrix = [[None] * SIZE for _ in range(SIZE)]
    for (i, j), (re, im) in upper.items():
        matrix[i][j] = (re, im)
        matrix[j][i] = (re, -im)
    return matrix


def covariance(samples):
    """Normalized forward-backward covariance as a full 16x16 matrix of (re, im), and its shift."""
    summed = forward_backward(raw_upper(samples))
    shift = normalization_shift(summed)
    return full_matrix(normalize(summed, shift)), shift


# MEMORY IMAGES

def covariance_location(i, j):
    """(bank, address) of the packed upper entry {i, j}, i <= j."""
    return (i + j) % 2, (i << 3) | (j >> 1)


def pack(re, im):
    return ((im & 0xFFFFFF) << 24) | (re & 0xFFFFFF)


def covariance_banks(matrix):
    """Two banks of 128 words, None where covariance leaves a word undefined."""
    banks = [[None] * 128 for _ in range(2)]
    for i in range(SIZE):
        for j in range(i, SIZE):
            bank, address = covariance_location(i, j)
            banks[bank][address] = pack(*matrix[i][j])
    return banks


# CYCLES

def row_cycles(lanes):
    """Direct first row: two reads a snapshot pair, one more to prime odd lags."""
    passes = math.ceil(CHAINS / lanes)
    per_lag = FIELDS * (SNAPSHOTS + 1)
    priming = FIELDS * (SIZE // 2)
    return passes * (SIZE * per_lag + priming)


def correction_cycles(lanes):
    """Four reads and four products an entry; the first entry of a row reads the tones the row holds."""
    passes = math.ceil(CHAINS / lanes)
    entries = SIZE * (SIZE - 1) // 2
    return passes * 4 * entries


def sum_cycles():
    """One read a position, and a second cycle for each position that writes a mirrored pair."""
    total = 0
    for lag in range(SIZE):
        length = SIZE - lag
        pairs = length - length // 2 - length % 2
        total += length + pairs
    return total


NORMALIZE_CYCLES = 72
PIPELINE_CYCLES = 19


def cycles(lanes):
    """Start to done of the covariance phase; one lane a chain, so fewer than four lanes take two passes."""
    return row_cycles(lanes) + correction_cycles(lanes) + sum_cycles() + NORMALIZE_CYCLES + PIPELINE_CYCLES
