# Demodulator model

import math

TONES = (1, 3, 6, 12)
RESOURCE_UNITS = (1, 2, 3, 4, 5, 6, 8, 10)
COSINE_FULL = (1024, 989, 887, 724, 512, 265, 0)
COSINE_THIRD = (341, 330, 296, 241, 171, 88, 0)
FINE_STEPS = 256
FINE_COSINE = tuple(int(math.floor(1024 * math.cos(2 * math.pi * i / FINE_STEPS) + 0.5)) for i in range(65))
LLR_WORDS = 1024


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp_llr(value):
    return max(-127, min(127, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def cosine(q, third):
    table = COSINE_THIRD if third else COSINE_FULL
    q %= 24
    if q <= 6:
        return table[q]
    if q <= 12:
        return -table[12 - q]
    if q <= 18:
        return -table[q - 12]
    return table[24 - q]


def fine_cosine(q):
    q %= FINE_STEPS
    if q <= 64:
        return FINE_COSINE[q]
    if q <= 128:
        return -FINE_COSINE[128 - q]
    if q <= 192:
        return -FINE_COSINE[q - 128]
    return FINE_COSINE[256 - q]


def symbol_phase(user, format2, symbol):
    """Phase term of 3GPP TS 36.211, section 10.1.5, in steps of 2 pi / 256, up to a constant of the slot.

    Each symbol after the first of its slot adds pi + pi (2k + 1) 9 / 128, so within a slot the term grows
    linearly with the symbol index. The alternating part rho is taken from the parity of the symbol within
    the subframe, which equals that of the count from the start of the transmission.
    """
    k = user['first_sc'] - 6
    rho = 64 if (format2 or user['bpsk']) else 32
    return (rho * (symbol % 2) + symbol * (128 + 9 * (2 * k + 1))) % FINE_STEPS


def split(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def pack_llrs(values):
    word = 0
    for byte, value in enumerate(values):
        word |= (value & 0xFF) << (8 * byte)
    return word


def plan(user):
    """Sizes that follow from one user slot's settings."""
    tones = TONES[user['tones']]
    format2 = bool(user['format2'])
    if format2:
        tones = 1
    single = tones == 1
    repetitions = 1 << user['rep']
    if format2:
        slots = 4
    else:
        slots = {1: 16, 3: 8, 6: 4, 12: 2}[tones]
    units = RESOURCE_UNITS[user['ru']]
    identical = 1 if single else min((repetitions + 1) // 2, 4)
    if format2:
        per_symbol = 1
    elif single:
        per_symbol = 1 if user['bpsk'] else 2
    else:
        per_symbol = 2 * tones
    data_symbols = 8 if format2 else 12
    subframes = units * slots // 2
    return dict(
        tones=tones, format2=format2, single=single,
        identical=identical, cycles=repetitions // identical, subframes=subframes,
        per_symbol=per_symbol, llrs=subframes * data_symbols * per_symbol,
    )


def is_dmrs(format2, symbol):
    slot_symbol = symbol % 7
    if format2:
        return slot_symbol in (2, 3, 4)
    return slot_symbol == 3


def last_dmrs(format2, symbol):
    return 7 * (symbol // 7) + (4 if format2 else 3)


class Gold:
    """Pseudo-random sequence of 3GPP TS 36.211, section 7.2."""

    def __init__(self, c_init):
        self.x1 = [1] + [0] * 30
        self.x2 = [(c_init >> i) & 1 for i in range(31)]
        for _ in range(1600):
            self.step()

    def step(self):
        self.x1.append(self.x1[3] ^ self.x1[0])
        self.x2.append(self.x2[3] ^ self.x2[2] ^ self.x2[1] ^ self.x2[0])
        del self.x1[0]
        del self.x2[0]

    def bit(self):
        value = self.x1[0] ^ self.x2[0]
        self.step()
        return value


DMRS_SEED = 35
DMRS_SLOTS = 128 * 10 * 16
_dmrs_bits = []
_covers = {}


def dmrs_bit(n):
    """c(n) of the single-tone DMRS, 3GPP TS 36.211, section 10.1.4.1.1, with n the slot of the transmission."""
    if not _dmrs_bits:
        gold = Gold(DMRS_SEED)
        _dmrs_bits.extend(gold.bit() for _ in range(DMRS_SLOTS))
    return _dmrs_bits[n]


def cover_table(cell_id):
    """Orthogonal cover index of format 2 for each slot n_s of a frame (Table 5.5.2.2.1-2 of 3GPP TS 36.211)."""
    if cell_id not in _covers:
        gold = Gold(cell_id)
        bits = [gold.bit() for _ in range(160)]
        _covers[cell_id] = [sum(bits[8 * slot + i] << i for i in range(8)) % 3 for slot in range(20)]
    return _covers[cell_id]


def dmrs_turn(cfg, user, format2, count, sfn):
    """Turn of slot count's single-tone DMRS against its programmed entry, as (base, step per term) in 2 pi / 24.

    Format 1 entry (count mod 16) and format 2 entries of slot (count mod 4) hold r for the first slots, so the
    sign (1 - 2 c(n)) w(n mod 16) and the format 2 cover of the slot in its frame are taken relative to them.
    """
    period = 4 if format2 else 16
    flip = dmrs_bit(count) ^ dmrs_bit(count % period)
    if not format2:
        return 12 * flip, 0
    flip ^= bin(cfg['cell_id'] & count & 12).count('1') & 1
    covers = cover_table(cfg['cell_id'])
    now = covers[2 * (sfn & 15) + count % 2]
    programmed = covers[(2 * user['start_subframe'] + count % 4) % 20]
    return 12 * flip, 8 * ((now - programmed) % 3)


class UserState:
    def __init__(self):
        self.active = False
        self.copy = 0
        self.subframe = 0
        self.cycle = 0
        self.next_symbol = 14
        self.gold = None
        self.count = 0
        self.pending = []


def c_init(cfg, user, sfn):
    frame = sfn >> 4
    subframe = sfn & 15
    return (user['rnti'] << 14) | ((frame & 1) << 13) | (subframe << 9) | cfg['cell_id']


def run(cfg, symbols, updates=None):
    """LLR beats per slot; updates maps an sfn to [(slot, settings)] written before that subframe starts."""
    users = list(cfg['user'])
    antennas = 4 if cfg['four_ant'] else 2
    llr_shift = cfg['llr_shift']
    states = [UserState() for _ in range(4)]
    plans = [plan(user) for user in users]
    accumulator = {}
    llr_ram = [0] * (4 * LLR_WORDS)
    out = {}
    current_sfn = None

    def start_cycle(index, sfn):
        state = states[index]
        state.gold = Gold(c_init(cfg, users[index], sfn))
        state.count = 0
        state.pending = []

        # Read out the final sum of rv_start as the last cycle begins
        sizes = plans[index]
        if state.cycle == sizes['cycles'] - 1 and state.cycle > 0 and not sizes['format2']:
            quarter = sizes['llrs'] // 4
            for offset in range(quarter):
                address = (users[index]['llr_base'] + offset) % LLR_WORDS
                emit(index, pack_llrs(llr_ram[4 * address:4 * address + 4]), offset == quarter - 1)

    def frame_start(sfn):
        for index, user in (updates or {}).get(sfn, []):
            users[index] = user
            plans[index] = plan(user)
        for index, user in enumerate(users):
            state = states[index]
            sizes = plans[index]
            if state.active:
                if (state.copy == sizes['identical'] - 1 and state.subframe == sizes['subframes'] - 1
                        and state.cycle == sizes['cycles'] - 1):
                    state.active = False
                else:
                    state.copy += 1
                    if state.copy == sizes['identical']:
                        state.copy = 0
                        state.subframe += 1
                        if state.subframe == sizes['subframes']:
                            state.subframe = 0
                            state.cycle += 1
                            start_cycle(index, sfn)
            start = (user['start_frame'] << 4) | user['start_subframe']
            if not state.active and user['enable'] and sfn == start:
                state.active = True
                state.copy = 0
                state.subframe = 0
                state.cycle = 0
                start_cycle(index, sfn)
            state.next_symbol = 0

    def owner(sc):
        for index, user in enumerate(users):
            if states[index].active:
                first = user['first_sc']
                if first <= sc < first + plans[index]['tones']:
                    return index
        return None

    def emit(index, word, last):
        out.setdefault(index, []).append((word, int(last)))

    def store_word(index, position, values):
        user = users[index]
        sizes = plans[index]
        state = states[index]
        quarter = sizes['llrs'] // 4
        last = position == quarter - 1
        last_cycle = state.cycle == sizes['cycles'] - 1
        if sizes['cycles'] > 1:
            region = 0 if sizes['format2'] else state.cycle & 1
            prior = state.cycle >= (1 if sizes['format2'] else 2)
            address = (user['llr_base'] + region * quarter + position) % LLR_WORDS
            if prior:
                values = [clamp_llr(a + b) for a, b in zip(values, llr_ram[4 * address:4 * address + 4])]
            if not last_cycle:
                llr_ram[4 * address:4 * address + 4] = values
        if last_cycle:
            emit(index, pack_llrs(values), last)

    def push_llr(index, value):
        state = states[index]
        if state.gold.bit():
            value = -value
        state.pending.append(value)
        state.count += 1
        if len(state.pending) == 4:
            store_word(index, (state.count - 1) // 4, state.pending)
            state.pending = []

    def equalize(index, symbol):
        user = users[index]
        sizes = plans[index]
        state = states[index]
        format2 = sizes['format2']
        slot = symbol // 7
        first = user['first_sc']
        if format2:
            terms = [(7 * slot + 2 + i, first) for i in range(3)]
        elif sizes['single']:
            terms = [(7 * slot + 3, first)]
        else:
            terms = [(7 * slot + 3, first + j) for j in range(sizes['tones'])]

        # Combine antennas against the reference symbol
        shift = 5 + llr_shift
        weights = []
        for reference, sc in terms:
            real = 0
            imag = 0
            for antenna in range(antennas):
                di, dq = accumulator.get((reference, antenna, sc), (0, 0))
                yi, yq = accumulator.get((symbol, antenna, sc), (0, 0))
                real += di * yi + dq * yq
                imag += di * yq - dq * yi
            weights.append((saturate(round_shift(real, shift), 16), saturate(round_shift(imag, shift), 16)))

        # Turn single-tone weights by the phase term between reference and data symbol
        if sizes['single']:
            turned = []
            for (wr, wi), (reference, _) in zip(weights, terms):
                angle = symbol_phase(user, format2, reference) - symbol_phase(user, format2, symbol)
                c = fine_cosine(angle)
                s = fine_cosine(angle - 64)
                turned.append((saturate(round_shift(wr * c - wi * s, 10), 16),
                               saturate(round_shift(wr * s + wi * c, 10), 16)))
            weights = turned

        # Rotate by reference phase and transform
        slot_in_unit = 2 * state.subframe + slot
        if format2:
            entry_base = 3 * (slot_in_unit % 4)
        elif sizes['single']:
            entry_base = slot_in_unit % 16
        else:
            entry_base = 0
        step = 0 if sizes['single'] else 24 // sizes['tones']
        turn = (0, 0)
        if sizes['single']:
            count = 2 * (state.cycle * sizes['subframes'] + state.subframe) + slot
            turn = dmrs_turn(cfg, user, format2, count, current_sfn)
        outputs = 1 if sizes['single'] else sizes['tones']
        for n in range(outputs):
            real = 0
            imag = 0
            for j, (wr, wi) in enumerate(weights):
                phase = (user['dmrs_phase'] >> (5 * ((entry_base + j) % 16))) & 31
                q = (phase + step * j * n + turn[0] + turn[1] * j) % 24
                c = cosine(q, format2)
                s = cosine(q + 18, format2)
                real += wr * c - wi * s
                imag += wr * s + wi * c
            if sizes['per_symbol'] == 1:
                push_llr(index, clamp_llr(round_shift(real + imag, 16)))
            else:
                push_llr(index, clamp_llr(round_shift(real, 16)))
                push_llr(index, clamp_llr(round_shift(imag, 16)))

    def next_data(format2, symbol):
        symbol += 1
        while symbol < 14 and is_dmrs(format2, symbol):
            symbol += 1
        return symbol

    for entry in symbols:
        if entry['sfn'] != current_sfn:
            current_sfn = entry['sfn']
            frame_start(current_sfn)
        symbol = entry['symbol']

        # Combine the allocated bins
        for antenna in range(antennas):
            for sc in range(12):
                index = owner(sc)
                if index is None:
                    continue
                i, q = split(entry['bins'][antenna][sc])
                key = (symbol, antenna, sc)
                if states[index].copy == 0:
                    accumulator[key] = (i, q)
                else:
                    ai, aq = accumulator.get(key, (0, 0))
                    accumulator[key] = (saturate(ai + i, 16), saturate(aq + q, 16))

        # Equalize every data symbol whose reference is in
        for index in range(4):
            state = states[index]
            sizes = plans[index]
            if not state.active or state.copy != sizes['identical'] - 1:
                continue
            while (state.next_symbol < 14 and state.next_symbol <= symbol
                   and last_dmrs(sizes['format2'], state.next_symbol) <= symbol):
                equalize(index, state.next_symbol)
                state.next_symbol = next_data(sizes['format2'], state.next_symbol)
    return out
