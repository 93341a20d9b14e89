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
