#!/usr/bin/env python3
"""Reference model of PMEM: bank mapping, pass schedules, pairing buffer and expected data."""

import argparse
import sys
import time
from collections import OrderedDict
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

COEFFS = 4096
WORDS = 2048
PAIRS = 1024
BANKS = 8
ROWS = 256
BEATS = 256
FILL_BEATS = 512
FILL_LANES = 4
SLOTS = 16
STAGES = 12
RING = 2 * COEFFS
LO, HI = 0, 1

FORWARD = "forward"
INVERSE = "inverse"
AUTOMORPHISM = "automorphism"

# Pipeline offsets in core cycles from the issue of a beat (accept cycle + n)
PORT_DELAY = 8
READ_BANK_DELAY = 3
WRITE_BANK_DELAY = 3

PAIR_DEPTH = 26
PAIR_DEPTH_MIN = 16
PAIR_DEPTH_MAX = 26
LATENCY_MAX = 24
PLANNED_LATENCY = 6
MIN_SLACK = 128

REPO = Path(__file__).resolve().parent.parent
DOC_PATH = REPO / "doc" / "bank_mapping.rst"


# Bank mapping

def bank_of(word):
    return (word & 7) ^ (((word >> 10) & 1) << 2)


def row_of(word):
    return (word >> 3) & 255


def column_of(bank):
    return bank % 4


def to_banks(coefficients):
    """Lay a 4,096-coefficient vector into one copy: memory[bank, row, half]."""
    words = np.arange(WORDS)
    memory = np.zeros((BANKS, ROWS, 2), dtype=np.uint64)
    memory[bank_of(words), row_of(words), LO] = coefficients[2 * words]
    memory[bank_of(words), row_of(words), HI] = coefficients[2 * words + 1]
    return memory


def from_banks(memory):
    words = np.arange(WORDS)
    coefficients = np.zeros(COEFFS, dtype=np.uint64)
    coefficients[2 * words] = memory[bank_of(words), row_of(words), LO]
    coefficients[2 * words + 1] = memory[bank_of(words), row_of(words), HI]
    return coefficients


# NTT pass schedules

@dataclass
class Schedule:
    kind: str
    read_word: np.ndarray
    read_row: np.ndarray
    write_word: np.ndarray
    write_row: np.ndarray
    read_bank: np.ndarray
    read_half: np.ndarray
    write_lo_slot: np.ndarray
    write_hi_slot: np.ndarray


def beat_words(kind, n):
    """Words read and written by NTT beat n, in butterfly order."""
    i = np.arange(4)
    p = np.arange(8)
    if kind == FORWARD:
        return np.concatenate([4 * n + i, 1024 + 4 * n + i]), 8 * n + p
    return 8 * n + p, np.concatenate([4 * n + i, 1024 + 4 * n + i])


def ntt_schedule(kind):
    n = np.arange(BEATS)[:, None]
    bank = np.arange(BANKS)[None, :]
    column = bank % 4
    top = (bank >> 2) == (n % 2)
    upper = 4 * (n >= 128)
    half_word = np.where(top, 4 * n + column, 1024 + 4 * n + column)
    half_row = np.where(top, n >> 1, 128 + (n >> 1))
    lane_word = 8 * n + (bank ^ upper)
    lane_row = np.broadcast_to(n, (BEATS, BANKS))
    slot = np.arange(SLOTS)[None, :]

    if kind == FORWARD:
        # slot 4c+j: T.lo, B.lo, T.hi, B.hi with T = 4(n%2)+c
        slot_top = 4 * (n % 2) + slot // 4
        read_bank = np.where(slot % 2 == 0, slot_top, slot_top ^ 4)
        read_half = (slot // 2) % 2
        lane = bank ^ upper
        return Schedule(kind, half_word, half_row, lane_word, lane_row,
                        read_bank, np.broadcast_to(read_half, (BEATS, SLOTS)),
                        2 * lane, 2 * lane + 1)

    read_bank = (slot // 2) ^ upper
    read_half = np.broadcast_to(slot % 2, (BEATS, SLOTS))
    write_lo_slot = 4 * column + np.where(top, 0, 1)
    return Schedule(kind, lane_word, lane_row, half_word, half_row,
                    read_bank, read_half, write_lo_slot, write_lo_slot + 2)


def fill_schedule():
    """Fill or drain beat c, lane j: word, bank and row, each (512, 4)."""
    c = np.arange(FILL_BEATS)[:, None]
    lane = np.arange(FILL_LANES)[None, :]
    word = 4 * c + lane
    bank = (4 * (c % 2) + lane) ^ (4 * (c >= 256))
    row = np.broadcast_to(c >> 1, (FILL_BEATS, FILL_LANES))
    return word, bank, row


def slot_coefficients(kind, n):
    """Coefficient index carried by each slot of beat n, read side and write-back side."""
    k = 8 * n + np.arange(8)
    read = np.empty(SLOTS, dtype=np.int64)
    write = np.empty(SLOTS, dtype=np.int64)
    if kind == FORWARD:
        read[0::2], read[1::2] = k, k + 2048
        write[0::2], write[1::2] = 2 * k, 2 * k + 1
    else:
        read[0::2], read[1::2] = 2 * k, 2 * k + 1
        write[0::2], write[1::2] = k, k + 2048
    return read, write


# Modular arithmetic and the transform

def is_prime(value):
    if value < 2:
        return False
    bases = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37)
    for p in bases:
        if value % p == 0:
            return value == p
    d, r = value - 1, 0
    while d % 2 == 0:
        d //= 2
        r += 1
    for a in bases:
        x = pow(a, d, value)
        if x in (1, value - 1):
            continue
        for _ in range(r - 1):
            x = x * x % value
            if x == value - 1:
                break
        else:
            return False
    return True


def find_prime():
    """Largest prime below 2^32 with q = 1 mod 8192, and psi of order 8192."""
    q = ((2**32 - 1) // RING) * RING + 1
    while not is_prime(q):
        q -= RING
    base = 2
    while pow(base, (q - 1) // 2, q) != q - 1:
        base += 1
    psi = pow(base, (q - 1) // RING, q)
    return q, psi, base


Q, PSI, PSI_BASE = find_prime()


def bit_reverse(value, bits=STAGES):
    value = np.asarray(value)
    result = np.zeros_like(value)
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


def power_table(root, q):
    table = np.empty(RING, dtype=np.uint64)
    value = 1
    for i in range(RING):
        table[i] = value
        value = value * root % q
    return table


def negate(x, q):
    x = np.asarray(x, dtype=np.uint64)
    return np.where(x == 0, np.uint64(0), np.uint64(q) - x)


def mulmod(a, b, q):
    return (np.asarray(a, dtype=np.uint64) * np.asarray(b, dtype=np.uint64)) % np.uint64(q)


def twiddle_exponent(stage, k):
    span = 1 << (stage - 1)
    return bit_reverse(span + (np.asarray(k) % span))


def direct_ntt(x, q=Q, psi=PSI):
    """X_i = sum_j x_j psi^((2 brv(i) + 1) j), evaluated directly."""
    powers = power_table(psi, q)
    x = np.asarray(x, dtype=np.uint64)
    j = np.arange(COEFFS, dtype=np.int64)
    result = np.empty(COEFFS, dtype=np.uint64)
    block = 256
    for start in range(0, COEFFS, block):
        i = np.arange(start, start + block)
        exponent = ((2 * bit_reverse(i) + 1)[:, None] * j[None, :]) % RING
        terms = (powers[exponent] * x[None, :]) % np.uint64(q)
        result[start:start + block] = terms.sum(axis=1, dtype=np.uint64) % np.uint64(q)
    return result


def butterfly_forward(a, b, w, q):
    t = mulmod(w, b, q)
    return (a + t) % np.uint64(q), (a + np.uint64(q) - t) % np.uint64(q)


def butterfly_inverse(u, v, w_inverse, q):
    half = np.uint64((q + 1) // 2)
    top = mulmod((u + v) % np.uint64(q), half, q)
    bottom = mulmod(mulmod((u + np.uint64(q) - v) % np.uint64(q), w_inverse, q), half, q)
    return top, bottom


def forward_stage(x, stage, q=Q, psi=PSI):
    powers = power_table(psi, q)
    k = np.arange(COEFFS // 2)
    w = powers[twiddle_exponent(stage, k)]
    top, bottom = butterfly_forward(x[k], x[k + 2048], w, q)
    y = np.empty(COEFFS, dtype=np.uint64)
    y[2 * k], y[2 * k + 1] = top, bottom
    return y


def inverse_stage(y, stage, q=Q, psi=PSI):
    powers = power_table(psi, q)
    k = np.arange(COEFFS // 2)
    w_inverse = powers[(RING - twiddle_exponent(stage, k)) % RING]
    top, bottom = butterfly_inverse(y[2 * k], y[2 * k + 1], w_inverse, q)
    x = np.empty(COEFFS, dtype=np.uint64)
    x[k], x[k + 2048] = top, bottom
    return x


def south_read_slots(memory, kind):
    """Slot values on bf_rd_data for every beat of an NTT stage: (256, 16)."""
    schedule = ntt_schedule(kind)
    n = np.arange(BEATS)[:, None]
    bank = np.arange(BANKS)[None, :]
    bank_words = memory[bank, schedule.read_row]
    return bank_words[n, schedule.read_bank, schedule.read_half]


def ntt_pass_through_banks(memory, kind, stage, q=Q, psi=PSI):
    """One NTT stage through bank rows, both crossbars and the butterflies."""
    schedule = ntt_schedule(kind)
    n = np.arange(BEATS)[:, None]
    bank = np.arange(BANKS)[None, :]
    slots = south_read_slots(memory, kind)

    powers = power_table(psi, q)
    k = 8 * n + np.arange(8)[None, :]
    a, b = slots[:, 0::2], slots[:, 1::2]
    if kind == FORWARD:
        top, bottom = butterfly_forward(a, b, powers[twiddle_exponent(stage, k)], q)
    else:
        top, bottom = butterfly_inverse(a, b, powers[(RING - twiddle_exponent(stage, k)) % RING], q)
    results = np.empty((BEATS, SLOTS), dtype=np.uint64)
    results[:, 0::2], results[:, 1::2] = top, bottom

    output = np.zeros_like(memory)
    written = np.zeros((BANKS, ROWS), dtype=np.int64)
    output[bank, schedule.write_row, LO] = results[n, schedule.write_lo_slot]
    output[bank, schedule.write_row, HI] = results[n, schedule.write_hi_slot]
    np.add.at(written, (np.broadcast_to(bank, (BEATS, BANKS)), schedule.write_row), 1)
    return output, bool((written == 1).all())


# Automorphism

def galois_constants(g):
    h = pow(int(g), -1, RING)
    e = (h - 1) // 2
    stride = e % PAIRS
    zeros = 10 if stride == 0 else (stride & -stride).bit_length() - 1
    return h, e, stride, 1 << zeros


def automorphism_pairs(g):
    """Pair index m_c for every beat and column (256, 4), from the slot formulas."""
    _, _, stride, chains = galois_constants(g)
    n = np.arange(BEATS)[:, None]
    if chains == 1:
        s = np.arange(4)[None, :]
        m = (4 * n + s) * stride
    elif chains == 2:
        r = np.array([0, 1, 0, 1])[None, :]
        s = np.array([0, 0, 1, 1])[None, :]
        m = r + (2 * n + s) * stride
    elif chains == 4:
        m = np.arange(4)[None, :] + n * stride
    else:
        length = PAIRS // chains
        m = 4 * (n // length) + np.arange(4)[None, :] + (n % length) * stride
    m = m % PAIRS
    return m[:, np.argsort(m[0] % 4)]


def pair_increment(g):
    """Start value per column, step and group length of the incremental form."""
    _, _, stride, chains = galois_constants(g)
    column = np.arange(4)
    if chains == 1:
        start = ((column * stride) % 4) * stride % PAIRS
    elif chains == 2:
        start = column % 2 + (column // 2) * stride
    else:
        start = column.copy()
    if chains <= 4:
        return start, (4 // chains) * stride % PAIRS, 0
    return start, stride, PAIRS // chains


def automorphism_pairs_incremental(galois):
    """Incremental form for an array of g: (len(galois), 256, 4)."""
    forms = [pair_increment(g) for g in galois]
    start = np.array([form[0] for form in forms])
    step = np.array([form[1] for form in forms])[:, None]
    length = np.array([form[2] for form in forms])[:, None]
    pairs = np.empty((len(galois), BEATS, 4), dtype=np.int64)
    pairs[:, 0] = start
    for n in range(1, BEATS):
        extra = np.where((length > 0) & (n % np.maximum(length, 1) == 0), 4, 0)
        pairs[:, n] = (pairs[:, n - 1] + step + extra) % PAIRS
    return pairs


def automorphism_reads(pairs):
    """Word read by each bank: m_c or m_c + 1024, whichever lies in the bank."""
    bank = np.arange(BANKS)
    m = pairs[..., bank % 4]
    return np.where(m % 8 == bank, m, m + PAIRS)


def automorphism_destinations(word, g):
    t = (word * g) % 4096
    u = (2 * t + g) % RING
    return t & 2047, t >> 11, (u >> 1) & 2047, u >> 12


def automorphism_reference(x, g, q=Q):
    i = np.arange(COEFFS)
    t = (i * int(g)) % RING
    y = np.empty(COEFFS, dtype=np.uint64)
    y[t % COEFFS] = np.where(t >= COEFFS, negate(x, q), x)
    return y


def automorphism_through_banks(memory, g, q=Q):
    words = automorphism_reads(automorphism_pairs(g))
    lo_word, lo_negate, hi_word, hi_negate = automorphism_destinations(words, g)
    source = memory[bank_of(words), row_of(words)]
    lo = np.where(lo_negate == 1, negate(source[..., LO], q), source[..., LO])
    hi = np.where(hi_negate == 1, negate(source[..., HI], q), source[..., HI])
    output = np.zeros_like(memory)
    output[bank_of(lo_word), row_of(lo_word), LO] = lo
    output[bank_of(hi_word), row_of(hi_word), HI] = hi
    return output


# Pairing buffer, automorphism pass

def automorphism_occupancy(lo_word, hi_word):
    """Entry counts of every destination bank, cycle by cycle, for a stack of passes.

    lo_word and hi_word are (G, 256, 8) destinations by source bank. Returns the peak
    entries, the peak of entries waiting for a partner, the complete entries left after the last
    beat (one drains per cycle) and a consistency flag, each (G, 8).
    """
    passes = lo_word.shape[0]
    beat = np.repeat(np.arange(BEATS), BANKS)[None, :].repeat(passes, axis=0)
    lo_beat = np.empty((passes, WORDS), dtype=np.int64)
    hi_beat = np.empty((passes, WORDS), dtype=np.int64)
    np.put_along_axis(lo_beat, lo_word.reshape(passes, -1), beat, axis=1)
    np.put_along_axis(hi_beat, hi_word.reshape(passes, -1), beat, axis=1)

    lo_arrival = np.empty_like(lo_word)
    hi_arrival = np.empty_like(hi_word)
    np.put_along_axis(lo_arrival, bank_of(lo_word), lo_word, axis=2)
    np.put_along_axis(hi_arrival, bank_of(hi_word), hi_word, axis=2)
    partner_of_lo = np.take_along_axis(hi_beat, lo_arrival.reshape(passes, -1), axis=1).reshape(lo_word.shape)
    partner_of_hi = np.take_along_axis(lo_beat, hi_arrival.reshape(passes, -1), axis=1).reshape(hi_word.shape)

    n = np.arange(BEATS)[None, :, None]
    merges = (partner_of_lo < n).astype(np.int64) + (partner_of_hi < n)
    opened = (partner_of_lo > n).astype(np.int64) + (partner_of_hi > n)
    complete = lo_arrival == hi_arrival

    ready = np.zeros((passes, BANKS), dtype=np.int64)
    waiting = np.zeros_like(ready)
    written = np.zeros_like(ready)
    peak = np.zeros_like(ready)
    peak_waiting = np.zeros_like(ready)
    # The write choice sees only entries complete at the start of the cycle, so an entry that a
    # merge completes is written one cycle later at the earliest. That gives the larger count.
    for cycle in range(BEATS):
        held_write = ready > 0
        ready -= held_write
        ready += complete[:, cycle] & held_write
        written += held_write | complete[:, cycle]
        ready += merges[:, cycle]
        waiting += opened[:, cycle] - merges[:, cycle]
        peak = np.maximum(peak, ready + waiting)
        peak_waiting = np.maximum(peak_waiting, waiting)
    consistent = (waiting == 0) & (written + ready == ROWS)
    return peak, peak_waiting, ready, consistent


def simulate_automorphism_bank(g, bank, memory, q=Q):
    """Entry-level simulation of one destination bank. Returns peak entries and rows written."""
    words = automorphism_reads(automorphism_pairs(g))
    lo_word, lo_negate, hi_word, hi_negate = automorphism_destinations(words, g)
    source = memory[bank_of(words), row_of(words)]
    arrivals = []
    for n in range(BEATS):
        incoming = []
        for source_bank in range(BANKS):
            if bank_of(lo_word[n, source_bank]) == bank:
                value = source[n, source_bank, LO]
                value = int(negate(value, q)) if lo_negate[n, source_bank] else int(value)
                incoming.append((int(row_of(lo_word[n, source_bank])), LO, value))
            if bank_of(hi_word[n, source_bank]) == bank:
                value = source[n, source_bank, HI]
                value = int(negate(value, q)) if hi_negate[n, source_bank] else int(value)
                incoming.append((int(row_of(hi_word[n, source_bank])), HI, value))
        arrivals.append(incoming)

    held = OrderedDict()
    rows = {}
    peak = 0
    cycle = 0
    while cycle < BEATS or held:
        incoming = {}
        for row, half, value in (arrivals[cycle] if cycle < BEATS else []):
            incoming.setdefault(row, [None, None])[half] = value

        # macro write: oldest complete held entry, else a complete arrival
        ready = next((row for row, entry in held.items() if None not in entry), None)
        if ready is not None:
            entry = held.pop(ready)
            rows.setdefault(ready, []).append(tuple(entry))
        else:
            direct = next((row for row, entry in incoming.items()
                           if row not in held and None not in entry), None)
            if direct is not None:
                rows.setdefault(direct, []).append(tuple(incoming.pop(direct)))

        for row, entry in incoming.items():
            if row in held:
                held[row] = [new if new is not None else old for new, old in zip(entry, held[row])]
            else:
                held[row] = entry
        peak = max(peak, len(held))
        cycle += 1
    return peak, rows


# Pairing buffer, NTT stages

def gate_count(previous_accept, latency, decision):
    """Write-backs the exact gate counts as late in a decision cycle."""
    issue = previous_accept + np.arange(BEATS)
    pin = issue + PORT_DELAY + latency
    not_received = pin >= decision
    first_read = decision + 1 + READ_BANK_DELAY
    in_pipeline_late = ~not_received & (pin + WRITE_BANK_DELAY >= first_read)
    not_issued = issue > decision
    return int((not_received | in_pipeline_late | not_issued).sum())


@dataclass
class NttRun:
    kinds: list
    latency: int
    depth: int
    accepts: list = field(default_factory=list)
    gate_counts: list = field(default_factory=list)
    stalls: list = field(default_factory=list)
    peaks: list = field(default_factory=list)
    held_for_destination: list = field(default_factory=list)
    peak: int = 0
    forwarded: int = 0
    overflow: bool = False
    data_ok: bool = True

    @property
    def ntt_cycles(self):
        return self.accepts[-1] + BEATS - self.accepts[0]


def simulate_ntt(kinds, latency, depth=PAIR_DEPTH, banks=range(BANKS), gate=True):
    """Back-to-back NTT passes on one polynomial through the exact gate and the bank rules."""
    run = NttRun(list(kinds), latency, depth)

    # accept cycles
    run.accepts.append(0)
    for _ in kinds[1:]:
        previous = run.accepts[-1]
        decision = previous + BEATS - 1
        first = gate_count(previous, latency, decision)
        count = first
        while gate and count > depth:
            decision += 1
            count = gate_count(previous, latency, decision)
        run.gate_counts.append(first)
        run.stalls.append(decision + 1 - (previous + BEATS))
        run.accepts.append(decision + 1)

    schedules = {kind: ntt_schedule(kind) for kind in set(kinds)}
    boundary_peaks = np.zeros(len(kinds), dtype=np.int64)
    boundary_held = np.zeros(len(kinds), dtype=np.int64)
    for bank in banks:
        reads = {}
        arrivals = {}
        for index, kind in enumerate(kinds):
            source = index % 2
            schedule = schedules[kind]
            for n in range(BEATS):
                issue = run.accepts[index] + n
                reads[issue + READ_BANK_DELAY] = (source, int(schedule.read_row[n, bank]), index)
                arrivals[issue + PORT_DELAY + latency + WRITE_BANK_DELAY] = (
                    1 - source, int(schedule.write_row[n, bank]), index + 1)

        memory = [[0] * ROWS, [-1] * ROWS]
        held = [OrderedDict(), OrderedDict()]
        last = max(arrivals)
        boundary = 0
        cycle = 0
        while cycle <= last or held[0] or held[1]:
            while boundary + 1 < len(kinds) and cycle >= run.accepts[boundary + 1]:
                boundary += 1
            if boundary and cycle == run.accepts[boundary] + READ_BANK_DELAY:
                destination = 1 - boundary % 2
                boundary_held[boundary] = max(boundary_held[boundary], len(held[destination]))

            # Cycles count in the bank input register. Reads and writes both reach the macro one
            # cycle later, so the arbitration below is per macro access.
            busy = None
            read = reads.get(cycle)
            if read is not None:
                macro, row, expected = read
                if row in held[macro]:
                    token = held[macro].pop(row)
                    memory[macro][row] = token
                    run.forwarded += 1
                else:
                    token = memory[macro][row]
                if token != expected:
                    run.data_ok = False
                busy = macro

            arrival = arrivals.get(cycle)
            for macro in (0, 1):
                if macro == busy:
                    continue
                if held[macro]:
                    row, token = held[macro].popitem(last=False)
                    memory[macro][row] = token
                elif arrival is not None and arrival[0] == macro:
                    memory[macro][arrival[1]] = arrival[2]
                    arrival = None
            if arrival is not None:
                held[arrival[0]][arrival[1]] = arrival[2]

            occupancy = len(held[0]) + len(held[1])
            boundary_peaks[boundary] = max(boundary_peaks[boundary], occupancy)
            cycle += 1

        final = len(kinds) % 2
        if any(token != len(kinds) for token in memory[final]):
            run.data_ok = False

    run.peaks = [int(value) for value in boundary_peaks[1:]]
    run.held_for_destination = [int(value) for value in boundary_held[1:]]
    run.peak = int(boundary_peaks.max())
    run.overflow = run.peak > depth
    return run


FORWARD_RUN = [FORWARD] * STAGES
INVERSE_RUN = [INVERSE] * STAGES
MIXED_RUN = [FORWARD, FORWARD, INVERSE, INVERSE, FORWARD, INVERSE, FORWARD, FORWARD,
             INVERSE, FORWARD, INVERSE, INVERSE]


# Proofs

@dataclass
class Result:
    name: str
    ok: bool
    detail: str
    failures: list = field(default_factory=list)


def prove_mapping(bank=None, row=None):
    bank = bank or bank_of
    row = row or row_of
    words = np.arange(WORDS)
    places = bank(words) * ROWS + row(words)
    failures = []
    if len(np.unique(places)) != WORDS:
        failures.append("two words share a bank and row")
    low, high = words[:PAIRS], words[PAIRS:]
    if not (bank(high) == bank(low) ^ 4).all():
        failures.append("words w and w+1024 are not four banks apart")
    return Result("mapping", not failures, "2048 words on 8 banks x 256 rows, w and w+1024 four banks apart", failures)


def prove_ntt_schedule(kind, bank=None):
    bank = bank or bank_of
    schedule = ntt_schedule(kind)
    failures = []
    read_count = np.zeros(WORDS, dtype=np.int64)
    write_count = np.zeros(WORDS, dtype=np.int64)
    for n in range(BEATS):
        reads, writes = beat_words(kind, n)
        read_count[reads] += 1
        write_count[writes] += 1
        if len(set(bank(reads).tolist())) != BANKS:
            failures.append(f"beat {n}: read bank conflict")
        if len(set(bank(writes).tolist())) != BANKS:
            failures.append(f"beat {n}: write bank conflict")

        # per-bank closed form
        if sorted(schedule.read_word[n].tolist()) != sorted(reads.tolist()) or \
                sorted(schedule.write_word[n].tolist()) != sorted(writes.tolist()):
            failures.append(f"beat {n}: bank words differ from the beat's words")
        for word, rows in ((schedule.read_word[n], schedule.read_row[n]),
                           (schedule.write_word[n], schedule.write_row[n])):
            if not (bank(word) == np.arange(BANKS)).all() or not (row_of(word) == rows).all():
                failures.append(f"beat {n}: bank or row rule disagrees with the mapping")

        # slots against butterfly coefficients
        read_coefficient, write_coefficient = slot_coefficients(kind, n)
        carried = 2 * schedule.read_word[n][schedule.read_bank[n]] + schedule.read_half[n]
        if not (carried == read_coefficient).all():
            failures.append(f"beat {n}: read slot carries the wrong coefficient")
        lo = write_coefficient[schedule.write_lo_slot[n]]
        hi = write_coefficient[schedule.write_hi_slot[n]]
        if not ((lo == 2 * schedule.write_word[n]).all() and (hi == 2 * schedule.write_word[n] + 1).all()):
            failures.append(f"beat {n}: write slot lands in the wrong word or half")
    if not ((read_count == 1).all() and (write_count == 1).all()):
        failures.append("a word is not read or written exactly once")
    return Result(f"{kind} schedule", not failures,
                  "256 beats, 8 distinct banks read and written each beat, slots carry butterfly k = 8n+p",
                  failures)


def prove_fill_schedule(bank=None):
    bank = bank or bank_of
    word, lanes_bank, row = fill_schedule()
    failures = []
    if not (lanes_bank == bank(word)).all() or not (row == row_of(word)).all():
        failures.append("fill bank or row rule disagrees with the mapping")
    for c in range(FILL_BEATS):
        if len(set(bank(word[c]).tolist())) != FILL_LANES:
            failures.append(f"fill beat {c}: bank conflict")
    if not (bank(word) % 4 == np.arange(FILL_LANES)).all():
        failures.append("a fill lane leaves its column")
    if sorted(word.ravel().tolist()) != list(range(WORDS)):
        failures.append("fill does not cover every word once")
    return Result("fill and drain schedule", not failures,
                  "512 beats, 4 distinct banks each, lane j stays in column j", failures)


def read_beat_of(kind):
    beat = np.empty(WORDS, dtype=np.int64)
    for n in range(BEATS):
        beat[beat_words(kind, n)[0]] = n
    return beat


def write_beat_of(kind):
    beat = np.empty(WORDS, dtype=np.int64)
    for n in range(BEATS):
        beat[beat_words(kind, n)[1]] = n
    return beat


def boundary_slack():
    """Smallest read-after-write distance in beats for each pair of NTT stage kinds."""
    slack = {}
    for first in (FORWARD, INVERSE):
        for second in (FORWARD, INVERSE):
            slack[(first, second)] = int((BEATS + read_beat_of(second) - write_beat_of(first)).min())
    return slack


def prove_boundary_slack():
    slack = boundary_slack()
    failures = [f"{a} then {b}: {value} beats" for (a, b), value in slack.items() if value < MIN_SLACK]
    detail = ", ".join(f"{a[0].upper()}{b[0].upper()} {value}" for (a, b), value in slack.items())
    return Result("stage boundary slack", not failures, f"minimum beats from write to read: {detail}", failures)


@dataclass
class AutomorphismSummary:
    galois: np.ndarray
    chains: np.ndarray
    peak: np.ndarray
    peak_waiting: np.ndarray
    tail: np.ndarray
    lo_sources: np.ndarray
    hi_sources: np.ndarray
    failures: list


def analyse_automorphisms(galois=None, q=Q, seed=1, bank=None, chunk=512):
    """Every check of the automorphism pass, vectorized over g."""
    bank = bank or bank_of
    galois = np.arange(1, RING, 2) if galois is None else np.asarray(galois)
    rng = np.random.default_rng(seed)
    x = rng.integers(0, q, COEFFS, dtype=np.uint64)
    x[:8] = 0
    failures = []
    peak = np.zeros(len(galois), dtype=np.int64)
    peak_waiting = np.zeros(len(galois), dtype=np.int64)
    tail = np.zeros(len(galois), dtype=np.int64)
    chains = np.array([galois_constants(g)[3] for g in galois])
    lo_sources = np.zeros((BANKS, BANKS), dtype=bool)
    hi_sources = np.zeros((BANKS, BANKS), dtype=bool)
    bank_index = np.arange(BANKS)

    for start in range(0, len(galois), chunk):
        block = galois[start:start + chunk]
        g = block[:, None, None].astype(np.int64)
        count = len(block)

        # beat order
        pairs = np.stack([automorphism_pairs(value) for value in block])
        if not (pairs == automorphism_pairs_incremental(block)).all():
            failures.append("incremental pair form differs from the slot formulas")
        if not (pairs % 4 == np.arange(4)).all():
            failures.append("a pair lands in the wrong column")
        if not (np.sort(pairs.reshape(count, -1), axis=1) == np.arange(PAIRS)).all():
            failures.append("a pass does not read every pair exactly once")

        # reads
        words = automorphism_reads(pairs)
        read_banks = bank(words)
        if not (np.sort(read_banks, axis=2) == bank_index).all():
            failures.append("read bank conflict")
        if not (read_banks == bank_index).all():
            failures.append("bank read rule disagrees with the mapping")

        # destinations
        lo_word, lo_negate, hi_word, hi_negate = automorphism_destinations(words, g)
        if not ((lo_word == (words * g) % WORDS).all() and
                (hi_word == (words * g + (g - 1) // 2) % WORDS).all()):
            failures.append("t/u destinations differ from the word-pair form")
        lo_banks, hi_banks = bank(lo_word), bank(hi_word)
        if not ((np.sort(lo_banks, axis=2) == bank_index).all() and
                (np.sort(hi_banks, axis=2) == bank_index).all()):
            failures.append("a destination bank gets other than one lo and one hi half in a beat")
        if not ((np.sort(lo_word.reshape(count, -1), axis=1) == np.arange(WORDS)).all() and
                (np.sort(hi_word.reshape(count, -1), axis=1) == np.arange(WORDS)).all()):
            failures.append("a destination half is not written exactly once")

        # data against the index map
        lo_value = np.where(lo_negate == 1, negate(x[2 * words], q), x[2 * words])
        hi_value = np.where(hi_negate == 1, negate(x[2 * words + 1], q), x[2 * words + 1])
        result = np.zeros((count, COEFFS), dtype=np.uint64)
        np.put_along_axis(result, (2 * lo_word).reshape(count, -1), lo_value.reshape(count, -1), axis=1)
        np.put_along_axis(result, (2 * hi_word + 1).reshape(count, -1), hi_value.reshape(count, -1), axis=1)
        index = (np.arange(COEFFS)[None, :] * block[:, None]) % RING
        expected = np.zeros((count, COEFFS), dtype=np.uint64)
        source = np.broadcast_to(x, (count, COEFFS))
        np.put_along_axis(expected, index % COEFFS, np.where(index >= COEFFS, negate(source, q), source), axis=1)
        if not (result == expected).all():
            failures.append("destination data differs from the coefficient index map")

        # write crossbar sources
        source_bank = np.broadcast_to(bank_index, lo_banks.shape)
        lo_sources |= np.bincount((lo_banks * BANKS + source_bank).ravel(), minlength=64).reshape(8, 8) > 0
        hi_sources |= np.bincount((hi_banks * BANKS + source_bank).ravel(), minlength=64).reshape(8, 8) > 0

        # pairing buffer, which needs one lo and one hi arrival per bank and beat
        if failures:
            continue
        block_peak, block_waiting, block_tail, consistent = automorphism_occupancy(lo_word, hi_word)
        if not consistent.all():
            failures.append("pairing buffer does not drain to empty with every word written once")
        peak[start:start + count] = block_peak.max(axis=1)
        peak_waiting[start:start + count] = block_waiting.max(axis=1)
        tail[start:start + count] = block_tail.max(axis=1)

    return AutomorphismSummary(galois, chains, peak, peak_waiting, tail, lo_sources, hi_sources, sorted(set(failures)))


def crossbar_selects(summary=None):
    """Sources used by each south slot and each bank half, per pass kind."""
    read = {}
    write = {}
    for kind in (FORWARD, INVERSE):
        schedule = ntt_schedule(kind)
        read[kind] = [sorted(set(zip(schedule.read_bank[:, s].tolist(), schedule.read_half[:, s].tolist())))
                      for s in range(SLOTS)]
        write[kind] = {}
        for b in range(BANKS):
            write[kind][(b, LO)] = sorted(set(schedule.write_lo_slot[:, b].tolist()))
            write[kind][(b, HI)] = sorted(set(schedule.write_hi_slot[:, b].tolist()))
    if summary is not None:
        write[AUTOMORPHISM] = {}
        for b in range(BANKS):
            write[AUTOMORPHISM][(b, LO)] = np.flatnonzero(summary.lo_sources[b]).tolist()
            write[AUTOMORPHISM][(b, HI)] = np.flatnonzero(summary.hi_sources[b]).tolist()
    word, lanes_bank, _ = fill_schedule()
    lanes = {j: sorted(set(lanes_bank[:, j].tolist())) for j in range(FILL_LANES)}
    return read, write, lanes


def sample_galois(summary):
    """One g per chain count, plus the worst g."""
    picks = {}
    for g, chains in zip(summary.galois.tolist(), summary.chains.tolist()):
        picks.setdefault(chains, g)
    picks = sorted(set(picks.values()) | {int(summary.galois[np.argmax(summary.peak)]), 3, 4097})
    return picks


def prove_automorphism_buffer(summary, q=Q, seed=2):
    """Entry-level simulation of every bank for sample g, against the vectorized counts."""
    rng = np.random.default_rng(seed)
    x = rng.integers(0, q, COEFFS, dtype=np.uint64)
    memory = to_banks(x)
    failures = []
    for g in sample_galois(summary):
        expected = to_banks(automorphism_reference(x, g, q))
        worst = 0
        for b in range(BANKS):
            peak, rows = simulate_automorphism_bank(g, b, memory, q)
            worst = max(worst, peak)
            if sorted(rows) != list(range(ROWS)) or any(len(writes) != 1 for writes in rows.values()):
                failures.append(f"g = {g}, bank {b}: a row is not written exactly once")
            elif any(tuple(int(v) for v in expected[b, row]) != rows[row][0] for row in rows):
                failures.append(f"g = {g}, bank {b}: wrong data written")
        index = int(np.flatnonzero(summary.galois == g)[0])
        if worst != summary.peak[index]:
            failures.append(f"g = {g}: entry-level peak {worst}, counted peak {summary.peak[index]}")
    return failures


def ntt_occupancy_table(depths=(PAIR_DEPTH_MIN, PAIR_DEPTH, BEATS), latencies=range(LATENCY_MAX + 1)):
    rows = []
    for latency in latencies:
        row = {"latency": latency}
        for depth in depths:
            row[depth] = simulate_ntt(FORWARD_RUN, latency, depth)
        rows.append(row)
    return rows


def largest_latency_without_stall(table, depth):
    best = -1
    for row in table:
        if row[depth].ntt_cycles != STAGES * BEATS:
            break
        best = row["latency"]
    return best


def prove_ntt_buffer(table):
    """Failures, and whether every boundary of every order sees the forward run's figures."""
    failures = []
    alike = True
    by_latency = {row["latency"]: row for row in table}
    for row in table:
        for depth, run in row.items():
            if depth == "latency":
                continue
            tag = f"L_bf {run.latency}, depth {depth}"
            if not run.data_ok:
                failures.append(f"{tag}: a read returned stale data or the final copy is wrong")
            if run.overflow:
                failures.append(f"{tag}: {run.peak} entries exceed the depth")
            if any(run.held_for_destination):
                failures.append(f"{tag}: entries still held for the next destination copy")
            if any(peak > count for peak, count in zip(run.peaks, run.gate_counts)):
                failures.append(f"{tag}: more entries than the gate counted")
            alike &= len(set(run.peaks)) == 1 and len(set(run.gate_counts)) == 1
    for name, kinds in (("inverse", INVERSE_RUN), ("mixed", MIXED_RUN)):
        for latency in range(LATENCY_MAX + 1):
            run = simulate_ntt(kinds, latency, PAIR_DEPTH_MIN, banks=(0, 5))
            if not run.data_ok or run.overflow or any(run.held_for_destination):
                failures.append(f"{name} stages, L_bf {latency}: data, overflow or held-entry failure")
            forward = by_latency[latency][PAIR_DEPTH_MIN]
            alike &= run.peaks == forward.peaks and run.gate_counts == forward.gate_counts
    for depth in range(PAIR_DEPTH_MIN, PAIR_DEPTH_MAX + 1):
        run = simulate_ntt(FORWARD_RUN, PLANNED_LATENCY, depth, banks=(0,))
        if run.ntt_cycles != STAGES * BEATS or not run.data_ok:
            failures.append(f"depth {depth}, L_bf {PLANNED_LATENCY}: {run.ntt_cycles} cycles")
    ungated = simulate_ntt(FORWARD_RUN, LATENCY_MAX, PAIR_DEPTH_MIN, gate=False)
    if not ungated.overflow:
        failures.append("without the gate the buffer should overflow at L_bf = 24")
    return failures, alike


def prove_transform(q=Q, psi=PSI, seed=3):
    failures = []
    if not is_prime(q) or (q - 1) % RING or pow(psi, RING // 2, q) != q - 1:
        failures.append("q or psi is wrong")
    rng = np.random.default_rng(seed)
    x = rng.integers(0, q, COEFFS, dtype=np.uint64)
    reference = direct_ntt(x, q, psi)

    y = x.copy()
    for stage in range(1, STAGES + 1):
        y = forward_stage(y, stage, q, psi)
    if not (y == reference).all():
        failures.append("twelve forward stages differ from the direct negacyclic NTT")
    z = y.copy()
    for stage in range(STAGES, 0, -1):
        z = inverse_stage(z, stage, q, psi)
    if not (z == x).all():
        failures.append("inverse stages 12 down to 1 do not return the input")

    # through the banks
    memory = to_banks(x)
    for stage in range(1, STAGES + 1):
        memory, once = ntt_pass_through_banks(memory, FORWARD, stage, q, psi)
        if not once:
            failures.append(f"forward stage {stage}: a bank row is not written exactly once")
    if not (from_banks(memory) == reference).all():
        failures.append("forward stages through the banks differ from the direct NTT")
    for stage in range(STAGES, 0, -1):
        memory, once = ntt_pass_through_banks(memory, INVERSE, stage, q, psi)
        if not once:
            failures.append(f"inverse stage {stage}: a bank row is not written exactly once")
    if not (from_banks(memory) == x).all():
        failures.append("inverse stages through the banks do not return the input")
    return failures


def prove_fill_drain_data(seed=4):
    """Fill lanes into the banks and drain them back, with the port bit layout."""
    rng = np.random.default_rng(seed)
    x = rng.integers(0, 2**32, COEFFS, dtype=np.uint64)
    word, lanes_bank, row = fill_schedule()
    memory = np.zeros((BANKS, ROWS, 2), dtype=np.uint64)
    drained = np.zeros(COEFFS, dtype=np.uint64)
    for c in range(FILL_BEATS):
        port = sum(int(x[8 * c + i]) << (32 * i) for i in range(8))
        for j in range(FILL_LANES):
            lane = (port >> (64 * j)) & (2**64 - 1)
            memory[lanes_bank[c, j], row[c, j]] = (lane & 0xFFFFFFFF, lane >> 32)
    for c in range(FILL_BEATS):
        for j in range(FILL_LANES):
            drained[8 * c + 2 * j: 8 * c + 2 * j + 2] = memory[lanes_bank[c, j], row[c, j]]
    failures = []
    if not (memory == to_banks(x)).all():
        failures.append("filled copy differs from the bank mapping")
    if not (drained == x).all():
        failures.append("drain does not return the filled coefficients")
    return failures


def format_sources(sources):
    names = []
    for source in sources:
        if isinstance(source, tuple):
            names.append(f"{source[0]}.{'lo' if source[1] == LO else 'hi'}")
        else:
            names.append(str(source))
    return " ".join(names)


def run_check():
    started = time.time()
    results = []

    # A proof that raises is a failed proof, never a skipped one.
    def attempt(name, proof):
        try:
            return proof()
        except Exception as error:
            results.append(Result(name, False, "raised an exception", [f"{type(error).__name__}: {error}"]))
            return None

    def record(name, detail, failures):
        results.append(Result(name, not failures, detail, failures))

    # mapping and schedules
    for name, proof in (("mapping", prove_mapping),
                        ("forward schedule", lambda: prove_ntt_schedule(FORWARD)),
                        ("inverse schedule", lambda: prove_ntt_schedule(INVERSE)),
                        ("fill and drain schedule", prove_fill_schedule),
                        ("stage boundary slack", prove_boundary_slack)):
        result = attempt(name, proof)
        if result is not None:
            results.append(result)
    failures = attempt("fill and drain data", prove_fill_drain_data)
    if failures is not None:
        record("fill and drain data", "port lanes to banks and back", failures)

    # automorphism
    summary = attempt("automorphism, all odd g", analyse_automorphisms)
    if summary is not None:
        worst = int(np.argmax(summary.peak))
        record("automorphism, all odd g",
               "4096 g: beat order and its incremental form, 8 banks read, one lo and one hi per "
               "destination bank per beat, every word once, data equal to the index map",
               summary.failures)
        failures = attempt("pairing buffer, automorphism", lambda: prove_automorphism_buffer(summary))
        if failures is not None:
            record("pairing buffer, automorphism",
                   f"peak {summary.peak.max()} entries (worst g = {summary.galois[worst]}, "
                   f"C = {summary.chains[worst]}), at most {summary.peak_waiting.max()} waiting for a partner, "
                   f"empty {summary.tail.max()} cycles after the last beat; entry-level runs agree for g in "
                   f"{sample_galois(summary)}",
                   failures + summary.failures)

    # NTT boundaries
    table = attempt("pairing buffer, NTT stages", ntt_occupancy_table)
    if table is not None:
        planned = next(row for row in table if row["latency"] == PLANNED_LATENCY)
        largest = largest_latency_without_stall(table, PAIR_DEPTH_MIN)
        outcome = attempt("pairing buffer, NTT stages", lambda: prove_ntt_buffer(table))
        if outcome is not None:
            failures, alike = outcome
            record("pairing buffer, NTT stages",
                   f"L_bf {PLANNED_LATENCY}: gate count {planned[PAIR_DEPTH_MIN].gate_counts[0]}, "
                   f"peak {planned[PAIR_DEPTH_MIN].peak} entries; depth {PAIR_DEPTH_MIN} runs 12 stages in "
                   f"{STAGES * BEATS} beats up to L_bf {largest}; no overflow for L_bf 0..{LATENCY_MAX}; "
                   + ("every boundary alike in forward, inverse and mixed orders" if alike
                      else "boundaries differ between orders"),
                   failures)

    # transform
    failures = attempt("transform", prove_transform)
    if failures is not None:
        record("transform",
               f"q = {Q} (0x{Q:08X}), psi = {PSI} = {PSI_BASE}^((q-1)/8192); 12 forward stages equal the "
               f"direct NTT, inverse stages return the input, also through the banks",
               failures)

    # report
    width = max(len(result.name) for result in results)
    failed = 0
    for result in results:
        print(f"{result.name:<{width}}  {'PASS' if result.ok else 'FAIL'}  {result.detail}")
        for failure in result.failures[:10]:
            print(f"{'':<{width}}        {failure}")
        failed += not result.ok

    if table is not None:
        print_ntt_table(table)
    print_crossbars(summary)

    print()
    elapsed = time.time() - started
    print(f"{len(results)} checks, {failed} failed, {elapsed:.1f} s")
    return 1 if failed else 0


def print_ntt_table(table):
    print()
    print("NTT boundaries, 12 forward stages (gate count, entries needed, stall cycles per boundary, ntt_cycles)")
    print(f"{'':>17} | {'depth ' + str(PAIR_DEPTH_MIN):>12} | {'depth ' + str(PAIR_DEPTH):>12}")
    print(f"{'L_bf':>5} {'gate':>5} {'need':>5} | {'stall':>5} {'cycles':>6} | {'stall':>5} {'cycles':>6}")
    for row in table:
        small, planned_depth = row[PAIR_DEPTH_MIN], row[PAIR_DEPTH]
        print(f"{row['latency']:>5} {small.gate_counts[0]:>5} {row[BEATS].peak:>5} | "
              f"{small.stalls[0]:>5} {small.ntt_cycles:>6} | "
              f"{planned_depth.stalls[0]:>5} {planned_depth.ntt_cycles:>6}")


def print_crossbars(summary):
    print()
    print("Crossbar selects")
    read, write, lanes = crossbar_selects(summary)
    for s in range(SLOTS):
        print(f"  south slot {s:>2}: forward {format_sources(read[FORWARD][s])}; "
              f"inverse {format_sources(read[INVERSE][s])}")
    for b in range(BANKS):
        for half, name in ((LO, "lo"), (HI, "hi")):
            print(f"  bank {b} {name}: forward slots {format_sources(write[FORWARD][(b, half)])}; "
                  f"inverse slots {format_sources(write[INVERSE][(b, half)])}"
                  + (f"; automorphism banks {format_sources(write[AUTOMORPHISM][(b, half)])}"
                     if AUTOMORPHISM in write else ""))
    for j, banks in lanes.items():
        print(f"  fill/drain lane {j}: banks {format_sources(banks)}")


# Bank-mapping specification

def rst_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def half_name(half):
    return "lo" if half == LO else "hi"


def ntt_example_table(kind, beats=(0, 1, 128, 255)):
    schedule = ntt_schedule(kind)
    header = ["bank"] + [f"n = {n}, {side}" for n in beats for side in ("read", "write")]
    rows = []
    for b in range(BANKS):
        row = [str(b)]
        for n in beats:
            row.append(f"{schedule.read_word[n, b]} / {schedule.read_row[n, b]}")
            row.append(f"{schedule.write_word[n, b]} / {schedule.write_row[n, b]}")
        rows.append(row)
    return rst_table(header, rows)


def ntt_slot_example(kind, n):
    schedule = ntt_schedule(kind)
    read_coefficient, write_coefficient = slot_coefficients(kind, n)
    rows = []
    for s in range(SLOTS):
        b = schedule.read_bank[n, s]
        half = schedule.read_half[n, s]
        lo = np.flatnonzero(schedule.write_lo_slot[n] == s)
        hi = np.flatnonzero(schedule.write_hi_slot[n] == s)
        target, half_out = (lo[0], LO) if len(lo) else (hi[0], HI)
        rows.append([s, s // 2, f"{b}.{half_name(half)}", schedule.read_word[n, b], read_coefficient[s],
                     f"{target}.{half_name(half_out)}", schedule.write_word[n, target], write_coefficient[s]])
    header = ["slot", "butterfly", "read from", "word", "coefficient", "written to", "word", "coefficient"]
    return rst_table(header, rows)


def automorphism_example(g, beats, q=Q):
    h, e, stride, chains = galois_constants(g)
    pairs = automorphism_pairs(g)
    words = automorphism_reads(pairs)
    lo_word, lo_negate, hi_word, hi_negate = automorphism_destinations(words, g)
    start, step, length = pair_increment(g)
    text = []
    text.append(f"For g = {g} we get h = {h}, e = {e}, E = {stride} and C = {chains}"
                + (f", so L = {PAIRS // chains}." if chains >= 8 else "."))
    if chains < 8:
        stepping = f"step by {step}."
    elif length == 1:
        stepping = "step by 4, which is E plus the 4 added at every new group."
    else:
        stepping = f"step by {step}, plus 4 whenever a new group of {length} beats starts."
    text.append(f" The columns start at m = {', '.join(str(v) for v in start)} and {stepping}")
    rows = [[n] + [pairs[n, c] for c in range(4)] for n in beats]
    table = rst_table(["beat", "m_0", "m_1", "m_2", "m_3"], rows)
    detail = []
    for b in range(BANKS):
        detail.append([b, words[0, b], row_of(words[0, b]),
                       f"{lo_word[0, b]} (bank {bank_of(lo_word[0, b])}){', negated' if lo_negate[0, b] else ''}",
                       f"{hi_word[0, b]} (bank {bank_of(hi_word[0, b])}){', negated' if hi_negate[0, b] else ''}"])
    detail_table = rst_table(["bank", "word W", "row", "lo goes to word", "hi goes to word"], detail)
    return "".join(text), table, detail_table


def write_mapping_doc(path=DOC_PATH):
    summary = analyse_automorphisms()
    table = ntt_occupancy_table()
    failures, alike = prove_ntt_buffer(table)
    failures += summary.failures
    if failures:
        raise RuntimeError("model proofs fail, no document written: " + "; ".join(failures[:5]))
    read, write, lanes = crossbar_selects(summary)
    slack = boundary_slack()
    largest = largest_latency_without_stall(table, PAIR_DEPTH_MIN)
    by_latency = {row["latency"]: row for row in table}
    planned = by_latency[PLANNED_LATENCY][PAIR_DEPTH_MIN]
    worst = int(np.argmax(summary.peak))
    out = []
    add = out.append

    add(".. Generated by model/pmem_model.py (python3 model/pmem_model.py mapping-doc). "
        "Edit the model, not this file.\n\n")
    add("Bank mapping\n============\n\n")
    add("PMEM keeps each polynomial copy as 2,048 words of 64 bits spread over eight banks of 256 rows. "
        "Every pass reads one word from each bank and writes one word into each bank in every beat, "
        "so a copy is read in 256 beats of 16 coefficients. "
        "One bank mapping serves all passes, and each pass kind visits the words in its own fixed order, "
        "chosen so that no beat ever needs a bank twice. "
        "The reference model generates this page and proves every rule on it exhaustively.\n\n")

    # layout
    add("Word layout\n-----------\n\n")
    add("Word ``w`` (0 to 2047) holds coefficient ``2w`` in its low half (bits 31:0, ``lo``) and "
        "coefficient ``2w+1`` in its high half (bits 63:32, ``hi``). It is placed at\n\n"
        "::\n\n"
        "    bank(w) = w[2:0] xor {w[10], 2'b00}\n"
        "    row(w)  = w[10:3]\n\n"
        "The upper half of the polynomial (words 1024 to 2047) is rotated by four banks, so words "
        "``w`` and ``w+1024`` always sit in banks ``b`` and ``b xor 4`` of one column (``b mod 4``). "
        "Banks 0 to 3 form the north row and banks 4 to 7 the south row. "
        "Inside a bank the macro is selected by ``{poly, copy}``.\n\n")
    add(rst_table(["macro select", "polynomial", "copy"],
                  [[0, "P0", "A"], [1, "P0", "B"], [2, "P1", "A"], [3, "P1", "B"]]))
    add("\nA few words as examples:\n\n")
    add(rst_table(["word", "coefficients", "bank", "row", "column"],
                  [[w, f"{2 * w}, {2 * w + 1}", bank_of(w), row_of(w), column_of(bank_of(w))]
                   for w in (0, 5, 13, 1023, 1024, 1029, 1037, 2047)]))
    add("\nFill, drain and every compute pass use this one mapping.\n\n")

    # south port
    add("South port\n----------\n\n")
    add("``bf_rd_data`` and ``bf_wb_data`` carry eight lanes of 64 bits, lane ``p`` in bits "
        "``64p+63:64p``. Lane ``p`` holds slot ``2p`` in its low 32 bits and slot ``2p+1`` in its high "
        "32 bits. Butterfly ``p`` of a beat takes slot ``2p`` as its top input ``a`` and slot ``2p+1`` as its "
        "bottom input ``b``, and returns its two outputs in the same two slots. In both NTT stage kinds "
        "butterfly ``p`` of beat ``n`` is butterfly ``k = 8n + p`` of the stage. "
        "The write-back of beat ``n`` returns ``L_bf`` cycles after its read data, in beat order.\n\n")

    # forward
    add("Forward NTT stage\n-----------------\n\n")
    add("Beat ``n`` sends butterflies ``k = 8n`` to ``8n+7``, which read coefficients ``k`` and ``k+2048``. "
        "These are words ``4n`` to ``4n+3`` and ``1024+4n`` to ``1024+4n+3``. "
        "Each butterfly writes coefficients ``2k`` and ``2k+1``, which form word ``k`` of the other copy, "
        "so the beat writes words ``8n`` to ``8n+7``. "
        "In the table, ``c`` is the column (0 to 3), ``T = 4(n mod 2) + c`` is the bank that reads the lower "
        "half of the polynomial in this beat, ``B = T xor 4`` its partner, and ``U = 4`` for ``n >= 128``, "
        "else 0.\n\n")
    add(rst_table(["access", "bank", "word", "row"],
                  [["read, lower half", "T", "4n + c", "n >> 1"],
                   ["read, upper half", "B", "1024 + 4n + c", "128 + (n >> 1)"],
                   ["write", "b", "8n + (b xor U)", "n"]]))
    add("\nThe read crossbar interleaves the two banks of a column, so butterfly ``2c`` gets the low halves "
        "and butterfly ``2c+1`` the high halves. The write crossbar returns lane ``p`` to bank ``p xor U``.\n\n")
    add(rst_table(["slot", "read from", "coefficient", "written to", "coefficient"],
                  [["4c", "T.lo", "x[8n+2c]", "bank (2c) xor U, lo", "y[16n+4c]"],
                   ["4c+1", "B.lo", "x[8n+2c+2048]", "bank (2c) xor U, hi", "y[16n+4c+1]"],
                   ["4c+2", "T.hi", "x[8n+2c+1]", "bank (2c+1) xor U, lo", "y[16n+4c+2]"],
                   ["4c+3", "B.hi", "x[8n+2c+2049]", "bank (2c+1) xor U, hi", "y[16n+4c+3]"]]))
    add("\nWords and rows (word / row) of four example beats:\n\n")
    add(ntt_example_table(FORWARD))
    add("\nSlots of beat 1:\n\n")
    add(ntt_slot_example(FORWARD, 1))
    add("\n")

    # inverse
    add("Inverse NTT stage\n-----------------\n\n")
    add("The inverse stage is the transpose of the forward stage. Beat ``n`` reads words ``8n`` to ``8n+7``, "
        "so butterfly ``k = 8n + p`` gets coefficients ``2k`` and ``2k+1`` from word ``k``, and it writes "
        "coefficients ``k`` and ``k+2048``. With ``c``, ``T``, ``B`` and ``U`` as above:\n\n")
    add(rst_table(["access", "bank", "word", "row"],
                  [["read", "b", "8n + (b xor U)", "n"],
                   ["write, lower half", "T", "4n + c", "n >> 1"],
                   ["write, upper half", "B", "1024 + 4n + c", "128 + (n >> 1)"]]))
    add("\nLane ``p`` is read from bank ``p xor U``, low half in slot ``2p`` and high half in slot ``2p+1``. "
        "On the way back the write crossbar applies the forward read swizzle in reverse.\n\n")
    add(rst_table(["slot", "read from", "coefficient", "written to", "coefficient"],
                  [["2p", "(p xor U).lo", "y[16n+2p]", "see below", "x[8n+p]"],
                   ["2p+1", "(p xor U).hi", "y[16n+2p+1]", "see below", "x[8n+p+2048]"]]))
    add("\n")
    add(rst_table(["bank half", "takes slot", "coefficient"],
                  [["T.lo", "4c", "x[8n+2c]"], ["T.hi", "4c+2", "x[8n+2c+1]"],
                   ["B.lo", "4c+1", "x[8n+2c+2048]"], ["B.hi", "4c+3", "x[8n+2c+2049]"]]))
    add("\nWords and rows (word / row) of four example beats:\n\n")
    add(ntt_example_table(INVERSE))
    add("\nSlots of beat 1:\n\n")
    add(ntt_slot_example(INVERSE, 1))
    add("\n")

    # twiddles
    add("Twiddles\n--------\n\n")
    add("Forward stage ``s`` (1 to 12) computes, for butterfly ``k`` with inputs ``a = x[k]`` and "
        "``b = x[k+2048]``,\n\n"
        "::\n\n"
        "    y[2k]   = a + w b\n"
        "    y[2k+1] = a - w b\n"
        "    w = psi ^ brv12(2^(s-1) + (k mod 2^(s-1)))\n\n"
        "where ``psi`` is a primitive 8192th root of unity modulo ``q`` and ``brv12`` reverses 12 bits. "
        "Stage 1 therefore uses ``psi^2048`` for every butterfly. "
        "Stages 1 to 12 in order take coefficients in natural order to "
        "``X[i] = sum_j x[j] psi^((2 brv12(i) + 1) j)``, which is the negacyclic NTT in bit-reversed order. "
        "The inverse stage ``s`` undoes forward stage ``s`` butterfly by butterfly, with ``u = y[2k]`` and "
        "``v = y[2k+1]``:\n\n"
        "::\n\n"
        "    x[k]      = (u + v) / 2\n"
        "    x[k+2048] = (u - v) / (2 w)\n\n"
        "Applied with ``s`` from 12 down to 1, the inverse stages return the original polynomial, with the "
        "scaling by 1/4096 already spread over the stages.\n\n")
    add(f"The model checks the forward stages against a direct O(N^2) evaluation of ``X``, and the round "
        f"trip, both on the coefficient vector and through the bank rows and crossbars above. "
        f"Its test modulus is ``q = {Q}`` (``0x{Q:08X}``), the largest prime below 2^32 with "
        f"``q = 1 mod 8192``, and ``psi = {PSI}``, which is ``{PSI_BASE}^((q-1)/8192)``. "
        f"The twiddle rule above holds as stated.\n\n")

    # automorphism
    add("Automorphism\n------------\n\n")
    add("An automorphism pass with odd Galois element ``g`` (1 to 8191) moves coefficient ``i`` to position "
        "``t = i g mod 8192`` when ``t < 4096``, and to ``t - 4096`` negated otherwise. "
        "Negation maps ``x`` to ``q - x`` and keeps 0, where ``q`` is the modulus of the pass's polynomial. "
        "The pass has no south data. Each bank reads one word per beat, and the two halves of that word "
        "travel through the write crossbar to their destination banks.\n\n")
    add("Index map in word form\n~~~~~~~~~~~~~~~~~~~~~~\n\n")
    add("Source word ``W`` sends its low half to the low half of word ``W g mod 2048`` and its high half to "
        "the high half of word ``W g + (g-1)/2 mod 2048``. The bank computes this, with the negation flags, "
        "as\n\n"
        "::\n\n"
        "    t = W g mod 4096        lo to word t[10:0], negated when t[11] = 1\n"
        "    u = (2t + g) mod 8192   hi to word u[11:1], negated when u[12] = 1\n\n"
        "With ``h = g^-1 mod 8192`` and ``e = (h-1)/2``, destination word ``d`` gets its low half from word "
        "``d h mod 2048`` and its high half from word ``d h + e mod 2048``, so two source words ``e`` apart "
        "complete one destination word. Word ``W + 1024`` lands 1024 words after ``W``. "
        "We therefore read words in pairs ``(m, m+1024)`` with pair index ``m`` from 0 to 1023, and walk "
        "along the chains ``m, m+E, m+2E, ...`` with ``E = e mod 1024``.\n\n")
    add("Beat order\n~~~~~~~~~~\n\n")
    add("Let ``v`` be the number of trailing zeros of ``E`` (``v = 10`` when ``E = 0``). There are ``C = 2^v`` "
        "chains of length ``L = 1024 / C``. Every beat reads four pairs, one per column, and column ``c`` "
        "always gets a pair with ``m mod 4 = c``. The four pairs of beat ``n`` are:\n\n")
    add(rst_table(["chains", "pairs of beat n", "per beat"],
                  [["C = 1", "m = (4n + s) E mod 1024, s = 0..3", "4 consecutive pairs of the chain"],
                   ["C = 2", "m = r + (2n + s) E mod 1024, r, s = 0..1", "2 pairs of each chain"],
                   ["C = 4", "m = r + n E mod 1024, r = 0..3", "1 pair of each chain"],
                   ["C >= 8", "m = 4a + i + j E mod 1024, a = n / L, j = n mod L, i = 0..3",
                    "1 pair of each of 4 chains (group a)"]]))
    add("\nThe sequencer keeps one pair index ``m_c`` per column and broadcasts it to both banks of the "
        "column (``rd_pair``). It starts each column at ``m_c(0)`` and adds a fixed step every beat:\n\n")
    add(rst_table(["chains", "m_c(0)", "step"],
                  [["C = 1", "((c E) mod 4) E mod 1024", "4E mod 1024"],
                   ["C = 2", "(c mod 2) + (c >> 1) E", "2E mod 1024"],
                   ["C = 4", "c", "E"],
                   ["C >= 8", "c", "E, plus 4 when (n + 1) mod L = 0"]]))
    add("\nBank ``b`` in column ``c`` reads word ``W = m_c`` when ``m_c mod 8 = b`` and word ``W = m_c + 1024`` "
        "otherwise, at row ``W[10:3]``. For every one of the 4,096 odd ``g`` the model checks that the "
        "incremental form equals the formulas above, that each pass reads every pair once, that each beat "
        "reads eight distinct banks, that each destination bank receives exactly one low and one high half "
        "in every beat, and that every destination word is written exactly once with the data of the index "
        "map.\n\n")
    add("Examples\n~~~~~~~~\n\n")
    for g, beats, note in ((3, (0, 1, 2, 3, 255), "This is the common case of one chain, which a beat walks "
                            "four pairs at a time."),
                           (4097, (0, 1, 2, 255), "Here ``E = 0`` and every pair is a chain of its own. "
                            "The pass reads the words in forward-stage order, each word keeps its place, and "
                            "every high half is negated."),
                           (17, (0, 1, 2, 127, 128, 129, 255), "The first group (beats 0 to 127) walks chains "
                            "0 to 3 and the second group chains 4 to 7.")):
        intro, pairs_table, detail_table = automorphism_example(g, beats)
        add(f"g = {g}\n" + "^" * len(f"g = {g}") + "\n\n")
        add(intro + " " + note + "\n\n")
        add(pairs_table)
        add("\nBeat 0 in detail:\n\n")
        add(detail_table)
        add("\n")

    # fill and drain
    add("Fill and drain\n--------------\n\n")
    add("Fill beat ``c`` (0 to 511) carries coefficients ``8c`` to ``8c+7`` on ``fd_fill_data``, coefficient "
        "``8c+i`` in bits ``32i+31:32i``. Lane ``j`` (bits ``64j+63:64j``) is therefore word ``4c+j``, which "
        "goes to bank ``(4(c mod 2) + j) xor 4[c >= 256]`` at row ``c >> 1``. "
        "Lane ``j`` always stays in column ``j``. Drain reads the same words in the same order and returns "
        "them in the same layout on ``fd_drain_data``.\n\n")
    add(rst_table(["beat c", "lane 0", "lane 1", "lane 2", "lane 3"],
                  [[c] + [f"word {4 * c + j}, bank {bank_of(4 * c + j)}, row {row_of(4 * c + j)}"
                          for j in range(FILL_LANES)] for c in (0, 1, 256, 511)]))
    add("\n")

    # crossbars
    add("Crossbar selects\n----------------\n\n")
    add("Only the selects below occur, so only these need to be built. "
        "A source ``b.lo`` or ``b.hi`` is the low or high half of bank ``b``'s read word.\n\n")
    add("Read crossbar (bank halves to south slots):\n\n")
    add(rst_table(["south slot", "forward", "inverse"],
                  [[s, format_sources(read[FORWARD][s]), format_sources(read[INVERSE][s])]
                   for s in range(SLOTS)]))
    add("\nWrite crossbar (south slots and bank read halves to bank write halves). In an automorphism "
        "pass a low half always goes to a low half and a high half to a high half, so the automorphism "
        "column lists source banks of the same half.\n\n")
    rows = []
    for b in range(BANKS):
        for half in (LO, HI):
            rows.append([f"{b}.{half_name(half)}", format_sources(write[FORWARD][(b, half)]),
                         format_sources(write[INVERSE][(b, half)]),
                         format_sources(write[AUTOMORPHISM][(b, half)])])
    add(rst_table(["bank half", "forward (slot)", "inverse (slot)", "automorphism (bank)"], rows))
    add("\nThe column of an automorphism low half is the source column times ``g`` modulo 4, so columns 0 "
        "and 2 keep their low halves, and columns 1 and 3 exchange them when ``g mod 4 = 3``. "
        "High halves come from every bank. "
        "Fill and drain bypass both crossbars, since lane ``j`` serves banks ``j`` and ``j+4`` only.\n\n")

    # boundaries and the buffer
    add("Stage boundaries\n----------------\n\n")
    add("A compute pass reads the current copy and writes the other, so the next pass reads what the "
        "previous one wrote. Between two NTT stages the distance from the beat that writes a word to the "
        "beat that reads it again is at least 128 beats, counted over the back-to-back pair of passes:\n\n")
    add(rst_table(["first stage", "second stage", "smallest distance (beats)"],
                  [[a, b, value] for (a, b), value in slack.items()]))
    add("\nTiming of one pass on its own, with accept in cycle ``c`` and butterfly latency ``L_bf``:\n\n")
    add(rst_table(["event", "cycle"],
                  [["beat n issued", "c + n"],
                   ["read beat n in the bank input register", f"c + n + {READ_BANK_DELAY}"],
                   ["read data of beat n on the south port", f"c + n + {PORT_DELAY}"],
                   ["write-back of beat n on the south port", f"c + n + {PORT_DELAY} + L_bf"],
                   ["write-back of beat n in the bank input register",
                    f"c + n + {PORT_DELAY + WRITE_BANK_DELAY} + L_bf"]]))
    add(f"\nBoth a read and a write use the macro in the cycle after the bank input register, so the "
        f"round trip from a read to the write of the same beat is ``{PORT_DELAY + WRITE_BANK_DELAY - READ_BANK_DELAY}"
        f" + L_bf`` cycles. "
        f"When the next stage starts back to back, it reads the macro that the running stage is still "
        f"writing in every cycle. Each bank then holds the last ``{PORT_DELAY + WRITE_BANK_DELAY - READ_BANK_DELAY}"
        f" + L_bf`` write-backs of the running stage in its pairing buffer, and each entry is freed by "
        f"forwarding when the new stage reads its row. "
        f"The exact gate counts, in the cycle before accept, every write-back not yet registered at the "
        f"south pin, which gives ``{PORT_DELAY + WRITE_BANK_DELAY - READ_BANK_DELAY + 1} + L_bf``. "
        f"The count is one higher than the entries needed, because the write-back on the pin in the decision "
        f"cycle would still be written before the new stage's first read.\n\n")
    add(f"The model simulates all eight banks cycle by cycle over twelve forward stages for every "
        f"``L_bf`` from 0 to {LATENCY_MAX}, with forwarding, oldest-first drain and the gate, and checks "
        f"that every read returns the data of the previous stage. It runs the same checks on twelve inverse "
        f"stages and on a mixed order of forward and inverse stages"
        + (", which give the same figures at every boundary" if alike else "")
        + f". Results for the twelve forward stages:\n\n")
    rows = []
    for latency in (0, 2, 4, PLANNED_LATENCY, 7, 8, 12, 16, LATENCY_MAX):
        small = by_latency[latency][PAIR_DEPTH_MIN]
        big = by_latency[latency][PAIR_DEPTH]
        rows.append([latency, small.gate_counts[0], by_latency[latency][BEATS].peak, small.peak, small.stalls[0],
                     small.ntt_cycles, big.peak, big.stalls[0], big.ntt_cycles])
    add(rst_table(["L_bf", "gate count", "entries needed", f"peak at {PAIR_DEPTH_MIN}", "stall",
                   "ntt_cycles", f"peak at {PAIR_DEPTH}", "stall", "ntt_cycles"], rows))
    add(f"\nStall is the wait in cycles at each of the 11 boundaries, and ``ntt_cycles`` runs from the first "
        f"to the last read beat. With ``PAIR_DEPTH = {PAIR_DEPTH_MIN}`` the twelve stages take exactly "
        f"{STAGES * BEATS} beats up to ``L_bf = {largest}``; at the planned ``L_bf = {PLANNED_LATENCY}`` the "
        f"gate sees {planned.gate_counts[0]} and a bank holds at most {planned.peak} entries. "
        f"Beyond that the gate waits and the data stays correct. Without the gate, ``L_bf = {LATENCY_MAX}`` "
        f"would need {PORT_DELAY + WRITE_BANK_DELAY - READ_BANK_DELAY + LATENCY_MAX} entries.\n\n")

    add("Pairing buffer in an automorphism pass\n"
        "--------------------------------------\n\n")
    add("In an automorphism pass the destination copy is never read, so its macro is free in every cycle. "
        "Entries hold halves that wait for their partner, and complete words that wait because another "
        "word took the macro in that cycle. A half that completes a held entry makes the entry complete, "
        "and the entry is written from the next cycle on, oldest first. A word whose two halves arrive in the "
        "same beat is written at once when no complete entry is waiting. "
        "The model counts the entries of every destination bank at the end of each cycle for all 4,096 odd "
        "``g``, and repeats the count entry by entry, with data, for one ``g`` of each chain count.\n\n")
    rows = []
    for chains in sorted(set(summary.chains.tolist())):
        selected = summary.chains == chains
        index = int(np.flatnonzero(selected)[np.argmax(summary.peak[selected])])
        rows.append([chains, int(selected.sum()), int(summary.peak[selected].max()),
                     int(summary.peak_waiting[selected].max()), int(summary.galois[index])])
    add(rst_table(["C", "values of g", "peak entries", "waiting for a partner", "first g at the peak"], rows))
    add(f"\nThe worst case is {summary.peak.max()} entries per bank (first at ``g = {summary.galois[worst]}``), "
        f"with at most {summary.peak_waiting.max()} halves waiting for a partner. "
        f"For ``g = 1 mod 2048`` both halves of every destination word arrive in the same beat and the buffer "
        f"stays empty. At most {summary.tail.max()} complete entries are left after the last beat, so the "
        f"buffer is empty {summary.tail.max()} cycles after the last arrival, and the boundary that follows "
        f"waits for that.\n\n")

    add("Checking\n--------\n\n")
    add("``python3 model/pmem_model.py check`` runs every proof named here and fails on any violation. "
        "``python3 model/pmem_model.py mapping-doc`` regenerates this document.\n")

    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(out))
    return path


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="run every proof and print a summary")
    doc = commands.add_parser("mapping-doc", help="write the bank-mapping specification")
    doc.add_argument("--output", type=Path, default=DOC_PATH)
    args = parser.parse_args(argv)
    if args.command == "check":
        return run_check()
    write_mapping_doc(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
