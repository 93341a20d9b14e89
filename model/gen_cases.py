#!/usr/bin/env python3
"""Testbench cases: stimulus, APB programming and expected outputs for every run."""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod  # noqa: E402
import fft  # noqa: E402
import input_stage  # noqa: E402
import prach  # noqa: E402
import regs  # noqa: E402
import tx  # noqa: E402
import ulrx  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = "// made by model/gen_cases.py, do not edit\n"
NONE = 0xFFFFFFFF

# APB operations of the testbench
OP_WRITE = 1
OP_WRITE_ERROR = 2
OP_READ = 3
OP_READ_ERROR = 4
OP_POLL = 5
OP_WAIT = 6
OP_STOP_PLL = 7
OP_START_PLL = 8

# Reset events of the testbench
EVENT_APB = 1
EVENT_CORE = 2
EVENT_SMP = 3

# Accesses that a core reset meets with pll_clk stopped, as the stop code of an event
ACCESS_BEHIND = 1
ACCESS_ACK = 2
ACCESS_STATUS = 3

# Clock source in the STATUS register, {pll_on, ref_on}
CLOCK_MASK = 0x3
CLOCK_REF = 0x1
CLOCK_PLL = 0x2

ZERO_RUN = 64

# Cleared by --block-dmrs to send the single-tone DMRS the way the block reuses its entries
STANDARD_DMRS = True


def sfn_of(frame, subframe):
    return (frame << 4) | subframe


def user(first_sc, tones, start, rnti, llr_base=0, ru=0, rep=0, format2=0, bpsk=0, rv_start=0, seed=0):
    """A user slot; tones in 1, 3, 6 or 12 and start as an sfn."""
    phases = np.random.default_rng(seed + rnti).integers(0, 24, 16)
    return dict(enable=1, format2=format2, bpsk=bpsk, first_sc=first_sc, tones=tx.TONES.index(tones),
                ru=ru, rep=rep, start_frame=start >> 4, start_subframe=start & 15, rnti=rnti,
                rv_start=rv_start, llr_base=llr_base,
                dmrs_phase=sum(int(p) << (5 * i) for i, p in enumerate(phases)))


def base_cfg(four_ant, first, cell_id):
    cfg = regs.empty_cfg()
    cfg.update(run=1, four_ant=four_ant, first_frame=first >> 4, first_subframe=first & 15,
               cell_id=cell_id, llr_shift=8)
    cfg["prach"].update(threshold=64, bin_shift=6, metric_shift=8)
    return cfg


class Segment:
    """One stretch of the run: programming, a stream from a subframe start, and what must come out."""

    def __init__(self, cfg, subframes, gap=0, seed=1, cfo=0, noise=6.0, whole_phase=True):
        self.cfg = cfg
        self.antennas = 4 if cfg["four_ant"] else 2
        self.clk_sel = cfg["four_ant"]
        self.subframes = subframes
        self.gap = gap
        self.seed = seed
        self.cfo = cfo
        self.noise = noise
        self.first = sfn_of(cfg["first_frame"], cfg["first_subframe"])
        self.scene = tx.Scene(subframes, self.antennas, self.first, cfg["cell_id"], seed, whole_phase, STANDARD_DMRS)
        self.users = []
        self.preambles = []
        self.event = None
        self.random_ready = 0
        self.mark_beat = NONE
        self.drain_us = 400
        self.pre_ops = [(OP_WAIT, 0, 40, 0)]
        self.extra_ops = []
        self.run_ops = []
        self.words = None
        self.entries = None
        self.samples = None
        self.llrs = {}
        self.reports = []
        self.expect_output = True
        self.auto_shift = True
        self.length = None
        self.ignore_output = 0
        self.tags = {}
        self.final_ops = []
        self.sign_check = False
        self.sent_bits = {}
        self.updates = {}
        self.mid_beat = 0
        self.mid_ops = []
        self.stall = None
        self.stall_beat = 0
        self.waited = False
        self.wrapped = False

    def add_user(self, slot, settings, amplitude=1500.0, delay=0):
        # Program a single-tone user with the reference phases of its first 16 DMRS symbols
        if settings["format2"] or tx.TONES[settings["tones"]] == 1:
            settings["dmrs_phase"] = tx.single_tone_programming(settings, self.cfg["cell_id"])
        self.cfg["user"][slot] = settings
        self.users.append((slot, settings, amplitude, delay))

    def add_transmission(self, slot, start, write_beat):
        """Send a slot again from start with the same allocation; USER_START and USER_ALLOC are written at
        write_beat while the stream runs."""
        _, settings, amplitude, delay = next(item for item in self.users if item[0] == slot)
        again = dict(settings, start_frame=start >> 4, start_subframe=start & 15)
        self.users.append((slot, again, amplitude, delay))
        self.updates.setdefault(start, []).append((slot, again))
        self.mid_beat = write_beat
        for word in (regs.USER_START, regs.USER_ALLOC):
            self.mid_ops.append((OP_WRITE, regs.user_address(slot, word), regs.pack(regs.USER_FIELDS[word], again), 0))

    def wrap_dmrs(self, slot):
        """Program every DMRS_PHASE entry under 8 of a slot 24 higher, while the terminal sends the entry itself."""
        settings = self.cfg["user"][slot]
        phases = [(settings["dmrs_phase"] >> (5 * i)) & 31 for i in range(16)]
        wrapped = sum((p + 24 if p < 8 else p) << (5 * i) for i, p in enumerate(phases))
        self.cfg["user"][slot] = dict(settings, dmrs_phase=wrapped)
        self.wrapped = True

    def add_preamble(self, format1, rep, start, candidate, amplitude=3000.0, delay=0):
        self.cfg["prach"].update(enable=1, format1=format1, rep=rep, start_frame=start >> 4,
                                 start_subframe=start & 15)
        self.preambles.append((candidate, amplitude, delay))

    # Stimulus
    def render(self):
        scene = self.scene
        for slot, settings, amplitude, delay in self.users:
            scene.add_user(slot, settings, amplitude, delay)
        for candidate, amplitude, delay in self.preambles:
            scene.add_preamble(self.cfg["prach"], candidate, amplitude, delay)
        if self.noise > 0:
            scene.add_noise(self.noise)
        if self.cfo:
            scene.add_carrier_offset(self.cfo)
        self.cfg["pusch_phase_step"] = self.cfo & 0xFFFF
        self.cfg["prach_phase_step"] = (8 * self.cfo) & 0xFFFF
        words = scene.words()
        if self.length is not None:
            words = words[:, :self.length]
        self.words = words.T.reshape(-1)
        self.entries, self.samples = compress(self.words)

    def beats(self):
        beats = tx.beats_from_words(self.words.reshape(-1, self.antennas).T)
        for beat, tuser in self.tags.items():
            beats[beat] = (beats[beat][0], tuser)
        return beats

    # Expected outputs
    def expect(self):
        beats = self.beats()
        symbols, dec = ulrx.front_end(self.cfg, beats)
        if self.users and self.auto_shift:
            self.cfg["llr_shift"] = pick_llr_shift(self.cfg, symbols, self.updates)
        self.llrs = demod.run(self.cfg, symbols, self.updates)
        if self.wrapped:
            self.check_reduced(symbols)
        if self.cfg["prach"]["enable"] and self.auto_shift:
            calibrate_prach(self.cfg, dec, [c for c, _, _ in self.preambles])
        self.reports = prach.run(self.cfg, dec) if self.cfg["prach"]["enable"] else []
        if self.reports:
            found = ", ".join(f"candidate {w & 63} timing {(w >> 6) & 63}" for w in self.reports)
            print(f"    reports: {found}")
        self.check_bits()
        if self.event is None:
            self.final_ops = [status_check(self.cfg, beats, self.gap >= 4 and self.stall is None, self.waited)]
        return dec

    def check_reduced(self, symbols):
        """Stop unless the model gives the same LLRs with every DMRS entry of 24 and above reduced by 24."""
        reduced = dict(self.cfg, user=[dict(u) for u in self.cfg["user"]])
        for settings in reduced["user"]:
            phases = [(settings["dmrs_phase"] >> (5 * i)) & 31 for i in range(16)]
            settings["dmrs_phase"] = sum((p % 24) << (5 * i) for i, p in enumerate(phases))
        if demod.run(reduced, symbols, self.updates) != self.llrs:
            sys.exit("the model gives other LLRs for DMRS entries of 24 and above than for the entries less 24")
        print("    model: the same LLRs with every DMRS entry of 24 and above reduced by 24")

    def check_bits(self):
        """Compare the signs of the expected LLRs with the transmitted bits."""
        slots = []
        for slot, settings, _, _ in self.users:
            if slot in slots:
                continue
            slots.append(slot)
            plan = tx.user_plan(settings)
            beats = self.llrs.get(slot, [])
            values = []
            for word, _ in beats:
                for byte in range(4):
                    value = (word >> (8 * byte)) & 0xFF
                    values.append(value - 256 if value & 0x80 else value)

            # Take the sums in output order: rv_start first when the slot combines cycles
            last_version = 0 if plan["format2"] else 2 * (settings["rv_start"] ^ ((plan["cycles"] - 1) & 1))
            order = [last_version]
            if plan["cycles"] > 1 and not plan["format2"]:
                order.insert(0, 2 - last_version)
            bits = np.concatenate([codewords[v] for codewords in self.scene.codewords[slot] for v in order])
            self.sent_bits[slot] = bits
            count = min(len(bits), len(values))
            # Count a zero LLR as wrong, since it favours neither bit
            signs = np.sign(np.array(values[:count]))
            errors = int(np.sum(signs != 1 - 2 * bits[:count]))
            print(f"    user {slot}: {len(beats)} LLR beats, {len(values)} LLRs for {len(bits)} bits, "
                  f"{errors} hard-decision errors, llr_shift {self.cfg['llr_shift']}")


def status_check(cfg, beats, check_wait, waited=False):
    """CORE_STATUS read after the last output: framing and tag errors, crossing up, nothing left in the demodulator.

    The FIFO-full bit is not checked. The equalizer-wait bit is checked clear only with gaps between beats and
    no LLR stall, where a subframe never has to wait, and checked set where the case makes a subframe wait.
    """
    _, _, framing = input_stage.run_words(cfg, beats)
    input_mask = 0x37
    demod_mask = 0xE0 if check_wait or waited else 0xC0
    return (OP_READ, regs.CORE_STATUS, framing | 0x20 | (0x20 << 24 if waited else 0), input_mask | demod_mask << 24)


def compress(words):
    """Stream entries (offset or zero run, count) and the sample words they point at."""
    entries = []
    samples = []
    zero = words == 0
    n = len(words)
    start = 0
    while start < n:
        if zero[start]:
            end = start
            while end < n and zero[end]:
                end += 1
            if end - start >= ZERO_RUN:
                entries.append((NONE, end - start))
                start = end
                continue
        end = start
        while end < n and not (zero[end] and end + ZERO_RUN <= n and not zero[end:end + ZERO_RUN].any()):
            end += 1
        entries.append((len(samples), end - start))
        samples.extend(int(w) for w in words[start:end])
        start = end
    return entries, samples


def pick_llr_shift(cfg, symbols, updates=None):
    """Smallest llr_shift that keeps LLR saturation under a few percent."""
    best = 15
    for shift in (4, 6, 8, 10, 12, 14):
        trial = dict(cfg, llr_shift=shift)
        values = []
        for beats in demod.run(trial, symbols, updates).values():
            for word, _ in beats:
                for byte in range(4):
                    value = (word >> (8 * byte)) & 0xFF
                    values.append(abs(value - 256 if value & 0x80 else value))
        if values and np.mean(np.array(values) >= 127) < 0.03:
            best = shift
            break
    return best


def calibrate_prach(cfg, dec, candidates, bin_shift=None, metric_shift=None):
    """Set the scaling and threshold so that the transmitted candidates stand clear of the others.

    bin_shift and metric_shift are chosen from the input unless given. Returns the candidate sums of the
    first occasion.
    """
    settings = cfg["prach"]
    occasions = prach.collect_symbols(cfg, dec)
    if not occasions:
        return None
    symbols = occasions[0]
    if bin_shift is None:
        sets = {12 * (c // 12) + k for c in candidates for k in range(12)}
        peak = 1
        for symbol in symbols[:5]:
            for words in symbol:
                bins = fft.prach_bins(words)
                peak = max([peak] + [max(abs(prach._s16(bins[k])), abs(prach._s16(bins[k] >> 16))) for k in sets])
        bin_shift = max(0, int(np.ceil(np.log2(max(1, 5 * peak) / 100.0))))
    settings["bin_shift"] = bin_shift
    sums = prach.candidate_sums(cfg, symbols)
    largest = max(abs(v) for row in sums for v in row[:4])
    if metric_shift is None:
        metric_shift = min(15, max(0, int(np.ceil(np.log2(max(1, largest) / 16000.0)))))
    settings["metric_shift"] = metric_shift
    ratios = []
    for c in range(prach.CANDIDATES):
        energy = prach._scale16(sums[c][4] & 0xFFFFFFFF, settings["metric_shift"], signed=False)
        settings["threshold"] = 0
        best = [m for m, _, cand in prach.search(dict(cfg, prach=dict(settings)), [sums[c]] * 48) if cand == c]
        ratios.append((128 * (best[0] << 7)) / energy if best and energy else 0.0)
    wanted = min(ratios[c] for c in candidates)
    others = max(r for c, r in enumerate(ratios) if c not in candidates)
    settings["threshold"] = int(min(0xFFFF, (wanted + others) / 2)) if wanted > others else int(wanted * 0.9)
    print(f"    preamble: bin_shift {settings['bin_shift']}, metric_shift {settings['metric_shift']}, "
          f"threshold {settings['threshold']} (wanted {wanted:.1f}, others up to {others:.1f})")
    return sums


def program(segment, refused=None):
    """APB operations: settings, clock select, status poll, then run."""
    cfg = segment.cfg
    writes = regs.writes(cfg, clk_sel=segment.clk_sel)
    ops = list(segment.pre_ops)
    if segment.clk_sel:
        ops.append((OP_START_PLL, 0, 0, 0))
    ops.append((OP_WRITE, regs.IRQ_ENABLE, 1, 0))
    for address, data in writes[:-1]:
        ops.append((OP_WRITE, address, data, 0))
    if refused is not None:
        ops.append((OP_WRITE_ERROR, refused[0], refused[1], 0))
    clock = CLOCK_PLL if segment.clk_sel else CLOCK_REF
    ops.append((OP_POLL, regs.STATUS, clock, CLOCK_MASK))
    ops.extend(segment.extra_ops)
    ops.append((OP_WRITE, writes[-1][0], writes[-1][1], 0))
    return ops


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(HEADER)
        if not values:
            values = [0]
        handle.write("".join(f"{v:0{digits}x}\n" for v in values))


def write_segment(folder, index, segment, refused=None):
    prefix = os.path.join(folder, f"seg{index}")
    programming = program(segment, refused)
    ops = programming + segment.final_ops + segment.mid_ops
    llr_lines = []
    for slot in range(4):
        for word, last in segment.llrs.get(slot, []):
            llr_lines.append((slot << 33) | (last << 32) | word)
    if not segment.expect_output:
        llr_lines = []

    # Give each expected beat the sent bits of its four LLRs, {mask, bits}, for the sink's sign check
    bit_lines = []
    if segment.sign_check:
        position = [0] * 4
        for line in llr_lines:
            slot = line >> 33
            sent = segment.sent_bits[slot][position[slot]:position[slot] + 4]
            position[slot] += 4
            mask = (1 << len(sent)) - 1
            bit_lines.append((mask << 4) | sum(int(b) << n for n, b in enumerate(sent)))
    event = segment.event or (NONE, 0, 0, 0, 0)
    stall = segment.stall or (0, 0, 0)
    params = [
        segment.cfg["four_ant"], segment.clk_sel, segment.gap, len(segment.entries), len(segment.words),
        len(programming), len(llr_lines),
        len(segment.reports) if segment.expect_output else 0, segment.mark_beat, event[0], event[1], event[2], event[3], segment.random_ready, segment.drain_us,
        segment.ignore_output, event[4], len(segment.tags), len(segment.final_ops), len(bit_lines),
        stall[0], stall[1], int(stall[2] * 1000), segment.mid_beat, len(segment.mid_ops), segment.stall_beat,
    ]
    write_hex(prefix + "_params.hex", params, 8)
    write_hex(prefix + "_apb.hex", [(op << 96) | (a << 64) | (d << 32) | m for op, a, d, m in ops], 32)
    write_hex(prefix + "_stream.hex", [(offset << 32) | count for offset, count in segment.entries], 16)
    write_hex(prefix + "_samples.hex", segment.samples, 8)
    write_hex(prefix + "_llr.hex", llr_lines, 10)
    write_hex(prefix + "_reports.hex", segment.reports if segment.expect_output else [], 8)
    write_hex(prefix + "_tags.hex", [(beat << 32) | segment.tags[beat] for beat in sorted(segment.tags)], 16)
    if bit_lines:
        write_hex(prefix + "_bits.hex", bit_lines, 2)
    print(f"  seg{index}: {len(segment.words)} beats in {len(segment.entries)} entries, "
          f"{len(segment.samples)} sample words, {len(llr_lines)} LLR beats, {len(segment.reports)} reports, "
          f"{len(ops)} APB operations")


def watchdog(segments, switches=0):
    """Twice the expected simulated time of a run, in microseconds."""
    total = 100.0 + 20.0 * switches
    for item in segments:
        segment = item[0] if isinstance(item, tuple) else item
        total += len(segment.words) * max(0.08, 0.0326 * segment.gap) + segment.drain_us + 100.0
    return int(2 * total)


def write_case(name, segments, watchdog_us=None, pll_off=0, switches=0, no_irq=0, seed=1):
    if watchdog_us is None:
        watchdog_us = watchdog(segments, switches)
    folder = os.path.join(ROOT, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        if old.endswith(".hex"):
            os.remove(os.path.join(folder, old))
    params = [
        len(segments), regs.ID, regs.ID_VALUE, regs.STATUS, CLOCK_MASK, CLOCK_REF, CLOCK_PLL,
        regs.REP_DATA, regs.CTRL, regs.ctrl_word(0, 0, 0), regs.ctrl_word(0, 1, 1), regs.CELL_ID, 0,
        watchdog_us, pll_off, switches, seed, no_irq, regs.CORE_STATUS,
        regs.ERROR, regs.ERROR_OUTSTANDING | 0xF, regs.ERROR_CORE_RESET,
    ]
    write_hex(os.path.join(folder, "params.hex"), params, 8)
    for index, item in enumerate(segments):
        segment, refused = item if isinstance(item, tuple) else (item, None)
        write_segment(folder, index, segment, refused)


def prepare(segment):
    segment.render()
    segment.expect()
    return segment


# Runs
def case_workload():
    first = sfn_of(100, 0)
    segment = Segment(base_cfg(1, first, 77), 6, gap=0, seed=11)
    segment.add_preamble(0, 0, first, candidate=3, amplitude=3000.0, delay=5)
    segment.add_user(0, user(3, 6, first + 1, 0x1234, ru=0, rep=1, llr_base=0, seed=1))
    segment.add_user(1, user(9, 3, first + 1, 0x0BEE, ru=0, rep=0, seed=2))
    write_case("workload", [prepare(segment)])


def latency_segment(four_ant, gap, seed, ru=0, rep=0):
    first = sfn_of(5, 3)
    settings = user(0, 12, first, 0x4321, ru=ru, rep=rep, seed=seed)
    subframes = tx.user_plan(settings)["length"]
    segment = Segment(base_cfg(four_ant, first, 12), subframes, gap=gap, seed=seed)
    segment.add_user(0, settings)
    segment.mark_beat = subframes * tx.SAMPLES_PER_SUBFRAME * segment.antennas - 1
    return prepare(segment)


def case_latency():
    write_case("latency_hr", [latency_segment(1, 4, 21)])
    write_case("latency_lr", [latency_segment(0, 8, 22)])


def case_latency_rep():
    # N_RU 6 and N_rep 2: two cycles of six subframes, 432 words of the first sum read out
    write_case("latency_rep_hr", [latency_segment(1, 4, 23, ru=5, rep=1)])
    write_case("latency_rep_lr", [latency_segment(0, 8, 24, ru=5, rep=1)])


def readout_stall_segment(seed, stall_us, rep=1, again=True):
    # One 12-tone slot with two cycles, sent in X and X+1 (N_rep 2) or in X to X+3 with every subframe twice
    # (N_rep 4), and with N_rep 2 again in X+2 and X+3 on the same LLR_BASE. The sum of the first cycle
    # leaves as the last cycle begins, and llr_tready falls a few beats into it for stall_us.
    first = sfn_of(610, 4)
    slot = 1
    segment = Segment(base_cfg(0, first, 150), 4, gap=8, seed=seed)
    segment.add_user(slot, user(0, 12, first, 0x3A3A, ru=0, rep=rep, llr_base=600, seed=25))
    per_subframe = tx.SAMPLES_PER_SUBFRAME * segment.antennas
    if again:
        segment.add_transmission(slot, tx.next_sfn(first, 2), 3 * per_subframe // 2)
    segment.stall = (slot, 4, stall_us)
    return segment


def case_readout_stall():
    write_case("readout_stall", [prepare(readout_stall_segment(111, 900.0))])

    # Keep llr_tready low past the first sample of X+2, the next transmission, and in a second segment past
    # that of X+3, the second copy of the last cycle. Both subframes must wait for the read-out, and the
    # second one only for it, because no job is pending after a first copy.
    per_subframe = tx.SAMPLES_PER_SUBFRAME * 2
    segments = [readout_stall_segment(112, 1600.0), readout_stall_segment(113, 1600.0, rep=2, again=False)]
    for segment, subframe in zip(segments, (2, 3)):
        segment.stall_beat = subframe * per_subframe
        segment.waited = True
    write_case("readout_stall_hold", [prepare(segment) for segment in segments])


def dmrs_wrap_segment(four_ant, first, subframes, seed, cell_id):
    return Segment(base_cfg(four_ant, first, cell_id), subframes, seed=seed, noise=0.0)


def top_phase_terms(cfg, slot):
    """DMRS terms of a slot's transmission whose entry plus the rest of its phase, taken mod 24, reaches 48.

    The rest is (24 / M) j n for multi-tone and the turn d_j for single-tone and format 2. Returns (reached, terms).
    """
    settings = cfg["user"][slot]
    sizes = demod.plan(settings)
    entries = [(settings["dmrs_phase"] >> (5 * i)) & 31 for i in range(16)]
    if not sizes["single"]:
        tones = sizes["tones"]
        sums = [entries[j] + (24 // tones) * j * n % 24 for j in range(tones) for n in range(tones)]
        return sum(total >= 48 for total in sums), len(sums)
    start = sfn_of(settings["start_frame"], settings["start_subframe"])
    terms = 3 if sizes["format2"] else 1
    period = 4 if sizes["format2"] else 16
    sums = []
    for count in range(2 * sizes["subframes"] * sizes["cycles"]):
        base, step = demod.dmrs_turn(cfg, settings, sizes["format2"], count, tx.next_sfn(start, count // 2))
        for j in range(terms):
            sums.append(entries[terms * (count % period) + j] + (base + step * j) % 24)
    return sum(total >= 48 for total in sums), len(sums)


def write_wrap_case(name, segment):
    prepare(segment)
    for slot, _, _, _ in segment.users:
        reached, terms = top_phase_terms(segment.cfg, slot)
        print(f"    user {slot}: {reached} of {terms} DMRS terms reach a phase sum of 48 or more")
        if reached == 0:
            sys.exit(f"{name} does not reach the top of the DMRS phase sum")
    write_case(name, [segment])


def case_dmrs_wrap():
    # Multi-tone slots: the terminal sends reference phase 7 on every tone, and every entry holds 31
    sevens = sum(7 << (5 * i) for i in range(16))
    first = sfn_of(222, 1)
    twelve = dmrs_wrap_segment(1, first, 1, 121, 365)
    twelve.add_user(0, dict(user(0, 12, first, 0x6001), dmrs_phase=sevens))
    twelve.wrap_dmrs(0)
    twelve.sign_check = True
    write_wrap_case("dmrs_wrap_12", twelve)

    first = sfn_of(333, 7)
    six = dmrs_wrap_segment(0, first, 2, 122, 368)
    six.add_user(0, dict(user(0, 6, first, 0x6002), dmrs_phase=sevens))
    six.add_user(2, dict(user(6, 6, first, 0x6003), dmrs_phase=sevens))
    six.wrap_dmrs(0)
    six.wrap_dmrs(2)
    six.sign_check = True
    write_wrap_case("dmrs_wrap_6", six)

    # Format 2 over ten subframes, its entries under 8 programmed 24 higher. Cell identity 469 turns
    # five DMRS terms by 20 where the entry is 31, the largest sum that format 2 can reach.
    first = sfn_of(444, 3)
    format2 = dmrs_wrap_segment(0, first, 10, 123, 469)
    format2.add_user(3, user(4, 1, first, 0x6004, ru=4, format2=1))
    format2.wrap_dmrs(3)
    format2.sign_check = True
    write_wrap_case("dmrs_wrap_f2", format2)


def idle_segment(four_ant):
    cfg = base_cfg(four_ant, 0, 1)
    cfg["run"] = 0
    segment = Segment(cfg, 0)
    segment.words = np.zeros(0, dtype=np.int64)
    segment.entries, segment.samples = [], []
    return segment


def traffic_segment(four_ant, seed, subframes=1.12, gap=0, first=sfn_of(40, 8)):
    segment = Segment(base_cfg(four_ant, first, 33 + seed), 2, gap=gap, seed=seed)
    segment.add_user(0, user(0, 12, first, 0x2000 + seed, seed=seed))
    segment.length = int(subframes * tx.SAMPLES_PER_SUBFRAME)
    return segment


def case_clock_switch():
    high = prepare(traffic_segment(1, 31))
    low = traffic_segment(0, 32)
    low.extra_ops = [(OP_STOP_PLL, 0, 0, 0)]
    prepare(low)
    write_case("clock_switch", [idle_segment(0), high, low], switches=12)


def case_resets():
    # Paused events come first, then live ones that hit the stream at full speed while the FIFO is
    # being read. A live sample or core reset comes before the first DMRS symbol, because the
    # demodulator already sends the LLRs of a finished slot. The live APB reset sits between the
    # other two, so that its exact output also shows a phantom beat left by the sample reset.
    # Each event is (four_ant, position in subframes, reset, pending beats, stop code, live), and a
    # stop code other than 0 stops pll_clk before the reset.
    events = [
        (0, 0.5, EVENT_APB, 0, 0, 0),
        (1, 0.5, EVENT_APB, 0, 0, 0),
        (1, 1.08, EVENT_APB, 5, 1, 0),
        (1, 1.02, EVENT_CORE, 0, 0, 0),
        (1, 1.08, EVENT_CORE, 5, ACCESS_BEHIND, 0),
        (0, 1.08, EVENT_SMP, 0, 0, 0),
        (1, 1.08, EVENT_SMP, 5, 1, 0),
        (1, 0.2, EVENT_SMP, 0, 0, 1),
        (0, 0.5, EVENT_APB, 0, 0, 1),
        (1, 0.2, EVENT_CORE, 0, 0, 1),
        (1, 1.08, EVENT_CORE, 0, ACCESS_ACK, 0),
        (1, 1.08, EVENT_CORE, 5, ACCESS_STATUS, 0),
    ]
    segments = []
    for four_ant, at, kind, pending, stop, live in events:
        segment = traffic_segment(four_ant, 40 + len(segments))
        segment.event = (int(at * tx.SAMPLES_PER_SUBFRAME) * segment.antennas, kind, pending, stop, live)
        if at < 1.05 and kind == EVENT_CORE and not live:
            segment.ignore_output = 1
        if at < 1.05 and kind != EVENT_APB:
            segment.expect_output = False
        segments.append(prepare(segment))
    segments.append(prepare(traffic_segment(1, 40 + len(segments))))
    write_case("resets", segments, pll_off=1, no_irq=1)


def preamble_segment(four_ant, format1, rep, candidate, delay, offset, seed, users=True):
    first = sfn_of(200 + seed, 2)
    length = (4 * (3072 if format1 else 2688) << rep) // tx.SAMPLES_PER_SUBFRAME + 1 + offset
    segment = Segment(base_cfg(four_ant, first, 3 * seed + 1), length, seed=seed)
    segment.add_preamble(format1, rep, tx.next_sfn(first, offset), candidate, amplitude=4000.0, delay=delay)
    if users:
        away = 6 if candidate < 24 else 0
        segment.add_user(0, user(away, 6, tx.next_sfn(first, 1), 0x0700 + seed, seed=seed))
    return segment


def case_preamble():
    segments = [
        preamble_segment(0, 1, 1, 17, 37, 0, 2),
        preamble_segment(0, 0, 0, 29, 120, 0, 4),
    ]
    for segment in segments:
        prepare(segment)
    write_case("preamble", segments)


def tie_segment(four_ant, candidate, delay, amplitude, metric_shift, seed, lanes, within=False):
    """A noise-free format 0 preamble whose best timing h ties with a later one searched in the same cycle.

    With L hypotheses per cycle, h is in lane h % L. The search compares lanes 0 and 1 as one pair and lanes 2
    and 3 as the other, then the two pairs' winners. Without within, the case stops unless, for each L in lanes,
    h is in lane 0 or 1 and a hypothesis in lane 2 or 3 of the same cycle has the same metric (a tie across the
    pairs). With within, it stops unless, for each L in lanes, h is in lane 0 or 2 and h + 1 is in the same cycle
    with the same metric (a tie inside one pair). The block must report h, the lower one.
    """
    segment = preamble_segment(four_ant, 0, 0, candidate, delay, 0, seed, users=False)
    segment.noise = 0.0
    segment.preambles = [(candidate, amplitude, delay)]
    segment.auto_shift = False
    segment.render()
    _, dec = ulrx.front_end(segment.cfg, segment.beats())
    sums = calibrate_prach(segment.cfg, dec, [candidate], bin_shift=6, metric_shift=metric_shift)
    metrics = prach.hypothesis_metrics(sums[candidate], metric_shift)
    best = max(metrics)
    timing = metrics.index(best)
    for count in lanes:
        lane = timing % count
        first = timing - lane
        if within:
            tied = [timing + 1] if lane % 2 == 0 and lane + 1 < count and metrics[timing + 1] == best else []
            where = "inside a lane pair"
        else:
            tied = [h for h in range(first + 2, min(first + count, prach.HYPOTHESES)) if metrics[h] == best]
            tied = tied if lane < 2 else []
            where = "across the lane pairs"
        if not tied:
            sys.exit(f"candidate {candidate}: no tie {where} at {count} hypotheses per cycle")
        print(f"    {count} per cycle: hypothesis {timing} (lane {lane}) and {tied[0]} "
              f"(lane {tied[0] % count}) both give {best}")
    segment.expect()
    if [(w >> 6) & 63 for w in segment.reports if w & 63 == candidate] != [timing]:
        sys.exit(f"candidate {candidate}: the model does not report timing {timing}")
    return segment


def case_preamble_tie():
    segments = [
        tie_segment(1, 40, 36, 2000.0, 11, 4, lanes=(3, 4)),
        tie_segment(0, 40, 18, 2000.0, 13, 4, lanes=(4,)),
    ]
    write_case("preamble_tie", segments)


def case_preamble_tie_pair():
    segments = [
        tie_segment(1, 40, 34, 2000.0, 13, 4, lanes=(2, 3, 4), within=True),
        tie_segment(0, 40, 74, 2000.0, 14, 4, lanes=(2, 3, 4), within=True),
    ]
    write_case("preamble_tie_pair", segments)


def case_preamble_long():
    """Full-scale format 0 preamble at 128 repetitions, two antennas, built from repeated group blocks."""
    first = sfn_of(300, 0)
    cfg = base_cfg(0, first, 5)
    candidate = 7
    delay = 6
    cfg["prach"].update(enable=1, format1=0, rep=7, start_frame=first >> 4, start_subframe=first & 15,
                        threshold=64, bin_shift=8, metric_shift=10)
    segment = Segment(cfg, 0, seed=60, noise=0.0)
    gains = segment.scene.gains(spread=0.0)
    antennas = 2
    blocks = {}
    samples = []
    entries = [(NONE, delay * antennas)]
    for kind, value in tx.nprach_groups(candidate, 0, 128, cfg["cell_id"]):
        if kind == "gap":
            entries.append((NONE, value * antennas))
            continue
        if value not in blocks:
            rows = tx.quantize(32000.0 * np.outer(gains, tx.nprach_group(value, 0)))
            blocks[value] = len(samples)
            samples.extend(int(w) for w in rows.T.reshape(-1))
        entries.append((blocks[value], len(tx.nprach_group(value, 0)) * antennas))
    total = sum(count for _, count in entries)
    per_subframe = tx.SAMPLES_PER_SUBFRAME * antennas
    tail = (-total) % per_subframe + per_subframe
    entries.append((NONE, tail))
    words = np.zeros(total + tail, dtype=np.int64)
    position = 0
    for offset, count in entries:
        if offset != NONE:
            words[position:position + count] = samples[offset:offset + count]
        position += count
    segment.words = words
    segment.entries = entries
    segment.samples = samples
    segment.drain_us = 2000
    segment.auto_shift = False
    print(f"  preamble_long: {len(words)} beats, expanding the model run")
    symbols, dec = ulrx.front_end(cfg, segment.beats())

    # Saturate the group sums, so that the candidate sums reach their largest values
    sums = calibrate_prach(cfg, dec, [candidate], bin_shift=8)
    segment.reports = prach.run(cfg, dec)
    found = ", ".join(f"candidate {w & 63} timing {(w >> 6) & 63}" for w in segment.reports)
    print(f"    reports: {found}")

    # Check that no candidate sum leaves 32 bits, and show how far it goes past 24
    peak = max(abs(v) for row in sums for v in row[:4])
    print(f"  largest hop sum {peak} ({peak / 2 ** 23:.2f} of the 24-bit range, {peak / 2 ** 31:.4f} of 32 bits)")
    if peak >= 2 ** 31:
        sys.exit("candidate sums wrap at 32 bits")
    write_case("preamble_long", [segment])


def case_tones():
    first = sfn_of(512, 5)
    low = Segment(base_cfg(0, first, 101), 10, seed=71)
    start = tx.next_sfn(first)
    low.add_user(0, user(0, 3, start, 0x0101, ru=0, rep=1, llr_base=0, seed=1))
    low.add_user(1, user(3, 6, start, 0x0202, ru=0, rep=2, llr_base=144, rv_start=1, seed=2))
    low.add_user(2, user(9, 1, start, 0x0303, ru=0, rep=0, seed=3))
    low.add_user(3, user(10, 1, start, 0x0404, ru=0, rep=0, bpsk=1, seed=4))

    # Put wrong tags on a few beats: antenna tags inside the users' data, which the count overrides,
    # a missing marker at subframe 5, and a marker in mid-symbol in subframe 9, where no user sends
    per_subframe = tx.SAMPLES_PER_SUBFRAME * 2
    low.tags = {
        per_subframe * 2 + 301: 0,
        per_subframe * 3 + 1000: 3,
        per_subframe * 5: 0,
        per_subframe * 9 + 1234: 4,
    }

    first = sfn_of(1023, 6)
    twelve = Segment(base_cfg(0, first, 202), 7, seed=72, cfo=37)
    twelve.add_user(0, user(0, 12, tx.next_sfn(first), 0x1111, ru=0, rep=2, llr_base=0, seed=5))
    later = tx.next_sfn(first, 5)
    twelve.add_user(1, user(0, 6, later, 0x2222, ru=0, rep=0, seed=6))
    twelve.add_user(3, user(9, 1, later, 0x4444, ru=0, rep=0, format2=1, seed=8))
    write_case("tones", [prepare(low), prepare(twelve)])


def single_tone_segment(four_ant, first, cell_id, seed, users, whole_phase=True):
    """Single-tone users from a terminal, noise-free, with the LLR signs checked against the sent bits."""
    segment = Segment(base_cfg(four_ant, first, cell_id), 9, seed=seed, noise=0.0, whole_phase=whole_phase)
    for slot, (first_sc, format2, bpsk, ru, rep, llr_base) in enumerate(users):
        settings = user(first_sc, 1, tx.next_sfn(first), 0x5100 + 16 * seed + slot, llr_base=llr_base, ru=ru,
                        rep=rep, format2=format2, bpsk=bpsk)
        segment.add_user(slot, settings)
    segment.sign_check = True
    return prepare(segment)


def case_single_tone(whole_phase=True):
    # DMRS_PHASE holds the reference phases alone, as the interface defines them. The case
    # therefore expects the block to remove phi_k(l) of 3GPP TS 36.211, section 10.1.5, from the DMRS
    # symbols as well as from the data symbols.
    # Each user is (first_sc, format2, bpsk, ru, rep, llr_base) and spans 8 subframes
    low = [
        (0, 0, 0, 0, 0, 0),
        (11, 0, 1, 0, 0, 0),
        (6, 1, 1, 3, 0, 0),
        (5, 0, 0, 0, 0, 0),
    ]
    high = [
        (0, 1, 1, 3, 0, 0),
        (11, 1, 1, 1, 1, 0),
        (6, 0, 1, 0, 0, 0),
        (3, 0, 0, 0, 0, 0),
    ]
    segments = [
        single_tone_segment(0, sfn_of(700, 2), 57, 101, low, whole_phase),
        single_tone_segment(1, sfn_of(1023, 8), 258, 102, high, whole_phase),
    ]
    write_case("single_tone", segments)


def case_single_tone_long():
    # Every user sends more than 16 DMRS symbols, so c(n) runs past the 16 programmed entries
    # Each user is (first_sc, format2, bpsk, ru, rep, llr_base)
    users = [
        (2, 0, 0, 1, 0, 0),
        (9, 0, 1, 0, 1, 128),
        (5, 1, 1, 0, 2, 192),
    ]
    first = sfn_of(301, 4)
    segment = Segment(base_cfg(0, first, 77), 17, seed=103, noise=0.0)
    for slot, (first_sc, format2, bpsk, ru, rep, llr_base) in enumerate(users):
        settings = user(first_sc, 1, tx.next_sfn(first), 0x5200 + slot, llr_base=llr_base, ru=ru, rep=rep,
                        format2=format2, bpsk=bpsk)
        segment.add_user(slot, settings)
    segment.sign_check = True
    write_case("single_tone_long", [prepare(segment)])


def case_apb():
    # Exactly 4,096 LLRs in the store: 3,456 + 576 + 32 + 32
    first = sfn_of(64, 0)
    full = Segment(base_cfg(0, first, 404), 19, seed=81)
    full.add_user(0, user(0, 12, first, 0x0A0A, ru=4, rep=1, llr_base=0, seed=12))
    later = tx.next_sfn(first, 10)
    full.add_user(1, user(0, 6, later, 0x0B0B, ru=1, rep=1, llr_base=720, seed=13))
    full.add_user(2, user(6, 1, later, 0x0C0C, ru=1, rep=1, format2=1, llr_base=1008, seed=14))
    full.add_user(3, user(7, 1, later, 0x0D0D, ru=1, rep=1, format2=1, llr_base=1016, seed=15))
    prepare(full)
    need = regs.llr_need(full.cfg)
    larger = dict(full.cfg["user"][3], ru=2)
    trial = dict(full.cfg, user=full.cfg["user"][:3] + [larger])
    print(f"  LLR store need {need}, next larger {regs.llr_need(trial)}")
    if need != regs.LLR_STORE or regs.llr_need(trial) <= regs.LLR_STORE:
        sys.exit("the LLR store case does not sit at the limit")
    refused = (regs.user_address(3, regs.USER_ALLOC), regs.pack(regs.USER_FIELDS[regs.USER_ALLOC], larger))
    full.extra_ops = readback_ops(full.cfg, full.clk_sel, regs.ERROR_LLR_LIMIT)

    # Refuse the largest resource-unit counts too, and check that the slot keeps its allocation
    alloc = regs.user_address(3, regs.USER_ALLOC)
    fields = regs.USER_FIELDS[regs.USER_ALLOC]
    for ru in (6, 7):
        trial = dict(full.cfg, user=full.cfg["user"][:3] + [dict(larger, ru=ru)])
        if regs.llr_need(trial) <= regs.LLR_STORE:
            sys.exit("a larger allocation fits in the LLR store")
        full.extra_ops.append((OP_WRITE_ERROR, alloc, regs.pack(fields, dict(larger, ru=ru)), 0))
    full.extra_ops.append((OP_READ, alloc, regs.pack(fields, full.cfg["user"][3]), 0xFFFFFFFF))

    # Check that writing all ones, then all zeros, to one DMRS word changes no other setting
    probe = regs.user_address(0, regs.USER_DMRS0)
    kept = dict(regs.writes(full.cfg, clk_sel=full.clk_sel))[probe]
    for data in (0xFFFFFFFF, 0):
        full.extra_ops.append((OP_WRITE, probe, data, 0))
        full.extra_ops += setting_reads(full.cfg, full.clk_sel, {probe: data})
    full.extra_ops.append((OP_WRITE, probe, kept, 0))
    full.extra_ops.append((OP_READ, probe, kept, 0xFFFFFFFF))

    # A stopped core clock: two writes time out, the status bit still shows pll_clk, then the clock returns
    timed = traffic_segment(1, 82, subframes=1.05)
    cell = regs.pack(regs.GLOBAL_FIELDS[regs.CELL_ID], timed.cfg)
    timing = regs.pack(regs.GLOBAL_FIELDS[regs.TIMING], timed.cfg)
    timed.extra_ops = [
        (OP_STOP_PLL, 0, 0, 0),
        (OP_WRITE_ERROR, regs.CELL_ID, cell, 0),
        (OP_READ, regs.STATUS, CLOCK_PLL, CLOCK_MASK),
        (OP_WRITE_ERROR, regs.TIMING, timing, 0),
        (OP_START_PLL, 0, 0, 0),
        (OP_WAIT, 0, 200, 0),
        (OP_WRITE, regs.CELL_ID, cell, 0),
        (OP_READ, regs.CELL_ID, cell, 0x1FF),
        (OP_WRITE, regs.TIMING, timing, 0),
    ]

    # Restart the clock between a timed-out write and the next one, which must wait for the late
    # acknowledge and then take effect
    first_try, second_try = cell ^ 0x055, cell ^ 0x0AA
    if max(first_try, second_try) > 503:
        sys.exit("the late-acknowledge writes leave the range of the cell identity")
    timed.extra_ops += [
        (OP_STOP_PLL, 0, 0, 0),
        (OP_WRITE_ERROR, regs.CELL_ID, first_try, 0),
        (OP_READ, regs.ERROR, regs.ERROR_OUTSTANDING | regs.ERROR_TIMEOUT,
         regs.ERROR_OUTSTANDING | regs.ERROR_TIMEOUT),
        (OP_START_PLL, 0, 0, 0),
        (OP_WRITE, regs.CELL_ID, second_try, 0),
        (OP_READ, regs.CELL_ID, second_try, 0x1FF),
        (OP_READ, regs.ERROR, 0, regs.ERROR_OUTSTANDING),
        (OP_WRITE, regs.CELL_ID, cell, 0),
        (OP_READ, regs.CELL_ID, cell, 0x1FF),

        # Let a CORE_STATUS read time out, then read it again once the clock runs
        (OP_STOP_PLL, 0, 0, 0),
        (OP_READ_ERROR, regs.CORE_STATUS, 0, 0),
        (OP_START_PLL, 0, 0, 0),
        (OP_WAIT, 0, 200, 0),
        (OP_READ, regs.CORE_STATUS, 0, 0),
    ]
    prepare(timed)
    write_case("apb", [(full, refused), timed])


def setting_reads(cfg, clk_sel, changed=None):
    """Reads of every setting as programmed, with the data of the addresses in changed replaced."""
    changed = changed or {}
    masks = {}
    for table in (regs.GLOBAL_FIELDS, regs.PRACH_FIELDS):
        for address, fields in table.items():
            masks[address] = regs.pack(fields, {name: -1 for name, _, _ in fields})
    for slot in range(4):
        for word, fields in regs.USER_FIELDS.items():
            masks[regs.user_address(slot, word)] = regs.pack(fields, {name: -1 for name, _, _ in fields})
        masks[regs.user_address(slot, regs.USER_DMRS0)] = 0xFFFFFFFF
        masks[regs.user_address(slot, regs.USER_DMRS1)] = 0xFFFFFFFF
        masks[regs.user_address(slot, regs.USER_DMRS2)] = 0xFFFF
    ops = []
    for address, data in regs.writes(cfg, clk_sel=clk_sel)[:-1]:
        data = changed.get(address, data)
        mask = 0x6 if address == regs.CTRL else masks[address]
        ops.append((OP_READ, address, data & mask, mask))
    return ops


def readback_ops(cfg, clk_sel, last_error):
    """Read back every setting, the registers held on the APB side, and the errors of bad accesses."""
    unmapped = 0x0FC
    ops = [(OP_READ, regs.ERROR, last_error, 0xF)]
    ops += setting_reads(cfg, clk_sel)
    ops += [
        (OP_READ, regs.VERSION, regs.VERSION_VALUE, 0xFFFFFFFF),
        (OP_READ, regs.IRQ_STATUS, 0, 0xFFFFFFFF),
        (OP_READ, regs.REP_COUNT, 0, 0xFFFFFFFF),
        (OP_READ, regs.CORE_STATUS, 0, 0),
        (OP_WRITE_ERROR, regs.ID, 0, 0),
        (OP_READ, regs.ERROR, regs.ERROR_ADDRESS, 0xF),
        (OP_READ_ERROR, unmapped, 0, 0),
        (OP_READ, regs.ID, regs.ID_VALUE, 0xFFFFFFFF),
    ]
    return ops


def case_backpressure():
    first = sfn_of(9, 4)
    segment = Segment(base_cfg(0, first, 55), 6, seed=91)
    segment.add_preamble(0, 0, first, candidate=1, amplitude=3000.0, delay=2)
    segment.add_user(0, user(3, 6, tx.next_sfn(first), 0x0F0F, ru=0, rep=1, llr_base=0, seed=16))
    segment.add_user(1, user(9, 3, tx.next_sfn(first), 0x0E0E, ru=0, rep=0, seed=17))
    segment.random_ready = 1
    write_case("backpressure", [prepare(segment)])


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "latency_rep": case_latency_rep,
    "readout_stall": case_readout_stall,
    "dmrs_wrap": case_dmrs_wrap,
    "clock_switch": case_clock_switch,
    "resets": case_resets,
    "preamble": case_preamble,
    "preamble_long": case_preamble_long,
    "preamble_tie": case_preamble_tie,
    "preamble_tie_pair": case_preamble_tie_pair,
    "tones": case_tones,
    "apb": case_apb,
    "backpressure": case_backpressure,
    "single_tone": case_single_tone,
    "single_tone_long": case_single_tone_long,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--block-phase", action="store_true",
                        help="send the single_tone users without the continuous-phase term, a signal that the "
                             "block must not decode")
    parser.add_argument("--block-dmrs", action="store_true",
                        help="send the single-tone DMRS from the 16 programmed entries in every resource unit and "
                             "repetition cycle, as the block reuses them")
    arguments = parser.parse_args()
    global STANDARD_DMRS
    STANDARD_DMRS = not arguments.block_dmrs
    names = arguments.cases or list(CASES)
    for name in names:
        start = time.time()
        print(f"writing {name}")
        if name == "single_tone":
            case_single_tone(not arguments.block_phase)
        else:
            CASES[name]()
        print(f"  {name} took {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
