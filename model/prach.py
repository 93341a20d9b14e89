"""Preamble detector model (bit-exact)."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fft import prach_bins  # noqa: E402

SYMBOL = 64
SYMBOLS_PER_GROUP = 5
GROUPS_PER_REPETITION = 4
SUBCARRIERS = 48
CANDIDATES = 48
HYPOTHESES = 64
GAP_REPETITIONS = 64
GAP_SAMPLES = 40 * 240
FIFO_DEPTH = 4
TRIG_AMPLITUDE = 511


# Number helpers

def _s16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def _s32(v):
    v &= 0xFFFFFFFF
    return v - (1 << 32) if v & 0x80000000 else v


def _sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def _round_shift(v, shift):
    if shift == 0:
        return v
    return (v + (1 << (shift - 1))) >> shift


# Hopping

def gold(c_init, length):
    """Pseudo-random sequence c(n) of 3GPP TS 36.211, section 7.2."""
    nc = 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(nc + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + nc] ^ x2[n + nc] for n in range(length)]


def hop_offsets(cell_id, repetitions):
    """f(t) of 3GPP TS 36.211, section 10.1.6.1, with N_sc^RA = 12, for t = 0 .. repetitions - 1."""
    c = gold(cell_id, 10 * repetitions)
    f = []
    previous = 0
    for t in range(repetitions):
        value = sum(c[n] << (n - (10 * t + 1)) for n in range(10 * t + 1, 10 * t + 10))
        previous = (previous + value % 11 + 1) % 12
        f.append(previous)
    return f


def group_subcarriers(candidate, repetition, f):
    """Subcarriers of the four groups of one repetition (n_start = 0, N_sc^RA = 12)."""
    base_set = 12 * (candidate // 12)
    first = candidate % 12
    if repetition == 0:
        b = first
    else:
        b = (first + f[repetition]) % 12
    n1 = b ^ 1
    n2 = (n1 + 6) % 12
    n3 = n2 ^ 1
    return [base_set + n for n in (b, n1, n2, n3)]


# Trig table

def quarter_table():
    return [int(math.floor(TRIG_AMPLITUDE * math.cos(2 * math.pi * k / 256) + 0.5)) for k in range(65)]


QUARTER = quarter_table()


def trig(k):
    """(cos, sin) of 2*pi*k/256 as signed values of amplitude 511."""
    k &= 255
    quadrant = k >> 6
    j = k & 63
    c = QUARTER[j]
    s = QUARTER[64 - j]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


# Framing

def _cp(cfg):
    return 64 if cfg['prach']['format1'] else 16


def _antennas(cfg):
    return 4 if cfg['four_ant'] else 2


def collect_symbols(cfg, dec):
    """Group the decimated words into symbols: list of lists (occasions) of [64 words] per antenna."""
    p = cfg['prach']
    antennas = _antennas(cfg)
    cp = _cp(cfg)
    group_len = cp + SYMBOLS_PER_GROUP * SYMBOL
    repetitions = 1 << p['rep']
    start = (p['start_frame'] << 4) | p['start_subframe']
    occasions = []
    state = 'idle'
    symbol = None
    for d in dec:
        ant = d['ant']
        if state == 'idle':
            if not (cfg.get('run', 1) and p['enable']):
                continue
            if d['sfn'] == start and d['index'] == 0 and ant == 0:
                state = 'run'
                pos = 0
                group = 0
                rep = 0
                symbols = []
                occasions.append(symbols)
            else:
                continue
        if ant >= antennas:
            continue
        last_ant = ant == antennas - 1
        if state == 'gap':
            if last_ant:
                gap += 1
                if gap == GAP_SAMPLES:
                    state = 'run'
            continue
        if pos >= cp:
            n = (pos - cp) % SYMBOL
            if n == 0 and ant == 0:
                symbol = [[0] * SYMBOL for _ in range(antennas)]
            symbol[ant][n] = d['word']
            if n == SYMBOL - 1 and last_ant:
                symbols.append(symbol)
        if last_ant:
            pos += 1
            if pos == group_len:
                pos = 0
                group += 1
                if group == GROUPS_PER_REPETITION:
                    group = 0
                    rep += 1
                    if rep == repetitions:
                        state = 'idle'
                    elif rep % GAP_REPETITIONS == 0:
                        state = 'gap'
                        gap = 0
    return occasions


# Group sums and candidate sums

def group_sum(bins_per_symbol, bin_shift):
    """bins_per_symbol[m][ant][sc] packed words -> G[ant][sc] as (I, Q) 8-bit, saturating each addition."""
    antennas = len(bins_per_symbol[0])
    g = [[(0, 0)] * SUBCARRIERS for _ in range(antennas)]
    for m, bins in enumerate(bins_per_symbol):
        for a in range(antennas):
            for s in range(SUBCARRIERS):
                w = bins[a][s]
                vi = _round_shift(_s16(w), bin_shift)
                vq = _round_shift(_s16(w >> 16), bin_shift)
                if m & 1:
                    vi, vq = -vi, -vq
                oi, oq = (0, 0) if m == 0 else g[a][s]
                g[a][s] = (_sat(oi + vi, 8), _sat(oq + vq, 8))
    return g


def candidate_sums(cfg, symbols):
    """Per candidate [small I, small Q, large I, large Q, energy] as stored (32-bit words, two's complement)."""
    p = cfg['prach']
    repetitions = 1 << p['rep']
    f = hop_offsets(cfg['cell_id'], repetitions)
    sums = [[0] * 5 for _ in range(CANDIDATES)]
    groups = []
    for i in range(len(symbols) // SYMBOLS_PER_GROUP):
        block = []
        for m in range(SYMBOLS_PER_GROUP):
            sym = symbols[i * SYMBOLS_PER_GROUP + m]
            block.append([prach_bins(sym[a]) for a in range(len(sym))])
        groups.append(group_sum(block, p['bin_shift']))
    for i, g in enumerate(groups):
        rep, q = divmod(i, GROUPS_PER_REPETITION)
        for c in range(CANDIDATES):
            sc = group_subcarriers(c, rep, f)
            energy = 0
            re = 0
            im = 0
            for a in range(len(g)):
                ci, cq = g[a][sc[q]]
                energy += ci * ci + cq * cq
                if q:
                    pi, pq = groups[i - 1][a][sc[q - 1]]
                    re += pi * ci + pq * cq
                    im += pi * cq - pq * ci
            if q and sc[q] < sc[q - 1]:
                im = -im
            if q == 2:
                sums[c][2] += re
                sums[c][3] += im
            elif q:
                sums[c][0] += re
                sums[c][1] += im
            sums[c][4] += energy
    return sums


# Search

def _scale16(v, shift, signed=True):
    v = _round_shift(v, shift)
    if signed:
        return _sat(v, 16)
    return min(v, 0xFFFF)


def hypothesis_metrics(row, shift):
    """Metric of every timing hypothesis for one candidate's sums, scaled by 2^-shift."""
    si, sq, li, lq = (_scale16(_s32(row[k]), shift) for k in range(4))
    metrics = []
    for h in range(HYPOTHESES):
        c1, s1 = trig(h)
        c6, s6 = trig(6 * h)
        metrics.append(si * c1 - sq * s1 + li * c6 - lq * s6)
    return metrics


def search(cfg, sums):
    """Reports [(metric, timing, candidate)] in candidate order; of equal metrics the lowest hypothesis wins."""
    p = cfg['prach']
    shift = p['metric_shift']
    reports = []
    for c in range(CANDIDATES):
        es = _scale16(sums[c][4] & 0xFFFFFFFF, shift, signed=False)
        best = None
        best_h = 0
        for h, m in enumerate(hypothesis_metrics(sums[c], shift)):
            if best is None or m > best:
                best = m
                best_h = h
        if best * 128 > p['threshold'] * es:
            reports.append((best >> 7, best_h, c))
    return reports


def report_word(metric, timing, candidate):
    return ((metric & 0xFFFFF) << 12) | ((timing & 63) << 6) | (candidate & 63)


def occasion_reports(cfg, symbols):
    sums = candidate_sums(cfg, symbols)
    return [report_word(*r) for r in search(cfg, sums)]


def run(cfg, dec):
    """Report words in output order. The report FIFO is taken as drained in time."""
    words = []
    for symbols in collect_symbols(cfg, dec):
        repetitions = 1 << cfg['prach']['rep']
        if len(symbols) < repetitions * GROUPS_PER_REPETITION * SYMBOLS_PER_GROUP:
            break
        words += occasion_reports(cfg, symbols)
    return words
