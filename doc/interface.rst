ULRX interface
==============

``ulrx`` takes antenna samples on an AXI4-Stream port on its west edge and
delivers soft bits on an AXI4-Stream port on its east edge, next to a forwarded
copy of its core clock. You control it through an APB3 slave on the north edge,
which also carries the interrupt for preamble reports. Clocks, resets and scan
enter on the south edge.

Settings live twice. The register file keeps a copy in the apb_clk domain,
which is what you read back, and the core keeps the copy that it uses. A write
to a core setting crosses to the core by a request and acknowledge handshake,
and the APB access completes only when the core has acknowledged it. Core
status and preamble reports cross back the same way.

Ports
-----

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - pll_clk
     - in
     - 1
     -
     - 76.8 MHz core clock for high-rate mode, may be stopped in low-rate mode
   * - ref_clk
     - in
     - 1
     -
     - 38.4 MHz core clock for low-rate mode, must always run
   * - smp_clk
     - in
     - 1
     -
     - sample interface clock, 30.72 MHz
   * - apb_clk
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects scan_clk for every scan flop and bypasses the reset
       synchronizers
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - scan_in
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - scan chain outputs
   * - smp_aresetn
     - in
     - 1
     - async
     - sample interface reset, active low
   * - smp_tvalid
     - in
     - 1
     - smp_clk
     - sample beat valid
   * - smp_tready
     - out
     - 1
     - smp_clk
     - sample beat accepted
   * - smp_tdata
     - in
     - 32
     - smp_clk
     - one complex sample, Q in [31:16] and I in [15:0]
   * - smp_tuser
     - in
     - 3
     - smp_clk
     - [2] first beat of a subframe, [1:0] antenna
   * - apb_presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel
     - in
     - 1
     - apb_clk
     - APB select
   * - apb_penable
     - in
     - 1
     - apb_clk
     - APB enable; not read, since any selected cycle outside an access starts one (see below)
   * - apb_pwrite
     - in
     - 1
     - apb_clk
     - 1 for a write
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - read data
   * - apb_pready
     - out
     - 1
     - apb_clk
     - access complete
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - access failed, valid with apb_pready
   * - apb_irq
     - out
     - 1
     - apb_clk
     - interrupt, active high level
   * - llr_clk
     - out
     - 1
     -
     - forwarded core clock, ungated
   * - llr_tvalid
     - out
     - 1
     - llr_clk
     - LLR beat valid
   * - llr_tready
     - in
     - 1
     - llr_clk
     - LLR beat accepted
   * - llr_tdata
     - out
     - 32
     - llr_clk
     - four signed 8-bit LLRs
   * - llr_tlast
     - out
     - 1
     - llr_clk
     - last beat of a codeword sum
   * - llr_tuser
     - out
     - 2
     - llr_clk
     - user slot of the beat

The port budgets below are the share of the clock period that the logic
outside the block may use. Every input is
driven by sky130_fd_sc_hd__buf_2 and every output drives 20 fF.

.. list-table:: Port budgets
   :header-rows: 1

   * - Edge
     - Ports
     - Reference
     - Budget outside the block
   * - west
     - smp_*
     - smp_clk
     - 45%
   * - north
     - apb_*
     - apb_clk
     - 40%
   * - east
     - llr_*
     - the llr_clk port
     - 50%
   * - south
     - scan_*
     - scan_clk in scan shift
     - 30%

Clocks and resets
-----------------

The core runs from pll_clk in high-rate mode with four antennas and from
ref_clk in low-rate mode with two. ref_clk must run whenever the block is
powered, because the core returns to it on every core reset. smp_clk, apb_clk
and the core sources are asynchronous to each other. The clock multiplexer and
its switch sequence are described in the section "Clocks and resets" of the
plan.

Each reset asserts asynchronously and is released inside the block through a
synchronizer on its own clock, so you may release it at any time. The
shortest core_rst_n pulse that returns the core to ref_clk is given in the
section "Clocks and resets" of the plan.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect seen at the ports
   * - core_rst_n
     - Every core setting returns to zero: RUN is 0, the core runs from
       ref_clk and two antennas are received. llr_tvalid is low. Beats
       waiting in the sample FIFO are dropped and smp_tready stays low until
       both sides of the FIFO are out of reset. The APB copy of the settings
       is cleared to match. The report FIFO, IRQ_ENABLE and ERROR keep their
       contents, and a report that was crossing is lost.
   * - smp_aresetn
     - smp_tready is low. Beats waiting in the sample FIFO are dropped, and
       the input stage waits for the next subframe marker. Registers and the
       LLR stream are not affected.
   * - apb_presetn
     - apb_pready, apb_pslverr and apb_irq are low. The APB copy of the
       settings, the report FIFO, IRQ_ENABLE and ERROR are cleared, and a
       report that was crossing is lost. The core keeps its settings, its
       clock select and its antenna mode, so traffic continues at the same
       rate.

Note that after apb_presetn alone the copy no longer matches the core. Reads
of settings return zero while the core still uses the values you wrote
earlier. You must therefore write every setting again (the same values leave
the running core undisturbed) before you rely on a read back or change a
single field. STATUS always shows the live clock source.

Sample stream
-------------

A beat carries one complex sample of one antenna, with I in bits [15:0] and Q
in bits [31:16], each a signed 16-bit value. smp_tuser[1:0] is the antenna,
and smp_tuser[2] is set on the first beat of a subframe (antenna 0 of the
first sample). The beats of one sample time come in antenna order 0 to N-1,
where N is 4 when FOUR_ANT is set and 2 otherwise, and the next sample time
follows. A subframe holds 1,920 samples per antenna at 1.92 Msps.

The block accepts a beat on every smp_clk edge where smp_tvalid and smp_tready
are both high. At line rate a beat arrives every 10 core cycles, which is
7.68 million beats per second with four antennas and 3.84 million with two.
The block may lower smp_tready for a while, for example when the transform
engine lends a bank half to the preamble path, and you must then hold the
beat. Over any subframe the block takes beats at least as fast as line rate,
so a source with a small buffer loses nothing. After RUN is
set, framing starts at the next beat with smp_tuser[2] set, and that subframe
gets the number in TIMING. What the input stage does with a misplaced marker
or antenna tag is described in the section "Input stage" of the plan.

LLR stream
----------

A beat carries four signed 8-bit LLRs. LLR n of a codeword sum sits in bits
[8(n mod 4)+7 : 8(n mod 4)], and a positive LLR favours bit 0. llr_tuser is
the user slot. llr_tlast marks the last beat of a codeword sum, and every sum
ends with a full beat. A user that combines repetition cycles delivers one sum
per redundancy version in its last cycle, first the sum of rv_start and then
the other. The order of beats across users is
free, so you must sort them by llr_tuser. The section "Demodulator" of the
plan gives the order of the sums and of the LLRs within a user.

A beat transfers on a rising edge of llr_clk where llr_tvalid and llr_tready
are both high. A beat that is offered is held until it transfers. You may hold
llr_tready low, and the beat then waits. llr_tvalid is low while the core is
in reset.

Register access
---------------

Registers are 32 bits wide and word aligned. apb_paddr[1:0] is ignored.
Undefined bits read as zero and ignore writes. Every access has at least one
wait state. You may start an access in the first cycle after apb_presetn
rises. The slave takes any selected cycle outside an access as the start of
one, so a setup phase that falls before its reset synchronizer has released
is taken in the access phase, and that access has one more wait state than
the table below gives. Accesses that cross to the core take a few cycles more
or less depending on the phase of the two clocks, and only the time-out is a
fixed length.

.. list-table:: Access phase length in apb_clk cycles
   :header-rows: 1

   * - Access
     - high_rate
     - low_rate
   * - register held on the APB side, and every read of a setting
     - 2
     - 2
   * - write of a core setting
     - 8 to 9
     - 10 to 12
   * - read of CORE_STATUS
     - 3 to 8
     - 3 to 11
   * - access that ends with PSLVERR for ADDRESS, or for CORE_RESET while
       STATUS.CORE_RESET is 1
     - 2
     - 2
   * - write that ends with PSLVERR for LLR_LIMIT
     - 3
     - 3
   * - access that the core does not answer
     - 66
     - 66

The acknowledge of a write arrives in a window one core clock period wide. In
low_rate that is one ref_clk period (1.3 apb_clk cycles), so three lengths
occur. A write takes 10 cycles only when the acknowledge falls in the first
1.9 ns of that 26 ns window, which is about 7% of writes.

An access that is waiting for the core when the core enters reset ends with
PSLVERR (CORE_RESET) within four apb_clk cycles after core_rst_n falls.

A register is held either on the APB side or in the core. The core registers
are CTRL, CORE_STATUS, TIMING, CELL_ID, PHASE_STEP, LLR_SHIFT, PRACH_CTRL,
PRACH_START, PRACH_THRESHOLD and every user slot word. Reads of settings come
from the APB copy, so they do not wait for the core. A read of CORE_STATUS
waits for a fresh status word from the core.

Register map
------------

Every register resets to zero except ID and VERSION.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 10 10 50

   * - Address
     - Name
     - Access
     - Held
     - Contents
   * - 0x000
     - ID
     - RO
     - APB
     - 0x554C5258
   * - 0x004
     - VERSION
     - RO
     - APB
     - 0x00000001
   * - 0x010
     - CTRL
     - RW
     - core
     - run, clock select, antenna mode
   * - 0x014
     - STATUS
     - RO
     - APB
     - clock source and state of the core crossing
   * - 0x018
     - CORE_STATUS
     - RO
     - core
     - status bytes of the four core units
   * - 0x020
     - TIMING
     - RW
     - core
     - number of the first subframe
   * - 0x024
     - CELL_ID
     - RW
     - core
     - physical cell identity
   * - 0x028
     - PHASE_STEP
     - RW
     - core
     - frequency offsets of the two paths
   * - 0x02C
     - LLR_SHIFT
     - RW
     - core
     - LLR scaling
   * - 0x030
     - PRACH_CTRL
     - RW
     - core
     - preamble detector mode
   * - 0x034
     - PRACH_START
     - RW
     - core
     - first subframe of the preamble search
   * - 0x038
     - PRACH_THRESHOLD
     - RW
     - core
     - detection threshold
   * - 0x040
     - IRQ_ENABLE
     - RW
     - APB
     - interrupt enables
   * - 0x044
     - IRQ_STATUS
     - RO
     - APB
     - interrupt sources
   * - 0x048
     - REP_COUNT
     - RO
     - APB
     - reports in the report FIFO
   * - 0x04C
     - REP_DATA
     - RO, read pops
     - APB
     - oldest preamble report
   * - 0x050
     - ERROR
     - RO
     - APB
     - cause of the last PSLVERR
   * - 0x100 + 0x20 s
     - USER_ALLOC
     - RW
     - core
     - allocation of user slot s (s = 0 to 3)
   * - 0x104 + 0x20 s
     - USER_START
     - RW
     - core
     - first subframe of slot s
   * - 0x108 + 0x20 s
     - USER_RNTI
     - RW
     - core
     - RNTI of slot s
   * - 0x10C + 0x20 s
     - USER_LLR_BASE
     - RW
     - core
     - LLR store address of slot s
   * - 0x110 + 0x20 s
     - USER_DMRS0
     - RW
     - core
     - DMRS phases, bits 31:0
   * - 0x114 + 0x20 s
     - USER_DMRS1
     - RW
     - core
     - DMRS phases, bits 63:32
   * - 0x118 + 0x20 s
     - USER_DMRS2
     - RW
     - core
     - DMRS phases, bits 79:64

Every other address in 0x000 to 0xFFF is unmapped.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table:: CTRL (0x010)
   :header-rows: 1
   :widths: 10 15 75

   * - Bits
     - Field
     - Meaning
   * - 0
     - RUN
     - 1 starts framing at the next subframe marker, 0 stops the core
   * - 1
     - CLK_SEL
     - core clock source, 0 ref_clk, 1 pll_clk
   * - 2
     - FOUR_ANT
     - 1 receives four antennas, 0 receives two

Set FOUR_ANT equal to CLK_SEL. The other two combinations are not supported.

.. list-table:: STATUS (0x014)
   :header-rows: 1
   :widths: 10 15 75

   * - Bits
     - Field
     - Meaning
   * - 0
     - REF_ON
     - the ref_clk gate of the clock multiplexer is open
   * - 1
     - PLL_ON
     - the pll_clk gate is open
   * - 2
     - CORE_READY
     - the core is out of reset and the crossings have been cleared since. It
       stays 1 while the core clock is stopped or a write is outstanding
       (ERROR.OUTSTANDING).
   * - 3
     - CORE_RESET
     - the core is in reset, or has left it and the crossings are still
       being cleared

STATUS is held on the APB side and reads correctly while the core clock is
stopped or the core is in reset. REF_ON and PLL_ON are the two gate enables of
the clock multiplexer, synchronized into apb_clk.

CORE_STATUS (0x018) holds one status byte per core unit: bits [7:0] the input
stage, [15:8] the transform engine, [23:16] the preamble detector and [31:24]
the demodulator. Each unit section of the plan defines its byte. The word is
sampled in the core at most one handshake round trip (about 11 apb_clk
cycles) before apb_pready.

General settings
~~~~~~~~~~~~~~~~

.. list-table:: Fields of the general settings
   :header-rows: 1
   :widths: 18 10 20 52

   * - Register
     - Bits
     - Field
     - Meaning
   * - TIMING
     - 9:0
     - FIRST_FRAME
     - frame number (0 to 1023) of the first subframe after RUN is set
   * - TIMING
     - 19:16
     - FIRST_SUBFRAME
     - subframe number (0 to 9) of that subframe
   * - CELL_ID
     - 8:0
     - CELL_ID
     - physical cell identity (0 to 503), used for scrambling and the
       preamble hop
   * - PHASE_STEP
     - 15:0
     - PUSCH_STEP
     - carrier offset of the PUSCH path, in units of 1.92 MHz / 65,536
       (29.3 Hz) per input sample
   * - PHASE_STEP
     - 31:16
     - PRACH_STEP
     - carrier offset of the preamble path, in units of 240 kHz / 65,536
       (3.66 Hz) per decimated sample
   * - LLR_SHIFT
     - 3:0
     - LLR_SHIFT
     - soft values are scaled by 2^-LLR_SHIFT with rounding before they are
       saturated to 8 bits

A positive step removes a positive frequency offset, because each sample is
multiplied by exp(-j 2 pi phase / 65,536) and the phase advances by the step.

.. list-table:: Fields of the preamble settings
   :header-rows: 1
   :widths: 18 10 20 52

   * - Register
     - Bits
     - Field
     - Meaning
   * - PRACH_CTRL
     - 0
     - ENABLE
     - 1 runs the preamble detector
   * - PRACH_CTRL
     - 1
     - FORMAT1
     - 0 preamble format 0, 1 preamble format 1
   * - PRACH_CTRL
     - 6:4
     - REP
     - repetitions, N_rep = 2^REP (1 to 128)
   * - PRACH_CTRL
     - 11:8
     - BIN_SHIFT
     - scaling of the transform bins before the group sums
   * - PRACH_CTRL
     - 15:12
     - METRIC_SHIFT
     - scaling of the candidate sums before the search
   * - PRACH_START
     - 9:0
     - START_FRAME
     - frame of the first symbol group
   * - PRACH_START
     - 19:16
     - START_SUBFRAME
     - subframe of the first symbol group
   * - PRACH_THRESHOLD
     - 15:0
     - THRESHOLD
     - detection threshold

The section "Preamble detector" of the plan defines the scalings, the metric
and the threshold.

User slots
~~~~~~~~~~

.. list-table:: Fields of user slot s
   :header-rows: 1
   :widths: 18 10 20 52

   * - Register
     - Bits
     - Field
     - Meaning
   * - USER_ALLOC
     - 0
     - ENABLE
     - the slot is active from its first subframe
   * - USER_ALLOC
     - 1
     - FORMAT2
     - 0 NPUSCH format 1, 1 NPUSCH format 2
   * - USER_ALLOC
     - 2
     - BPSK
     - single-tone format 1 only, 1 pi/2-BPSK, 0 pi/4-QPSK
   * - USER_ALLOC
     - 7:4
     - FIRST_SC
     - first subcarrier of the allocation (0 to 11)
   * - USER_ALLOC
     - 9:8
     - TONES
     - 0 one tone, 1 three, 2 six, 3 twelve
   * - USER_ALLOC
     - 14:12
     - RU
     - resource units, N_RU = 1, 2, 3, 4, 5, 6, 8, 10 for codes 0 to 7
   * - USER_ALLOC
     - 18:16
     - REP
     - repetitions, N_rep = 2^REP (1 to 128)
   * - USER_ALLOC
     - 20
     - RV_START
     - redundancy version of the first cycle, 0 for rv 0, 1 for rv 2
   * - USER_START
     - 9:0
     - START_FRAME
     - frame of the first subframe of the transmission
   * - USER_START
     - 19:16
     - START_SUBFRAME
     - subframe of the first subframe of the transmission
   * - USER_RNTI
     - 15:0
     - RNTI
     - RNTI for the scrambling sequence
   * - USER_LLR_BASE
     - 9:0
     - LLR_BASE
     - word address in the LLR store, four LLRs per word
   * - USER_DMRS0
     - 31:0
     - DMRS_PHASE[31:0]
     - DMRS reference phases, see below
   * - USER_DMRS1
     - 31:0
     - DMRS_PHASE[63:32]
     -
   * - USER_DMRS2
     - 15:0
     - DMRS_PHASE[79:64]
     -

DMRS_PHASE holds 16 entries of 5 bits, entry i in bits [5i+4:5i], each a
reference phase in units of 2 pi / 24. You compute them from 3GPP TS 36.211,
section 10.1.4.1. A multi-tone user uses entry t for tone t, from the base
sequence and cyclic shift. A single-tone format 1 user takes entry n as the
phase of r(n) of section 10.1.4.1.1 for slots n = 0 to 15 of the
transmission, and a format 2 user takes entry 3n + m as the phase of DMRS
symbol m (0 to 2) of slot n = 0 to 3, cover included. Each entry holds the
sign (1 - 2 c(n)) w(n mod 16) of its slot, with c started at the first
subframe of the transmission. The block forms the reference of every later
slot from these entries, c(n), the Walsh row cell_id mod 16 and, for format 2,
the cover of the slot within its frame. A transmission of any length is then
demodulated. Group hopping of the sequence index is not supported. The block
also removes the phase rotation phi_k of section 10.1.5 (the alternating rho
and the continuous phase) from the DMRS and data symbols itself, from
FIRST_SC and the position of each symbol in the transmission, so each
single-tone entry is the phase of the reference value alone. Every
allocation uses 15 kHz spacing, and 3.75 kHz single-tone NPUSCH is not
supported. The section
"Demodulator" of the plan gives the rest of the meaning of each field,
including when the slot takes its settings.

Write USER_ALLOC last when you set up a slot, because ENABLE is in it and the
LLR store check is made on it.

Preamble reports and interrupt
------------------------------

The preamble detector hands each detection to a report FIFO of four entries
on the APB side. REP_COUNT (bits [2:0]) gives the number of reports in it.
Reading REP_DATA returns the oldest report and removes it. When the FIFO is
empty, a read of REP_DATA returns zero and removes nothing.

.. list-table:: Report word (REP_DATA)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:12
     - METRIC
   * - 11:6
     - TIMING
   * - 5:0
     - CANDIDATE

The section "Preamble detector" of the plan defines the three fields.

IRQ_STATUS bit 0 (REPORT) is set while the FIFO holds a report. IRQ_ENABLE
bit 0 enables it. apb_irq is a level, high one apb_clk cycle after both are
set, and low one cycle after the access that empties the FIFO. There is
nothing to clear: read reports until REP_COUNT is zero.

When the FIFO is full, one more report waits in the crossing and up to four
in the detector's own FIFO. A later report is dropped, and CORE_STATUS bit 21
(preamble status bit 5) is set.

Errors
------

An access ends with apb_pslverr in the cases below. ERROR bits [3:0] record
the cause of the last such access, one bit per cause, and keep it until the
next error or an APB reset. ERROR bit 8 (OUTSTANDING) is set while a write
that timed out has not yet been acknowledged by the core.

.. list-table:: PSLVERR cases
   :header-rows: 1
   :widths: 8 14 78

   * - ERROR bit
     - Cause
     - Case and effect
   * - 0
     - CORE_RESET
     - Any access to a core register while STATUS.CORE_RESET is 1, or an
       access that is waiting when the core enters reset. A write has no
       effect.
   * - 1
     - TIMEOUT
     - A write of a core setting or a read of CORE_STATUS that the core has
       not answered 64 apb_clk cycles after the access began, for example
       because the core clock is stopped. A write that was sent may still take
       effect later, see below. A write that was waiting for an earlier one
       was never sent and has no effect.
   * - 2
     - LLR_LIMIT
     - A write of USER_ALLOC after which the enabled slots would need more
       than 4,096 LLRs in the LLR store. The slot keeps its old allocation.
   * - 3
     - ADDRESS
     - A read or write of an unmapped address, or a write to a read-only
       register. Nothing changes.

The LLR store rule
~~~~~~~~~~~~~~~~~~

The LLR store holds 4,096 LLRs. A slot keeps LLR sums in it only if it
combines repetition cycles. For a slot, G is the number of LLRs of one
codeword:

.. list-table:: Codeword size G
   :header-rows: 1

   * - Slot
     - G
   * - multi-tone (TONES not 0, FORMAT2 = 0)
     - 288 N_RU
   * - single-tone format 1, pi/4-QPSK
     - 192 N_RU
   * - single-tone format 1, pi/2-BPSK
     - 96 N_RU
   * - format 2
     - 16 N_RU

The slot repeats each subframe M_identical times in a row, where
M_identical = min(ceil(N_rep / 2), 4) for multi-tone slots and 1 otherwise,
and it has N_cycles = N_rep / M_identical repetition cycles. A slot with ENABLE
set and N_cycles of at least 2 needs 2 G LLRs (one sum per redundancy version),
or G for format 2, which keeps one sum. Any other slot needs none. With N_rep
a power of two, N_cycles is at least 2 exactly when REP is not 0.

The sum of the needs of the four slots must not exceed 4,096. The check is
made when you write USER_ALLOC, with the new value in place of the old one.
For example, a six-tone slot with N_RU = 6 and REP = 3 needs 2 x 288 x 6 =
3,456 LLRs, a QPSK single-tone slot with N_RU = 1 and REP = 1 needs 384, a
BPSK single-tone slot with N_RU = 1 and REP = 2 needs 192, and a format 2 slot
with N_RU = 4 and REP = 4 needs 64. Together they need exactly 4,096 and are
accepted. The same format 2 slot with N_RU = 5 would bring the total to 4,112,
and its USER_ALLOC write ends with PSLVERR. The check does not look at
LLR_BASE, so you must place the slots in the store so that they do not
overlap. A slot needs 2 G / 4 words from LLR_BASE (G / 4 for format 2).

Programming
-----------

After power-up or a core reset, poll STATUS until CORE_READY is 1. Write the
general, preamble and user slot settings in any order, with USER_ALLOC last in
each slot. Then write CTRL with RUN = 0 and the clock select and antenna mode
you want, poll STATUS until the requested gate is open and the other closed,
and write CTRL again with RUN = 1. ``model/regs.py`` contains the register map
and gives this sequence for a configuration (``writes(cfg)``), and the need of
a configuration in the LLR store (``llr_need(cfg)``).

Change the rate mode only with RUN at 0. To go to low-rate mode, write CTRL
with CLK_SEL = 0 and FOUR_ANT = 0 and poll STATUS. Only when REF_ON is 1 and
PLL_ON is 0 may you stop pll_clk. Before you select pll_clk again, the PLL
must be running.

Where accesses meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A setting is written while an earlier one is still crossing
     - This happens only after a time-out, because a write otherwise completes
       only when the core has acknowledged it. The new write waits with
       apb_pready low until the earlier write is acknowledged, and then
       crosses and completes normally. If the acknowledge does not come within
       the new write's own 64 cycles, it ends with PSLVERR (TIMEOUT) and is
       never sent.
   * - An access follows a time-out
     - The timed-out write is still outstanding (ERROR.OUTSTANDING is 1).
       Reads of settings and of registers held on the APB side complete
       normally, and a write of a setting waits as above. When the late
       acknowledge arrives, the write has taken effect in the core and the
       copy is updated, so a read shows the value that the core holds. A
       core reset or an APB reset drops the outstanding write.
   * - A report is read while a new one arrives
     - The read returns the oldest report present when its access phase
       began. The new report is placed behind it in the same cycle and
       REP_COUNT counts both. If the FIFO was empty when the read began, the
       read returns zero and the new report waits for the next read.
   * - The report FIFO is full
     - Five more reports can wait in the core, and a later one is dropped
       (see "Preamble reports and interrupt").
   * - APB access during apb_presetn
     - The slave is in reset and apb_pready stays low.
   * - APB access during core_rst_n
     - Registers held on the APB side work normally, so you can read STATUS
       and drain the report FIFO. Every access to a core register ends with
       PSLVERR (CORE_RESET).
   * - APB access during smp_aresetn
     - Not affected.
   * - First access after apb_presetn ends
     - Registers held on the APB side answer at once. An access to a core
       register waits until the crossings have been cleared on both sides
       (within 20 apb_clk cycles) and then completes normally.
   * - First access after core_rst_n ends
     - STATUS.CORE_RESET stays 1 for a few cycles after the core leaves
       reset, and an access to a core register ends with PSLVERR
       (CORE_RESET) until it falls. Poll STATUS until CORE_READY is 1.
   * - A setting changes while the core runs
     - The core takes the new value between two core cycles. Each unit
       section of the plan states when the unit uses it. User slots take
       their settings at their first subframe.

Inside the core, two further places are shared. The combiner and the
equalizer of the demodulator share the ports of the accumulator memories.
At the ports this affects only the time at which LLRs leave, and the
latency limit holds in every case. The section "Demodulator" of the plan
gives the priority. The input stage's sample writes and the transform engine
share the transform banks, and each bank half has one owner at a time. A
PUSCH write to a half that the preamble path holds is delayed until the half
returns, which can lower smp_tready for a while but never drops a sample. The
section "Transform engine" of the plan gives the rule.
