Clock trees, routing and the final views
----------------------------------------

The back end takes the stitched database ``build/flow/stitch/ulrx.odb`` through
the clock trees, global and detailed routing, fill and the final views. Each
step is a make target whose database is kept under ``build/flow/<stage>/``
with a hash of its inputs, as for the earlier stages.

.. list-table:: Back-end targets
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``build/flow/cts/ulrx.odb``, ``slack_tree.rpt``, ``slack.rpt``, ``latency.rpt``
   * - ``make hold``
     - ``flow/hold.tcl``
     - ``build/flow/hold/ulrx.odb``, ``hold_before.rpt``, ``hold.rpt``, ``slack.rpt``
   * - ``make clock-report``, ``make clock-report-final``
     - ``scripts/clock_report.py``, ``flow/clock_report.tcl``
     - ``build/flow/{hold,final}/clock_report/clock_report.txt``
   * - ``make grt``
     - ``flow/route.tcl`` (global step)
     - ``build/flow/grt/ulrx.odb``, ``congestion.rpt``, ``slack.rpt``
   * - ``make drt``
     - ``flow/route.tcl`` (detailed step)
     - ``build/flow/drt/ulrx.odb``, ``drc.rpt``, ``antenna_0.rpt``, ``antenna.rpt``
   * - ``make ant``
     - ``flow/antenna.tcl``
     - ``build/flow/ant/ulrx.odb``, ``antenna_before.rpt``, ``antenna.rpt``, ``drc.rpt``
   * - ``make fix``
     - ``flow/fix.tcl``, ``flow/diodes.tcl``
     - ``build/flow/fix/ulrx.odb``, ``nets_before.txt``, ``port_arrivals.txt``, ``added_cells.txt``, ``congestion*.rpt``, ``drc_*.rpt``,
       ``antenna_<round>.rpt``, ``antenna.rpt``
   * - ``make clock-eco``
     - ``flow/clock_eco.tcl``, then ``flow/fix.tcl`` (extraction, hold, route)
     - ``build/flow/clock_eco/ulrx.odb``, ``drc_clock.rpt``, ``added_cells.txt``, ``antenna_<round>.rpt``, ``antenna.rpt``
   * - ``make eco``
     - ``flow/fix.tcl`` (extraction), ``flow/eco.tcl``
     - ``build/flow/eco/ulrx.odb``, ``antenna.rpt``, ``drc_eco.rpt``
   * - ``make clock-pins``
     - ``flow/fix.tcl`` (extraction), ``flow/clock_pins.tcl``
     - ``build/flow/clock_pins/ulrx.odb``, ``antenna.rpt``, ``drc_clock_pins.rpt``
   * - ``make pictures``
     - ``scripts/layout_picture.py``, ``scripts/tree_pictures.py``
     - ``doc/layout_routed.png``, ``doc/clock_tree.png``, ``doc/placement_units.png``
   * - ``make finish``
     - ``flow/finish.tcl``, then KLayout
     - ``build/flow/final/ulrx.{odb,def,v,spef,lef,gds}``

The repository's Makefile includes ``flow/backend.mk``. Every OpenROAD run
uses the ``NUM_THREADS`` of the Makefile except the detailed routes, which
always run on 12 threads because their result depends on the thread count.

Repeating a build
~~~~~~~~~~~~~~~~~

Global placement was run three times on one machine from the same database
(``build/flow/scan/ulrx.odb`` of commit 1e445ca): once by ``make`` on 8
threads, and again by hand on 8 and on 4 threads, each timing-driven as
``flow/place.tcl`` runs it. The three databases are byte for byte the same
(sha256 ``0e88544bdd742634...``), and so is every instance location. Neither
the thread count nor the timing-driven step makes the placement differ on one
machine. The stitch of the previous machine's placement (r18 and r19, the same
scripts up to global placement, 12 threads) ended its chains on other flops than
the old stitch script gives on this machine's placement, so the placements of
r11, r12, r14, r15 and r18 differ. Synthesis did not repeat at the time (see
below), so each machine's own synthesis explains that, but the netlists of
those runs were not compared. What follows from a new
placement no longer needs an edit: the chains end on eight flops named in
``flow/config.tcl`` (``chain_end_flops``), so the scan_out crossing of
``signoff/ulrx.toml`` names the same flops on every placement.

Synthesis repeats from the same inputs. Before, two runs of ``make synth``
with an empty cache gave two netlists (sha256 b31160d6... and 0e3a5002...,
and in a later pair af5e9d71... and 4a50413a... with 61,737 and 62,023 cells).
The design that ``read_slang`` builds was the same in every run, but the
first ``splitnets`` added its new wires in an order that changed from run to
run. Later passes, ``techmap`` first, number their automatic names in the
order in which they visit the cells, and ABC maps the netlist in the order
that it is handed. As far as the runs show, Yosys visits these objects in the
order of their memory addresses, which change with address-space
randomization, the front end's threads and the lengths of the paths in the
environment. This is why one thread and ``setarch -R`` did not help between
two build folders.

A design read from an RTLIL file by a fresh Yosys process maps the same way
every time. The flat synthesis therefore runs in two processes.
``SYNTH_PART=read`` reads the RTL and writes the sorted design to
``build/flow/synth/read.il``, and ``SYNTH_PART=flat`` reads that file and maps
it. A reload inside one process (``design -reset`` and ``read_rtlil``) is not
enough, because the new design reuses the freed memory of the old one.

To check that synthesis repeats, run ``make synth-repeat``. It synthesizes
twice without the cache in two empty folders under ``build/flow/repeat``,
prints the sha256 of both netlists and fails if they differ or if one is
missing. On the flow before the change it failed (824014041f1b22ec... and
862163ea1e629aff...). On the new flow, four runs in four folders, two of them
by ``make synth-repeat``, gave the same netlist, sha256
1620946fa790f405cc3fea7014178d70beb673da5868ef2808c4c6367b101192, with 61,883
cells and 478,414 um2 (the last netlist of the old flow has 62,055
cells and 477,778 um2). The cell report by unit
(``SYNTH_PART=units``) still reads the RTL in the process that maps it, so its
counts may differ between runs. The netlist does not depend on it.

After the clock front end changed (commit bbf20e5's inputs), three syntheses
in three empty folders (``build/flow`` by ``make grt``, and the two of
``make synth-repeat``) gave the same netlist, sha256 8a2853e73580b7f9...,
with 59,970 logic cells. Two chains from synthesis to global route in two empty
folders, one without the stage cache, both on the Makefile's 8 threads, gave
the same databases byte for byte through placement: floorplan e47f7f56...,
power grid 06f85671..., scan 86724b89..., global placement bda1ddab...,
resize 7fd654ca... and placed d11f48c9..., and so on through the stitch
(8c0357e8...), the clock tree (c906ec31...), hold (98d98800...) and the global
route (f0acd524...) (``runs/r23_front_end.rst``). The detailed route, pinned
to 12 threads, was not run twice, so its repeat is not shown.

r24 repeated this with the stitch stage of fab008f: a chain without the cache
and one with it, in two empty folders, gave the same stitch
(9a40ba0d38df07a4...), clock tree (379f0a1a70fc94bf...), hold
(09b0fd039b22d489...) and global route (47b226ad37b3a990...), and the same
netlist and placement as r23 (``runs/r24_signoff.rst``). Its detailed route
and antenna round ran once.

A rebuild of a release made before this change gives a netlist and a layout of
its own, whose views differ from the committed ones.

Global placement gives the same database on 4 and on 8 threads, and the
detailed routes are pinned to 12 threads. That ``NUM_THREADS`` changes no other
stage's result is expected but was not tested. The stage cache's hash leaves the
thread count out, and the record is made with the Makefile's default of 8.

Core clock tree
~~~~~~~~~~~~~~~

``make cts`` (``flow/cts.tcl``) builds the core tree below
``u_clkrst.u_core_scan_mux.u_out/Y`` in the clock gap from a budget: every
sink sits the same number of stages below the multiplexer, and each stage's
load is bounded (the table in the next section). The tree is built from the
sinks up:

1. The registers that no clock gate drives are cut into leaves of at most 24
   sinks and 0.07 pF, each driven by a clkbuf_16 at its centre
   (``clk_core_leaf_<n>``); the leaves are cut into points of at most 10
   leaves and 0.10 pF, each a clkbuf_16 (``clk_core_point_<n>``) that stands
   in for the clock gate that gated registers pass.
2. Each SRAM clock pin gets a leaf of its own 12 um outside the macro, next to
   the pin, and the leaves of one macro share a point.
3. Each clock gate's registers are cut into leaves in the same way. A gate
   whose leaves exceed a point's bound is copied onto the same enable, test
   enable and clock, one copy for each part of its leaves, and each gate and
   copy moves to the middle of its leaves (155 core gates gave 46 copies in
   r23).
4. Points are cut into taps of at most 8 points and 0.15 pF
   (``clk_tap_<n>``), taps into regions of at most 8 taps and 0.25 pF
   (``clk_trunk_west_<n>`` and ``clk_trunk_east_<n>``, by the side of the
   multiplexer they stand on).
5. Each region is driven by a spoke: a clkbuf_16 beside the multiplexer
   (``clk_core_spoke_<n>``) that drives one wire to its region. Where the
   farthest region lies more than 2 mm from the multiplexer, every spoke of
   every tree gets the same number of repeaters (``clk_core_spoke_<n>_<k>``)
   at equal steps along its way, so that all sinks stay at one depth. This
   floorplan's farthest region is 2,512 um away, so each spoke has one
   repeater. The multiplexer drives the spokes through
   roots beside it (``clk_core_root_<n>``), at most 10 spokes each: in the
   first trial its nand2_4 drove 35 spokes directly (0.32 pF, a 1.43 ns edge).

A load is the pins plus a rectilinear spanning tree from the driver's place at
0.16 fF/um. A part is cut into strips along y and then along x with equal
counts, and halved until it meets both bounds. The roots, spokes and regions
carry the non-default rule ``clock_trunk`` (met4 0.3 um wide at 0.6 um
spacing, met5 1.6 um at 3.2 um), which the global router keeps on met4 and
met5; every other clock net routes as a signal.

After the leaves are legalized, ``flow/balance.tcl`` balances the points on
placement estimates. Every load of a tap net (a clock gate, its copy, or a
point buffer) is a balance point. The script measures the latest sink below
each point from the tree's multiplexer and puts delay cells
(``clk_delay_<n>``) ahead of the early points: in the first round the
clkdlybuf4s25_1 and clkbuf_2 cells that the shortfall calls for (taken at 0.55
and 0.22 ns, a little above their delay at the slow corner, so that the first
round falls short rather than overshoots), then one clkbuf_2 a round wherever a
point is still short by more than 0.11 ns, for up to eight rounds. On r23's
placement the 368 points spread over 1.414 ns before the balance and 0.184 ns
after four rounds, with 957 delay cells. The spokes all start beside the
multiplexer in the clock gap and reach their regions 465 to 2,512 um away
(Manhattan), but the delay cells follow that length only loosely: 12 to 96
under each region, 50 under the nearest and 18 under the farthest. Much of
the spread therefore lies between the points of one tap. One cause is in the
plan itself: a point is either a clock gate (sdlclkp_4, 0.683 ns at the plan's
load at ss) or a clkbuf_16 in its place (0.391 ns on r23's latest path), so
every free branch waits about 0.3 ns for the gated ones. The points were not
split by kind to measure how much of the spread this explains. The clock
report's path table shows the cost: r23's latest pin sits under three delay
cells (1.105 ns) between its tap and its point. Points of one kind (a gate
cell in place of each point buffer, or a delay of the gate's size built into
the free branches) and equal spokes from a root in the middle of the register
band would remove most of these cells. Neither has been built. The clock
ECO on the routed block (below) lines the points up again on the extracted
wires: on r25's route it took 106 delay cells out, made 86 of the
clkdlybuf4s25_1 cells clkbuf_2 and put one in, and core skew fell from 0.684
to 0.434 ns.

The strips between the macro rows and the core edge, and every channel
narrower than 100 um between neighbouring macros of a row, are blocked while
the tree is built, so that the placer's cells leave them before the clock
wires go in (logic in a channel's mouth made global routing detour nets by up
to 2 mm).

The clock multiplexer's own registers on the pll_clk and ref_clk sides (6 and
14, the enable flops and the reset and enable synchronizers) hang on the
ports. Each group gets a clkbuf_4 (``clk_pll_clk_regs``,
``clk_ref_clk_regs``), so that a buffer stands between each port and its
registers. The ports themselves carry no port buffer: the stitch stage leaves
a port alone when its only logic loads are the source's NAND gate and the
inverter that clocks a falling-edge flop. In r23 it buffered both ports, since
the new gate is no clock cell, and the clkbuf_4 and its wire took 0.464 ns
from pll_clk at ss on the global route.

Other trees and llr_clk
~~~~~~~~~~~~~~~~~~~~~~~

smp_clk and apb_clk are built by the same procedure from their own scan
multiplexers, with one spoke each, so that all three trees have the same
depth. In scan_shift scan_clk drives all three through the multiplexers. After
the balance, a pad of delay cells at each domain's root can bring the domain
to the core's latency from the multiplexer input; on r23's placement the
sample tree was 0.055 ns and the APB tree 0.033 ns short, and neither got a
cell. The scan_clk port only feeds the three scan multiplexers, so its tree is
the union of the three trees.

The llr_clk port is driven by ``llr_clk_driver`` (clkbuf_8) beside the leaf
that clocks the register behind llr_tvalid, fed one stage above that leaf, so
the port edge comes slightly ahead of the LLR output registers and the output
hold check keeps a margin at the fast corner.

After the tree the script sets ``::clock_tree_built``, reads the high_rate
constraints again so that the port budgets count from the built tree, and
repairs setup and then hold (margin 0.1 ns) at the slow and the fast corner
together, then legalizes the repair cells.

Releases up to 1.1 used a planned tree (groups of about 40 registers, taps of
about 10, branch buffers and two arms from one trunk buffer, with the leaves
built by ``clock_tree_synthesis``). It missed the insertion limit by 3.2 ns
and the skew limits by up to 1.9 ns (``runs/r21_signoff.rst``,
``runs/r22_release.rst``) and has left the chain; the three budget-tree trials
that replaced it are in ``runs/r20_tree_trials.rst``.

Budget of the tree
~~~~~~~~~~~~~~~~~~

Every sink sits the same number of stages below its multiplexer, and every
buffer is a clkbuf_16 placed at the centre of what it drives:

.. list-table:: Levels of the budget tree
   :header-rows: 1

   * - Level
     - Drives
     - Bound on each driver
   * - root (``clk_core_root_<n>``), beside the multiplexer
     - spokes
     - 10 spokes
   * - spoke (``clk_core_spoke_<n>``), beside the root
     - one wire to its region
     - none: the wire is as long as the region is far
   * - region (``clk_trunk_west_<n>``, ``clk_trunk_east_<n>``)
     - taps
     - 8 taps, 0.25 pF
   * - tap (``clk_tap_<n>``)
     - points
     - 8 points, 0.15 pF
   * - point: a clock gate, or a buffer in its place (``clk_core_point_<n>``)
     - leaves
     - 10 leaves, 0.10 pF
   * - leaf (``clk_core_leaf_<n>``), beside its sinks
     - registers, or one SRAM clock pin
     - 24 sinks, 0.07 pF

A load is the pins plus a rectilinear spanning tree from the driver's place at
0.16 fF/um, a little above the platform's met4 and met5 figures. Each level is cut into the
fewest compact parts whose drivers stay within both bounds. A clock gate whose
leaves exceed a point's bound is copied onto the same enable, test enable and
clock, one copy for each part of its leaves, so no gate drives a long wire;
155 core gates gave 45 copies. Each gate and copy moves to the middle of its
leaves. The SRAM clock pins of one macro share a point, each on a leaf 12 um
outside the macro. The sample and APB trees are built the same way from their
own multiplexers, with one spoke each, so that all three trees have the same
depth. After the balance of the points (the delay cells of the planned tree,
``flow/balance.tcl``) a pad of delay cells at each domain's root can bring the
domain to the core's latency from the multiplexer input, which is what scan_clk
sees in scan_shift. In the third trial neither domain needed a cell.

The stage delays below come from the kit's ss_100C_1v60 Liberty at the planned
load, each stage's input slew taken from the stage before. The first input
slew, 0.379 ns, is what the constraints' buf_2 driver gives at the pll_clk port.
The table is printed by ``scripts/clock_budget.py doc/units/clock_budget.csv
--slew 0.379``.

.. list-table:: Budget at ss_100C_1v60 from the clock port
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Delay, rise / fall (ns)
     - Sum (ns)
   * - source gate
     - nand2_4
     - 0.008
     - 0.207 / 0.172
     - 0.207
   * - join
     - nand2_4
     - 0.009
     - 0.114 / 0.103
     - 0.320
   * - scan multiplexer (pick and output)
     - nand2_2, nand2_4
     - 0.009, 0.020
     - 0.114 / 0.115, 0.142 / 0.132
     - 0.578
   * - root
     - clkbuf_16
     - 0.10
     - 0.336 / 0.351
     - 0.929
   * - spoke, 1.3 mm to its repeater
     - clkbuf_16
     - 0.21
     - 0.485 / 0.470
     - 1.414
   * - spoke repeater, 1.3 mm to its region
     - clkbuf_16
     - 0.21
     - 0.551 / 0.545
     - 1.965
   * - region
     - clkbuf_16
     - 0.25
     - 0.593 / 0.573
     - 2.558
   * - tap
     - clkbuf_16
     - 0.15
     - 0.511 / 0.528
     - 3.086
   * - point (clock gate)
     - sdlclkp_4
     - 0.10
     - 0.683 / 0.572
     - 3.768
   * - leaf
     - clkbuf_16
     - 0.07
     - 0.456 / 0.501
     - 4.269

The front end of ``u_clkrst`` has four NAND stages from the source port to
``clk``: the source gate, the join of the two gated clocks, and the two stages
of the scan multiplexer. It takes 0.578 ns at ss, against 0.897 ns for the
clock gate cell, the OR of an inverter and a NAND, and the same multiplexer
that it replaced (the plan of release 1.1). The first stage is the slowest
because the port's buf_2 driver model gives it a 0.379 ns edge.

The plan sums to 4.269 ns, 4.483 ns with the 5% late derate, with no margin
left for wire resistance or balance cells. The limit of 3.5 ns cannot be met
with this plan from the clock gap. A clkbuf_16 costs about
0.27 ns + 1.65 ns/pF at this corner, so the wire from the gap to the farthest
registers (about 3.1 mm, 0.5 pF) costs about 0.8 ns wherever the repeaters
stand, and the six cells after the front end cost at least 0.27 ns each.
With the lightest loads that the floorplan allows
(``doc/units/clock_floor.csv``: root 0.16 pF, spoke and repeater 0.17 pF
each, region 0.15 pF, tap 0.10 pF, gate 0.06 pF, leaf 0.05 pF) the same
Liberty gives 3.730 ns, 3.916 ns with the derate, so the floor of this front
end and this tree depth is still over the limit. The spoke repeater costs
0.213 ns of that floor. Without it the farthest spoke's edge (0.945 ns at ss
on r24's routed wires) breaks the 0.75 ns slew limit, and on r25's routed
wires one buffer a spoke made the latest region later, not earlier (the clock
ECO's trial, below). Meeting 3.5 ns would need one buffer level fewer
after the root, or the register band's clock source moved from the clock gap
to the band's middle.

The clock report measures insertion from the port. The latest pin's latency
counts from the clock source, and the port's arrival is taken at the clock
gate's pin on the port net, which holds the delay of the buf_2 driver model and
the port wire (0.291 ns from pll_clk, 0.274 ns from ref_clk in the trials;
0.400 and 0.383 ns on r25's routed and extracted wires at ss, where the
placer had left the source gates 185 um from the ports; 0.118 and 0.171 ns on
r26's, after the clock ECO moved them next to the ports). The
report prints both figures. The budget of the first segment in the plan of
record, 1.27 ns, counted the port driver; the report's first segment no longer
does.

Routing
~~~~~~~

.. list-table:: Routing settings
   :header-rows: 1

   * - Setting
     - Value
   * - signal layers
     - met1 to met5
   * - clock nets
     - met3 to met5
   * - global-route capacity reduction
     - met1 0.4, met2 0.25, met3 0.1, met4 and met5 0.05
   * - overflow repair
     - 30 extra global-route iterations a round
   * - SRAM input pins
     - a buf_6 beside each of the 460 SRAM input pins that logic drives, asked 4 um outside the nearest macro edge
       and legalized, before the first global route (``flow/sram_pins.tcl``, since r16)
   * - repair on global-route parasitics
     - ``repair_design`` (slew margin 25%, load margin 15%, case analysis lifted; 10% both up to r15), then
       ``repair_timing -setup``, each followed by legalization and an incremental global route; both once more
       after the antenna repair, and slew and load once more after the last diodes (since r16)
   * - antenna repair
     - ``repair_antennas -iterations 5 -ratio_margin 50`` (30 up to r15) after global routing, before and after
       the last full repair round, and ``-iterations 2`` after the final slew round; after each of the first two,
       every net with six diodes or more and one other load loses its diodes and gets a buf_8 at that load
       (since r16)
   * - fill
     - decap_12 to decap_3, then fill_8 to fill_1, before detailed routing
   * - detailed routing
     - 64 iterations at most (25 up to r14), 12 threads

The global router gives the clock layers only to clock nets that reach no
register clock pin (``GlobalRouter::getNetLayerRange`` holds a net with a
register clock pin to the signal layers, whatever its type), so the leaf nets
route on met1 and up like signals. The global step also types every clock net
without the trunk's rule as a signal, so that the short nets of the delay
cells and leaf roots stay off met4 and met5 (with clock nets held to met4 and
met5 in r08, met5 overflowed by 2,343). A leaf net that spans far or detours
round the SRAM pin rows therefore runs long on met1 and met2, which is the
cause of the clock-pin slew misses (r15: 858 um of met1 and met2 for 14
registers within 40 x 57 um on ``clknet_2_1_0_clk_group_87_net``).

Global routing stops on overflow. For diagnosis you can run it with
``ALLOW_CONGESTION=1``, which lets the router finish and write
``congestion.rpt``, but such a database is not for sign-off. The SRAM port-0
pins (din0, addr0, wmask0, csb0, web0, clk0) lie on the macro edge that faces
the core edge, so every net to them has to go round the macro through a channel
or a gap and along the strip.

Antenna round on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global step repairs antennas on its guides, and the detailed router's
wires differ from them, so nets still break the rule after the first detailed
route (149 in r15, 90 in r16). ``make ant`` (``flow/antenna.tcl``, since r16)
reads the first detailed route:

1. Every decap and filler cell out, so that the diodes find sites beside the
   gates (the r12 trial of such a round, with the decap cells in, stopped with
   DPL-0036), then ``check_antennas`` on the routed wires
   (``antenna_before.rpt``).
2. For each gate over the rule, as many diode_2 cells as the kit's rule needs
   for its worst ratio with a 10% margin (the sky130 side-area rule allows 400
   without diffusion and from 2,609 at 0.0225 um2 linearly to 11,600 at
   22.5 um2; a diode_2 has 0.4347 um2), placed beside the gate and legalized
   while every other cell stays LOCKED (``flow/diodes.tcl``, which the final
   repair round shares). A gate that needs more than the rule allows (an SRAM
   pin on a tie net) gets none and is listed.
   ``repair_antennas``, which does the same, stopped with a segmentation fault
   in ``RepairAntennas::setDiodeLoc`` on r16's route, twice.
3. Guides on li1, met1 and met2 over the global-route cells from each diode
   to the nearest other load of its net, the rows filled again, every signal
   wire taken off, and the whole block routed again on its guides (up to 64
   iterations on 12 threads). A route that stops with DRT-1231 (a pin without
   access point) has the wires of every net of that pin's cell taken off and
   runs again, up to six times; a route that leaves violations, or a signal
   net without a wire, stops the stage.
4. ``check_antennas`` again (``antenna.rpt``).

Since r17 the round also mends what the global step's estimates missed,
before step 2 and on the same wires, which it extracts with the kit's maximum
rules (``libs.tech/openlane/rules.openrcx.sky130A.max.calibre``, as sign-off
extracts the slow corner), written and read back as a SPEF:

- Slew: the driver of each net with an input pin over 0.6 ns at ss (the
  0.75 ns limit less 20%, since the second route changes the wires) takes the
  smallest larger size of its cell that brings the net under 0.6 ns, or the
  largest. r16 signed off 14 pins over the limit on five nets, the same nets
  that its first route's extraction gave.
- Setup: ``repair_timing -setup`` with every move but sizing up switched off
  (a new cell would need a global route of its own) and a margin of 0.3 ns,
  since on r16's first route this extraction read 0.377 ns where sign-off
  read 0.190 ns on the second route.
- Hold: ``repair_timing -hold`` at ss with a margin of 0.1 ns, whose
  buffers stand beside the loads they take over; each buffer's nets get
  guides on li1 to met2 from the buffer to the nearest other pin. The first
  trial of this round, without this step, signed off at -0.075 ns at ss,
  -0.054 at tt and -0.016 at ff on APB register hops
  (``u_regs.set_data[10]_reg`` to ``u_regs.shadow[482]_reg/D``): the nine
  delay cells ahead of the capture side's clock gate stood up to 50 um apart
  and drove 12 to 30 fF each, against 3 to 7 fF on the launch side, while the
  global route had read +0.336 ns at ss. On that trial's first route this
  step found 7 endpoints (worst -0.032 ns) and left +0.106 ns. The fast
  corner is not loaded in this session, so a miss at ff alone is not seen
  here.
- Each SRAM input pin that a tie cell drives from 20 um or more away gets a
  conb_1 of its own outside the macro's halo, facing the pin, with guides
  from li1 to met4 (the pins are on met3 and met4); an old tie cell left with
  no load but diodes goes, with its diodes. An SRAM pin counts 0.06 um2 of
  gate area in the LEF copies, so a long tie wire breaks the antenna rule
  beyond what diodes allow: r16 signed off ``u_acc2.u_macro/addr1[5]`` at a
  ratio of 19,632 and ``u_prach_sym.u_macro/web0`` at 18,511 on tie nets of
  775 and 704 um (39 such pins).
- Cells that change size are legalized with the new cells, and each of their
  nets gets guides on li1 to met2 over its old and new place.

A trial of these steps on r16's first route (scratch, 6 threads, 61 minutes)
routed clean and left 34 nets over the antenna rule, none on a tie net; the
nets that break the rule anew on the second route are again others than
those of the first (27 of 31 in r16).

Routing only the nets that take diodes did not converge in the r16 trials on
r16's first route: on their own guides around the kept wires, 374 violations
from iteration 4 on, when the router stopped; on a new global route of those
nets, 2,420 after iteration 0 and 759 after iteration 11. A net that keeps its
wire does not get its new diode pin routed (a trial ended with 0 violations and
every diode unconnected).

Final repair round on the second route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The antenna round routes the whole block a second time, and sign-off reads
that route's wires, not the first route's on which the round repaired. r17's
sign-off missed hold by up to 0.041 ns (scan_shift at ff, APB register hops),
broke the slew limit on 33 pins at ss and the antenna rule on 27 nets, all on
wires that the second route made. ``make fix`` (``flow/fix.tcl``, since r18)
repairs them on the second route's own wires and routes again only what it
changes, around every wire that stays. It runs nine OpenROAD sessions
(split and port steps since r19):

1. ``extract``: the connections of every signal net are written
   (``nets_before.txt``), then the routed wires are extracted with the kit's
   rules for each sign-off corner (``rules.openrcx.sky130A.{max,nom,min}.calibre``
   for ss, tt and ff) after the cut layers take their resistances from the
   kit's technology LEF (``sky130_fd_sc_hd__nom.tlef``; the platform's copy
   has none). The extraction rewrites the wires of the database it reads (a
   route of such a database stopped with DRT-1010 on 80 nets that no repair
   had touched), so this session writes no database. On r17's antenna
   database this extraction gave sign-off's figures to the picosecond
   (scan_shift setup and hold at ss, tt and ff).
2. ``split`` in high_rate at ss, on those parasitics: the clock arrival at
   every register at a port is written (``port_arrivals.txt``), then every
   net whose input pins see more than 0.675 ns (the limit less 10%) is
   mended. A clock net is cut in two by a copy of its driver on the same
   input, placed at the driver; each diode stays with the load nearest to
   it, and the cut (along x or y) is the one whose larger part has the least
   estimated load (half perimeter with the driver at 0.17 fF/um, and the pin
   capacitances). A data net of four gate loads or more (diodes aside) gets
   a buf_8 at its driver for every load, one of one to three loads a buf_8
   halfway between its driver and its loads. The new cells are legalized
   alone and the changed nets routed around the rest (steps as in the route
   session below). r18's slow clock nets were driver-limited: clk_tap_5/X,
   a clkbuf_16, gave 0.941 ns at its own pin and 0.949 ns at the farthest
   load for 0.63 pF, 0.54 pF of it wire and 62 fF of diodes.
3. ``extract`` again, on the split route.
4. ``ports`` in high_rate at ss: a split takes load off a driver and brings
   the clock earlier to every register below it (r19: the 35 port registers
   below ``clk_tap_5_net`` came 0.434 ns earlier at ss, and in the run
   without this session sign-off's port-register skew at pll_clk was
   0.641 ns, over its 0.5 ns; worst 0.482 ns in r18). Port
   registers whose arrival moved by more than 0.03 ns are gathered under the
   balance delay cell nearest above them (``clk_delay_*``), and that cell
   takes the size, among clkbuf_1, _2, _4 and clkdlybuf4s15_1, s18_1, s25_1
   and s50_1, that brings their mean arrival closest to where it was; the
   resized cells are legalized and their nets routed again.
5. ``extract`` again, on that route.
6. ``hold`` in scan_shift at ss, tt and ff in one session, then in high_rate
   at ff and at tt in a session each, each with ``repair_timing -hold`` and a
   0.05 ns margin on those parasitics; every buffer is listed in
   ``added_cells.txt``. The functional modes get a session per corner because
   their generated clocks (the clock multiplexer) take the slow corner's
   latency at the other corners when several are loaded: with ss, tt and ff in
   one session, high_rate read -3.994 ns of hold at ff where sign-off reads
   +0.018 ns. low_rate shares high_rate's tree and hold paths and is not
   repaired on its own.
7. ``route`` in high_rate at ss: every decap and filler cell out, the global
   router's incremental mode started, the hold buffers connected again so
   that it sees their nets change. Each data net of one to three loads whose
   input pins see more than 0.675 ns (the limit less 10%) gets a buf_8
   halfway between its driver and its loads (r17's SRAM input buffers at the
   end of long buf_16 wires); nets of more loads and clock nets are listed and
   left, since a change here is not extracted before the hold repair. Setup is repaired at ss with a 0.05 ns margin and every move of
   ``repair_timing`` when it is short of that margin (r18's global route
   ended at -0.542 ns on its own estimates, and the antenna round only sizes
   cells up), then hold again at ss. The new and resized cells are legalized
   while every other cell stays LOCKED, and every net whose connections
   differ from ``nets_before.txt`` loses its wire. The incremental global
   route ends (met1 to met5 kept 40, 25, 10, 5 and 5% free), the rows are
   filled again, and the detailed router routes the nets without wires around
   the rest (up to 64 iterations on 12 threads; DRT-1231 handled as in the
   antenna round; a route that leaves violations, or a signal net without a
   wire, stops the stage). A changed net that the incremental global route
   passes over (r19: ``net22184``, from the ff hold session's buffer into a
   scan_shift hold buffer, left without a wire while 91 of 198 changed nets
   were routed again) is made anew under its name with every pin, and a
   second incremental global route takes it up; a changed net still without
   a global route stops the stage.

   The first run of this round (r18, ``runs/r18_closure.rst``) also ran
   ``repair_design`` and split each slow net of four loads or more by a copy
   of its driver on the same input. Both made the block worse: a net that a
   repair changes loses its extracted parasitics, so ``repair_design`` sized
   its new buffers on wire-load models (EST-0027), and five of them drove
   105 to 244 fF, over their cells' limits, with up to 3.29 ns of slew at ss
   and -1.451 ns of setup behind them; the copies on a trunk tap and three
   leaf parents moved the clock arrival of their halves (hold -0.530 ns at ss
   in the session, -0.083 ns at ff at sign-off, port-register skew 0.517 ns).
8. Up to three antenna rounds on the new wires (in the route session): ``check_antennas``; diodes
   for each gate over the rule with a 20% ratio margin (``flow/diodes.tcl``,
   named ``fix_diode_<round>_N``), legalized alone; the nets that took diodes
   lose their wires (the router does not reach a new pin on a net that keeps
   its wire) and are routed again the same way.
9. A gate still over the rule after the diode rounds gets a buf_8 beside it
   (``fix_antenna_buffer_<n>``), whose larger gate takes the long wire, and
   its net is routed again. On this machine's first run the met1 piece into
   ``u_demod.u_llr.ro_addr[6]_reg/SCD`` (net ``llr_rd_addr[15]``) stayed at a
   side-area ratio of 1,145 against 400 through all three diode rounds,
   because the router reached their diodes on another layer; the buffer left
   no net over the rule.
   The supplies and the antennas are then checked and
   ``build/flow/fix/ulrx.odb`` written, which ``make clock-eco`` reads.

A route of this round that stops with DRT-1231 and runs again in the same
session keeps the first attempt's violation markers: in both builds of r24's
tree the split session's second attempt ended with exactly the violations at
which the first had stopped (570 and 129), where the router in a fresh session
found none. After such a retry the round writes the database and counts
``drt::check_drc``'s markers in an OpenROAD session of its own
(``flow/route_check.tcl``), less the li1 NS Metal markers that the checker puts
inside the kit's cells on every routed database (8 on r24's antenna round,
which the router reports clean). The antenna round's own retry has not been
changed.

Hold in scan_shift
~~~~~~~~~~~~~~~~~~

In scan_shift every tree runs on scan_clk, so the paths between trees, which
are asynchronous crossings in the functional modes (into the synchronizers,
the FIFO pointers and the register link), become timed paths, and the trees
are not balanced against each other to within a hold margin. The clock-tree
stage repairs hold with the high_rate constraints only, because a session holds
one mode's constraints. ``flow/hold.tcl`` therefore reads the scan_shift
constraints in a session of its own, with the slow and the fast corner, keeps
the tree's cells (``clk_*``, ``clkbuf_*``) where they are, repairs hold with a
0.05 ns margin and legalizes the new cells.

The stitch stage buffers scan_en after the chains are built. The functional
constraints hold scan_en at 0 and the resizer leaves a constant net alone, so
the stage frees the port from case analysis for that repair. Unbuffered, its
10,500 loads stalled antenna repair for over 20 minutes on that one net.

Clock ECO on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage balances the points on placement estimates, and the routed
wires move them. The clock front end also ends where the placer put it. Both
are mended on the final repair round's route by ``make clock-eco``
(``flow/clock_eco.tcl``). It runs one OpenROAD session on the route's
extracted wires at ss in scan_shift, where scan_clk drives the three trees
through the same cells, and routes only what it changed, around every wire
that stays (the final repair round's procedures).

Balance points
  Every load of a tap or region net, past its delay cells (the points of
  ``flow/balance.tcl``; a delay cell that drives more than one pin ends its
  chain and is itself a point), gets its latest sink's arrival and the
  delay of each of its delay cells on the extracted wires. The target is the
  latest that a core point reaches with all its delay cells taken out. A
  domain (smp, apb) whose points still reach past the target without their
  delay cells loses root pads. A point later than the target by more than
  0.06 ns loses delay cells, the slowest first, or a clkdlybuf4s25_1 becomes a
  clkbuf_2, as long as it stays no earlier than the earliest point. A point
  short of the target gets the clkdlybuf4s25_1 and clkbuf_2 cells that its
  shortfall calls for, as in the first balance round.

Clock front end
  The source gates (``u_clkrst.u_pll_gate.u_cell``,
  ``u_clkrst.u_ref_gate.u_cell``) move to the rows next to their ports on the
  core's lower edge; their enable flops and the inverter that clocks the
  ref_clk side's enable flop one row higher; each port's register buffer
  (``clk_pll_clk_regs``, ``clk_ref_clk_regs``) beside its gate; the join
  (``u_clkrst.u_core_or.u_nand``) between the gates and the scan multiplexer.
  The antenna diodes on the two port nets come out. In r25 the placer had put
  the gates beside their enable flops, 185 um up from the ports, so that the
  constraints' buf_2 driver model drove that wire, the register buffer and
  two diodes (0.0586 pF on pll_clk at ss) and the arrival at the pll_clk
  gate was 0.400 ns.

The stage stops when a port is not on the lower edge, a gate is not on its
port, a cell other than the gate, a register buffer, an inverter or a diode
hangs on a port, or a gate's enable does not come from a flop. The chain
(``flow/backend.mk``) extracts the wires before and after the session, then
runs the final repair round's hold sessions (scan_shift at ss, tt and ff;
high_rate at ff; high_rate at tt) and its route session (slew, setup and hold
at ss in high_rate, the route of every changed net, the antenna rounds) on the
changed block. ``make eco`` reads ``build/flow/clock_eco/ulrx.odb``.

The tree builder puts the same number of repeaters on every spoke (one in
this floorplan), so that all sinks sit at one depth. The trial form of this
stage (commit 3d6f9a3) took them out on the routed block: a spoke of at most
1,700 um was driven from beside the root alone, and on a longer spoke the
buffer beside the root moved out along it to 1,600 um from its region. On r25's
route the region buffers' outputs then came 1.495 to 1.999 ns after the
multiplexer's output, against 1.401 to 1.967 ns with the repeaters
(``scripts/region_arrivals.tcl``, extracted, ss, high_rate): a 1.5 mm spoke
on one clkbuf_16 gives its region buffer a slow edge (up to 0.521 ns), the
moved buffers' branches loaded the roots (0.264 pF against 0.081 pF), and the
latest region got later. The repeaters therefore stay.

ECO on the clock ECO's route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` extracts the clock ECO's route again with the kit's rules
(the round's own extraction session) and reads every signal pin at ss, tt and
ff. Each pin's limits come from that corner's Liberty text: max_transition (or
the library default), held to the constraints' 0.75 ns where that is tighter,
and max_capacitance, with the SRAM outputs held to the views' 27.56 fF. Slew is
the worst of the three corners at each pin, and capacitance is each net's
extracted total at each corner. A pin within 5% of a limit is mended: its
driver goes one size up in its own family when that clears every corner, or
else a buf_8 beside the driver takes every load. Clock nets and nets that a
port drives are listed and left. Only the changed nets are routed again. The
stage stops when a corner, a SPEF file, a pin's limit or a net's extracted
wire is missing, when a route leaves a violation, or when a net is over the
antenna rule afterwards.

The timer's own check (``report_check_types -max_capacitance``) passed over
``u_acc1.u_macro/dout1[23]`` at 28.2 fF in r21's session, where sign-off
failed it at 28.16 fF, so the stage reads the limits and totals itself. On the
routed build of this machine before release 1.2 (the final repair round of
commit 9256116's flow) the stage read 244,810 pins, found the same two SRAM
outputs as the earlier SRAM-only stage (28.2 fF and 27.0 fF at ss), and left
one clock pin at 0.732 ns; electrical and slack gave the same verdicts before
and after. The stage stopped with FLW-0056 when one corner's SPEF was missing.

The cause of r22's two electrical misses lay in the final repair round: it put
the buf_8 of a slow net of one to three loads halfway between the driver and
the loads, and an a22oi_1 then drove 105.9 fF of route at ss (limit 55.86 fF)
to a buffer 54 um away. That buffer now goes beside the driver, except behind
a buf_8 or larger, where halfway still splits a long wire that the driver
can carry. ``make clock-pins`` reads ``build/flow/eco/ulrx.odb``.

On r24 the stage read 238,839 pins and found one near a limit,
``clk_trunk_west_11/A`` at 0.945 ns of slew at ss on the spoke to the farthest
region (2,512 um). It is a clock net whose clkbuf_16 driver has no larger size,
so it was left. The tree builder now puts a repeater on every spoke where
the farthest region lies beyond 2 mm.

Clock pins at the typical corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every clock pin to 150 ps of slew at tt, and the ECO reads slew
against 0.75 ns only. ``make clock-pins`` (``flow/clock_pins.tcl``) extracts
the ECO's route again and times it in high_rate with tt alone, since with
several corners loaded a pin's slew is the worst of them. Every input pin that
the cells' LEF marks as a clock pin is read; the driver of each net with a
clock pin over 142.5 ps (95% of the limit) takes the smallest stronger size
of its own family that brings those pins under it, and the resized cells'
nets are routed again around every wire that stays. A driver with no
stronger size is left where its pins stay within 150 ps, and the session
stops where they do not, where no size clears a net, or where a net is over
the antenna rule after the route. ``make finish`` reads
``build/flow/clock_pins/ulrx.odb``.

The stage came with r26, whose first sign-off failed clocks on 20 pins at tt:
the clock ECO had moved the two port register buffers (clkbuf_4) next to the
ports, up to 185 um from their registers, and
``u_clkrst.u_ref_enable_sync.stage1_reg/CLK`` saw 225.6 ps. The stage read
11,213 clock pins, made both buffers clkbuf_8 (worst 112.6 and 139.5 ps) and
left ``clk_core_leaf_408`` (clkbuf_16, one pin at 143.7 ps). Its first run
stopped with FLW-0087 on that leaf, before the rule for drivers without a
stronger size was written.

Repair rounds on the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage that once ran after the first detailed route (then also
named ``make eco1`` and ``make eco``) is no longer in the flow. No chain had run it since r18, when the
final repair round took its place. Its trials and what they found stay in
``runs/r13_closure.rst`` to ``runs/r17_closure.rst``.

Final views
~~~~~~~~~~~

``flow/finish.tcl`` checks the supplies, the placement and the antennas, then
writes the database, the DEF and two netlists (without physical cells, and with
supply pins) before it extracts parasitics, because extraction drops the
router's patches. The kit's OpenRCX rules hold one model, so one SPEF
(``ulrx.spef``) serves every corner. The LEF abstract is written with
``write_abstract_lef -bloat_occupied_layers``. No Liberty abstract is written.

The GDS is streamed from the DEF by KLayout with the platform's layer map and
merged with the kit's cell layouts and the two SRAM layouts. The technology
file is generated next to the DEF with absolute LEF paths, because a relative
path silently drops the vias when the DEF is read from another folder. Top-level
pins are drawn on the pin purpose (datatype 16) with their labels on datatype 5.

Clock report
~~~~~~~~~~~~

``scripts/clock_report.py`` runs seven OpenROAD sessions on a database after
the tree or after routing, one mode and one corner each, because a forwarded
clock's latency mixes the corners when several are loaded. A routed database is
extracted with OpenRCX, any other one is estimated from placement. Every time
is the late arrival of the rising edge with the 5% derate of the constraints.

.. list-table:: Figures and limits
   :header-rows: 1

   * - Figure
     - Session
     - Limit
   * - insertion from pll_clk, by segment, to the latest core clock pin
     - high_rate, ss_100C_1v60
     - 3.5 ns
   * - insertion from ref_clk, by segment
     - low_rate, ss_100C_1v60
     - 3.5 ns
   * - core skew (latest less earliest core clock pin), from each source
     - both, ss_100C_1v60
     - 0.6 ns
   * - skew below the smp_clk and apb_clk multiplexers
     - high_rate, ss_100C_1v60
     - 0.5 ns
   * - skew over all three trees from scan_clk
     - scan_shift, ss_100C_1v60
     - 0.5 ns
   * - shortest high and low phase at the SRAM clock pins
     - high_rate at each corner
     - reported
   * - llr_clk port less the LLR output registers
     - high_rate and low_rate
     - reported
   * - setup and hold WNS and TNS with propagated clocks
     - every session
     - reported

The port's arrival is taken at the first pin on the source port's net (a port
buffer where the stitch stage put one, else the source gate), and it holds
the constraints' buf_2 driver model and the port wire; insertion counts from
there. The segments are port to gate, gate to join (the OR of the two gated
clocks), join to the scan multiplexer's input, the multiplexer input to the
tap above the latest pin, and that tap to the pin. The budgets of the last
three come from the plan (``doc/units/clock_budget.csv``): 0.320 ns for the
source gate and the join, 2.766 ns for the multiplexer's two stages and the
root, spoke, repeater, region and tap, and 1.183 ns for the point and the leaf. Up to
r23 the port's arrival was taken at the gate, which left r23's port buffers
out (0.464 ns from pll_clk, 0.536 ns from ref_clk on its global route).

Two tables follow, both from the high_rate session at ss. The first lists
every stage of the latest core path from the multiplexer output: the cell's
delay and that of its wire to the next pin. Run on the hold stage (placement
estimates, as the balance saw the tree) and on the final database (extracted
wires), it gives the balance's delays against the routed ones. The second
gives each level of each tree (root, spoke, region, tap, point, leaf, and the
balance and other cells): the number of cells, the largest load on one driver
and the slowest edge at a driver's input, beside the plan's load and the
input slew that the plan's Liberty chain gives. A plan without one of the six
levels, or a tree without one, stops the report.
The script exits with 1 when
a limit is missed or a figure cannot be computed (a session that stops, a pin
without an arrival). Run it from the project root with the Makefile's
environment (``make clock-report``). You can tighten a limit to check that it
fails, for example ``--core-skew-limit 0.01``.

Results
~~~~~~~

The first full pass through ``make`` is run r09 (``runs/r09_full_pass.rst``):
global routing with no overflow, detailed routing with no violation in 47
minutes, DRC and LVS clean, setup +0.356 ns and hold -0.012 ns (one endpoint,
scan_shift at ff) at sign-off, insertion delay 3.438 ns, core skew 0.882 ns,
and 166 nets over the antenna rule.

The figures below are older. They come from the trial r07, one run of the
scripts on the placed database of an earlier netlist (about 65,000 cells and
10,600 registers before the tree, two hypotheses), without scan stitching and
outside ``make``. The clock report and the slack come from the clock
report's own sessions, with propagated clocks. After the tree they use
placement parasitics, after detailed routing OpenRCX.

.. list-table:: Clock figures
   :header-rows: 1

   * - Figure
     - After the tree
     - Routed
     - Limit
   * - insertion from pll_clk, ss_100C_1v60
     - 6.50 ns
     - 3.65 ns
     - 3.5 ns
   * - insertion from ref_clk, ss_100C_1v60
     - 6.69 ns
     - 3.74 ns
     - 3.5 ns
   * - port to scan multiplexer, trunk, leaf (pll_clk)
     - 0.94, 3.51, 2.05 ns
     - 0.65, 0.93, 2.08 ns
     - 1.27, 1.36, 0.38 ns
   * - core skew, either source
     - 0.97 ns (2.09 before balancing)
     - 2.32 ns
     - 0.6 ns
   * - skew in smp_clk, apb_clk, scan_clk
     - 1.11, 1.09, 2.20 ns
     - 2.59, 2.71, 2.71 ns
     - 0.5 ns
   * - shortest high and low phase at the SRAM clock pins, ss
     - 5.11, 6.39 ns
     - 6.27, 6.07 ns
     - none
   * - the same at tt and ff
     - 5.71, 6.44 and 6.00, 6.43 ns
     - 6.40, 6.24 and 6.44, 6.33 ns
     - none
   * - llr_clk port less the LLR output registers
     - -0.06 ns
     - -0.64 ns
     - none

The tree added 38 trunk, tap and domain buffers, 95 group buffers, 1,486 leaf
buffers and 1,123 delay cells, and hold repair 442 buffers.

.. list-table:: Slack after the tree, placement parasitics (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - high_rate, ss_100C_1v60
     - 0.637
     - 0
     - 0.282
     - 0
   * - low_rate, ss_100C_1v60
     - 7.438
     - 0
     - 0.282
     - 0
   * - scan_shift, ss_100C_1v60
     - 7.073
     - 0
     - -1.566
     - -14.13
   * - high_rate, ff_n40C_1v95
     - 4.338
     - 0
     - 0.028
     - 0
   * - low_rate, ff_n40C_1v95
     - 10.445
     - 0
     - 0.028
     - 0
   * - scan_shift, ff_n40C_1v95
     - 10.740
     - 0
     - -0.726
     - -10.41

Placement parasitics put 3.5 ns on the trunk, where the extracted layout has
0.93 ns, so the delay cells that were sized against the estimate now unbalance
the tree. The balance must be done again on global-route or extracted
parasitics before the skew can be judged. The insertion delay below the tap is
2.1 ns, because a gated register sits four stages below it (gate, leaf root,
leaf, plus the delay cells), against a budget of one leaf stage. The scan_shift
hold misses after the tree follow from the 2.2 ns between the sample and APB
trees and the core tree, since hold repair runs in high_rate only.

.. list-table:: Global routing
   :header-rows: 1

   * - Run
     - Time
     - Overflow (met5, met4, met2, met1)
     - Setup WNS and TNS, high_rate, ss
     - Wire length
   * - trunk with its non-default rule
     - 508 s
     - 2,507 (2,458, 45, 4, 0)
     - -0.769 ns, -4.99 ns
     - 4.17 m
   * - without the rule
     - 110 s
     - 2,569 (2,523, 34, 11, 1)
     - -0.484 ns, -2.97 ns
     - 3.75 m

Both runs needed ``ALLOW_CONGESTION=1``. The overflow sits on met5 over the
macro rows, where the nets to the SRAM port-0 pins cross to the outer edge. With
the non-default rule the router relieves a few trunk nets a round and repairs
overflow again each time, which took five rounds without lowering it. Antenna
repair found 1,050 violations, inserted 2,929 diodes in five rounds and left
18.

.. list-table:: Detailed routing and final views
   :header-rows: 1

   * - Figure
     - Result
   * - detailed routing time, 5 iterations on 8 threads
     - 1,453 s
   * - violations after each iteration
     - 27,359, 11,018, 9,697, 810, 95, 7
   * - violations left
     - 6 shorts, 1 metal spacing
   * - antenna violations after routing (check_antennas)
     - 153 nets, 171 pins
   * - signal wire length, vias
     - 2.86 m, 454,554
   * - final views and extraction
     - 120 s
   * - GDS merge
     - 13 s, 127 MB, both SRAM layouts and the kit's cells present

.. list-table:: Slack after routing, OpenRCX parasitics (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - high_rate, ss_100C_1v60
     - 3.050
     - 0
     - -0.203
     - -0.78
   * - low_rate, ss_100C_1v60
     - 9.293
     - 0
     - -0.203
     - -0.78
   * - scan_shift, ss_100C_1v60
     - 9.731
     - 0
     - -0.343
     - -1.01
   * - high_rate, ff_n40C_1v95
     - 5.098
     - 0
     - -0.107
     - -3.36
   * - low_rate, ff_n40C_1v95
     - 10.712
     - 0
     - -0.107
     - -3.36
   * - scan_shift, ff_n40C_1v95
     - 11.698
     - 0
     - -0.178
     - -7.84

The routed run was taken from the global route without the trunk's
non-default rule and with detailed routing capped at 5 iterations, to finish in
the time at hand. No hold repair was run after routing, and the antennas were
not repaired again after detailed routing.
