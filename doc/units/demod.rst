Demodulator
-----------

``ulrx_demod`` turns the PUSCH bins of the transform engine into soft bits for
up to four user slots. It adds the repeated copies of a subframe in the
accumulator memories, estimates the channel of each allocated tone from the
DMRS symbols, combines the antennas by maximum ratio, undoes the transform
precoding (3, 6 or 12 tones) or the single-tone phase rotation, demaps to 8-bit
LLRs, descrambles them and adds the LLRs of the repetition cycles in the LLR
memories. In the last repetition cycle the LLRs leave on the east port as soon
as each symbol is done.

The unit has four parts, each in its own file.

.. list-table:: Parts
   :header-rows: 1

   * - Module
     - Function
   * - ``ulrx_demod``
     - user slot state, equalizer job scheduling, status
   * - ``ulrx_demod_combiner``
     - bin intake, read-add-write of u_acc0 and u_acc1
   * - ``ulrx_demod_equalizer``
     - channel weights, rotation and inverse transform, demapping
   * - ``ulrx_demod_llr``
     - descrambling, LLR combining in u_llr0 and u_llr1, output queue and port

The function follows 3GPP TS 36.211, sections 10.1.3, 10.1.4 and 10.1.5
(NPUSCH, its reference signal and the single-tone phase term at 15 kHz
spacing), and 3GPP TS 36.213, section 16.5.1.2 (redundancy versions of
repetition cycles). Single-tone NPUSCH at 3.75 kHz spacing is not supported.
``model/demod.py`` is the bit-exact model (``run(cfg, symbols)``).

User slots
~~~~~~~~~~

A slot starts when the first bin of a subframe arrives with bin_sfn equal to
its start frame and subframe while its enable bit is set and the slot is idle
or in its last subframe. All of its settings except enable are latched at that
moment, so you can rewrite a slot while its transmission runs. The enable bit
(USER_ALLOC.ENABLE) is read only when the slot starts. Clearing it lets a
running transmission finish. cell_id is read
at the start of every repetition cycle, and the format 2 cover table follows it
(see "Single-tone DMRS"). four_ant and llr_shift are read while the unit
works, so change them only with RUN at 0.

While RUN is 0 every slot ends and the unit forgets the number of the last
subframe. The first bin after RUN rises therefore starts a subframe even when
its bin_sfn equals that of the last bin before, which is what happens when you
send the same frame and subframe numbers again in a new run. Let the LLRs of
a transmission leave before you clear RUN, because a slot that ends with
symbols still waiting never equalizes them.

A transmission takes N_rep x N_SF consecutive subframes without gaps. It
consists of N_cycles repetition cycles. Each cycle sends the N_SF subframes of
the codeword in turn, and each subframe M_identical times in a row (3GPP TS
36.211, section 10.1.3.6).

.. list-table:: Sizes per slot
   :header-rows: 1

   * - Allocation
     - Slots per RU
     - N_SF
     - M_identical
     - LLRs per data symbol
     - G (LLRs per codeword)
   * - 12 tones
     - 2
     - N_RU
     - min(ceil(N_rep / 2), 4)
     - 24
     - 288 N_RU
   * - 6 tones
     - 4
     - 2 N_RU
     - min(ceil(N_rep / 2), 4)
     - 12
     - 288 N_RU
   * - 3 tones
     - 8
     - 4 N_RU
     - min(ceil(N_rep / 2), 4)
     - 6
     - 288 N_RU
   * - 1 tone, pi/4-QPSK
     - 16
     - 8 N_RU
     - 1
     - 2
     - 192 N_RU
   * - 1 tone, pi/2-BPSK
     - 16
     - 8 N_RU
     - 1
     - 1
     - 96 N_RU
   * - format 2
     - 4
     - 2 N_RU
     - 1
     - 1
     - 16 N_RU

N_cycles is N_rep / M_identical. Format 1 carries DMRS in symbol 3 of each slot
(symbols 3 and 10 of the subframe) and format 2 in symbols 2, 3 and 4 of each
slot. The other symbols are data symbols, 12 per subframe for format 1 and 8
for format 2.

A subcarrier belongs to the lowest active slot whose allocation (first_sc to
first_sc + tones - 1) contains it. The allocations of slots that are active in
the same subframe must not overlap, and first_sc + tones must not exceed 12.
Bins of subcarriers that no active slot owns are accepted and dropped.

Combining
~~~~~~~~~

Each owned bin is placed in the accumulator memory at word
{symbol[3:0], antenna[1:0], subcarrier[3:0]}. Bit 9 of that word address
selects u_acc1, so u_acc0 holds symbols 0 to 7 and u_acc1 symbols 8 to 13. The
first copy of a subframe is written. Every later copy is added, with I and Q
each saturated to 16 bits.

The read-add-write takes three cycles from the read to the write. If one of
the three bins ahead of a bin writes the same word, the read is skipped and
the newest pending sum is used instead, so no word is ever read and written in
one cycle. An assertion in ``ulrx_demod_combiner`` checks that every read is
followed by the write of the same word exactly three cycles later.

One buffer of 896 words serves every slot. The equalizer reads a symbol only
once its last bin is written, and it has finished a subframe long before the
next subframe's first bins arrive (one symbol, 5,480 cycles in high-rate mode,
against about 420 cycles of work for the last symbol). If it has not, the
first bin of the new subframe waits with bin_ready low and status bit 5 is
set.

.. list-table:: Accumulator memories
   :header-rows: 1

   * - Memory
     - Words
     - Contents
   * - u_acc0
     - 0 to 511
     - combined bins of symbols 0 to 7
   * - u_acc1
     - 0 to 383
     - combined bins of symbols 8 to 13
   * - u_acc2
     - 0 to 11
     - weights of the symbol being equalized, word j = {Im[31:16], Re[15:0]}

Equalizing and despreading
~~~~~~~~~~~~~~~~~~~~~~~~~~

Equalization runs in the last copy of each subframe. A data symbol is
equalized as soon as it and the last DMRS symbol of its slot are combined, so
symbols 0 to 2 wait for symbol 3 and the others are taken as they arrive. One
job covers one data symbol of one slot.

The channel estimate of a tone on antenna a is h_a = y_ref,a conj(r), with the
reference r = exp(j 2 pi p / 24). Maximum-ratio combining gives
z = sum_a conj(h_a) y_a = r sum_a conj(y_ref,a) y_a, so the unit first forms
the antenna sum against the reference symbol and applies r afterwards, merged
with the inverse transform into one rotation.

For each term j of the job the weight is::

   w_j  = sum over antennas of conj(y_ref) * y         (exact, 35 bits)
   w'_j = sat16(floor((w_j + 2^(s-1)) / 2^s)),  s = 5 + llr_shift

A single-tone job then turns each weight by the phase term t_j between its
reference and data symbols (see below), and a multi-tone job keeps it
(v_j = w'_j)::

   v_j = sat16(floor((w'_j * (F(t_j) + j F(t_j - 64)) + 2^9) / 2^10))

and each output n is::

   out_n = sum over j of v_j * (C(q) + j S(q))
   q     = (p(e + j) + (24 / M) j n + d_j) mod 24

with S(q) = C(q - 6). d_j is 0 in a multi-tone job and the DMRS turn of
"Single-tone DMRS" in a single-tone job. C(q) is round(1024 cos(2 pi q / 24)) for format 1 and
round(1024 cos(2 pi q / 24) / 3) for format 2, from a quarter-wave table
(1024, 989, 887, 724, 512, 265, 0 and 341, 330, 296, 241, 171, 88, 0). The
third in format 2 averages the three estimates of the slot.

.. list-table:: Terms per job
   :header-rows: 1

   * - Allocation
     - Terms j
     - Reference symbol of term j
     - Entry e + j of dmrs_phase
     - Outputs n
     - Phase term (rho in steps of 2 pi / 256)
   * - M = 3, 6, 12 tones
     - tone 0 to M - 1
     - symbol 3 of the slot, tone j
     - j
     - 0 to M - 1
     - none
   * - 1 tone, format 1
     - 0
     - symbol 3 of the slot
     - m mod 16
     - 0
     - rho 32 (QPSK) or 64 (BPSK)
   * - format 2
     - 0, 1, 2
     - symbol 2 + j of the slot
     - 3 (m mod 4) + j
     - 0
     - rho 64

m is the slot index within the resource unit, 2 s + (slot of the subframe),
where s counts the codeword's subframes from 0. For multi-tone the rotation
merges the reference phase of tone j with the inverse transform
out_n = sum_k z_k exp(j 2 pi k n / M).

A single-tone terminal turns SC-FDMA symbol l~ of its transmission, data and
DMRS alike, by phi_k(l~) = rho (l~ mod 2) + phihat_k(l~) (3GPP TS 36.211,
section 10.1.5). l~ counts the symbols from the start of the transmission,
k = first_sc - 6, and phihat_k grows from symbol to symbol by pi + pi (2k + 1)
N_CP,l / N, where N_CP,l is the prefix of the symbol entered. The unit removes
the difference of phi_k between the reference symbol and the data symbol,
which it computes in steps of 2 pi / 256 as t_j = (f(r_j) - f(l)) mod 256
with::

   f(x) = rho (x mod 2) + x (128 + 9 (2k + 1))

Here r_j and l are the indices (0 to 13) of the reference and data symbols
within the subframe, and rho is given in the table above. Both symbols lie in
one slot, so every step between them uses the 9-sample prefix, and the
phase accumulated before the slot cancels. A subframe has 14 symbols, so
l~ mod 2 equals l mod 2. The DMRS phase that you program is therefore the
phase of the reference value of 3GPP TS 36.211, section 10.1.4.1, alone.

Single-tone DMRS
~~~~~~~~~~~~~~~~

Slot n of a single-tone transmission, counted from 0 over every resource unit
and repetition cycle, carries the reference value
r(n) = (1 + j) / sqrt(2) (1 - 2 c(n)) w(n mod 16) of 3GPP TS 36.211, section
10.1.4.1.1. c is the sequence of section 7.2, started once at the first
subframe with c_init = 35, and w is row u = cell_id mod 16 of the Walsh table
of that section (no group hopping). Format 2 multiplies DMRS symbol m (0 to 2)
of the slot by the cover exp(j 2 pi n_oc m / 3) of Table 5.5.2.2.1-2, whose
index n_oc depends on the slot number n_s within the frame::

   n_oc(n_s) = (sum over i = 0 to 7 of c'(8 n_s + i) 2^i) mod 3

where c' is the sequence of section 7.2 with c_init = cell_id. The sign of
r(n) repeats neither with the 16 entries of dmrs_phase nor with a resource
unit, and the cover repeats with the frame. The entries therefore hold r for
the first slots of the transmission only (slots 0 to 15 for format 1, slots 0
to 3 for format 2), and the unit turns the entry of slot n mod P (P = 16 for
format 1, 4 for format 2) to the value of slot n::

   d_j = (12 (b(n) XOR b(n mod P)) + 8 j ((n_oc(n_s) - n_oc(n_s')) mod 3)) mod 24

b(n) = c(n) XOR parity(u AND (n mod 16)) is the sign bit of r(n), n_s' is the
slot number within the frame of slot n mod P, and the cover term is 0 for
format 1. In format 1 the Walsh factors of both slots are equal and cancel.

Each user slot keeps its own generator for c. It is loaded at the first
subframe with the state that follows the 1,600 initial steps, a constant
because c_init is fixed, and steps two slots per subframe. The longest
transmission (format 1, N_RU = 10, N_rep = 128) has 20,480 slots, well within
the period of 2^31 - 1, so no counter limits its length. A 3-bit count of the
transmission's subframes gives n mod 16.

The 20 cover indices of a frame are found from cell_id by one generator shared
by all slots. It runs for about 1,760 cycles after the core reset and after every
change of cell_id, and format 2 jobs wait until it has finished. Change
cell_id only while no format 2 transmission runs.

The turn is formed in two register stages after a job starts and loaded when
the turning pass begins, so it adds no cycles.

F(t) is round(1024 cos(2 pi t / 256)), from a quarter-wave table of 65
entries. The turning pass goes through the same multipliers as the rotation.

The datapath forms two 16 x 16 products per cycle and adds them, pipelined
over four stages. A job takes 2 N_ant cycles per term for the weights and 2
cycles per term and output for the rotation, 2 x 12 x 4 + 2 x 144 = 384 cycles
for 12 tones on four antennas. The turning pass of a single-tone job adds 2
cycles per term and 13 cycles until its weights are written back. A
single-tone user never shares a subframe with the 12-tone job that sets the
latency, because a 12-tone allocation fills the carrier.

The unit test prints, for each case, the cycles from the last bin sent before
the last LLR beat to that beat. In a slot with two or more cycles the sum of
rv_start has left by then, because it is read out as the last cycle begins, so
the figure ends with the streamed word of the last data symbol.

.. list-table:: Last bin to last beat (``python3 tests/unit/demod/run.py`` on 713b52a, four antennas)
   :header-rows: 1

   * - Case
     - Slots
     - Cycles
   * - ``basic``
     - 12 tones, N_rep = 1
     - 420
   * - ``single_qpsk``
     - 1 tone, pi/4-QPSK, N_rep = 2
     - 61
   * - ``format2``
     - format 2, N_RU = 2, N_rep = 4
     - 87
   * - ``mixed``
     - 3 tones, 1 tone, format 2 and 3 tones
     - 61

Demapping and descrambling
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output gives LLRs D(Re) and D(Im) for QPSK (3GPP TS 36.211, section
7.1.2) and D(Re + Im) for BPSK (section 7.1.1), in that order, with
D(v) = min(max(floor((v + 2^15) / 2^16), -127), 127). A positive LLR favours
bit 0. llr_shift therefore sets the scale of the LLRs through the weights.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Format
   * - bin, combined bin
     - 16-bit I and Q, two's complement
   * - antenna sum w
     - 35-bit I and Q
   * - weight w', turned weight
     - 16-bit I and Q
   * - rotation C, S and phase term F
     - 12-bit, 1024 is 1
   * - phase term t
     - 8-bit, steps of 2 pi / 256
   * - output out
     - 35-bit I and Q
   * - LLR, combined LLR
     - 8-bit, -127 to 127

LLR n of a codeword, counted over the data symbols in time order, is negated
where c(n) = 1. c(n) is the sequence of 3GPP TS 36.211, section 7.2, with
c_init = rnti x 2^14 + (n_f mod 2) x 2^13 + floor(n_s / 2) x 2^9 + cell_id
(section 10.1.3.1), where n_f and n_s belong to the first slot of the
repetition cycle. The sequence restarts at every cycle. Within a subframe the
order is data symbol, then output n, then bit, and codeword subframe s starts
at LLR s G / N_SF.

LLR combining and output
~~~~~~~~~~~~~~~~~~~~~~~~

With N_cycles of 2 or more a slot keeps one sum per redundancy version in the
LLR memories. Cycle j has redundancy version rv_start XOR (j mod 2) (0 or 2)
and uses region j mod 2. Format 2 has no redundancy version and uses region 0
in every cycle. A region holds G / 4 words, four LLRs per word with LLR n in
bits [8(n mod 4)+7 : 8(n mod 4)]. Word address A (0 to 1,023, modulo 1,024)
lies in u_llr0 for A < 512 and in u_llr1 otherwise, at A mod 512.

.. list-table:: LLR regions
   :header-rows: 1

   * - Region
     - Words
     - Written in cycles
   * - 0
     - llr_base to llr_base + G / 4 - 1
     - 0, 2, 4 ... (format 2: every cycle)
   * - 1
     - llr_base + G / 4 to llr_base + G / 2 - 1
     - 1, 3, 5 ... (not format 2)

The first cycle of a region writes its LLRs and every later cycle adds to them
with saturation to -127 and 127. N_cycles is a power of two, so the last cycle
of format 1 uses region 1, and region 0 (the sum of rv_start) is final when
the last cycle begins. At the start of that cycle region 0 is read out, and no
equalizer job starts until the read-out has left the LLR stage. The last cycle
does not write. Each of its words is added to the stored sum (if there is
one) and leaves on the east port at once, so the sum of redundancy version
rv_start XOR 1 follows the sum of rv_start. With N_cycles = 1 nothing is
stored and the single sum streams as it is produced.

A read-out that llr_tready stalls holds the next subframe until its last word
has left the LLR memory, so a slot that starts again on the same llr_base
cannot overwrite the sum before it is read.

Every sum ends with llr_tlast on its last beat, and llr_tuser carries the
slot. The beats of different slots can interleave, because the order across
slots is free. Within a slot the order above is kept.

The LLR memories hold 4,096 LLRs. A slot with N_cycles of 2 or more needs 2 G
LLRs for format 1 and G for format 2, and any other slot needs none, because
its LLRs stream directly. For example, a 6-tone slot with N_RU = 6 and N_rep =
8 needs 2 x 288 x 6 = 3,456 LLRs (864 words). The register file refuses
settings whose needs add up to more than 4,096, and you must choose llr_base
so that the regions of the slots do not overlap.

The output queue holds four beats ahead of the output register. The
equalizer starts a new output only while at most one beat waits in the queue,
so llr_tready can be held low for any time without loss. llr_tvalid,
llr_tdata, llr_tlast and llr_tuser come straight from flops.

Latency
~~~~~~~

The latency limit counts from the last sample of a subframe to its last LLR
beat. The transform engine uses about 2,100 of the 3,072 cycles with four
antennas and 1,050 of the 1,536 with two, which leaves about 970 and 480
cycles for the last symbol in this unit. Its job for 12 tones takes 2 x 12 x
N_ant cycles for the weights and 288 for the rotation, plus about 35 cycles of
pipeline, word combining and output.

.. list-table:: Last bin of a subframe to last beat (unit testbench, 12 tones, 1 RU, N_rep = 1)
   :header-rows: 1

   * - Antennas
     - Cycles
     - Available
   * - 4
     - 420
     - about 970
   * - 2
     - 372
     - about 480

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Combiner and equalizer read the accumulators in one cycle
     - The combiner reads, and the equalizer's read moves to the next free
       cycle. The equalizer never writes u_acc0 or u_acc1, so the write port
       belongs to the combiner.
   * - A bin repeats a word written less than four cycles before
     - The read is skipped and the pending sum is used.
   * - The first bin of a subframe arrives while a symbol of the previous
       subframe still waits for the equalizer
     - bin_ready stays low until the equalizer has finished and the LLR
       stage is idle, then the subframe starts. Status bit 5 is set.
   * - Several slots have a symbol ready
     - The lowest slot goes first. Each slot keeps its own order.
   * - A slot enters its last cycle while another slot's symbols wait
     - The waiting jobs start after the read-out of region 0. The read-out
       takes a word a cycle while the queue has room.
   * - llr_tready is low
     - The queue fills and the equalizer waits before its next output. Once
       the equalizer is held long enough, bin_ready falls at the next
       subframe.
   * - Two active slots claim one subcarrier
     - The lower slot gets the bins. The other slot's LLRs for that tone are
       not defined.

Status and reset
~~~~~~~~~~~~~~~~

.. list-table:: Status byte (core_status[31:24])
   :header-rows: 1

   * - Bit
     - Meaning
   * - 3:0
     - slot active, one bit per slot
   * - 4
     - a weight, a turned weight or a demapped LLR was saturated since RUN
       was last 0 (a combined bin or combined LLR that saturates does not set
       it)
   * - 5
     - a subframe had to wait for the equalizer since RUN was last 0
   * - 6
     - a finished sum is being read out of the LLR memories
   * - 7
     - a beat is offered and llr_tready is low

The core reset clears every slot, job, queue and output register, and
llr_tvalid stays low while it is asserted. It does not clear the memories,
which need no clearing because every region and accumulator word is written
before it is read. Bits 4 and 5 are also cleared while RUN is 0, and so are
the slot bits 3:0, because RUN at 0 ends every slot.

Unit test
~~~~~~~~~

``tests/unit/demod/run.py`` builds a testbench with Verilator and the
SRAM model of the PDK, drives bins from a small transmitter that follows this
section, and compares every beat with ``model/demod.py``. The transmitter
turns single-tone symbols by phi_k(l~), computed from the recursion of the
standard. It sends the single-tone DMRS r(n) of every slot as section
10.1.4.1.1 defines it, format 2 cover included, and programs dmrs_phase with
the values of the first slots. The ``dmrs_`` cases add single-tone users with
N_RU = 2, N_rep up to 8 and a format 2 user that starts in subframe 9. The
test also checks the model's LLR signs against the sent codeword.
``--negative`` runs it on four bad inputs (a model with another cell
identity, dropped accumulator writes, a format 2 user sent without the phase
term, and a QPSK user with N_RU = 2 whose transmitter repeats the 16 entries),
and all four must fail. The ``rerun`` case sends one
subframe twice with RUN low for 50 cycles in between and expects the beats of
both runs.

The testbench also pairs every accumulator read of the combiner with the
next write of the same word, counted from b_read to wr_en_q as the assertion
counts it, and run.py prints the turnaround over all cases
(``acc_turnaround_cycles max 3 min 3 pairs N``). The run fails if a
turnaround exceeds ``--turnaround-limit`` (3 cycles), a read is never written
back, or no read is paired in the whole run (only multi-tone users with
N_rep of 4 or more add copies in the accumulator).
