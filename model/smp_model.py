"""Bit-exact reference model of smp_bank."""

TABLE_WORDS = 2048
POINT_BASE = 1536
CALLS = 512
CONTEXT_WORDS = 6
PROFILES = 6
ID_VALUE = 0x534D0101

OKAY = 0
SLVERR = 2

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# state bits and parity-check polynomials h0, h1, h2 by trellis code
TRELLIS = {
    0: (4, 0o23, 0o04, 0o16),
    1: (5, 0o45, 0o10, 0o36),
    2: (6, 0o103, 0o024, 0o056),
}


# field helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def to_field(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


# ring counts

def g2(p, M):
    if 0 <= p <= M - 1:
        return p + 1
    if M - 1 < p <= 2 * (M - 1):
        return 2 * M - 1 - p
    return 0


def g4_table(M):
    return [sum(g2(k, M) * g2(p - k, M) for k in range(p + 1))
            for p in range(4 * (M - 1) + 1)]


def g8_table(M):
    g4 = g4_table(M)
    top = 4 * (M - 1)
    return [sum(g4[k] * g4[p - k] for k in range(max(0, p - top), min(p, top) + 1))
            for p in range(8 * (M - 1) + 1)]


# tables, descriptors and contexts

def default_points(scale=64):
    """First-quadrant points (2a+1, 2b+1) x scale, by energy, ties by smaller I."""
    span = 64
    odd = [2 * a + 1 for a in range(span)]
    grid = sorted(((i * i + q * q, i, q) for i in odd for q in odd))
    points = [(i * scale, q * scale) for _, i, q in grid[:512]]
    largest = max(max(i, q) for i, q in points)
    if grid[511][0] >= (2 * span + 1) ** 2 or largest > 32767:
        raise ValueError("point grid too small or scale too large")
    return points


def descriptor(M, q, code, K, gain):
    return ((M & 0xF) | (q & 0x3) << 4 | (code & 0x3) << 6
            | (K & 0x1F) << 8 | (gain & 0xFF) << 16)


def decode_descriptor(word):
    return {
        "M": field(word, 0, 4),
        "q": field(word, 4, 2),
        "code": field(word, 6, 2),
        "K": field(word, 8, 5),
        "gain": field(word, 16, 8),
    }


def descriptor_valid(word):
    fields = decode_descriptor(word)
    return 2 <= fields["M"] <= 12 and fields["code"] != 3


def build_table_space(profiles, points=None):
    table = [0] * TABLE_WORDS
    for profile, M in profiles.items():
        if not 0 <= profile < PROFILES:
            raise ValueError(f"profile {profile} outside 0 to 5")
        for index, count in enumerate(g8_table(M)):
            table[256 * profile + index] = count & MASK32
        for index, count in enumerate(g4_table(M)):
            table[256 * profile + 128 + index] = count & MASK16
    if points is None:
        points = default_points()
    for index, (i, q) in enumerate(points[:512]):
        table[POINT_BASE + index] = (i & MASK16) << 16 | (q & MASK16)
    return table


def pack_context(valid, profile, c1, c2, c3, state, z, x1, x2, x3):
    def coefficient(c, name):
        return to_field(c[0], 14, name + ".re") | to_field(c[1], 14, name + ".im") << 14

    def sample(x, name):
        return to_field(x[0], 16, name + ".re") | to_field(x[1], 16, name + ".im") << 16

    if not 0 <= profile <= 7 or not 0 <= state <= 63 or not 0 <= z <= 3:
        raise ValueError("profile, state or z out of range")
    return [
        (valid & 1) | profile << 1 | coefficient(c1, "c1") << 4,
        (state & 0xF) | coefficient(c2, "c2") << 4,
        z | (state >> 4) << 2 | coefficient(c3, "c3") << 4,
        sample(x1, "x1"),
        sample(x2, "x2"),
        sample(x3, "x3"),
    ]


def unpack_context(words):
    def coefficient(word):
        return (signed(field(word, 4, 14), 14), signed(field(word, 18, 14), 14))

    def sample(word):
        return (signed(field(word, 0, 16), 16), signed(field(word, 16, 16), 16))

    return {
        "valid": field(words[0], 0, 1),
        "profile": field(words[0], 1, 3),
        "c1": coefficient(words[0]),
        "c2": coefficient(words[1]),
        "c3": coefficient(words[2]),
        "state": field(words[1], 0, 4) | field(words[2], 2, 2) << 4,
        "z": field(words[2], 0, 2),
        "x1": sample(words[3]),
        "x2": sample(words[4]),
        "x3": sample(words[5]),
    }


# shell mapping

def _restoring_divide(dividend, divisor, bits):
    """Quotient and remainder over `bits` quotient bits, or None on overflow."""
    if divisor == 0 or dividend >= divisor << bits:
        return None
    return dividend // divisor, dividend % divisor


def _ring_pair(cost, index, M):
    if cost <= M - 1:
        first = index
    else:
        first = cost - (M - 1) + index
    return first, cost - first


def _shell_run(R0, M, table, profile):
    """Run the four phases; return (rings or None, steps dict)."""
    steps = {"A": 0, "B": 0, "C": 0, "D": 0}
    base = 256 * profile
    top4 = 4 * (M - 1)
    top2 = 2 * (M - 1)
    R = R0 & MASK32

    def g4(index):
        return table[base + 128 + index] & MASK16

    # phase A
    A = None
    for p in range(8 * (M - 1) + 1):
        steps["A"] += 1
        count = table[base + p] & MASK32
        if R < count:
            A = p
            break
        R -= count
    if A is None:
        return None, steps

    # phase B
    B = None
    for k in range(max(0, A - top4), min(A, top4) + 1):
        steps["B"] += 1
        product = g4(k) * g4(A - k)
        if R < product:
            B = k
            break
        R -= product
    if B is None:
        return None, steps
    C = A - B

    # phase C
    steps["C"] = 12
    split = _restoring_divide(R, g4(B), 12)
    if split is None:
        return None, steps
    R4, R3 = split

    # phase D
    rings = []
    for S, Q in ((B, R3), (C, R4)):
        D = None
        for j in range(max(0, S - top2), min(S, top2) + 1):
            steps["D"] += 1
            product = g2(j, M) * g2(S - j, M)
            if Q < product:
                D = j
                break
            Q -= product
        if D is None:
            return None, steps
        E = S - D
        steps["D"] += 4
        split = _restoring_divide(Q, g2(D, M), 4)
        if split is None:
            return None, steps
        Q6, Q5 = split
        # Q < g2(D) g2(E) once the loop stops, so this never fires with any
        # table. It is kept because the error rules list it.
        if Q6 >= g2(E, M):
            return None, steps
        rings.extend(_ring_pair(D, Q5, M))
        rings.extend(_ring_pair(E, Q6, M))
    return rings, steps


def shell_map(R0, M, table, profile):
    rings, _ = _shell_run(R0, M, table, profile)
    if rings is None:
        return [0] * 8, True
    return rings, False


def shell_steps(R0, M, table, profile):
    """Loop iterations of each phase, plus step and cycle totals.

    B counts values of k (two reads each), C the 12 quotient bits, D the
    values of j and the 4 quotient bits of both halves. `steps` is in the
    units of the step-count table and `cycles` adds the 20 fixed cycles.
    """
    _, steps = _shell_run(R0, M, table, profile)
    steps["steps"] = steps["A"] + 2 * steps["B"] + steps["C"] + steps["D"]
    steps["cycles"] = 2 * steps["steps"] + 20
    return steps


def worst_case_shell(M, table, profile):
    """R0 below 2^K with the largest step total, and that total.

    Phase A grows with R0, phase B with R1 inside one A, and each half of
    phase D with its own residue inside one (A, B). So for every reachable
    (A, B) the worst residue is the largest R2 that keeps R0 below 2^K, or
    the largest R2 whose R3 is d - 1 below that, and only those are tried.
    """
    K = (M ** 8).bit_length() - 1
    limit = 1 << K
    base = 256 * profile
    top4 = 4 * (M - 1)

    def g4(index):
        return table[base + 128 + index] & MASK16

    best_R0 = 0
    best_steps = shell_steps(0, M, table, profile)["steps"]
    start_A = 0
    for A in range(8 * (M - 1) + 1):
        if start_A >= limit:
            break
        start_B = start_A
        for k in range(max(0, A - top4), min(A, top4) + 1):
            size = g4(k) * g4(A - k)
            if start_B >= limit:
                break
            if size:
                last = min(size, limit - start_B) - 1
                divisor = g4(k)
                candidates = [last]
                if divisor and last // divisor > 0:
                    candidates.append((last // divisor) * divisor - 1)
                for R2 in candidates:
                    R0 = start_B + R2
                    total = shell_steps(R0, M, table, profile)["steps"]
                    if total > best_steps:
                        best_R0, best_steps = R0, total
            start_B += size
        start_A += table[base + A] & MASK32
    return best_R0, best_steps


# symbol pipeline

def rotate(point, z):
    a, b = point
    return ((a, b), (-b, a), (-a, -b), (b, -a))[z]


def lattice_round(P):
    return ((P + 4096) >> 13) << 1


def precode(y, coefficients, history):
    """One precoder step: returns (x, P) with P the exact complex sum."""
    P_re = 0
    P_im = 0
    for (c_re, c_im), (x_re, x_im) in zip(coefficients, history):
        P_re += c_re * x_re - c_im * x_im
        P_im += c_re * x_im + c_im * x_re
    x = (sat16(y[0] - lattice_round(P_re)), sat16(y[1] - lattice_round(P_im)))
    return x, (P_re, P_im)


def warp(x, gain):
    # e reaches 2^31 when both parts are -32768, so it needs 32 unsigned bits
    energy = x[0] * x[0] + x[1] * x[1]
    t = (energy * gain) >> 16
    return tuple(sat16(part + ((part * t) >> 16)) for part in x)


def trellis_next(state, code, Y0, Y1, Y2):
    bits, h0, h1, h2 = TRELLIS[code]
    result = state >> 1
    if Y0:
        result ^= h0 >> 1
    if Y1:
        result ^= h1
    if Y2:
        result ^= h2
    return result & ((1 << bits) - 1)


def label(x):
    return ((x[1] >> 1) & 1) << 1 | ((x[0] >> 1) & 1)


def frame_error(context_words, descriptors):
    context = unpack_context(context_words)
    if not context["valid"] or context["profile"] > 5:
        return True
    return not descriptor_valid(descriptors[context["profile"]])


def process_frame(context_words, frame_bits, descriptors, table):
    context_words = [word & MASK32 for word in context_words]
    error_result = ([(0, 0)] * 8, list(context_words), True)

    # intake checks
    if frame_error(context_words, descriptors):
        return error_result
    context = unpack_context(context_words)
    profile = context["profile"]
    setting = decode_descriptor(descriptors[profile])
    M = setting["M"]
    q = setting["q"]
    code = setting["code"]
    K = setting["K"]

    # shell mapping
    R0 = frame_bits & ((1 << K) - 1)
    rings, error = shell_map(R0, M, table, profile)
    if error:
        return error_result

    # symbols
    bits = TRELLIS[code][0]
    state = context["state"] & ((1 << bits) - 1)
    z = context["z"]
    coefficients = (context["c1"], context["c2"], context["c3"])
    history = [context["x1"], context["x2"], context["x3"]]
    symbols = []
    first = None
    for n in range(8):
        uncoded = (frame_bits >> (32 + 3 * n)) & 0x7
        index = (rings[n] << q) | (uncoded & ((1 << q) - 1))
        word = table[POINT_BASE + index]
        point = (signed(word >> 16, 16), signed(word, 16))

        quadrant = (frame_bits >> (56 + 3 * (n // 2))) & 0x7
        Y0 = state & 1
        if n % 2 == 0:
            z = (z + 2 * ((quadrant >> 1) & 1) + (quadrant & 1)) % 4
        else:
            z = (z + 2 * ((quadrant >> 2) & 1) + Y0) % 4
        y = rotate(point, z)

        x, _ = precode(y, coefficients, history)
        history = [x, history[0], history[1]]
        symbols.append(warp(x, setting["gain"]))

        if n % 2 == 0:
            first = label(x)
        else:
            second = label(x)
            Y1 = (first ^ second) & 1
            Y2 = (first >> 1) & 1
            state = trellis_next(state, code, Y0, Y1, Y2)

    # write-back
    new_words = list(context_words)
    new_words[1] = (new_words[1] & ~0xF & MASK32) | (state & 0xF)
    new_words[2] = (new_words[2] & ~0xF & MASK32) | z | (state >> 4) << 2
    for offset, x in enumerate(history):
        new_words[3 + offset] = (x[0] & MASK16) | (x[1] & MASK16) << 16
    return symbols, new_words, False


# register map and windows

class Bank:
    def __init__(self, engines=2):
        self.engines = engines
        self.table = [0] * TABLE_WORDS
        self.contexts = [[0] * CONTEXT_WORDS for _ in range(CALLS)]
        self.reset_core()

    def reset_core(self):
        """Core-domain reset: registers and counters clear, SRAMs are kept."""
        self.descriptors = [0] * PROFILES
        self.enable = 0
        self.errors = 0
        self.errors_lost = 0
        self.frames = 0

    def reset_axi(self):
        """AXI-domain reset alone: nothing that the model holds changes."""

    def count_edge(self, error, clear):
        """ERRORS and errors_lost at one core edge.

        An ERRORS write that lands at the write edge of an error frame wins,
        and that frame is not counted.
        """
        if clear:
            self.errors = 0
            self.errors_lost = 0
        elif error and self.errors == MASK16:
            self.errors_lost = 1
        elif error:
            self.errors += 1

    def frame(self, call, bits, errors_write=False):
        """An accepted frame of `call`; returns its eight (call, i, q) symbols.

        With errors_write set, an ERRORS write lands at the frame's write edge.
        """
        symbols, words, error = process_frame(
            self.contexts[call], bits, self.descriptors, self.table)
        self.contexts[call] = words
        self.frames = (self.frames + 1) & MASK32
        self.count_edge(error, errors_write)
        return [(call, i, q) for i, q in symbols]

    @staticmethod
    def _merge(old, data, strb):
        mask = 0
        for byte in range(4):
            if (strb >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        return (old & ~mask & MASK32) | (data & mask)

    @staticmethod
    def _decode(addr):
        addr &= 0xFFFC
        if 0x2000 <= addr < 0x4000:
            return "table", (addr - 0x2000) >> 2
        if 0x4000 <= addr < 0x8000:
            offset = addr - 0x4000
            word = (offset >> 2) & 0x7
            if word >= CONTEXT_WORDS:
                return None, None
            return "context", (offset >> 5, word)
        if 0x0020 <= addr < 0x0020 + 4 * PROFILES:
            return "profile", (addr - 0x0020) >> 2
        if 0x0040 <= addr < 0x0080:
            return "reserved", None
        names = {0x0000: "id", 0x0004: "ctrl", 0x0008: "status",
                 0x000C: "errors", 0x0010: "frames", 0x0014: "config"}
        return names.get(addr), None

    def axi_write(self, addr, data, strb=0xF):
        kind, where = self._decode(addr)
        data &= MASK32
        if kind is None:
            return SLVERR
        if kind == "table":
            self.table[where] = self._merge(self.table[where], data, strb)
        elif kind == "context":
            call, word = where
            self.contexts[call][word] = self._merge(self.contexts[call][word], data, strb)
        elif kind == "profile":
            self.descriptors[where] = data
        elif kind == "ctrl":
            self.enable = data & 1
        elif kind == "errors":
            self.count_edge(False, True)
        return OKAY

    def axi_read(self, addr):
        kind, where = self._decode(addr)
        if kind is None:
            return 0, SLVERR
        values = {
            "id": ID_VALUE,
            "ctrl": self.enable,
            "status": self.errors_lost << 24,
            "errors": self.errors,
            "frames": self.frames,
            "config": self.engines & 0x3,
            "reserved": 0,
        }
        if kind == "table":
            return self.table[where], OKAY
        if kind == "context":
            call, word = where
            return self.contexts[call][word], OKAY
        if kind == "profile":
            return self.descriptors[where], OKAY
        return values[kind], OKAY
