ULRX integration guide
======================

``ulrx`` is delivered as a flat sky130hd hard block of 3,242.54 x 2,037.28 um
with one supply (VDD, VSS), nine SRAM macros inside and 183 signal pins on its
four edges. The chip sees it through the views that ``make views`` writes.
This guide gives what the chip team needs to place, supply, clock, reset and
test the block.

This guide describes release 1.1 (``doc/release_notes.rst``). Main has since
moved on to the layout of r26 (``runs/r26_clock_eco.rst``), with the budget
clock tree, a new clock front end, the demodulator fixes of 286ef9c and the
clock ECO on the routed block, and its views in ``views/`` are r26's. It is
not a release, and the tables below have not been redone for it. Every figure
below comes from one run, the release run r22 (``runs/r22_release.rst``): the
stages from synthesis to GDS, the views and the sign-off built in an empty
build folder from a clean checkout, with the Makefile's defaults (the run
record says how the run went). Its sign-off
verdict is SIGNOFF FAIL: 29 checks pass and electrical fails on 15 items (see
"What is open"). Each topic keeps its figures in one table, so that a table
can be replaced as a whole when a later release lands.

Views
-----

``make views`` reads the final database (``build/flow/final/ulrx.odb``) and
its GDS and writes every view into ``build/flow/handoff/``; in r22 it wrote
all 25. The LEF abstract, the six timing models, the three constraint files
and the nine clock reports of r22 are committed in ``views/`` (copied there by
``make views-update``; the first line of each says that it is generated), and
sign-off compares each with the one just built (``[[rebuilt]]`` in
``signoff/ulrx.toml``). The GDS, the parasitics and the netlists are not
committed; ``doc/release_notes.rst`` gives their sizes and sha256 from r22.
The Liberty models and the clock figures come from one OpenROAD session per
mode and corner, because with several corners loaded the fast view gets the
slow corner's clock arrivals. The step fails when any view is missing or
empty.

.. list-table:: Views (r22; committed in views/, or only in build/flow/handoff/)
   :header-rows: 1
   :widths: 30 25 45

   * - View
     - File
     - Notes
   * - layout
     - ``ulrx.gds`` (build only)
     - the final GDS, with the kit's cells and both SRAM layouts merged in
   * - abstract
     - ``ulrx.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, so met1 to met5 are
       blocked over the whole block except at the pins
   * - netlist
     - ``ulrx.v`` (build only)
     - without fill, tap and decap cells, and without supply pins
   * - netlist with supplies
     - ``ulrx_power.v`` (build only)
     - every cell, with VDD and VSS on each supply pin, for LVS and power
   * - parasitics
     - ``spef/ulrx_<corner>.spef`` (build only)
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
RC corner. Each corner's SPEF is a copy of the one nominal extraction under
the corner's name. Cell delays still follow each corner's Liberty, but the
wires do not, so slack read from these files differs from the sign-off's,
which extracts with the kit's slow and fast RC rules (see "Hold margin").

The constraint files are written by ``write_sdc`` after the mode's SDC has
been read on the routed block at the typical corner. Each port budget then
names the register (``-reference_pin``) whose clock latency is nearest the
mean of its clock, so the files stand alone. The sessions of the other corners
read the same files, so each budget keeps that register at every corner.

Use the timing model of the mode that the chip runs in. The two models differ
in their arcs (pll_clk against ref_clk), so load only one of them for the
block in a scene. Each model was written with no driving cell on the clock
ports, because ``write_timing_model`` would otherwise add the driver's delay
to every arc and make the block's hold look better than it is. The models were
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
The pin placer chose the order within each edge, which does not follow the bit
index. ``views/ulrx.lef`` gives the place of every pin. Every input port that
meets logic has a buffer at its pin, and so has each scan_out.

.. list-table:: Pins (r22, ``views/ulrx.lef``)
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
width. met5 is the kit's top metal, so the chip grid cannot cross the block on
a higher layer. It must connect to the straps at the block's west and east
ends, where each strap ends 10.12 um inside the outline, or run its own met5
straps on the same tracks into them.

.. list-table:: Supply pins (r22, ``views/ulrx.lef``, lower edge of the first strap)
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

.. list-table:: Power and IR drop (r22 sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - power on the bench workload, typical corner
     - 151.2 mW, of which the SRAMs 91.0 mW (estimate, see below)
   * - static IR drop per rail
     - 0.046% on VDD (0.828 mV), 0.048% on VSS (0.861 mV)
   * - feed assumed by the IR figure
     - every met5 pin shape of each rail held at the supply over its whole
       length (74 straps a rail)

The power is the sign-off's figure for the bench workload (``power_mw`` and
``macro_power_mw`` in its report). The IR figures are the worst drops in the
IR logs of that sign-off (``ir/VDD.log``, ``ir/VSS.log``).

The IR figure covers only the drop below met5. The drop along the straps
themselves is the chip's. As a rough estimate from the kit's met5 sheet
resistance (0.0285 ohm a square), one strap measures 57.4 ohm from end to end.
With the 84.0 mA of 151.2 mW at 1.8 V shared evenly over 74 straps and drawn
evenly along them, a strap fed at both ends drops about 8.1 mV (0.45%) at its
middle, and one fed at one end only about 33 mV (1.8%). This is arithmetic,
not a run. Feed every strap of both rails at both ends.

Clocks
------

Every clock enters on the south edge. The figures below were measured by
``make views`` on the r22 database (sessions of ``flow/handoff_timing.tcl``,
files ``views/clocks/<mode>_<corner>.rpt``). Each session loads one corner's
cell Liberty, the SRAM views, the SPEF of the one nominal extraction and one
mode's hand-off constraints, with the clock ports undriven (an ideal edge at
the pin). For every register, latch and SRAM clock pin that a clock reaches
under the mode's case analysis, it takes the earliest (early) and latest
(late) arrival of the rising edge, derates included. The mean is the average
of the midpoints of early and late, which is what the port budgets count from,
and the skew is the spread of the late arrivals.

.. list-table:: Clock latency from each port (r22, ns, earliest / mean / latest, skew)
   :header-rows: 1

   * - Port (mode, sinks)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - pll_clk (high_rate, 9,412)
     - 4.533 / 5.656 / 6.337, 1.315
     - 2.591 / 3.175 / 3.532, 0.662
     - 1.764 / 2.154 / 2.404, 0.450
   * - ref_clk (low_rate, 9,412)
     - 4.517 / 5.639 / 6.319, 1.315
     - 2.580 / 3.164 / 3.521, 0.662
     - 1.757 / 2.147 / 2.396, 0.450
   * - the 18 SRAM clock pins among them (high_rate)
     - 4.719 / 5.574 / 6.171, 0.943
     - 2.661 / 3.128 / 3.450, 0.501
     - 1.809 / 2.118 / 2.340, 0.335
   * - smp_clk (high_rate and low_rate, 595)
     - 5.406 / 6.034 / 6.590, 0.611
     - 3.048 / 3.424 / 3.743, 0.370
     - 2.084 / 2.350 / 2.569, 0.262
   * - apb_clk (high_rate and low_rate, 945)
     - 5.259 / 5.846 / 7.393, 1.576
     - 2.872 / 3.209 / 4.073, 0.896
     - 1.922 / 2.152 / 2.729, 0.603
   * - scan_clk (scan_shift, 10,952)
     - 4.469 / 5.664 / 7.618, 2.666
     - 2.576 / 3.195 / 4.206, 1.351
     - 1.759 / 2.172 / 2.822, 0.872

The clock multiplexer's own registers hang on pll_clk (5) and ref_clk (14)
ahead of the gates in every mode. They are reached in 0.231 to 0.343 ns at
ss_100C_1v60, 0.131 to 0.202 ns at tt_025C_1v80 and 0.090 to 0.144 ns at
ff_n40C_1v95, and they only exchange data with the core through synchronizers.
The models' ``min_clock_tree_path`` and ``max_clock_tree_path`` cover these
registers too and leave out the 5% derate (pll_clk at ss_100C_1v60: 0.243 and
6.035 ns).

.. list-table:: Clock pin load (r22, ``views/lib/ulrx_high_rate_ss_100C_1v60.lib``)
   :header-rows: 1

   * - Port
     - pll_clk
     - ref_clk
     - smp_clk
     - apb_clk
     - scan_clk
   * - capacitance (pF)
     - 0.0483
     - 0.0554
     - 0.0171
     - 0.0195
     - 0.0180

The trees miss the project's own clock limits, which are no bar of the
sign-off: the project's clock report (``make clock-report-final``, routed,
extracted with the kit's rules, ss_100C_1v60) gives 1.315 ns of core skew from
pll_clk and 1.315 ns from ref_clk (limit 0.6), 0.611 ns in smp_clk,
1.576 ns in apb_clk and 2.666 ns across the three trees in scan_shift (limit
0.5), and an insertion delay from the port of 6.481 ns from pll_clk and 6.481
ns from ref_clk (limit 3.5). ``signoff/pending`` lists the seven misses. The
sign-off's own clock checks pass: clock-pin slew at most 140.3 ps at
tt_025C_1v80 (limit 150), and the skew between port registers is within its
limit for every clock (worst 0.899 ns, at scan_clk, limit 1.2). Balance the
chip's clock tree to the mean latency of each port, because every port budget
counts from it.

.. list-table:: Insertion from the port, r22 clock report (ss_100C_1v60, ns)
   :header-rows: 1

   * - Segment
     - pll_clk
     - ref_clk
   * - latency at the latest pin from the source
     - 6.768
     - 6.808
   * - arrival at the port (driver and wire)
     - 0.287
     - 0.327
   * - port to scan multiplexer output
     - 0.667
     - 0.668
   * - scan multiplexer to trunk end
     - 2.822
     - 2.822
   * - trunk end to leaf pin
     - 2.991
     - 2.991
   * - insertion from the port (latest pin less port)
     - 6.481
     - 6.481

The clock report measures from the source with the kit's extraction at the
slow corner and its derates, and ``make views`` from an ideal edge at the pin
on the nominal extraction, so the report's latest pin lies later than the
latest arrival in the table above.

The forwarded clock
~~~~~~~~~~~~~~~~~~~

llr_clk is the core clock, taken from the core tree one stage above the leaf
that clocks the LLR output registers, and leaves on the east edge ungated. The
decoder samples the LLR outputs and drives llr_tready on its rising edge. The
block's constraints give the logic outside 50% of the core period on every LLR
port, counted from the llr_clk pin (6.510 ns in high_rate and 13.021 ns in
low_rate), with a minimum external delay of 0.

.. list-table:: LLR interface against the llr_clk pin (r22, high_rate, ns)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - llr_clk at its pin after pll_clk at its pin, early / late
     - 5.226 / 5.788
     - 2.950 / 3.268
     - 2.012 / 2.229
   * - LLR outputs change after the llr_clk edge, earliest / latest
     - 0.637 / 2.623
     - 0.268 / 1.426
     - 0.147 / 0.944
   * - setup slack at the LLR outputs
     - 3.755
     - 4.904
     - 5.337
   * - setup slack from llr_tready
     - 2.127
     - 4.048
     - 4.815

In low_rate the pin latency and output window are within 0.018 ns of the
high_rate ones. The hold figures of the LLR ports are in "Hold margin".

Hold margin
-----------

The flow repairs hold to 0.05 ns (``hold_margin`` in ``flow/config.tcl``) on
top of the 0.05 ns hold uncertainty of every clock. At the ports the minimum
external delay is 0, counted from the mean latency of the port's clock. The
hold slack of a port path is therefore the time by which the chip may move its
side of the path against that point, an input earlier or the clock of an
outside register later.

.. list-table:: Worst hold slack at the ports (r22, ``make views``, ns)
   :header-rows: 1

   * - Ports
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - smp inputs, high_rate and low_rate
     - 0.792
     - 0.357
     - 0.218
   * - smp_tready, high_rate and low_rate
     - 1.301
     - 0.656
     - 0.416
   * - apb inputs, high_rate and low_rate
     - 1.093
     - 0.535
     - 0.345
   * - apb outputs, high_rate and low_rate
     - 0.879
     - 0.458
     - 0.295
   * - llr_tready, high_rate and low_rate
     - 1.035
     - 0.550
     - 0.367
   * - LLR outputs, high_rate and low_rate
     - 0.822
     - 0.352
     - 0.188
   * - every data port, scan_shift
     - 0.010 (scan inputs)
     - 0.025 (smp inputs)
     - -0.027 (smp inputs)

In high_rate at ff_n40C_1v95, the LLR outputs and the smp inputs keep the
least margin. The APB inputs must not change sooner than 2.152 - 0.345 = 1.807
ns after the apb_clk edge at the block's pin, so the chip's APB master needs
at least that much clock latency, clock-to-output and wire delay together. The
decoder's registers may see llr_clk at most 0.188 ns later, against the LLR
data, than the block's llr_clk pin does (ff_n40C_1v95).

Inside the block the sign-off's hold slack (its own extraction with the kit's
slow and fast RC rules, one corner a session) is at least +0.043 ns in every
mode and corner: high_rate +0.206 / +0.066 / +0.050; low_rate +0.206 / +0.066
/ +0.050; scan_shift +0.097 / +0.043 / +0.050 ns at ss / tt / ff. The hand-off
sessions, on the one nominal extraction, read the block's worst hold as +0.240
/ +0.055 / +0.014 ns in high_rate at ss / tt / ff; the sign-off's figures are
the block's, and the hand-off files serve only the chip's own timing of the
ports.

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

After power-up or a core reset, software polls STATUS (0x014) until CORE_READY
is 1 before it writes a core register. Until then an access to a core register
ends with PSLVERR (ERROR bit 0, CORE_RESET).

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
clock gate is open. Only shift is timed (mode scan_shift), with 30% of the 40
ns scan_clk period outside the block on every data port.

To shift, hold core_rst_n, smp_aresetn and apb_presetn high, set scan_mode and
scan_en high and run scan_clk. The functional clocks may stop. A bit applied
to scan_in[i] before rising edge k appears on scan_out[i] after edge k+L-1,
where L is the chain's length. scan_mode must be static, because the clock
scan multiplexers are not glitch-free on their select.

.. list-table:: Chains (r22, ``build/flow/stitch/chains.rpt``)
   :header-rows: 1

   * - Chain
     - Length
     - Trees in shift order
     - Lockup latches
   * - 0
     - 1,364
     - smp, core
     - 1
   * - 1, 2, 3, 6
     - 1,364
     - core
     - 0
   * - 4
     - 1,364
     - core, apb
     - 1
   * - 5
     - 1,364
     - apb, core
     - 1
   * - 7
     - 1,365
     - core
     - 0

The eight chains hold 10,913 flops and 3 lockup latches in all, and each ends
on the flop that ``chain_end_flops`` in ``flow/config.tcl`` names. Each lockup
latch is a ``sky130_fd_sc_hd__dlxtn_1`` clocked by the tree that the chain
leaves, and adds no cycle. The 19 flops of the clock multiplexer are in no
chain. The r22 shift simulation of the final netlist passed on all eight
chains in 193 s (``make scan-sim``), and ``make scan-check`` passed.

The switch simulation and the latency figures
---------------------------------------------

Three runs of the top-level testbench carry the figures that the chip relies
on. You build and run them with::

    tb/run.sh clock_switch latency_hr latency_lr

The bench is built with Verilator into ``build/bench/`` (or ``$BENCH_BUILD``),
and each run prints one line with its wall time, its verdict (``BENCH PASS``)
and its figure. The logs stay in the build folder. ``tb/README.rst`` describes
the bench.

.. list-table:: Bench runs and figures (r22 sign-off bench)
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
shortest phases at the SRAM clock pins are taken from the routed block. The
r22 clock report (``make clock-report-final``, ``clock_report.txt``) gives
them as a late rise against an early fall and the reverse, on the kit's
extraction. The same phases measured on the hand-off SPEF by ``make views``
stand beside it. All are for high_rate, whose 13.021 ns period is the shorter.
The report splits the loss of the high phase against half a period (6.510 ns)
into on-chip variation (half the late less early spread of both edges) and the
rise latency against the fall latency.

.. list-table:: Shortest phases at the SRAM clock pins, high_rate (r22, ns, high / low)
   :header-rows: 1

   * - Source
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - r22 clock report, with extracted wires
     - 5.269 / 6.365
     - 5.819 / 6.441
     - 6.079 / 6.437
   * - high phase loss: variation / rise against fall
     - 0.590 / 0.652
     - 0.333 / 0.358
     - 0.228 / 0.204
   * - ``make views``, on the SPEF, late against early
     - 5.423 / 6.281
     - 5.916 / 6.383
     - 6.141 / 6.400
   * - ``make views``, on the SPEF, mean of early and late
     - 5.978 / 6.831
     - 6.230 / 6.690
     - 6.356 / 6.609

The SRAMs take their inputs at the rising edge and write and read at the
falling edge. Static timing covers those half-cycle paths through the SRAM
view, whose read data arcs start at the falling edge of the macro's clock pin.
Each read path to the register in the wrapper is timed from the falling edge
as it arrives through the tree to the next rising edge, so the phase at each
pin enters that path's slack. The write at the falling edge is held to the
view's minimum pulse width (0.978 ns for the 512x32 macros, 0.896 ns for the
256x32 one), which the sign-off's pulse-width check covers.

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
     - "Clocks", the last table of "The switch simulation and the latency
       figures"
   * - the slack of every path into or out of an SRAM
     - r22 sign-off, the timing models
   * - the arcs and clock tree paths of the timing models that reach an SRAM
     - ``views/lib/*.lib``, which say so in their comment line
   * - SRAM power (91.0 mW in r22) and so the block's power and IR drop
     - "Supply"

What is open
------------

Release 1.1 is **not signed off**. The release run r22 gives SIGNOFF FAIL: 29
checks pass, and electrical fails, which ``signoff/pending`` now lists.
``README.md`` and ``signoff/pending`` give every open item with its figure:

- Electrical (r22 sign-off): 9 pins over the 0.75 ns slew limit at
  ss_100C_1v60, 7 at tt_025C_1v80 and 2 at ff_n40C_1v95 in each mode, and
  two outputs over their capacitance limit at ss (one at tt). The worst is
  one net: ``_083405_`` (an a22oi_1 in the APB register block) drives the
  buf_8 that the final repair round put on its wire 54 um away
  (``fix_route_wire_122224``), and the route of that net is 105.9 fF at ss
  (limit 55.86 fF), so its edge is 3.481 ns at ss. ``_082873_`` (o21ai_0)
  drives 29.69 fF into a wire buffer of the same round (limit 26.56 fF). The
  other pins over the limit are the loads behind these two nets. The ECO stage
  checks only SRAM outputs, so it did not mend them. The chip cannot work
  around this: the remedy is a driver sized up, or the buffer moved to its
  driver, in the ECO stage, then a new release.
- The project's own clock limits (``make clock-report-final``, r22, ss):
  insertion from the port 6.481 ns from pll_clk and 6.481 ns from
  ref_clk (limit 3.5), core skew 1.315 ns (limit 0.6), skew in smp_clk
  0.611 ns, in apb_clk 1.576 ns and across the three trees in scan_shift
  2.666 ns (limit 0.5). These seven rows of ``signoff/pending`` are the
  project's limits, not bars of the sign-off, whose clock checks pass.
- Synthesis does not repeat (``doc/units/backend.rst``, Repeating a build): a
  rebuild of the release commit gives another netlist and another layout, whose
  views differ from ``views/``. The release is the layout of r22's build, with
  the GDS sha256 of ``doc/release_notes.rst``.
- The hand-off SPEF holds one nominal extraction under three names, and the
  SRAMs have typical views only, so the SRAM figures are estimates (see
  "Estimates"). Whether the models' data arcs keep the block's derate was not
  checked.
- The design takes 1.58 times the planned cell count (59,963 logic cells).
- Two mutants survive, one equivalent to the design and one that only moves
  the first status sample after a core reset by a few cycles
  (``tb/README.rst``).
- The preamble detector gives no report for an occasion if the input stops
  with fewer than 130 beats (65 with two antennas) left in the symbol being
  filled, until more input arrives.
- The demodulator keeps one accumulator buffer, and single-tone NPUSCH
  assumes the sequence index cell_id mod 16 and no group hopping.
