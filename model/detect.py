COARSE_BINS = 256
FINE_BINS = 64
FRACTION_STEPS = 64
QUOTIENT_BITS = 7


# COARSE PEAK

def is_peak(scores, b, threshold):
    """At or above the threshold, above the left neighbour and not below the right one (circular)."""
    count = len(scores)
    here = scores[b]
    return here >= threshold and here > scores[(b - 1) % count] and here >= scores[(b + 1) % count]


def coarse_peak(scores, threshold):
    """Lowest qualifying coarse bin, or None."""
    for b in range(COARSE_BINS):
        if is_peak(scores, b, threshold):
            return b
    return None


# FINE PEAK AND INTERPOLATION

def divide(dividend, divisor):
    """Restoring division with a 7-bit quotient, as the detector runs it."""
    quotient = 0
    remainder = dividend
    for bit in reversed(range(QUOTIENT_BITS)):
        if remainder >= divisor << bit:
            remainder -= divisor << bit
            quotient |= 1 << bit
    return quotient


def interpolate(left, centre, right):
    """Offset of the parabola's vertex in 1/64 of a fine bin, rounded half away from zero, -32..31."""
    denominator = 2 * centre - left - right
    difference = right - left
    if denominator <= 0:
        return 0
    quotient = divide(FRACTION_STEPS * abs(difference), denominator)
    size = (quotient + 1) >> 1
    if difference < 0:
        return -size
    return min(size, FRACTION_STEPS // 2 - 1)


def fine_peak(scores):
    """(k, frac): the first maximum of the fine scores and its offset; no offset at either end."""
    k = 0
    for index in range(1, FINE_BINS):
        if scores[index] > scores[k]:
            k = index
    if k == 0 or k == FINE_BINS - 1:
        return k, 0
    return k, interpolate(scores[k - 1], scores[k], scores[k + 1])


# RESULT WORD

def toa(coarse_bin, fine_bin, fraction):
    return ((16 * (coarse_bin - 2) + fine_bin) * FRACTION_STEPS + fraction) % (1 << 18)


def result_word(found, coarse_bin, fine_bin, fraction, d, shift, score):
    """Result word with the sequence field [39:36] left zero."""
    if not found:
        return (d & 0x7) << 32 | (shift & 0x3F) << 40
    word = toa(coarse_bin, fine_bin, fraction)
    word |= (coarse_bin & 0xFF) << 18
    word |= (fine_bin & 0x3F) << 26
    word |= (d & 0x7) << 32
    word |= 1 << 35
    word |= (shift & 0x3F) << 40
    word |= (score >> 14 & 0x3FFFF) << 46
    return word


def detect(coarse, fine, threshold, d, shift):
    """Result word from the scores; fine is None when no coarse bin qualified."""
    b0 = coarse_peak(coarse, threshold)
    if b0 is None:
        return result_word(False, 0, 0, 0, d, shift, 0)
    k, fraction = fine_peak(fine)
    return result_word(True, b0, k, fraction, d, shift, fine[k])


# CYCLES

COARSE_SEARCH = COARSE_BINS // 2 + 5
FINE_SEARCH = FINE_BINS // 2 + 4
DIVISION = QUOTIENT_BITS + 3


def cycles(lanes):
    return COARSE_SEARCH + FINE_SEARCH + DIVISION + 2
