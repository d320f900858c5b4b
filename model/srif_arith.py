MANT_MAX = (1 << 23) - 1
EXP_MIN = -128
EXP_MAX = 127
COEF_FRAC = 20
COEF_ONE = 1 << COEF_FRAC

SEED_FRAC_BITS = 17
SEED_FIRST = 32
SEED_LAST = 127

HH_ENTRIES = 15
HH_VECTOR_PACKETS = 8
HH_VECTOR_LEN = 35
UPDATE_LIMIT = (1 << 62) - 1
SHIFT_BIAS = 20


# ROUNDING AND RANGE

def rnd_shift(value, shift):
    """Round value / 2^shift to nearest, ties towards plus infinity.

    For shift > 0 this is (value + 2^(shift-1)) >> shift with an arithmetic
    (floor) shift. For shift <= 0 the value is shifted left exactly. Hardware
    may clamp a large shift to 63, which gives the same result for every
    operand below 2^62 in magnitude.
    """
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def sat24(value):
    """Saturate to the mantissa range -(2^23 - 1) .. 2^23 - 1."""
    if value > MANT_MAX:
        return MANT_MAX
    if value < -MANT_MAX:
        return -MANT_MAX
    return value


def read24(value):
    """Read a 24-bit field as a mantissa: -2^23 is taken as -(2^23 - 1)."""
    value &= (1 << 24) - 1
    if value >= 1 << 23:
        value -= 1 << 24
    return sat24(value)


def sat_exp(value):
    """Clamp an exponent to -128 .. 127."""
    return max(EXP_MIN, min(EXP_MAX, value))


def to_bits(value, width):
    """Two's complement field of the given width."""
    return value & ((1 << width) - 1)


def from_bits(value, width):
    """Signed value of a two's complement field."""
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


# RECIPROCAL SQUARE ROOT CORE

def _isqrt(value):
    """Integer square root, floor."""
    if value < 0:
        raise ValueError("negative")
    root = 0
    bit = 1 << ((value.bit_length() + 1) & ~1)
    while bit > value:
        bit >>= 2
    while bit:
        if value >= root + bit:
            value -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def seed_base(index):
    """Seed table base for index 32..128: round(2^22 / sqrt(index / 128)).

    Defined in integers as (isqrt(2^53 // index) + 1) >> 1, so index 32 gives
    2^23 and index 128 gives 2^22.
    """
    return (_isqrt((1 << 53) // index) + 1) >> 1


SEED_BASE = [seed_base(i) for i in range(SEED_FIRST, SEED_LAST + 2)]
SEED_BASE_TABLE = SEED_BASE[:-1]
SEED_STEP_TABLE = [SEED_BASE[i] - SEED_BASE[i + 1] for i in range(len(SEED_BASE) - 1)]


def normalize_even(total):
    """Normalize a positive sum of squares by an even shift.

    total is at most 52 bits. k = floor((46 - L) / 2), L the bit length of
    total, so total * 4^k lies in [2^44, 2^46). The 24-bit radicand is
    m24 = rnd_shift(total, 22 - 2k), clamped to 2^24 - 1 when the rounding
    carries out. Returns (m24, k); m24 is in [2^22, 2^24).
    """
    length = total.bit_length()
    k = (46 - length) // 2
    m24 = rnd_shift(total, 22 - 2 * k)
    if m24 > (1 << 24) - 1:
        m24 = (1 << 24) - 1
    return m24, k


def rsqrt_seed(m24):
    """Seed y0 of 1 / sqrt(u), u = m24 / 2^24, as Y0 = y0 * 2^22.

    index = m24 >> 17 (32 .. 127), frac = m24 & (2^17 - 1),
    Y0 = BASE[index] - rnd_shift(STEP[index] * frac, 17), where
    STEP[index] = BASE[index] - BASE[index + 1]. Y0 <= 2^23.
    """
    index = m24 >> SEED_FRAC_BITS
    frac = m24 & ((1 << SEED_FRAC_BITS) - 1)
    base = SEED_BASE_TABLE[index - SEED_FIRST]
    step = SEED_STEP_TABLE[index - SEED_FIRST]
    return base - rnd_shift(step * frac, SEED_FRAC_BITS)


def rsqrt_core(total):
    """One Newton step on the seed; returns the core values.

    Q  = rnd_shift(Y0 * Y0, 23)          y0^2 * 2^21
    P  = m24 * Q                         u y0^2 * 2^45
    T  = rnd_shift(3 * 2^45 - P, 23)     t * 2^23, t = (3 - u y0^2) / 2
    U0 = rnd_shift(m24 * Y0, 23)         u y0 * 2^23
    The refined 1/sqrt(u) is y0 * t. Returns dict with m24, k, y0, t, u0.
    """
    m24, k = normalize_even(total)
    y0 = rsqrt_seed(m24)
    q = rnd_shift(y0 * y0, 23)
    p = m24 * q
    t = rnd_shift(3 * (1 << 45) - p, 23)
    u0 = rnd_shift(m24 * y0, 23)
    return {"m24": m24, "k": k, "y0": y0, "t": t, "u0": u0}


def lead_shift(value):
    """Left shift that brings |value| into [2^22, 2^23): 23 - bit length of |value| (0 for 0)."""
    if value == 0:
        return 0
    return 23 - abs(value).bit_length()


def square_shift(squares):
    """Even shift 2z that brings a sum of squares to at least 2^44: z = max(0, (46 - L) // 2)."""
    if squares == 0:
        return 0
    return max(0, (46 - squares.bit_length()) // 2)


def lane_product(value, e_value, core):
    """value * y * 2^(22 + z) as the coefficient multipliers form it.

    The value is normalized first, vn = value << z with z = lead_shift(value),
    then rnd_shift(vn * Y0, 23) is rounded to 24 bits and multiplied by T.
    Returns (product, e_value - z), the second being the exponent of vn.
    """
    shift = lead_shift(value)
    return rnd_shift((value << shift) * core["y0"], 23) * core["t"], e_value - shift


def align_squares(first, e_first, rest_squares, e_rest):
    """Aligned sum of squares for the core.

    first is normalized to fn = first << z_f (exponent e_f = e_first - z_f) and
    rest_squares to rn = rest_squares << 2 z_r (exponent e_r = e_rest - z_r),
    with z_f = lead_shift(first) and z_r = square_shift(rest_squares). Then
    E = max(e_f, e_r) over the non-zero parts, and
    S = rnd_shift(fn^2, 2(E - e_f)) + rnd_shift(rn, 2(E - e_r)).
    Returns (S, E).
    """
    shift_first = lead_shift(first)
    shift_rest = square_shift(rest_squares)
    exps = []
    if first != 0:
        exps.append(e_first - shift_first)
    if rest_squares != 0:
        exps.append(e_rest - shift_rest)
    big = max(exps)
    total = 0
    if first != 0:
        norm = first << shift_first
        total += rnd_shift(norm * norm, 2 * (big - (e_first - shift_first)))
    if rest_squares != 0:
        total += rnd_shift(rest_squares << (2 * shift_rest), 2 * (big - (e_rest - shift_rest)))
    return total, big


def fit_exponent(e_row, e_norm, big, k):
    """Lowest exponent at which an input row, scaled by a coefficient, still fits.

    A coefficient v / r whose pivot entry v has the normalized exponent e_norm
    is below 2^(e_norm - E + k + 1) in magnitude, and never above 1, so a row
    at e_row times it fits from e_row + min(0, e_norm - E + k + 1). For the new
    factor row, each input row is scaled by its own pivot entry (c for R, s for
    x). For the new x, the incoming row is scaled by c and the factor row by
    s, so the pairs are (e_x, e_dn) and (e_d, e_xn).
    """
    return e_row + min(0, e_norm - big + k + 1)


def new_exponent(big, k, floor):
    """Row exponent after a rotation or reflection.

    e_new = min(127, max(E + 1 - k, floor)). E + 1 - k normalizes the new
    diagonal into [2^21, 2^22); floor is the larger fit_exponent of the input
    rows, so that no scaled input row overflows the new row.
    """
    return sat_exp(max(big + 1 - k, floor))


def diag_of(core, big, e_new):
    """New diagonal sqrt(S) at e_new: sat24(rnd_shift(U0 * T, 23 + k + e_new - E))."""
    return sat24(rnd_shift(core["u0"] * core["t"], 23 + core["k"] + e_new - big))


def coef(lane, core, big, scale):
    """Coefficient value / r * 2^(20 + scale) from a lane product (Q3.20).

    sat24(rnd_shift(P, 25 - k + (E - e_vn) - scale)) (25 = 45 - F, F = 20), where (P, e_vn) is the
    lane product and its normalized exponent. A shift at or below zero always
    saturates, because |P| >= 2^44.
    """
    product, e_norm = lane
    return sat24(rnd_shift(product, 45 - COEF_FRAC - core["k"] + (big - e_norm) - scale))


# GIVENS

def row_headroom(entries, e_row=0):
    """Bits by which a row lies below its grid, 0 to 20.

    f(v) = v xor its sign bits is |v| for v >= 0 and |v| - 1 otherwise. With L the
    bit length of the OR of f over the row's entries, the row is taken
    max(0, 20 - L) bits lower, so that its largest entry has three bits of
    headroom on the lower grid for the sum of the two terms of the next
    rotation. The shift stops where e_row - h would pass -128. Both input rows
    of a rotation or reflection are taken this way: the row in flight over its
    x entries, and factor row j over R(j, j..84) with z.
    """
    bits = 0
    for value in entries:
        bits |= (value ^ (-1 if value < 0 else 0)) & ((1 << 23) - 1)
    return max(0, min(20 - bits.bit_length(), e_row - EXP_MIN))


def givens(d, e_d, x, e_x, headroom=0, factor_headroom=0):
    """Givens coefficients for pivot j.

    d = R(j,j) with row exponent e_d, x = the row's current x(j) with the
    row's current x exponent e_x (both read with read24), and headroom h, the
    bits by which the row's entries lie below their grid (row_headroom). A
    rotation takes every x entry of the row shifted left by h, which puts the
    row on the grid e_x - h, and the result carries that shift as x_shift.
    The factor row is taken the same way at its own headroom g: every R(j,k)
    is shifted left by g onto the grid e_g = e_d - g, carried as r_shift.
    e_new is the new exponent of factor row j, and e_x_new the exponent of the
    row's entries x(k), k > j, after the rotation. With e_h = e_x - h:

    - skip when x == 0: op 'skip', cR = cX = 2^20, sR = sX = 0, diag = d,
      e_new = e_d, e_x_new = e_x, no shifts (the cells leave both rows alone).
    - swap when d == 0 and x != 0: op 'rotate', cR = 0, sR = sign(x) * 2^20,
      cX = 0, sX = 0, diag = |x| 2^h, e_new = e_x_new = e_h. A zero diagonal
      only occurs on a zero factor row, so the row takes x exactly, on the
      row's own grid, and x becomes zero. The shift of the zero factor row has
      no effect.
    - otherwise S, E = align_squares(d, e_d, x^2, e_x), core = rsqrt_core(S),
      with the lane products of d and x, floor = the larger fit_exponent of
      the two rows, e_new = new_exponent(E, k, floor),
        e_x_new = min(127, max(fit_exponent(e_h, e_dn, E, k),
                               fit_exponent(e_g, e_xn, E, k)))
      for e_dn and e_xn the normalized exponents of d and x, and
        cR = coef(d, e_g - e_new)   sR = coef(x, e_h - e_new)
        cX = coef(d, e_h - e_x_new) sX = coef(x, e_g - e_x_new)
        diag = diag_of(core)
      The factor row's fit test takes e_g, and normalization makes S, E and
      the lane products independent of both shifts.

    With c = D / r and s = X / r for D = d 2^(e_d-22), X = x 2^(e_x-22),
    r = sqrt(D^2 + X^2): cR ~ c 2^(20 + e_g - e_new), sR ~ s 2^(20 + e_h - e_new),
    cX ~ c 2^(20 + e_h - e_x_new), sX ~ s 2^(20 + e_g - e_x_new).

    The new x takes the fit test of the new factor row with the roles of the
    rows exchanged, since the incoming row enters it scaled by c and the
    factor row scaled by s. It falls when c is small and rises when s R would
    not fit at e_h, and all four coefficients stay within 2^20 up to rounding
    unless e_x_new is clamped at 127. Every x entry k > j is rotated by the
    same packet, so all of them move to e_x_new together.
    """
    d = sat24(d)
    x = sat24(x)
    if x == 0:
        return {"op": "skip", "cR": COEF_ONE, "sR": 0, "cX": COEF_ONE, "sX": 0,
                "diag": d, "e_new": e_d, "e_x_new": e_x, "x_shift": 0, "r_shift": 0}
    e_size = e_x - headroom
    if d == 0:
        sign = 1 if x > 0 else -1
        return {"op": "rotate", "cR": 0, "sR": sign * COEF_ONE, "cX": 0, "sX": 0,
                "diag": abs(x) << headroom, "e_new": e_size, "e_x_new": e_size,
                "x_shift": headroom, "r_shift": factor_headroom}
    e_factor = e_d - factor_headroom
    total, big = align_squares(d, e_d, x * x, e_x)
    core = rsqrt_core(total)
    dy = lane_product(d, e_d, core)
    xy = lane_product(x, e_x, core)
    floor = max(fit_exponent(e_factor, dy[1], big, core["k"]), fit_exponent(e_size, xy[1], big, core["k"]))
    e_new = new_exponent(big, core["k"], floor)
    e_x_new = sat_exp(max(fit_exponent(e_size, dy[1], big, core["k"]),
                          fit_exponent(e_factor, xy[1], big, core["k"])))
    return {"op": "rotate",
            "cR": coef(dy, core, big, e_factor - e_new),
            "sR": coef(xy, core, big, e_size - e_new),
            "cX": coef(dy, core, big, e_size - e_x_new),
            "sX": coef(xy, core, big, e_factor - e_x_new),
            "diag": diag_of(core, big, e_new),
            "e_new": e_new,
            "e_x_new": e_x_new,
            "x_shift": headroom,
            "r_shift": factor_headroom}


def rotate(coef, r, x):
    """Element operation of a rotation cell on the pair (R(j,k), x(k)).

    r_new = sat24(rnd_shift(cR*r + sR*x, 20)), at the new row exponent e_new;
    x_new = sat24(rnd_shift(cX*x - sX*r, 20)), at the new x exponent e_x_new,
    with x and r read with read24 semantics (sat24) and shifted left by the
    packet's x_shift and r_shift.
    """
    r = sat24(r) << coef.get("r_shift", 0)
    x = sat24(x) << coef.get("x_shift", 0)
    r_new = sat24(rnd_shift(coef["cR"] * r + coef["sR"] * x, COEF_FRAC))
    x_new = sat24(rnd_shift(coef["cX"] * x - coef["sX"] * r, COEF_FRAC))
    return r_new, x_new


# RECIPROCAL

def reciprocal(m, e):
    """1 / (m 2^(e-22)) as (m_inv, e_inv), |m_inv| in (2^21, 2^22].

    S, E = align_squares(m, e, 0, 0) (so S = (m << z)^2, E = e - z),
    core = rsqrt_core(S), P = lane product of sign(m) * 2^22,
    m_inv = sat24(rnd_shift(P, 23)), e_inv = k - E. When k - E > 127 the
    result is (sign(m) (2^23 - 1), 127). m == 0 gives (2^23 - 1, 127).
    """
    m = sat24(m)
    if m == 0:
        return MANT_MAX, EXP_MAX
    total, big = align_squares(m, e, 0, 0)
    core = rsqrt_core(total)
    sign = 1 if m > 0 else -1
    m_inv = sat24(rnd_shift(lane_product(sign * (1 << 22), 0, core)[0], 23))
    e_inv = core["k"] - big
    if e_inv > EXP_MAX:
        return sign * MANT_MAX, EXP_MAX
    return m_inv, e_inv


# HOUSEHOLDER

def pivot_rank(value, exponent):
    """Rank of a pivot candidate: its normalized exponent, then its normalized magnitude."""
    shift = lead_shift(value)
    return exponent - shift, abs(value) << shift


def hh_params(d, e_d, b, e_rows, factor_headroom=0):
    """Householder parameters for pivot p of the block fold, with row pivoting.

    d = R(p,p) at e_d; b = the 15 block entries of the pivot column, entry i at
    its own row exponent e_rows[i]. Factor row p is taken at its headroom g
    (row_headroom): d becomes d 2^g at e_d - g, and the cells shift every
    R(p,k) left by g (r_shift) before any product. With sigma = sign(d), n the column norm and
    D = d 2^(e_d - 22), the reflection maps the column onto +n e0, so for every
    later column k with a0 = R(p,k) and a_i the block entries of column k:

        R'(p,k) = (D a0 + sum b_i a_i) / n
        g       = R'(p,k) + sigma a0
        B'(i,k) = a_i - b_i g / (n + |D|)

    Bit rules:
    - skip when every b_i == 0 (decided before the exchange).
    - The candidate of highest pivot_rank wins; d wins a tie, then the lowest
      row index. A winning block row t is exchanged with the factor row: d and
      b_t, e_d and e_t. After the exchange d is never zero.
    - Live rows have b_i != 0 after the exchange. e_rest is their largest
      exponent and squares = sum rnd_shift(b_i^2, min(63, 2 (e_rest - e_i))).
    - S, E = align_squares(d, e_d, squares, e_rest); core = rsqrt_core(S);
      floor = max(e_d, e_rest), or e_d with no live row; e_new and diag as
      for a rotation.
    - c0 = coef(d, e_d - e_new), c_i = coef(b_i, e_i - e_new),
      g0 = sat24(c0 + sigma rnd_shift(2^20, e_new - e_d)).
    - The denominator is formed at the root's own exponent
      e_m = sat_exp(E + 1 - k): m = sat24(diag_of(e_m) + rnd_shift(|d|, e_m - e_d)),
      (m_inv, e_inv) = reciprocal(m, e_m).
    - W_i is the bit length of |b_i| and W the largest; u_i =
      sat24(rnd_shift(b_i m_inv, W_i)), and the cells shift u_i G by
      u_shift_i = W - W_i (0 for a zero b_i).
    - g_shift = clamp(44 - W - e_new - e_inv, 0, 63).

    The vector packets 0 to 6 carry [c0, c_0..c_14, g0, u_0..u_14, g_shift, 0, 0],
    and packet 7 the field of hh_shape_field.
    """
    d = sat24(d)
    b = [sat24(v) for v in b]
    e_rows = list(e_rows)
    if len(b) != HH_ENTRIES or len(e_rows) != HH_ENTRIES:
        raise ValueError("block column needs 15 entries and 15 exponents")
    if all(v == 0 for v in b):
        return {"op": "skip", "diag": d, "e_new": e_d, "e_rows": e_rows, "swap": None}
    d <<= factor_headroom
    e_d -= factor_headroom

    best = pivot_rank(d, e_d) if d != 0 else None
    swap = None
    for i, v in enumerate(b):
        if v != 0 and (best is None or pivot_rank(v, e_rows[i]) > best):
            best = pivot_rank(v, e_rows[i])
            swap = i
    if swap is not None:
        d, b[swap] = b[swap], d
        e_d, e_rows[swap] = e_rows[swap], e_d

    live = [i for i in range(HH_ENTRIES) if b[i] != 0]
    e_rest = max(e_rows[i] for i in live) if live else 0
    squares = sum(rnd_shift(b[i] * b[i], min(63, 2 * (e_rest - e_rows[i]))) for i in live)
    total, big = align_squares(d, e_d, squares, e_rest)
    core = rsqrt_core(total)
    floor = max(e_d, e_rest) if live else e_d
    e_new = new_exponent(big, core["k"], floor)
    diag = diag_of(core, big, e_new)
    coefs = [coef(lane_product(v, e, core), core, big, e - e_new) for v, e in zip(b, e_rows)]

    sigma = 1 if d > 0 else -1
    c0 = coef(lane_product(d, e_d, core), core, big, e_d - e_new)
    g0 = sat24(c0 + sigma * rnd_shift(COEF_ONE, e_new - e_d))
    e_root = sat_exp(big + 1 - core["k"])
    root = diag_of(core, big, e_root)
    denom = sat24(root + rnd_shift(abs(d), e_root - e_d))
    m_inv, e_inv = reciprocal(denom, e_root)

    widths = [abs(v).bit_length() for v in b]
    width = max(widths)
    updates = [sat24(rnd_shift(v * m_inv, w)) for v, w in zip(b, widths)]
    u_shifts = [width - w if v else 0 for v, w in zip(b, widths)]
    g_shift = max(0, min(63, 44 - width - e_new - e_inv))
    vector = [c0] + coefs + [g0] + updates + [g_shift, 0, 0]
    return {"op": "hh", "diag": diag, "e_new": e_new, "e_rows": e_rows, "swap": swap,
            "d": d, "e_d": e_d, "c0": c0, "g0": g0, "coefs": coefs, "updates": updates,
            "u_shifts": u_shifts, "g_shift": g_shift, "live": live, "e_rest": e_rest,
            "squares": squares, "root": root, "e_root": e_root, "denom": denom,
            "m_inv": m_inv, "e_inv": e_inv, "core": core, "big": big, "total": total,
            "vector": vector, "shape": hh_shape_field(u_shifts, swap, factor_headroom),
            "r_shift": factor_headroom}


def hh_shape_field(u_shifts, swap, r_shift=0):
    """Vector packet 7: u_shift_i in bits 5i+4:5i, the exchanged row t in bits 78:75,
    the exchange flag in bit 79 and the factor row's shift g in bits 84:80."""
    field = r_shift << 80
    for i, shift in enumerate(u_shifts):
        field |= shift << (5 * i)
    if swap is not None:
        field |= (swap << 75) | (1 << 79)
    return field


def hh_g(g_wide, g_shift):
    """G with its own exponent: the smallest h with |rnd_shift(g_wide, g_shift + h)| < 2^23."""
    h = 0
    while abs(rnd_shift(g_wide, g_shift + h)) >= 1 << 23:
        h += 1
    return rnd_shift(g_wide, g_shift + h), h


def hh_update(params, r, bcol):
    """Both passes of one later block column k in a rotation cell, before the write.

    r = R(p,k) at the old row exponent, shifted left by the factor row's g, bcol =
    the 15 block entries of column k, each at its row's exponent, all read with the
    -2^23 rule. With an exchange, r and a_t change places first. Then, every product
    exact:

        P        = sum c_i a_i
        R'(p,k)  = sat24(rnd_shift(c0 r + P, 20))           at e_new
        G, h     = hh_g(g0 r + P, g_shift)
        w_i      = a_i 2^20 - clamp62(rnd_shift(u_i G 2^h, u_shift_i))

    clamp62 limits the update term to +-(2^62 - 1), so |w_i| < 2^63. Returns
    (R'(p,k), [w_0 .. w_14], h). The measuring pass keeps the bit lengths of the
    w_i, and the update pass writes hh_write(w_i, delta_i).
    """
    r = sat24(r) << params.get("r_shift", 0)
    bcol = [sat24(v) for v in bcol]
    if params["swap"] is not None:
        t = params["swap"]
        r, bcol[t] = bcol[t], r
    partial = sum(c * a for c, a in zip(params["coefs"], bcol))
    r_new = sat24(rnd_shift(params["c0"] * r + partial, COEF_FRAC))
    g, h = hh_g(params["g0"] * r + partial, params["g_shift"])
    wide = []
    for a, u, shift in zip(bcol, params["updates"], params["u_shifts"]):
        term = rnd_shift((u * g) << h, shift)
        term = max(-UPDATE_LIMIT, min(UPDATE_LIMIT, term))
        wide.append((a << COEF_FRAC) - term)
    return r_new, wide, h


def hh_row_shift(length, e_row):
    """Exponent step of a block row from the bit length of its largest w_i.

    0 for a row with nothing left (length 0); otherwise clamp(length - 42, -20, 43), so that
    the largest entry comes back with one bit of headroom, and then cut to the exponent
    range. Returns (delta, cut).
    """
    if length == 0:
        return 0, False
    delta = max(-20, min(43, length - 42))
    kept = min(EXP_MAX - e_row, max(EXP_MIN - e_row, delta))
    return kept, kept != delta


def hh_write(wide, delta):
    """Block entry written by the update pass: sat24(rnd_shift(w_i, 20 + delta_i))."""
    return sat24(rnd_shift(wide, COEF_FRAC + delta))


def hh_shift_field(deltas):
    """Update packet lanes 0 to 3: delta_i + 20 in bits 6i+5:6i."""
    field = 0
    for i, delta in enumerate(deltas):
        field |= (delta + SHIFT_BIAS) << (6 * i)
    return field


def hh_length_field(lengths):
    """Measure packet: bit length L_i of row i in bits 6i+5:6i."""
    field = 0
    for i, length in enumerate(lengths):
        field |= length << (6 * i)
    return field


# BROADCAST PACKING

def pack_lanes(entries):
    """Five 24-bit entries into a 120-bit field, lane l in bits 24l+23:24l."""
    word = 0
    for lane, value in enumerate(entries):
        word |= to_bits(value, 24) << (24 * lane)
    return word


def block_column(q, slot):
    """R column of block column q for newest keyframe slot s."""
    if q < 30:
        return 15 * slot + q
    return 75 + q - 30
