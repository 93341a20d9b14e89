#!/usr/bin/env python3
# Demodulator unit test

import argparse
import cmath
import math
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import demod  # noqa: E402

BUILD = os.environ.get('DEMOD_BUILD', os.path.join(ROOT, 'build', 'demod'))
SRAM_MODEL = '/opt/pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v'
SOURCES = [
    'rtl/ulrx_pkg.sv',
    'rtl/ulrx_sram_512x32.sv',
    'rtl/ulrx_demod_combiner.sv',
    'rtl/ulrx_demod_equalizer.sv',
    'rtl/ulrx_demod_llr.sv',
    'rtl/ulrx_demod.sv',
    'tests/unit/demod/ulrx_demod_tb.sv',
]


def user_slot(**fields):
    slot = dict(enable=0, format2=0, bpsk=0, first_sc=0, tones=3, ru=0, rep=0, start_frame=0,
                start_subframe=0, rnti=0, rv_start=0, llr_base=0, dmrs_phase=0)
    slot.update(fields)
    return slot


# Each case: users, antennas, LLR shift, gap before each symbol, backpressure
CASES = {
    'basic': dict(users={0: dict(tones=3, rnti=0x1234)}, four_ant=1, llr_shift=9, gap=3000),
    'low_rate': dict(users={0: dict(tones=3, rnti=0x4321, first_sc=0)}, four_ant=0, llr_shift=8, gap=3000),
    'twelve_sums': dict(users={0: dict(tones=3, rep=4, rnti=0x0F0F, llr_base=300)}, four_ant=1, llr_shift=9),
    'wrap': dict(users={2: dict(tones=0, first_sc=2, rep=1, rnti=4000, llr_base=1000)},
                 four_ant=0, llr_shift=7, gap=100),
    'three_tones': dict(users={1: dict(tones=1, first_sc=9, ru=1, rep=3, rnti=77, llr_base=100)},
                        four_ant=1, llr_shift=8, gap=300),
    'six_tones': dict(users={2: dict(tones=2, first_sc=0, rep=2, rnti=5, llr_base=900, start_subframe=3)},
                      four_ant=0, llr_shift=8, gap=300),
    'single_qpsk': dict(users={0: dict(tones=0, first_sc=4, rep=1, rnti=999, llr_base=10)},
                        four_ant=1, llr_shift=7, gap=100),
    'single_bpsk': dict(users={3: dict(tones=0, first_sc=11, bpsk=1, rep=2, rnti=3, llr_base=500)},
                        four_ant=0, llr_shift=6, gap=100),
    'format2': dict(users={1: dict(format2=1, first_sc=7, rep=2, ru=1, rnti=65535, llr_base=1000)},
                    four_ant=1, llr_shift=8, gap=100),
    'mixed': dict(users={0: dict(tones=1, first_sc=0, rep=1, rnti=11, llr_base=0),
                         1: dict(tones=0, first_sc=3, rep=1, rnti=12, llr_base=200),
                         2: dict(format2=1, first_sc=5, rep=1, rnti=13, llr_base=400),
                         3: dict(tones=1, first_sc=6, rnti=14, llr_base=600, start_subframe=1)},
                  four_ant=1, llr_shift=8, gap=400, stall=50),
    'stall': dict(users={0: dict(tones=3, rnti=0x2222, rep=1)}, four_ant=1, llr_shift=9, stall=70, gap=0),
    'rerun': dict(users={0: dict(tones=3, rnti=0x5555)}, four_ant=0, llr_shift=8, gap=300, tail=0, runs=2),
    'dmrs_qpsk_2ru': dict(users={0: dict(tones=0, first_sc=2, ru=1, rnti=61, llr_base=0)},
                          four_ant=1, llr_shift=7, gap=100),
    'dmrs_bpsk_2ru_rep2': dict(users={1: dict(tones=0, first_sc=9, bpsk=1, ru=1, rep=1, rnti=62, llr_base=200)},
                               four_ant=0, llr_shift=6, gap=100),
    'dmrs_f2_rep4': dict(users={2: dict(format2=1, first_sc=5, rep=2, rnti=64, llr_base=500)},
                         four_ant=1, llr_shift=8, gap=100),
    'dmrs_f2_rep8_sf9': dict(users={3: dict(format2=1, first_sc=0, rep=3, rnti=66, llr_base=20, start_subframe=9)},
                             four_ant=0, llr_shift=8, gap=100),
    'dmrs_mixed_long': dict(users={0: dict(tones=0, first_sc=1, ru=1, rep=1, rnti=71, llr_base=0),
                                   1: dict(format2=1, first_sc=4, rep=3, rnti=72, llr_base=400, start_subframe=2),
                                   2: dict(tones=0, first_sc=8, bpsk=1, rep=2, rnti=73, llr_base=600,
                                           start_subframe=5)},
                            four_ant=1, llr_shift=7, gap=300),
}

# Cycles with RUN low between two runs of a case
RUN_LOW_CYCLES = 50

# Accumulator read-add-write turnaround, largest allowed and seen over every case
TURNAROUND = dict(limit=3, largest=None, smallest=None, pairs=0)


def pack_fields(fields):
    value = 0
    for width, field in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_cfg(cfg):
    fields = [(1, cfg['run']), (1, cfg['four_ant']), (10, 0), (4, 0), (9, cfg['cell_id']), (16, 0), (16, 0),
              (4, cfg['llr_shift']), (43, 0)]
    for index in (3, 2, 1, 0):
        user = cfg['user'][index]
        fields += [(1, user['enable']), (1, user['format2']), (1, user['bpsk']), (4, user['first_sc']),
                   (2, user['tones']), (3, user['ru']), (3, user['rep']), (10, user['start_frame']),
                   (4, user['start_subframe']), (16, user['rnti']), (1, user['rv_start']), (10, user['llr_base']),
                   (80, user['dmrs_phase'])]
    assert sum(width for width, _ in fields) == 648
    return pack_fields(fields)


def modulate(bits, bpsk):
    if bpsk:
        level = 1 - 2 * bits[0]
        return level * (1 + 1j) / math.sqrt(2)
    return ((1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])) / math.sqrt(2)


def phase_term(first_sc, rho, count):
    """phi_k of 3GPP TS 36.211, section 10.1.5, for the first count symbols of a single-tone transmission."""
    k = first_sc - 6
    phases = [0.0]
    for symbol in range(1, count):
        prefix = 160 if symbol % 7 == 0 else 144
        phases.append(phases[-1] + 2 * math.pi * (k + 0.5) * (2048 + prefix) / 2048)
    return [rho * (symbol % 2) + phase for symbol, phase in enumerate(phases)]


def walsh(u, n):
    return -1 if bin(u & n).count('1') % 2 else 1


def dmrs_signs(length):
    """1 - 2 c(n) of 3GPP TS 36.211, section 10.1.4.1.1, c_init = 35 at the start of the transmission."""
    gold = demod.Gold(35)
    return [1 - 2 * gold.bit() for _ in range(length)]


def frame_covers(cell_id):
    """Format 2 cover index of each slot n_s: (sum of c(8 n_s + i) 2^i over i = 0 to 7) mod 3, c_init = cell_id."""
    gold = demod.Gold(cell_id)
    bits = [gold.bit() for _ in range(160)]
    return [sum(bits[8 * n_s + i] << i for i in range(8)) % 3 for n_s in range(20)]


DMRS_SIGNS = dmrs_signs(128 * 10 * 16)


def single_dmrs(cfg, format2, n, n_s, m):
    """Phase in 2 pi / 24 of single-tone DMRS value m of slot n, as sent by a terminal."""
    sign = DMRS_SIGNS[n] * walsh(cfg['cell_id'] % 16, n % 16)
    phase = 3 if sign > 0 else 15
    if format2:
        phase += 8 * m * frame_covers(cfg['cell_id'])[n_s]
    return phase % 24


def programmed_dmrs(cfg, user):
    """DMRS_PHASE of a single-tone user, the reference values of the first slots of the transmission."""
    format2 = bool(user['format2'])
    value = 0
    for entry in range(12 if format2 else 16):
        n, m = divmod(entry, 3) if format2 else (entry, 0)
        n_s = (2 * user['start_subframe'] + n) % 20
        value |= single_dmrs(cfg, format2, n, n_s, m) << (5 * entry)
    return value


def transmit(cfg, rng, subframes_total, start_sfn, gap, whole_phase=True, whole_dmrs=True):
    """Build the bin stream of every subframe, with each user's signal on its tones.

    A single-tone user's symbols carry the phase term phi_k, or only rho on odd data symbols with whole_phase
    off (the transmitter of a receiver that does not remove the term). Its DMRS follows the standard over the
    whole transmission, or repeats the programmed entries with whole_dmrs off.
    """
    antennas = 4 if cfg['four_ant'] else 2
    amplitude = 2000.0
    noise = 20.0
    plans = {}
    codewords = {}
    channels = {}
    for index, user in enumerate(cfg['user']):
        if not user['enable']:
            continue
        sizes = demod.plan(user)
        plans[index] = sizes
        codewords[index] = [rng.randrange(2) for _ in range(sizes['llrs'])]
        channels[index] = [[cmath.rect(rng.uniform(0.6, 1.2), rng.uniform(0, 2 * math.pi))
                            for _ in range(12)] for _ in range(antennas)]
    symbols = []
    for offset in range(subframes_total):
        sfn_index = start_sfn + offset
        sfn = ((sfn_index // 10) % 1024) << 4 | (sfn_index % 10)
        grid = [[[complex(rng.gauss(0, noise), rng.gauss(0, noise)) for _ in range(12)]
                 for _ in range(antennas)] for _ in range(14)]
        for index, sizes in plans.items():
            user = cfg['user'][index]
            start = user['start_frame'] * 10 + user['start_subframe']
            t = sfn_index - start
            per_cycle = sizes['subframes'] * sizes['identical']
            if t < 0 or t >= per_cycle * sizes['cycles']:
                continue
            cycle = t // per_cycle
            codeword_subframe = (t % per_cycle) // sizes['identical']
            first_sfn_index = start + cycle * per_cycle
            first_sfn = ((first_sfn_index // 10) % 1024) << 4 | (first_sfn_index % 10)
            gold = demod.Gold(demod.c_init(cfg, user, first_sfn))
            scrambled = [bit ^ gold.bit() for bit in codewords[index]]
            tones = sizes['tones']
            format2 = sizes['format2']
            bpsk_mod = sizes['per_symbol'] == 1
            rho = math.pi / 2 if bpsk_mod else math.pi / 4
            if tones == 1 and whole_phase:
                phases = phase_term(user['first_sc'], rho, 14 * (t + 1))[14 * t:]
            else:
                phases = [0.0] * 14
            data_symbols = [l for l in range(14) if not demod.is_dmrs(format2, l)]
            per_subframe = len(data_symbols) * sizes['per_symbol']
            for l in range(14):
                slot = l // 7
                values = [0j] * tones
                if demod.is_dmrs(format2, l):
                    slot_in_unit = 2 * codeword_subframe + slot
                    for k in range(tones):
                        if tones == 1 and whole_dmrs:
                            n_s = 2 * (sfn_index % 10) + slot
                            phase = single_dmrs(cfg, format2, 2 * t + slot, n_s, l % 7 - 2)
                            values[k] = cmath.exp(2j * math.pi * phase / 24)
                            continue
                        if format2:
                            entry = 3 * (slot_in_unit % 4) + (l % 7) - 2
                        elif tones == 1:
                            entry = slot_in_unit % 16
                        else:
                            entry = k
                        phase = (user['dmrs_phase'] >> (5 * entry)) & 31
                        values[k] = cmath.exp(2j * math.pi * phase / 24)
                else:
                    position = codeword_subframe * per_subframe + data_symbols.index(l) * sizes['per_symbol']
                    bits = scrambled[position:position + sizes['per_symbol']]
                    if tones == 1:
                        value = modulate(bits, bpsk_mod)
                        if l % 2 and not whole_phase:
                            value *= cmath.exp(1j * rho)
                        values[0] = value
                    else:
                        spread = [modulate(bits[2 * i:2 * i + 2], False) for i in range(tones)]
                        for k in range(tones):
                            values[k] = sum(spread[i] * cmath.exp(-2j * math.pi * i * k / tones)
                                            for i in range(tones)) / math.sqrt(tones)
                values = [value * cmath.exp(1j * phases[l]) for value in values]
                for antenna in range(antennas):
                    for k in range(tones):
                        sc = user['first_sc'] + k
                        grid[l][antenna][sc] += amplitude * channels[index][antenna][sc] * values[k]
        for l in range(14):
            bins = []
            for antenna in range(antennas):
                row = []
                for sc in range(12):
                    value = grid[l][antenna][sc]
                    i = max(-32768, min(32767, round(value.real)))
                    q = max(-32768, min(32767, round(value.imag)))
                    row.append(demod.pack(i, q))
                bins.append(row)
            symbols.append(dict(sfn=sfn, symbol=l, bins=bins, gap=gap))
    return symbols, codewords


def write_case(directory, cfg, symbols):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'cfg.hex'), 'w') as handle:
        handle.write('%0162x\n' % pack_cfg(cfg))
    antennas = 4 if cfg['four_ant'] else 2
    with open(os.path.join(directory, 'bins.hex'), 'w') as handle:
        for entry in symbols:
            for antenna in range(antennas):
                for sc in range(12):
                    last = antenna == antennas - 1 and sc == 11
                    record = (int(last) << 56) | (entry['sfn'] << 42) | (entry['symbol'] << 38) | (sc << 34) \
                        | (antenna << 32) | entry['bins'][antenna][sc]
                    gap = entry['gap'] if antenna == 0 and sc == 0 else 0
                    handle.write('%d %016x\n' % (gap, record))


def build_bench():
    sram_dir = os.path.join(BUILD, 'sram')
    os.makedirs(sram_dir, exist_ok=True)
    with open(SRAM_MODEL) as handle:
        text = handle.read()
    quiet, count = re.subn(r'parameter VERBOSE = 1', 'parameter VERBOSE = 0', text)
    if count != 1:
        sys.exit('FAIL: cannot set VERBOSE in the SRAM model')
    model_copy = os.path.join(sram_dir, os.path.basename(SRAM_MODEL))
    with open(model_copy, 'w') as handle:
        handle.write(quiet)
    print('build: compiling the bench with Verilator', flush=True)
    obj = os.path.join(BUILD, 'obj')
    command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '--timescale', '1ns/1ps',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'ulrx_demod_tb', '--Mdir', obj,
               '-o', 'ulrx_demod_tb', model_copy] + [os.path.join(ROOT, source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(BUILD, 'verilator.log'), 'w') as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        sys.exit('FAIL: Verilator build')
    return os.path.join(obj, 'ulrx_demod_tb')


def hard_errors(beats, codeword, sizes):
    """Count LLR signs that disagree with the sent codeword."""
    errors = 0
    for index, (word, _) in enumerate(beats):
        for byte in range(4):
            value = demod.signed(word >> (8 * byte), 8)
            n = (4 * index + byte) % sizes['llrs']
            if value == 0 or (value < 0) != bool(codeword[n]):
                errors += 1
    return errors


def format_turnaround(largest, smallest, pairs):
    if pairs == 0:
        return 'acc_turnaround_cycles max - min - pairs 0'
    return 'acc_turnaround_cycles max %d min %d pairs %d' % (largest, smallest, pairs)


def check_turnaround(name, log, failures):
    """Take the testbench's count of cycles from each accumulator read to the write of the same word."""
    match = re.search(r'acc_turnaround_cycles max (-?\d+) min (-?\d+) pairs (\d+) open (\d+)', log)
    if not match:
        failures.append('no accumulator turnaround line in the simulation log')
        return
    largest, smallest, pairs, still_open = (int(value) for value in match.groups())
    print('%s: %s' % (name, format_turnaround(largest, smallest, pairs)), flush=True)
    if pairs and largest > TURNAROUND['limit']:
        failures.append('accumulator turnaround of %d cycles, limit %d' % (largest, TURNAROUND['limit']))
    if still_open:
        failures.append('%d accumulator reads never written back' % still_open)
    if pairs:
        TURNAROUND['largest'] = max(largest, TURNAROUND['largest'] or largest)
        TURNAROUND['smallest'] = min(smallest, TURNAROUND['smallest'] or smallest)
        TURNAROUND['pairs'] += pairs


def run_case(name, spec, binary, seed, model_cell_offset=0, plusargs=(), whole_phase=True, whole_dmrs=True):
    rng = random.Random(seed)
    cfg = dict(run=1, four_ant=spec['four_ant'], cell_id=rng.randrange(504), llr_shift=spec['llr_shift'],
               user=[user_slot() for _ in range(4)])
    for index, fields in spec['users'].items():
        phases = 0
        for entry in range(16):
            phases |= rng.randrange(24) << (5 * entry)
        cfg['user'][index] = user_slot(enable=1, dmrs_phase=phases, **fields)
        if fields.get('format2') or fields.get('tones') == 0:
            cfg['user'][index]['dmrs_phase'] = programmed_dmrs(cfg, cfg['user'][index])
    total = 0
    for index in spec['users']:
        user = cfg['user'][index]
        sizes = demod.plan(user)
        end = user['start_frame'] * 10 + user['start_subframe'] + sizes['subframes'] * (1 << user['rep'])
        total = max(total, end)
    symbols, codewords = transmit(cfg, rng, total + spec.get('tail', 1), 0, spec.get('gap', 600), whole_phase,
                                  whole_dmrs)

    # Repeat the stream with RUN low in between, each run expected on its own
    expected = {}
    stream = []
    for number in range(spec.get('runs', 1)):
        copy = [dict(entry) for entry in symbols]
        if number > 0:
            copy[0]['gap'] = -RUN_LOW_CYCLES
        stream += copy
        for user, beats in demod.run(dict(cfg, cell_id=cfg['cell_id'] ^ model_cell_offset), symbols).items():
            expected.setdefault(user, []).extend(beats)
    directory = os.path.join(BUILD, 'cases', name)
    write_case(directory, cfg, stream)
    print('%s: %d subframes, %d users, %d runs, expecting %s beats' % (
        name, len(symbols) // 14, len(spec['users']), spec.get('runs', 1),
        {u: len(b) for u, b in expected.items()}), flush=True)

    command = [binary, '+case=' + directory, '+stall=%d' % spec.get('stall', 0)] + list(plusargs)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    with open(os.path.join(directory, 'sim.log'), 'w') as handle:
        handle.write(log)
    failures = []
    if result.returncode != 0:
        failures.append('simulator exit code %d' % result.returncode)
    if 'WARNING: Writing and reading' in log:
        failures.append('read and write of one SRAM address in one cycle')
    if 'Assertion failed' in log or '%Error' in log:
        failures.append('assertion')
    got = {}
    path = os.path.join(directory, 'beats.txt')
    if not os.path.exists(path):
        failures.append('no beats file')
    else:
        with open(path) as handle:
            for line in handle:
                user, word, last = line.split()
                got.setdefault(int(user), []).append((int(word, 16), int(last)))
    for user in sorted(set(expected) | set(got)):
        want = expected.get(user, [])
        have = got.get(user, [])
        if want != have:
            mismatch = next((i for i, (a, b) in enumerate(zip(want, have)) if a != b), min(len(want), len(have)))
            failures.append('user %d: %d beats expected, %d received, first difference at beat %d'
                            % (user, len(want), len(have), mismatch))
        sizes = demod.plan(cfg['user'][user])
        errors = hard_errors(want, codewords[user], sizes)
        print('%s: user %d model hard-decision errors %d of %d LLRs' % (name, user, errors, 4 * len(want)))
        if errors > 0.01 * 4 * len(want):
            failures.append('user %d: model LLRs do not match the sent codeword' % user)
    sent = [int(value) for value in re.findall(r'sent at cycle (\d+)', log)]
    last = re.search(r'last beat at cycle (\d+)', log)
    if last and sent:
        last_beat = int(last.group(1))
        before = [value for value in sent if value < last_beat]
        if before:
            print('%s: %d cycles from the last bin of a subframe to the last beat' % (name, last_beat - max(before)))
    status = re.search(r'status (\w+)', log)
    if status:
        print('%s: status byte %s' % (name, status.group(1)))
    check_turnaround(name, log, failures)
    if failures:
        for failure in failures:
            print('%s: FAIL %s' % (name, failure))
        return False
    print('%s: PASS' % name, flush=True)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', nargs='*', default=list(CASES))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--negative', action='store_true', help='run the checks on bad inputs, which must fail')
    parser.add_argument('--turnaround-limit', type=int, default=3,
                        help='largest accumulator read-to-write distance in cycles that passes')
    args = parser.parse_args()
    TURNAROUND['limit'] = args.turnaround_limit
    for name in args.cases:
        if name not in CASES:
            sys.exit('unknown case %s' % name)
    if shutil.which('verilator') is None:
        sys.exit('FAIL: verilator not found')
    binary = build_bench()
    if args.negative:
        print('negative: model with another cell identity, the comparison must fail', flush=True)
        compared = run_case('basic', CASES['basic'], binary, args.seed, model_cell_offset=1)
        print('negative: accumulator writes dropped, the turnaround assertion must fail', flush=True)
        asserted = run_case('three_tones', CASES['three_tones'], binary, args.seed, plusargs=['+drop_write'])
        print('negative: phase term left out of the transmitter, the hard-decision check must fail', flush=True)
        decided = run_case('format2', CASES['format2'], binary, args.seed, whole_phase=False)
        print('negative: DMRS entries repeated in every 16 slots, the hard-decision check must fail', flush=True)
        repeated = run_case('dmrs_qpsk_2ru', CASES['dmrs_qpsk_2ru'], binary, args.seed, whole_dmrs=False)
        if compared or asserted or decided or repeated:
            sys.exit('FAIL: a check passed on a bad input')
        print('negative: all four checks failed as expected')
        sys.exit(0)
    passed = 0
    for number, name in enumerate(args.cases):
        if run_case(name, CASES[name], binary, args.seed + number):
            passed += 1
    print('%d of %d cases passed' % (passed, len(args.cases)))

    # Report the turnaround over every case, which must have measured at least one pair
    print(format_turnaround(TURNAROUND['largest'], TURNAROUND['smallest'], TURNAROUND['pairs']))
    measured = TURNAROUND['pairs'] > 0
    if not measured:
        print('FAIL: no accumulator read was paired with a write')
    elif TURNAROUND['largest'] > TURNAROUND['limit']:
        print('FAIL: accumulator turnaround of %d cycles, limit %d' % (TURNAROUND['largest'], TURNAROUND['limit']))
        measured = False
    sys.exit(0 if passed == len(args.cases) and measured else 1)


if __name__ == '__main__':
    main()
