r25: the demodulator fixes and the spoke repeaters, routed and signed off
=========================================================================

r25 is the first layout of the demodulator changes of 286ef9c (the sum of
rv_start read out at the start of the last cycle, the subframe held while a
read-out runs, DMRS phase sums reduced fully mod 24) and of the spoke
repeaters of bdd6e8e. It started from a clean clone of bdd6e8e with ``build``
a link to an empty folder, the stage cache on and the Makefile's defaults
(8 threads, the detailed routes on their pinned 12), as ``make signoff
SIGNOFF_ARGS=--record``. The clone was moved forward during the detailed
route to commits that change the bench, the model, the documents, the CI
targets and the floorplan check, and no file that a stage reads. The antenna
round ran from 5030c26 (its fix of the crash below). The final repair round,
the ECO, the final database and the views then ran in the same folder as
``make build/flow/final/ulrx.gds`` and ``make signoff SIGNOFF_ARGS=--record``
at f88fb8b, whose layout inputs equal 5030c26's. r25 is the layout of record.

Stage times
-----------

.. list-table:: Stage times (s)
   :header-rows: 1

   * - Stage
     - r25
     - r24
   * - synthesis, floorplan, power grid, scan
     - 119, 18, 25, 24
     - 82, 12, 25, 18
   * - global placement, resize, placed
     - 869, 39, 37
     - 647, 33, 29
   * - stitch, clock tree, hold
     - 243, 624, 95
     - 156, 450, 66
   * - global route
     - 4,344
     - 832
   * - detailed route
     - 3,939
     - 2,709
   * - antenna round (second attempt)
     - 4,820
     - 2,007
   * - final repair round (second attempt), ECO, final
     - 4,543, 270, 156
     - \-
   * - views, sign-off run
     - about 480, about 4,200
     - \-

Synthesis gave 59,605 logic cells (59,970 in r24).

The spoke repeaters
-------------------

With ``spoke_reach`` at 2,000 um every spoke of the three trees has one
repeater (``Clock clk_core: 2 roots, 16 spokes of 1 repeaters``). The balance
put 904 delay cells (957 in r24). The clock report on the global route
(``scripts/clock_report.py`` on ``build/flow/grt/ulrx.odb``, global-route
parasitics, ss) reads:

.. list-table:: Clock report at global route, ss_100C_1v60
   :header-rows: 1

   * - Figure
     - r25
     - limit
   * - insertion from pll_clk / ref_clk
     - 4.818 / 4.809 ns
     - 3.5
   * - core skew
     - 0.468 ns
     - 0.6
   * - skew in smp_clk / apb_clk / scan_clk
     - 0.159 / 0.445 / 0.531 ns
     - 0.5
   * - slowest input edge at a spoke level (core)
     - 0.381 ns (plan 0.335)
     - 0.75
   * - SRAM clock high / low phase
     - 5.576 / 6.317 ns
     - \-
   * - setup, high_rate ss
     - -0.021 ns
     - 0

The repeater stage adds 0.355 ns to the plan (4.269 ns against 3.914). The
insertion read 4.842 ns on placement parasitics after the hold stage and
4.818 ns at global route, against 4.222 ns on r24's routed and extracted
wires; r24's figures at the same stages were not kept, so the two are not
compared stage for stage. The spokes' input edges stay near the plan, where
r24's farthest spoke had a 0.945 ns edge on its routed wire.

The global route
----------------

The global route took 4,344 s against r24's 832. Its first antenna repair
found 1,535 nets over the rule and put 2,247 diodes; the diode-stack step then
replaced 2,567 diodes on 167 nets by a buf_8 beside the load, and each of those
buffers took an incremental global route of its own, which was most of the
time (``grt::GlobalRouter::updateDirtyRoutes`` under ``insert_buffer`` in a
stack sample). The stage ended with 1,460 diodes and 174 antenna buffers, no
overflow, and setup -0.077 ns at ss in high_rate after its repair (+0.016 ns
in the repair's own estimate). Why this netlist takes so many more diodes than
r24's was not found.

The detailed route took 14 iterations: 35,961 violations after the first
(10,706 met1 shorts among 16,656 after the third), 651 after the fifth and 0
after the fourteenth.

The antenna round crashed
-------------------------

The first antenna round ended in OpenROAD's global router::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     6# rsz::SizeUpMove::doMove(sta::Path const*, float)

The round's setup repair sizes cells up on the first route's extracted wires
with a 0.3 ns margin. r25's worst setup slack there was 0.268 ns, so the
repair had an endpoint to mend, and its first move crashed, because the
session had routed nothing globally. Hold repair alone, which only adds
buffers, ran without a crash in a trial on the same database. Fix (5030c26):
the slew, setup and hold repairs of the round run inside ``global_route
-start_incremental`` and ``-end_incremental``. In a trial on r25's first route
the start took 7 s and the end under 1 s; three cells were sized up (worst
setup 0.403 ns after), two hold buffers were added, and the guides of 4 nets
changed while those of the other 71,848 stayed. The build then went on in the
same folder from the antenna round.

The second attempt read 96 nets over the antenna rule on the first route.
On the first route's extracted wires at ss (high_rate) the round sized up 90
drivers of slow nets (35 nets stayed over its 0.6 ns target), took the worst
setup slack from 0.268 to 0.403 ns with 3 cells sized up, and the worst hold
slack from 0.085 to 0.112 ns with 2 buffers. Its detailed route of the whole
block took 22 iterations to 0 violations, and 21 nets were left over the
antenna rule for the final repair round.

The final repair round started at 11:27 and was stopped with the session
during its route of the hold buffers. It ran again from the start in the same
folder at 12:28 (the antenna round's database unchanged) and took 4,543 s. Its
sessions, on the extracted wires of the route before each:

- first session, high_rate at ss: worst setup +0.438 ns and hold +0.100 ns;
  26 slow nets buffered on the wire (``slow nets at 0.675 ns: 0 clock nets
  split, 0 data nets buffered at the driver, 26 on the wire, 0 left``). Its
  route stopped once with DRT-1231 at ``u_demod.u_llr.count[10]_reg/RESET_B``,
  ran again, and the fresh check found 0 violations (317 markers in the
  route's own report);
- port session: setup +0.554 ns and hold +0.098 ns; no net changed;
- hold sessions: scan_shift at ss, tt and ff from -0.026 ns (ff) to +0.051 ns
  with 30 buffers; high_rate at ff from +0.039 to +0.050 ns with 1 buffer; at
  tt +0.100 ns, none added;
- last session, high_rate at ss: setup +0.554 ns, hold +0.227 ns; 1 slow net
  buffered on the wire; 32 cells added or resized in all and 64 nets changed;
- antenna rounds: 26 nets over the rule after the route of the changes, 0
  after the first antenna round's route.

The ECO and the final database
------------------------------

The ECO stage extracted the final repair round's route at ss, tt and ff, found
no pin within 5% of its slew or capacitance limit among 238,294 pins on signal
nets, and changed nothing (270 s). Its report of the three corners loaded in
one session printed setup +0.219 / +0.815 / +0.965 ns and hold -0.796 /
-2.217 / -3.243 ns at ss / tt / ff in high_rate; the sign-off, one corner at a
time, reads setup +0.532 / +3.288 / +4.337 and hold +0.225 / +0.067 / +0.030
ns, so those printed figures are wrong. The ECO only mends slew and
capacitance, so nothing was repaired on them. The final stage wrote the GDS in
156 s, and the views took about 8 minutes.

The sign-off
------------

The first ``make signoff SIGNOFF_ARGS=--record`` (f88fb8b) gave SIGNOFF FAIL
with 28 checks passed: ``rebuilt`` failed, since ``views/`` still held r24's
views, and ``electrical`` failed only on its pending row, because no pin was
over the slew limit any more (``nothing fails under the pending row
ulrx:electrical:slew/*: remove the row``). 8198e51 removed the row and 45bc9c7
committed r25's views (``make views-update``). ``signoff run signoff/ulrx.toml
-j 12 --record`` at 45bc9c7 on the same build then gave the verdict below.

::

    SIGNOFF PASS ulrx: 30 passed; not applicable: frozen, levels, faults, record

The run took 68 minutes; the DRC, its last check, ended 4,082 s after the
start, and gatesim 1,375 s after it. Every figure of
this run equals that of the first run on the same build, except the bench's
simulation time (121.8 s against 115.1 s).

``make signoff`` at d867841, whose runs/signoff.csv is that run's record,
then ran every step again on the same build (64 minutes for the sign-off run,
nothing rebuilt): ``SIGNOFF PASS ulrx: 31 passed; not applicable: frozen,
levels, faults``, the record compared and passed. Of the project's steps,
the scan check, the shift simulation (322 s), the reset simulation, the
floorplan check and the views passed, and the clock report missed the five
limits below; make ended with ``signoff: open: clock-report-final``.

Figures of that run (``report.json``):

.. list-table:: r25 sign-off at 45bc9c7
   :header-rows: 1

   * - Figure
     - high_rate
     - low_rate
     - scan_shift
   * - setup slack ss / tt / ff (ns)
     - +0.532 / +3.288 / +4.337
     - +3.867 / +5.021 / +5.462
     - +3.867 / +5.021 / +5.462
   * - hold slack ss / tt / ff (ns)
     - +0.225 / +0.067 / +0.030
     - +0.225 / +0.067 / +0.030
     - +0.225 / +0.067 / +0.030

- slew, capacitance and fanout: 0 pins over in every mode and corner; the
  worst capacitance u_llr1.u_macro/dout1[15] 26.1 fF (at most 27.56) at ss;
- clock-pin slew at tt: 135.36 ps (at most 150); port-register skew worst
  0.226 ns (scan_clk, at most 1.2), 0.204 ns at pll_clk (at most 0.5);
- 59,605 logic cells, 73,161 placed cells, 687,302 um2 of cells, 49.58%
  utilization; wire 3,281,605 um, 505,596 vias, 0 router violations;
- power 146.1 mW (90.99 mW of it the SRAMs' as their views state); IR drop
  0.048% (0.861 mV) on VSS, 0.046% on VDD;
- DRC 0 markers (236 KLayout rules; density not checked, SRAMs as black
  boxes); LVS pass (422,106 instances, 73,776 nets, 185 ports compared);
- bench 19 of 19, gatesim 24 of 24 (the 12 runs on both netlists), coverage
  98.8% lines and 97.6% branches, mutants 93% and control 100%, rtl check
  pass.

The project's steps of the first ``make signoff`` on the same layout: the
scan check passed (eight chains of 1,364 to 1,365 flops, 5 lockup latches, every
planted fault caught), the shift simulation passed (8 chains in 299 s), the
reset simulation passed, the floorplan check and the views passed. The
clock report on the routed and extracted block (``make clock-report-final``)
missed five limits:

.. list-table:: Clock report, routed, extracted, ss_100C_1v60
   :header-rows: 1

   * - Figure
     - r25
     - r24
     - limit
   * - insertion from pll_clk / ref_clk
     - 4.738 / 4.723 ns
     - 4.222 / 4.231 ns
     - 3.5
   * - port to scan multiplexer input / to trunk end / to leaf
     - 0.485 / 2.606 / 1.647 ns
     - 0.342 / 2.248 / 1.632 ns
     - budget 0.320 / 2.766 / 1.183
   * - core skew
     - 0.684 ns
     - 0.669 ns
     - 0.6
   * - skew in smp_clk / apb_clk / scan_clk
     - 0.206 / 0.434 / 0.709 ns
     - 0.283 / 0.368 / 0.845 ns
     - 0.5
   * - SRAM clock high / low phase, ss
     - 5.648 / 6.301 ns
     - 5.702 / 6.290 ns
     - \-

The repeater on each spoke added 0.358 ns to the multiplexer-to-trunk segment
against r24, close to the 0.355 ns of the plan. The port segment grew by
0.143 ns; 0.400 ns of its 0.485 ns is the arrival at the clock gate's input
behind the port's buf_2 driving cell and wire, which this record did not
trace further. Core skew rose from 0.468 ns at global route to 0.684 ns on the
routed wires; scan_clk skew from 0.531 to 0.709 ns.

Not done
--------

- No release was made of r25: the chain ran in one folder with the cache on,
  and the final repair round and the antenna round each ran twice.
- The clock report's five misses stay in ``signoff/pending``.
