# ----------------------------------------------------------------------------
# iqc_estimate.py    Statistics store and solver, bit-exact
# ----------------------------------------------------------------------------

REGISTERS = 31
SIGNATURE = 0xC0EF

# SOLVE_CFG0 to SOLVE_CFG7 after reset
SOLVE_CFG_RESET = [
    0x0002_0000,    # 0 minimum R_0 of a block
    5,              # 1 gain shift: abs(G) >= R_0 / 2^5
    10,             # 2 diagonal loading shift
    6,              # 3 pivot floor shift
    3,              # 4 forgetting shift
    1,              # 5 smoothing shift
    0,
    0,
]

RESULT_WRITTEN = 0
RESULT_VERSION = 1
RESULT_NO_TX = 3
RESULT_NO_LOOPBACK = 4
RESULT_PIVOT = 5


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def bit_length(value):
    """Position of the highest bit that differs from the sign, plus one."""
    if value < 0:
        value = ~value
    return value.bit_length()


def half(word, upper):
    return wrap(word >> 16, 16) if upper else wrap(word, 16)


def pack(i_part, q_part):
    return ((q_part & 0xFFFF) << 16) | (i_part & 0xFFFF)


def cfg_field(cfg, index):
    widths = {0: 32, 1: 3, 2: 4, 3: 4, 4: 4, 5: 3}
    return cfg[index] & ((1 << widths[index]) - 1)


# ----------------------------------------------------------------------------
# Instruction set
# ----------------------------------------------------------------------------

OP_NOP, OP_NRM, OP_LD, OP_MAC, OP_ADD, OP_WR, OP_DIV, OP_CHK = range(8)
OP_MRG, OP_SYNC, OP_END, OP_VER, OP_TRD, OP_QR0 = range(8, 14)

OP_NAMES = ["NOP", "NRM", "LD", "MAC", "ADD", "WR", "DIV", "CHK",
            "MRG", "SYNC", "END", "VER", "TRD", "QR0"]

# flags
F_CLEAR = 1         # MAC, ADD: start a new sum
F_NEGATE = 2        # MAC, ADD: subtract
F_BIN = 1           # NRM, LD: source is a bin, not a block sum
F_ACC = 2           # NRM: source is the accumulator
F_SH0 = 4           # LD, WR, MRG: add SH0 to the shift
F_SH1 = 8           # LD, WR: add SH1 to the shift
F_BLOCK = 1         # MRG: merge the block sum itself
F_REPLACE = 2       # MRG: overwrite the bin, no forgetting
F_UPPER = 1         # TRD: upper half (Q)

# Shifts of a MAC or ADD term that the solver's accumulator input offers. The
# high half of a MAC is shifted 12 more than its imm.
TERM_SHIFTS = (0, 1, 12, 13, 16, 18, 20, 24)

# Shifts of a DIV dividend that the divider offers
DIVIDE_SHIFTS = (12, 18, 20, 24)

# LD configuration shift selects, in field b
CFG_NONE, CFG_GAIN, CFG_LOAD, CFG_FLOOR = range(4)
CFG_OF_SELECT = {CFG_GAIN: 1, CFG_LOAD: 2, CFG_FLOOR: 3}

class Instruction:
    __slots__ = ("op", "d", "a", "b", "w", "imm", "f")

    def __init__(self, op, d=0, a=0, b=0, w=0, imm=0, f=0):
        self.op, self.d, self.a, self.b, self.w, self.imm, self.f = op, d, a, b, w, imm, f

    def encode(self):
        return ((self.op << 30) | (self.d << 25) | (self.a << 20) | (self.b << 15)
                | (self.w << 10) | (self.imm << 4) | self.f)


# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------

# The set in force is read into registers 0 to 9: taps 0..3 (I, Q), DC (I, Q)
W_I = [0, 2, 4, 6]
W_Q = [1, 3, 5, 7]
D_I, D_Q = 8, 9


class Assembler:
    def __init__(self):
        self.code = []
        self.names = {}
        for k in range(4):
            self.names[f"w{k}r"] = W_I[k]
            self.names[f"w{k}i"] = W_Q[k]
        self.names["dr"], self.names["di"] = D_I, D_Q
        self.free = list(range(10, REGISTERS))

    def reg(self, name):
        if name not in self.names:
            self.names[name] = self.free.pop(0)
        return self.names[name]

    def release(self, *names):
        for name in names:
            self.free.insert(0, self.names.pop(name))
        self.free.sort()

    def emit(self, op, **fields):
        self.code.append(Instruction(op, **fields))

    def nrm(self, sh, imm, w=0, f=0):
        self.emit(OP_NRM, d=sh, w=w, imm=imm, f=f)

    def ld(self, name, w, imm=0, f=0, cfg=CFG_NONE):
        self.emit(OP_LD, d=self.reg(name), w=w, imm=imm, f=f, b=cfg)

    def mac(self, a, b, imm=0, clear=False, negate=False):
        assert imm in TERM_SHIFTS and imm + 12 in TERM_SHIFTS
        f = (F_CLEAR if clear else 0) | (F_NEGATE if negate else 0)
        self.emit(OP_MAC, a=self.reg(a), b=self.reg(b), imm=imm, f=f)

    def add(self, a, imm=0, clear=False, negate=False):
        assert imm in TERM_SHIFTS
        f = (F_CLEAR if clear else 0) | (F_NEGATE if negate else 0)
        self.emit(OP_ADD, a=self.reg(a), imm=imm, f=f)

    def wr(self, name, imm=0, f=0):
        self.emit(OP_WR, d=self.reg(name), imm=imm, f=f)

    def div(self, name, a, b, imm):
        assert imm in DIVIDE_SHIFTS
        self.emit(OP_DIV, d=self.reg(name), a=self.reg(a), b=self.reg(b), imm=imm)

    def chk(self, code):
        self.emit(OP_CHK, imm=code)

    def mrg(self, w, imm=0, f=0):
        self.emit(OP_MRG, w=w, imm=imm, f=f)


# ----------------------------------------------------------------------------
# Program
# ----------------------------------------------------------------------------

# Fixed-point scales used below:
#   normalized  value >> SH0, with R_0 >> SH0 in [2^20, 2^21)
#   Q.16 h      inverse loopback gain R_0 / G
#   Q.18        factor L of the LDL decomposition
#   Q.20        impairment taps v
#   Q.12        means of x and of the DC residual, in x12 LSB

def build_program():
    asm = Assembler()

    # set in force and block qualification
    asm.emit(OP_VER)
    for k in range(5):
        asm.emit(OP_TRD, d=2 * k, w=k)
        asm.emit(OP_TRD, d=2 * k + 1, w=k, f=F_UPPER)
    asm.emit(OP_QR0, w=0)
    asm.nrm(0, 21, w=0)
    asm.ld("r0", 0, f=F_SH0)
    asm.ld("gr", 23, f=F_SH0)
    asm.ld("gi", 24, f=F_SH0)
    asm.ld("t", 0, f=F_SH0, cfg=CFG_GAIN)
    asm.mac("gr", "gr", clear=True)
    asm.mac("gi", "gi")
    asm.mac("t", "t", negate=True)
    asm.chk(RESULT_NO_LOOPBACK)

    # Second pivot of the block's own TX matrix, R_0 - abs(R_1)^2 / R_0. The
    # merged pivots cannot refuse a CW block once richer blocks fill the
    # bins, so a rank-one block is refused here, before it is merged.
    asm.ld("r1r", 1, f=F_SH0)
    asm.ld("r1i", 2, f=F_SH0)
    asm.ld("t", 0, f=F_SH0, cfg=CFG_FLOOR)
    asm.mac("r0", "r0", clear=True)
    asm.mac("r0", "t", negate=True)
    asm.mac("r1r", "r1r", negate=True)
    asm.mac("r1i", "r1i", negate=True)
    asm.chk(RESULT_PIVOT)
    asm.release("t")

    # inverse loopback gain h = R_0 conj(G) / abs(G)^2
    asm.mac("gr", "gr", clear=True)
    asm.mac("gi", "gi")
    asm.nrm(1, 23, f=F_ACC)
    asm.wr("den", f=F_SH1)
    asm.div("rho", "r0", "den", 24)
    asm.mac("gr", "rho", clear=True)
    asm.wr("hr", imm=8, f=F_SH1)
    asm.mac("gi", "rho", clear=True, negate=True)
    asm.wr("hi", imm=8, f=F_SH1)
    asm.release("den", "rho", "gr", "gi")

    # TX-only words merge as they are
    for w in range(15):
        asm.mrg(w, f=F_BLOCK)

    # normalized lags and the DC sum of x
    names = ["r0", "r1r", "r1i", "r2r", "r2i", "r3r", "r3i"]
    for w, name in enumerate(names[3:], start=3):
        asm.ld(name, w, f=F_SH0)
    asm.ld("xr", 25, f=F_SH0)
    asm.ld("xi", 26, f=F_SH0)

    def lag(k, j):
        """(re, im, conjugate) of A[k][j] = R_(j-k)."""
        if j == k:
            return "r0", None, False
        m = abs(j - k)
        return f"r{m}r", f"r{m}i", j < k

    # image sums b_k = h p_k - P_k - sum_j A[k][j] w_j - DCx d, ACC scale 2^16
    for k in range(4):
        asm.ld("pr", 15 + 2 * k, f=F_SH0)
        asm.ld("pi", 16 + 2 * k, f=F_SH0)
        asm.ld("qr", 7 + 2 * k, f=F_SH0)
        asm.ld("qi", 8 + 2 * k, f=F_SH0)
        for part in ("re", "im"):
            if part == "re":
                asm.mac("hr", "pr", clear=True)
                asm.mac("hi", "pi", negate=True)
                asm.add("qr", imm=16, negate=True)
            else:
                asm.mac("hr", "pi", clear=True)
                asm.mac("hi", "pr")
                asm.add("qi", imm=16, negate=True)
            for j in range(4):
                a_re, a_im, conj = lag(k, j)
                wr, wi = f"w{j}r", f"w{j}i"
                if part == "re":
                    asm.mac(a_re, wr, imm=1, negate=True)
                    if a_im:
                        asm.mac(a_im, wi, imm=1, negate=conj)
                else:
                    asm.mac(a_re, wi, imm=1, negate=True)
                    if a_im:
                        asm.mac(a_im, wr, imm=1, negate=not conj)
            if part == "re":
                asm.mac("xr", "dr", imm=12, negate=True)
                asm.mac("xi", "di", imm=12)
            else:
                asm.mac("xr", "di", imm=12, negate=True)
                asm.mac("xi", "dr", imm=12, negate=True)
            asm.mrg(15 + 2 * k + (part == "im"), imm=16, f=F_SH0)
    asm.release("pr", "pi", "qr", "qi", "xr", "xi")
    for name in names:
        asm.release(name)

    # loopback gain of the block, kept as it is
    asm.mrg(23, f=F_BLOCK | F_REPLACE)
    asm.mrg(24, f=F_BLOCK | F_REPLACE)

    # DC residual b_dc = h DCy - DCx - conj(DCx) sum w - N d, in x16 LSB
    asm.ld("xr", 25)
    asm.ld("xi", 26)
    asm.ld("yr", 27)
    asm.ld("yi", 28)
    asm.ld("n", 29)
    for part in ("re", "im"):
        if part == "re":
            asm.mac("hr", "yr", clear=True)
            asm.mac("hi", "yi", negate=True)
            asm.add("xr", imm=16, negate=True)
        else:
            asm.mac("hr", "yi", clear=True)
            asm.mac("hi", "yr")
            asm.add("xi", imm=16, negate=True)
        for j in range(4):
            wr, wi = f"w{j}r", f"w{j}i"
            if part == "re":
                asm.mac("xr", wr, imm=1, negate=True)
                asm.mac("xi", wi, imm=1, negate=True)
            else:
                asm.mac("xr", wi, imm=1, negate=True)
                asm.mac("xi", wr, imm=1)
        asm.mac("n", "dr" if part == "re" else "di", imm=12, negate=True)
        asm.mrg(27 + (part == "im"), imm=12)
    asm.release("xr", "xi", "yr", "yi", "n", "hr", "hi")
    asm.mrg(25, f=F_BLOCK)
    asm.mrg(26, f=F_BLOCK)
    asm.mrg(29, f=F_BLOCK)
    asm.emit(OP_SYNC)
    asm.release(*[f"w{k}{p}" for k in range(4) for p in "ri"], "dr", "di")

    # merged statistics
    asm.nrm(0, 21, w=0, f=F_BIN)
    asm.nrm(1, 12, w=29, f=F_BIN)
    asm.ld("n", 29, f=F_BIN | F_SH1)
    asm.ld("xr", 25, f=F_BIN | F_SH1)
    asm.ld("xi", 26, f=F_BIN | F_SH1)
    asm.div("mxr", "xr", "n", 12)
    asm.div("mxi", "xi", "n", 12)
    asm.ld("cr", 27, imm=4, f=F_BIN | F_SH1)
    asm.ld("ci", 28, imm=4, f=F_BIN | F_SH1)
    asm.div("mbr", "cr", "n", 12)
    asm.div("mbi", "ci", "n", 12)
    asm.release("n", "cr", "ci")
    asm.ld("xr", 25, f=F_BIN | F_SH0)
    asm.ld("xi", 26, f=F_BIN | F_SH0)

    # q = abs(DCx)^2 / N, the DC part of every matrix element
    asm.mac("xr", "mxr", clear=True)
    asm.mac("xi", "mxi")
    asm.wr("q", imm=12)

    # right-hand side b' = b - DCx m_b
    for k in range(4):
        asm.ld("t", 15 + 2 * k, f=F_BIN | F_SH0)
        asm.add("t", imm=12, clear=True)
        asm.mac("xr", "mbr", negate=True)
        asm.mac("xi", "mbi")
        asm.wr(f"b{k}r", imm=12)
        asm.ld("t", 16 + 2 * k, f=F_BIN | F_SH0)
        asm.add("t", imm=12, clear=True)
        asm.mac("xr", "mbi", negate=True)
        asm.mac("xi", "mbr", negate=True)
        asm.wr(f"b{k}i", imm=12)
    asm.release("xr", "xi")

    # lower triangle A[i][j] = conj(R_(i-j)) - q, diagonal loaded
    asm.ld("fl", 0, f=F_BIN | F_SH0, cfg=CFG_FLOOR)
    asm.ld("t", 0, f=F_BIN | F_SH0, cfg=CFG_LOAD)
    asm.add("t", clear=True)
    asm.ld("t", 0, f=F_BIN | F_SH0)
    asm.add("t")
    asm.add("q", negate=True)
    for i in range(4):
        asm.wr(f"a{i}{i}")
    for i in range(1, 4):
        for j in range(i):
            m = i - j
            asm.ld("t", 2 * m - 1, f=F_BIN | F_SH0)
            asm.add("t", clear=True)
            asm.add("q", negate=True)
            asm.wr(f"l{i}{j}r")
            asm.ld("t", 2 * m, f=F_BIN | F_SH0)
            asm.add("t", clear=True, negate=True)
            asm.wr(f"l{i}{j}i")
    asm.release("t", "q")

    # LDL decomposition in place, right-looking, with forward substitution.
    # Rows are taken from the bottom so that one quotient u is live at a time
    # and every A[k][j] read by the update is still unscaled.
    for j in range(4):
        asm.add(f"a{j}{j}", clear=True)
        asm.add("fl", negate=True)
        asm.chk(RESULT_PIVOT)
        for i in range(3, j, -1):
            asm.div("ur", f"l{i}{j}r", f"a{j}{j}", 18)
            asm.div("ui", f"l{i}{j}i", f"a{j}{j}", 18)
            for k in range(j + 1, i + 1):
                if k == i:
                    asm.add(f"a{i}{i}", imm=18, clear=True)
                    asm.mac("ur", f"l{i}{j}r", negate=True)
                    asm.mac("ui", f"l{i}{j}i", negate=True)
                    asm.wr(f"a{i}{i}", imm=18)
                else:
                    asm.add(f"l{i}{k}r", imm=18, clear=True)
                    asm.mac("ur", f"l{k}{j}r", negate=True)
                    asm.mac("ui", f"l{k}{j}i", negate=True)
                    asm.wr(f"l{i}{k}r", imm=18)
                    asm.add(f"l{i}{k}i", imm=18, clear=True)
                    asm.mac("ui", f"l{k}{j}r", negate=True)
                    asm.mac("ur", f"l{k}{j}i")
                    asm.wr(f"l{i}{k}i", imm=18)
            asm.add(f"b{i}r", imm=18, clear=True)
            asm.mac("ur", f"b{j}r", negate=True)
            asm.mac("ui", f"b{j}i")
            asm.wr(f"b{i}r", imm=18)
            asm.add(f"b{i}i", imm=18, clear=True)
            asm.mac("ur", f"b{j}i", negate=True)
            asm.mac("ui", f"b{j}r", negate=True)
            asm.wr(f"b{i}i", imm=18)
            asm.add("ur", clear=True)
            asm.wr(f"l{i}{j}r")
            asm.add("ui", clear=True)
            asm.wr(f"l{i}{j}i")
    asm.release("ur", "ui", "fl")

    # diagonal and back substitution, v in Q.20 over b
    for i in range(3, -1, -1):
        asm.div(f"b{i}r", f"b{i}r", f"a{i}{i}", 20)
        asm.div(f"b{i}i", f"b{i}i", f"a{i}{i}", 20)
        asm.release(f"a{i}{i}")
        if i == 3:
            continue
        # v_i = z_i - sum_k conj(L[k][i]) v_k
        asm.add(f"b{i}r", imm=18, clear=True)
        for k in range(i + 1, 4):
            asm.mac(f"l{k}{i}r", f"b{k}r", negate=True)
            asm.mac(f"l{k}{i}i", f"b{k}i", negate=True)
        asm.wr(f"b{i}r", imm=18)
        asm.add(f"b{i}i", imm=18, clear=True)
        for k in range(i + 1, 4):
            asm.mac(f"l{k}{i}r", f"b{k}i", negate=True)
            asm.mac(f"l{k}{i}i", f"b{k}r")
        asm.wr(f"b{i}i", imm=18)
        for k in range(i + 1, 4):
            asm.release(f"l{k}{i}r", f"l{k}{i}i")

    # DC c = m_b - conj(m_x) sum v, target d = -16 c in x16 LSB
    asm.add("mbr", imm=20, clear=True, negate=True)
    for k in range(4):
        asm.mac("mxr", f"b{k}r")
        asm.mac("mxi", f"b{k}i")
    asm.wr("mbr", imm=28)
    asm.add("mbi", imm=20, clear=True, negate=True)
    for k in range(4):
        asm.mac("mxr", f"b{k}i")
        asm.mac("mxi", f"b{k}r", negate=True)
    asm.wr("mbi", imm=28)

    # target taps w = -v in Q.15, written over v
    for k in range(4):
        for p in "ri":
            asm.add(f"b{k}{p}", clear=True, negate=True)
            asm.wr(f"b{k}{p}", imm=5)
    target = [asm.names[f"b{k}{p}"] for k in range(4) for p in "ri"]
    target += [asm.names["mbr"], asm.names["mbi"]]
    asm.emit(OP_END)
    return asm.code, target


PROGRAM, TARGET_REGISTERS = build_program()


def program_words():
    return [instruction.encode() for instruction in PROGRAM]


def mnemonic(ins):
    name = OP_NAMES[ins.op]
    fields = [f"d{ins.d}", f"a{ins.a}", f"b{ins.b}", f"w{ins.w}", f"i{ins.imm}", f"f{ins.f}"]
    used = {
        OP_NRM: (0, 3, 4, 5), OP_LD: (0, 2, 3, 4, 5), OP_MAC: (1, 2, 4, 5),
        OP_ADD: (1, 4, 5), OP_WR: (0, 4, 5), OP_DIV: (0, 1, 2, 4), OP_CHK: (4,),
        OP_MRG: (3, 4, 5), OP_TRD: (0, 3, 5),
    }.get(ins.op, ())
    return " ".join([f"{name:4s}"] + [fields[i] for i in used])


def sv_program_lines():
    """Case rows of the solver package's program function."""
    return [f"      10'd{pc:<3d}: return 34'h{ins.encode():09X};  // {mnemonic(ins)}"
            for pc, ins in enumerate(PROGRAM)]


# ----------------------------------------------------------------------------
# Statistics store
# ----------------------------------------------------------------------------

def merge_bin(old, value, forget, replace):
    if replace:
        return wrap(value, 48)
    return saturate(old - (old >> forget) + value, 48)


def merge_value(acc, imm, sh0, use_sh0):
    """Accumulator back to bin units: the shift is imm less SH0 when the
    value was normalized, and never negative."""
    shift = max(0, imm - sh0) if use_sh0 else imm
    return saturate(acc >> shift, 48)


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

def divide(numerator, denominator, shift):
    if denominator <= 0:
        return 0
    quotient = (abs(numerator) << shift) // denominator
    quotient = min(quotient, (1 << 23) - 1)
    return -quotient if numerator < 0 else quotient


def table_version(valid_word):
    if (valid_word >> 16) & 0xFFFF != SIGNATURE:
        return False, 0
    return True, valid_word & 0xFF


def previous_in_force(valid_word):
    """Bit 8 of a valid word: words 5 to 9 hold the set in force."""
    return table_version(valid_word)[0] and bool(valid_word & 0x100)


def set_in_force(entry):
    """The five words in force, zero without the signature."""
    if not table_version(entry[15])[0]:
        return [0] * 5
    base = 5 if previous_in_force(entry[15]) else 0
    return entry[base:base + 5]


def smooth(current, target, shift):
    step = target - current
    if shift:
        step = (step + (1 << (shift - 1))) >> shift
    return saturate(current + step, 16)


def run_block(block, bins, entry, blk_version, cfg=None, trace=None):
    """Statistics store and solver for one block.

    block: the 30 block sum words (signed). bins: list of 32 signed bins of
    the block's state, updated in place. entry: list of 16 table words of the
    state, updated in place. Returns a dict with the result code, the version
    written or kept, the target set and the table writes in order.
    """
    cfg = list(SOLVE_CFG_RESET if cfg is None else cfg)
    rf = [0] * REGISTERS
    sh = [0, 0]
    acc = 0
    base = 0
    zero_set = False
    version = 0
    forget = min(cfg_field(cfg, 4), 12)
    result = {"code": RESULT_WRITTEN, "merged": False, "writes": []}

    def source(instruction):
        if instruction.f & F_BIN:
            return bins[instruction.w]
        return block[instruction.w]

    pc = 0
    while True:
        ins = PROGRAM[pc]
        pc += 1
        op = ins.op
        if trace is not None:
            trace.append((pc - 1, acc, list(rf), list(sh)))
        if op == OP_VER:
            valid, version = table_version(entry[15])
            previous = previous_in_force(entry[15])
            if not valid:
                zero_set = True
            elif blk_version == version:
                base = 5 if previous else 0
            elif blk_version == (version - 1) & 0xFF and not previous:
                base = 5
            else:
                result["code"] = RESULT_VERSION
                break
        elif op == OP_TRD:
            word = 0 if zero_set else entry[base + ins.w]
            rf[ins.d] = half(word, ins.f & F_UPPER)
        elif op == OP_QR0:
            if block[0] < cfg_field(cfg, 0):
                result["code"] = RESULT_NO_TX
                break
        elif op == OP_NRM:
            value = acc if ins.f & F_ACC else source(ins)
            sh[ins.d] = max(0, bit_length(value) - ins.imm)
        elif op == OP_LD:
            shift = ins.imm
            shift += sh[0] if ins.f & F_SH0 else 0
            shift += sh[1] if ins.f & F_SH1 else 0
            if ins.b != CFG_NONE:
                shift += cfg_field(cfg, CFG_OF_SELECT[ins.b])
            rf[ins.d] = saturate(source(ins) >> shift, 24)
        elif op == OP_MAC or op == OP_ADD:
            if op == OP_MAC:
                term = (rf[ins.a] * rf[ins.b]) << ins.imm
            else:
                term = rf[ins.a] << ins.imm
            if ins.f & F_NEGATE:
                term = -term
            acc = wrap((0 if ins.f & F_CLEAR else acc) + term, 52)
        elif op == OP_WR:
            shift = ins.imm
            shift += sh[0] if ins.f & F_SH0 else 0
            shift += sh[1] if ins.f & F_SH1 else 0
            rf[ins.d] = saturate(acc >> shift, 24)
        elif op == OP_DIV:
            rf[ins.d] = divide(rf[ins.a], rf[ins.b], ins.imm)
        elif op == OP_CHK:
            if acc < 0:
                result["code"] = ins.imm
                break
        elif op == OP_MRG:
            if ins.f & F_BLOCK:
                value = block[ins.w]
            else:
                value = merge_value(acc, ins.imm, sh[0], ins.f & F_SH0)
            bins[ins.w] = merge_bin(bins[ins.w], value, forget, ins.f & F_REPLACE)
        elif op == OP_SYNC:
            result["merged"] = True
        elif op == OP_END:
            break

    result["version"] = version
    if result["code"] != RESULT_WRITTEN:
        return result

    # set write: target, old set, valid word marking it, new set, valid word
    target = [saturate(rf[i], 16) for i in TARGET_REGISTERS]
    result["target"] = target
    valid, version = table_version(entry[15])
    current = set_in_force(entry)
    smoothing = cfg_field(cfg, 5)
    writes = []
    for w in range(5):
        writes.append((10 + w, pack(target[2 * w], target[2 * w + 1])))
    for w in range(5):
        writes.append((5 + w, current[w]))
    writes.append((15, (SIGNATURE << 16) | 0x100 | version))
    for w in range(5):
        new_i = smooth(half(current[w], 0), target[2 * w], smoothing)
        new_q = smooth(half(current[w], 1), target[2 * w + 1], smoothing)
        writes.append((w, pack(new_i, new_q)))
    version = (version + 1) & 0xFF
    writes.append((15, (SIGNATURE << 16) | version))
    for w, value in writes:
        entry[w] = value
    result["writes"] = writes
    result["version"] = version
    return result


def set_of_entry(entry):
    """Taps (complex, units of 1) and DC (complex, x16 LSB) of the set in force."""
    words = set_in_force(entry)
    taps = [complex(half(words[w], 0), half(words[w], 1)) / 32768.0 for w in range(4)]
    dc = complex(half(words[4], 0), half(words[4], 1))
    return taps, dc


if __name__ == "__main__":
    print("\n".join(sv_program_lines()))
