"""NB-IoT uplink transmitter for the testbench stimulus.

Follows 3GPP TS 36.211: NPUSCH (section 10.1.3), its DMRS (section 10.1.4),
the SC-FDMA signal (section 10.1.5) and NPRACH (section 10.1.6). A multi-tone
DMRS symbol is exp(j*2*pi*phase/24) with phase taken from the user's
dmrs_phase entry. A single-tone user sends the DMRS of section 10.1.4.1.1 over
the whole transmission, and with standard_dmrs cleared it reuses the 16
programmed entries in every resource unit and repetition cycle, as the block
does. A single-tone user is sent as a terminal sends it, with the whole phase
rho (l mod 2) + phihat_k(l) of section 10.1.5 on every data and DMRS symbol.
With whole_phase cleared, the continuous phase and the rho of the DMRS symbols
are left out, which is the signal that the demodulator of RTL 6ed6081
expected.
"""

import numpy as np

SAMPLES_PER_SUBFRAME = 1920
SAMPLES_PER_SLOT = 960
FFT_SIZE = 128
TONES = (1, 3, 6, 12)
RESOURCE_UNITS = (1, 2, 3, 4, 5, 6, 8, 10)

NPRACH_SYMBOL = 512
NPRACH_GAP = 40 * SAMPLES_PER_SUBFRAME
NPRACH_SET = 12


def gold(c_init, length):
    """Pseudo-random sequence c(n) of 3GPP TS 36.211, section 7.2."""
    x1 = np.zeros(length + 1600 + 31, dtype=np.uint8)
    x2 = np.zeros(length + 1600 + 31, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(length + 1600):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return (x1[1600:1600 + length] ^ x2[1600:1600 + length]).astype(int)


def symbol_starts():
    """First useful sample and cyclic prefix of symbols 0..13 of a subframe."""
    starts = []
    for slot in range(2):
        position = slot * SAMPLES_PER_SLOT
        for symbol in range(7):
            prefix = 10 if symbol == 0 else 9
            starts.append((position + prefix, prefix))
            position += prefix + FFT_SIZE
    return starts


SYMBOL_STARTS = symbol_starts()


def user_plan(user):
    """Sizes of one user slot (codes as in the register fields)."""
    format2 = bool(user["format2"])
    tones = 1 if format2 else TONES[user["tones"]]
    single = tones == 1
    repetitions = 1 << user["rep"]
    units = RESOURCE_UNITS[user["ru"]]
    slots = 4 if format2 else {1: 16, 3: 8, 6: 4, 12: 2}[tones]
    identical = 1 if single else min((repetitions + 1) // 2, 4)
    if format2:
        bits_per_symbol = 1
    elif single:
        bits_per_symbol = 1 if user["bpsk"] else 2
    else:
        bits_per_symbol = 2 * tones
    data_symbols = 8 if format2 else 12
    subframes = units * slots // 2
    return dict(tones=tones, single=single, format2=format2, identical=identical,
                cycles=repetitions // identical, subframes=subframes,
                bits=subframes * data_symbols * bits_per_symbol,
                length=repetitions * subframes)


def is_dmrs(format2, symbol):
    if format2:
        return symbol % 7 in (2, 3, 4)
    return symbol % 7 == 3


def c_init(rnti, sfn, cell_id):
    """Scrambling seed of 3GPP TS 36.211, section 10.1.3.1, at the first slot of subframe sfn."""
    frame, subframe = sfn >> 4, sfn & 15
    return (rnti << 14) | ((frame & 1) << 13) | (subframe << 9) | cell_id


def next_sfn(sfn, count=1):
    """The subframe number count subframes after sfn."""
    frame, subframe = sfn >> 4, sfn & 15
    total = (frame * 10 + subframe + count) % 10240
    return ((total // 10) << 4) | (total % 10)


def modulate(bits, bpsk):
    """BPSK and QPSK of 3GPP TS 36.211, sections 7.1.1 and 7.1.2."""
    bits = np.asarray(bits)
    if bpsk:
        return (1 - 2 * bits) * (1 + 1j) / np.sqrt(2)
    pairs = bits.reshape(-1, 2)
    return ((1 - 2 * pairs[:, 0]) + 1j * (1 - 2 * pairs[:, 1])) / np.sqrt(2)


def dmrs_entry(dmrs_phase, index):
    return (dmrs_phase >> (5 * (index % 16))) & 31


def hadamard(u, n):
    """w_u(n) of the Hadamard table in 3GPP TS 36.211, section 10.1.4.1.1."""
    return -1 if bin(u & n).count("1") % 2 else 1


def single_tone_dmrs(user, cell_id, n, symbol):
    """Phase in steps of 2 pi / 24 of DMRS symbol symbol (0..13) in slot n of a single-tone transmission.

    Format 1 sends r(n) = (1 + j) / sqrt(2) (1 - 2 c(n)) w(n mod 16) with c(n) started once with
    c_init = 35, and format 2 sends r(n) times the cover exp(j 2 pi n_oc m / 3) on its DMRS symbol m
    (3GPP TS 36.211, section 10.1.4.1.1). The sequence index is N_ID^Ncell mod 16, without group hopping.
    """
    sign = (1 - 2 * int(gold(35, n + 1)[n])) * hadamard(cell_id % 16, n % 16)
    phase = 3 if sign > 0 else 15
    if user["format2"]:
        start = (user["start_frame"] << 4) | user["start_subframe"]
        slot_in_frame = 2 * (next_sfn(start, n // 2) & 15) + n % 2
        c = gold(cell_id, 8 * slot_in_frame + 8)
        cover = sum(int(c[8 * slot_in_frame + i]) << i for i in range(8)) % 3
        phase += 8 * cover * (symbol % 7 - 2)
    return phase % 24


def single_tone_programming(user, cell_id):
    """DMRS_PHASE of a single-tone user: the reference phases of DMRS symbols 0 to 15 of the transmission."""
    phases = []
    for entry in range(16):
        if user["format2"]:
            phases.append(single_tone_dmrs(user, cell_id, entry // 3, 2 + entry % 3) if entry < 12 else 0)
        else:
            phases.append(single_tone_dmrs(user, cell_id, entry, 3))
    return sum(p << (5 * i) for i, p in enumerate(phases))


def continuous_phase(first_sc, symbols):
    """phihat_k(l) of 3GPP TS 36.211, section 10.1.5, for SC-FDMA symbols l = 0 .. symbols - 1 of a transmission."""
    k = first_sc - 6
    phases = np.zeros(symbols)
    for count in range(1, symbols):
        # Step by the prefix of symbol l, the one being entered. sc_fdma writes symbol l as
        # exp(j phi(l)) exp(j 2 pi (k + 1/2) n / 128) with n from -N_CP,l, the standard's t - N_CP,l Ts,
        # so the tone runs on without a jump only if the step spans N + N_CP,l. Modulo 2 pi the step
        # is pi + pi (2k + 1) N_CP,l / N.
        prefix = SYMBOL_STARTS[count % 14][1]
        step = 2 * np.pi * (k + 0.5) * (FFT_SIZE + prefix) / FFT_SIZE
        phases[count] = np.mod(phases[count - 1] + step, 2 * np.pi)
    return phases


def terminal_phase(grids, first_sc, rho):
    """Turn a single-tone transmission by the whole phase phi_k(l) = rho (l mod 2) + phihat_k(l), DMRS included."""
    phases = continuous_phase(first_sc, 14 * len(grids)) + rho * (np.arange(14 * len(grids)) % 2)
    turned = []
    for index, grid in enumerate(grids):
        grid = grid.copy()
        grid[:, first_sc] *= np.exp(1j * phases[14 * index:14 * index + 14])
        turned.append(grid)
    return turned


def pusch_grids(user, cell_id, codewords, whole_phase=True, standard_dmrs=True):
    """Resource grids of one transmission, one [14][12] complex array per subframe from the start.

    codewords maps the redundancy version (0 or 2) to its G bits.
    """
    plan = user_plan(user)
    tones = plan["tones"]
    first = user["first_sc"]
    start = (user["start_frame"] << 4) | user["start_subframe"]
    bpsk = plan["format2"] or bool(user["bpsk"])
    rho = np.pi / 2 if bpsk else np.pi / 4
    grids = []
    for cycle in range(plan["cycles"]):
        version = 0 if plan["format2"] else 2 * (user["rv_start"] ^ (cycle & 1))
        cycle_sfn = next_sfn(start, cycle * plan["subframes"] * plan["identical"])

        # Scramble the codeword from the seed of the cycle's first slot
        sequence = gold(c_init(user["rnti"], cycle_sfn, cell_id), plan["bits"])
        symbols = modulate(np.asarray(codewords[version]) ^ sequence, bpsk)
        position = 0
        for subframe in range(plan["subframes"]):
            grid = np.zeros((14, 12), dtype=complex)
            for symbol in range(14):
                slot_in_unit = 2 * subframe + symbol // 7
                if is_dmrs(plan["format2"], symbol):
                    for tone in range(tones):
                        if plan["format2"]:
                            entry = 3 * (slot_in_unit % 4) + (symbol % 7) - 2
                        elif plan["single"]:
                            entry = slot_in_unit % 16
                        else:
                            entry = tone
                        phase = dmrs_entry(user["dmrs_phase"], entry)

                        # Count the slots of a single-tone DMRS over the whole transmission
                        if plan["single"] and standard_dmrs:
                            slot = 2 * (cycle * plan["subframes"] + subframe) + symbol // 7
                            phase = single_tone_dmrs(user, cell_id, slot, symbol)
                        grid[symbol, first + tone] = np.exp(2j * np.pi * phase / 24)
                    continue

                # Transform precoding of 3GPP TS 36.211, section 10.1.3.4
                data = symbols[position:position + tones]
                position += tones
                if plan["single"]:
                    value = data[0] * (np.exp(1j * rho) if symbol % 2 and not whole_phase else 1.0)
                    grid[symbol, first] = value
                else:
                    k = np.arange(tones)
                    precoded = np.exp(-2j * np.pi * np.outer(k, k) / tones) @ data / np.sqrt(tones)
                    grid[symbol, first:first + tones] = precoded
            for _ in range(plan["identical"]):
                grids.append(grid)
    if whole_phase and plan["single"]:
        grids = terminal_phase(grids, first, rho)
    return grids


def sc_fdma(grid):
    """One subframe of 1,920 samples from a [14][12] grid (3GPP TS 36.211, section 10.1.5)."""
    out = np.zeros(SAMPLES_PER_SUBFRAME, dtype=complex)
    frequencies = (np.arange(12) - 6 + 0.5) / FFT_SIZE
    for symbol, (useful, prefix) in enumerate(SYMBOL_STARTS):
        if not np.any(grid[symbol]):
            continue
        n = np.arange(-prefix, FFT_SIZE)
        out[useful - prefix:useful + FFT_SIZE] = np.exp(2j * np.pi * np.outer(n, frequencies)) @ grid[symbol]
    return out


def nprach_hops(candidate, repetitions, cell_id):
    """Subcarriers n_sc^RA(i) of every symbol group (3GPP TS 36.211, section 10.1.6.1, n_start set by candidate)."""
    c = gold(cell_id, 10 * repetitions + 10)
    offsets = []
    previous = 0
    for t in range(repetitions):
        value = sum(int(c[n]) << (n - (10 * t + 1)) for n in range(10 * t + 1, 10 * t + 10))
        previous = (previous + value % (NPRACH_SET - 1) + 1) % NPRACH_SET
        offsets.append(previous)
    base = NPRACH_SET * (candidate // NPRACH_SET)
    first = candidate % NPRACH_SET
    hops = []
    current = first
    for i in range(4 * repetitions):
        if i % 4 == 0 and i > 0:
            current = (first + offsets[i // 4]) % NPRACH_SET
        elif i % 4 in (1, 3):
            current = current + 1 if current % 2 == 0 else current - 1
        elif i % 4 == 2:
            current = current + 6 if current < 6 else current - 6
        hops.append(base + current)
    return hops


def nprach_group(subcarrier, format1):
    """One symbol group at 1.92 Msps (3GPP TS 36.211, section 10.1.6.2)."""
    prefix = NPRACH_SYMBOL if format1 else NPRACH_SYMBOL // 4
    m = np.arange(prefix + 5 * NPRACH_SYMBOL)
    return np.exp(2j * np.pi * (subcarrier - 24 + 0.5) * (m - prefix) / NPRACH_SYMBOL)


def nprach_groups(candidate, format1, repetitions, cell_id):
    """The preamble as a list of pieces: ('group', subcarrier) or ('gap', samples)."""
    pieces = []
    for i, subcarrier in enumerate(nprach_hops(candidate, repetitions, cell_id)):
        if i > 0 and i % (4 * 64) == 0:
            pieces.append(("gap", NPRACH_GAP))
        pieces.append(("group", subcarrier))
    return pieces


def nprach(candidate, format1, repetitions, cell_id):
    signal = []
    for kind, value in nprach_groups(candidate, format1, repetitions, cell_id):
        signal.append(np.zeros(value) if kind == "gap" else nprach_group(value, format1))
    return np.concatenate(signal)


class Scene:
    """What the antennas receive over a number of subframes from the first marked subframe."""

    def __init__(self, subframes, antennas, first_sfn, cell_id, seed=1, whole_phase=True, standard_dmrs=True):
        self.subframes = subframes
        self.whole_phase = whole_phase
        self.standard_dmrs = standard_dmrs
        self.antennas = antennas
        self.first_sfn = first_sfn
        self.cell_id = cell_id
        self.random = np.random.default_rng(seed)
        self.signal = np.zeros((antennas, subframes * SAMPLES_PER_SUBFRAME), dtype=complex)
        self.codewords = {}

    def gains(self, spread=0.3):
        magnitude = 1.0 - spread * self.random.random(self.antennas)
        return magnitude * np.exp(2j * np.pi * self.random.random(self.antennas))

    def offset_of(self, sfn):
        """Subframes from the first marked subframe to sfn."""
        first = (self.first_sfn >> 4) * 10 + (self.first_sfn & 15)
        target = (sfn >> 4) * 10 + (sfn & 15)
        return (target - first) % 10240

    def add(self, start_sample, waveform, amplitude, delay=0):
        """Add one transmitter's waveform through its own channel, delay in samples."""
        gains = self.gains()
        begin = start_sample + delay
        end = min(begin + len(waveform), self.signal.shape[1])
        if end <= begin:
            return
        for antenna in range(self.antennas):
            self.signal[antenna, begin:end] += amplitude * gains[antenna] * waveform[:end - begin]

    def add_user(self, slot, user, amplitude, delay=0):
        """Add one NPUSCH transmission; returns its codewords (rv 0 and 2), which are kept per slot in order."""
        plan = user_plan(user)
        codewords = {version: self.random.integers(0, 2, plan["bits"]) for version in (0, 2)}
        grids = pusch_grids(user, self.cell_id, codewords, self.whole_phase, self.standard_dmrs)
        start = self.offset_of((user["start_frame"] << 4) | user["start_subframe"])
        waveform = np.concatenate([sc_fdma(grid) for grid in grids])
        self.add(start * SAMPLES_PER_SUBFRAME, waveform, amplitude, delay)
        self.codewords.setdefault(slot, []).append(codewords)
        return codewords

    def add_preamble(self, prach, candidate, amplitude, delay=0):
        """Add one NPRACH preamble starting at sample 0 of its start subframe."""
        start = self.offset_of((prach["start_frame"] << 4) | prach["start_subframe"])
        waveform = nprach(candidate, prach["format1"], 1 << prach["rep"], self.cell_id)
        self.add(start * SAMPLES_PER_SUBFRAME, waveform, amplitude, delay)

    def add_noise(self, sigma):
        shape = self.signal.shape
        self.signal += sigma * (self.random.standard_normal(shape) + 1j * self.random.standard_normal(shape))

    def add_carrier_offset(self, phase_step):
        """Turn every sample by phase_step/65536 of a cycle, which the input stage's rotation removes."""
        m = np.arange(self.signal.shape[1])
        self.signal *= np.exp(2j * np.pi * phase_step * m / 65536.0)

    def words(self):
        """Sample words {Q, I} per antenna."""
        return quantize(self.signal)


def quantize(signal):
    """Round to 16-bit I and Q with saturation and pack them as {Q, I}."""
    i = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def beats_from_words(words):
    """words[antenna][sample] -> beats [(tdata, tuser)], sample-major, with the subframe marker."""
    antennas, samples = words.shape
    data = words.T.reshape(-1)
    users = np.tile(np.arange(antennas), samples)
    marks = np.zeros(antennas * samples, dtype=np.int64)
    marks[0::antennas * SAMPLES_PER_SUBFRAME] = 4
    return list(zip(data.tolist(), (users | marks).tolist()))
