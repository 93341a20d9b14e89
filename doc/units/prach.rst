Preamble detector
-----------------

The preamble detector (``ulrx_prach``) finds NPRACH preambles of formats 0 and
1 (3GPP TS 36.211, section 10.1.6) in the decimated 240 ksps stream from the
input stage. It keeps each 64-sample symbol in ``u_prach_sym`` until the
transform engine has copied it out, adds the five transformed symbols of every
symbol group coherently, and forms differential products between consecutive
groups along the hopping pattern of each of the 48 candidates. The products are
summed over antennas and repetitions in ``u_prach_cand``. After the last
repetition, 64 timing hypotheses are searched for every candidate, and each
detection is written as a report word to a small FIFO that the register file
reads.

The parameter ``HYPOTHESES`` sets the number of hypotheses searched per cycle,
and 1 to 4 are accepted. The top level passes ``PRACH_HYPOTHESES``, which is 1
in ``rtl/ulrx.sv`` and in the Makefile. The unit's own default is 2.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``cfg``
     - in
     - ``cfg.run``, ``cfg.four_ant``, ``cfg.cell_id`` and ``cfg.prach``
   * - ``dec_valid``, ``dec_ready``, ``dec_data``, ``dec_ant``, ``dec_index``, ``dec_sfn``
     - in, out
     - decimated samples, index-major and antenna-minor
   * - ``copy_req``, ``copy_urgent``, ``copy_grant``
     - out, out, in
     - request for a bank half of the transform engine
   * - ``copy_valid``, ``copy_ready``, ``copy_data``
     - out, in, out
     - symbol words, antenna-major
   * - ``pbin_valid``, ``pbin_ready``, ``pbin_data``, ``pbin_ant``, ``pbin_sc``, ``pbin_last``
     - in, out
     - the 48 NPRACH bins of each antenna
   * - ``sym_*``, ``cand_*``
     - RAM
     - ports of ``u_prach_sym`` (512 x 32) and ``u_prach_cand`` (256 x 32)
   * - ``rep_valid``, ``rep_ready``, ``rep_data``
     - out, in, out
     - report words to the register file
   * - ``status``
     - out
     - ``core_status[23:16]``

Every RAM input is driven from a flop. Read data is used in the cycle after the
wrapper registers it.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``prach.enable``
     - arms the detector for the next occasion (``cfg.run`` must also be set)
   * - ``prach.format1``
     - 0 selects preamble format 0 (cyclic prefix of 16 decimated samples), 1 selects format 1 (64)
   * - ``prach.rep``
     - number of repetitions, N_rep = 2^rep (1 to 128)
   * - ``prach.start_frame``, ``prach.start_subframe``
     - subframe whose decimated sample 0 is the first sample of the first cyclic prefix
   * - ``prach.bin_shift``
     - right shift of every bin before the group sum (0 to 15)
   * - ``prach.metric_shift``
     - right shift of the candidate sums before the search (0 to 15)
   * - ``prach.threshold``
     - detection threshold, unsigned
   * - ``cell_id``
     - initial value of the hopping sequence
   * - ``four_ant``
     - four antennas when set, otherwise two

You must not change these fields while ``status[7]`` (busy) is set.

Framing
~~~~~~~

The detector is idle until it takes an input word with ``dec_sfn`` equal to
``{start_frame, start_subframe}``, ``dec_index`` 0 and ``dec_ant`` 0 while
``cfg.run`` and ``prach.enable`` are set. That word is the first cyclic-prefix
sample of group 0. Words taken while the detector is idle are discarded, and
``dec_ready`` stays high for them. Because only the frame and subframe are
compared, the occasion comes round again every 1,024 frames.

A symbol group is a cyclic prefix of 16 (format 0) or 64 (format 1) samples
followed by five symbols of 64 samples. Groups follow each other without a gap,
and four groups make one repetition. After every 64 repetitions the
transmission pauses for 40 subframes (9,600 decimated samples), as required by
3GPP TS 36.211, section 10.1.6.1. Cyclic-prefix and pause samples are
discarded. A sample is counted when the word of the last antenna (``dec_ant``
equal to 3, or 1 with two antennas) is taken. Words with a higher antenna
number are discarded.

After the last sample of repetition N_rep the detector stops collecting,
finishes the symbols still in flight, searches, and returns to idle when the
search is complete.

The decimating filter needs no input beyond the preamble, because decimated
sample m is complete once input sample 8m has been taken. The symbols still in
flight, however, are copied only when the transform engine lends a bank half.
The buffer no longer fills at that point, so ``copy_urgent`` stays low and the
engine lends a half under its ordinary rule, which requires at least 130 beats
(65 with two antennas) to remain in the PUSCH symbol being filled. With a
continuous input this is met within one PUSCH symbol. If you stop the input
after an occasion, stop it at the end of a PUSCH symbol, in a cyclic prefix,
or while that much of the current symbol is still to come. Otherwise the detector keeps ``status[7]`` set and gives no report until more
input arrives.

Symbol buffer and the copy
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``u_prach_sym`` memory map
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 319
     - circular sample buffer, one 32-bit sample ``{Q, I}`` per word in arrival order
   * - 320 to 415
     - group sums, region 0
   * - 416 to 511
     - group sums, region 1

Useful samples are written to the circular buffer at a write pointer that wraps
from 319 to 0. A symbol occupies 64 x N words (N antennas). Sample n of antenna
a of a symbol whose first word is at B is at word (B + n N + a) mod 320. When
the last word of a symbol is written, the symbol is pending.

While a symbol is pending and no other symbol is being processed,
``copy_req`` is held high. The first cycle with ``copy_grant`` high starts the
copy and lowers ``copy_req``. ``copy_grant`` may be a one-cycle pulse or a
level, because it is ignored after that first cycle until the next request.
The 64 N words are then sent on ``copy_valid``/``copy_data`` in antenna-major
order (antenna 0 samples 0 to 63, then antenna 1), through a 4-word FIFO that
gives four words in every five cycles while ``copy_ready`` stays high. The symbol's
words are released when its last copy word is taken.

Only one symbol is in flight. The next ``copy_req`` is raised after the bin
with ``pbin_last`` of the previous symbol has been written and, after the fifth
symbol of a group, after the differential pass below.

Input writes and the copy meet in these ways:

* Input words are written only to released words, so the copy never reads a
  word that the input overwrites.
* When all 320 words are occupied, the next useful input word is held in the
  detector's input register and ``dec_ready`` stays low until a copy completes.
  The input stage then stops reading its FIFO.
* ``copy_urgent`` is asserted while a symbol is pending and fewer than 32 words
  of the buffer are free. At one input word every 80 core cycles that leaves
  about 2,560 cycles before the input is held.
* A group-sum write and an input write never share a cycle on the write port.
  The group-sum write goes first and the input word waits one cycle.

With four antennas the buffer holds one symbol and 64 words of slack, which is
5,120 cycles at line rate. With two antennas it holds 2.5 symbols.

Group sums
~~~~~~~~~~

Each returned bin P (16-bit I and Q) of symbol m (0 to 4) in the group is
scaled and added to the running sum G of its subcarrier and antenna:

.. math::

   p = \left\lfloor \frac{P + 2^{b-1}}{2^b} \right\rfloor \ (b > 0), \qquad
   G_m = \mathrm{sat}_8\!\left(G_{m-1} + (-1)^m p\right), \qquad G_{-1} = 0

where b is ``bin_shift`` and the rounding and saturation to -128..127 apply to I
and Q separately. The sign (-1)^m removes the half-subcarrier term of NPRACH,
which turns by pi from one symbol to the next. Saturation is applied after
every addition, so the order of the symbols matters.

Bins may arrive in any order within a symbol, because the word is taken from
``pbin_ant`` and ``pbin_sc``. Each bin is a read, add and byte-masked write of
its word. A bin is held back for one cycle (``pbin_ready`` low) when its read
would meet the write of the other subcarrier of the same word in the same
cycle.

.. list-table:: Group-sum region layout
   :header-rows: 1

   * - Word in region
     - Bits 31:24
     - Bits 23:16
     - Bits 15:8
     - Bits 7:0
   * - 24 a + s / 2 (integer division)
     - Q of s + 1
     - I of s + 1
     - Q of s
     - I of s

Here a is the antenna and s an even subcarrier. The group being accumulated is
in one region and the previous group in the other. The roles swap after every
group.

Hopping
~~~~~~~

Candidate c (0 to 47) is the preamble with n_init = c, N_sc^RA = 12 and an
NPRACH subcarrier offset of 0, so it hops within the set of subcarriers 12
floor(c / 12) to 12 floor(c / 12) + 11. Within repetition t the first group
is placed at b = c mod 12 for t = 0 and at b = (c mod 12 + f(t)) mod 12 for
t > 0, and the four groups use these subcarriers of the set:

.. list-table::
   :header-rows: 1

   * - Group
     - Position in the set
   * - 0
     - b
   * - 1
     - b XOR 1
   * - 2
     - ((b XOR 1) + 6) mod 12
   * - 3
     - (((b XOR 1) + 6) mod 12) XOR 1

This is the hop of 3GPP TS 36.211, section 10.1.6.1. The pseudo-random offset
is

.. math::

   f(t) = \left( f(t-1) + \left( \sum_{n=10t+1}^{10t+9} c(n) \, 2^{\,n-(10t+1)} \right) \bmod 11 + 1 \right) \bmod 12, \qquad f(-1) = 0

where c(n) is the sequence of 3GPP TS 36.211, section 7.2, with c_init =
``cell_id``. Each repetition takes ten bits of c(n), and the first of them,
c(10t), is not part of the sum. Note that f(0) is computed and enters f(1)
although repetition 0 does not use it. The generator runs serially, 1,600
cycles after arming and 10 cycles per repetition, well before the offset is
needed.

Candidate sums
~~~~~~~~~~~~~~

After the fifth symbol of group i (position q in its repetition), every
candidate's subcarriers s(q-1) and s(q) are looked up, and for q = 1, 2, 3 the
differential product

.. math::

   D = \sum_a \overline{G_{i-1,a}[s(q-1)]} \, G_{i,a}[s(q)]

is formed, conjugated when s(q) < s(q-1), so that every product turns the same
way with the timing offset. Products of q = 1 and q = 3 (hop of one subcarrier)
are added to the small-hop sum, products of q = 2 (hop of six) to the
large-hop sum. The energy sum adds the sum over antennas of
:math:`|G_{i,a}[s(q)]|^2` for every group. In the first repetition each sum starts from
zero, so the RAM needs no clearing. A pass takes 8 cycles per candidate, about
400 cycles per group.

.. list-table:: ``u_prach_cand`` memory map
   :header-rows: 1

   * - Word
     - Contents
   * - 5 c
     - small-hop sum, real part, signed 32-bit
   * - 5 c + 1
     - small-hop sum, imaginary part
   * - 5 c + 2
     - large-hop sum, real part
   * - 5 c + 3
     - large-hop sum, imaginary part
   * - 5 c + 4
     - energy sum, unsigned 32-bit
   * - 240 to 255
     - not used

The small-hop sum adds 2 x 4 x 128 = 1,024 products of 8-bit values, each up to
2^15 in magnitude, so it stays below 2^25 and never wraps. The energy sum stays
below 2^26.

Search, metric and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every candidate the four hop sums are scaled to
S' = sat16(round(S / 2^k)) and the energy to E' = min(round(E / 2^k), 65535),
where k is ``metric_shift`` and rounding is half up as for the bins. The metric
of hypothesis h (0 to 63) is

.. math::

   M(h) = S'_{s,I} C(h) - S'_{s,Q} S(h) + S'_{l,I} C(6h) - S'_{l,Q} S(6h)

which is Re(S'_s e^{j 2 pi h / 256}) + Re(S'_l e^{j 2 pi 6h / 256}) scaled by
511. C(k) and S(k) are the cosine and sine of 2 pi k / 256 as signed 10-bit
values of amplitude 511, read from a 65-entry quarter-wave table of
round(511 cos(2 pi k / 256)), with 6h taken mod 256. M is a signed 27-bit value.
Its best value over h is kept, the lowest h winning a tie. The candidate is
detected when

.. math::

   128 \, M_{best} > \mathrm{threshold} \cdot E'

which is a ratio M_best / (511 E') above threshold / 65,408. For a clean
preamble at its timing, M_best / (511 E') is about 0.75, because each repetition
gives, per antenna, two small-hop products, one large-hop product and four
energy terms of about the same size. ``metric_shift`` should be set so that the scaled sums do not
saturate.

Hypothesis h stands for a delay of h / 4 decimated samples (about 1.04 us per
step), which covers the 16-sample cyclic prefix of format 0.

The search reads five words per candidate and searches ``HYPOTHESES``
hypotheses per cycle, with the reads of the next candidate overlapped. It takes
48 x ceil(64 / HYPOTHESES) cycles plus 18 (see the table under Timing and size).

Reports
~~~~~~~

.. list-table:: Report word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:12
     - metric, M_best / 128 (bits 26:7 of M_best)
   * - 11:6
     - timing hypothesis h
   * - 5:0
     - candidate c

Reports are written in candidate order to a 4-word FIFO that drives
``rep_valid``/``rep_data``. A report that finds the FIFO full is dropped, and
``status[5]`` is set. The search is never held up by a full FIFO, so a slow
reader cannot stall the input.

Status and reset
~~~~~~~~~~~~~~~~

.. list-table:: ``status`` (``core_status[23:16]``)
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7
     - busy, from arming until the search is complete
   * - 6
     - search running
   * - 5
     - a report was dropped because the FIFO was full (sticky)
   * - 4
     - an input word was held because the buffer was full (sticky)
   * - 3:0
     - repetitions processed, low 4 bits

The sticky bits are cleared while ``prach.enable`` is low. Clearing
``prach.enable`` prevents the next arming but lets a running occasion finish.

The core reset ``rst_n`` clears every control flop. The detector returns to
idle with an empty buffer and an empty report FIFO, and an occasion in progress
is lost. No other reset acts on the detector. An occasion in progress when
smp_aresetn asserts goes on with the samples that follow, so its reports are
not defined. The detector then returns to idle as usual.

Timing and size
~~~~~~~~~~~~~~~

Each 16 x 10 multiplication of a search lane is split into two 16 x 5 products
of the upper and lower halves of the cosine or sine, which are registered
separately. The next stage joins them into the real parts of the two rotations,
and a further stage adds those into the metric. The lane
comparison, the running best and the threshold comparison each have their own
stage. The 8 x 8 multipliers of the differential pass are registered before the
antenna sum, and two of them compute the energy in the following cycle. The
32-bit addition of a candidate word is registered on its own before the write.

.. list-table:: Search time and cells after synthesis (Yosys, sky130_fd_sc_hd typical library)
   :header-rows: 1

   * - HYPOTHESES
     - Search (cycles)
     - Cells
   * - 1
     - 3,090
     - 10,913
   * - 2
     - 1,554
     - 14,861
   * - 3
     - 1,074
     - 19,324
   * - 4
     - 786
     - 22,475

The cells were counted with Yosys (``synth -flatten``, then ``dfflibmap`` and
``abc`` with the typical library). A lane costs about 4,000 cells, most of them
in its four multipliers. The search times were measured in the unit testbench.

Timing was estimated with OpenROAD on the synthesized netlist at
HYPOTHESES = 4, at the slow corner (ss, 100 C, 1.60 V), with 0.4 ns of clock
uncertainty and no wire load, after ``repair_design`` and ``repair_timing``.
When adders are mapped as parallel-prefix adders (Yosys
``techmap -map +/choices/kogge-stone.v`` before the fine stage of ``synth``),
every path meets 13.02 ns with 0.24 ns to spare. With the default ripple-carry
mapping, the 27-bit sums of each lane miss by 3.7 ns, because a ripple carry
takes about 0.65 ns per bit at this corner. These figures are estimates before
placement.

Verification
~~~~~~~~~~~~

``model/prach.py`` is the bit-exact model. ``run(cfg, dec)`` returns the report
words, ``candidate_sums`` returns the five words of every candidate, and
``search`` applies the metric and threshold. The model assumes that the report
FIFO is read in time.

``tests/unit/prach/run.py`` builds the unit with Verilator and the kit's SRAM
models, stands in for the transform engine with the bins of ``model/fft.py``,
and compares every copy word and report with the model. It also compares the
hopping offset that the RTL applies in every repetition after the first with
f(t) of the model, and it fails when a RAM word is read and written in the
same cycle. Input, copy, bins and reports are offered with random gaps. You
can choose the hypotheses per cycle with ``--hypotheses``, add the
128-repetition run with ``--long`` and place the build elsewhere with
``--build``. With ``--corrupt report`` or ``--corrupt hop`` (the latter with
``--case four_rep``) an expected report or offset is altered, and every case
must then fail.

.. list-table:: Unit cases
   :header-rows: 1

   * - Case
     - Settings
     - Checks
   * - basic
     - format 0, 1 repetition, 4 antennas, preamble at candidate 29, delay 3.25 samples
     - one report, candidate 29, timing 13
   * - format1_two_ant
     - format 1, 2 repetitions, 2 antennas, level grant, start at frame 1020 subframe 9
     - one report, candidate 5, timing 42
   * - four_rep
     - 4 repetitions, cell_id 301, heavy gaps
     - one report, candidate 44, timing 0, and the offsets f(1) to f(3) of the model
   * - noise_only
     - no preamble
     - reports equal to the model
   * - report_overflow
     - threshold 0, reader stalled during the search
     - first four reports, ``status[5]`` set
   * - full_scale_128
     - 128 repetitions with the pause after 64, input at full scale so that every group sum of candidate 17 is (-128, -128)
     - report equal to the model (candidate 17, timing 0), and model sums of exactly 2^25, 2^24 and 2^26
