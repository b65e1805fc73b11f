DATA_BITS = 24
COEF_BITS = 18
ACC_BITS = 48
ROUND_SHIFT = 16

DATA_LIMIT = (1 << (DATA_BITS - 1)) - 1

# OPERATION CODES
NOP = 0b0000
MUL = 0b0001
MUL_CONJ_X = 0b0010
ROT = 0b0100
ROT_CONJ = 0b0101
MAC = 0b1000
MAC_CONJ = 0b1001
MAC_FIRST = 0b1010
MAC_CONJ_FIRST = 0b1011


def check(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{name} = {value} does not fit {bits} bits")


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_saturate(total):
    """(total + 2**15) >> 16, clipped to +-(2**23 - 1) so that negation never overflows."""
    value = (total + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT
    return max(-DATA_LIMIT, min(DATA_LIMIT, value))


# PRODUCT SUMS
# The four products of a lane are a = x.re*y.re, b = u*y.im, c = x.im*y.re, d = v*y.im, with
# (u, v) = (z.re, z.im) for a rotation and (x.im, x.re) otherwise. Each operation only picks signs.

def sums(op, x, y, z):
    for value, name in ((x[0], "x.re"), (x[1], "x.im"), (z[0], "z.re"), (z[1], "z.im")):
        check(value, DATA_BITS, name)
    for value, name in ((y[0], "y.re"), (y[1], "y.im")):
        check(value, COEF_BITS, name)
    rotation = op in (ROT, ROT_CONJ)
    u, v = (z[0], z[1]) if rotation else (x[1], x[0])
    a = x[0] * y[0]
    b = u * y[1]
    c = x[1] * y[0]
    d = v * y[1]
    if op == MUL or op in (MAC, MAC_FIRST):
        return a - b, c + d
    if op == MUL_CONJ_X:
        return a + b, d - c
    if op in (MAC_CONJ, MAC_CONJ_FIRST):
        return a + b, c - d
    if op == ROT:
        return a + b, c + d
    if op == ROT_CONJ:
        return a + b, -c - d
    raise ValueError(f"unknown lane operation {op}")


def operate(op, x, y, z=(0, 0), accumulator=(0, 0)):
    """New result register of a lane, (re, im), after one operation."""
    if op == NOP:
        return accumulator
    re, im = sums(op, x, y, z)
    if op in (MUL, MUL_CONJ_X, ROT, ROT_CONJ):
        return round_saturate(re), round_saturate(im)
    if op in (MAC_FIRST, MAC_CONJ_FIRST):
        return wrap(re, ACC_BITS), wrap(im, ACC_BITS)
    return wrap(accumulator[0] + re, ACC_BITS), wrap(accumulator[1] + im, ACC_BITS)


def multiply(x, y):
    return operate(MUL, x, y)


def multiply_conj_x(x, y):
    return operate(MUL_CONJ_X, x, y)


def rotate(x, z, y):
    return operate(ROT, x, y, z)


def rotate_conj(x, z, y):
    return operate(ROT_CONJ, x, y, z)
