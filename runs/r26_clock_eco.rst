r26: the clock ECO on r25's route
=================================

r26 is r25's layout (the RTL of 286ef9c, the spoke repeaters of bdd6e8e, the
antenna round of 5030c26) with a new stage between the final repair round and
the ECO: ``make clock-eco`` (``flow/clock_eco.tcl``), which lines the balance
points up on the routed block's extracted wires and moves the clock front end
next to the clock ports. It ran in the main clone with ``build`` a link to
``/var/cache/ulrx-build``, the Makefile's defaults (8 threads, the detailed
routes on their pinned 12) and the stage cache on. Synthesis through the final
repair round were restored from the cache under r25's input hashes (``make
build/flow/fix/ulrx.odb`` took 63 s), so their databases are r25's. The stage
ran with the files of commit 8613434; the ECO, the final database, the views and
``make signoff SIGNOFF_ARGS=--record`` ran after it in the same folder.

Why a stage on the routed block
-------------------------------

r25's clock report (``make clock-report-final``, routed, extracted, ss) gave
4.738 / 4.723 ns of insertion from pll_clk / ref_clk, 0.684 ns of core skew and
0.709 ns of scan_clk skew, against 4.222 / 4.231 ns, 0.669 ns and 0.845 ns on
r24. Its latest pin (``u_prach.u_copy_fifo.entry[18]_reg/CLK``) sat under three
balance delay cells (0.585 ns), and core skew had been 0.468 ns at global
route: the balance of ``flow/cts.tcl`` works on placement estimates, and the
routed wires moved the points. The port segment had grown from 0.342 to 0.485
ns: the placer had put the source gates beside their enable flops, 185 um up
from the ports on the core's lower edge, and the antenna repair had put two
diodes on the pll_clk net, so the constraints' buf_2 driver model drove that
wire, the register buffer, the gate and the diodes (0.0586 pF on pll_clk,
extracted at ss) and the arrival at the pll_clk gate was 0.400 ns.

The trial: one buffer on each spoke
-----------------------------------

The stage's first form (commit 3d6f9a3) also took the spoke repeaters out: a
spoke of at most 1,700 um was driven by the buffer beside its root alone, and
on a longer spoke that buffer moved out along the spoke to 1,600 um from its
region. Its ``spokes`` step ran on r25's final repair round and routed clean;
eight core spokes (1,727 to 2,571 um) and the smp spoke (2,315 um) had their
buffers moved out by 127 to 971 um, and the roots then carried 1,591 and
1,677 um of branches. The region buffers' outputs, counted from the core
multiplexer's output (``scripts/region_arrivals.tcl``, extracted with the
platform's rules, high_rate, ss):

.. list-table:: Region outputs after the multiplexer output (ns)
   :header-rows: 1

   * - Region
     - r25, one repeater a spoke
     - one buffer a spoke (trial)
   * - ``clk_trunk_east_6`` (682 um, earliest in r25)
     - 1.401
     - 1.495
   * - ``clk_trunk_west_2`` (1,503 um)
     - 1.799
     - 1.999
   * - ``clk_trunk_west_10`` (2,060 um)
     - 1.865
     - 1.782
   * - ``clk_trunk_west_9`` (2,571 um, latest in r25)
     - 1.967
     - 1.980
   * - all 16 core regions
     - 1.401 to 1.967
     - 1.495 to 1.999

One clkbuf_16 on a 1.5 mm spoke gave its region buffer an edge of up to 0.521
ns, which slowed the region buffer itself (0.713 ns against 0.446 ns), and
the moved buffers' branches took the roots' load from 0.081 to 0.264 pF (0.530
ns against 0.333 ns in the root). The clock report on the trial's database
read 4.535 / 4.678 ns of insertion and 0.814 ns of core skew. A repeater on a
long spoke costs about what the wire it splits saves, so the repeaters stayed
and the step was dropped from the stage. The same trial moved the source
gates, the join and the register buffers to the ports and took the port
diodes out: the arrival at the pll_clk gate fell from 0.400 to 0.111 ns, but
at the ref_clk gate it rose to 0.485 ns, since the inverter that clocks the
ref_clk side's enable flop stayed 185 um up on the port net. The stage now
moves the enable flops and that inverter too.

The stage
---------

``make build/flow/clock_eco/ulrx.odb`` took 2,848 s (the clock ECO's
session, its route, two extractions, the three hold sessions and the route
session). The clock ECO's session on the final repair round's wires at ss in
scan_shift, from its log:

.. code-block:: text

   Final repair scan_shift before: ss setup 3.867 ns, hold 0.225 ns
   Clock ECO balance before: 370 points, latest 4.814 ns, earliest 4.161 ns
   Clock ECO balance: core target 4.382 ns (the latest point with its delay cells out)
   Clock ECO balance: smp tree, 0 root pads out, latest point without delay cells 3.932 ns
   Clock ECO balance: apb tree, 0 root pads out, latest point without delay cells 3.951 ns
   Clock ECO balance: 106 delay cells out, 86 made fine, 1 in; estimate latest 4.490 ns, earliest 4.164 ns
   Clock ECO: clock front end, 8 cells moved to the ports, 2 port diodes out
   Final repair: 184 nets changed, wires taken off 183 of them
   Final repair route clock: every signal net has a wire
   Clock ECO: 136 cells and nets of the final repair round renamed fix_round1_*

Its route needed no DRT-1231 retry. The hold sessions then added 26 buffers
(scan_shift at ss, tt and ff: hold at ff from +0.020 to +0.052 ns) and none
in high_rate at ff and tt. The route session at ss in high_rate read setup
+0.686 ns and hold +0.345 ns, buffered no slow net, and listed
``u_clkrst.pll_clear_n`` as slow with six loads: the moved enable flop of the
pll_clk side took its reset wire 165 um further. Its antenna rounds put one
diode (one net over the rule) and ended with none over. The ECO stage
(887 s) then read 0.907 ns of slew on that net's seven pins and sized its
driver ``u_clkrst.pll_clear_n_reg`` from sdfxtp_1 to sdfxtp_2; no other pin
was near a limit. The first final database, views and
``make signoff-run`` followed (below); the clock-pin stage came after that
sign-off, and then the final stage (169 s in the first pass), the GDS and the
views again.

The core balance cells went from 716 to 628 (smp_clk 49 to 42, apb_clk 139 to
129, by the clock report's level tables).

Clock report
------------

``make clock-report-final`` on r26's final database (after the clock-pin
stage; routed, extracted, ss), against r25 and r24:

.. list-table:: Clock report, routed
   :header-rows: 1

   * - Figure
     - r24
     - r25
     - r26
     - limit
   * - insertion from pll_clk / ref_clk
     - 4.222 / 4.231
     - 4.738 / 4.723
     - 4.185 / 4.209
     - 3.5
   * - arrival at the pll_clk / ref_clk gate
     - \-
     - 0.400 / 0.383
     - 0.118 / 0.171
     - \-
   * - port to scan multiplexer input (pll_clk)
     - 0.342
     - 0.485
     - 0.251
     - budget 0.320
   * - multiplexer input to trunk end
     - 2.248
     - 2.606
     - 2.198
     - budget 2.766
   * - trunk end to leaf pin
     - 1.632
     - 1.647
     - 1.736
     - budget 1.183
   * - core skew
     - 0.669 / 0.670
     - 0.684 / 0.684
     - 0.434 / 0.434
     - 0.6
   * - skew in smp_clk / apb_clk / scan_clk
     - 0.283 / 0.368 / 0.845
     - 0.206 / 0.434 / 0.709
     - 0.300 / 0.302 / 0.435
     - 0.5
   * - SRAM high / low phase at ss
     - 5.702 / 6.290
     - 5.648 / 6.301
     - 5.886 / 6.257
     - \-

The latest pin is now ``u_fft.u_butterfly.top_m[16]_reg/CLK`` below the
nearest region (``clk_trunk_east_6``, 682 um), under two clkdlybuf4s25_1 cells
(0.589 and 0.613 ns) that the stage kept: taking one out, or making it a
clkbuf_2, would have brought that point earlier than the earliest point on
the session's figures. The rise against fall latency at the SRAM clock pin of
the high phase's loss fell from 0.381 to 0.239 ns at ss, most of it at the
port (0.137 to 0.026 ns). Insertion still misses 3.5 ns, so
``clock-report-final`` stays open in ``make signoff`` with the two insertion
rows of ``signoff/pending``. The same report on the database that the clock ECO's
session wrote in the stage's first run (the same edits, before the hold
sessions and the route session) read 4.179 / 4.203 ns, 0.434 ns, and 0.300 /
0.302 / 0.436 ns. The clock-pin stage's clkbuf_8 cells on the port nets took
the arrival at the gates from 0.107 / 0.160 to 0.118 / 0.171 ns.

Sign-off
--------

The first ``make signoff SIGNOFF_ARGS=--record`` ran at 809180c (views of
the first final database) and gave **SIGNOFF FAIL** with 29 checks passed:
clocks failed on 20 clock pins at tt in each mode, worst 225.61 ps (at most
150) at ``u_clkrst.u_ref_enable_sync.stage1_reg/CLK``. These were the
registers behind the two port register buffers (clkbuf_4), which the clock
ECO had moved next to the ports, up to 185 um from them. Its other figures:
setup at ss / tt / ff high_rate +0.685 / +3.364 / +4.386 ns, low_rate and
scan_shift +3.798 / +5.005 / +5.451 ns; hold +0.345 / +0.124 / +0.052 ns in
every mode; DRC, LVS, routing, antenna, electrical and IR drop (0.048%)
passed. That ``make signoff`` was stopped after its sign-off run.

The clock-pin stage (``flow/clock_pins.tcl``, commit 901422a, 846 s) then
timed the ECO's route at tt alone: 11,213 clock pins read, three nets over
142.5 ps. Both port register buffers became clkbuf_8 (worst pins 112.6 and
139.5 ps); ``clk_core_leaf_408`` (clkbuf_16, no stronger size) was left with
one pin at 143.7 ps. Its first run stopped with FLW-0087 on that leaf, before
drivers without a stronger size were left when within 150 ps. The final
database, GDS and views followed, and ``make views-update`` and ``make
pictures`` were committed at 256cdd7.

At 256cdd7 (layout inputs of 901422a) ``make signoff-run
SIGNOFF_ARGS=--record`` and the other steps of ``make signoff`` (scan-check,
scan-sim, reset-xsim, clock-report-final, check-floorplan, views) ran side by
side in the same build folder, to finish within the session:

- ``signoff run``: **SIGNOFF PASS, 30 checks passed; not applicable: frozen, levels, faults, record**.
- Setup at ss / tt / ff: high_rate +0.685 / +3.364 / +4.386; low_rate +3.855 / +5.025 / +5.461; scan_shift +3.855 / +5.025 / +5.461 ns.
- Hold at ss / tt / ff: high_rate +0.345 / +0.124 / +0.052; low_rate +0.345 / +0.124 / +0.052; scan_shift +0.345 / +0.124 / +0.052 ns.
- Clock-pin slew at tt: worst 139.5 ps. Port-register skew at ss:
  0.185 ns at scan_clk (at most 1.2), 0.127 ns at pll_clk (at
  most 0.5).
- Cell area 686,597 um2, 49.57% utilization; IR drop 0.048% (0.861 mV); DRC markers
  0; router violations 0; gatesim 24 of 24.
- Project steps: scan-check pass (eight chains of 1,364 to 1,365 flops, 5
  lockup latches, traced on the stitched database), scan-sim pass (310 s),
  reset-xsim pass, check-floorplan pass, views pass (all 25 views), and
  clock-report-final fails on the two insertion limits only, as above.

Checks of the stage
-------------------

- A planted fault: a copy of ``flow/clock_eco.tcl`` with the pll_clk gate
  named as ``u_clkrst.u_ref_gate.u_cell`` ran on the final repair round's
  database and stopped with ``[ERROR FLW-0076] clock ECO:
  u_clkrst.u_ref_gate.u_cell is not on port pll_clk``, after its balance
  edits and before any route. The other stops of the stage (FLW-0070 to
  FLW-0082) were not planted.
- The stage's first full run stopped in its route session's first antenna
  round with ``invalid command name "NULL"``: the final repair round had
  already made ``fix_diode_1_0``, and OpenROAD made no second cell of that
  name. The stage now renames the final repair round's cells and nets
  ``fix_round1_*`` after its own route. The sessions before that point gave
  the same edits in both runs (106 delay cells out, 86 made fine, 1 in).
- ``flow/clock_eco.tcl``'s walk of the clock pins below a net
  (``clock_sinks``) repeats ``sinks_below`` of ``flow/balance.tcl`` with delay
  cells added (the ``duplicates`` tool lists the pair). ``flow/balance.tcl`` is
  an input of the tree stage, so changing it would rebuild every stage from
  the tree on.
