"""Back-substitution R d = z from the bottom row, bit-exact with srif_backsub."""

import srif_arith

ROWS = 84
Z_COLUMN = 84
EREF_FLOOR = -10            # lowest accumulator reference exponent
ACC_FRAC = 44               # accumulator LSB is 2^(eref - 44) in row units
SHIFT_BIAS = 10             # alignment shift u = q + 10, with q = eref - e(d_k)
SHIFT_MAX = 127
Z_SCALE = 1 << 22           # z enters the multiplier as z * 2^22
EXP_OFFSET = 66
MANT_MAX = (1 << 23) - 1
BANK_WORDS = 256


def store_base(num_cells):
    """First bank word of the increment store."""
    entries = (ROWS + num_cells - 1) // num_cells
    return BANK_WORDS - (entries + 3) // 4


def store_location(k, num_cells):
    """(bank, word, lane) of d(k) in the increment store; a lane is 32 bits."""
    index = k // num_cells
    return k % num_cells, store_base(num_cells) + index // 4, index % 4


def store_into(images, d, num_cells):
    """Write the increments into bank images as the solve leaves them."""
    for k in range(ROWS):
        bank, word, lane = store_location(k, num_cells)
        value = (d[k][0] & 0xFFFFFF) | ((d[k][1] & 0xFF) << 24)
        images[bank][word] &= ~(0xFFFFFFFF << (32 * lane))
        images[bank][word] |= value << (32 * lane)


def lead(value):
    """Position of the highest bit that differs from the sign bit (-1 for 0 and -1)."""
    return (value if value >= 0 else ~value).bit_length() - 1


def round_shift(value, shift):
    """((value << 1) >> shift + 1) >> 1: round to nearest, ties towards plus infinity."""
    return (((value << 1) >> shift) + 1) >> 1


def term(product, q):
    """A product aligned to accumulator units: round(product * 2^(22 - q))."""
    u = max(0, min(SHIFT_MAX, q + SHIFT_BIAS))
    return (((product << 33) >> u) + 1) >> 1


def normalize(value):
    """(mantissa, shift) with value ~ mantissa * 2^shift and |mantissa| <= 2^22."""
    shift = max(0, lead(value) - 21)
    return round_shift(value, shift), shift


def solve_row(r_row, e_row, i, d, eref, reciprocal):
    """d(i) as (mantissa, exponent) from row i of R, its exponent and the later d."""
    acc = term(r_row[Z_COLUMN] * Z_SCALE, eref)
    for k in range(i + 1, ROWS):
        dm, de = d[k]
        acc += term(-r_row[k] * dm, eref - de)
    m_inv, e_inv = reciprocal(r_row[i], e_row)
    a_m, sh = normalize(acc)
    dm, s = normalize(a_m * m_inv)
    de = s + sh + eref + e_row + e_inv - EXP_OFFSET
    if dm == 0 or de < -128:
        return 0, 0
    if de > 127:
        return (MANT_MAX if dm > 0 else -MANT_MAX), 127
    return dm, de


def solve_values(r, exp, reciprocal=srif_arith.reciprocal):
    """Increments d(83) .. d(0) for R and z as signed mantissas with signed row exponents."""
    d = [(0, 0)] * ROWS
    eref = EREF_FLOOR
    for i in range(ROWS - 1, -1, -1):
        row = [srif_arith.sat24(v) for v in r[i]]
        d[i] = solve_row(row, exp[i], i, d, eref, reciprocal)
        if d[i][0] != 0:
            eref = max(eref, d[i][1])
    return d


def inc_beats(d):
    """The 42 increment beats as (tdata, tlast)."""
    beats = []
    for n in range(ROWS // 2):
        high = d[ROWS - 1 - 2 * n]
        low = d[ROWS - 2 - 2 * n]
        tdata = ((high[0] & 0xFFFFFF) | ((high[1] & 0xFF) << 24)
                 | ((low[0] & 0xFFFFFF) << 32) | ((low[1] & 0xFF) << 56))
        beats.append((tdata, int(n == ROWS // 2 - 1)))
    return beats


def _factor(obj):
    while not hasattr(obj, "r") and hasattr(obj, "factor"):
        obj = obj.factor
    return obj


def solve(array, apply, reciprocal=srif_arith.reciprocal):
    """Solve on a factor (anything with r and exp); clear z when apply is set."""
    factor = _factor(array)
    d = solve_values(factor.r, factor.exp, reciprocal)
    if apply:
        for i in range(ROWS):
            factor.r[i][Z_COLUMN] = 0
    return inc_beats(d)
