Input stage
-----------

``ulrx_input`` takes the sample stream on smp_clk, carries it into the core
through a 16-entry asynchronous FIFO (``ulrx_fifo``) and feeds two branches.
The PUSCH branch removes the cyclic prefixes, rotates each useful sample and
passes it to the transform engine on ``pusch_*``. The PRACH branch filters and
decimates each antenna 8:1 to 240 ksps, rotates the decimated sample and passes
it to the preamble detector on ``dec_*``. The word format on both outputs is
the core's complex format {Q[31:16], I[15:0]}.

Beat schedule
~~~~~~~~~~~~~

The stage reads at most one beat every four core cycles. Each beat then owns
four multipliers (16 x 12 bits, each split into two 16 x 6 halves and a
registered sum) for four cycles. Two of them compute the eight filter products
of the beat, the other two rotate the beat's PUSCH sample in the first two
cycles and a pending decimated sample in the last two. The schedule is fixed,
so every beat leaves the stage with the same latency.

A beat leaves the FIFO only when both outputs can take what it will produce.
Each output has a 4-word queue, and a word of queue space is reserved when a
beat that will produce a word is read. When ``pusch_ready`` or ``dec_ready``
stays low, the reservations run out, the stage stops reading the FIFO, and
``smp_tready`` falls once the FIFO is full.

.. list-table:: Throughput and latency
   :header-rows: 1

   * - Figure
     - Core cycles
   * - beats read, outputs ready
     - 4 per beat
   * - FIFO read to ``pusch_valid``
     - 10
   * - FIFO read to ``dec_valid``
     - 16

Four cycles per beat is well inside the 10 cycles of the line rate in both
modes. When the input is offered at full speed, the stage rather than the
transform engine sets the block's rate while no PRACH symbol is being lent.

Framing
~~~~~~~

While RUN is 0 the stage reads and discards every beat. After RUN rises, it
discards beats until one arrives with ``smp_tuser[2]`` set and antenna tag 0.
That beat is sample 0, antenna 0 of a subframe numbered {FIRST_FRAME,
FIRST_SUBFRAME}. From then on the stage counts the position of every beat
itself: antennas 0 to N-1 (N = 4 when FOUR_ANT is set, otherwise 2), then
the next sample, 1,920 samples to a subframe, and subframes count up (subframe
0 to 9, frame 0 to 1023, then frame 0 again). ``pusch_sfn`` and ``dec_sfn``
carry {frame, subframe}.

Within a slot, symbol 0 has a 10-sample prefix and symbols 1 to 6 have 9. The
stage drops the prefix beats from the PUSCH branch and numbers the 128 useful
samples of each symbol with ``pusch_index`` 0 to 127. ``pusch_symbol`` runs
from 0 to 13 in the subframe, and ``pusch_last`` marks index 127 of antenna
N-1. Prefix beats still enter the filter.

The counters, not the tags, decide the position of a beat. When the tags
disagree with them, the stage acts as listed below and you can see the case in
the status byte.

.. list-table:: Tags that disagree with the count
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Action
   * - ``smp_tuser[2]`` set on any beat other than sample 0, antenna 0
     - The beat restarts framing as sample 0, antenna 0 of the next subframe
       number. The symbol in progress is cut short without ``pusch_last``, the
       filter restarts as after RUN, and the phase accumulators carry on.
       Status bit 1 is set.
   * - ``smp_tuser[2]`` clear on sample 0, antenna 0
     - The beat is taken where the count puts it. Status bit 1 is set.
   * - ``smp_tuser[1:0]`` differs from the counted antenna
     - The beat is taken as the counted antenna. Status bit 2 is set.
   * - Marker with a tag other than 0 before framing
     - The beat is discarded like any other beat before framing.

Rotation
~~~~~~~~

A word x is rotated by a phase p (16 bits, one turn = 65,536) as::

   (c, s) = table(p)
   re = sat(floor((x_i * c + x_q * s + 1024) / 2048))
   im = sat(floor((x_q * c - x_i * s + 1024) / 2048))

sat() saturates to 16 bits. table() uses the upper 10 bits of p and returns the
cosine and sine of 2 pi (p[15:6] + 1/2) / 1024, each as round(2047 sin) from a
256-entry quarter-wave table, so the rotation is exp(-j 2 pi p / 65536) with
the phase taken at the centre of its 1/1024 step.

For PUSCH sample n (0 to 127) of a symbol the phase is a + 256 n. The carrier
accumulator a is 0 on the first framed sample after RUN rises and adds
PUSCH_STEP after the last antenna of every sample, prefix samples
included. For decimated sample m the phase is b, which is 0 for the first
decimated sample after RUN rises and adds PRACH_STEP after the last
antenna of every decimated sample.

Decimating filter
~~~~~~~~~~~~~~~~~

Each antenna has a 32-tap symmetric low-pass filter with a DC gain of 8,192.
The taps h[0] to h[15] are listed below, and h[31-k] = h[k].

.. list-table:: Filter taps
   :header-rows: 1

   * - k
     - 0 to 7
     - 8 to 15
   * - h[k]
     - -53, -86, -118, -141, -147, -130, -82, -1
     - 111, 250, 406, 568, 722, 853, 948, 996

.. list-table:: Filter response, input rate 1.92 Msps
   :header-rows: 1

   * - Band
     - Gain (dB)
   * - 0 to 90 kHz
     - -1.6 to +0.7
   * - 120 kHz
     - -7.7
   * - 150 kHz and above
     - -22.4 or less
   * - 200 kHz and above
     - -36.2 or less

Decimated sample m of a subframe (``dec_index`` m, 0 to 239) is the filter
output after input sample 8m of that subframe::

   y[m] = sat(floor((sum over k of floor(x[8m - k] * h[k] / 32) + 128) / 256))

for I and Q alike, with the sum held in 25 bits. Its delay is 15.5 input
samples. The filter is computed in transposed form: each input sample adds its
product to the four pending outputs of its antenna. Input samples from before
framing count as zero, so the first outputs after RUN (and after a restart on
a misplaced marker) come from partial sums. The history runs on across
subframe boundaries.

Crossing and resets
~~~~~~~~~~~~~~~~~~~

The FIFO pointers are Gray-coded and cross through ``ulrx_sync``. The write
side sees the read pointer and the read side sees the write pointer through a
two-flop synchronizer and one more register.

Each side's own reset clears that side asynchronously. The other side learns
of it through a hold flag that is set by the same reset and crosses through a
two-flop synchronizer. Because a pointer takes one register more than the
flag, the hold is always seen before a pointer that changed under reset, and
the side that sees the hold stops at once, clears its pointers synchronously
and raises an acknowledge. The side in reset drops its hold when the
acknowledge arrives, the acknowledge then falls, and only then do both sides
run again. ``smp_tready`` is high only when the write side runs, the read side
holds no reset and the FIFO is not full. The write side starts running only
when both pointers are back at zero.

.. list-table:: What each reset does to the input stage
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - smp_aresetn alone
     - ``smp_tready`` falls at once. Within three core cycles the core side
       stops reading, and beats still in the FIFO are dropped. Words already
       read complete and leave on the outputs. The stage loses framing (status
       bit 4 is set when RUN is 1) and waits for the next subframe marker. That
       subframe is numbered one after the last subframe that was framed, and
       the phase accumulators and RUN are kept. If the reset comes up to 16
       beats after a marker, the next subframe takes the number of that
       marker's subframe or the one after it.
   * - core_rst_n alone
     - The whole core side clears, including the queues and the pipeline, and
       RUN returns to 0 with the register file. Within three smp_clk cycles the
       sample side lowers ``smp_tready`` and drops the beats in the FIFO,
       including those it accepted in those cycles. Once both sides have
       released, you set RUN again and framing starts as after any RUN rise.

Status
~~~~~~

The sticky bits clear when RUN rises and on a core reset.

.. list-table:: status (core_status[7:0])
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - framed
     - the stage counts subframes
   * - 1
     - marker error
     - sticky, a marker came at an unexpected place or was missing
   * - 2
     - antenna error
     - sticky, an antenna tag differed from the count
   * - 3
     - FIFO full
     - sticky, the core side saw the FIFO full while RUN was 1
   * - 4
     - crossing reset
     - sticky, a reset of either side of the FIFO ended framing while RUN was 1
   * - 5
     - crossing up
     - both sides of the FIFO are out of reset and running
   * - 7:6
     - unused
     - read as 0

Size
~~~~

Synthesis of the stage alone with yosys (read_slang, synth -flatten, dfflibmap
and abc on the tt_025C_1v80 library) gives 9,741 cells, 2,789 of them flops.
The four multipliers take about 4,000 cells, the FIFO, filter sums and output
queues most of the flops. With the delay-oriented ABC script and clock gating
of ``flow/synth.tcl`` on the ss_100C_1v60 library the count is 16,063 cells
(a single registered 16 x 12 multiplier maps to about 2,400), and the longest
register-to-register path is 5.94 ns before placement.

Model and unit test
~~~~~~~~~~~~~~~~~~~

``model/input_stage.py`` is the bit-exact model. ``run(cfg, beats)`` returns
the complete PUSCH symbols and the decimated samples, and ``run_words(cfg,
beats)`` returns every output word in order with the three framing status
bits. ``python3 model/input_stage.py --sv-tables`` prints the table functions
that ``rtl/ulrx_input.sv`` carries.

``tests/unit/input/run.sh`` writes its cases with the model, runs the
Verilator bench on each and compares every output word with the model. The
bench option ``+break_crossing`` hides a sample reset from the core side, which
must make the smp_reset checks fail.

.. list-table:: Unit runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - four_ant fast
     - four antennas, frame number wrap, near full-scale samples, outputs
       always ready, cycles per beat
   * - four_ant stall
     - the same words with random gaps on ``smp_tvalid`` and random
       ``pusch_ready`` and ``dec_ready``
   * - two_ant stall
     - two antennas, a wrong antenna tag, a missing marker and a misplaced
       marker
   * - smp_reset
     - smp_aresetn alone with the FIFO full behind held outputs, no beat read
       between the reset and the next stream, which is offered on the first
       cycle after the reset
   * - core_reset
     - the same for core_rst_n alone
