#!/usr/bin/env python3
# ==================================================================
# test_model.py
# Self-checks of the reference model
# ==================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csi_model as m  # noqa: E402


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def gold_register(c_init, length):
    """Gold sequence from two 31-bit integer shift registers."""
    x1 = 1
    x2 = c_init
    out = []
    for n in range(m.GOLD_NC + length):
        if n >= m.GOLD_NC:
            out.append((x1 ^ x2) & 1)
        new1 = ((x1 >> 3) ^ x1) & 1
        new2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (new1 << 30)
        x2 = (x2 >> 1) | (new2 << 30)
    return out


def symbol(slot, number, data, idle=0, segment_start=False):
    idles = np.zeros(data.shape[0], dtype=np.int64)
    idles[0] = idle
    return m.Symbol(slot, number, data, idles, segment_start)


def qpsk_symbol(slot, number, nrb, candidate, crb_start, gain, seed=1, ports_gain=None):
    """Noise-free symbol carrying the candidate with integer port channels."""
    rng = np.random.default_rng(seed)
    data = rng.integers(-300, 300, size=(12 * nrb, 4, 2))
    rbs = m.carrying_rbs(candidate.density, nrb, crb_start)
    cover, _ = m.OCC[(candidate.row, candidate.cdm)]
    offset = number - candidate.l0
    for index, (sc_offset, sym_offset) in enumerate(m.RE_OFFSETS[candidate.row]):
        if sym_offset != offset:
            continue
        subcarriers = m.re_subcarriers(candidate, rbs, index)
        m_prime = m.sequence_index(candidate.row, candidate.density, crb_start, rbs, index)
        s0, s1 = m.reference_signs(slot, number, candidate.nid, m_prime)
        for a in range(4):
            # channel times weight, as an integer complex value A
            a_i = sum(cover[p][index] * gain[a][p][0] for p in range(len(cover)))
            a_q = sum(cover[p][index] * gain[a][p][1] for p in range(len(cover)))
            data[subcarriers, a, 0] = a_i * s0 - a_q * s1
            data[subcarriers, a, 1] = a_i * s1 + a_q * s0
    return data


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

def test_gold_two_ways():
    for c_init in (0, 1, 0x12345, 0x7FFFFFFF, m.c_init_of(7, 3, 511)):
        direct = m.gold_direct(c_init, 200)
        fast = list(m.gold(c_init)[:200])
        register = gold_register(c_init, 200)
        assert direct == fast, c_init
        assert register == fast, c_init


def test_gold_zero_init_is_x1():
    # with c_init 0 only the x1 register contributes
    x1 = [1] + [0] * 30
    for n in range(m.GOLD_NC + 64):
        x1.append((x1[n + 3] + x1[n]) % 2)
    assert list(m.gold(0)[:64]) == x1[m.GOLD_NC:m.GOLD_NC + 64]


def test_c_init():
    assert m.c_init_of(0, 0, 0) == 1024
    assert m.c_init_of(1, 2, 3) == (1024 * 17 * 7 + 3)
    assert m.c_init_of(79, 13, 1023) == (1024 * (14 * 79 + 14) * 2047 + 1023) % (1 << 31)


def test_descramble_exact():
    # y = A (s0 + j s1) gives d = 2 A for every sign pair
    for s0 in (1, -1):
        for s1 in (1, -1):
            a_i, a_q = 1234, -567
            y_i = a_i * s0 - a_q * s1
            y_q = a_i * s1 + a_q * s0
            d_i, d_q = m.descramble(y_i, y_q, s0, s1)
            assert (d_i, d_q) == (2 * a_i, 2 * a_q)


def test_sequence_index():
    rbs = np.arange(4)
    assert list(m.sequence_index(1, 3, 5, rbs, 2)) == [17, 20, 23, 26]
    assert list(m.sequence_index(2, 1, 5, rbs, 0)) == [2, 3, 3, 4]
    assert list(m.sequence_index(3, 0, 1, rbs, 1)) == [3, 5, 7, 9]
    assert list(m.sequence_index(3, 2, 1, rbs, 1)) == [2, 3, 4, 5]
    assert list(m.sequence_index(5, 0, 0, rbs, 3)) == [1, 3, 5, 7]
    assert list(m.carrying_rbs(1, 6, 1)) == [1, 3, 5]
    assert list(m.carrying_rbs(2, 6, 1)) == [0, 2, 4]


def test_eigen_rank1():
    u = np.array([3 + 4j, 1 - 2j, 0, 5j])
    v = np.array([2, 1j, 0, 0])
    h = np.outer(u, v.conj())
    values = m.eigenvalues(h.real.astype(np.int64), h.imag.astype(np.int64))
    expected = np.vdot(u, u).real * np.vdot(v, v).real
    assert abs(values[0] - expected) < 1e-6 * expected
    assert all(abs(x) < 1e-6 * expected for x in values[1:])
    mant, exponent = m.mantissas(values)
    assert exponent == 0 and mant[0] == round(expected) and mant[1:] == [0, 0, 0]
    assert m.rank_of(mant, 0x400) == 1
    assert m.condition_of(mant, 1) == 65536
    assert m.condition_of(mant, 2) == 0xFFFFFFFF


def test_eigen_rank2_orthogonal():
    h_i = np.zeros((4, 4), dtype=np.int64)
    h_q = np.zeros((4, 4), dtype=np.int64)
    h_i[0, 0], h_i[1, 0] = 3000, 4000          # column norm^2 25e6
    h_q[2, 1], h_i[3, 1] = 1200, 500           # column norm^2 1.69e6
    values = m.eigenvalues(h_i, h_q)
    assert abs(values[0] - 25e6) < 1e-3 and abs(values[1] - 1.69e6) < 1e-3
    mant, exponent = m.mantissas(values)
    assert m.rank_of(mant, 0x400) == 2
    assert m.rank_of(mant, 0x2000) == 1       # 1.69/25 = 0.0676 < 0.125
    assert m.condition_of(mant, 2) == (65536 * 25000000) // 1690000


def test_eigen_rank4_diagonal():
    diagonal = [30000, 20000, 10000, 5000]
    h_i = np.diag(diagonal).astype(np.int64)
    h_q = np.zeros((4, 4), dtype=np.int64)
    values = m.eigenvalues(h_i, h_q)
    expected = sorted((d * d for d in diagonal), reverse=True)
    assert all(abs(a - b) < 1e-3 * b for a, b in zip(values, expected))
    mant, exponent = m.mantissas(values)
    assert exponent == 0 and mant[0] == 900000000
    big = [v * 64.0 for v in values]
    mant, exponent = m.mantissas(big)
    assert (1 << 31) <= mant[0] < (1 << 32) and exponent == 4
    assert abs(mant[3] * 2 ** exponent - big[3]) <= 2 ** exponent
    assert m.rank_of(mant, 0x400) == 4
    assert m.condition_of(mant, 4) == (65536 * mant[0]) // mant[3]


def test_gram_hermitian_exact():
    rng = np.random.default_rng(3)
    h_i = rng.integers(-32768, 32768, size=(4, 4))
    h_q = rng.integers(-32768, 32768, size=(4, 4))
    exact = m.gram_exact(h_i, h_q)
    g = m.gram(h_i, h_q)
    for a in range(4):
        for b in range(4):
            assert exact[a][b] == (int(g[a, b].real), int(g[a, b].imag))
            assert exact[a][b][0] == exact[b][a][0] and exact[a][b][1] == -exact[b][a][1]
    trace = sum(exact[a][a][0] for a in range(4))
    assert abs(sum(m.eigenvalues(h_i, h_q)) - trace) < 1e-9 * trace


def test_detector_hand_worked():
    # ROW 2, density 1, 6 RBs: blocks of 4 and 2 RBs. Antenna 0 carries
    # d = (200, 100) everywhere; the other antennas are zero.
    d_i = np.zeros((6, 1, 4), dtype=np.int64)
    d_q = np.zeros((6, 1, 4), dtype=np.int64)
    d_i[:, 0, 0] = 200
    d_q[:, 0, 0] = 100
    candidate = m.Candidate(1, 2, 0, 0, 0, 0, 0)
    total, count = m.detector_units(candidate, 0, d_i, d_q)
    # block 0: S = (800, 400), n = 4: 800000 * 16384 / 65536 = 200000
    # block 1: S = (400, 200), n = 2: 200000 * 32768 / 65536 = 100000
    assert total == 300000
    assert count == 8
    assert m.score_of(total, count) == 37500


def test_detector_row5_units():
    candidate = m.Candidate(1, 5, 2, 0, 0, 4, 0)
    d_i = np.zeros((5, 4, 4), dtype=np.int64)
    d_q = np.zeros((5, 4, 4), dtype=np.int64)
    d_i[:, 0, :] = 10
    d_i[:, 1, :] = -10
    d_q[:, 2, 1] = 7
    d_q[:, 3, 1] = 7
    total0, count0 = m.detector_units(candidate, 0, d_i, d_q)
    assert total0 == 0 and count0 == 8
    total1, count1 = m.detector_units(candidate, 1, d_i, d_q)
    # antenna 1, block 0: S = 56, n = 8: 3136 * 8192 / 65536 = 392; block 1: S = 14, n = 2: 98
    assert total1 == 392 + 98 and count1 == 8


def test_power_scale():
    assert [m.POWER_SCALE[n] for n in (3, 5, 6, 7, 9, 10, 11, 12)] == \
        [21845, 13107, 10923, 9362, 7282, 6554, 5958, 5461]


def test_estimates_cdm4():
    candidate = m.Candidate(1, 5, 2, 0, 0, 0, 0)
    d_i = np.zeros((1, 4, 4), dtype=np.int64)
    d_q = np.zeros((1, 4, 4), dtype=np.int64)
    d_i[0, :, 0] = [10, 2, 4, 6]
    d_q[0, :, 0] = [-3, -3, -3, -2]
    h_i, h_q = m.port_estimates(candidate, d_i, d_q)
    # s0 = 22 -> 5.5 -> 6 ; s1 = 10-2+4-6 = 6 -> 1.5 -> 2 ; s2 = 2 -> 0.5 -> 1 ; s3 = 10-2-4+6 = 10 -> 2.5 -> 3
    assert list(h_i[0, 0]) == [6, 2, 1, 3]
    # Q: s0 = -11 -> -2.75 -> -3 ; s1 = -1 -> -0.25 -> 0 ; s2 = -1 -> 0 ; s3 = -3+3+3-2 = 1 -> 0
    assert list(h_q[0, 0]) == [-3, 0, 0, 0]


def test_trs_phase_of_delay():
    nrb = 8
    slope = 0.004    # turns per subcarrier
    doppler = 0.01   # turns per symbol
    config = m.Config(nrb=nrb, crb_start=3, trs_enable=1, trs_k0=1, trs_l0=2, trs_slot=6, trs_nid=77)
    trs = m.trs_candidate(config.trs_k0, config.trs_nid)
    symbols = {}
    for s in (0, 1):
        for l in (0, 1):
            number = config.trs_l0 + 4 * l
            slot = config.trs_slot + s
            rbs = np.arange(nrb)
            data = np.zeros((12 * nrb, 4, 2), dtype=np.int64)
            for index in range(3):
                subcarriers = m.re_subcarriers(trs, rbs, index)
                m_prime = m.sequence_index(1, 3, config.crb_start, rbs, index)
                s0, s1 = m.reference_signs(slot, number, config.trs_nid, m_prime)
                angle = 2 * math.pi * (-slope * subcarriers + doppler * (14 * s + number))
                a_i = np.round(3000 * np.cos(angle)).astype(np.int64)
                a_q = np.round(3000 * np.sin(angle)).astype(np.int64)
                for a in range(4):
                    data[subcarriers, a, 0] = a_i * s0 - a_q * s1
                    data[subcarriers, a, 1] = a_i * s1 + a_q * s0
            _, _, d_i, d_q = m.candidate_res(m.replace(trs, l0=number), nrb, config.crb_start,
                                             slot, number, data)
            symbols[(s, l)] = (d_i, d_q)
    rf, r4, r14 = m.trs_sums(symbols)
    phase_f = m.phase_of(*rf)
    assert abs(phase_f - round(-4 * slope * 65536)) <= 2, phase_f
    # RB averages lose the slope only as a constant factor, so lags 4 and 14 carry Doppler
    assert abs(m.phase_of(*r4) - round(4 * doppler * 65536)) <= 2
    assert abs(m.phase_of(*r14) - round(14 * doppler * 65536)) <= 2


def test_phase_edges():
    assert m.phase_of(0, 0) == 0
    assert m.phase_of(-100, 0) == -32768
    assert m.phase_of(0, 5) == 16384
    assert m.phase_of(0, -5) == -16384
    assert m.wrap48(1 << 47) == -(1 << 47)


def test_registers():
    chip = m.Chip()
    assert chip.read(0x000) == (m.ID_VALUE, 0)
    assert chip.read(0x028) == (0, 1)
    assert chip.read(0x034) == (0, 0)
    assert chip.write(0x00C, 1) == 1                 # commit in core reset
    assert chip.write(0x010, 0) == 1                 # NRB 0
    assert chip.write(0x010, 274) == 1
    assert chip.write(0x010, 273 | (275 << 16)) == 1
    assert chip.write(0x010, 16 | (274 << 16)) == 0
    assert chip.write(0x000, 1) == 1
    bad = m.Candidate(1, 4, 1, 1, 0, 0, 0).encode()
    assert chip.write(0x104, bad) == 1
    assert chip.write(0x104, bad & ~1) == 0
    assert chip.write(0x030, 0x02716000 | (48 << 8) | 1) == 1   # divider and enable together
    assert chip.write(0x030, 0x02716001) == 0
    assert chip.write(0x030, 0x02715001) == 1       # divider while enabled
    assert chip.read(0x030) == (0x02716001, 0)
    assert chip.write(0x015, 0x1234) == 0           # low address bits ignored
    assert chip.read(0x014) == (0x1234, 0)
    assert chip.write(0x024, 1 | (10 << 4)) == 1
    assert chip.write(0x024, 1 | (79 << 8)) == 1


def test_candidate_legality():
    legal = 0
    for value in range(0, 1 << 16, 3):
        candidate = m.Candidate.decode((value << 1) | 1)
        if candidate.legal():
            legal += 1
            entry = m.LEGAL[(candidate.row, candidate.cdm)]
            assert candidate.k0 <= entry[2] and candidate.l0 <= entry[3]
    assert legal > 0
    assert not m.Candidate(1, 5, 2, 0, 0, 13, 0).legal()
    assert not m.Candidate(1, 1, 0, 0, 0, 0, 0).legal()
    assert m.Candidate(1, 1, 0, 3, 3, 13, 0).legal()


def test_row4_pattern():
    for row in m.RE_OFFSETS:
        assert m.RE_OFFSETS[row] == standard_offsets(row), row

    # k0 of row 4 comes from a 3-bit bitmap as 0, 4 or 8
    for k0 in (0, 4, 8):
        assert m.Candidate(1, 4, 1, 0, k0, 13, 0).legal()
    assert not m.Candidate(1, 4, 1, 0, 9, 0, 0).legal()

    candidate = m.Candidate(1, 4, 1, 0, 8, 5, 0)
    rbs = np.arange(3)
    for index, offset in enumerate((8, 9, 10, 11)):
        assert list(m.re_subcarriers(candidate, rbs, index)) == list(12 * rbs + offset)


def make_core(config):
    core = m.Core()
    core.apply(config)
    return core


def flush(core):
    core.feed(symbol(0, 0, np.zeros((1, 4, 2), dtype=np.int64)))


def test_core_slot_flow():
    nrb = 8
    candidate = m.Candidate(1, 3, 1, 0, 2, 5, 41)
    config = m.Config(nrb=nrb, crb_start=0, score_threshold=1000, slot_idle=400,
                      candidates=(candidate,) + (m.Candidate(),) * 7)
    core = make_core(config)
    flush(core)
    assert core.records['det'] == []
    gain = [[(1000 + 100 * a, -200 * a), (300, 400)] + [(0, 0)] * 2 for a in range(4)]
    data = qpsk_symbol(3, 5, nrb, candidate, 0, gain)
    core.feed(symbol(3, 5, data, idle=10))
    core.finish_stream()
    record = core.records['det'][0]
    assert record[0][1] >> 60 == 2 and (record[0][1] >> 52) & 0x7F == 3
    assert (record[0][1] >> 32) & 0xFF == 1                  # pass mask
    assert (record[0][1] >> 27) & 1 == 1                     # active valid
    assert core.records['rank'] == []                        # not active at slot start

    data = qpsk_symbol(4, 5, nrb, candidate, 0, gain, seed=2)
    core.feed(symbol(4, 5, data, idle=1000, segment_start=True))
    core.finish_stream()
    assert len(core.records['rank']) == nrb
    first = core.records['rank'][0]
    assert (first[0][1] >> 32) & 7 == 2 and first[0][1] & 0x1FF == nrb
    assert (core.records['rank'][-1][0][1] >> 15) & 1 == 1
    # noise-free 2-port channel: d = 2 A and the despreader returns 2 x gain
    m1 = first[1][1] >> 32
    h = np.array([[2 * complex(*g) for g in row[:2]] for row in gain])
    expected = np.linalg.eigvalsh(h @ h.conj().T)[::-1]
    assert abs(m1 - expected[0]) <= 1


def test_core_drop_and_overflow():
    nrb = 8
    candidate = m.Candidate(1, 2, 0, 0, 0, 3, 9)
    config = m.Config(nrb=nrb, score_threshold=100, slot_idle=300, auto=0, pinned=0,
                      candidates=(candidate,) + (m.Candidate(),) * 7)
    core = make_core(config)
    flush(core)
    gain = [[(800, 100)] + [(0, 0)] * 3 for _ in range(4)]
    core.set_ready_low(True)
    for slot in range(3):
        data = qpsk_symbol(slot, 3, nrb, candidate, 0, gain, seed=slot)
        core.feed(symbol(slot, 3, data, idle=2000, segment_start=True))
        core.finish_stream()
    assert core.counts[1] == 1                      # third occasion finds both buffers busy
    assert len(core.records['rank']) == 2 * nrb
    # a fourth detector record could fit or not, depending on rank engine progress
    try:
        core.feed(symbol(3, 7, np.zeros((12 * nrb, 4, 2), dtype=np.int64), idle=2000, segment_start=True))
        core.finish_stream()
        raise AssertionError('ambiguous record drop not detected')
    except m.Ambiguous:
        pass


def test_core_record_drops():
    config = m.Config(nrb=4, slot_idle=300)
    core = make_core(config)
    flush(core)
    core.set_ready_low(True)
    for slot in range(8):
        core.feed(symbol(slot, 0, np.zeros((48, 4, 2), dtype=np.int64), idle=1000, segment_start=True))
        core.finish_stream()
    assert len(core.records['det']) == 6            # 30 of 32 words
    assert core.counts[3] == 2


def test_active_expiry():
    nrb = 8
    strong = m.Candidate(1, 2, 0, 0, 0, 2, 5)
    weak = m.Candidate(1, 2, 0, 0, 6, 2, 6)
    config = m.Config(nrb=nrb, score_threshold=1000000, slot_idle=300, hold_slots=2,
                      candidates=(strong, weak) + (m.Candidate(),) * 6)
    core = make_core(config)
    flush(core)
    big = [[(2000, 0)] + [(0, 0)] * 3 for _ in range(4)]
    small = [[(600, 0)] + [(0, 0)] * 3 for _ in range(4)]

    def send(slot, candidate, gain):
        data = qpsk_symbol(slot, 2, nrb, candidate, 0, gain, seed=slot)
        core.feed(symbol(slot, 2, data, idle=5000, segment_start=True))
        core.finish_stream()
        core.drain()
        header = core.records['det'][-1][0][1]
        return (header >> 32) & 0xFF, (header >> 28) & 7

    assert send(0, strong, big) == (1, 0)
    assert send(1, weak, small) == (2, 0)           # weaker, reference not expired
    assert send(2, weak, small) == (2, 1)           # second miss expires the reference
    assert send(3, strong, big) == (1, 0)           # stronger takes over again


def test_hold_lowered_below_misses():
    nrb = 8
    strong = m.Candidate(1, 2, 0, 0, 0, 2, 5)
    weak = m.Candidate(1, 2, 0, 0, 6, 2, 6)
    config = m.Config(nrb=nrb, score_threshold=1000000, slot_idle=300, hold_slots=0,
                      candidates=(strong, weak) + (m.Candidate(),) * 6)
    core = make_core(config)
    flush(core)
    big = [[(2000, 0)] + [(0, 0)] * 3 for _ in range(4)]
    small = [[(600, 0)] + [(0, 0)] * 3 for _ in range(4)]

    def send(slot, candidate, gain):
        data = qpsk_symbol(slot, 2, nrb, candidate, 0, gain, seed=slot)
        core.feed(symbol(slot, 2, data, idle=5000, segment_start=True))
        core.finish_stream()
        core.drain()
        header = core.records['det'][-1][0][1]
        return (header >> 32) & 0xFF, (header >> 28) & 7

    assert send(0, strong, big) == (1, 0)
    for slot in range(1, 5):
        assert send(slot, weak, small) == (2, 0)    # HOLD_SLOTS 0 never expires
    core.apply(m.replace(config, hold_slots=2))
    assert send(5, weak, small) == (2, 1)           # five misses, at least two

    assert send(6, strong, big) == (1, 0)
    core.apply(m.replace(config, hold_slots=40))
    for slot in range(7, 11):
        assert send(slot, weak, small) == (2, 0)
    core.apply(m.replace(config, hold_slots=3))
    assert send(11, weak, small) == (2, 1)


def test_row5_incomplete_and_pinned_record():
    nrb = 8
    candidate = m.Candidate(1, 5, 2, 0, 2, 6, 300)
    config = m.Config(auto=0, pinned=3, nrb=nrb, score_threshold=1000, slot_idle=300,
                      candidates=(m.Candidate(),) * 3 + (candidate,) + (m.Candidate(),) * 4)
    core = make_core(config)
    flush(core)
    gain = [[(900, 100), (300, -200), (-400, 0), (50, 600)] for _ in range(4)]
    core.feed(symbol(1, 6, qpsk_symbol(1, 6, nrb, candidate, 0, gain), idle=1000, segment_start=True))
    core.finish_stream()
    header = core.records['det'][-1][0][1]
    assert (header >> 26) & 7 == 0b111 and (header >> 28) & 7 == 3     # pinned, valid, candidate 3
    assert core.counts[2] == 1 and core.records['rank'] == []
    core.feed(symbol(2, 6, qpsk_symbol(2, 6, nrb, candidate, 0, gain), idle=1000, segment_start=True))
    core.feed(symbol(2, 7, qpsk_symbol(2, 7, nrb, candidate, 0, gain), idle=5))
    core.finish_stream()
    assert core.counts[2] == 1 and len(core.records['rank']) == nrb
    # noise-free CDM4: estimates are exactly 2 x gain, so the Gram matrix is known
    h = np.array([[2 * complex(*g) for g in row] for row in gain])
    expected = sorted(np.linalg.eigvalsh(h @ h.conj().T), reverse=True)
    words = core.records['rank'][0]
    got = [words[1][1] >> 32, words[1][1] & 0xFFFFFFFF, words[2][1] >> 32, words[2][1] & 0xFFFFFFFF]
    assert all(abs(a - b) <= 1 for a, b in zip(got, expected))


def test_trs_needs_consecutive_slots():
    nrb = 4
    config = m.Config(nrb=nrb, slot_idle=300, trs_enable=1, trs_k0=2, trs_l0=1, trs_slot=8, trs_nid=5)
    core = make_core(config)
    flush(core)
    rng = np.random.default_rng(4)

    def send(slot):
        for position, number in enumerate((1, 5)):
            data = rng.integers(-900, 900, (12 * nrb, 4, 2))
            core.feed(symbol(slot, number, data, idle=1000 if position == 0 else 3, segment_start=position == 0))
        core.finish_stream()

    send(8)
    send(10)
    assert core.records['trs'] == []
    send(8)
    send(9)
    assert len(core.records['trs']) == 1
    words = [w for _, w in core.records['trs'][0]]
    assert words[0] >> 60 == 3 and (words[0] >> 52) & 0x7F == 8 and (words[0] >> 48) & 15 == 7
    assert core.records['trs'][0][-1][0] == 3


def test_active_change_then_next_slot_at_once():
    nrb = 8
    candidate = m.Candidate(1, 2, 0, 0, 0, 2, 5)
    config = m.Config(nrb=nrb, score_threshold=1000, candidates=(candidate,) + (m.Candidate(),) * 7)
    core = make_core(config)
    flush(core)
    gain = [[(2000, 0)] + [(0, 0)] * 3 for _ in range(4)]
    core.feed(symbol(0, 2, qpsk_symbol(0, 2, nrb, candidate, 0, gain), idle=100))
    try:
        # the slot ends at this beat and the next starts with it
        core.feed(symbol(1, 2, qpsk_symbol(1, 2, nrb, candidate, 0, gain), idle=5000))
        raise AssertionError('free despreader choice not detected')
    except m.Ambiguous:
        pass


def test_discard_after_reset():
    config = m.Config(nrb=4, slot_idle=300)
    core = make_core(config)
    core.feed(symbol(3, 2, np.zeros((48, 4, 2), dtype=np.int64), idle=10))
    core.finish_stream()
    assert core.records['det'] == [] and core.counts[0] == 0
    core.feed(symbol(3, 4, np.zeros((47, 4, 2), dtype=np.int64), idle=1000, segment_start=True))
    core.finish_stream()
    assert len(core.records['det']) == 1 and core.counts[0] == 1


def standard_offsets(row):
    """REs by index from the CDM groups and k' of TS 38.211 Table 7.4.1.5.3-1."""
    groups = {1: ((0, 0), (4, 0), (8, 0)), 2: ((0, 0),), 3: ((0, 0),), 4: ((0, 0), (2, 0)),
              5: ((0, 0), (0, 1))}
    k_primes = {1: (0,), 2: (0,), 3: (0, 1), 4: (0, 1), 5: (0, 1)}
    return tuple((k + k_prime, l) for k, l in groups[row] for k_prime in k_primes[row])


def slow_score(candidate, nrb, crb_start, slot, data_by_symbol):
    """Detector sum and unit count by plain loops over REs."""
    rho = {0: 1.0, 1: 0.5, 2: 0.5, 3: 3.0}[candidate.density]
    alpha = {1: 3, 2: rho, 3: 2 * rho, 4: 2, 5: 2}[candidate.row]
    scale = {n: round(65536 / n) for n in range(1, 13)}
    offsets = standard_offsets(candidate.row)
    units_by_row = {1: [[0, 1, 2]], 2: [[0]], 3: [[0, 1]], 4: [[0, 1], [2, 3]], 5: [[0, 1], [2, 3]]}
    total = 0
    count = 0
    carrying = [n for n in range(nrb) if candidate.density in (0, 3)
                or (n + crb_start) % 2 == (0 if candidate.density == 1 else 1)]
    for unit in units_by_row[candidate.row]:
        number = candidate.l0 + offsets[unit[0]][1]
        if number not in data_by_symbol:
            continue
        sequence = m.gold_direct(m.c_init_of(slot, number, candidate.nid), 2 * 3 * 548 + 8)
        data = data_by_symbol[number]
        for start in range(0, len(carrying), 4):
            block = carrying[start:start + 4]
            for antenna in range(4):
                s_i = s_q = 0
                for n in block:
                    for i in unit:
                        k_prime = i % 2 if candidate.row in (4, 5) else (i if candidate.row != 1 else 0)
                        kbar = offsets[i][0] + candidate.k0
                        if candidate.row == 1:
                            m_prime = int((n + crb_start) * alpha) + int(kbar * rho / 12)
                        else:
                            m_prime = int((n + crb_start) * alpha) + k_prime
                        c0, c1 = sequence[2 * m_prime], sequence[2 * m_prime + 1]
                        y_i, y_q = data[12 * n + kbar, antenna]
                        s_i += (1 - 2 * c0) * y_i + (1 - 2 * c1) * y_q
                        s_q += (1 - 2 * c0) * y_q - (1 - 2 * c1) * y_i
                n_u = len(unit) * len(block)
                total += ((s_i * s_i + s_q * s_q) * scale[n_u]) // 65536
                count += 1
    return total, count


def test_detector_against_plain_loops():
    rng = np.random.default_rng(11)
    cases = [m.Candidate(1, 1, 0, 3, 3, 2, 1000), m.Candidate(1, 2, 0, 1, 7, 9, 5),
             m.Candidate(1, 3, 1, 2, 10, 4, 77), m.Candidate(1, 4, 1, 0, 7, 0, 1023),
             m.Candidate(1, 4, 1, 0, 8, 13, 640),
             m.Candidate(1, 5, 1, 0, 10, 12, 300), m.Candidate(1, 5, 2, 0, 0, 3, 2)]
    for nrb, crb_start, slot in ((7, 0, 0), (10, 271, 79), (5, 4, 33)):
        for candidate in cases:
            data_by_symbol = {}
            fast_total = fast_count = 0
            for number in candidate.symbols:
                data = rng.integers(-32767, 32768, (12 * nrb, 4, 2))
                data_by_symbol[number] = data
                _, _, d_i, d_q = m.candidate_res(candidate, nrb, crb_start, slot, number, data)
                total, count = m.detector_units(candidate, number - candidate.l0, d_i, d_q)
                fast_total += total
                fast_count += count
            assert (fast_total, fast_count) == slow_score(candidate, nrb, crb_start, slot, data_by_symbol)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith('test_')]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
        except Exception as error:  # report every failure, then the total
            failed += 1
            print('FAIL %s: %s: %s' % (test.__name__, type(error).__name__, error))
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
