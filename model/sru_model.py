import random
from dataclasses import dataclass
from functools import lru_cache
from math import prod

RESIDUE_BITS = 28
RESIDUE_MASK = (1 << RESIDUE_BITS) - 1
R_BITS = 32
R_MASK = (1 << R_BITS) - 1
WORD_BITS = 128

MAX_NQ = 7
MAX_NA = 8
SET_WORDS = 85
TABLE_WORD = 64
MB_WORD = 72

COEFFICIENTS = 64
GROUPS = 16
SLOTS_PER_BEAT = 4


# primes

def is_prime(n):
    if n < 2:
        return False
    for p in (2, 3, 5, 7):
        if n % p == 0:
            return n == p

    # bases 2, 3, 5 and 7 are exact below 3,215,031,751
    d, s = n - 1, 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for a in (2, 3, 5, 7):
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def draw_primes(count, seed):
    rng = random.Random(seed)
    primes = []
    while len(primes) < count:
        n = rng.randrange((1 << 27) + 1, 1 << 28, 2)
        if n not in primes and is_prime(n):
            primes.append(n)
    return primes


# parameter sets

@dataclass(frozen=True)
class ParameterSet:
    name: str
    nq: int
    na: int
    t: int
    q: tuple
    m: tuple

    @property
    def b(self):
        return self.m[:-1]

    @property
    def msk(self):
        return self.m[-1]

    @property
    def big_q(self):
        return prod(self.q)

    @property
    def big_b(self):
        return prod(self.b)

    @property
    def moduli(self):
        return self.q + self.m


def make_set(name, nq, na, t, seed):
    assert 1 <= nq <= MAX_NQ and 2 <= na <= MAX_NA
    primes = draw_primes(nq + na, seed)
    return ParameterSet(name, nq, na, t, tuple(primes[:nq]), tuple(primes[nq:]))


SETS = {s.name: s for s in (
    make_set("max", 7, 8, 65537, seed=0x5352_0001),
    make_set("min", 1, 2, 3, seed=0x5352_0002),
    make_set("mid", 3, 5, 257, seed=0x5352_0003),
    make_set("alt", 7, 8, 65537, seed=0x5352_0004),
    make_set("alt2", 4, 6, 17, seed=0x5352_0005),
)}


def residues_of(params, x):
    return [x % modulus for modulus in params.moduli]


def bound(params):
    return ((params.msk - 1) // 2 - (params.na - 1)) * params.big_b


def scaled(params, x):
    # y = floor(t*x/Q) - u in exact integers
    big_q = params.big_q
    v = [x * params.t * pow(big_q // qi, -1, qi) % qi for qi in params.q]
    total = sum(vi * (big_q // qi) for vi, qi in zip(v, params.q))
    u, rest = divmod(total - params.t * x % big_q, big_q)
    assert rest == 0
    return params.t * x // big_q - u, u


# montgomery arithmetic

def mont(c, modulus):
    return (c % modulus << R_BITS) % modulus


def neg_inverse(modulus):
    return -pow(modulus, -1, 1 << R_BITS) & R_MASK


def redc(total, modulus, neg_inv):
    assert 0 <= total < modulus << R_BITS
    factor = (total & R_MASK) * neg_inv & R_MASK
    value = (total + factor * modulus) >> R_BITS
    return value - modulus if value >= modulus else value


# frame schedule

def passes(lanes):
    return -(-8 // lanes)


def w_start(lanes, p):
    return 7 + p * (7 + lanes)


def r_start(lanes, p):
    return 7 + passes(lanes) * (7 + lanes) + 7 * p


def busy_slots(lanes):
    return r_start(lanes, passes(lanes) - 1) + 8


@dataclass(frozen=True)
class LaneSum:
    kind: str
    index: int
    lane: int
    first: int
    last: int
    entry: int


def slot_sources(nq, na, lanes):
    # (store, index) broadcast in each slot, None where the broadcast is forced to zero
    sources = [None] * busy_slots(lanes)
    for i in range(nq):
        sources[i] = ("x", i)
    for p in range(passes(lanes)):
        start = w_start(lanes, p)
        for i in range(nq):
            sources[start + i] = ("v", i)
        for k in range(lanes):
            if p * lanes + k < na:
                sources[start + 7 + k] = ("x", nq + p * lanes + k)
    for p in range(passes(lanes)):
        start = r_start(lanes, p)
        for j in range(na - 1):
            sources[start + j] = ("y", j)
    sources[r_start(lanes, passes(lanes) - 1) + 7] = ("y", na - 1)
    return sources


def frame_sums(nq, na, lanes):
    sums = [LaneSum("v", i, 0, i, i, i) for i in range(nq)]
    for p in range(passes(lanes)):
        start = w_start(lanes, p)
        for lane in range(lanes):
            m = p * lanes + lane
            if m < na:
                sums.append(LaneSum("y", m, lane, start, start + 7 + lane, MAX_NQ + m))
    for p in range(passes(lanes)):
        start = r_start(lanes, p)
        for lane in range(lanes):
            o = p * lanes + lane
            if o < nq:
                sums.append(LaneSum("r", o, lane, start, start + 6, o))
            elif o == MAX_NQ:
                sums.append(LaneSum("alpha", 0, lane, start, start + 7, MAX_NQ + na - 1))
    return sums


# constant bank image

def lane_constant(params, lane_sum, source):
    if source is None:
        return 0
    store, j = source
    nq, na = params.nq, params.na
    big_q, big_b = params.big_q, params.big_b

    if lane_sum.kind == "v":
        qi = params.q[lane_sum.index]
        return mont(params.t * pow(big_q // qi, -1, qi), qi)

    if lane_sum.kind == "y":
        m = lane_sum.index
        modulus = params.m[m]
        g = pow(big_b // modulus, -1, modulus) if m < na - 1 else 1
        if store == "v":
            return mont(-pow(params.q[j], -1, modulus) * g, modulus)
        if store == "x" and j == nq + m:
            return mont(params.t * pow(big_q, -1, modulus) * g, modulus)
        return 0

    if lane_sum.kind == "r":
        if j < na - 1:
            return mont(big_b // params.b[j], params.q[lane_sum.index])
        return 0

    msk = params.msk
    if j < na - 1:
        return mont(pow(params.b[j], -1, msk), msk)
    return mont(-pow(big_b, -1, msk), msk)


def cbank_image(params, lanes):
    words = [0] * SET_WORDS
    sources = slot_sources(params.nq, params.na, lanes)
    for lane_sum in frame_sums(params.nq, params.na, lanes):
        for slot in range(lane_sum.first, lane_sum.last + 1):
            constant = lane_constant(params, lane_sum, sources[slot])
            words[slot] |= constant << (32 * lane_sum.lane)

    # modulus table
    entries = list(params.q) + [0] * (MAX_NQ - params.nq) + list(params.m)
    for e, modulus in enumerate(entries):
        if modulus:
            field = modulus | neg_inverse(modulus) << 32
            words[TABLE_WORD + e // 2] |= field << (64 * (e % 2))

    # correction constants
    for i, qi in enumerate(params.q):
        words[MB_WORD + i // 4] |= mont(params.big_b, qi) << (32 * (i % 4))
    return words


# datapath

class Datapath:
    def __init__(self, nq, na, lanes, image):
        assert len(image) == SET_WORDS
        self.nq, self.na, self.lanes = nq, na, lanes
        self.sources = slot_sources(nq, na, lanes)
        self.sums = frame_sums(nq, na, lanes)

        # reducer tables as the sequencer reloads them
        self.table = []
        for e in range(MAX_NQ + MAX_NA):
            field = image[TABLE_WORD + e // 2] >> (64 * (e % 2))
            self.table.append((field & RESIDUE_MASK, field >> 32 & R_MASK))
        self.mb = [image[MB_WORD + i // 4] >> (32 * (i % 4)) & RESIDUE_MASK for i in range(MAX_NQ)]

        self.terms = []
        for lane_sum in self.sums:
            column = []
            for slot in range(lane_sum.first, lane_sum.last + 1):
                constant = image[slot] >> (32 * lane_sum.lane) & RESIDUE_MASK
                column.append((self.sources[slot], constant))
            self.terms.append(column)

    def lane_sum(self, index, stores):
        total = 0
        for source, constant in self.terms[index]:
            if source is not None:
                store, j = source
                total += stores[store][j] * constant
        modulus, neg_inv = self.table[self.sums[index].entry]
        return redc(total, modulus, neg_inv)

    def steps(self, residues):
        assert len(residues) == self.nq + self.na
        x = [r & RESIDUE_MASK for r in residues]
        v = [0] * self.nq
        y = [0] * self.na
        r = [0] * self.nq
        alpha = 0
        stores = {"x": x, "v": v, "y": y}

        # phases v, w, a and r in frame order
        for index, lane_sum in enumerate(self.sums):
            value = self.lane_sum(index, stores)
            if lane_sum.kind == "v":
                v[lane_sum.index] = value
            elif lane_sum.kind == "y":
                y[lane_sum.index] = value
            elif lane_sum.kind == "r":
                r[lane_sum.index] = value
            else:
                alpha = value

        # correction
        msk = self.table[MAX_NQ + self.na - 1][0]
        k = alpha if alpha <= (msk - 1) // 2 else alpha - msk
        p = []
        out = []
        for i in range(self.nq):
            modulus, neg_inv = self.table[i]
            p.append(redc(abs(k) * self.mb[i], modulus, neg_inv))
            if k >= 0:
                value = r[i] - p[i]
                out.append(value + modulus if value < 0 else value)
            else:
                value = r[i] + p[i]
                out.append(value - modulus if value >= modulus else value)
        return {"v": v, "y": y, "alpha": alpha, "k": k, "r": r, "p": p, "out": out}

    def compute(self, residues):
        return self.steps(residues)["out"]


@lru_cache(maxsize=None)
def datapath(params, lanes):
    return Datapath(params.nq, params.na, lanes, cbank_image(params, lanes))


def compute(params, residues, lanes=4, image=None):
    if image is None:
        return datapath(params, lanes).compute(residues)
    return Datapath(params.nq, params.na, lanes, image).compute(residues)


# tiles

def pack_beats(values, count):
    assert len(values) == COEFFICIENTS
    beats = []
    for r in range(count):
        for g in range(GROUPS):
            word = 0
            for s in range(SLOTS_PER_BEAT):
                value = values[SLOTS_PER_BEAT * g + s][r]
                assert 0 <= value <= RESIDUE_MASK
                word |= value << (32 * s)
            beats.append(word)
    return beats


def unpack_beats(beats, count):
    assert len(beats) == GROUPS * count
    values = [[0] * count for _ in range(COEFFICIENTS)]
    for n, word in enumerate(beats):
        r, g = divmod(n, GROUPS)
        for s in range(SLOTS_PER_BEAT):
            values[SLOTS_PER_BEAT * g + s][r] = word >> (32 * s) & RESIDUE_MASK
    return values


def pack_input(params, coefficients):
    return pack_beats(coefficients, params.nq + params.na)


def unpack_input(params, beats):
    return unpack_beats(beats, params.nq + params.na)


def pack_output(params, outputs):
    return pack_beats(outputs, params.nq)


def unpack_output(params, beats):
    return unpack_beats(beats, params.nq)


def compute_tile(params, beats, lanes=4):
    path = datapath(params, lanes)
    return pack_output(params, [path.compute(c) for c in unpack_input(params, beats)])
