r16: SRAM input buffers and diode stacks at global route, an antenna round on the routed wires
=============================================================================================

Same machine and placement as r15: every stage up to ``hold`` came back from
the stage cache by the hash of its inputs, so the placement, the scan chains
and their chain-end flops are r15's. The global step changed (commit
6ac09fa), so ``grt``, ``drt`` and the final views ran again with ``make
NUM_THREADS=8``; the antenna round (``make ant``, ``flow/antenna.tcl``) is new.

Causes read on r15's layout
---------------------------

A scratch timing session on r15's final database with the sign-off's own
slow-corner extraction (``signoff_drt/parasitics/ss_100C_1v60.spef``), its
slew violators grouped by net:

- The worst slew misses sat on nets that the antenna repair had loaded with
  diodes by the dozen: up to 102 diodes on one net into an SRAM data pin
  (``u_acc1.u_macro/din0[21]``). An SRAM input pin carries 0.06 um2 of gate
  area in the LEF copies, so no number of diodes mends a long wire into it,
  and each of the five repair iterations added more.
- On r15's global route, nets with 20 diodes or more: 53, most into SRAM
  pins; after the SRAM pins were buffered (first trial below), the stacks
  moved to long wires into one register pin (0.159 um2), up to 79 diodes.
- The slowest clock pins sit on leaf nets on met1 and met2 that span far
  (up to 1,193 um of pin spread) or detour round the SRAM pin rows
  (``clknet_2_1_0_clk_group_87_net``: 858 um of met1 and met2 for 14
  registers within 40 x 57 um). The global router gives the clock layers
  only to clock nets without a register clock pin
  (``GlobalRouter::getNetLayerRange``), so typing these leaves as clock nets
  does not lift them; a first global-route trial that did so changed
  nothing and was dropped.

Changes
-------

- Global step (``flow/route.tcl``, ``flow/sram_pins.tcl``): a buf_6 beside
  each of the 460 SRAM input pins that logic drives, before the first global
  route; after each of the first two antenna repairs, every net with six
  diodes or more and one other load loses its diodes and gets a buf_8 at that
  load (3,781 diodes on 211 nets, then 65 on 5); slew margin 25% and load
  margin 15% (10% both before); antenna ratio margin 50% (30% before); one
  more slew and load round after the last diodes and two antenna iterations
  after it.
- Antenna round (``flow/antenna.tcl``, ``make ant``): diodes on the routed
  wires, sized by the kit's rule, and a second detailed route of the whole
  block on the first global route's guides (``doc/units/backend.rst``).

Global route, before and after
------------------------------

Scratch timing on each global-route database with its global-route
parasitics (``estimate_parasitics -global_routing``): slew with the case
analysis lifted at ss in high_rate, hold at ff in each mode; setup from the
stage's own ``slack.rpt``; antenna nets from the stage log.

.. list-table::
   :header-rows: 1

   * - Figure (global route)
     - r15
     - r16
   * - data pins over the 0.75 ns slew limit at ss
     - 115 (worst 1.36 ns)
     - 7 (worst 0.87 ns)
   * - nets with 20 diodes or more / 6 to 19 / 1 to 5
     - 53 / 141 / 331
     - 5 / 53 / 756
   * - antenna nets left on the guides
     - 41
     - 4
   * - setup at ss, high_rate
     - -0.305 ns
     - -0.053 ns
   * - hold at ff, every mode
     - -0.028 ns
     - +0.018 ns
   * - overflow
     - none
     - none
   * - stage time
     - 613 s
     - 658 s

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to hold
     - from the stage cache
     - r15's placement, tree and chains
   * - global route
     - 658 s
     - 460 SRAM input pins buffered; diode stacks replaced by 216 buffers;
       no overflow; 4 antenna nets left on the guides
   * - detailed route
     - 2,012 s (12 threads)
     - 0 violations after iteration 21; 90 antenna nets
   * - antenna round (``make ant``)
     - 2,290 s
     - 148 diodes on 88 nets; second route 0 violations after iteration
       22; 31 antenna nets
   * - final views, GDS
     - 87 s
     -

Antenna round: what was tried
-----------------------------

Each trial read a copy of a first detailed route in a scratch folder, with
the flow's environment; the last one is the stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Route
     - Result
   * - ``repair_antennas -iterations 1 -ratio_margin 10`` on r15's route,
       decap and filler cells out, other cells LOCKED; incremental route
       (6 threads)
     - stopped with DRT-1231 at ``u_input.pusch_wr[2]_reg/RESET_B``; with
       that cell's six nets taken off: 1,966, 256, 202, 93, 91, 91, 55
       violations after iterations 0 to 6
     - stopped by hand; not a result
   * - the same on r16's route, as a stage
     - ``repair_antennas`` stopped with a segmentation fault in
       ``RepairAntennas::setDiodeLoc``, twice (once with ``check_antennas``
       after the cell removal)
     - none
   * - own diode placement (148 diodes on 88 nets, sized by the kit's
       rule); the 88 nets' wires off and a new incremental global route of
       them
     - DRT-1231 at ``u_demod.u_llr.x1[7]_reg/RESET_B`` once; then 2,420
       violations after iteration 0, 759 after iteration 11
     - stopped
   * - own diodes, every wire kept, guides added for the diodes
     - 10 violations after iteration 0, 0 after iteration 1
     - 90 nets still over, as before: the one diode looked at
       (``antenna_round_0`` on ``_002460_``) was left unconnected, its net
       keeping its old wire
   * - own diodes, guides added, the 88 nets' wires off, their guides kept
     - 1,169 violations after iteration 0, 374 from iteration 4 on, and the
       router stopped
     - none
   * - own diodes, guides added, every signal wire off, the whole block
       routed again on the first global route's guides (the stage)
     - 38,733 after iteration 0, 0 after iteration 22 (2,290 s)
     - 31 nets over: 27 new on the second route's wires, 2 SRAM pins on tie
       nets that no diode mends, 2 that took diodes and stay over

The quick sign-off of each layout
---------------------------------

``signoff run signoff/ulrx.toml --only
antenna,slack,clocks,electrical,routing,parasitics`` on each final
database, in the working tree (``build/signoff_r16drt`` and
``build/signoff_r16ant``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 record (first route)
     - r16 first route
     - r16 after the antenna round
   * - antenna nets
     - 149 (41 into SRAM pins)
     - 90 (4 into SRAM pins)
     - 31 (2 into SRAM pins, both on tie nets)
   * - slew over 0.75 ns, ss / tt
     - 373 / 47 pins (worst 1.686 ns)
     - 15 / 0 pins (worst 0.957 ns)
     - 14 / 0 pins (worst 1.034 ns)
   * - clock-pin slew at tt
     - 355.22 ps, 224 pins over
     - 347.82 ps, 224 pins over
     - 347.21 ps, 230 pins over
   * - worst setup / hold (the run's figures line)
     - +0.088 / +0.005 ns
     - +0.140 / +0.003 ns
     - +0.190 / +0.015 ns
   * - routing, parasitics
     - pass
     - pass
     - pass

Sign-off of record
------------------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a
fresh clone of d3e1cd5 beside the project (so that the lock is compared),
every stage coming back from the stage cache by the hash of its inputs, about
45 minutes. Verdict: SIGNOFF OPEN, 26 checks pass; open (all on the pending
list): antenna, clocks, electrical. ``runs/signoff.csv`` is this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (antenna round in the chain)
     - r15 (first route)
   * - setup, high_rate ss / tt / ff
     - +0.190 / +3.735 / +4.613 ns
     - +0.088 / +4.042 / +4.802 ns
   * - setup, low_rate ss / tt / ff
     - +7.137 / +8.879 / +9.090 ns
     - +7.143 / +8.884 / +9.093 ns
   * - setup, scan_shift ss / tt / ff
     - +7.386 / +9.864 / +10.957 ns
     - +7.440 / +9.892 / +10.972 ns
   * - hold, every mode, ss / tt / ff
     - +0.222 / +0.068 / +0.015 ns
     - +0.069 / +0.040 / +0.005 ns
   * - clock-pin slew at tt
     - 347.21 ps at ``u_input.work_pusch_phase[15]_reg/CLK``, 230 of 10,938
       pins over 150 ps
     - 355.22 ps, 224 pins over
   * - antenna
     - 31 nets, 2 into SRAM pins on tie nets (worst partial ratio 19,632 on
       met3 into ``u_acc2.u_macro/addr1[5]``)
     - 149 nets, 41 into SRAM pins (worst 26,218)
   * - slew over 0.75 ns at ss / tt / ff; capacitance
     - 14 / 0 / 0 pins (worst 1.034 ns, on the net from
       ``u_fft.u_butterfly.top_m[17]_reg/Q`` with two diodes); capacitance:
       none over (worst 24.73 fF at ``u_acc0.u_macro/dout1[8]``, limit
       27.56)
     - 373 / 47 / 0 pins (worst 1.686 ns); none over
   * - router violations, DRC, LVS, routing
     - 0; pass (236 KLayout rules, 0 markers); pass (422,340 instances,
       75,265 nets); pass
     - the same (DRC, LVS, routing)
   * - static IR drop
     - 0.048% (0.861 mV, VSS) on 147.4 mW (SRAMs 91.0 mW, estimates)
     - 0.048% (0.862 mV) on 147.0 mW
   * - die, utilization
     - 3242.54 x 2037.28 um (6,605,962 um2); 45.37% at the floorplan,
       49.86% with the tree, repairs, buffers, diodes and taps (705,537 um2
       of cells)
     - the same die; 45.37%, 49.77% (699,817 um2)
   * - cells (sign-off's count, buffers and ties aside); placed cells
     - 59,875; 74,848
     - 59,875; -
   * - wire length
     - 3,317,672 um
     - 3,310,164 um
   * - bench, gatesim, coverage, mutants, rtl
     - 18 of 18, 22 of 22; 98.8% lines, 97.6% branches; 93% all, 100%
       control; rtl pass
     - the same

Excerpt of the record run's output (lines cut at 100 characters)::

    OPEN  antenna      0 of 1 items passed, 112 s
    OPEN  electrical   25 of 28 items passed, 637 s
    PASS  slack        69 of 69 items passed, 639 s
    OPEN  clocks       24 of 27 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1089 s
    PASS  lvs          11 of 11 items passed, 1136 s
    PASS  routing      6 of 6 items passed, 1191 s
    PASS  drc          3 of 3 items passed, 1905 s
    SIGNOFF OPEN ulrx (not signed off): 26 passed; open: antenna, clocks, electrical; not applicable: fr

and of ``make clock-report-final`` in the same clone::

    Insertion from pll_clk (high_rate, ss_100C_1v60), latest pin cfg\[414\]_reg/CLK
      port to scan multiplexer output                 1.023 ns  budget 1.27
      scan multiplexer to trunk end                   2.853 ns  budget 1.36
      trunk end to leaf pin                           2.551 ns  budget 0.38
      insertion from pll_clk                          6.427 ns  limit 3.500  MISS
      core skew from pll_clk                          0.745 ns  limit 0.600  MISS
      insertion from ref_clk                          6.349 ns  limit 3.500  MISS
      core skew from ref_clk                          0.746 ns  limit 0.600  MISS
    Skew in smp_clk                                   0.500 ns  limit 0.500  MISS
    Skew in apb_clk                                   0.948 ns  limit 0.500  MISS
    Skew in scan_clk                                  1.368 ns  limit 0.500  MISS
    Shortest phases at the SRAM clock pins, ss_100C_1v60: high 5.268 ns, low 6.420 ns (period 13.021)
    Shortest phases at the SRAM clock pins, tt_025C_1v80: high 5.819 ns, low 6.473 ns (period 13.021)
    Shortest phases at the SRAM clock pins, ff_n40C_1v95: high 6.080 ns, low 6.452 ns (period 13.021)

The skew in smp_clk is 0.5004 ns (sinks from 5.5116 to 6.0120 ns in the
session log), over the limit by 0.4 ps. The clock report's own slack table,
on the kit's one nominal extraction, reads hold at ff as +0.002 ns where the
sign-off reads +0.015 ns; the sign-off's figure is the one of record.

The other steps of ``make signoff`` in the same clone: scan-check PASS (8
chains, every planted fault caught), scan-sim PASS (8 chains shifted in
154 s), reset-xsim PASS (the power-up without reset fails as it must),
check-floorplan PASS (310 checks, every planted fault caught), views PASS
(25 views). clock-report-final misses its 7 limits, so ``make signoff``
ended with ``signoff: open: clock-report-final``.

Two later changes touch the antenna round's inputs without changing what
it does: two comments of ``flow/antenna.tcl``, and the routed-net check moved
into ``flow/routed.tcl``, which the repair stage shares. Each changes the
stage's input hash, so ``make ant`` ran again on main after each (2,365 s and
2,255 s). Both reruns wrote a database byte for byte equal to the recorded
one (sha256 2281f65c9112c915...), so the final stage, whose hash reads that
database's content, comes back from the cache under the record's hash.

What is open
------------

- Antenna (31 nets): the two SRAM pins on tie nets need their tie cell at
  the pin; the other 29 broke the rule on the antenna round's second route,
  whose diodes were sized on the first route's wires. Next: a tie cell per
  SRAM pin, and a second antenna round, or diodes sized with a wider margin.
- Slew at ss (14 pins): the net from ``u_fft.u_butterfly.top_m[17]_reg/Q``
  (a sdfxtp_1 with two diodes) and five SRAM input buffers' inputs; a repair
  on extracted wires, which the chain has not.
- Clock-pin slew at tt (230 pins): leaf nets on met1 and met2 that span far
  or detour round the SRAM pin rows. The global router keeps such nets off
  the clock layers. Next: split the far-spread leaves in the clock-tree
  stage, ahead of balance and hold repair.
- The clock report's limits: a tree with fewer levels (r14's analysis).
