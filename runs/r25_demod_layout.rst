r25: the demodulator fixes and the spoke repeaters, routed as far as the final repair round
==========================================================================================

r25 is the first layout of the demodulator changes of 286ef9c (the sum of
rv_start read out at the start of the last cycle, the subframe held while a
read-out runs, DMRS phase sums reduced fully mod 24) and of the spoke
repeaters of bdd6e8e. It started from a clean clone of bdd6e8e with ``build``
a link to an empty folder, the stage cache on and the Makefile's defaults
(8 threads, the detailed routes on their pinned 12), as ``make signoff
SIGNOFF_ARGS=--record``. The clone was moved forward during the detailed
route to commits that change the bench, the model, the documents, the CI
targets and the floorplan check, and no file that a stage reads. The run did
not reach the sign-off in the time of this record, so r24 stays the layout of
record.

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

Not done
--------

The final repair round, the ECO, the views and the sign-off of r25 had not
finished when this record was written, so no routed
timing, electrical, DRC or LVS figure of r25 exists. The scan check and the
reset simulation of the first ``make signoff`` pass passed on r25's stitched
database and netlist.
