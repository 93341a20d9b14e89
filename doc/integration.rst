ULRX integration guide
======================

``ulrx`` is delivered as a flat sky130hd hard block of 3,242.54 x 2,037.28 um
with one supply (VDD, VSS), nine SRAM macros inside and 183 signal pins on its
four edges. The chip sees it through the views that ``make views`` writes. This
guide gives what the chip team needs to place, supply, clock, reset and test
the block.

The block is not yet signed off. Every figure below names the run that made
it, and most come from the closure run r10 (``runs/r10_closure.rst``). Its
views, clock figures, chains and clock report were written by ``make signoff``
in a clean checkout of e607ed8, and its sign-off figures come from a first
sign-off of the same layout (fa28abe), whose verdict is not used. Each topic
keeps its figures in one table, so that a table can be replaced as a whole
when a later run lands.

Views
-----

``make views`` reads the final database (``build/flow/final/ulrx.odb``) and
its GDS and writes every view into ``build/flow/handoff/``. In r19 it wrote
all 25 views. The final database of r19 is the final repair round's route
(slow nets split or buffered and the port registers' clock brought back,
each routed and extracted again; hold repaired per mode and corner on those
extracted wires, the changed nets routed again, diodes in rounds); the repair stage stays out
of the chain (see "What is open"). The Liberty models
and the clock figures come from one OpenROAD session per mode and corner,
because a forwarded clock's latency mixes the corners when several are loaded.
The step fails when any view is missing or empty.

.. list-table:: Views in build/flow/handoff/
   :header-rows: 1
   :widths: 30 25 45

   * - View
     - File
     - Notes
   * - layout
     - ``ulrx.gds``
     - the final GDS, with the kit's cells and both SRAM layouts merged in
   * - abstract
     - ``ulrx.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, so met1 to met5 are
       blocked over the whole block except at the pins
   * - netlist
     - ``ulrx.v``
     - without fill, tap and decap cells, and without supply pins
   * - netlist with supplies
     - ``ulrx_power.v``
     - every cell, with VDD and VSS on each supply pin, for LVS and power
   * - parasitics
     - ``spef/ulrx_<corner>.spef``
     - one file for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, all
       three from the same extraction (see below)
   * - constraints
     - ``sdc/<mode>.sdc``
     - high_rate, low_rate and scan_shift, as read on the routed block
   * - timing models
     - ``lib/ulrx_<mode>_<corner>.lib``
     - high_rate and low_rate at each of the three corners, six in all
   * - clock figures
     - ``clocks/<mode>_<corner>.rpt``
     - latency, skew, SRAM clock phases and port slack of each session

The kit's OpenRCX rules hold one extraction model, so there is no slow or fast
RC corner. Each corner's SPEF is a copy of the one nominal extraction under the
corner's name. Cell delays still follow each corner's Liberty, but the wires
do not, and slack from these files is more optimistic than the sign-off's at
the slow corner, because the sign-off extracts with the kit's slow and fast RC
rules.

The constraint files are written by ``write_sdc`` after the mode's SDC has
been read on the routed block at the typical corner. Each port budget then
names the register (``-reference_pin``) whose clock latency is nearest the
mean of its clock, so the files stand alone. The sessions of the other corners
read the same files, so each budget keeps that register at every corner.

Use the timing model of the mode that the chip runs in. The two models differ
in their arcs (pll_clk against ref_clk), so load only one of them for the
block in a scene. Each model was written with no driving cell on the clock
ports, because ``write_timing_model`` would otherwise add the driver's delay to
every arc and make the block's hold look better than it is. The models were
written with the block's derates set (5% on cells and nets, 10% on the SRAMs).
Their clock tree paths leave the derate out (see "Clocks"), and whether the
data arcs keep it was not checked, so compare a model with the clock figures
below before you derate it at the top. A model carries no timing exception,
which matters at the ports below.

- In the functional modes the scan ports are bounded by ``set_max_delay 40``
  with ``set_false_path -hold``, as ``sdc/high_rate.sdc`` and
  ``sdc/low_rate.sdc`` show. The models show plain setup and hold arcs from
  scan_in and to scan_out, which you should replace with the same bound and no
  hold check at the top in those modes.
- core_rst_n, smp_aresetn and apb_presetn are asynchronous. The models show
  them as setup arcs, which you should replace with a ``set_max_delay`` bound
  of 13.021 ns and no hold check, as the block's own constraints do.
- llr_clk appears as an output clocked by the core source. Create the
  forwarded clock at the top on the block's llr_clk pin with
  ``create_generated_clock -combinational``, with pll_clk (high_rate) or
  ref_clk (low_rate) as master, as ``constraints/high_rate.sdc`` does on the
  port.

Pins
----

Pins stand on the edges that ``pin_sides`` in ``flow/config.tcl`` gives them,
on met2 on the north and south edges and on met3 on the west and east edges.
The pin placer chose the order within each edge, which does not follow the
bit index. The LEF gives the place of every pin. Since r10 every input port
that meets logic has a buffer at its pin, and so has each scan_out.

.. list-table:: Pins (r10, ``build/flow/handoff/ulrx.lef``)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pin shape (um)
     - Span along the edge (um)
     - Pitch (um)
   * - south
     - pll_clk, ref_clk, smp_clk, apb_clk, scan_clk, core_rst_n, scan_mode,
       scan_en, scan_in, scan_out (24 pins)
     - met2
     - 0.14 x 0.485
     - x 1,521.91 to 1,636.91, in the clock gap
     - 2.30
   * - north
     - apb_* (83 pins)
     - met2
     - 0.14 x 0.485
     - x 1,531.11 to 1,719.71, in the APB gap
     - 2.30
   * - west
     - smp_* (38 pins)
     - met3
     - 0.80 x 0.30
     - y 980.90 to 1,056.38
     - 2.04
   * - east
     - llr_* (38 pins)
     - met3
     - 0.80 x 0.30
     - y 980.90 to 1,054.34, and llr_clk alone at y 511.70
     - 2.04

Note that llr_clk leaves the east edge about 470 um south of the LLR data
pins. Route it to the decoder so that it arrives with the data, because the
LLR budget counts from the llr_clk pin (see "Clocks").

Supply
------

The block has one supply. The SRAMs' vccd1 and vssd1 are tied to VDD and VSS
inside. The pins are the block's own met5 straps, which run the full core
width. met5 is the kit's top metal, so the chip grid cannot cross the block
on a higher layer. It must connect to the straps at the block's west and east
ends, where each strap ends 10.12 um inside the outline, or run its own met5
straps on the same tracks into them.

.. list-table:: Supply pins (r10, ``ulrx.lef``, lower edge of the first strap)
   :header-rows: 1

   * - Net
     - Shapes
     - Layer
     - Strap
     - First strap (y, um)
     - Pitch (um)
   * - VDD
     - 74
     - met5
     - 1.6 um wide, x 10.12 to 3,232.42
     - 37.28
     - 27.2
   * - VSS
     - 74
     - met5
     - 1.6 um wide, x 10.12 to 3,232.42
     - 23.68
     - 27.2

.. list-table:: Power and IR drop (r10, first sign-off of the layout)
   :header-rows: 1

   * - Figure
     - Value
   * - power on the bench workload, typical corner
     - 145.8 mW, of which the SRAMs 91.0 mW (estimate, see below)
   * - static IR drop per rail
     - 0.046% on VDD (0.829 mV), 0.048% on VSS (0.862 mV)
   * - feed assumed by the IR figure
     - every met5 pin shape of each rail held at the supply over its whole
       length (74 straps a rail)

The power is the sign-off's figure for the bench workload (``power_mw`` and
``macro_power_mw`` in its report). The IR figures are the worst drops in the
IR logs of that sign-off (``ir/VDD.log``, ``ir/VSS.log``).

The IR figure covers only the drop below met5. The drop along the straps
themselves is the chip's. As a rough estimate from the kit's met5 sheet
resistance (0.0285 ohm a square), one strap measures 57.4 ohm from end to
end. With the 81.0 mA of 145.8 mW at 1.8 V shared evenly over 74 straps and
drawn evenly along them, a strap fed at both ends drops about 7.9 mV (0.44%)
at its middle, and one fed at one end only about 31 mV (1.7%). This is
arithmetic, not a run. Feed every strap of both rails at both ends.

Clocks
------

Every clock enters on the south edge. The figures below were measured by
``make views`` on the r10 database (sessions of ``flow/handoff_timing.tcl``,
commit e607ed8, files ``clocks/<mode>_<corner>.rpt``). Each session loads one corner's cell Liberty, the SRAM
views, the SPEF of the one nominal extraction and one mode's hand-off
constraints, with the clock ports undriven (an ideal edge at the pin). For
every register, latch and SRAM clock pin that a clock reaches under the mode's
case analysis, it takes the earliest (early) and latest (late) arrival of the
rising edge, derates included. The mean is the average of the midpoints of
early and late, which is what the port budgets count from, and the skew is the
spread of the late arrivals.

.. list-table:: Clock latency from each port (r10, ns, earliest / mean / latest, skew)
   :header-rows: 1

   * - Port (mode, sinks)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - pll_clk (high_rate, 9,415)
     - 4.322 / 4.941 / 5.432, 0.643
     - 2.405 / 2.771 / 3.068, 0.402
     - 1.623 / 1.881 / 2.095, 0.297
   * - ref_clk (low_rate, 9,415)
     - 4.309 / 4.927 / 5.418, 0.643
     - 2.397 / 2.762 / 3.059, 0.402
     - 1.617 / 1.875 / 2.089, 0.297
   * - the 18 SRAM clock pins among them (high_rate)
     - 4.478 / 4.928 / 5.396, 0.434
     - 2.531 / 2.767 / 3.000, 0.195
     - 1.730 / 1.876 / 2.028, 0.111
   * - smp_clk (high_rate and low_rate, 595)
     - 4.584 / 4.905 / 5.284, 0.215
     - 2.508 / 2.693 / 2.910, 0.134
     - 1.679 / 1.811 / 1.959, 0.100
   * - apb_clk (high_rate and low_rate, 945)
     - 4.599 / 5.006 / 5.489, 0.402
     - 2.522 / 2.745 / 3.020, 0.229
     - 1.694 / 1.845 / 2.032, 0.158
   * - scan_clk (scan_shift, 10,955)
     - 4.278 / 4.926 / 5.683, 0.941
     - 2.401 / 2.775 / 3.136, 0.472
     - 1.625 / 1.886 / 2.113, 0.310

The clock multiplexer's own registers hang on pll_clk (5) and ref_clk (14)
ahead of the gates in every mode. They are reached in 0.231 to 0.340 ns at
ss_100C_1v60, 0.131 to 0.201 ns at tt_025C_1v80 and 0.090 to 0.144 ns at
ff_n40C_1v95, and they only exchange data with the core through
synchronizers. The models' ``min_clock_tree_path`` and
``max_clock_tree_path`` cover these registers too and leave out the 5% derate
(pll_clk at ss_100C_1v60: 0.243 and 5.173 ns).

.. list-table:: Clock pin load (r10, ``lib/ulrx_high_rate_ss_100C_1v60.lib``)
   :header-rows: 1

   * - Port
     - pll_clk
     - ref_clk
     - smp_clk
     - apb_clk
     - scan_clk
   * - capacitance (pF)
     - 0.0695
     - 0.0749
     - 0.0126
     - 0.0169
     - 0.0162

In r10 the sample and APB trees meet the project's skew limit of 0.5 ns. The
core tree misses its limit of 0.6 ns (0.643 ns at ss_100C_1v60), and so does
scan_clk across the three trees in shift (0.941 ns against 0.5 ns), as
``README.md`` lists. The insertion delay from pll_clk and ref_clk misses the
project's 3.5 ns by far (see "The switch simulation and the latency
figures"). Balance the chip's clock tree to the mean latency of each port,
because every port budget counts from it.

The forwarded clock
~~~~~~~~~~~~~~~~~~~

llr_clk is the core clock, taken from the core tree one stage above the leaf
that clocks the LLR output registers, and leaves on the east edge ungated. The
decoder samples the LLR outputs and drives llr_tready on its rising edge. The
block's constraints give the logic outside 50% of the core period on every LLR
port, counted from the llr_clk pin (6.510 ns in high_rate and 13.021 ns in
low_rate), with a minimum external delay of 0.

.. list-table:: LLR interface against the llr_clk pin (r10, high_rate, ns)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - llr_clk at its pin after pll_clk at its pin, early / late
     - 4.613 / 5.111
     - 2.612 / 2.894
     - 1.785 / 1.978
   * - LLR outputs change after the llr_clk edge, earliest / latest
     - 0.462 / 2.183
     - 0.145 / 1.087
     - 0.061 / 0.693
   * - setup slack at the LLR outputs
     - 4.140
     - 5.143
     - 5.499
   * - setup slack from llr_tready
     - 1.829
     - 3.862
     - 4.695

In low_rate the pin latency and output window are within 0.02 ns of the
high_rate ones. The hold figures of the LLR ports are in "Hold margin".

Hold margin
-----------

The flow repairs hold to 0.05 ns (``hold_margin`` in ``flow/config.tcl``) on
top of the 0.05 ns hold uncertainty of every clock. At the ports the minimum
external delay is 0, counted from the mean latency of the port's clock. The
hold slack of a port path is therefore the time by which the chip may move its
side of the path against that point, an input earlier or the clock of an
outside register later.

.. list-table:: Worst hold slack at the ports (r10, ns, high_rate and low_rate alike)
   :header-rows: 1

   * - Ports
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - smp inputs
     - 0.841
     - 0.388
     - 0.244
   * - smp_tready
     - 1.733
     - 0.885
     - 0.569
   * - apb inputs
     - 0.510
     - 0.197
     - 0.094
   * - apb outputs
     - 0.902
     - 0.473
     - 0.302
   * - llr_tready
     - 1.127
     - 0.602
     - 0.396
   * - LLR outputs
     - 0.623
     - 0.215
     - 0.093
   * - every data port, scan_shift
     - 0.242
     - 0.105
     - 0.052 (apb inputs)

The APB inputs and the LLR outputs keep the least margin. At the fast corner
the APB inputs must not change sooner than 1.845 - 0.094 = 1.751 ns after the
apb_clk edge at the block's pin, so the chip's APB master needs at least that
much clock latency, clock-to-output and wire delay together. The decoder's
registers may see llr_clk at most 0.093 ns later, against the LLR data, than
the block's llr_clk pin does. Every port meets hold in scan_shift in r10. The
sign-off still misses hold inside the block at one scan hop in every mode
(-0.046 ns at tt_025C_1v80, -0.061 ns at ff_n40C_1v95), which the chip cannot
mend (see "What is open").

Resets and clock switching
--------------------------

Each reset asserts asynchronously and is released inside the block through a
synchronizer on its own clock, so you may release it at any time.

.. list-table:: Reset rules
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - What the chip must do
   * - core_rst_n
     - Keep ref_clk running whenever core_rst_n is asserted or released. If
       pll_clk may be stopped, hold core_rst_n low for at least 12 ref_clk
       cycles (313 ns), so that the pll_clk half of the multiplexer is
       cleared. After release the core comes out of reset on ref_clk about
       seven ref_clk cycles later.
   * - smp_aresetn
     - Resets the sample interface only. smp_tready stays low while it is
       asserted.
   * - apb_presetn
     - Resets the APB side only. The core keeps its settings, clock select and
       antenna mode, so software must write every setting again before it
       relies on a read back.

After power-up or a core reset, software polls STATUS (0x014) until
CORE_READY is 1 before it writes a core register. Until then an access to a
core register ends with PSLVERR (ERROR bit 0, CORE_RESET).

Software changes the core clock only with RUN at 0, in this order:

#. Write CTRL (0x010) with RUN 0, CLK_SEL (1 for pll_clk, 0 for ref_clk) and
   FOUR_ANT (1 in high_rate, 0 in low_rate).
#. Poll STATUS until PLL_ON is 1 and REF_ON is 0 (to pll_clk), or REF_ON is 1
   and PLL_ON is 0 (to ref_clk). STATUS reads 00 while the switch is under
   way.
#. Only once STATUS reads REF_ON 1 and PLL_ON 0 may the chip stop the PLL. The
   PLL must be running again before software selects pll_clk.
#. Write CTRL with RUN 1.

A switch takes at most 131 ns from ref_clk to pll_clk and 144 ns from pll_clk
to ref_clk, and the core clock has no edge in between. A PLL stopped before
its gate has closed leaves the core with no clock, and only a core reset
recovers it.

While the core clock is stopped, a write of a core setting or a read of
CORE_STATUS ends after 64 apb_clk cycles with PSLVERR and ERROR bit 1
(TIMEOUT), an access phase of 66 cycles. A timed-out write may still take
effect once the clock runs, and ERROR bit 8 (OUTSTANDING) stays set until it
has. Registers held on the APB side, STATUS among them, answer normally
throughout. ``doc/interface.rst`` gives the full register map.

Scan
----

With scan_mode high, scan_clk drives all three clock trees and every reset
follows its pin. With scan_en high as well, every scan flop shifts and every
clock gate is open. Only shift is timed (mode scan_shift), with 30% of the
40 ns scan_clk period outside the block on every data port.

To shift, hold core_rst_n, smp_aresetn and apb_presetn high, set scan_mode
and scan_en high and run scan_clk. The functional clocks may stop. A bit
applied to scan_in[i] before rising edge k appears on scan_out[i] after edge
k + L - 1, where L is the chain's length. scan_mode must be static, because
the clock scan multiplexers are not glitch-free on their select.

.. list-table:: Chains (r10, ``build/flow/stitch/chains.rpt``)
   :header-rows: 1

   * - Chain
     - Length
     - Trees in shift order
     - Lockup latches
   * - 0
     - 1,364
     - smp, core
     - 1
   * - 1, 3, 7
     - 1,365
     - core
     - 0
   * - 2, 6
     - 1,364
     - core
     - 0
   * - 4
     - 1,364
     - core, apb
     - 1
   * - 5
     - 1,365
     - apb, core
     - 1

The eight chains hold 10,916 flops and 3 lockup latches in all. Each lockup
latch is a ``sky130_fd_sc_hd__dlxtn_1`` clocked by the tree that the chain
leaves, and adds no cycle. The 19 flops of the clock multiplexer are in no
chain. The r10 shift simulation of the final netlist passed on all eight
chains in 345 s (``make scan-sim``). Each scan_out now has a buffer at its
pin, and no scan_out is over the 0.75 ns slew limit in the r10 sign-off.

The switch simulation and the latency figures
---------------------------------------------

Three runs of the top-level testbench carry the figures that the chip relies
on. You build and run them with::

    tb/run.sh clock_switch latency_hr latency_lr

The bench is built with Verilator into ``build/bench/`` (or ``$BENCH_BUILD``),
and each run prints one line with its wall time, its verdict (``BENCH PASS``)
and its figure. The logs stay in the build folder. ``tb/README.rst`` describes
the bench.

.. list-table:: Bench runs and figures (r10 sign-off bench, commit e607ed8)
   :header-rows: 1
   :widths: 15 45 20 20

   * - Run
     - What it measures, and where
     - Limit
     - Figure
   * - ``clock_switch``
     - 12 switches from pll_clk to ref_clk and back at random times, pll_clk
       stopped only after STATUS reads ref_clk and restarted at a random
       phase, then traffic in each mode. It measures the shortest high or low
       phase of the core clock across the switches at the multiplexer output,
       as llr_clk shows it in zero-delay simulation of the RTL.
     - at least 6.5 ns
     - 6.510 ns (``min_clock_phase_ns``)
   * - ``latency_hr``
     - core cycles from the last sample beat of a 12-tone subframe to its last
       LLR beat, high_rate, one beat per 10 core cycles, preamble path idle
     - at most 3,072
     - 2,285 (``latency_hr_cycles``)
   * - ``latency_lr``
     - the same in low_rate
     - at most 1,536
     - 1,320 (``latency_lr_cycles``)

The switch figure holds at the multiplexer output only. Through the routed
tree the phases change with the rise and fall delays of every stage, so the
shortest phases at the SRAM clock pins are taken from the routed block. Run
r10's clock report (``make clock-report-final``, ``clock_report.txt``) gives
them as a late rise against an early fall and the reverse. Since r10 it
writes the extracted wires to a SPEF and reads them back, so it times with
them. r09's report timed without them, and its figures (insertion
3.438 ns among them) were too low. The same phases measured on the hand-off
SPEF by ``make views`` stand beside it. All are for high_rate, whose
13.021 ns period is the shorter.

.. list-table:: Shortest phases at the SRAM clock pins, high_rate (r10, ns, high / low)
   :header-rows: 1

   * - Source
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - r10 clock report, with extracted wires
     - 5.264 / 6.495
     - 5.836 / 6.497
     - 6.104 / 6.458
   * - ``make views``, on the SPEF, late against early
     - 5.492 / 6.365
     - 5.973 / 6.412
     - 6.194 / 6.405
   * - ``make views``, on the SPEF, mean of early and late
     - 5.968 / 6.859
     - 6.248 / 6.682
     - 6.383 / 6.589

The same report gives the insertion delay at ss_100C_1v60 as 6.037 ns from
pll_clk and 6.066 ns from ref_clk (project limit 3.5 ns), core skew 0.643 ns,
and skew 0.215 ns in smp_clk, 0.402 ns in apb_clk and 0.941 ns in scan_clk.
Its insertion to the latest pin (``cfg[135]_reg/CLK``) is about 0.6 ns more
than the latest arrival that ``make views`` gives for the same pin
(5.432 ns). Both use the kit's one extraction model, and the cause of
the difference was not traced.

The SRAMs take their inputs at the rising edge and write and read at the
falling edge. Static timing covers those half-cycle paths through the SRAM
view, whose read data arcs start at the falling edge of the macro's clock
pin. Each read path to the register in the wrapper is timed from the falling
edge as it arrives through the tree to the next rising edge, so the phase at
each pin enters that path's slack. The write at the falling edge is held to
the view's minimum pulse width (0.978 ns for the 512x32 macros, 0.896 ns for
the 256x32 one), which the sign-off's pulse-width check covers.

Estimates
---------

The SRAM macros have typical views only (TT, 1.8 V, 25 C). The flow and the
models use that view at every corner with a 10% derate, so every figure that
rests on an SRAM is an estimate at the slow and fast corners.

.. list-table:: Figures that rest on the typical-only SRAM views
   :header-rows: 1

   * - Figure
     - Where
   * - the SRAM clock pins' latency and phases
     - "Clocks", the last two tables of "The switch simulation and the latency
       figures"
   * - the slack of every path into or out of an SRAM
     - r10 sign-off, the timing models
   * - the arcs and clock tree paths of the timing models that reach an SRAM
     - ``lib/*.lib``, which say so in their comment line
   * - SRAM power (91.0 mW in r10) and so the block's power and IR drop
     - "Supply"

What is open
------------

r16 is not signed off (``runs/r16_closure.rst``, SIGNOFF OPEN with antenna,
clocks and electrical open). ``README.md`` and ``signoff/pending`` list every
miss with its figure and cause. The open items are these:

- 31 nets break the antenna rule after the antenna round, two of them into
  SRAM pins on tie nets (worst partial ratio 19,632), so the GDS is not yet
  clean for tape-out.
- Hold inside the block passes in every mode and corner in r16 (+0.015 ns
  at ff_n40C_1v95); setup at ss_100C_1v60 in high_rate passes with
  +0.190 ns.
- The clock trees miss the project's limits. Insertion from pll_clk and
  ref_clk is 6.427 and 6.349 ns (limit 3.5), core skew 0.745 ns (limit 0.6),
  skew in smp_clk 0.5004 ns, in apb_clk 0.948 ns and in scan_clk 1.368 ns
  (limit 0.5), and clock-pin slew at tt_025C_1v80 reaches 347.2 ps (limit
  150) on 230 pins.
- 14 pins are over the 0.75 ns slew limit at ss_100C_1v60 (worst
  1.034 ns), none at tt_025C_1v80 or ff_n40C_1v95; no pin is over its
  capacitance limit.
- The repair stage on extracted wires of r15 (then ``make eco1``,
  ``make eco``) left the chain: its first round left the block worse and its
  second round's route did not converge. It has since been taken out of the
  flow, and ``make eco`` now names a short ECO stage after the final repair
  round (``doc/units/backend.rst``).
- The design takes 1.57 times the planned cell count (59,875 logic cells in r16).
- Two mutants survive, one equivalent to the design and one that only moves
  the first status sample after a core reset by a few cycles.
- The preamble detector gives no report for an occasion if the input stops
  with fewer than 130 beats (65 with two antennas) left in the symbol being
  filled, until more input arrives.
- The demodulator keeps one accumulator buffer, and single-tone NPUSCH
  assumes the sequence index cell_id mod 16 and no group hopping.
