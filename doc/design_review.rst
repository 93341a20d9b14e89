Design review
=============

The plan was reviewed against the requirements before design work started,
and a second review of the plan followed. Each finding below was shown by a
concrete case worked through the plan. The plan was then corrected, and each
row names the bench run, assertion or flow run that covers the finding. Bench
runs are named by their ``+test=`` plusarg.

The demodulator's single-tone phase removal was changed after the RTL freeze
(commit a9aaf18, with its documents in d45ddde and its cases in 89cd1e7). That
change was reviewed on its own against 3GPP TS 36.211, sections 10.1.4.1 and
10.1.5, and the unit's documents, and its findings are rows S1 to S3. The
review's own cases were run from scripts kept outside the repository. They
drive the unit testbench of ``tests/unit/demod/run.py`` and
``model/demod.py``, and each row says what its script did. S1 was fixed
later by an RTL change after the freeze (58f56bb).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - core_rst_n clears the multiplexer's enable synchronizers, both gates
       close and the core reset synchronizer, clocked by the stopped core
       clock, never releases. Resetting the pll enable to 1 instead hangs a
       low-rate boot with the PLL off.
     - high
     - Each half of the multiplexer has its own reset synchronizer on its own
       source clock, both enables reset to 0, the select resets to ref_clk and
       opens one gate, and the core reset releases after that gate opens.
     - ``resets`` (power-up with pll_clk stopped, first LLR in low_rate), the
       four-state reset simulation
   * - R2
     - With the clock select in the APB register file, an APB reset in
       low_rate with the PLL off selects pll_clk and stops the core clock
       mid-subframe. With a reset value of ref_clk, the same pulse in high_rate
       halves the core clock under four antennas.
     - high
     - The select and the antenna mode are core-domain flops that only
       core_rst_n resets, written over the settings handshake.
     - ``resets`` (apb_presetn alone in mid-traffic in each rate mode, LLRs
       keep flowing at the same rate)
   * - R3
     - With the FIFO idle at pointers 22, core_rst_n alone clears the read
       pointer and the read side delivers 22 beats that were never written.
       A toggle handshake reset on one side raises a phantom report and
       interrupt.
     - high
     - Every crossing is cleared on both sides when either reset asserts, each
       side released by its own synchronizer, and smp_tready stays low until
       both sides are out of reset and the pointers agree.
     - ``resets`` (each reset alone with the FIFO empty and with five beats
       pending, no phantom beat, report or interrupt, an access in the first
       cycle after each reset)
   * - R4
     - Software selects ref_clk and stops the PLL 40 ns later. The pll half
       needs up to 45.6 ns to close, its enable freezes at 1, the ref half
       never opens and a later APB access to a core register waits forever.
     - high
     - A status bit of the synchronized enables, the rule that the PLL stops
       only after it reads ref_clk, and an APB timeout that ends an
       unacknowledged core access with PSLVERR.
     - ``clock_switch`` (polls the status bit before stopping pll_clk),
       ``apb`` (PSLVERR with the core clock stopped)
   * - R5
     - A multi-tone resource unit carries 288 LLRs. Four 3-tone users at
       10 resource units need 11,520 LLRs against 4,096 in u_llr0 and u_llr1.
     - high
     - The codewords of users that combine repetition cycles may need at most
       4,096 LLRs in total, both redundancy-version sums counted. The register
       file refuses a setting beyond it with PSLVERR. Each slot has an LLR base
       address.
     - ``apb`` (a setting at exactly 4,096 LLRs accepted and demodulated, the
       next larger one refused)
   * - R6
     - The small-hop sum adds 2 x 4 x 128 = 1,024 products of 8-bit I and Q,
       each up to 2^15, and reaches 2^25. A strong preamble at 128
       repetitions wraps a 24-bit sum and is missed.
     - high
     - 32-bit I and Q per hop sum in u_prach_cand (48 x 5 = 240 words).
     - ``preamble_long`` (full-scale preamble at 128 repetitions, detected at
       the right timing, and the model checks that the sums do not wrap); it
       runs outside the sign-off bench because it takes minutes
   * - R7
     - At the slow corner the clock front end takes about 1.27 ns. A met3
       trunk to a clock pin 3.47 mm away, plus a leaf stage, gives 3.8 ns, and
       4.0 ns with derate, against 3.5 ns.
     - high
     - Macro orientations put every clock pin on the side nearer the clock
       gap (farthest pin about 3.1 mm), port-0 registers move to the middle
       band and the trunk runs on met5 with a double-width rule. The budget is
       1.27 + 1.36 + 0.38 = 3.0 ns, 3.16 ns derated.
     - the first clock-tree run, by segment from each source (not run yet)
   * - R8
     - A finished PRACH symbol is protected by 64 words of slack (5,120
       cycles at line rate), but a bank half was freed only once per PUSCH
       symbol (5,480 cycles), so about one phase in twenty overwrote a
       symbol. With the input at full speed the slack always overran.
     - medium
     - A PRACH symbol is copied whenever the free half has at least about
       1,300 cycles left, and the input stage stops reading the FIFO when the
       slack is nearly used. The throughput figure is expected near 5 cycles
       per beat.
     - ``workload`` (both paths at full input speed, every report checked,
       beat_cycles), ``preamble`` (start phase swept against the subframe)
   * - R9
     - At 76.8 MHz the half period is 6.51 ns. Clock cells with unequal rise
       and fall put the falling edge about 0.34 ns late at the far macro clock
       pins, while the zero-delay simulation still reads 6.51 ns.
     - medium
     - The switch figure is a zero-delay judgement of the multiplexer's logic.
       The clock cells are chosen for matched edges, and the clock report gives
       the shortest high and low phase at the macro clock pins at each corner.
     - ``clock_switch`` (min_clock_phase_ns), the clock report (not run yet)
   * - R10
     - In scan_shift the select flops run on scan_clk while the multiplexer's
       synchronizers stay on pll_clk and ref_clk. A 40 ns clock against
       13.02 ns edges leaves as little as 0.09 ns and setup fails.
     - medium
     - scan_shift.sdc bounds scan_clk into pll_clk and ref_clk with
       set_max_delay -ignore_clock_latency and set_false_path -hold.
     - ``signoff run --early`` in scan_shift, the full run (not run yet)
   * - P1
     - A 12-tone user with one resource unit and two repetitions sends two
       repetition cycles. NPUSCH scrambling restarts every cycle with a seed
       that holds the slot number, and the redundancy version alternates
       between 0 and 2, so adding the LLRs of the two cycles while still
       scrambled cancels about half of them.
     - high
     - Each user slot holds the RNTI, start frame and subframe and the first
       redundancy version, and the core holds the cell identity. The
       demodulator descrambles each cycle with its own seed before adding and
       keeps one sum per redundancy version. Both sums count in the 4,096-LLR
       limit.
     - ``tones`` (two cycles with both sums and their own seeds, one starting
       at the second redundancy version), ``apb`` segment 0
   * - P2
     - smp_aresetn asserts alone just before a core edge while the input
       stage reads the FIFO. An asynchronous clear of the core-side read
       pointer lets running flops sample a changing empty flag and data, so
       the input stage can misframe or hang. The handshakes have the same
       fault with apb_presetn, and the smp_clk side with core_rst_n.
     - high
     - The other domain's reset reaches a side only through a synchronizer and
       clears its crossing flops synchronously. Each side holds its half until
       the other side has acknowledged the clear.
     - ``resets`` segments 7 to 9 (each reset while the input stage reads
       the FIFO at full speed) and 3 to 6
   * - P3
     - A write A to a core register times out with the core clock stopped. A
       second write B toggles the request back, equals the acknowledge and
       completes at once without effect. If the clock starts between A and B,
       A's late acknowledge completes B.
     - high
     - After a timeout the register file sends no new request until the late
       acknowledge has arrived and been discarded, or the crossing is reset,
       and returns PSLVERR meanwhile. A timed-out write may still take effect.
     - ``apb`` segment 1 (a second write with the core clock stopped, and a
       write after the clock restarts that must take effect), ``resets``
       segment 4
   * - P4
     - core_rst_n asserts alone while the core runs from pll_clk and clears
       the pll gate's enable asynchronously. An enable that falls within the
       latch's setup window can give a short pulse on llr_clk and the core
       tree.
     - high
     - Each half clears its enable synchronously from core_rst_n synchronized
       to its own source clock. The pll half is also cleared asynchronously,
       several ref_clk cycles later, to cover a stopped PLL.
     - ``resets`` segments 3, 4 and 9 to 11 (shortest phase at llr_clk over
       the run), ``clock_switch``, and the multiplexer's unit bench, whose
       mixed stress sequence found core reset pulses under two ref_clk cycles
       that let both gates open (fixed)
   * - P5
     - In high_rate with the input offered at full speed, the preamble slack
       fills and the input stalls while the other half is 60 beats short of
       full. The free half is then refused to PRACH because PUSCH needs it in
       under 1,300 cycles, no beat is read, and the receiver hangs.
     - high
     - Each bank half has an explicit owner. A free half is lent to PRACH at
       once when the slack stalls the input, and PUSCH writes to that half are
       held back until PRACH releases it.
     - the transform engine's unit bench (input as fast as accepted, urgent
       lend when the other half frees, and a deadlock without the urgent
       lend), ``workload`` (both paths at full speed), ``preamble`` (start
       phase swept), ``backpressure``
   * - S1
     - A single-tone format 1 user with N_RU = 2 sends the DMRS r(n) =
       (1 + j) / sqrt(2) (1 - 2 c(n)) w(n mod 16) of 3GPP TS 36.211, section
       10.1.4.1.1. There n counts the slots of the whole transmission,
       repetitions included, and c(n) is loaded with c_init = 35 once, at the
       start. DMRS_PHASE has 16 entries, which the block uses again in every
       resource unit and repetition cycle. The entries that
       ``doc/interface.rst`` asks for (the reference values of slots 0 to
       15) are therefore off by pi in the 9 slots of 16 to 31 whose c(n)
       differs from c(n - 16), and the data of those slots is inverted. The
       results were 108 of 384 LLR signs wrong with N_RU = 2 (QPSK), 54 of 192
       with N_rep = 2 (BPSK) and 12 of 16 for format 2 with N_rep = 4. With
       one resource unit and one cycle no sign was wrong. The RTL matched the
       model beat for beat in every run. The fault predates a9aaf18, but
       d45ddde gives the programming rule without this limit. The
       ``single_tone`` run cannot show it, because its transmitter reuses the
       entries in the same way as the block.
     - high
     - Fixed in 58f56bb. DMRS_PHASE keeps its meaning, the reference
       values of slots 0 to 15 (format 2, slots 0 to 3 with their cover).
       Each user slot steps its own generator of c(n), loaded at the first
       subframe, two slots per subframe. The block turns the reference by pi
       where the sign bit of slot n differs from that of slot n mod 16
       (format 2, n mod 4, with the Walsh row cell_id mod 16). The format 2
       cover changes from slot to slot, because its index is taken from the
       sequence with c_init = cell_id at 8 n_s. A table of the 20 slots of a
       frame, found from cell_id, turns each format 2 reference by the cover
       of its slot against that of its programmed slot. ``model/demod.py``
       forms the same turn, and the unit test gives the same cycle counts as
       before. Group hopping of the sequence index is not supported.
     - The unit test sends the DMRS of section 10.1.4.1.1 in every case and
       adds ``dmrs_qpsk_2ru``, ``dmrs_bpsk_2ru_rep2``, ``dmrs_f2_rep4``,
       ``dmrs_f2_rep8_sf9`` and ``dmrs_mixed_long`` (17 of 17 passed). On
       the RTL and model of 966bc60, 9 of its 10 single-tone cases failed,
       and ``dmrs_f2_rep8_sf9`` passed because its eight added cycles kept
       the signs. ``--negative`` adds a transmitter that repeats the 16
       entries, which fails as expected. The bench runs ``single_tone`` and
       ``single_tone_long`` pass with ``tb/run.sh``.
   * - S2
     - A phase term that is wrong by less than 45 degrees for QPSK (90
       degrees for BPSK) passes every committed check. The unit test compares
       the RTL with the model bit for bit and checks only the model's LLR
       signs against the sent bits, at high SNR. For example, stepping
       phihat with the prefix of the symbol left instead of the symbol
       entered leaves up to 15.5 degrees of error on symbols 0 and 7 (FIRST_SC
       = 0), and no check fails. The committed cases also have no single-tone
       format 1 user with more than one resource unit, no QPSK user at
       FIRST_SC = 11 and no format 1 BPSK user at FIRST_SC = 0.
     - low
     - None needed in the RTL. The unit test should compare the model's
       phase term with the recursion of section 10.1.5 for every FIRST_SC,
       format and pair of data and reference symbol, as the review script
       did. It should also add single-tone cases for the missing corners.
     - Review runs only. The phase script checked 23,040 pairs of data and
       reference symbols. On the unit testbench, ``st_qpsk_sc0_3ru``,
       ``st_bpsk_sc11_2ru_rep2``, ``st_bpsk_sc0``, ``st_qpsk_sc11``,
       ``f2_sc0`` and ``f2_sc11`` passed, with the RTL equal to the model and
       no wrong LLR sign.
   * - S3
     - Checked with no failing case. The model's term equals the recursion of
       section 10.1.5, stepped with the prefix of the symbol entered (the step
       that keeps the tone continuous). The largest error was below 0.000001
       degrees over every FIRST_SC, QPSK (rho 32), BPSK and format 2 (rho 64)
       and 40 subframes. A bit-level transcription of fine_base and fine_next
       in ``ulrx_demod_equalizer`` equals the model for every pair. Each
       data symbol and its reference symbols lie in one slot, so only 9-sample
       prefixes lie between them. The block keeps no symbol counter and uses
       l mod 2. That equals l~ mod 2, because every 15 kHz transmission starts
       at symbol 0 of a subframe and every subframe counts 14 symbols, so a
       gap, a second redundancy version or a new repetition cycle cannot
       change it. Single-tone users have M_identical = 1, so bins of
       different subframes are never added. The 65 table entries equal
       round(1024 cos(2 pi i / 256)), the turning gain lies between 0.99952
       and 1.00057 and the angle error is at most 0.032 degrees. A turned
       weight can reach 46,336. It is then clipped to 16 bits, which keeps
       the sign of each component and raises the saturation status bit. The
       pass adds 15 cycles to a format 1 job and 19 to a format 2 job
       (``single_qpsk`` 124 and ``format2`` 87 cycles from the last bin to the
       last beat). The slowest single-tone subframe found has four format 2
       users, at 334 cycles on four antennas and 270 on two. That is below
       the 420 and 372 cycles of the 12-tone job, and well within the roughly
       970 and 480 cycles available.
     - none
     - None needed.
     - ``DEMOD_BUILD=/var/cache/ulrx-build/h6_review python3
       tests/unit/demod/run.py`` (12 of 12 cases passed), the same with
       ``--negative`` (all three checks failed as expected),
       ``BENCH_BUILD=/var/cache/ulrx-build/h6_review/bench tb/run.sh
       single_tone tones`` (both ``BENCH PASS``), and the review cases
       ``four_format2``, ``four_format2_2ant`` and ``four_qpsk`` on the unit
       testbench (passed)
