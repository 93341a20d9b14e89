ULRX implementation plan
========================

``ulrx`` is the uplink receiver of the small-cell baseband chip. It takes one
180 kHz NB-IoT carrier from four antennas at 1.92 Msps, detects random-access
preambles (NPRACH formats 0 and 1) and demodulates the shared channel (NPUSCH
formats 1 and 2 at 15 kHz subcarrier spacing) into 8-bit soft bits for the
decoder. The block is built flat in sky130hd with nine SRAM macros and about
38,000 standard cells, and it is closed in three modes from one routed layout.

This document is the specification. The ports and registers that you see from
outside are specified in ``doc/interface.rst``. The sections at the end of this
document specify each unit in enough detail to verify it against the reference
model in ``model/``.

Modes and clocks
----------------

The core runs from one of two sources. In high-rate mode it runs from pll_clk
at 76.8 MHz and receives four antennas. In low-rate mode the PLL is off, the
core runs from ref_clk at 38.4 MHz and receives two antennas. In both modes
one sample beat arrives every 10 core cycles. Scan shift is the third mode, in
which scan_clk clocks every scan flop.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Setup uncertainty (ns)
     - Use
   * - pll_clk
     - pll_clk
     - 13.0208
     - 0.4
     - core in high_rate
   * - ref_clk
     - ref_clk
     - 26.0417
     - 0.6
     - core in low_rate
   * - smp_clk
     - smp_clk
     - 32.5521
     - 0.8
     - sample interface, write side of the sample FIFO
   * - apb_clk
     - apb_clk
     - 20.0
     - 0.6
     - APB slave and register file
   * - scan_clk
     - scan_clk
     - 40.0
     - 1.0
     - every scan flop in shift
   * - llr_clk
     - llr_clk (output)
     - that of the core
     - that of the core
     - forwarded core clock, generated on its port

Hold uncertainty is 0.05 ns on every clock. smp_clk, apb_clk and the core
sources are asynchronous to each other.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Core source
     - Antennas
     - Case analysis
   * - high_rate
     - pll_clk
     - 4
     - pll gate enable 1, ref gate enable 0, scan_mode 0, scan_en 0
   * - low_rate
     - ref_clk
     - 2
     - ref gate enable 1, pll gate enable 0, scan_mode 0, scan_en 0
   * - scan_shift
     - scan_clk
     - none
     - scan_mode 1, scan_en 1

pll_clk and ref_clk meet in a glitch-free multiplexer with one clock gate per
source. The gated clocks are ORed, and a scan multiplexer follows, so the core
clock tree starts after it. The multiplexer, its switch sequence and the
power-up behaviour are specified in the section "Clocks and resets" below.
The core clock leaves the east edge on llr_clk, ungated, from a branch of the
core tree that is balanced with the LLR output registers.

Data flow
---------

Samples flow from west to east through five units.

1. The input stage (``ulrx_input``) crosses the sample stream from smp_clk into
   the core through a 16-entry asynchronous FIFO, frames subframes from the
   marker in ``smp_tuser[2]``, strips the cyclic prefixes, removes the
   frequency offset and writes each PUSCH symbol into the transform banks. A
   second branch decimates 8:1 to 240 ksps and passes preamble samples to the
   preamble detector.
2. The transform engine (``ulrx_fft``) computes 128-point transforms for PUSCH
   (15 kHz bins) and 64-point transforms for PRACH (3.75 kHz bins) in place
   across two bank RAMs, one butterfly per cycle. PUSCH has priority. A bank
   half that PUSCH does not need is lent to PRACH.
3. The preamble detector (``ulrx_prach``) sums the five symbols of each symbol
   group, forms differential products between consecutive groups along each
   candidate's hopping pattern, accumulates them over antennas and up to 128
   repetitions, searches 64 timing hypotheses for each of 48 candidates and
   reports detections over APB.
4. The demodulator (``ulrx_demod``) combines repeated subframes, estimates the
   channel from DMRS, combines antennas by maximum ratio, despreads 3, 6 or 12
   tones (or removes the single-tone modulation phase), demaps to 8-bit LLRs,
   descrambles them and combines LLRs across repetition cycles, one sum per
   redundancy version. In the last repetition cycle the LLRs stream out on the
   east.
5. The register file (``ulrx_regs``, with the APB slave ``ulrx_apb``) holds the
   settings and four user slots in the apb_clk domain and passes them to the
   core by a request and acknowledge handshake. Status and preamble reports
   return the same way.

Clocks, resets and the multiplexer are in ``ulrx_clkrst``. SRAMs, clock gates
and synchronizers sit behind wrappers (``ulrx_sram_512x32``,
``ulrx_sram_256x32``, ``ulrx_clkgate``, ``ulrx_sync``).

Subframe timing
---------------

A subframe lasts 1 ms and holds 1,920 samples per antenna in two slots of 960.
Each slot has seven SC-FDMA symbols of 128 useful samples. The first symbol of
a slot has a 10-sample cyclic prefix and the other six have 9, so a slot is
10 + 128 + 6 x (9 + 128) = 960 samples. Symbols are numbered 0 to 13 within the
subframe. Beats arrive sample by sample, with the antennas of one sample in
order 0 to N-1.

After the decimation, a subframe holds 240 preamble samples per antenna. A
preamble symbol is 64 samples (266.7 us), and a symbol group is a cyclic prefix
of 16 samples (format 0) or 64 samples (format 1) followed by five symbols.

Memories
--------

Every macro uses both ports on the core clock. Port 1 reads and port 0 writes.
One accumulator buffer is enough, rather than the two that a first estimate
asked for, because the equalizer works through each slot's symbols during the
last copy of a subframe as they arrive. It finishes the last symbol about 420
cycles after its bins, long before the next subframe's first bins, so u_acc2
is free to hold the weights.
Read data appears after the falling edge, so every read port is registered in
the wrapper straight at the macro, with no logic before that flop.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Words used
   * - u_fft_bank0, u_fft_bank1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - two halves of one PUSCH symbol each (128 points x 4 antennas), one half
       filling while the other is transformed; a PRACH symbol of 4 x 64 points
       borrows a free half
     - 1,024 of 1,024
   * - u_prach_sym
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - decimated preamble samples (one symbol of 4 x 64 and 64 words of slack),
       group sums of the current and the last group as packed 8-bit I and Q
     - 320 + 96 + 96 = 512
   * - u_acc0, u_acc1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - combined bins of one subframe at word {symbol, antenna, subcarrier}
       (16 x 14 x 4 = 896 words), symbols 0 to 7 in u_acc0 and 8 to 13 in
       u_acc1
     - 896 of 1,024
   * - u_acc2
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - maximum-ratio weights of the data symbol being equalized
     - 12 of 512
   * - u_llr0, u_llr1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - combined LLRs, four per word, shared by the users that combine
       repetition cycles
     - 4,096 LLRs
   * - u_prach_cand
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - per candidate the small-hop and the large-hop sums (32-bit I and Q) and
       an energy sum
     - 48 x 5 = 240 of 256

The candidate sums are 32 bits wide because the small-hop sum adds
2 x 4 x 128 = 1,024 products of 8-bit values, each up to 2^15, and so reaches
2^25.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer in
its own domain. In scan_mode the synchronizers are bypassed and each reset
follows its pin.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Side
     - What it resets alone
   * - core_rst_n
     - south
     - the core, the LLR output (llr_tvalid low), the core side of every
       crossing, and each half of the clock multiplexer through a synchronizer
       on that half's own source clock; the core clock returns to ref_clk
   * - smp_aresetn
     - west
     - the sample interface and the write side of the sample FIFO; the core
       side of the FIFO is cleared synchronously and the input stage waits for
       the next subframe marker
   * - apb_presetn
     - north
     - the APB slave and the register file's APB side; the settings held in the
       core, the clock select and the antenna mode are kept

A crossing (the sample FIFO, the settings handshake and the report handshake)
is cleared on both sides when either side's reset asserts. The side whose own
reset asserts is cleared asynchronously, because all of its logic is then in
reset. The other side learns of it only through a synchronizer and clears its
half synchronously, so that no running flop samples a pointer or toggle while
it changes. Each side holds its half of the crossing until the other side has
acknowledged the clear. No port accepts a transfer while the logic behind it is
in reset: smp_tready stays low until both sides of the FIFO are out of reset
and the pointers agree, llr_tvalid stays low while the core is in reset, and an
APB access to a core register while the core is in reset ends with PSLVERR.

Budgets
-------

Latency
~~~~~~~

Latency counts core cycles from the last sample beat of a subframe to its last
LLR beat, with the preamble path idle. The MAC's fixed processing time of
40 us gives 3,072 cycles at 76.8 MHz and 1,536 cycles at 38.4 MHz. Symbols 0 to
12 are equalized while the last symbols arrive, so only the last symbol's
transform and equalization remain. For a slot that combines repetition cycles
the limit runs to the last beat of its last sum. Its sum of rv_start leaves at
the start of the last cycle, so the budget below holds for it too.

.. list-table:: Latency budget (cycles)
   :header-rows: 1

   * - Step
     - high_rate
     - low_rate
   * - crossing, prefix strip, rotation
     - 20
     - 20
   * - transform of the last symbol (about 510 per antenna)
     - 2,040
     - 1,020
   * - read-out of the allocated bins and combining
     - 60
     - 30
   * - equalizing, despreading and demapping the last symbol
     - 80
     - 60
   * - LLR combining and the last beats out
     - 20
     - 20
   * - total
     - about 2,220
     - about 1,150
   * - limit
     - 3,072
     - 1,536

Throughput
~~~~~~~~~~

One millisecond of four-antenna input is 7,680 beats. The bank write ports
then carry about 25,088 PUSCH butterflies, 7,168 sample writes, 2,743 PRACH
butterflies and 914 PRACH copy words, about 35,900 cycles or 47% of the 76,800
available. The block must sustain at most 10 core cycles per beat when the
input is offered as fast as smp_tready allows, and the transform engine holds
it near 5.

Cell budget
~~~~~~~~~~~

PRACH_HYPOTHESES sets the number of timing hypotheses that the preamble search
evaluates per cycle, from 1 to 4. The estimate below assumes 2, and the value
is set after the first synthesis to bring the logic cells nearest 38,000.

.. list-table:: Planned cells at PRACH_HYPOTHESES = 2
   :header-rows: 1

   * - Unit
     - Cells
   * - input stage
     - 6,000
   * - transform engine
     - 7,000
   * - preamble detector (about 3,500 per hypothesis lane)
     - 13,000
   * - demodulator
     - 10,000
   * - registers, APB, crossings, clocks
     - 2,800
   * - total
     - about 38,800

Synthesis of the full RTL (runs r03 and r04 in ``runs/``, the flow's
delay-oriented mapping at ss_100C_1v60, each unit synthesized alone) gave the
counts below. Every unit came out above its estimate, mainly because the
delay-oriented mapping of the wide adders and multipliers takes many small
cells. The standard-cell area, 0.49 mm2, is close to the 0.5 mm2 that the
floorplan assumed. One hypothesis per cycle brings the count nearest 38,000,
so PRACH_HYPOTHESES is 1 (its default in ``rtl/ulrx.sv`` and the Makefile), and
a search takes 48 x 64 + 18 = 3,090 cycles.

.. list-table:: Logic cells after synthesis
   :header-rows: 1

   * - Unit
     - Planned at 2
     - Measured at 2
     - Measured at 1
   * - input stage
     - 6,000
     - 15,670
     - 15,670
   * - transform engine
     - 7,000
     - 9,787
     - 9,787
   * - preamble detector
     - 13,000
     - 22,997
     - 16,508
   * - demodulator
     - 10,000
     - 16,201
     - 16,201
   * - registers, APB, crossings, clocks, wrappers
     - 2,800
     - 4,258
     - 4,258
   * - sum of units
     - 38,800
     - 68,913
     - 62,424
   * - flat netlist
     -
     - 62,945
     - 57,063

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay from pll_clk or ref_clk through the multiplexer must stay
within 3.5 ns at the slow corner. The farthest macro clock pin is about 3.1 mm
of wire from the clock gap, so the core tree is built from a planned trunk on
met5 with a double-width rule.

.. list-table:: Insertion delay budget at the slow corner
   :header-rows: 1

   * - Segment
     - ns
   * - port driver, port buffer, clock gate, OR, scan multiplexer
     - 1.27
   * - trunk of clkbuf_16 on met5
     - 1.36
   * - leaf stage
     - 0.38
   * - total (3.16 with the 5% late derate)
     - 3.0

Floorplan
~~~~~~~~~

The core is 1.6 wide to 1 high, with the long side from west to east. Its area
is sized so that the standard cells and the macros of the frozen netlist take
45% of the core, as OpenROAD counts utilization. The macros take
8 x 683.1 x 416.54 + 479.78 x 397.5 = 2,467,000 um2. With about 0.5 mm2 of
standard cells the core is about 6.6 mm2, near 3,250 x 2,030 um. The outline
is fixed in ``flow/config.tcl`` (see "RTL freeze"), and the floorplan script
reports the utilization that the current netlist gives in it.

.. list-table:: Macro rows
   :header-rows: 1

   * - Row
     - West of the gap
     - Gap
     - East of the gap
   * - north
     - u_prach_sym, u_acc1 (R180)
     - APB
     - u_acc2, u_llr1 (MX)
   * - south
     - u_fft_bank0, u_fft_bank1 (MY)
     - clock
     - u_acc0, u_llr0 (R0)

A row holds four macros of 683.1 um, two 60 um channels, a gap of about 200 um
and two edge channels of 40 um, 3,132 um in all, which fits the 3,250 um core.
The two rows take 833 um of the 2,030 um height, which leaves a middle band of
about 1,100 um for the logic. Every macro has its read port facing the middle
band and its clock pins on the side nearer the gap. u_prach_cand stands in the
middle band, west of centre. The logic fills the middle band in the order of
the data flow: the input stage at the west edge, the transform engine between
the two banks, the preamble detector under u_prach_sym, the register file under
the APB gap, the combiner and equalizer between the accumulators, and the LLR
output registers at the east edge.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Where
   * - west
     - smp_*
     - middle band
   * - north
     - apb_*
     - APB gap
   * - east
     - llr_*
     - middle band
   * - south
     - clocks, core_rst_n, scan_*
     - clock gap

The grid has met1 rails, met4 vertical and met5 horizontal straps, and met5
straps across every macro joined to the met4 sides of its supply ring. The
block's supply pins are on met5. Signals route on met1 to met5. Static IR drop
must stay within 3% on each rail with each SRAM taken as 6 mW.

Scan uses eight chains whose lengths lie within 10% of each other, stitched by
placement. A chain passes from one clock tree to another only through a lockup
latch and never ends on a synchronizer's first stage.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 6ed6081: the files that ``design.json`` lists,
with PRACH_HYPOTHESES at 1. Since then an RTL change needs a reason from a
report, a review finding or a failing test, and its commit names that reason.
Three changes to the demodulator have been made under that rule, the first
two for single-tone NPUSCH (format 1 with one tone, and format 2):

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Reason
     - Shown by
   * - a9aaf18
     - The continuous-phase term of 3GPP TS 36.211, section 10.1.5 was not
       removed, so single-tone data from a terminal did not demodulate.
     - bench run ``single_tone``, which failed on 6ed6081 with 448 wrong bits
   * - 58f56bb
     - The single-tone DMRS beyond the 16 programmed slots did not follow 3GPP
       TS 36.211, section 10.1.4.1.1 (review finding S1), so longer single-tone
       transmissions did not demodulate.
     - bench run ``single_tone_long``, which failed on 966bc60 with 170 wrong
       bits, and the demodulator's unit bench
   * - fd7de33
     - The equalizer stored bit 0 of its single-tone phase step, which is
       always 1, without a reset. Synthesis tied it to 1, so the netlist
       differed from the RTL before the first job.
     - the sign-off's rtl check (8 registers differ in r10, none in r11); the
       demodulator's unit bench and the single-tone bench runs pass

The die outline stays that of the frozen netlist and is fixed in
``flow/config.tcl`` as numbers, so that these changes do not move it. The
synthesis script keeps register names and state encodings since fd7d12b, so
that the sign-off's rtl check can pair every register of the final netlist
with the RTL.

After release 1.0, the closure pass r11 (``runs/r11_closure.rst``) ran the
whole sign-off again on a clean checkout of b935ce2, with the same steps and
the same gaps as below, except that the rtl check now passes.
The closure pass r12 (``runs/r12_closure.rst``) ran it again on a clean
checkout of 5c160aa, on the same RTL, with the same steps and gaps. It also
tried the repair stage in the chain, with the whole block routed again after
the repair; that layout had worse hold and clock skew, so the stage stays out
of the chain. r13 (``runs/r13_closure.rst``) reworked the stage to route only
what it changed; its first layout left 303 nets without a wire, which the
sign-off of record found, so the stage is still out of the chain. In r15
(``runs/r15_closure.rst``) the stage ran in two rounds, a whole new route and
then a route of the changed nets; the first left the block worse and the
second did not converge, so the stage stays out of the chain. r16
(``runs/r16_closure.rst``) put buffers at the SRAM input pins and at diode
stacks into the global step and an antenna round with a second route of the
whole block between the detailed route and the final views; the sign-off of
record is r16's (a clean checkout of d3e1cd5): SIGNOFF OPEN, with antenna
(31 nets), clocks (clock-pin slew) and electrical (14 slew pins at ss) open
and slack passing.

What was run for release 1.0: the sign-off bench on the RTL and both
netlists, coverage and mutants, and the whole sign-off on the routed layout of
r10 (``make signoff`` on a clean checkout, ``runs/r10_closure.rst``); the unit
benches of each unit; the scan chain check, the shift simulation of every
chain, the four-state reset simulation, the clock report, the floorplan check
and the hand-off views. What was not run: ``preamble_long`` is not part of the
sign-off bench (it takes several minutes and is run on its own); the repair
stage on the routed block was run but did not reach a clean route, so its
repairs are not in the layout; no timing view of the SRAMs other than the
typical one exists, so SRAM paths, power and IR drop are estimates; and
``signoff run --release`` was not run, since the block is not signed off.

.. list-table:: Die outline of the frozen netlist at 45% utilization (r05, ``flow/floorplan.tcl``)
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 3,222.30 x 2,015.52 um
   * - die (core plus margins)
     - 3,242.54 x 2,037.28 um
   * - die_area_um2
     - 6,605,962
   * - utilization at the floorplan
     - 44.96%

The unit sections follow.

.. include:: units/input.rst

.. include:: units/fft.rst

.. include:: units/prach.rst

.. include:: units/demod.rst

.. include:: units/clocks.rst

.. include:: units/scan.rst

.. include:: units/backend.rst

.. include:: units/constraints.rst
