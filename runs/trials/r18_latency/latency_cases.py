#!/usr/bin/env python3
# ==================================================================
# latency_cases.py
# Cases that reach the worst record and counter latencies
# ==================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import gen_cases as g  # noqa: E402
m = g.m


def run_trsrank(gaps, numbers):
    case = g.Case('trsrank', 'trs-rank-sweep', 'TRS record sent while rank records stream.')
    rng = case.rng
    nrb = 12
    candidate = m.Candidate(1, 3, 1, 0, 6, 6, 150)
    config = m.Config(nrb=nrb, crb_start=20, slot_idle=300, hold_slots=8, rank_threshold=0x200,
                      score_threshold=int(2.5 * g.AMPLITUDE ** 2), trs_enable=1, trs_k0=1, trs_l0=3,
                      trs_slot=40, trs_nid=150,
                      candidates=g.candidates_table(m.Candidate(1, 2, 0, 0, 0, 9, 151), candidate))
    case.start(config)
    air = g.Air(nrb, 20, noise=g.noise_for(20), data=0.5)
    air.signals = [g.Signal(candidate, g.Channel(rng, 2))]
    air.trs = (1, 3, 150, 40, g.Signal(None, g.Channel(rng, 1, taps=2)))
    gap = config.slot_idle + 300
    for slot in (38, 39):
        case.send(case.slot_symbols(air, slot, (3, 6, 7), first_idle=gap))
    for second_gap in gaps:
        symbols = case.slot_symbols(air, 40, (3, 6, 7), first_idle=gap)
        symbols += case.slot_symbols(air, 41, numbers, first_idle=second_gap)
        case.send(symbols)
        records = case.pending()
        g.intent(len(records['trs']) == 1, 'TRS record')
        case.check('gap %d' % second_gap)
    case.read_core(g.A['COUNTS_0'])
    case.read(g.A['COUNTS_1'])
    case.finish()
    return case


def run_drain(nrbs):
    """Eight ROW 4 candidates on symbol 13, so that the last beat closes every open sum."""
    case = g.Case('drain', 'detector-drain', 'Slot ends with every candidate sum open.')
    rng = case.rng
    table = g.candidates_table(*[m.Candidate(1, 4, 1, 0, k % 9, 13, 200 + k) for k in range(8)])
    first = True
    for nrb in nrbs:
        config = m.Config(nrb=nrb, crb_start=0, score_threshold=int(2.5 * g.AMPLITUDE ** 2), candidates=table)
        if first:
            case.start(config)
            first = False
        else:
            case.configure(config)
        air = g.Air(nrb, 0, noise=g.noise_for(20))
        air.signals = [g.Signal(table[0], g.Channel(rng, 4))]
        for slot in (5, 6):
            case.send(case.slot_symbols(air, slot, (12, 13), first_idle=400))
        case.check('nrb %d' % nrb)
    case.finish()
    return case


def run_drops(nrb):
    """Incomplete occasion and dropped records at slot ends on the last beat of symbol 13."""
    case = g.Case('drops', 'drops-symbol13', 'Counters at slot ends on symbol 13 with every sum open.')
    rng = case.rng
    table = g.candidates_table(*[m.Candidate(1, 4, 1, 0, k % 9, 13, 200 + k) for k in range(8)])
    config = m.Config(nrb=nrb, crb_start=0, score_threshold=int(2.5 * g.AMPLITUDE ** 2), candidates=table,
                      trs_enable=1, trs_k0=0, trs_l0=2, trs_slot=20, trs_nid=300)
    case.start(config)
    air = g.Air(nrb, 0, noise=g.noise_for(20))
    air.signals = [g.Signal(table[0], g.Channel(rng, 4))]
    air.trs = (0, 2, 300, 20, g.Signal(None, g.Channel(rng, 1, taps=2)))
    case.send(case.slot_symbols(air, 5, (12, 13), first_idle=400))
    for slot, length in ((6, 12 * nrb + 1), (7, 12 * nrb - 1), (8, 12 * nrb - 5)):
        case.send(case.slot_symbols(air, slot, (12, 13), first_idle=400, lengths={13: length}))
    case.check('incomplete')
    absent = g.Air(nrb, 0, noise=g.noise_for(20))
    absent.trs = air.trs
    case.ready(1)
    for slot in range(14, 22):
        case.send(case.slot_symbols(absent, slot, (2, 6, 13), first_idle=400))
    case.wait_core(600)
    case.ready(0)
    case.check('drops')
    case.read_core(g.A['COUNTS_0'])
    case.read(g.A['COUNTS_1'])
    case.finish()
    return case


if __name__ == '__main__' and sys.argv[1] == 'drain':
    case = run_drain([int(x) for x in sys.argv[2].split(',')])
    print(case.write_files(sys.argv[3]), case.cycles)
elif __name__ == '__main__' and sys.argv[1] == 'drops':
    case = run_drops(int(sys.argv[2]))
    print(case.write_files(sys.argv[3]), case.cycles)
elif __name__ == '__main__':
    first, last = int(sys.argv[1]), int(sys.argv[2])
    numbers = (3, 7, 13) if len(sys.argv) > 4 and sys.argv[4] == 'end13' else (3, 7)
    case = run_trsrank(list(range(first, last + 1)), numbers)
    print(case.write_files(sys.argv[3]), case.cycles)
