# ==================================================================
# csi_model.py
# Reference model of the channel-sounding function
# ==================================================================

import math
from dataclasses import dataclass, field, replace

import numpy as np


class Ambiguous(Exception):
    """Stimulus whose outcome the specification leaves free."""


# ------------------------------------------------------------------
# Gold sequence (TS 38.211 5.2.1)
# ------------------------------------------------------------------

GOLD_NC = 1600
GOLD_LENGTH = 4096


def gold_direct(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    total = GOLD_NC + length
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + GOLD_NC] + x2[n + GOLD_NC]) % 2 for n in range(length)]


def _gold_tables():
    total = GOLD_NC + GOLD_LENGTH
    x1 = np.zeros(total, dtype=np.uint8)
    x1[0] = 1
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]

    # x2 is linear in c_init, so one run per initial bit gives a basis
    basis = np.zeros((31, total), dtype=np.uint8)
    for bit in range(31):
        x2 = basis[bit]
        x2[bit] = 1
        for n in range(total - 31):
            x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return x1[GOLD_NC:], basis[:, GOLD_NC:]


_GOLD_X1 = None
_GOLD_BASIS = None
_GOLD_CACHE = {}


def gold(c_init):
    global _GOLD_X1, _GOLD_BASIS
    cached = _GOLD_CACHE.get(c_init)
    if cached is not None:
        return cached
    if _GOLD_X1 is None:
        _GOLD_X1, _GOLD_BASIS = _gold_tables()
    bits = [bit for bit in range(31) if (c_init >> bit) & 1]
    sequence = _GOLD_X1.copy()
    if bits:
        sequence ^= np.bitwise_xor.reduce(_GOLD_BASIS[bits], axis=0)
    if len(_GOLD_CACHE) > 20000:
        _GOLD_CACHE.clear()
    _GOLD_CACHE[c_init] = sequence
    return sequence


def c_init_of(slot, symbol, nid):
    return ((1 << 10) * (14 * slot + symbol + 1) * (2 * nid + 1) + nid) % (1 << 31)


# ------------------------------------------------------------------
# Candidate patterns
# ------------------------------------------------------------------

# (row, cdm): ports, densities, largest K0, largest L0
LEGAL = {
    (1, 0): (1, (3,), 3, 13),
    (2, 0): (1, (0, 1, 2), 11, 13),
    (3, 1): (2, (0, 1, 2), 10, 13),
    (4, 1): (4, (0,), 8, 13),
    (5, 1): (4, (0,), 10, 12),
    (5, 2): (4, (0,), 10, 12),
}

# RE index i: (subcarrier offset from K0, symbol offset from L0)
RE_OFFSETS = {
    1: ((0, 0), (4, 0), (8, 0)),
    2: ((0, 0),),
    3: ((0, 0), (1, 0)),
    4: ((0, 0), (1, 0), (2, 0), (3, 0)),
    5: ((0, 0), (1, 0), (0, 1), (1, 1)),
}

# Detector units by symbol offset, each a list of RE indices
DETECTOR_UNITS = {
    1: {0: ((0, 1, 2),)},
    2: {0: ((0,),)},
    3: {0: ((0, 1),)},
    4: {0: ((0, 1), (2, 3))},
    5: {0: ((0, 1),), 1: ((2, 3),)},
}

# Orthogonal cover codes: port by RE index, and the RE count n
OCC = {
    (1, 0): (((1, 1, 1),), 3),
    (2, 0): (((1,),), 1),
    (3, 1): (((1, 1), (1, -1)), 2),
    (4, 1): (((1, 1, 0, 0), (1, -1, 0, 0), (0, 0, 1, 1), (0, 0, 1, -1)), 2),
    (5, 1): (((1, 1, 0, 0), (1, -1, 0, 0), (0, 0, 1, 1), (0, 0, 1, -1)), 2),
    (5, 2): (((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1)), 4),
}

ESTIMATE_SCALE = {1: 65536, 2: 32768, 3: 21845, 4: 16384}
POWER_SCALE = {n: int(math.floor(65536 / n + 0.5)) for n in range(1, 13)}


@dataclass(frozen=True)
class Candidate:
    valid: int = 0
    row: int = 0
    cdm: int = 0
    density: int = 0
    k0: int = 0
    l0: int = 0
    nid: int = 0

    def encode(self):
        return (self.valid | (self.row << 1) | (self.cdm << 4) | (self.density << 6)
                | (self.k0 << 8) | (self.l0 << 12) | (self.nid << 16))

    @staticmethod
    def decode(value):
        return Candidate(value & 1, (value >> 1) & 7, (value >> 4) & 3, (value >> 6) & 3,
                         (value >> 8) & 15, (value >> 12) & 15, (value >> 16) & 1023)

    def legal(self):
        entry = LEGAL.get((self.row, self.cdm))
        if entry is None:
            return False
        _, densities, k0_max, l0_max = entry
        return self.density in densities and self.k0 <= k0_max and self.l0 <= l0_max

    @property
    def ports(self):
        return LEGAL[(self.row, self.cdm)][0]

    @property
    def symbols(self):
        return (self.l0, self.l0 + 1) if self.row == 5 else (self.l0,)


def carrying_rbs(density, nrb, crb_start):
    rbs = np.arange(nrb)
    if density == 1:
        return rbs[(rbs + crb_start) % 2 == 0]
    if density == 2:
        return rbs[(rbs + crb_start) % 2 == 1]
    return rbs


def sequence_index(row, density, crb_start, rbs, index):
    common = rbs + crb_start
    if row == 1:
        return 3 * common + index
    if row == 2:
        return common if density == 0 else common // 2
    if row == 3:
        return (2 * common if density == 0 else common) + index
    return 2 * common + (index % 2)


def re_subcarriers(candidate, rbs, index):
    return 12 * rbs + candidate.k0 + RE_OFFSETS[candidate.row][index][0]


def reference_signs(slot, symbol, nid, m_prime):
    sequence = gold(c_init_of(slot, symbol, nid))
    s0 = 1 - 2 * sequence[2 * m_prime].astype(np.int64)
    s1 = 1 - 2 * sequence[2 * m_prime + 1].astype(np.int64)
    return s0, s1


def descramble(y_i, y_q, s0, s1):
    return s0 * y_i + s1 * y_q, s0 * y_q - s1 * y_i


def candidate_res(candidate, nrb, crb_start, slot, symbol, data):
    """Descrambled REs of one symbol: index list and arrays (rb, index, antenna)."""
    offset = symbol - candidate.l0
    indices = [i for i, re in enumerate(RE_OFFSETS[candidate.row]) if re[1] == offset]
    rbs = carrying_rbs(candidate.density, nrb, crb_start)
    d_i = np.zeros((len(rbs), len(RE_OFFSETS[candidate.row]), 4), dtype=np.int64)
    d_q = np.zeros_like(d_i)
    for index in indices:
        subcarriers = re_subcarriers(candidate, rbs, index)
        m_prime = sequence_index(candidate.row, candidate.density, crb_start, rbs, index)
        s0, s1 = reference_signs(slot, symbol, candidate.nid, m_prime)
        y_i = data[subcarriers, :, 0].astype(np.int64)
        y_q = data[subcarriers, :, 1].astype(np.int64)
        d_i[:, index, :], d_q[:, index, :] = descramble(y_i, y_q, s0[:, None], s1[:, None])
    return rbs, indices, d_i, d_q


# ------------------------------------------------------------------
# Detector units
# ------------------------------------------------------------------

def detector_units(candidate, symbol_offset, d_i, d_q):
    """Sum of q_u and the unit count of one symbol, all four antennas."""
    total = 0
    count = 0
    carrying = d_i.shape[0]
    for unit in DETECTOR_UNITS[candidate.row].get(symbol_offset, ()):
        unit_i = d_i[:, list(unit), :].sum(axis=1)
        unit_q = d_q[:, list(unit), :].sum(axis=1)
        for start in range(0, carrying, 4):
            block_i = unit_i[start:start + 4].sum(axis=0)
            block_q = unit_q[start:start + 4].sum(axis=0)
            n = len(unit) * min(4, carrying - start)
            power = block_i * block_i + block_q * block_q
            total += int(((power * POWER_SCALE[n]) // 65536).sum())
            count += 4
    return total, count


A_LIMIT = (1 << 48) - 1
SCORE_LIMIT = (1 << 32) - 1


def score_of(total, count):
    if count == 0:
        return 0
    return min(total // count, SCORE_LIMIT)


# ------------------------------------------------------------------
# Despreader
# ------------------------------------------------------------------

def sat16(value):
    return np.clip(value, -32768, 32767)


def port_estimates(candidate, d_i, d_q):
    """Channel store words: arrays (rb, antenna, port) of I and Q."""
    cover, n = OCC[(candidate.row, candidate.cdm)]
    carrying = d_i.shape[0]
    h_i = np.zeros((carrying, 4, 4), dtype=np.int64)
    h_q = np.zeros_like(h_i)
    for port, weights in enumerate(cover):
        w = np.array(weights, dtype=np.int64)
        s_i = np.einsum('ria,i->ra', d_i, w)
        s_q = np.einsum('ria,i->ra', d_q, w)
        h_i[:, :, port] = sat16((s_i * ESTIMATE_SCALE[n] + 32768) // 65536)
        h_q[:, :, port] = sat16((s_q * ESTIMATE_SCALE[n] + 32768) // 65536)
    return h_i, h_q


# ------------------------------------------------------------------
# Rank engine
# ------------------------------------------------------------------

def gram(h_i, h_q):
    h = h_i.astype(np.float64) + 1j * h_q.astype(np.float64)
    return h @ h.conj().T


def gram_exact(h_i, h_q):
    """Integer Gram matrix as Python complex pairs, for checks."""
    g = [[None] * 4 for _ in range(4)]
    for a in range(4):
        for b in range(4):
            re = sum(int(h_i[a, p]) * int(h_i[b, p]) + int(h_q[a, p]) * int(h_q[b, p]) for p in range(4))
            im = sum(int(h_q[a, p]) * int(h_i[b, p]) - int(h_i[a, p]) * int(h_q[b, p]) for p in range(4))
            g[a][b] = (re, im)
    return g


def eigenvalues(h_i, h_q):
    if not (h_i.any() or h_q.any()):
        return [0.0] * 4
    values = np.linalg.eigvalsh(gram(h_i, h_q))
    return [max(float(v), 0.0) for v in sorted(values, reverse=True)]


def mantissas(values):
    top = values[0]
    if top <= 0:
        return [0, 0, 0, 0], 0
    exponent = max(0, math.floor(math.log2(top)) - 31)
    while True:
        m = [int(math.floor(v / 2.0 ** exponent + 0.5)) for v in values]
        if m[0] < (1 << 32):
            return m, exponent
        exponent += 1


def rank_of(m, threshold):
    if m[0] == 0:
        return 0
    return sum(1 for value in m if value * 65536 >= threshold * m[0])


def condition_of(m, ports):
    if m[0] == 0:
        return 0
    if m[ports - 1] == 0:
        return 0xFFFFFFFF
    return min((65536 * m[0]) // m[ports - 1], 0xFFFFFFFF)


# ------------------------------------------------------------------
# TRS estimator
# ------------------------------------------------------------------

def trs_candidate(k0, nid):
    return Candidate(1, 1, 0, 3, k0, 0, nid)


def wrap48(value):
    value &= (1 << 48) - 1
    return value - (1 << 48) if value >> 47 else value


def phase_of(re, im):
    if re == 0 and im == 0:
        return 0
    turns = math.atan2(im, re) / (2 * math.pi)
    units = int(math.floor(turns * 65536 + 0.5))
    return ((units + 32768) % 65536) - 32768


def trs_average(d_i, d_q):
    return sat16(d_i.sum(axis=1) // 4), sat16(d_q.sum(axis=1) // 4)


def correlate(a_i, a_q, b_i, b_q):
    re = int((a_i * b_i + a_q * b_q).sum())
    im = int((a_i * b_q - a_q * b_i).sum())
    return re, im


def trs_sums(symbols):
    """symbols[(s, l)] = (d_i, d_q) for s in 0, 1 and l in 0 (L0), 1 (L0 + 4)."""
    rf = [0, 0]
    for (d_i, d_q) in symbols.values():
        comb_i = d_i.reshape(-1, 4)
        comb_q = d_q.reshape(-1, 4)
        re, im = correlate(comb_i[:-1], comb_q[:-1], comb_i[1:], comb_q[1:])
        rf[0] += re
        rf[1] += im
    h = {key: trs_average(*value) for key, value in symbols.items()}
    r4 = [0, 0]
    for s in (0, 1):
        re, im = correlate(*h[(s, 0)], *h[(s, 1)])
        r4[0] += re
        r4[1] += im
    r14 = [0, 0]
    for l in (0, 1):
        re, im = correlate(*h[(0, l)], *h[(1, l)])
        r14[0] += re
        r14[1] += im
    return [wrap48(v) for v in rf], [wrap48(v) for v in r4], [wrap48(v) for v in r14]


# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------

TYPE_RANK = 1
TYPE_DETECTOR = 2
TYPE_TRS = 3


def header(kind, slot, words, specific):
    return (kind << 60) | (slot << 52) | (words << 48) | specific


def signed64(value):
    return value & ((1 << 64) - 1)


def rank_record(candidate, ports, slot, rb, last, count, m, exponent, threshold):
    words = [
        header(TYPE_RANK, slot, 3, (candidate << 36) | (ports << 32) | (rb << 16) | (last << 15) | count),
        (m[0] << 32) | m[1],
        (m[2] << 32) | m[3],
        (condition_of(m, ports) << 32) | (exponent << 8) | rank_of(m, threshold),
    ]
    return list(zip((0, 1, 1, 2), words))


def detector_record(slot, pass_mask, active, active_valid, pinned, scores):
    words = [header(TYPE_DETECTOR, slot, 4, (pass_mask << 32) | (active << 28) | (active_valid << 27)
                    | (pinned << 26))]
    for pair in range(4):
        words.append(scores[2 * pair] | (scores[2 * pair + 1] << 32))
    return [(0, w) for w in words]


def trs_record(slot, rf, r4, r14):
    phases = [phase_of(*rf), phase_of(*r4), phase_of(*r14)]
    words = [header(TYPE_TRS, slot, 7, 0)]
    words += [signed64(v) for v in (rf[0], rf[1], r4[0], r4[1], r14[0], r14[1])]
    words.append(((phases[0] & 0xFFFF) << 32) | ((phases[1] & 0xFFFF) << 16) | (phases[2] & 0xFFFF))
    return [(0,) + (w,) for w in words[:-1]] + [(3, words[-1])]


# ------------------------------------------------------------------
# Configuration and registers
# ------------------------------------------------------------------

ADDR = {
    'ID': 0x000, 'CAPABILITY': 0x004, 'CONTROL': 0x008, 'COMMIT': 0x00C,
    'BANDWIDTH': 0x010, 'SCORE_THRESHOLD': 0x014, 'RANK_THRESHOLD': 0x018,
    'HOLD_SLOTS': 0x01C, 'SLOT_IDLE': 0x020, 'TRS_CONFIG': 0x024,
    'PLL_CONTROL': 0x030, 'STATUS': 0x034, 'COUNTS_0': 0x040, 'COUNTS_1': 0x044,
}
for _c in range(8):
    ADDR['CANDIDATE_%d' % _c] = 0x100 + 4 * _c

RESET_VALUES = {
    'CONTROL': 0x00000001, 'COMMIT': 0x00000000, 'BANDWIDTH': 0x00000111,
    'SCORE_THRESHOLD': 0x00010000, 'RANK_THRESHOLD': 0x00000400, 'HOLD_SLOTS': 0x00000020,
    'SLOT_IDLE': 0x00000000, 'TRS_CONFIG': 0x00000000, 'PLL_CONTROL': 0x02716000,
}
for _c in range(8):
    RESET_VALUES['CANDIDATE_%d' % _c] = 0

FIELD_MASKS = {
    'CONTROL': 0x71, 'COMMIT': 0x1, 'BANDWIDTH': 0x01FF01FF, 'SCORE_THRESHOLD': 0xFFFFFFFF,
    'RANK_THRESHOLD': 0xFFFF, 'HOLD_SLOTS': 0xFF, 'SLOT_IDLE': 0xFFFFFF,
    'TRS_CONFIG': 0x03FF7FFD, 'PLL_CONTROL': 0x03FF7F01,
}
for _c in range(8):
    FIELD_MASKS['CANDIDATE_%d' % _c] = 0x03FFFFFF

ID_VALUE = 0x43534952
COMMITTED = ['CONTROL', 'BANDWIDTH', 'SCORE_THRESHOLD', 'RANK_THRESHOLD', 'HOLD_SLOTS',
             'SLOT_IDLE', 'TRS_CONFIG'] + ['CANDIDATE_%d' % c for c in range(8)]
READ_ONLY = ['ID', 'CAPABILITY', 'STATUS', 'COUNTS_0', 'COUNTS_1']
NAME_OF = {address: name for name, address in ADDR.items()}


@dataclass(frozen=True)
class Config:
    auto: int = 1
    pinned: int = 0
    nrb: int = 273
    crb_start: int = 0
    score_threshold: int = 0x10000
    rank_threshold: int = 0x400
    hold_slots: int = 0x20
    slot_idle: int = 0
    trs_enable: int = 0
    trs_k0: int = 0
    trs_l0: int = 0
    trs_slot: int = 0
    trs_nid: int = 0
    candidates: tuple = (Candidate(),) * 8

    def registers(self):
        values = {
            'CONTROL': self.auto | (self.pinned << 4),
            'BANDWIDTH': self.nrb | (self.crb_start << 16),
            'SCORE_THRESHOLD': self.score_threshold,
            'RANK_THRESHOLD': self.rank_threshold,
            'HOLD_SLOTS': self.hold_slots,
            'SLOT_IDLE': self.slot_idle,
            'TRS_CONFIG': (self.trs_enable | (self.trs_k0 << 2) | (self.trs_l0 << 4)
                           | (self.trs_slot << 8) | (self.trs_nid << 16)),
        }
        for c, candidate in enumerate(self.candidates):
            values['CANDIDATE_%d' % c] = candidate.encode()
        return values

    @staticmethod
    def from_registers(values):
        trs = values['TRS_CONFIG']
        return Config(
            auto=values['CONTROL'] & 1, pinned=(values['CONTROL'] >> 4) & 7,
            nrb=values['BANDWIDTH'] & 0x1FF, crb_start=(values['BANDWIDTH'] >> 16) & 0x1FF,
            score_threshold=values['SCORE_THRESHOLD'], rank_threshold=values['RANK_THRESHOLD'],
            hold_slots=values['HOLD_SLOTS'], slot_idle=values['SLOT_IDLE'],
            trs_enable=trs & 1, trs_k0=(trs >> 2) & 3, trs_l0=(trs >> 4) & 15,
            trs_slot=(trs >> 8) & 0x7F, trs_nid=(trs >> 16) & 0x3FF,
            candidates=tuple(Candidate.decode(values['CANDIDATE_%d' % c]) for c in range(8)))


def field_legal(name, value):
    if name == 'BANDWIDTH':
        return 1 <= (value & 0x1FF) <= 273 and ((value >> 16) & 0x1FF) <= 274
    if name == 'TRS_CONFIG':
        return ((value >> 4) & 15) <= 9 and ((value >> 8) & 0x7F) <= 78
    if name.startswith('CANDIDATE_'):
        candidate = Candidate.decode(value)
        return not candidate.valid or candidate.legal()
    return True


# ------------------------------------------------------------------
# Core
# ------------------------------------------------------------------

RB_WORST_CYCLES = 600
RANK_LATENCY = 1200
ACTIVE_MARGIN = 200
IDLE_MARGIN = 32
FIFO_WORDS = 32
RANK_ROOM = 17


@dataclass
class Symbol:
    """One symbol as sent: beats with I/Q of four antennas, ending in TLAST."""
    slot: int
    symbol: int
    data: np.ndarray          # (beats, antenna, I/Q) int
    idle: np.ndarray          # idle cycles before each beat
    segment_start: bool = False

    @property
    def beats(self):
        return self.data.shape[0]


@dataclass
class OpenSlot:
    number: int
    config: Config
    start: int
    candidate: int = None     # despreader candidate
    occasion: str = None      # None, 'claimed', 'lost'
    buffer: int = None
    received: dict = field(default_factory=dict)   # symbol -> good
    store: dict = field(default_factory=dict)      # symbol offset -> (d_i, d_q)
    totals: list = field(default_factory=lambda: [0] * 8)
    counts: list = field(default_factory=lambda: [0] * 8)
    trs: dict = field(default_factory=dict)
    dropped_other: bool = False
    either: tuple = ()        # candidates the despreader may follow instead


class Core:
    def __init__(self):
        self.config = None
        self.pending = None
        self.time = 0
        self.ready_low = False
        self.records = {'rank': [], 'det': [], 'trs': []}
        self.reset()

    # --------------------------------------------------------------
    # Reset and configuration
    # --------------------------------------------------------------

    def reset(self):
        self.discard = True
        self.slot = None
        self.previous_symbol = None
        self.last_beat = self.time
        self.last_end = None
        self.last_end_changed = False
        self.counts = [0, 0, 0, 0]
        self.active = 0
        self.active_valid = False
        self.reference = None
        self.misses = 0
        self.buffers = [None, None]
        self.rank_finish = 0
        self.trs_first = None
        self.fifo_words = 0
        self.rank_written = 0
        self.rank_available = 0
        self.pending = None
        self.loaded = False
        self.idle_check = False

    def apply(self, config):
        if self.slot is not None:
            raise Ambiguous('configuration applied while a slot is open')
        self.config = config
        self.loaded = True

    def commit_pending(self, config):
        if self.slot is None:
            self.apply(config)
        else:
            self.pending = config

    def count(self, index):
        self.counts[index] = min(self.counts[index] + 1, 0xFFFF)

    # --------------------------------------------------------------
    # Result stream state
    # --------------------------------------------------------------

    def set_ready_low(self, low):
        if low == self.ready_low:
            return
        if low and any(b is not None and b[0] == 'rank' and b[1] > self.time for b in self.buffers):
            raise Ambiguous('back-pressure starts while the rank engine may be busy')
        self.ready_low = low
        if not low:
            self.fifo_words = 0
            self.rank_written = 0
            start = self.time
            for index, buffer in enumerate(self.buffers):
                if buffer is not None and buffer[0] == 'rank' and buffer[1] == math.inf:
                    start += buffer[2] * RB_WORST_CYCLES + RANK_LATENCY
                    self.buffers[index] = ('rank', start, buffer[2])
            self.rank_finish = max(self.rank_finish, start)

    def drain(self):
        """Every rank record so far was received: the rank engine is idle."""
        for index, buffer in enumerate(self.buffers):
            if buffer is not None and buffer[0] == 'rank':
                self.buffers[index] = None
        self.rank_finish = 0
        self.rank_available = 0
        self.rank_written = 0

    def write_record(self, kind, words):
        if self.ready_low:
            size = len(words)
            written = self.rank_written
            while (written < self.rank_available
                   and FIFO_WORDS - self.fifo_words - 4 * written >= RANK_ROOM):
                written += 1
            self.rank_written = written
            fits_least = FIFO_WORDS - self.fifo_words >= size
            fits_most = FIFO_WORDS - self.fifo_words - 4 * written >= size
            if fits_least != fits_most:
                raise Ambiguous('record drop depends on rank engine timing')
            if not fits_least:
                self.count(3)
                return
            self.fifo_words += size
        self.records[kind].append(words)

    # --------------------------------------------------------------
    # Ingress
    # --------------------------------------------------------------

    def feed(self, symbol):
        gap = int(symbol.idle[0])
        config = self.config
        if self.idle_check and gap < config.slot_idle + IDLE_MARGIN:
            raise Ambiguous('stream resumes before the idle end of the previous slot')
        self.idle_check = False
        if self.slot is not None and config.slot_idle:
            if gap >= config.slot_idle + IDLE_MARGIN:
                self.end_slot(self.last_beat + config.slot_idle, 'idle')
            elif gap > config.slot_idle - IDLE_MARGIN or symbol.segment_start:
                raise Ambiguous('idle end of slot %d is close to SLOT_IDLE' % self.slot.number)
        start_time = self.time + gap + 1
        self.time += int(symbol.idle.sum()) + symbol.beats
        if not self.loaded:
            raise Ambiguous('stream sent before the core holds a configuration')

        if self.discard:
            self.discard = False
            self.last_beat = self.time
            return

        config = self.config
        if self.slot is not None:
            if symbol.slot != self.slot.number or symbol.symbol <= self.previous_symbol:
                self.end_slot(start_time, 'next')
        if self.slot is None:
            self.start_slot(symbol, start_time)
        self.previous_symbol = symbol.symbol
        slot = self.slot
        config = slot.config
        if any(symbol.symbol in config.candidates[c].symbols for c in slot.either):
            raise Ambiguous('slot %d starts too soon after the active candidate changed' % slot.number)
        good = symbol.beats == 12 * config.nrb

        # occasion start
        if slot.candidate is not None and slot.occasion is None:
            candidate = config.candidates[slot.candidate]
            if symbol.symbol == candidate.l0:
                self.claim(slot, start_time)
            elif symbol.symbol in candidate.symbols:
                slot.occasion = 'none'

        slot.received[symbol.symbol] = good
        if not good:
            self.count(0)
            self.check_drop(slot, symbol.symbol)
        else:
            self.take_symbol(slot, symbol)

        self.last_beat = self.time
        if symbol.symbol == 13:
            self.end_slot(self.time, 'last')

    def check_drop(self, slot, number):
        if slot.candidate is None:
            return
        candidate = slot.config.candidates[slot.candidate]
        if number not in candidate.symbols:
            slot.dropped_other = True
            if slot.occasion == 'claimed':
                raise Ambiguous('dropped symbol outside the pattern of a claimed occasion')

    def start_slot(self, symbol, start_time):
        config = self.config
        slot = OpenSlot(symbol.slot, config, start_time)
        if config.auto:
            slot.candidate = self.active if self.active_valid else None
        else:
            slot.candidate = config.pinned
        if slot.candidate is not None and not config.candidates[slot.candidate].valid:
            if not config.auto:
                raise Ambiguous('pinned candidate is not valid')
            slot.candidate = None

        # A slot that starts soon after a change may follow the old or the new
        # candidate, which matters only once it holds a symbol of either.
        if self.last_end is not None and self.last_end_changed and start_time - self.last_end < ACTIVE_MARGIN:
            slot.either = tuple(c for c in (self.replaced, slot.candidate) if c is not None)
        self.slot = slot

    def claim(self, slot, now):
        free = None
        maybe = False
        for index, buffer in enumerate(self.buffers):
            if buffer is None:
                free = index
                break
            if buffer[0] == 'rank' and buffer[1] <= now:
                self.buffers[index] = None
                free = index
                break
            if buffer[0] == 'rank' and buffer[1] != math.inf:
                maybe = True
        if free is None:
            if maybe:
                raise Ambiguous('buffer release in slot %d depends on rank engine timing' % slot.number)
            slot.occasion = 'lost'
            self.count(1)
            return
        self.buffers[free] = ('filling',)
        slot.occasion = 'claimed'
        slot.buffer = free

    def take_symbol(self, slot, symbol):
        config = slot.config
        for c, candidate in enumerate(config.candidates):
            if not candidate.valid or symbol.symbol not in candidate.symbols:
                continue
            rbs, indices, d_i, d_q = candidate_res(candidate, config.nrb, config.crb_start,
                                                   slot.number, symbol.symbol, symbol.data)
            offset = symbol.symbol - candidate.l0
            total, units = detector_units(candidate, offset, d_i, d_q)
            slot.totals[c] += total
            slot.counts[c] += units
            if c == slot.candidate and slot.occasion == 'claimed':
                slot.store[offset] = (d_i, d_q)

        if config.trs_enable and slot.number in (config.trs_slot, config.trs_slot + 1):
            l0 = config.trs_l0
            if symbol.symbol in (l0, l0 + 4):
                trs = trs_candidate(config.trs_k0, config.trs_nid)
                trs = replace(trs, l0=symbol.symbol)
                _, _, d_i, d_q = candidate_res(trs, config.nrb, config.crb_start,
                                               slot.number, symbol.symbol, symbol.data)
                slot.trs[(symbol.symbol - l0) // 4] = (d_i, d_q)

    # --------------------------------------------------------------
    # Slot end
    # --------------------------------------------------------------

    def end_slot(self, now, reason):
        slot = self.slot
        config = slot.config
        self.slot = None
        if self.last_end is not None and now - self.last_end < 128:
            raise Ambiguous('slot ends less than 128 cycles apart')

        # scores
        scores = [0] * 8
        passed = [False] * 8
        totals = [min(t, A_LIMIT) for t in slot.totals]
        for c, candidate in enumerate(config.candidates):
            if not candidate.valid:
                continue
            scores[c] = score_of(totals[c], slot.counts[c])
            passed[c] = slot.counts[c] != 0 and totals[c] >= config.score_threshold * slot.counts[c]
        pass_mask = sum(1 << c for c in range(8) if passed[c])

        # active candidate
        before = (self.active, self.active_valid)
        if config.auto:
            if self.active_valid:
                if passed[self.active]:
                    self.reference = (totals[self.active], slot.counts[self.active])
                    self.misses = 0
                else:
                    self.misses += 1
                    if config.hold_slots and self.misses >= config.hold_slots:
                        self.reference = None
            best = None
            for c in range(8):
                if passed[c] and (best is None or totals[c] * slot.counts[best] > totals[best] * slot.counts[c]):
                    best = c
            if best is not None:
                better = (self.reference is None or totals[best] * self.reference[1]
                          > self.reference[0] * slot.counts[best])
                if not self.active_valid or better:
                    self.active = best
                    self.active_valid = True
                    self.reference = (totals[best], slot.counts[best])
                    self.misses = 0
            active, valid, pinned = self.active, self.active_valid, 0
        else:
            active, valid, pinned = config.pinned, True, 1
        self.last_end = now
        self.last_end_changed = before != (self.active, self.active_valid) if config.auto else False
        self.replaced = before[0] if before[1] else None

        # occasion
        if slot.occasion == 'claimed':
            candidate = config.candidates[slot.candidate]
            complete = all(slot.received.get(s, False) for s in candidate.symbols)
            if slot.dropped_other:
                raise Ambiguous('dropped symbol outside the pattern of a claimed occasion')
            if complete and passed[slot.candidate]:
                self.hand_over(slot, candidate, now)
            else:
                self.buffers[slot.buffer] = None
                if not complete:
                    self.count(2)

        self.write_record('det', detector_record(slot.number, pass_mask, active if valid else 0,
                                                 int(valid), pinned, scores))

        # TRS occasion
        first, self.trs_first = self.trs_first, None
        if config.trs_enable:
            complete = len(slot.trs) == 2 and all(slot.received.get(s, False)
                                                  for s in (config.trs_l0, config.trs_l0 + 4))
            if first is not None and slot.number == config.trs_slot + 1 and complete:
                symbols = {(0, 0): first[0], (0, 1): first[1], (1, 0): slot.trs[0], (1, 1): slot.trs[1]}
                rf, r4, r14 = trs_sums(symbols)
                self.write_record('trs', trs_record(config.trs_slot, rf, r4, r14))
            if slot.number == config.trs_slot and complete:
                self.trs_first = slot.trs

        if self.pending is not None:
            self.config, self.pending = self.pending, None

    def hand_over(self, slot, candidate, now):
        config = slot.config
        d_i = np.zeros_like(next(iter(slot.store.values()))[0])
        d_q = np.zeros_like(d_i)
        for offset, (part_i, part_q) in slot.store.items():
            d_i += part_i
            d_q += part_q
        h_i, h_q = port_estimates(candidate, d_i, d_q)
        rbs = carrying_rbs(candidate.density, config.nrb, config.crb_start)
        ports = candidate.ports
        for j, rb in enumerate(rbs):
            m, exponent = mantissas(eigenvalues(h_i[j], h_q[j]))
            last = int(j == len(rbs) - 1)
            self.records['rank'].append(rank_record(slot.candidate, ports, slot.number, int(rb), last,
                                                    len(rbs), m, exponent, config.rank_threshold))
        if self.ready_low:
            if len(rbs) < 8:
                raise Ambiguous('short occasion under back-pressure')
            finish = math.inf
            self.rank_available += len(rbs)
        else:
            start = max(now, self.rank_finish)
            finish = start + len(rbs) * RB_WORST_CYCLES + RANK_LATENCY
            self.rank_finish = finish
        self.buffers[slot.buffer] = ('rank', finish, len(rbs))

    def finish_stream(self):
        """End of the stream: an open slot ends by its idle time if enabled."""
        if self.slot is not None and self.slot.config.slot_idle:
            self.end_slot(self.last_beat + self.slot.config.slot_idle, 'idle')
            self.idle_check = True

    def status(self):
        if self.config is not None and not self.config.auto:
            active, valid, pinned = self.config.pinned, 1, 1
        else:
            active, valid, pinned = (self.active if self.active_valid else 0), int(self.active_valid), 0
        return (active << 4) | (valid << 7) | (pinned << 8)


# ------------------------------------------------------------------
# APB side
# ------------------------------------------------------------------

class Chip:
    def __init__(self):
        self.core = Core()
        self.registers = {}
        self.chip_reset()

    def chip_reset(self):
        self.registers = dict(RESET_VALUES)
        self.busy = False
        self.core_ready = False
        self.lock = False
        self.core.reset()
        self.core.loaded = False

    def apb_reset(self):
        pll = self.registers['PLL_CONTROL']
        self.registers = dict(RESET_VALUES)
        self.registers['PLL_CONTROL'] = pll
        self.busy = False

    def core_reset(self):
        self.core_ready = False
        self.core.reset()

    def pll_locked(self):
        """PLL locked and the core loaded the registers' configuration."""
        self.lock = True
        self.core_ready = True
        self.core.apply(Config.from_registers(self.registers))

    def write(self, address, value):
        """Returns PSLVERR; updates registers."""
        name = NAME_OF.get(address & 0xFFC)
        if name is None or name in READ_ONLY:
            return 1
        if (name in COMMITTED or name == 'COMMIT') and self.busy:
            return 1
        if name == 'COMMIT' and (value & 1) and not self.core_ready:
            return 1
        value &= FIELD_MASKS[name]
        if not field_legal(name, value):
            return 1
        if name == 'PLL_CONTROL':
            current = self.registers['PLL_CONTROL']
            dividers_changed = (current ^ value) & 0x03FF7F00
            if dividers_changed and ((current & 1) or (value & 1)):
                return 1
            self.registers[name] = value
            if current & 1 and not value & 1:
                self.lock = False
                self.core_reset()
            return 0
        if name == 'COMMIT':
            if value & 1:
                self.busy = True
            return 0
        self.registers[name] = value
        return 0

    def commit_done(self):
        self.busy = False

    def read(self, address):
        """Returns (value, PSLVERR)."""
        name = NAME_OF.get(address & 0xFFC)
        if name is None:
            return 0, 1
        if name == 'ID':
            return ID_VALUE, 0
        if name == 'CAPABILITY':
            return 0x00011180, 0
        if name == 'COMMIT':
            return int(self.busy), 0
        if name == 'STATUS':
            low = int(self.lock) | (int(self.core_ready) << 1)
            if not self.core_ready:
                return low, 0
            return low | (int(self.busy) << 2) | self.core.status(), 0
        if name in ('COUNTS_0', 'COUNTS_1'):
            if not self.core_ready:
                return 0, 1
            counts = self.core.counts
            if name == 'COUNTS_0':
                return counts[0] | (counts[1] << 16), 0
            return counts[2] | (counts[3] << 16), 0
        return self.registers[name], 0
