#!/usr/bin/env python3
# ==================================================================
# gen_cases.py
# Writes the testbench case files of every run
# ==================================================================

import argparse
import hashlib
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csi_model as m  # noqa: E402


CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')

# ------------------------------------------------------------------
# Command opcodes
# ------------------------------------------------------------------

APB_WRITE = 0x01
APB_READ = 0x02
STREAM = 0x03
WAIT_STREAM = 0x04
WAIT_CORE = 0x05
WAIT_RECORDS = 0x06
RES_READY = 0x07
RESET = 0x08
WAIT_APB = 0x09
POLL = 0x0A
MARK_SLOT_END = 0x0B
CHECK_RECORDS = 0x0C
CLEAR_RECORDS = 0x0D
EXPECT_RESTART = 0x0E
FIGURES = 0x0F
EXPECT_SILENT = 0x11
POLL_ACCEPTED = 0x12
END = 0xFF

RESET_CHIP = 1
RESET_APB = 2
RESET_BOTH = 3

# RESET takes the resets in A, flags in B and the length in ps in C.
# B[0] delays each release by up to 10 ns.
RESET_PLACED = 2            # whole apb_pclk periods, released 1 ns after a falling edge
RESET_NO_WAIT = 4           # the next command starts while the reset is asserted

# APB_WRITE and APB_READ carry the address in A[11:0] and the expected
# PSLVERR in A[16].
APB_AT_ONCE = 1 << 17       # setup phase from the command's start to the next rising edge
APB_PERIOD_PS = 10000

A = m.ADDR
PLL_DEFAULT = m.RESET_VALUES['PLL_CONTROL']
PLL_ON = PLL_DEFAULT | 1
PLL_SLOW = (127 << 8) | (25 << 16)

AMPLITUDE = 12000.0

# Signal gain by port count, so that lambda_1 of every RB reaches the
# normalized mantissa range of the rank record (2^29 with e = 0)
PORT_GAIN = {1: 1.3, 2: 1.3, 4: 1.4}
COMMIT_CYCLES = 5000
APB_CORE_CYCLES = 8
STATUS_REFRESH = 2000


def seed_of(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')


def intent(condition, message):
    if not condition:
        raise AssertionError('stimulus misses its purpose: ' + message)


# ------------------------------------------------------------------
# Channels and transmitted signals
# ------------------------------------------------------------------

class Channel:
    """Tapped channel of four antennas and P ports, with delay and Doppler."""

    def __init__(self, rng, ports, rank=None, taps=3, spread=0.004, doppler=0.003, k_factor=6.0):
        rank = rank or min(4, ports)
        profile = np.exp(-np.arange(taps) * 1.2)
        profile /= profile.sum()
        self.delays = np.sort(rng.uniform(0.0, spread, taps))
        self.delays[0] = 0.0
        self.dopplers = rng.uniform(-doppler, doppler, taps)
        self.gains = []
        for power in profile:
            gain = (rng.standard_normal((4, ports)) + 1j * rng.standard_normal((4, ports))) / math.sqrt(2)
            if rank < min(4, ports):
                # rank-limited: orthonormal port mixing rows, scaled to unit mean power
                left = (rng.standard_normal((4, rank)) + 1j * rng.standard_normal((4, rank))) / math.sqrt(2)
                mixing = np.linalg.qr(gain.T)[0][:, :rank].T
                gain = left @ mixing * math.sqrt(ports / rank)
            elif not self.gains and k_factor:
                # Rician first tap, so that no RB fades far below the mean
                fixed = np.exp(2j * math.pi * rng.random((4, ports)))
                gain = (math.sqrt(k_factor) * fixed + gain) / math.sqrt(k_factor + 1)
            self.gains.append(gain * math.sqrt(power / ports))

    def response(self, subcarriers, time_index):
        total = 0
        for delay, doppler, gain in zip(self.delays, self.dopplers, self.gains):
            rotation = np.exp(2j * math.pi * (-delay * subcarriers + doppler * time_index))
            total = total + rotation[:, None, None] * gain[None, :, :]
        return total


class Signal:
    """A candidate's CSI-RS through its own channel."""

    def __init__(self, candidate, channel=None, level=1.0, gains=None):
        self.candidate = candidate
        self.channel = channel
        ports = candidate.ports if candidate is not None else 1
        self.amplitude = AMPLITUDE * level * PORT_GAIN[ports]
        self.gains = gains          # exact integers (rb, antenna, port), noise-free cases


class Air:
    def __init__(self, nrb, crb_start, noise=0.0, data=1.0, exact=False):
        self.nrb = nrb
        self.crb_start = crb_start
        self.noise = noise          # noise RMS per RE, in LSB
        self.data = data            # data RE amplitude, relative to AMPLITUDE
        self.exact = exact          # integer data and no noise
        self.signals = []
        self.trs = None             # (k0, l0, nid, first slot, Signal)


def place(y, occupied, candidate, nrb, crb_start, slot, number, time_index, signal):
    rbs = m.carrying_rbs(candidate.density, nrb, crb_start)
    cover, _ = m.OCC[(candidate.row, candidate.cdm)]
    cover = np.array(cover)
    offset = number - candidate.l0
    for index, (_, symbol_offset) in enumerate(m.RE_OFFSETS[candidate.row]):
        if symbol_offset != offset:
            continue
        subcarriers = m.re_subcarriers(candidate, rbs, index)
        m_prime = m.sequence_index(candidate.row, candidate.density, crb_start, rbs, index)
        s0, s1 = m.reference_signs(slot, number, candidate.nid, m_prime)
        if signal.gains is not None:
            a = (signal.gains * cover[:, index][None, None, :]).sum(axis=2)
            value = a * (s0 + 1j * s1)[:, None]
        else:
            h = signal.channel.response(subcarriers, time_index)
            value = signal.amplitude * (h @ cover[:, index]) * ((s0 + 1j * s1) / math.sqrt(2))[:, None]
        if not occupied[subcarriers].any():
            y[subcarriers] = 0
        y[subcarriers] += value
        occupied[subcarriers] = True


def build_symbol(rng, air, slot, number, time_index, idle=0, beat_idle=0, beats=None):
    intent(0 <= slot <= 79 and 0 <= number <= 13, 'slot %d symbol %d outside the numbering of re_tuser' % (slot, number))
    size = 12 * air.nrb
    if air.exact:
        y = (rng.integers(-1500, 1500, (size, 4)) + 1j * rng.integers(-1500, 1500, (size, 4))).astype(complex)
    else:
        scale = AMPLITUDE * air.data / math.sqrt(2)
        y = scale * (rng.standard_normal((size, 4)) + 1j * rng.standard_normal((size, 4)))
    occupied = np.zeros(size, dtype=bool)
    for signal in air.signals:
        if number in signal.candidate.symbols:
            place(y, occupied, signal.candidate, air.nrb, air.crb_start, slot, number, time_index, signal)
    if air.trs is not None:
        k0, l0, nid, first, signal = air.trs
        if slot in (first, first + 1) and number in (l0, l0 + 4):
            trs = m.Candidate(1, 1, 0, 3, k0, number, nid)
            place(y, occupied, trs, air.nrb, air.crb_start, slot, number, time_index, signal)
    if not air.exact and air.noise:
        y += air.noise / math.sqrt(2) * (rng.standard_normal((size, 4)) + 1j * rng.standard_normal((size, 4)))
    data = np.stack([np.round(y.real), np.round(y.imag)], axis=2)
    data = np.clip(data, -32767, 32767).astype(np.int64)
    if beats is not None:
        if beats <= size:
            data = data[:beats]
        else:
            extra = rng.integers(-2000, 2000, (beats - size, 4, 2))
            data = np.concatenate([data, extra])
    idles = np.full(data.shape[0], beat_idle, dtype=np.int64)
    idles[0] = idle
    return m.Symbol(slot, number, data, idles)


def flush_symbol(idle=64):
    """One beat with TLAST: ends the discard that follows a core reset."""
    return m.Symbol(0, 0, np.zeros((1, 4, 2), dtype=np.int64), np.array([idle]))


# ------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------

class Case:
    def __init__(self, name, seed_name, purpose):
        self.name = name
        self.seed_name = seed_name
        self.purpose = purpose
        self.rng = np.random.default_rng(seed_of(seed_name))
        self.chip = m.Chip()
        self.core = self.chip.core
        self.commands = []
        self.stream = []
        self.expect = []
        self.marks = {'rank': 0, 'det': 0, 'trs': 0}
        self.cycles = 0
        self.slot_counter = 0
        self.need_flush = False

    # --------------------------------------------------------------
    # Commands
    # --------------------------------------------------------------

    def command(self, opcode, a=0, b=0, c=0):
        self.commands.append('%02X%06X%08X%08X' % (opcode, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def note(self, text):
        self.commands.append('// ' + text)

    def write(self, address, value):
        error = self.chip.write(address, value)
        self.command(APB_WRITE, address | (error << 16), 0, value)
        self.cycles += APB_CORE_CYCLES
        return error

    def read(self, address, mask=0xFFFFFFFF):
        value, error = self.chip.read(address)
        self.command(APB_READ, address | (error << 16), mask, value & mask)
        self.cycles += APB_CORE_CYCLES

    def read_core(self, address, mask=0xFFFFFFFF):
        """Read of core state, after the status transfer has caught up."""
        self.wait_core(STATUS_REFRESH)
        self.read(address, mask)

    def poll(self, address, mask, value):
        self.command(POLL, address, mask, value)
        self.cycles += 10 * APB_CORE_CYCLES

    def poll_accepted(self, address, mask=0xFFFFFFFF):
        value, error = self.chip.read(address)
        intent(error == 0, 'read accepted once the core is ready')
        self.command(POLL_ACCEPTED, address, mask, value & mask)
        self.cycles += 10 * APB_CORE_CYCLES

    def wait_core(self, cycles):
        self.command(WAIT_CORE, 0, 0, cycles)
        self.core.time += cycles
        self.cycles += cycles

    def wait_apb(self, cycles):
        self.command(WAIT_APB, 0, 0, cycles)
        self.core.time += cycles * APB_CORE_CYCLES
        self.cycles += cycles * APB_CORE_CYCLES

    def ready(self, mode, one_in=0):
        self.command(RES_READY, 0, one_in, mode)
        self.core.set_ready_low(mode == 1)

    # --------------------------------------------------------------
    # Bring-up and configuration
    # --------------------------------------------------------------

    def pll_start(self, counts_at_ready=False):
        self.write(A['PLL_CONTROL'], self.chip.registers['PLL_CONTROL'] | 1)
        self.chip.pll_locked()
        if counts_at_ready:
            self.poll_accepted(A['COUNTS_0'])
        self.poll(A['STATUS'], 0x7, 0x3)
        self.core.time += 100
        self.need_flush = True

    def write_config(self, config):
        for name, value in config.registers().items():
            intent(self.write(A[name], value) == 0, 'configuration write refused')

    def commit(self):
        intent(self.write(A['COMMIT'], 1) == 0, 'commit refused')
        self.poll(A['COMMIT'], 1, 0)
        self.chip.commit_done()
        self.core.apply(m.Config.from_registers(self.chip.registers))
        self.cycles += COMMIT_CYCLES

    def configure(self, config):
        self.write_config(config)
        self.commit()

    def start(self, config):
        self.note('PLL start and configuration')
        self.ready(0)
        self.pll_start()
        self.configure(config)

    # --------------------------------------------------------------
    # Stream
    # --------------------------------------------------------------

    def stream_lines(self, symbol):
        data = symbol.data & 0xFFFF
        words = (data[:, :, 1] << 16) | data[:, :, 0]
        user = (symbol.slot << 4) | symbol.symbol
        lines = []
        last = symbol.beats - 1
        intent(int(symbol.idle.max()) <= 0xFFFF, 'idle count fits its field')
        for beat in range(symbol.beats):
            w = words[beat]
            lines.append('%04X%04X%08X%08X%08X%08X' % (
                symbol.idle[beat], ((beat == last) << 12) | user, w[3], w[2], w[1], w[0]))
        return lines

    def send(self, symbols, wait=True, mark_last=False):
        """Stream symbols in the background; the model follows them."""
        symbols = list(symbols)
        if self.need_flush:
            symbols.insert(0, flush_symbol())
            self.need_flush = False
        first = len(self.stream)
        for symbol in symbols:
            self.stream.extend(self.stream_lines(symbol))
            self.cycles += int(symbol.idle.sum()) + symbol.beats
        if mark_last:
            self.command(MARK_SLOT_END, 0, len(self.stream) - 1, 0)
        self.command(STREAM, 0, first, len(self.stream) - first)
        symbols[0].segment_start = True
        for symbol in symbols:
            self.core.feed(symbol)
        if wait:
            self.wait_stream()
        return first

    def wait_stream(self):
        self.command(WAIT_STREAM)
        self.core.finish_stream()

    # --------------------------------------------------------------
    # Records
    # --------------------------------------------------------------

    def pending(self):
        return {kind: self.core.records[kind][self.marks[kind]:] for kind in ('rank', 'det', 'trs')}

    def pending_count(self):
        return sum(len(v) for v in self.pending().values())

    def check(self, label=''):
        """Wait for every record the model predicts, then compare and forget them."""
        records = self.pending()
        count = sum(len(v) for v in records.values())
        for record in records['rank']:
            self.cycles += m.RB_WORST_CYCLES
            lambda_1 = (record[1][1] >> 32) << ((record[3][1] >> 8) & 63)
            intent(lambda_1 == 0 or lambda_1 >= 1.02 * 2 ** 29, 'lambda_1 %d below 2^29' % lambda_1)
        self.command(WAIT_RECORDS, 0, 0, count)
        first = len([line for line in self.expect if not line.startswith('//')])
        self.expect.append('// %s: %d rank, %d detector, %d TRS records from line %d'
                           % (label or 'check', len(records['rank']), len(records['det']),
                              len(records['trs']), first))
        lines = 0
        for kind in ('rank', 'det', 'trs'):
            for record in records[kind]:
                for position, (check_class, word) in enumerate(record):
                    last = int(position == len(record) - 1)
                    self.expect.append('%01X%03X%016X' % (check_class, last, word))
                    lines += 1
        self.command(CHECK_RECORDS, 0, first, lines)
        self.clear()
        self.core.drain()
        return records

    def clear(self):
        self.command(CLEAR_RECORDS)
        self.forget()

    def forget(self):
        for kind in self.marks:
            self.marks[kind] = len(self.core.records[kind])

    # --------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------

    def after_core_reset(self, config=None):
        self.core.ready_low = False
        if config is not None:
            self.write_config(config)

    def restart_checks(self):
        self.clear()
        self.command(EXPECT_RESTART)
        self.need_flush = True

    def chip_reset(self, which, length_ps=100000, random_phase=True):
        self.command(RESET, which, int(random_phase), length_ps)
        if which in (RESET_CHIP, RESET_BOTH):
            self.chip.chip_reset()
        else:
            self.chip.apb_reset()

    def read_reset_values(self, core_in_reset):
        for name in ('ID', 'CAPABILITY', 'CONTROL', 'COMMIT', 'BANDWIDTH', 'SCORE_THRESHOLD',
                     'RANK_THRESHOLD', 'HOLD_SLOTS', 'SLOT_IDLE', 'TRS_CONFIG', 'PLL_CONTROL'):
            mask = 0x1FFFC if name == 'CAPABILITY' else 0xFFFFFFFF
            self.read(A[name], mask)
        for c in range(8):
            self.read(A['CANDIDATE_%d' % c])
        if core_in_reset:
            for name in ('STATUS', 'COUNTS_0', 'COUNTS_1'):
                self.read(A[name])

    # --------------------------------------------------------------
    # Slots
    # --------------------------------------------------------------

    def slot_symbols(self, air, slot, numbers, first_idle, symbol_idle=8, lengths=None,
                     beat_idle=None, frame_slot=None):
        """Symbols of one slot; time index counts slots since the case began."""
        symbols = []
        first_idle = max(first_idle, self.buffer_wait())
        if frame_slot is None:
            frame_slot = self.slot_counter
        self.slot_counter = frame_slot + 1
        for position, number in enumerate(numbers):
            idle = first_idle if position == 0 else symbol_idle
            beats = (lengths or {}).get(number)
            stretch = (beat_idle or {}).get(number, 0)
            symbols.append(build_symbol(self.rng, air, slot, number, 14 * frame_slot + number,
                                        idle=idle, beat_idle=stretch, beats=beats))
        return symbols

    def buffer_wait(self):
        """Idle cycles after which an occasion surely finds a free buffer."""
        busy = [b for b in self.core.buffers if b is not None]
        if len(busy) < 2 or any(b[0] != 'rank' or b[1] == math.inf for b in busy):
            return 0
        return max(0, min(b[1] for b in busy) - self.core.time + 100)

    def finish(self):
        self.command(EXPECT_SILENT, 0, 0, 2000)
        self.cycles += 2000
        self.command(END)

    # --------------------------------------------------------------
    # Output
    # --------------------------------------------------------------

    def write_files(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        banner = '// Generated by model/gen_cases.py from seed "%s"; do not edit. %s' % (
            self.seed_name, self.purpose)
        sizes = {}
        for filename, lines in (('commands.hex', self.commands), ('stream.hex', self.stream),
                                ('expect.hex', self.expect)):
            if filename == 'stream.hex' and not lines:
                lines = ['%040X' % 0]
            text = banner + '\n' + '\n'.join(lines) + '\n'
            with open(os.path.join(path, filename), 'w') as handle:
                handle.write(text)
            sizes[filename] = (len(lines), len(text))
        return sizes


def last_detector(case):
    return case.core.records['det'][-1][0][1]


def pass_mask_of(header):
    return (header >> 32) & 0xFF


def active_of(header):
    return (header >> 28) & 7, (header >> 27) & 1


def candidates_table(*entries):
    table = list(entries) + [m.Candidate()] * (8 - len(entries))
    return tuple(table)


def rank_slots(records):
    return sorted({(r[0][1] >> 52) & 0x7F for r in records['rank']})


def noise_for(snr_db, amplitude=AMPLITUDE):
    return amplitude / (10 ** (snr_db / 20))


# ------------------------------------------------------------------
# workload
# ------------------------------------------------------------------

def run_workload():
    case = Case('workload', 'workload-2026', 'Full 273-RB CDM4 occasion, eight candidates, TRS occasion.')
    rng = case.rng
    nrb = 273
    first_slot = 10
    present = m.Candidate(1, 5, 2, 0, 2, 5, 612)
    weak = m.Candidate(1, 3, 1, 0, 8, 9, 612)
    table = candidates_table(
        present,
        m.Candidate(1, 4, 1, 0, 0, 9, 100),
        weak,
        m.Candidate(1, 2, 0, 1, 10, 2, 301),
        m.Candidate(1, 1, 0, 3, 1, 6, 612),
        m.Candidate(1, 5, 2, 0, 2, 5, 613),
        m.Candidate(1, 2, 0, 0, 7, 13, 5),
        m.Candidate(1, 3, 1, 2, 10, 13, 77))
    config = m.Config(nrb=nrb, crb_start=0, score_threshold=int(4 * AMPLITUDE ** 2), slot_idle=1000,
                      trs_enable=1, trs_k0=0, trs_l0=2, trs_slot=first_slot, trs_nid=612, candidates=table)
    case.start(config)

    air = Air(nrb, 0, noise=noise_for(25))
    air.signals = [Signal(present, Channel(rng, 4, spread=0.002)),
                   Signal(weak, Channel(rng, 2), level=0.8)]
    air.trs = (0, 2, 612, first_slot, Signal(None, Channel(rng, 1, taps=1, spread=0, doppler=0.004)))
    air.trs[4].channel.delays[0] = 0.003

    # Slot 10 finds the candidate; slot 11 carries the occasion and ends on symbol 13
    case.note('acquisition slot, then the occasion slot ending on symbol 13')
    symbols = case.slot_symbols(air, first_slot, (2, 5, 6, 9), first_idle=200)
    symbols += case.slot_symbols(air, first_slot + 1, (2, 5, 6, 9, 13), first_idle=config.slot_idle + 600)
    case.send(symbols, mark_last=True)
    records = case.pending()
    intent(len(records['rank']) == nrb, 'full occasion handed to the rank engine')
    intent(len(records['trs']) == 1, 'TRS record')
    header = records['det'][1][0][1]
    intent(pass_mask_of(header) & 1 and active_of(header) == (0, 1), 'present candidate active')
    case.check('workload')
    case.command(FIGURES)
    case.read_core(A['STATUS'])
    case.read(A['COUNTS_0'])
    case.read(A['COUNTS_1'])
    case.finish()
    return case


# ------------------------------------------------------------------
# patterns
# ------------------------------------------------------------------

PATTERNS = [
    m.Candidate(1, 1, 0, 3, 2, 3, 11),
    m.Candidate(1, 2, 0, 0, 5, 4, 12),
    m.Candidate(1, 2, 0, 1, 7, 6, 13),
    m.Candidate(1, 2, 0, 2, 0, 8, 14),
    m.Candidate(1, 3, 1, 0, 3, 5, 15),
    m.Candidate(1, 3, 1, 1, 9, 10, 16),
    m.Candidate(1, 3, 1, 2, 6, 12, 17),
    m.Candidate(1, 4, 1, 0, 4, 7, 18),
    m.Candidate(1, 5, 1, 0, 1, 2, 19),
    m.Candidate(1, 5, 2, 0, 10, 11, 20),
]


def exact_gains(rng, rbs, ports, zero_ports=(), zero_rbs=()):
    # a common gain per antenna and port with a small change from RB to RB
    base = np.round(rng.uniform(7000, 11000, (1, 4, ports)) * np.exp(2j * math.pi * rng.random((1, 4, ports))))
    spread = rng.integers(-600, 600, (rbs, 4, ports)) + 1j * rng.integers(-600, 600, (rbs, 4, ports))
    gains = base + spread
    for port in zero_ports:
        gains[:, :, port] = 0
    for rb in zero_rbs:
        gains[rb] = 0
    return gains


def run_patterns():
    case = Case('patterns', 'patterns-2026', 'Every row, CDM type, density and port count, pinned.')
    rng = case.rng
    nrb = 12
    crb_start = 3
    base = m.Config(auto=0, pinned=0, nrb=nrb, crb_start=crb_start, slot_idle=300,
                    score_threshold=int(1.5 * AMPLITUDE ** 2))
    tables = [tuple(PATTERNS[:8]), candidates_table(PATTERNS[8], PATTERNS[9], PATTERNS[0], PATTERNS[4])]
    case.start(m.replace(base, candidates=tables[0]))

    for index, candidate in enumerate(PATTERNS):
        table_number = 0 if index < 8 else 1
        position = index if index < 8 else index - 8
        config = m.replace(base, pinned=position, candidates=tables[table_number])
        case.note('pattern %d: row %d, CDM %d, density %d' % (index, candidate.row, candidate.cdm,
                                                               candidate.density))
        case.configure(config)
        carrying = len(m.carrying_rbs(candidate.density, nrb, crb_start))
        ports = candidate.ports
        if index == 0:
            # RB 0 carries nothing, so its Gram matrix is zero
            air = Air(nrb, crb_start, exact=True)
            air.signals = [Signal(candidate, gains=exact_gains(rng, carrying, 1, zero_rbs=(0,)))]
        elif index == 1:
            air = Air(nrb, crb_start, exact=True)
            air.signals = [Signal(candidate, gains=exact_gains(rng, carrying, 1))]
        elif index == 4:
            # second port silent: m_2 is zero and the condition number saturates
            air = Air(nrb, crb_start, exact=True)
            air.signals = [Signal(candidate, gains=exact_gains(rng, carrying, 2, zero_ports=(1,)))]
        else:
            rank = {7: 1, 8: 2}.get(index)
            air = Air(nrb, crb_start, noise=noise_for(30), data=0.5)
            air.signals = [Signal(candidate, Channel(rng, ports, rank=rank))]
        numbers = sorted(set(candidate.symbols) | {0 if candidate.l0 > 0 else 13})
        symbols = case.slot_symbols(air, 20 + index, numbers, first_idle=config.slot_idle + 600)
        case.send(symbols)
        records = case.pending()
        intent(len(records['rank']) == carrying, 'pattern %d handed to the rank engine' % index)
        if index == 0:
            intent(records['rank'][0][1][1] == 0, 'zero Gram matrix on RB 0')
        if index == 4:
            intent(all(r[3][1] >> 32 == 0xFFFFFFFF for r in records['rank']), 'saturated condition')
        case.check('pattern %d' % index)

    row4_subcarriers(case, base)
    case.read_core(A['COUNTS_0'])
    case.read(A['COUNTS_1'])
    case.finish()
    return case


def row4_raised_res(candidate, nrb, crb_start, symbol):
    """Descrambled REs of ROW 4 with indices 2 and 3 one subcarrier higher."""
    _, _, d_i, d_q = m.candidate_res(candidate, nrb, crb_start, symbol.slot, symbol.symbol, symbol.data)
    raised = m.replace(candidate, k0=candidate.k0 + 1)
    _, _, up_i, up_q = m.candidate_res(raised, nrb, crb_start, symbol.slot, symbol.symbol, symbol.data)
    d_i[:, 2:] = up_i[:, 2:]
    d_q[:, 2:] = up_q[:, 2:]
    return d_i, d_q


def row4_subcarriers(case, base):
    """ROW 4 REs on subcarriers k0 to k0 + 3, with K0 up to 8."""
    rng = case.rng
    nrb = int(rng.integers(1, 9))
    crb_start = int(rng.integers(0, 275))
    k0s = sorted(int(k0) for k0 in rng.choice(8, 4, replace=False))
    table = [m.Candidate(1, 4, 1, 0, k0, int(rng.integers(14)), int(rng.integers(1024))) for k0 in k0s]

    # Nothing passes, so the scores alone are checked
    case.note('row 4 scores on noise, NRB %d, K0 %s' % (nrb, ' '.join(str(k0) for k0 in k0s)))
    config = m.replace(base, auto=1, nrb=nrb, crb_start=crb_start, score_threshold=0xFFFFFFFF,
                       candidates=candidates_table(*table))
    case.configure(config)
    air = Air(nrb, crb_start, exact=True)
    symbols = case.slot_symbols(air, 40, range(14), first_idle=config.slot_idle + 600)
    case.send(symbols)
    header, *words = [word for _, word in case.pending()['det'][0]]
    intent(pass_mask_of(header) == 0, 'no candidate passes')
    for c, candidate in enumerate(table):
        d_i, d_q = row4_raised_res(candidate, nrb, crb_start, symbols[candidate.l0])
        raised = m.score_of(*m.detector_units(candidate, 0, d_i, d_q))
        score = (words[c // 2] >> (32 * (c % 2))) & 0xFFFFFFFF
        intent(score != raised, 'candidate %d score changes with REs 2 and 3 one subcarrier higher' % c)
    case.check('row 4 scores')

    # Ports 2 and 3 come from subcarriers k0 + 2 and k0 + 3 only
    for step, k0 in enumerate((k0s[-1], 8)):
        candidate = m.replace(table[-1], k0=k0)
        case.note('row 4 estimates, K0 %d' % k0)
        config = m.replace(config, auto=0, pinned=3, score_threshold=base.score_threshold,
                           candidates=candidates_table(*table[:3], candidate))
        case.configure(config)
        air = Air(nrb, crb_start, exact=True)
        air.signals = [Signal(candidate, gains=exact_gains(rng, nrb, 4))]
        symbols = case.slot_symbols(air, 41 + step, (candidate.l0,), first_idle=config.slot_idle + 600)
        case.send(symbols)
        records = case.pending()['rank']
        intent(len(records) == nrb, 'K0 %d handed to the rank engine' % k0)
        if k0 < 8:
            d_i, d_q = row4_raised_res(candidate, nrb, crb_start, symbols[0])
            h_i, h_q = m.port_estimates(candidate, d_i, d_q)
            for rb, record in enumerate(records):
                lambda_1 = (record[1][1] >> 32) << ((record[3][1] >> 8) & 63)
                raised = m.eigenvalues(h_i[rb], h_q[rb])[0]
                intent(abs(raised - lambda_1) > 0.01 * lambda_1,
                       'RB %d lambda_1 changes with REs 2 and 3 one subcarrier higher' % rb)
        case.check('row 4 estimates, K0 %d' % k0)


# ------------------------------------------------------------------
# detect
# ------------------------------------------------------------------

def restart_with(case, config):
    """Core reset by the PLL with a new configuration loaded at the restart."""
    case.write(A['PLL_CONTROL'], PLL_DEFAULT)
    case.wait_apb(10)
    case.after_core_reset(config)
    case.pll_start()
    case.restart_checks()


def run_detect():
    case = Case('detect', 'detect-2026', 'Normalized scores, scrambling ID, CDM4, periodic and alternating candidates.')
    rng = case.rng
    nrb = 16

    # present 1-port against absent 4-port candidates at 0 dB
    noise = AMPLITUDE
    present = m.Candidate(1, 2, 0, 0, 3, 4, 301)
    config = m.Config(nrb=nrb, crb_start=10, slot_idle=400, score_threshold=int(5 * noise ** 2),
                      candidates=candidates_table(present,
                                                  m.Candidate(1, 4, 1, 0, 6, 4, 302),
                                                  m.Candidate(1, 5, 1, 0, 0, 4, 303),
                                                  m.Candidate(1, 5, 2, 0, 8, 4, 304)))
    case.start(config)
    case.note('present 1-port candidate at 0 dB, absent 4-port candidates')
    air = Air(nrb, 10, noise=noise, data=0.0)
    air.signals = [Signal(present, Channel(rng, 1, taps=2, spread=0.002))]
    for slot in range(3):
        case.send(case.slot_symbols(air, slot, (4, 5, 9), first_idle=config.slot_idle + 600))
        header = last_detector(case)
        intent(pass_mask_of(header) == 1, 'only the present candidate passes at 0 dB')
    intent(len(case.pending()['rank']) == 2 * nrb, 'rank records of the 1-port candidate')
    case.check('0 dB detection')

    # CDM4 candidate present among others
    case.note('CDM4 detection')
    cdm4 = m.Candidate(1, 5, 2, 0, 4, 7, 555)
    config = m.replace(config, score_threshold=int(4 * AMPLITUDE ** 2),
                       candidates=candidates_table(cdm4, m.Candidate(1, 5, 1, 0, 4, 7, 555),
                                                   m.Candidate(1, 4, 1, 0, 6, 7, 555),
                                                   m.Candidate(1, 2, 0, 0, 1, 7, 555)))
    restart_with(case, config)
    air = Air(nrb, 10, noise=noise_for(15))
    air.signals = [Signal(cdm4, Channel(rng, 4))]
    for slot in (30, 31):
        case.send(case.slot_symbols(air, slot, (7, 8), first_idle=config.slot_idle + 600))
    intent(active_of(case.core.records['det'][-2][0][1]) == (0, 1), 'CDM4 candidate active')
    intent(len(case.pending()['rank']) == nrb, 'CDM4 rank records')
    case.check('CDM4 detection')

    # candidates that differ only in scrambling ID
    case.note('scrambling ID separation')
    right = m.Candidate(1, 3, 1, 0, 2, 6, 201)
    config = m.replace(config, score_threshold=int(10 * AMPLITUDE ** 2),
                       candidates=candidates_table(m.Candidate(1, 3, 1, 0, 2, 6, 200), right,
                                                   m.Candidate(1, 3, 1, 0, 2, 6, 712)))
    restart_with(case, config)
    air = Air(nrb, 10, noise=noise_for(15))
    air.signals = [Signal(right, Channel(rng, 2))]
    for slot in (40, 41, 42):
        case.send(case.slot_symbols(air, slot, (6,), first_idle=config.slot_idle + 600))
        header = last_detector(case)
        intent(pass_mask_of(header) == 2 and active_of(header) == (1, 1), 'right scrambling ID chosen')
    case.check('scrambling ID')

    # candidate sent every 10 slots: a rank record must follow its second occasion
    case.note('candidate every 10 slots')
    periodic = m.Candidate(1, 4, 1, 0, 6, 4, 33)
    config = m.replace(config, score_threshold=int(3 * AMPLITUDE ** 2), candidates=candidates_table(periodic))
    restart_with(case, config)
    for slot in range(21):
        air = Air(nrb, 10, noise=noise_for(20), data=0.5)
        if slot % 10 == 0:
            air.signals = [Signal(periodic, Channel(rng, 4))]
        case.send(case.slot_symbols(air, slot, (4, 7), first_idle=config.slot_idle + 600), wait=False)
        case.wait_stream()
    intent(rank_slots(case.pending()) == [10, 20], 'rank records at slots 10 and 20')
    case.check('periodic candidate')

    # A in slot 0 and B in slot 5 of every frame; then A stops and expires
    case.note('A in slot 0, B in slot 5; A stops after three frames')
    cand_a = m.Candidate(1, 2, 0, 0, 2, 3, 400)
    cand_b = m.Candidate(1, 3, 1, 0, 8, 3, 401)
    config = m.replace(config, hold_slots=3, candidates=candidates_table(cand_a, cand_b))
    restart_with(case, config)
    channel_a = Channel(rng, 1)
    channel_b = Channel(rng, 2)
    frame_slot = 0
    for frame in range(6):
        for slot in (0, 5):
            air = Air(nrb, 10, noise=noise_for(20))
            if slot == 0 and frame < 3:
                air.signals = [Signal(cand_a, channel_a, level=1.3)]
            if slot == 5:
                air.signals = [Signal(cand_b, channel_b)]
            case.send(case.slot_symbols(air, slot, (3, 8), first_idle=config.slot_idle + 600,
                                        frame_slot=80 * frame + slot))
    slots = [(r[0][1] >> 36) & 7 for r in case.pending()['rank']]
    intent(slots.count(0) == 2 * nrb and slots.count(1) >= nrb, 'A holds, then B takes over after expiry')
    case.check('alternating candidates')

    hold_below_misses(case, config)
    case.read_core(A['STATUS'])
    case.read(A['COUNTS_0'])
    case.read(A['COUNTS_1'])
    case.finish()
    return case


def hold_below_misses(case, config):
    """HOLD_SLOTS committed below the active candidate's miss count expires it at the next slot end."""
    rng = case.rng
    nrb = config.nrb
    cand_a = m.Candidate(1, 2, 0, 0, 1, 3, 410)
    cand_b = m.Candidate(1, 2, 0, 0, 7, 5, 411)
    config = m.replace(config, candidates=candidates_table(m.Candidate(1, 3, 1, 0, 4, 8, 412), cand_a, cand_b))
    strong = Signal(cand_a, Channel(rng, 1), level=1.4)
    weak = Signal(cand_b, Channel(rng, 1), level=0.9)
    slot = 50
    for start_hold, hold in ((0, 2), (40, 3)):
        case.note('A active, four misses at HOLD_SLOTS %d, then HOLD_SLOTS %d' % (start_hold, hold))
        config = m.replace(config, hold_slots=start_hold)
        restart_with(case, config)
        for present in [strong] + [weak] * 4:
            air = Air(nrb, config.crb_start, noise=noise_for(20), data=0.5)
            air.signals = [present]
            case.send(case.slot_symbols(air, slot, (3, 5, 8), first_idle=config.slot_idle + 600))
            slot += 1
            header = last_detector(case)
            intent(pass_mask_of(header) == 1 << (1 + (present is weak)), 'only the sent candidate passes')
            intent(active_of(header) == (1, 1), 'A held while it misses')
        intent(case.core.misses == 4 and hold < 4, 'new HOLD_SLOTS below four misses in a row')

        case.write(A['HOLD_SLOTS'], hold)
        case.commit()
        air = Air(nrb, config.crb_start, noise=noise_for(20), data=0.5)
        air.signals = [weak]
        case.send(case.slot_symbols(air, slot, (3, 5, 8), first_idle=config.slot_idle + 600))
        slot += 1
        intent(active_of(last_detector(case)) == (2, 1), 'B active at the first slot end after the commit')
        case.check('HOLD_SLOTS %d after four misses' % hold)


# ------------------------------------------------------------------
# backpressure
# ------------------------------------------------------------------

def run_backpressure():
    case = Case('backpressure', 'backpressure-2026', 'Result back-pressure over slot ends, buffer overflow, record drops.')
    rng = case.rng
    nrb = 16
    candidate = m.Candidate(1, 2, 0, 0, 5, 3, 97)
    config = m.Config(nrb=nrb, crb_start=1, slot_idle=300, score_threshold=int(4 * AMPLITUDE ** 2),
                      trs_enable=1, trs_k0=2, trs_l0=1, trs_slot=16, trs_nid=97,
                      candidates=candidates_table(candidate, m.Candidate(1, 3, 1, 1, 0, 8, 98)))
    case.start(config)
    channel = Channel(rng, 1)
    present = Air(nrb, 1, noise=noise_for(20))
    present.signals = [Signal(candidate, channel)]
    absent = Air(nrb, 1, noise=noise_for(20))
    absent.trs = (2, 1, 97, 16, Signal(None, Channel(rng, 1, taps=2)))
    gap = config.slot_idle + 600

    case.note('acquisition with res_tready high')
    case.send(case.slot_symbols(present, 0, (3, 8), first_idle=gap))
    case.check('acquisition')

    # Both buffers end up held by the stalled rank engine, so the third
    # occasion is lost. Three detector records fit beside four rank records.
    case.note('res_tready low: two occasions stall the rank engine, the third overflows')
    case.ready(1)
    for slot in (1, 2, 3):
        case.send(case.slot_symbols(present, slot, (3, 8), first_idle=gap))
    intent(case.core.counts[1] == 1, 'occasion overflow')
    case.command(EXPECT_SILENT, 0, 0, 3000)
    case.core.time += 3000
    case.read_core(A['COUNTS_0'])
    case.ready(0)
    intent(len(case.pending()['rank']) == 2 * nrb, 'two stalled occasions')
    case.check('stalled rank engine')
    case.read_core(A['COUNTS_0'])

    # Detector records alone fill the FIFO: six fit in 32 words, the rest and
    # the TRS record are dropped.
    case.note('res_tready low with no rank records: detector and TRS records dropped')
    case.ready(1)
    for slot in range(11, 19):
        case.send(case.slot_symbols(absent, slot, (1, 3, 5), first_idle=gap))
    intent(case.core.counts[3] == 3, 'two detector records and one TRS record dropped')
    case.read_core(A['COUNTS_1'])
    case.ready(0)
    case.check('dropped records')

    case.note('random res_tready with occasions in flight')
    case.ready(2, 3)
    for slot in range(20, 26):
        air = present if slot % 3 != 2 else absent
        case.send(case.slot_symbols(air, slot, (3, 8), first_idle=gap), wait=False)
        case.wait_stream()
    case.check('random res_tready')
    case.ready(0)
    case.read_core(A['COUNTS_0'])
    case.read(A['COUNTS_1'])
    case.finish()
    return case


# ------------------------------------------------------------------
# slots
# ------------------------------------------------------------------

def run_slots():
    case = Case('slots', 'slots-2026',
                'Slot ends, idle end, short and long symbols, reset in mid-symbol, counters at a slow restart.')
    rng = case.rng
    nrb = 8
    candidate = m.Candidate(1, 2, 0, 0, 3, 4, 808)
    table = candidates_table(candidate, m.Candidate(1, 3, 1, 0, 6, 9, 809))
    config = m.Config(auto=0, pinned=0, nrb=nrb, slot_idle=0, score_threshold=int(4 * AMPLITUDE ** 2),
                      candidates=table)
    case.start(config)
    channel = Channel(rng, 1)
    present = Air(nrb, 0, noise=noise_for(20))
    present.signals = [Signal(candidate, channel)]

    # Only symbol 4 of slot 0 in each frame: every slot ends at the next
    # frame's first beat. Pinned mode keeps the despreader choice fixed
    # across those back-to-back slot ends.
    case.note('only symbol 4 of slot 0 in each frame, SLOT_IDLE 0')
    symbols = []
    for frame in range(5):
        symbols += case.slot_symbols(present, 0, (4,), first_idle=8000, frame_slot=80 * frame)
    symbols += case.slot_symbols(present, 0, (13,), first_idle=20, frame_slot=80 * 4)
    case.send(symbols)
    records = case.pending()
    intent(len(records['det']) == 5 and len(records['rank']) == 5 * nrb, 'five slots with occasions')
    case.check('symbol 4 of slot 0')

    case.note('idle end of slot')
    config = m.replace(config, slot_idle=500)
    case.configure(config)
    symbols = case.slot_symbols(present, 1, (2, 4), first_idle=900, symbol_idle=400)
    symbols += case.slot_symbols(present, 2, (4, 6), first_idle=900, symbol_idle=300)
    symbols += case.slot_symbols(present, 2, (9,), first_idle=700)
    case.send(symbols)
    intent(len(case.pending()['det']) == 3, 'three idle slot ends')
    case.check('idle end')

    case.note('short, long and one-beat symbols')
    size = 12 * nrb
    # Drops stay out of slots whose occasion is claimed, except on the
    # occasion's own symbol, because the effect of another dropped symbol
    # on the occasion is not settled.
    symbols = case.slot_symbols(present, 5, (1, 7), first_idle=900, lengths={1: size - 5, 7: size + 9})
    symbols += case.slot_symbols(present, 6, (2, 4), first_idle=900, lengths={4: size - 1})
    symbols += case.slot_symbols(present, 7, (0, 9), first_idle=900, lengths={0: 1, 9: size + 1})
    symbols += case.slot_symbols(present, 8, (4,), first_idle=900)
    case.send(symbols)
    intent(case.core.counts[0] == 5 and case.core.counts[2] == 1, 'drops and incomplete occasions')
    intent(len(case.pending()['rank']) == nrb, 'occasion after the drops')
    case.check('wrong lengths')
    case.read_core(A['COUNTS_0'])
    case.read(A['COUNTS_1'])

    # The reset lands near beat 1,000 of a 3,276-beat symbol. The rest of that
    # symbol is discarded, and later symbols keep their RB alignment.
    case.note('core reset in mid-symbol at NRB 273')
    wide = m.Candidate(1, 2, 0, 1, 9, 6, 810)
    config = m.Config(nrb=273, crb_start=4, slot_idle=500, score_threshold=int(4 * AMPLITUDE ** 2),
                      candidates=candidates_table(wide))
    case.configure(config)
    air = Air(273, 4, noise=noise_for(20))
    air.signals = [Signal(wide, Channel(rng, 1))]
    cut = case.slot_symbols(air, 9, (3,), first_idle=900)
    after = case.slot_symbols(air, 9, (6,), first_idle=20)
    after += case.slot_symbols(air, 10, (8,), first_idle=1000)
    first = len(case.stream)
    lines = []
    for symbol in cut + after:
        lines.extend(case.stream_lines(symbol))
        case.cycles += int(symbol.idle.sum()) + symbol.beats
    case.stream.extend(lines)
    case.command(STREAM, 0, first, len(lines))
    cut[0].segment_start = True
    case.wait_core(900 + 1000)
    case.write(A['PLL_CONTROL'], PLL_DEFAULT)
    case.wait_apb(10)
    case.read(A['COUNTS_0'])
    case.read(A['STATUS'])
    case.after_core_reset()
    case.note('counters read at once after CORE_READY must already be cleared')
    case.pll_start(counts_at_ready=True)
    case.read(A['COUNTS_0'])
    case.clear()
    case.command(EXPECT_RESTART)
    case.need_flush = False
    for symbol in cut + after:
        case.core.feed(symbol)
    case.wait_stream()
    records = case.pending()
    intent(len(records['det']) == 2 and pass_mask_of(records['det'][0][0][1]) == 1, 'alignment kept')
    case.check('reset in mid-symbol')

    # REFDIV 127 and FBDIV 25 give a 41.3 ns core cycle. The first status
    # transfer after the apply then takes longer than one read every three
    # APB cycles, so the poll sees any CORE_READY raised ahead of it.
    case.note('dropped symbol, then a PLL restart with a slow core clock')
    case.send(case.slot_symbols(air, 11, (2,), first_idle=900, lengths={2: 1}))
    case.check('drop before the slow restart')
    intent(case.core.counts[0] == 1, 'one drop counted before the restart')
    case.read_core(A['COUNTS_0'])
    case.write(A['PLL_CONTROL'], PLL_DEFAULT)
    case.wait_apb(10)
    case.write(A['PLL_CONTROL'], PLL_SLOW)
    case.after_core_reset()
    case.pll_start(counts_at_ready=True)
    case.write(A['PLL_CONTROL'], PLL_SLOW)
    case.wait_apb(10)
    case.write(A['PLL_CONTROL'], PLL_DEFAULT)
    case.after_core_reset()
    case.pll_start()
    case.restart_checks()
    case.read_core(A['COUNTS_0'])
    case.read(A['COUNTS_1'])

    # The second occasion starts while the record of the first is still
    # being built: 0 or 100 cycles after the last beat of slot SLOT + 1, or
    # at that slot's end itself when it has no symbol 13.
    trs_slot = 50
    config = m.Config(auto=0, pinned=0, nrb=nrb, slot_idle=0, score_threshold=int(4 * AMPLITUDE ** 2),
                      trs_enable=1, trs_k0=1, trs_l0=2, trs_slot=trs_slot, trs_nid=505, candidates=table)
    case.configure(config)
    air = Air(nrb, 0, noise=noise_for(20))
    air.trs = (1, 2, 505, trs_slot, Signal(None, Channel(rng, 1, taps=2)))
    numbers = (2, 6, 13)
    for spacing, closed in ((0, True), (100, True), (20, False)):
        if closed:
            label = 'TRS occasions %d cycles apart' % spacing
        else:
            label = 'TRS occasions, slot SLOT + 1 ended by the next first beat'
        case.note(label)
        symbols = case.slot_symbols(air, trs_slot, numbers, first_idle=900)
        symbols += case.slot_symbols(air, trs_slot + 1, numbers if closed else numbers[:2], first_idle=20)
        second = len(symbols)
        symbols += case.slot_symbols(air, trs_slot, numbers, first_idle=spacing)
        symbols += case.slot_symbols(air, trs_slot + 1, numbers, first_idle=20)
        intent(int(symbols[second].idle[0]) < 300 and (symbols[second - 1].symbol == 13) == closed,
               'second occasion starts right after the first one ends')
        case.send(symbols)
        records = case.pending()
        intent(len(records['trs']) == 2 and len(records['det']) == 4, 'two TRS records')
        case.check(label)
    case.finish()
    return case


# ------------------------------------------------------------------
# config
# ------------------------------------------------------------------

ILLEGAL_CANDIDATES = [
    m.Candidate(1, 0, 0, 0, 0, 0, 1),      # no row 0
    m.Candidate(1, 6, 0, 0, 0, 0, 1),      # no row 6
    m.Candidate(1, 1, 1, 3, 0, 0, 1),      # row 1 has no CDM
    m.Candidate(1, 1, 0, 0, 0, 0, 1),      # row 1 needs density 3
    m.Candidate(1, 1, 0, 3, 4, 0, 1),      # row 1 K0 over 3
    m.Candidate(1, 2, 0, 3, 0, 0, 1),      # row 2 density 3
    m.Candidate(1, 2, 0, 0, 12, 0, 1),     # row 2 K0 over 11
    m.Candidate(1, 2, 0, 0, 0, 14, 1),     # L0 over 13
    m.Candidate(1, 3, 0, 0, 0, 0, 1),      # row 3 needs FD-CDM2
    m.Candidate(1, 3, 1, 0, 11, 0, 1),     # row 3 K0 over 10
    m.Candidate(1, 4, 1, 1, 0, 0, 1),      # row 4 density 0.5
    m.Candidate(1, 4, 1, 0, 9, 0, 1),      # row 4 K0 over 8
    m.Candidate(1, 4, 2, 0, 0, 0, 1),      # row 4 with CDM4
    m.Candidate(1, 5, 0, 0, 0, 0, 1),      # row 5 without CDM
    m.Candidate(1, 5, 3, 0, 0, 0, 1),      # CDM 3
    m.Candidate(1, 5, 1, 2, 0, 0, 1),      # row 5 density 0.5
    m.Candidate(1, 5, 2, 0, 11, 0, 1),     # row 5 K0 over 10
    m.Candidate(1, 5, 1, 0, 0, 13, 1),     # row 5 L0 over 12
]


def commit_in_slot(case, writes):
    """Commit requested while a slot is open, which stays open until the copy is done."""
    for name, value in writes:
        case.write(A[name], value)
    case.write(A['COMMIT'], 1)
    case.core.commit_pending(m.Config.from_registers(case.chip.registers))
    case.wait_core(COMMIT_CYCLES + 1000)
    case.read(A['COMMIT'])


def run_config():
    case = Case('config', 'config-2026', 'Register access, refused writes, commits, PLL divider rules.')
    rng = case.rng
    case.ready(0)

    case.note('core in reset: reset values, refused core accesses')
    case.read_reset_values(core_in_reset=True)
    case.write(A['COMMIT'], 1)
    case.write(A['COMMIT'], 0)
    case.write(A['CONTROL'], 0x11)
    case.read(A['CONTROL'])
    case.write(A['CONTROL'], 0x1)

    case.note('unmapped addresses and read-only registers')
    for address in (0x028, 0x02C, 0x038, 0x03C, 0x048, 0x0FC, 0x120, 0x200, 0xFFC):
        case.read(address)
        case.write(address, 0xFFFFFFFF)
    for name in ('ID', 'CAPABILITY', 'STATUS', 'COUNTS_0', 'COUNTS_1'):
        case.write(A[name], 0)
    case.read(A['ID'])

    case.note('PLL divider rules')
    case.write(A['PLL_CONTROL'], (PLL_DEFAULT & ~0x7F00) | (48 << 8) | 1)
    case.write(A['PLL_CONTROL'], (PLL_DEFAULT & ~0x03FF0000) | (500 << 16) | 1)
    case.read(A['PLL_CONTROL'])
    case.write(A['PLL_CONTROL'], (PLL_DEFAULT & ~0x7F00) | (48 << 8))
    case.read(A['PLL_CONTROL'])
    case.write(A['PLL_CONTROL'], (48 << 8) | (500 << 16))
    case.read(A['PLL_CONTROL'])
    case.write(A['PLL_CONTROL'], PLL_DEFAULT)
    case.read(A['PLL_CONTROL'])
    case.wait_apb(3)
    case.pll_start()
    case.write(A['PLL_CONTROL'], (PLL_DEFAULT & ~0x7F00) | (97 << 8) | 1)
    case.write(A['PLL_CONTROL'], (PLL_DEFAULT & ~0x03FF0000) | (624 << 16) | 1)
    case.write(A['PLL_CONTROL'], (PLL_DEFAULT & ~0x7F00) | (97 << 8))
    case.write(A['PLL_CONTROL'], PLL_ON)
    case.read(A['PLL_CONTROL'])
    case.read_core(A['STATUS'], 0x1FF)

    case.note('field ranges')
    for value in (0, 274, 0x1FF, 16 | (275 << 16), 16 | (0x1FF << 16)):
        case.write(A['BANDWIDTH'], value)
    case.write(A['BANDWIDTH'], 273 | (274 << 16))
    case.read(A['BANDWIDTH'])
    case.write(A['BANDWIDTH'], 1)
    case.read(A['BANDWIDTH'])
    for value in (1 | (10 << 4), 1 | (15 << 4), 1 | (79 << 8), 1 | (127 << 8)):
        case.write(A['TRS_CONFIG'], value)
    case.write(A['TRS_CONFIG'], 1 | (3 << 2) | (9 << 4) | (78 << 8) | (1023 << 16))
    case.read(A['TRS_CONFIG'])
    for index, candidate in enumerate(ILLEGAL_CANDIDATES):
        address = A['CANDIDATE_%d' % (index % 8)]
        case.write(address, candidate.encode())
        case.write(address, candidate.encode() & ~1)
        case.read(address)
    case.write(A['CANDIDATE_7'], 0xFFFFFFFE)
    case.read(A['CANDIDATE_7'])
    for name in ('SCORE_THRESHOLD', 'RANK_THRESHOLD', 'HOLD_SLOTS', 'SLOT_IDLE', 'CONTROL'):
        case.write(A[name], 0xFFFFFFFF)
        case.read(A[name])
    case.write(A['SCORE_THRESHOLD'] | 3, 0x12345678)
    case.read(A['SCORE_THRESHOLD'] | 2)

    # configuration A: slot ends only on symbol 13 or the next slot
    nrb = 12
    first = m.Candidate(1, 3, 1, 0, 4, 5, 61)
    second = m.Candidate(1, 2, 0, 2, 9, 8, 62)
    config_a = m.Config(auto=0, pinned=0, nrb=nrb, crb_start=7, slot_idle=0,
                        score_threshold=int(4 * AMPLITUDE ** 2), hold_slots=4, rank_threshold=0x800,
                        candidates=candidates_table(first))
    config_b = m.Config(auto=0, pinned=0, nrb=nrb, crb_start=8, slot_idle=400,
                        score_threshold=int(3 * AMPLITUDE ** 2), hold_slots=4,
                        candidates=candidates_table(first, second))
    case.note('configuration A')
    case.configure(config_a)
    for name in m.COMMITTED:
        case.read(A[name])
    air = Air(nrb, 7, noise=noise_for(20))
    air.signals = [Signal(first, Channel(rng, 2))]
    case.send(case.slot_symbols(air, 1, (5, 13), first_idle=200))
    case.check('configuration A')

    # A commit while a slot is open waits for the slot end, so BUSY stays high
    # and every committed register is refused meanwhile.
    case.note('commit while a slot is open')
    case.send(case.slot_symbols(air, 2, (3, 5), first_idle=400))
    case.write_config(config_b)
    case.write(A['COMMIT'], 1)
    case.core.commit_pending(m.Config.from_registers(case.chip.registers))
    case.read(A['COMMIT'])
    case.read(A['STATUS'], 0x7)
    for name in m.COMMITTED + ['COMMIT']:
        case.write(A[name], case.chip.registers.get(name, 1))
    case.write(A['PLL_CONTROL'], PLL_ON)
    case.wait_core(COMMIT_CYCLES + 1000)
    case.read(A['COMMIT'])
    air_b = Air(nrb, 8, noise=noise_for(20))
    air_b.signals = [Signal(first, air.signals[0].channel),
                     Signal(second, Channel(rng, 1), level=1.3)]
    case.send(case.slot_symbols(air, 2, (13,), first_idle=20))
    case.poll(A['COMMIT'], 1, 0)
    case.chip.commit_done()
    case.send(case.slot_symbols(air_b, 3, (5, 8), first_idle=600))
    records = case.pending()
    intent(len(records['det']) == 2 and pass_mask_of(records['det'][1][0][1]) & 2, 'configuration B applied')
    case.check('commit at slot end')

    # ROW 1 with K0 3 puts the occasion's last RE on the last beat of symbol
    # 13, so the next slot's first beat follows the last RB at once.
    case.note('commit changes PINNED in an open slot, next slot at once')
    narrow = 4
    comb = m.Candidate(1, 1, 0, 3, 3, 13, 71)
    group = m.Candidate(1, 5, 1, 0, 2, 9, 72)
    table = candidates_table(m.Candidate(), comb, *[m.Candidate()] * 4, group)
    config_c = m.Config(auto=0, pinned=1, nrb=narrow, crb_start=11, slot_idle=0,
                        score_threshold=int(4 * AMPLITUDE ** 2), candidates=table)
    case.configure(config_c)
    intent(comb.l0 == 13 and comb.k0 + m.RE_OFFSETS[1][-1][0] == 11, 'last RE on the last beat')
    air = Air(narrow, 11, noise=noise_for(25))
    air.signals = [Signal(comb, Channel(rng, 1))]
    numbers = (0, 4, 5, 9, 10, 12)
    case.send(case.slot_symbols(air, 30, numbers, first_idle=600))
    commit_in_slot(case, [('CONTROL', 6 << 4)])
    air_c = Air(narrow, 11, noise=noise_for(25))
    air_c.signals = [Signal(group, Channel(rng, 4))]
    symbols = case.slot_symbols(air, 30, (13,), first_idle=20)
    symbols += case.slot_symbols(air_c, 31, numbers + (13,), first_idle=0)
    case.send(symbols)
    case.poll(A['COMMIT'], 1, 0)
    case.chip.commit_done()
    records = case.pending()
    candidates = [(r[0][1] >> 36) & 7 for r in records['rank']]
    intent(candidates == [1] * narrow + [6] * narrow, 'occasions of candidates 1 and 6 in turn')
    case.check('PINNED changed at the slot end')

    # In automatic mode the active candidate keeps its index while commits
    # rewrite its pattern, so that each next slot follows another row.
    case.note('active candidate rewritten in open slots, next slot at once')
    nrb = 6
    chain = (comb, m.Candidate(1, 2, 0, 0, 11, 13, 83), m.Candidate(1, 5, 2, 0, 4, 7, 84))
    intent(all(c.l0 == 13 and c.k0 + m.RE_OFFSETS[c.row][-1][0] == 11 for c in chain[:2]),
           'each rewritten occasion ends on the last beat')
    config_d = m.Config(nrb=nrb, crb_start=2, slot_idle=0, score_threshold=int(4 * AMPLITUDE ** 2),
                        candidates=candidates_table(m.Candidate(), comb))
    restart_with(case, config_d)
    airs = []
    for candidate, level in zip(chain, (1.0, 1.5, 1.0)):
        air = Air(nrb, 2, noise=noise_for(25))
        air.signals = [Signal(candidate, Channel(rng, candidate.ports), level=level)]
        airs.append(air)
    case.send(case.slot_symbols(airs[0], 60, (0, 13), first_idle=600))
    intent(active_of(last_detector(case)) == (1, 1), 'candidate 1 active')
    case.send(case.slot_symbols(airs[0], 61, (0,), first_idle=600))
    for step in (1, 2):
        commit_in_slot(case, [('CANDIDATE_1', chain[step].encode())])
        symbols = case.slot_symbols(airs[step - 1], 60 + step, (13,), first_idle=20)
        numbers = (0,) if step == 1 else (0,) + chain[2].symbols + (13,)
        symbols += case.slot_symbols(airs[step], 61 + step, numbers, first_idle=0)
        case.send(symbols)
        case.poll(A['COMMIT'], 1, 0)
        case.chip.commit_done()
    records = case.pending()
    slots = [(r[0][1] >> 52) & 0x7F for r in records['rank']]
    intent(slots == [61] * nrb + [62] * nrb + [63] * nrb, 'occasions of rows 1, 2 and 5 in turn')
    case.check('active candidate rewritten at the slot ends')

    # The next slot starts within 64 cycles of the change, so its despreader
    # may follow either candidate. It holds no symbol of either pattern and
    # gives the same records both ways.
    case.note('active candidate changed by the detector, next slot at once')
    dense = m.Candidate(1, 2, 0, 0, 6, 5, 82)
    config_e = m.Config(nrb=nrb, crb_start=2, slot_idle=300, score_threshold=int(4 * AMPLITUDE ** 2),
                        candidates=candidates_table(m.Candidate(), comb, dense))
    restart_with(case, config_e)
    gap = config_e.slot_idle + 600
    channel = Channel(rng, 1)
    air = Air(nrb, 2, noise=noise_for(25))
    air.signals = [Signal(comb, channel, level=0.7)]
    case.send(case.slot_symbols(air, 40, (0, 13), first_idle=gap))
    intent(active_of(last_detector(case)) == (1, 1), 'candidate 1 active')
    both = Air(nrb, 2, noise=noise_for(25))
    both.signals = [Signal(comb, channel, level=0.7), Signal(dense, Channel(rng, 1), level=2.5)]
    symbols = case.slot_symbols(both, 41, (0, 5, 13), first_idle=gap)
    quiet = (1, 3)
    intent(not set(quiet) & set(comb.symbols + dense.symbols), 'next slot holds neither pattern')
    symbols += case.slot_symbols(Air(nrb, 2, noise=noise_for(25)), 42, quiet, first_idle=0)
    case.send(symbols)
    records = case.pending()
    header = records['det'][1][0][1]
    intent(pass_mask_of(header) == 6 and active_of(header) == (2, 1), 'candidate 2 made active')
    intent(len(records['rank']) == nrb and rank_slots(records) == [41], 'occasion of candidate 1')
    case.check('active candidate changed by the detector')

    case.read_core(A['STATUS'])
    case.read(A['COUNTS_0'])
    case.read(A['COUNTS_1'])
    case.finish()
    return case


# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

def send_with_reset(case, before, cut, after, reset):
    """Stream before + cut + after; the reset lands in the middle of cut."""
    symbols = list(before) + list(cut) + list(after)
    if case.need_flush:
        symbols.insert(0, flush_symbol())
        case.need_flush = False
    first = len(case.stream)
    for symbol in symbols:
        case.stream.extend(case.stream_lines(symbol))
        case.cycles += int(symbol.idle.sum()) + symbol.beats
    case.command(STREAM, 0, first, len(case.stream) - first)
    symbols[0].segment_start = True
    head = len(symbols) - len(cut) - len(after)
    target = sum(int(s.idle.sum()) + s.beats for s in symbols[:head])
    target += int(cut[0].idle[0]) + (int(cut[0].idle[1:].sum()) + cut[0].beats) // 2
    for symbol in symbols[:head]:
        case.core.feed(symbol)
    case.wait_core(target)
    reset()
    case.need_flush = False
    for symbol in symbols[head:]:
        case.core.feed(symbol)
    case.wait_stream()


def trs_slots(case, air, first_slot, l0, gap):
    symbols = case.slot_symbols(air, first_slot, (l0, l0 + 4), first_idle=gap)
    symbols += case.slot_symbols(air, first_slot + 1, (l0, l0 + 4), first_idle=gap)
    return symbols


def run_reset_core():
    case = Case('reset_core', 'reset-core-2026', 'PLL disable in mid-traffic; core resets in every word of a record.')
    rng = case.rng
    nrb = 12
    candidate = m.Candidate(1, 3, 1, 0, 6, 6, 150)
    config = m.Config(nrb=nrb, crb_start=20, slot_idle=300, hold_slots=8, rank_threshold=0x200,
                      score_threshold=int(2.5 * AMPLITUDE ** 2), trs_enable=1, trs_k0=1, trs_l0=3,
                      trs_slot=40, trs_nid=150,
                      candidates=candidates_table(m.Candidate(1, 2, 0, 0, 0, 9, 151), candidate))
    case.start(config)
    air = Air(nrb, 20, noise=noise_for(20), data=0.5)
    air.signals = [Signal(candidate, Channel(rng, 2))]
    air.trs = (1, 3, 150, 40, Signal(None, Channel(rng, 1, taps=2)))
    gap = config.slot_idle + 300

    case.note('traffic on the committed configuration')
    for slot in (38, 39):
        case.send(case.slot_symbols(air, slot, (3, 6, 7), first_idle=gap))
    case.send(trs_slots(case, air, 40, 3, gap))
    intent(len(case.pending()['trs']) == 1, 'TRS record')
    case.check('before the PLL restart')

    # The PLL stops in the middle of a stretched symbol; after relock the
    # core runs on the committed configuration without a new commit.
    case.note('PLL disable and enable in mid-traffic')
    before = case.slot_symbols(air, 41, (3, 6, 7), first_idle=gap)
    cut = case.slot_symbols(air, 42, (3,), first_idle=gap, beat_idle={3: 5})

    def restart():
        case.write(A['PLL_CONTROL'], PLL_DEFAULT)
        case.wait_apb(10)
        case.read(A['STATUS'])
        case.read(A['COUNTS_1'])
        case.after_core_reset()
        case.pll_start()
        case.restart_checks()

    after = case.slot_symbols(air, 42, (6, 7), first_idle=1500)
    after += case.slot_symbols(air, 43, (3, 6, 7), first_idle=gap)
    after += trs_slots(case, air, 40, 3, gap)
    send_with_reset(case, before, cut, after, restart)
    records = case.pending()
    intent(len(records['rank']) == nrb and len(records['trs']) == 1, 'results after relock')
    case.check('after the PLL restart')
    case.read_core(A['STATUS'])

    # Records wait in the FIFO, then leave while the PLL is disabled at
    # staggered times, so that the reset falls in each word in turn.
    case.note('PLL disable during records leaving at random rate')
    for offset in range(16):
        case.ready(1)
        case.send(trs_slots(case, air, 40, 3, gap))
        case.wait_core(1000)
        intent(case.pending_count() == 3, 'two detector and one TRS record waiting')
        case.command(RES_READY, 0, 8, 2)
        case.core.set_ready_low(False)
        case.wait_apb(offset)
        case.write(A['PLL_CONTROL'], PLL_DEFAULT)
        case.wait_apb(10)
        case.after_core_reset()
        case.pll_start()
        case.restart_checks()
        case.ready(0)
        case.send(case.slot_symbols(air, 44, (6,), first_idle=gap))
        case.check('restart %d' % offset)

    # rst_n cuts the records leaving at full rate, one core cycle apart
    case.note('rst_n during records leaving at full rate')
    for offset in range(19):
        case.ready(1)
        case.send(trs_slots(case, air, 40, 3, gap))
        case.wait_core(1000)
        case.ready(0)
        case.wait_core(offset)
        case.chip_reset(RESET_CHIP)
        case.read(A['PLL_CONTROL'])
        case.after_core_reset(config)
        case.pll_start()
        case.restart_checks()
        case.send(case.slot_symbols(air, 44, (6,), first_idle=gap))
        case.check('chip reset %d' % offset)

    case.read_core(A['COUNTS_0'])
    case.read(A['COUNTS_1'])
    case.finish()
    return case


def reset_model(case, which):
    if which & RESET_CHIP:
        case.chip.chip_reset()
    else:
        case.chip.apb_reset()


def write_at_release(case, which, length_ps, name, value):
    """Reset placed so that a write's setup phase ends at the first rising
    edge of apb_pclk after the release and its access phase at the next."""
    minimum_ps = 100000 if which & RESET_CHIP else 2 * APB_PERIOD_PS
    intent(length_ps >= minimum_ps and length_ps % APB_PERIOD_PS == 0, 'placed reset of its minimum length')
    intent(value != m.RESET_VALUES[name], 'a lost write shows as the reset value')
    case.command(RESET, which, RESET_PLACED, length_ps)
    case.cycles += length_ps // 1250
    reset_model(case, which)
    intent(case.chip.write(A[name], value) == 0, 'write accepted once served')
    case.command(APB_WRITE, A[name] | APB_AT_ONCE, 0, value)
    case.cycles += APB_CORE_CYCLES


# The setup phase ends at the second rising edge of apb_pclk after the reset
# falls, so a reset of four periods holds at least one access cycle.
def write_during_reset(case, which, length_ps, name, value):
    intent(length_ps >= 4 * APB_PERIOD_PS, 'access phase while the reset is asserted')
    intent(value != m.RESET_VALUES[name], 'a lost write shows as the reset value')
    case.command(RESET, which, RESET_NO_WAIT, length_ps)
    case.cycles += length_ps // 1250
    reset_model(case, which)
    intent(case.write(A[name], value) == 0, 'write accepted once served')


def run_reset_apb():
    case = Case('reset_apb', 'reset-apb-2026', 'APB reset in mid-traffic and in each cycle of a configuration transfer.')
    rng = case.rng
    nrb = 8
    cand_a = m.Candidate(1, 2, 0, 1, 1, 5, 260)
    cand_b = m.Candidate(1, 4, 1, 0, 2, 5, 261)
    # Pinned mode keeps the despreader choice independent of detector state
    # carried across commits.
    config_1 = m.Config(auto=0, pinned=0, nrb=nrb, crb_start=2, slot_idle=300,
                        score_threshold=int(4 * AMPLITUDE ** 2), candidates=candidates_table(cand_a, cand_b))
    config_2 = m.Config(auto=0, pinned=0, nrb=nrb, crb_start=3, slot_idle=350, rank_threshold=0x100,
                        score_threshold=int(3 * AMPLITUDE ** 2), hold_slots=5,
                        candidates=candidates_table(cand_a, m.replace(cand_b, k0=6)))
    case.start(config_1)
    air = Air(nrb, 2, noise=noise_for(20))
    air.signals = [Signal(cand_a, Channel(rng, 1), level=1.3)]
    gap = 1000

    case.note('traffic on configuration 1')
    case.send(case.slot_symbols(air, 0, (5, 9), first_idle=gap))
    case.check('configuration 1')

    # The core keeps configuration 1 while the APB registers return to reset values
    case.note('APB reset in mid-traffic')
    symbols = []
    for slot in range(1, 5):
        # room for the previous occasion's rank records before the next claim
        symbols += case.slot_symbols(air, slot, (5, 9), first_idle=nrb * m.RB_WORST_CYCLES + m.RANK_LATENCY)
    case.send(symbols, wait=False)
    case.wait_core(1500)
    case.chip_reset(RESET_APB, 20000)
    case.read(A['CONTROL'])
    case.read_reset_values(core_in_reset=False)
    case.read(A['STATUS'], 0x3)
    case.wait_stream()
    records = case.pending()
    carrying = len(m.carrying_rbs(cand_a.density, nrb, config_1.crb_start))
    intent(len(records['det']) == 4 and len(records['rank']) == 4 * carrying, 'core kept its configuration')
    case.check('after the APB reset')
    case.read_core(A['STATUS'])
    case.read(A['COUNTS_0'])

    # Software writes its configuration again after each APB reset. The core
    # takes either copy while the stream is stopped, so only the last commit
    # is checked with traffic.
    case.note('APB reset in each cycle of a configuration transfer')
    offsets = list(range(12)) + [16, 24, 40, 100, 600]
    for number, offset in enumerate(offsets):
        config = (config_2, config_1)[number % 2]
        case.write_config(config)
        intent(case.write(A['COMMIT'], 1) == 0, 'commit accepted')
        case.wait_apb(offset)
        case.chip_reset(RESET_APB, 20000)
        case.read(A['COMMIT'])
        case.read(A['SCORE_THRESHOLD'])
        case.configure(config)
        slot = 10 + number
        this = Air(nrb, config.crb_start, noise=noise_for(20))
        this.signals = [Signal(cand_a, air.signals[0].channel, level=1.3)]
        case.send(case.slot_symbols(this, slot, (5, 9), first_idle=gap))
        case.check('transfer cut at APB cycle %d' % offset)
    case.read_core(A['COUNTS_0'])
    case.read(A['COUNTS_1'])

    case.note('write in the first APB cycle after an APB reset')
    write_at_release(case, RESET_APB, 20000, 'CONTROL', 0x31)
    case.read(A['CONTROL'])

    case.note('write started during an APB reset')
    write_during_reset(case, RESET_APB, 50000, 'CONTROL', 0x21)
    case.read(A['CONTROL'])
    case.finish()
    return case


def run_reset_chip():
    case = Case('reset_chip', 'reset-chip-2026', 'rst_n at its minimum length, alone and with apb_presetn.')
    rng = case.rng
    nrb = 8
    candidate = m.Candidate(1, 5, 1, 0, 3, 8, 700)
    config = m.Config(nrb=nrb, crb_start=5, slot_idle=300, score_threshold=int(4 * AMPLITUDE ** 2),
                      candidates=candidates_table(candidate, m.Candidate(1, 2, 0, 1, 0, 8, 701)))
    air = Air(nrb, 5, noise=noise_for(20))
    air.signals = [Signal(candidate, Channel(rng, 4))]
    gap = 1000

    case.note('rst_n from the initial state, then every reset value')
    case.ready(0)
    case.chip_reset(RESET_CHIP)
    case.read(A['ID'])
    case.read_reset_values(core_in_reset=True)

    case.note('write in the first APB cycle after rst_n')
    write_at_release(case, RESET_CHIP, 100000, 'CONTROL', 0x51)
    case.read(A['CONTROL'])

    case.note('write started during rst_n')
    write_during_reset(case, RESET_CHIP, 100000, 'CONTROL', 0x41)
    case.read(A['CONTROL'])
    case.start(config)
    case.send(case.slot_symbols(air, 0, (8, 9), first_idle=gap))
    case.send(case.slot_symbols(air, 1, (8, 9), first_idle=gap))
    case.check('first start')

    for which, label in ((RESET_BOTH, 'rst_n with apb_presetn'), (RESET_CHIP, 'rst_n alone')):
        case.note('%s while idle' % label)
        case.chip_reset(which)
        case.read(A['PLL_CONTROL'])
        case.read_reset_values(core_in_reset=True)
        case.write_config(config)
        case.pll_start()
        case.restart_checks()
        case.send(case.slot_symbols(air, 2, (8, 9), first_idle=gap))
        case.send(case.slot_symbols(air, 3, (8, 9), first_idle=gap))
        case.check('after %s' % label)

        # The rest of the cut symbol is discarded once the core is back
        case.note('%s in mid-traffic' % label)
        before = case.slot_symbols(air, 4, (8, 9), first_idle=gap)
        cut = case.slot_symbols(air, 5, (8,), first_idle=gap, beat_idle={8: 7})

        def reset(which=which):
            case.chip_reset(which)
            case.read(A['STATUS'])
            case.read_reset_values(core_in_reset=True)
            case.write_config(config)
            case.pll_start()
            case.restart_checks()

        after = case.slot_symbols(air, 5, (9,), first_idle=20)
        after += case.slot_symbols(air, 6, (8, 9), first_idle=gap)
        after += case.slot_symbols(air, 7, (8, 9), first_idle=gap)
        send_with_reset(case, before, cut, after, reset)
        records = case.pending()
        intent(len(records['det']) == 3 and len(records['rank']) == 2 * nrb, 'traffic after the reset')
        case.check('after %s in mid-traffic' % label)

    case.read_core(A['STATUS'])
    case.read(A['COUNTS_0'])
    case.read(A['COUNTS_1'])
    case.finish()
    return case


# ------------------------------------------------------------------
# random
# ------------------------------------------------------------------

def random_candidate(rng):
    row, cdm = list(m.LEGAL)[rng.integers(len(m.LEGAL))]
    _, densities, k0_max, l0_max = m.LEGAL[(row, cdm)]
    return m.Candidate(1, row, cdm, int(rng.choice(densities)), int(rng.integers(k0_max + 1)),
                       int(rng.integers(l0_max + 1)), int(rng.integers(1024)))


def despreader_candidate(case):
    config = case.core.config
    if not config.auto:
        return config.candidates[config.pinned]
    if case.core.active_valid:
        return config.candidates[case.core.active]
    return None


def run_random():
    case = Case('random', 'random-2026', 'Random configurations and traffic.')
    rng = case.rng
    case.start(m.Config(nrb=8, slot_idle=300))
    for epoch in range(4):
        nrb = int(rng.integers(8, 17))
        crb_start = int(rng.integers(0, 275))
        table = [random_candidate(rng) for _ in range(int(rng.integers(2, 9)))]
        valid = [c for c, candidate in enumerate(table) if candidate.valid]
        trs_enable = int(rng.random() < 0.6)
        config = m.Config(auto=int(rng.random() < 0.75), pinned=int(rng.choice(valid)), nrb=nrb,
                          crb_start=crb_start, score_threshold=int(rng.uniform(4.5, 6.0) * AMPLITUDE ** 2),
                          rank_threshold=int(rng.integers(0x100, 0x4000)),
                          hold_slots=int(rng.choice([0, 1, 2, 3, 8, 32])),
                          slot_idle=int(rng.integers(200, 600)), trs_enable=trs_enable,
                          trs_k0=int(rng.integers(4)), trs_l0=int(rng.integers(10)),
                          trs_slot=int(rng.integers(0, 60)), trs_nid=int(rng.integers(1024)),
                          candidates=candidates_table(*table))
        # A core reset between epochs keeps the active candidate of one table
        # from carrying over into the next.
        case.note('epoch %d' % epoch)
        restart_with(case, config)
        mode = int(rng.choice([0, 2]))
        case.ready(mode, int(rng.integers(1, 5)) if mode == 2 else 0)

        channels = [Channel(rng, candidate.ports, rank=int(rng.integers(1, candidate.ports + 1)))
                    for candidate in table]
        trs_signal = Signal(None, Channel(rng, 1, taps=2), level=0.7)
        slot = config.trs_slot - int(rng.integers(0, 3)) if trs_enable else int(rng.integers(0, 70))
        slot = max(slot, 0)
        for _ in range(int(rng.integers(5, 9))):
            air = Air(nrb, crb_start, noise=noise_for(float(rng.uniform(5, 30))), data=float(rng.uniform(0.3, 1.0)))
            if trs_enable:
                air.trs = (config.trs_k0, config.trs_l0, config.trs_nid, config.trs_slot, trs_signal)
            numbers = set(int(x) for x in rng.choice(14, size=int(rng.integers(1, 4)), replace=False))
            for index, candidate in enumerate(table):
                if rng.random() < 0.45:
                    air.signals.append(Signal(candidate, channels[index], level=rng.uniform(0.9, 1.2)))
                    numbers |= set(candidate.symbols)
            if trs_enable and slot in (config.trs_slot, config.trs_slot + 1) and rng.random() < 0.9:
                numbers |= {config.trs_l0, config.trs_l0 + 4}
            numbers = sorted(numbers)

            # wrong lengths only where they cannot touch a claimed occasion
            lengths = {}
            follow = despreader_candidate(case)
            for number in numbers:
                if rng.random() < 0.08:
                    if follow is None or follow.l0 not in numbers or number == follow.l0:
                        lengths[number] = int(12 * nrb + rng.choice([-7, -1, 1, 5]))
            gap = config.slot_idle + int(rng.integers(250, 900))
            case.send(case.slot_symbols(air, slot, numbers, first_idle=gap, lengths=lengths,
                                        symbol_idle=int(rng.integers(0, 40))))
            slot = (slot + int(rng.integers(1, 3))) % 80
        case.check('epoch %d' % epoch)
        case.read_core(A['STATUS'])
        case.read(A['COUNTS_0'])
        case.read(A['COUNTS_1'])
    case.ready(0)
    case.finish()
    return case


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

RUNS = [run_workload, run_patterns, run_detect, run_backpressure, run_slots, run_config,
        run_reset_core, run_reset_apb, run_reset_chip, run_random]


def main():
    parser = argparse.ArgumentParser(description='Write the testbench case files.')
    parser.add_argument('--out', default=CASES_DIR)
    parser.add_argument('runs', nargs='*')
    arguments = parser.parse_args()
    total_bytes = 0
    total_cycles = 0
    print('%-13s %9s %9s %9s %11s %10s' % ('run', 'commands', 'stream', 'expect', 'bytes', 'cycles'))
    for run in RUNS:
        name = run.__name__[4:]
        if arguments.runs and name not in arguments.runs:
            continue
        case = run()
        sizes = case.write_files(arguments.out)
        size = sum(s[1] for s in sizes.values())
        total_bytes += size
        total_cycles += case.cycles
        print('%-13s %9d %9d %9d %11d %10d' % (name, sizes['commands.hex'][0], sizes['stream.hex'][0],
                                              sizes['expect.hex'][0], size, case.cycles))
    print('%-13s %9s %9s %9s %11d %10d' % ('total', '', '', '', total_bytes, total_cycles))
    return 0


if __name__ == '__main__':
    sys.exit(main())
