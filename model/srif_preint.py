"""Bit-exact reference model of the IMU preintegration unit and generator of its microcode."""

import sys

# FORMAT
MANT_MAX = (1 << 22) - 1
EXP_MIN = -128
EXP_MAX = 127
ZERO = (0, EXP_MIN)

# SCALES OF THE INPUT FIELDS (value = m * 2^(e - 22))
EXP_GYRO = 4          # 2^-18 rad/s
EXP_ACCEL = 6         # 2^-16 m/s^2
EXP_DT = -7           # IMU_DT / 2 in units of 2^-29 s
EXP_ROT = 0           # 2^-22
IMU_DT_RESET = 0x10624E

# NOISE DENSITIES (continuous time)
NOISE_GYRO = 1.7e-4   # rad/s/sqrt(Hz)
NOISE_ACCEL = 2.0e-3  # m/s^2/sqrt(Hz)
WALK_GYRO = 1.9e-5    # rad/s^2/sqrt(Hz)
WALK_ACCEL = 3.0e-3   # m/s^3/sqrt(Hz)

SLOTS = 6
SLOT_WORDS = 40
SCRATCH_WORD = 240
TERMS = 16


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ARITHMETIC
def norm(v, e):
    """Round v * 2^(e - 22) to a normalized 24-bit mantissa."""
    if v == 0:
        return ZERO
    length = abs(v).bit_length()
    if length > 22:
        shift = length - 22
        m = (v + (1 << (shift - 1))) >> shift
        e += shift
        if abs(m) >= 1 << 22:
            m >>= 1
            e += 1
    else:
        m = v << (22 - length)
        e -= 22 - length
    if e > EXP_MAX:
        return (MANT_MAX if m > 0 else -MANT_MAX, EXP_MAX)
    if e < EXP_MIN:
        return ZERO
    return (m, e)


def fmul(a, b):
    return norm(a[0] * b[0], a[1] + b[1] - 22)


def fadd(a, b):
    if a[0] == 0:
        return norm(b[0], b[1])
    if b[0] == 0:
        return norm(a[0], a[1])
    top = max(a[1], b[1])
    ta = (a[0] << 24) >> min(top - a[1], 47)
    tb = (b[0] << 24) >> min(top - b[1], 47)
    return norm(ta + tb, top - 24)


def fneg(a):
    return (-a[0], a[1])


def seed_table():
    """Reciprocal square root seeds, 32 entries of 8 bits."""
    table = []
    for odd in range(2):
        for k in range(16):
            mid = 0.5 + (k + 0.5) / 32.0
            if odd:
                t = round(256.0 * (2.0 * mid) ** -0.5)
            else:
                t = round(128.0 * mid ** -0.5)
            table.append(min(t, 255))
    return table


SEED = seed_table()


def fseed(a):
    m, e = a
    if m <= 0:
        return ZERO
    odd = e & 1
    index = (odd << 4) | ((m >> 17) & 15)
    ey = (0 if odd else 1) - (e >> 1)
    return (SEED[index] << 14, ey)


def to_float(a):
    return a[0] * 2.0 ** (a[1] - 22)


def from_float(x):
    """Nearest format value of a Python float (used for constants only)."""
    if x == 0.0:
        return ZERO
    e = 0
    while abs(x) >= 0.5 * 2.0 ** (e + 1):
        e += 1
    while abs(x) < 0.5 * 2.0 ** e:
        e -= 1
    m = int(round(x * 2.0 ** (22 - e)))
    return norm(m, e)


# CONSTANTS (special addresses 40 and up)
CONSTANTS = [
    ("one", 1.0),
    ("half", 0.5),
    ("three_halves", 1.5),
    ("noise_gyro", NOISE_GYRO ** 2),
    ("noise_accel", NOISE_ACCEL ** 2),
    ("walk_gyro", WALK_GYRO ** 2),
    ("walk_accel", WALK_ACCEL ** 2),
]
CONST_BASE = 40
CONST = {name: CONST_BASE + i for i, (name, _) in enumerate(CONSTANTS)}
CONST_VALUE = [from_float(x) for _, x in CONSTANTS]

# SPECIAL ADDRESSES
SP_GYRO = 0
SP_ACCEL = 3
SP_DT = 6
SP_BIAS = 7
SP_ROT = 13
SP_RES = 22

# INSTRUCTION SET
OP_END, OP_EW, OP_MM, OP_SEED, OP_EMIT, OP_CALL, OP_RET, OP_ZERO = range(8)
REG_SLOT, REG_SCRATCH, REG_SPECIAL, REG_LOWER = range(4)
K_N, K_T, K_S, K_CT, K_SC, K_Z, K_I, K_X = range(8)

SYM = [[0, 1, 2], [1, 3, 4], [2, 4, 5]]
SKEW = [[(None, 0), (2, -1), (1, 1)],
        [(2, 1), (None, 0), (0, -1)],
        [(1, -1), (0, 1), (None, 0)]]
STRIDE = {K_N: (3, 1), K_T: (1, 3), K_CT: (1, 15), K_SC: (0, 0)}
WORD_BITS = 60


class Operand:
    def __init__(self, region, kind, base=0):
        self.region = region
        self.kind = kind
        self.base = base

    def encode(self):
        return self.region | (self.kind << 2) | (self.base << 5)

    def __repr__(self):
        return "Operand(%d,%d,%d)" % (self.region, self.kind, self.base)


def slot(kind, base):
    return Operand(REG_SLOT, kind, base)


def scr(kind, base):
    return Operand(REG_SCRATCH, kind, base)


def spc(kind, base):
    return Operand(REG_SPECIAL, kind, base)


def lower(base):
    """A lower-triangular 3x3 block packed as S; entries above the diagonal read zero."""
    return Operand(REG_LOWER, K_S, base)


ZOP = Operand(REG_SCRATCH, K_Z, 0)
IOP = Operand(REG_SCRATCH, K_I, 0)


def const(name):
    return spc(K_SC, CONST[name])


class Instr:
    def __init__(self, op, rows=1, cols=1, neg=0, d=None, a=None, b=None, c=None):
        self.op = op
        self.rows = rows
        self.cols = cols
        self.neg = neg
        self.d = d or ZOP
        self.a = a or ZOP
        self.b = b or ZOP
        self.c = c or ZOP

    def encode(self):
        word = self.op | (self.neg << 3) | ((self.rows - 1) << 4) | ((self.cols - 1) << 6)
        word |= self.d.encode() << 8
        word |= self.a.encode() << 21
        word |= self.b.encode() << 34
        word |= self.c.encode() << 47
        return word


def decode(word):
    def field(shift):
        v = (word >> shift) & 0x1FFF
        return Operand(v & 3, (v >> 2) & 7, v >> 5)
    ins = Instr(word & 7, ((word >> 4) & 3) + 1, ((word >> 6) & 3) + 1, (word >> 3) & 1,
                field(8), field(21), field(34), field(47))
    return ins


# SLOT LAYOUT (entries)
DR, DV, DP, LEN = 0, 9, 12, 15
J_RG, J_VG, J_VA, J_PG, J_PA = 16, 25, 34, 43, 52
P_FF, P_FV, P_FP, P_VV, P_VP, P_PP = 61, 67, 76, 85, 91, 100
P_FG, P_FA, P_VG, P_VA, P_PG, P_PA = 106, 115, 124, 133, 142, 151

# SCRATCH LAYOUT (entries), per-sample program
S_ARX, S_F, S_G, S_TMP = 0, 9, 18, 27
S_W, S_A, S_TH, S_RA = 36, 39, 42, 45
S_HDT, S_HDT2, S_QF, S_QV, S_QVP, S_QPP, S_PG, S_PA, S_DPG = range(48, 57)
# block and close programs
S_TILE = 0            # 15 x 3, column-major
S_HALF = 27           # second work area of the close program
S_SIDE = 45           # 3x3 beside the tile
S_SG, S_DG, S_SA, S_DA = 55, 56, 57, 58
S_RX, S_RY, S_RT = 60, 61, 62

# SLOT LAYOUT AFTER THE CLOSE: inverse factor blocks and whitened bias columns
L_11, L_21, L_31, L_22, L_32, L_33 = P_FF, P_FV, P_FP, P_VV, P_VP, P_PP
B_GI = (J_RG, J_VG, J_PG)
B_AI = (None, J_VA, J_PA)
B_GJ = (P_FG, P_VG, P_PG)
B_AJ = (P_FA, P_VA, P_PA)


class Program:
    """Assembler for the microcode; labels are resolved at the end."""

    def __init__(self):
        self.code = []
        self.labels = {}
        self.calls = []

    def label(self, name):
        self.labels[name] = len(self.code)

    def emit(self, ins):
        for x in (ins.a, ins.b, ins.c):
            assert not (x.kind == K_X and x.region == REG_SPECIAL), "skew of a special operand"
        assert ins.d.region in (REG_SLOT, REG_SCRATCH) or ins.op not in (OP_EW, OP_MM, OP_SEED)
        # the machine negates a skew entry through its product only
        assert ins.c.kind != K_X and not (ins.op in (OP_SEED, OP_EMIT) and ins.a.kind == K_X)
        self.code.append(ins)

    def ew(self, d, c, a, b, neg=0, rows=3, cols=3):
        self.emit(Instr(OP_EW, rows, cols, neg, d, a, b, c))

    def mm(self, d, c, a, b, neg=0, rows=3, cols=3):
        for x in (a, b):
            assert not (x.region == d.region and x.kind not in (K_Z, K_I) and x.base == d.base
                        and x.region != REG_SPECIAL), "in-place product"
        self.emit(Instr(OP_MM, rows, cols, neg, d, a, b, c))

    def copy(self, d, c, rows=3, cols=3):
        self.ew(d, c, ZOP, ZOP, 0, rows, cols)

    def scale(self, d, a, s, neg=0, rows=3, cols=3):
        self.ew(d, ZOP, a, s, neg, rows, cols)

    def seed(self, d, a):
        self.emit(Instr(OP_SEED, 1, 1, 0, d, a))

    def out(self, base, count):
        self.emit(Instr(OP_EMIT, 1, 1, 0, ZOP, scr(K_N, base), ZOP, Operand(0, 0, count)))

    def out_zero(self, count):
        self.emit(Instr(OP_ZERO, 1, 1, 0, ZOP, ZOP, ZOP, Operand(0, 0, count)))

    def call(self, name):
        ins = Instr(OP_CALL)
        self.calls.append((ins, name))
        self.emit(ins)

    def ret(self):
        self.emit(Instr(OP_RET))

    def end(self):
        self.emit(Instr(OP_END))

    def finish(self):
        for ins, name in self.calls:
            target = self.labels[name]
            ins.d = Operand(target & 3, (target >> 2) & 7, target >> 5)
        return [ins.encode() for ins in self.code]


def call_target(ins):
    return ins.d.region | (ins.d.kind << 2) | (ins.d.base << 5)


# PROGRAMS
def rsqrt(p, dst, src):
    p.copy(scr(K_SC, S_RX), src, 1, 1)
    p.call("rsqrt")
    p.copy(dst, scr(K_SC, S_RY), 1, 1)


def solve_rows(p, lower, target, kind, cols):
    """target = lower^-1 target, rows in place; lower holds inverse diagonals."""
    one = lambda r: Operand(target.region, kind, target.base + r * (1 if kind == K_CT else 3))
    l = lambda r, c: slot(K_SC, lower + SYM[r][c])
    p.scale(one(0), one(0), l(0, 0), rows=1, cols=cols)
    p.ew(one(1), one(1), one(0), l(1, 0), neg=1, rows=1, cols=cols)
    p.scale(one(1), one(1), l(1, 1), rows=1, cols=cols)
    p.ew(one(2), one(2), one(0), l(2, 0), neg=1, rows=1, cols=cols)
    p.ew(one(2), one(2), one(1), l(2, 1), neg=1, rows=1, cols=cols)
    p.scale(one(2), one(2), l(2, 2), rows=1, cols=cols)


def chol3(p, base):
    e = lambda i: slot(K_SC, base + i)
    rsqrt(p, e(0), e(0))
    p.scale(e(1), e(1), e(0), rows=1, cols=1)
    p.scale(e(2), e(2), e(0), rows=1, cols=1)
    p.ew(e(3), e(3), e(1), e(1), neg=1, rows=1, cols=1)
    rsqrt(p, e(3), e(3))
    p.ew(e(4), e(4), e(2), e(1), neg=1, rows=1, cols=1)
    p.scale(e(4), e(4), e(3), rows=1, cols=1)
    p.ew(e(5), e(5), e(2), e(2), neg=1, rows=1, cols=1)
    p.ew(e(5), e(5), e(4), e(4), neg=1, rows=1, cols=1)
    rsqrt(p, e(5), e(5))


def invert3(p, base):
    """Lower-triangular 3x3 inverse in place; the diagonal already holds the inverses."""
    e = lambda i: slot(K_SC, base + i)
    p.scale(e(1), e(1), e(0), rows=1, cols=1)
    p.scale(e(1), e(1), e(3), neg=1, rows=1, cols=1)
    p.scale(e(2), e(2), e(0), rows=1, cols=1)
    p.ew(e(2), e(2), e(4), e(1), rows=1, cols=1)
    p.scale(e(2), e(2), e(5), neg=1, rows=1, cols=1)
    p.scale(e(4), e(4), e(3), rows=1, cols=1)
    p.scale(e(4), e(4), e(5), neg=1, rows=1, cols=1)


def inverse_times(p, dest, blocks):
    """dest(rb) = sum over k of Li(rb, k) blocks[k], for the block column given."""
    lam = {(0, 0): lower(L_11), (1, 0): slot(K_N, L_21), (2, 0): slot(K_N, L_31),
           (1, 1): lower(L_22), (2, 1): slot(K_N, L_32), (2, 2): lower(L_33)}
    for rb in range(3):
        first = True
        for k in range(rb + 1):
            if blocks[k] is None:
                continue
            p.mm(dest(rb), ZOP if first else dest(rb), lam[(rb, k)], slot(K_N, blocks[k]))
            first = False
        if first:
            p.copy(dest(rb), ZOP)


def build():
    p = Program()
    one = const("one")
    dt = spc(K_SC, SP_DT)

    # OPEN
    p.label("open")
    p.copy(slot(K_N, DR), IOP)
    p.copy(slot(K_T, DV), ZOP, 3, 1)
    p.copy(slot(K_T, DP), ZOP, 3, 1)
    p.copy(slot(K_SC, LEN), ZOP, 1, 1)
    for base in (J_RG, J_VG, J_VA, J_PG, J_PA, P_FV, P_FP, P_VP,
                 P_FG, P_FA, P_VG, P_VA, P_PG, P_PA):
        p.copy(slot(K_N, base), ZOP)
    for base in (P_FF, P_VV, P_PP):
        p.copy(slot(K_S, base), ZOP)
    p.end()

    # SAMPLE
    p.label("sample")
    vec = lambda region, base: Operand(region, K_T, base)
    sc = lambda x: scr(K_SC, x)
    p.ew(vec(1, S_W), vec(2, SP_GYRO), vec(2, SP_BIAS), one, neg=1, rows=3, cols=1)
    p.ew(vec(1, S_A), vec(2, SP_ACCEL), vec(2, SP_BIAS + 3), one, neg=1, rows=3, cols=1)
    p.scale(vec(1, S_TH), vec(1, S_W), dt, rows=3, cols=1)
    p.scale(sc(S_HDT), dt, const("half"), rows=1, cols=1)
    p.scale(sc(S_HDT2), dt, sc(S_HDT), rows=1, cols=1)
    p.scale(sc(S_QF), dt, const("noise_gyro"), rows=1, cols=1)
    p.scale(sc(S_QV), dt, const("noise_accel"), rows=1, cols=1)
    p.scale(sc(S_QVP), sc(S_QV), sc(S_HDT), rows=1, cols=1)
    p.scale(sc(S_QPP), sc(S_QVP), sc(S_HDT), rows=1, cols=1)
    p.scale(sc(S_PG), slot(K_SC, LEN), const("walk_gyro"), rows=1, cols=1)
    p.scale(sc(S_PA), slot(K_SC, LEN), const("walk_accel"), rows=1, cols=1)
    p.scale(sc(S_DPG), sc(S_PG), dt, rows=1, cols=1)
    p.mm(vec(1, S_RA), ZOP, slot(K_N, DR), vec(1, S_A), rows=3, cols=1)
    p.mm(scr(K_N, S_ARX), ZOP, slot(K_N, DR), scr(K_X, S_A))

    # position and velocity deltas
    p.ew(vec(0, DP), vec(0, DP), vec(0, DV), dt, rows=3, cols=1)
    p.ew(vec(0, DP), vec(0, DP), vec(1, S_RA), sc(S_HDT2), rows=3, cols=1)
    p.ew(vec(0, DV), vec(0, DV), vec(1, S_RA), dt, rows=3, cols=1)

    # bias Jacobians
    p.ew(slot(K_N, J_PA), slot(K_N, J_PA), slot(K_N, J_VA), dt)
    p.ew(slot(K_N, J_PA), slot(K_N, J_PA), slot(K_N, DR), sc(S_HDT2), neg=1)
    p.mm(scr(K_N, S_TMP), ZOP, scr(K_N, S_ARX), slot(K_N, J_RG))
    p.ew(slot(K_N, J_PG), slot(K_N, J_PG), slot(K_N, J_VG), dt)
    p.ew(slot(K_N, J_PG), slot(K_N, J_PG), scr(K_N, S_TMP), sc(S_HDT2), neg=1)
    p.ew(slot(K_N, J_VA), slot(K_N, J_VA), slot(K_N, DR), dt, neg=1)
    p.ew(slot(K_N, J_VG), slot(K_N, J_VG), scr(K_N, S_TMP), dt, neg=1)
    p.mm(scr(K_N, S_TMP), ZOP, scr(K_X, S_TH), slot(K_N, J_RG))
    p.ew(slot(K_N, J_RG), slot(K_N, J_RG), scr(K_N, S_TMP), one, neg=1)
    p.ew(slot(K_N, J_RG), slot(K_N, J_RG), IOP, dt, neg=1)

    # covariance, position rows (F = ARX dt^2/2, G = dR dt^2/2)
    n = lambda base: slot(K_N, base)
    t = lambda base: slot(K_T, base)
    s = lambda base: slot(K_S, base)
    F, G, TMP = scr(K_N, S_F), scr(K_N, S_G), scr(K_N, S_TMP)
    FT, GT = scr(K_T, S_F), scr(K_T, S_G)
    p.scale(F, scr(K_N, S_ARX), sc(S_HDT2))
    p.scale(G, n(DR), sc(S_HDT2))
    p.ew(TMP, s(P_PP), n(P_VP), dt)
    p.mm(TMP, TMP, F, n(P_FP), neg=1)
    p.mm(TMP, TMP, G, t(P_PA), neg=1)
    p.ew(n(P_FP), n(P_FP), n(P_FV), dt)
    p.mm(n(P_FP), n(P_FP), s(P_FF), FT, neg=1)
    p.mm(n(P_FP), n(P_FP), n(P_FA), GT, neg=1)
    p.ew(n(P_VP), n(P_VP), s(P_VV), dt)
    p.mm(n(P_VP), n(P_VP), t(P_FV), FT, neg=1)
    p.mm(n(P_VP), n(P_VP), n(P_VA), GT, neg=1)
    p.ew(n(P_PG), n(P_PG), n(P_VG), dt)
    p.mm(n(P_PG), n(P_PG), F, n(P_FG), neg=1)
    p.ew(n(P_PA), n(P_PA), n(P_VA), dt)
    p.mm(n(P_PA), n(P_PA), F, n(P_FA), neg=1)
    p.ew(n(P_PA), n(P_PA), G, sc(S_PA), neg=1)
    p.ew(s(P_PP), TMP, t(P_VP), dt)
    p.mm(s(P_PP), s(P_PP), t(P_FP), FT, neg=1)
    p.mm(s(P_PP), s(P_PP), n(P_PA), GT, neg=1)

    # covariance, velocity rows (F = ARX dt, G = dR dt)
    p.scale(F, scr(K_N, S_ARX), dt)
    p.scale(G, n(DR), dt)
    p.mm(TMP, s(P_VV), F, n(P_FV), neg=1)
    p.mm(TMP, TMP, G, t(P_VA), neg=1)
    p.mm(n(P_FV), n(P_FV), s(P_FF), FT, neg=1)
    p.mm(n(P_FV), n(P_FV), n(P_FA), GT, neg=1)
    p.mm(n(P_VP), n(P_VP), F, n(P_FP), neg=1)
    p.mm(n(P_VP), n(P_VP), G, t(P_PA), neg=1)
    p.mm(n(P_VG), n(P_VG), F, n(P_FG), neg=1)
    p.mm(n(P_VA), n(P_VA), F, n(P_FA), neg=1)
    p.ew(n(P_VA), n(P_VA), G, sc(S_PA), neg=1)
    p.mm(s(P_VV), TMP, t(P_FV), FT, neg=1)
    p.mm(s(P_VV), s(P_VV), n(P_VA), GT, neg=1)

    # covariance, rotation rows (K = I - [theta]x)
    X = scr(K_X, S_TH)
    p.mm(G, s(P_FF), X, s(P_FF), neg=1)
    p.ew(G, G, t(P_FG), dt, neg=1)
    for base, bias in ((P_FV, P_VG), (P_FP, P_PG)):
        p.mm(TMP, ZOP, X, n(base))
        p.ew(n(base), n(base), TMP, one, neg=1)
        p.ew(n(base), n(base), t(bias), dt, neg=1)
    p.mm(TMP, ZOP, X, n(P_FG))
    p.ew(n(P_FG), n(P_FG), TMP, one, neg=1)
    p.ew(n(P_FG), n(P_FG), IOP, sc(S_DPG), neg=1)
    p.mm(TMP, ZOP, X, n(P_FA))
    p.ew(n(P_FA), n(P_FA), TMP, one, neg=1)
    p.mm(s(P_FF), G, G, X)
    p.ew(s(P_FF), s(P_FF), n(P_FG), dt, neg=1)

    # process noise
    p.ew(s(P_FF), s(P_FF), IOP, sc(S_QF))
    p.ew(s(P_VV), s(P_VV), IOP, sc(S_QV))
    p.ew(n(P_VP), n(P_VP), IOP, sc(S_QVP))
    p.ew(s(P_PP), s(P_PP), IOP, sc(S_QPP))

    # rotation delta, first-order step and renormalization
    p.mm(TMP, ZOP, n(DR), X)
    p.ew(n(DR), n(DR), TMP, one)
    p.mm(TMP, ZOP, t(DR), n(DR))
    p.ew(TMP, TMP, IOP, one, neg=1)
    p.mm(G, ZOP, n(DR), TMP)
    p.ew(n(DR), n(DR), G, const("half"), neg=1)
    p.ew(slot(K_SC, LEN), slot(K_SC, LEN), dt, one, rows=1, cols=1)
    p.end()

    # CLOSE: Schur complement of the bias block, its Cholesky factor and inverse,
    # and the whitened bias columns
    p.label("close")
    bias_scales(p)
    pairs = ((P_FF, K_S, P_FG, P_FG, P_FA, P_FA), (P_FV, K_N, P_FG, P_VG, P_FA, P_VA),
             (P_FP, K_N, P_FG, P_PG, P_FA, P_PA), (P_VV, K_S, P_VG, P_VG, P_VA, P_VA),
             (P_VP, K_N, P_VG, P_PG, P_VA, P_PA), (P_PP, K_S, P_PG, P_PG, P_PA, P_PA))
    for base, kind, xg, yg, xa, ya in pairs:
        dst = slot(kind, base)
        p.mm(TMP, ZOP, n(xg), t(yg))
        p.ew(dst, dst, TMP, scr(K_SC, S_DG), neg=1)
        p.mm(TMP, ZOP, n(xa), t(ya))
        p.ew(dst, dst, TMP, scr(K_SC, S_DA), neg=1)
    chol3(p, P_FF)
    solve_rows(p, P_FF, n(P_FV), K_N, 3)
    solve_rows(p, P_FF, n(P_FP), K_N, 3)
    p.mm(s(P_VV), s(P_VV), t(P_FV), n(P_FV), neg=1)
    chol3(p, P_VV)
    p.mm(n(P_VP), n(P_VP), t(P_FV), n(P_FP), neg=1)
    solve_rows(p, P_VV, n(P_VP), K_N, 3)
    p.mm(s(P_PP), s(P_PP), t(P_FP), n(P_FP), neg=1)
    p.mm(s(P_PP), s(P_PP), t(P_VP), n(P_VP), neg=1)
    chol3(p, P_PP)

    # inverse of the factor; the off-diagonal blocks are held transposed until here
    for base in (L_11, L_22, L_33):
        invert3(p, base)
    p.mm(TMP, ZOP, t(P_FV), lower(L_11))
    p.mm(n(L_21), ZOP, lower(L_22), TMP, neg=1)
    p.mm(TMP, ZOP, t(P_FP), lower(L_11))
    p.mm(TMP, TMP, t(P_VP), n(L_21))
    p.mm(n(L_31), ZOP, lower(L_33), TMP, neg=1)
    p.mm(TMP, ZOP, t(P_VP), lower(L_22))
    p.mm(n(L_32), ZOP, lower(L_33), TMP, neg=1)

    # bias columns: Li (-J + d C) for keyframe i and -d Li C for keyframe j
    area = lambda first, rb: scr(K_N, first + 9 * rb)
    for jac, cross, scale, col_i, col_j in (((J_RG, J_VG, J_PG), (P_FG, P_VG, P_PG), S_DG, B_GI, B_GJ),
                                            ((None, J_VA, J_PA), (P_FA, P_VA, P_PA), S_DA, B_AI, B_AJ)):
        inverse_times(p, lambda rb: area(0, rb), cross)
        for rb in range(3):
            p.scale(area(0, rb), area(0, rb), scr(K_SC, scale), neg=1)
        inverse_times(p, lambda rb: area(S_HALF, rb), jac)
        for rb in range(3):
            if col_i[rb] is None:
                continue
            if col_i is B_GI:
                p.ew(area(S_HALF, rb), area(S_HALF, rb), area(0, rb), one)
                p.scale(n(col_i[rb]), area(S_HALF, rb), one, neg=1)
            else:
                p.copy(n(col_i[rb]), area(S_HALF, rb))
            p.copy(n(col_j[rb]), area(0, rb))
    p.end()

    # BLOCK: whitened Jacobians, column blocks in order, then the residual
    p.label("block")
    for s_, walk in ((S_SG, "walk_gyro"), (S_SA, "walk_accel")):
        p.scale(scr(K_SC, S_RT), slot(K_SC, LEN), const(walk), rows=1, cols=1)
        rsqrt(p, scr(K_SC, s_), scr(K_SC, S_RT))
    tile = lambda rb: scr(K_CT, S_TILE + 3 * rb)
    ri = spc(K_T, SP_ROT)
    sg, sa = scr(K_SC, S_SG), scr(K_SC, S_SA)
    lam = {(0, 0): lower(L_11), (1, 0): n(L_21), (2, 0): n(L_31), (1, 1): lower(L_22),
           (2, 1): n(L_32), (2, 2): lower(L_33)}
    dirty = set(range(5))
    side = scr(K_N, S_SIDE)

    def fill(rb, ops):
        for op in ops:
            op(tile(rb))
        dirty.add(rb)

    def zero_rest(written):
        for rb in range(5):
            if rb not in written and rb in dirty:
                p.copy(tile(rb), ZOP)
                dirty.discard(rb)

    def column(blocks):
        for rb, ops in blocks.items():
            fill(rb, ops)
        zero_rest(blocks)
        p.out(S_TILE, 45)

    mm = lambda c, a, b, neg=0: (lambda d: p.mm(d, d if c == "acc" else c, a, b, neg=neg))
    ew = lambda c, a, b, neg=0: (lambda d: p.ew(d, d if c == "acc" else c, a, b, neg=neg))
    def lam_times(rb, right, neg, first=None):
        ops = [] if first is None else [first]
        for k in range(rb + 1):
            ops.append(mm(ZOP if not ops else "acc", lam[(rb, k)], right[k], neg))
        return ops

    # keyframe i
    column({0: lam_times(0, [t(DR)], 1),
            1: [mm(ZOP, lam[(1, 0)], t(DR), 1), mm("acc", lam[(1, 1)], slot(K_X, DV))],
            2: [mm(ZOP, lam[(2, 0)], t(DR), 1), mm("acc", lam[(2, 1)], slot(K_X, DV)),
                mm("acc", lam[(2, 2)], slot(K_X, DP))]})
    column({1: [mm(ZOP, lam[(1, 1)], ri, 1)],
            2: [lambda d: p.ew(side, n(L_32), lower(L_33), slot(K_SC, LEN)), mm(ZOP, side, ri, 1)]})
    column({2: [mm(ZOP, lam[(2, 2)], ri, 1)]})
    column({0: [ew(n(B_GI[0]), ZOP, ZOP)], 1: [ew(n(B_GI[1]), ZOP, ZOP)], 2: [ew(n(B_GI[2]), ZOP, ZOP)],
            3: [ew(ZOP, IOP, sg, 1)]})
    column({0: [ew(ZOP, n(B_AJ[0]), one, 1)],
            1: [ew(ZOP, n(B_AI[1]), one, 1), ew("acc", n(B_AJ[1]), one, 1)],
            2: [ew(ZOP, n(B_AI[2]), one, 1), ew("acc", n(B_AJ[2]), one, 1)],
            4: [ew(ZOP, IOP, sa, 1)]})
    # keyframe j
    column({0: [ew(lam[(0, 0)], ZOP, ZOP)], 1: [ew(lam[(1, 0)], ZOP, ZOP)], 2: [ew(lam[(2, 0)], ZOP, ZOP)]})
    column({1: [mm(ZOP, lam[(1, 1)], ri)], 2: [mm(ZOP, lam[(2, 1)], ri)]})
    column({2: [mm(ZOP, lam[(2, 2)], ri)]})
    column({0: [ew(n(B_GJ[0]), ZOP, ZOP)], 1: [ew(n(B_GJ[1]), ZOP, ZOP)], 2: [ew(n(B_GJ[2]), ZOP, ZOP)],
            3: [ew(ZOP, IOP, sg)]})
    column({0: [ew(n(B_AJ[0]), ZOP, ZOP)], 1: [ew(n(B_AJ[1]), ZOP, ZOP)], 2: [ew(n(B_AJ[2]), ZOP, ZOP)],
            4: [ew(ZOP, IOP, sa)]})
    p.out_zero(135)

    # residual column
    res = lambda rb: spc(K_T, SP_RES + 3 * rb)
    vec = lambda rb: scr(K_CT, S_TILE + 3 * rb)
    for rb in range(3):
        for k in range(rb + 1):
            p.mm(vec(rb), ZOP if k == 0 else vec(rb), lam[(rb, k)], res(k), rows=3, cols=1)
        p.mm(vec(rb), vec(rb), n(B_GJ[rb]), res(3), rows=3, cols=1)
        p.mm(vec(rb), vec(rb), n(B_AJ[rb]), res(4), rows=3, cols=1)
    p.scale(vec(3), res(3), sg, rows=3, cols=1)
    p.scale(vec(4), res(4), sa, rows=3, cols=1)
    p.out(S_TILE, 15)
    p.end()

    # RSQRT: seed and three Newton steps
    p.label("rsqrt")
    x, y, w = scr(K_SC, S_RX), scr(K_SC, S_RY), scr(K_SC, S_RT)
    p.seed(y, x)
    for _ in range(3):
        p.scale(w, y, y, rows=1, cols=1)
        p.scale(w, w, x, rows=1, cols=1)
        p.ew(w, const("three_halves"), w, const("half"), neg=1, rows=1, cols=1)
        p.scale(y, y, w, rows=1, cols=1)
    p.ret()

    words = p.finish()
    entries = {name: p.labels[name] for name in ("open", "sample", "close", "block")}
    return words, entries


def bias_scales(p):
    """sg = 1/sqrt(T qg), dg = sg^2, and the same for the accelerometer bias."""
    for s_, d_, walk in ((S_SG, S_DG, "walk_gyro"), (S_SA, S_DA, "walk_accel")):
        p.scale(scr(K_SC, S_RT), slot(K_SC, LEN), const(walk), rows=1, cols=1)
        rsqrt(p, scr(K_SC, s_), scr(K_SC, S_RT))
        p.scale(scr(K_SC, d_), scr(K_SC, s_), scr(K_SC, s_), rows=1, cols=1)


ROM, ENTRY = build()


# MACHINE
def entry_offset(op, r, c):
    """Entry offset of element (r, c) of an operand, with its sign."""
    k = op.kind
    if k == K_S:
        return op.base + SYM[r][c], 1
    if k == K_X:
        index, sign = SKEW[r][c]
        return (None if index is None else op.base + index), sign
    rs, cs = STRIDE[k]
    return op.base + r * rs + c * cs, 1


class Machine:
    def __init__(self):
        self.mem = [[[None, None] for _ in range(256)] for _ in range(2)]
        self.special = [ZERO] * 64
        self.out = []
        self.measure = True
        self.block_exp = EXP_MIN
        self.lane = []

    # memory of one slot or the scratch area
    def locate(self, region, offset, slot_index):
        if region in (REG_SLOT, REG_LOWER):
            word = SLOT_WORDS * slot_index + (offset >> 2)
        else:
            word = SCRATCH_WORD + (offset >> 2)
        return (offset >> 1) & 1, word, offset & 1

    def read(self, op, r, c, slot_index):
        if op.kind == K_Z:
            return ZERO
        if op.kind == K_I:
            return CONST_VALUE[0] if r == c else ZERO
        if op.region == REG_LOWER and r < c:
            return ZERO
        offset, sign = entry_offset(op, r, c)
        if offset is None:
            return ZERO
        if op.region == REG_SPECIAL:
            value = self.special[offset & 63]
        else:
            macro, word, half = self.locate(op.region, offset, slot_index)
            value = self.mem[macro][word][half]
            assert value is not None, "read of an unwritten entry"
        return fneg(value) if sign < 0 else value

    def write(self, op, r, c, slot_index, value):
        offset, _ = entry_offset(op, r, c)
        macro, word, half = self.locate(op.region, offset, slot_index)
        self.mem[macro][word][half] = value

    def emit_value(self, value):
        m, e = value
        if self.measure:
            if m != 0 and e > self.block_exp:
                self.block_exp = e
            return
        top = self.block_exp
        if m == 0:
            mant = 0
        else:
            shift = top - e
            mant = 0 if shift >= 24 else (m + ((1 << (shift - 1)) if shift else 0)) >> shift
        self.lane.append(mant & 0xFFFFFF)
        if len(self.lane) == 5:
            word = (top & 0xFF) << 120
            for i, lane in enumerate(self.lane):
                word |= lane << (24 * i)
            self.out.append(word)
            self.lane = []

    def run(self, entry, slot_index):
        pc = entry
        stack = []
        steps = 0
        while True:
            ins = decode(ROM[pc])
            steps += 1
            pc += 1
            if ins.op == OP_END:
                return steps
            if ins.op == OP_CALL:
                stack.append(pc)
                pc = call_target(ins)
                continue
            if ins.op == OP_RET:
                pc = stack.pop()
                continue
            if ins.op == OP_EMIT:
                for k in range(ins.c.base):
                    self.emit_value(self.read(Operand(REG_SCRATCH, K_SC, ins.a.base + k), 0, 0, slot_index))
                continue
            if ins.op == OP_ZERO:
                for _ in range(ins.c.base):
                    self.emit_value(ZERO)
                continue
            if ins.op == OP_SEED:
                self.write(ins.d, 0, 0, slot_index, fseed(self.read(ins.a, 0, 0, slot_index)))
                continue
            for r in range(ins.rows):
                for c in range(ins.cols):
                    if ins.d.kind == K_S and r > c:
                        continue
                    acc = self.read(ins.c, r, c, slot_index)
                    pairs = [(0, 1), (2, None)] if ins.op == OP_MM else [(None, None)]
                    for k0, k1 in pairs:
                        if ins.op == OP_MM:
                            p0 = fmul(self.read(ins.a, r, k0, slot_index), self.read(ins.b, k0, c, slot_index))
                            p1 = ZERO if k1 is None else fmul(self.read(ins.a, r, k1, slot_index),
                                                              self.read(ins.b, k1, c, slot_index))
                        else:
                            p0 = fmul(self.read(ins.a, r, c, slot_index), self.read(ins.b, r, c, slot_index))
                            p1 = ZERO
                        q = fadd(p0, p1)
                        if ins.neg:
                            q = fneg(q)
                        acc = fadd(acc, q)
                    self.write(ins.d, r, c, slot_index, acc)


# UNIT
def field24(word, i):
    return sext(word >> (24 * i), 24)


class Preint:
    """Interval bookkeeping and program calls of the unit."""

    def __init__(self):
        self.machine = Machine()
        self.open_index = 0
        self.closed = 0
        self.count = 0

    def load_registers(self, regs):
        sp = self.machine.special
        sp[SP_DT] = ((regs["imu_dt"] & 0xFFFFFF) >> 1, EXP_DT)
        for i in range(6):
            sp[SP_BIAS + i] = (sext(regs["bias"][i], 24), EXP_GYRO if i < 3 else EXP_ACCEL)
        for i in range(9):
            sp[SP_ROT + i] = (sext(regs["rot_i"][i], 24), EXP_ROT)
        for i in range(15):
            sp[SP_RES + i] = (sext(regs["residual"][i], 24), sext(regs["residual_exp"], 8))
        for i, value in enumerate(CONST_VALUE):
            sp[CONST_BASE + i] = value

    def sample(self, data160, regs):
        self.load_registers(regs)
        sp = self.machine.special
        for i in range(3):
            sp[SP_GYRO + i] = (field24(data160, i), EXP_GYRO)
            sp[SP_ACCEL + i] = (field24(data160, 3 + i), EXP_ACCEL)
        if self.count == 0:
            self.closed &= ~(1 << self.open_index)
            self.machine.run(ENTRY["open"], self.open_index)
        self.machine.run(ENTRY["sample"], self.open_index)
        self.count += 1
        if (data160 >> 152) & 1:
            self.machine.run(ENTRY["close"], self.open_index)
            self.closed |= 1 << self.open_index
            self.open_index = (self.open_index + 1) % SLOTS
            self.count = 0

    def block(self, interval, regs):
        """The 120 staging words of the IMU factor, or None if not closed."""
        if interval >= SLOTS or not (self.closed >> interval) & 1:
            return None
        self.load_registers(regs)
        m = self.machine
        m.out = []
        m.lane = []
        m.measure = True
        m.block_exp = EXP_MIN
        m.run(ENTRY["block"], interval)
        if m.block_exp == EXP_MIN:
            m.block_exp = 0
        m.measure = False
        m.run(ENTRY["block"], interval)
        assert len(m.out) == 120
        return list(m.out)

    def intervals_status(self):
        return (self.open_index & 7) | ((self.closed & 0x3F) << 3) | ((self.count & 0xFFFF) << 16)

    def delta(self, interval, term):
        if interval >= SLOTS or term >= TERMS or not (self.closed >> interval) & 1:
            return 0
        m, e = self.machine.read(Operand(REG_SLOT, K_SC, term), 0, 0, interval)
        return (m & 0xFFFFFF) | ((e & 0xFF) << 24)

    def delta_data(self, regs):
        sel = regs["delta_sel"]
        return self.delta(sel & 7, (sel >> 3) & 31)


# GENERATOR
def write_program(out):
    def entry(value):
        m, e = value
        return "{8'h%02x, 24'h%06x}" % (e & 0xFF, m & 0xFFFFFF)

    lines = [
        "// Generated by model/srif_preint.py program: microcode table of the IMU preintegration.",
        "module srif_preint_program (",
        "  input  logic [8:0]  addr,",
        "  output logic [%d:0] data," % (WORD_BITS - 1),
        "  input  logic [2:0]  const_sel,",
        "  output logic [31:0] const_value,",
        "  input  logic [4:0]  seed_sel,",
        "  output logic [7:0]  seed_value,",
        "  output logic [8:0]  entry_open,",
        "  output logic [8:0]  entry_sample,",
        "  output logic [8:0]  entry_close,",
        "  output logic [8:0]  entry_block",
        ");",
        "",
        "  // ENTRY POINTS",
    ]
    for name in ("open", "sample", "close", "block"):
        lines.append("  assign entry_%s = 9'd%d;" % (name, ENTRY[name]))
    lines += ["", "  // CONSTANTS", "  always_comb begin", "    case (const_sel)"]
    for i, value in enumerate(CONST_VALUE):
        lines.append("      3'd%d: const_value = %s;  // %s" % (i, entry(value), CONSTANTS[i][0]))
    lines += ["      default: const_value = 32'h0;", "    endcase", "  end", ""]
    lines += ["  // SEEDS", "  always_comb begin", "    case (seed_sel)"]
    for i, value in enumerate(SEED):
        lines.append("      5'd%d: seed_value = 8'd%d;" % (i, value))
    lines += ["      default: seed_value = 8'd0;", "    endcase", "  end", ""]
    lines += ["  // TABLE", "  always_comb begin", "    case (addr)"]
    for i, word in enumerate(ROM):
        lines.append("      9'd%d: data = %d'h%015x;" % (i, WORD_BITS, word))
    lines += ["      default: data = %d'h0;" % WORD_BITS, "    endcase", "  end", "", "endmodule"]
    out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "program":
        write_program(sys.stdout)
    else:
        print("usage: srif_preint.py program", file=sys.stderr)
        sys.exit(2)
