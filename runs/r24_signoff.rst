r24: the budget tree and the four-NAND front end routed and signed off
=====================================================================

r24 is the first routed layout with the budget tree of ``make cts`` and the
four-NAND clock front end of ``u_clkrst``. Its stages were built in three
folders, all on the Makefile's 8 threads (the detailed routes on their pinned
12):

- The first chain (``build`` a link to an empty folder, the stage cache off)
  started from a clean clone of fab008f with ``make signoff
  SIGNOFF_ARGS=--record CACHE_DIR=``. Its clone was moved to 1819e8b during the
  detailed route; the commits in between change the clock report, the
  documents and the crossing entries of ``signoff/ulrx.toml``, and no file that
  a stage reads. It built every stage from synthesis to the antenna round and
  stopped in the final repair round (FLW-0044, below).
- A second chain from the same layout inputs ran ``make grt`` in another empty
  folder with the cache on, and wrote the same file at every stage from the
  stitch to the global route.
- The run of record is a clean clone of 306e81d (the views then committed as fc67cb1) with ``build`` a link to an
  empty folder and the Makefile's defaults. The stages up to the global route
  came from the stage cache, as the second chain had stored them; the detailed
  route and the antenna round came from the first chain's folder, put into the
  cache by hand under their input hashes, because that chain ran with the
  cache off. The final repair round, the ECO, the final views and the
  sign-off ran in this folder: ``make views``, then ``make views-update`` and
  its commit, then ``make signoff SIGNOFF_ARGS=--record``.

So r24 is not one uninterrupted build from an empty folder, and it is not a
release build. Release 1.2 has not been made.

Stage times
-----------

.. list-table:: Stage times (s), first chain up to the antenna round, run of record after it
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan
     - 82, 12, 25, 18
   * - global placement, resize, placed
     - 647, 33, 29
   * - stitch, clock tree, hold
     - 156, 450, 66
   * - global route
     - 832
   * - detailed route
     - 2,709
   * - antenna round
     - 2,007
   * - final repair round (run of record)
     - 4,740
   * - ECO, final views
     - 486, 132
   * - hand-off views (``make views``)
     - 392

Repeat
------

Synthesis gave netlist 8a2853e73580b7f9 in the first chain, as in r23 and
twice in ``make synth-repeat``. The first chain and the second gave the same
databases from the floorplan (e47f7f56aec49631) through the placement
(d11f48c99eac5265), as in r23, and after the stitch change also the same
stitch (9a40ba0d38df07a4), clock tree (379f0a1a70fc94bf), hold
(09b0fd039b22d489) and global route (47b226ad37b3a990). The detailed route ran
once.

The final repair round
----------------------

The final repair round stopped in its split session in the first chain and in
a trial on r23's layout, each time after the same sequence:

::

   [ERROR DRT-1231] Pin u_input.u_fifo.wr_ptr\[3\]_reg/RESET_B does not have access point
   Final repair: route split attempt 1 stopped at u_input.u_fifo.wr_ptr\[3\]_reg/RESET_B (DRT-1231); wires of its cell's nets off
   [ERROR FLW-0044] final repair: detailed route split left 129 violations

On r23's layout the second attempt began its first iteration with the 570
violations at which the first had stopped, went up to 1,450 and came back to
exactly 570, which it kept through 64 iterations. The router in a fresh
session on the failed database found no violation. A route that runs again in
one session after DRT-1231 therefore keeps the first attempt's markers. The
stage now counts the violations of a retried route in a session of its own
(``flow/route_check.tcl``, ``drt::check_drc``), less the li1 NS Metal markers
that the checker puts inside the kit's cells on every routed database (7 on
the failed database, 8 on the antenna round's route, which the router reports
clean). With one flop of the failed database moved 2.3 um on its wires, the
check counted 18. The antenna round retries the same way (``flow/antenna.tcl``)
and has not been changed, because no build reached DRT-1231 there; the record
of r16 shows two such retries that did not converge.

.. list-table:: Sessions of the final repair round in the run of record
   :header-rows: 1

   * - Session
     - What it did
   * - split (high_rate, ss)
     - 0 clock nets split; 9 data nets of one load buffered beside their
       drivers; ``clk_core_spoke_11_net`` left (a clock net with one load
       besides diodes); the route stopped once with DRT-1231 at
       ``u_input.u_fifo.wr_ptr[3]_reg/RESET_B``, and the fresh check found
       0 violations where the router's own report kept 129
   * - ports (high_rate, ss)
     - 0 delay cells resized, since no port register moved
   * - hold, scan_shift at ss, tt and ff
     - 4 buffers; hold +0.195 / +0.074 / +0.031 ns before, +0.237 / +0.095
       / +0.051 ns after
   * - hold, high_rate at ff and at tt
     - 0 buffers (+0.067 and +0.136 ns)
   * - route (high_rate, ss)
     - setup +0.448 ns, hold +0.347 ns; 4 cells added or resized, 8 nets
       routed again; antenna rounds with 23, 2 and 2 nets over the rule, and
       none at the end

The ECO stage then read 238,839 pins at ss, tt and ff and found one net near
a limit: ``clk_trunk_west_11/A`` at 0.945 ns of slew (limit 0.75) on
``clk_core_spoke_11_net``, the spoke to the farthest region (2,512 um from
the multiplexer). It is a clock net whose clkbuf_16 driver has no larger
size, so the stage left it. The split and ports sessions had little to do on
this tree; they stay in the chain, since both act only where a net is slow or
a port register moved.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the sign-off command in 53 minutes
(22:26:52, ``build/signoff/ulrx/report.json``):

::

   FAIL  electrical   25 of 29 items passed, 1615 s
           fail pending/capacitance/*: nothing fails under the pending row ulrx:electrical:capacitance/*: remove the row
           fail slew/high_rate/ss_100C_1v60: 9 pins over; worst clk_trunk_west_11/A 0.945 ns (at most 0.75), ANTENNA_1841/DIODE 0.945 ns (at most 0.75)
   SIGNOFF FAIL ulrx (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

The slew items (the same 9 pins in each mode at ss, none at tt or ff) stood
under the r22 slew row of ``signoff/pending``, and the r22 capacitance row
failed because nothing fails under it any more; both rows are now replaced by
one slew row with r24's figure and cause. Every other check passes, among
them crossings with the two new entries (16 of 16), antenna, DRC, LVS,
routing (0 router violations), IR and the bench on RTL and both netlists.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ss / tt / ff
   * - setup, high_rate
     - +0.493 / +3.375 / +4.401 ns
   * - setup, low_rate and scan_shift
     - +4.310 / +5.245 / +5.605 ns
   * - hold, high_rate and low_rate
     - +0.347 / +0.137 / +0.068 ns
   * - hold, scan_shift
     - +0.237 / +0.095 / +0.049 ns
   * - clock-pin slew at tt
     - 143.2 ps (limit 150)
   * - port-register skew
     - 0.142 ns at pll_clk (limit 0.5), 0.210 ns at scan_clk (limit 1.2)
   * - IR drop
     - 0.052% (0.931 mV)
   * - power on the bench workload
     - 145.7 mW (typical; the SRAM views are typical only)
   * - cells
     - 59,970 logic cells, 688,052 um2 of cells, 49.59% utilization

.. list-table:: sha256 of the run's files (first 16 digits)
   :header-rows: 1

   * - File
     - sha256
     - Bytes
   * - ``synth/ulrx.v``
     - 8a2853e73580b7f9
     - 8,272,335
   * - ``final/ulrx.odb``
     - 5470a4a60a8c796f
     - 259,130,903
   * - ``final/ulrx.gds``
     - 0799972ccdd6c8c1
     - 133,340,146
   * - ``final/ulrx.spef``
     - 503cb3702a841437
     - 81,878,510

The project's steps of ``make signoff`` then ran on the same build: the chain
check passed (eight chains of 1,364 to 1,365 flops, three lockup latches, and
every planted fault caught), the shift simulation passed on the final
database (8 chains in 279 s), the reset simulation passed (a power-up without
reset failed as it must), the floorplan check passed, and the views were up to
date. ``make signoff`` ended with ``signoff: open: signoff-run
clock-report-final``.

Clock report on the routed block
--------------------------------

``make clock-report-final`` on the final database (extracted with the kit's
rules, ss unless named):

.. list-table:: Clock report, routed, against the global route of the same layout
   :header-rows: 1

   * - Figure
     - Global route
     - Routed
     - Limit
   * - insertion from pll_clk / ref_clk
     - 4.473 / 4.479
     - 4.222 / 4.231
     - 3.5
   * - port to multiplexer input (budget 0.320)
     - 0.367
     - 0.342
     -
   * - multiplexer input to trunk end (budget 2.410)
     - 2.276
     - 2.248
     -
   * - trunk end to leaf (budget 1.184)
     - 1.830
     - 1.632
     -
   * - core skew from pll_clk / ref_clk
     - 0.425 / 0.425
     - 0.669 / 0.670
     - 0.6
   * - skew in smp_clk, apb_clk
     - 0.236, 0.308
     - 0.283, 0.368
     - 0.5
   * - skew over the three trees from scan_clk
     - 0.425
     - 0.845
     - 0.5
   * - SRAM clock phases high / low at ss, tt, ff
     - 5.627 / 6.340, 6.000 / 6.432, 6.198 / 6.433
     - 5.702 / 6.290, 6.035 / 6.359, 6.222 / 6.327
     - reported

Insertion meets its budget in the two upper segments and not in the last:
the latest pin (``cfg[448]_reg``) sits under three balance delay cells
(0.605 ns) between its tap and its clock gate. The high phase at ss loses
0.425 ns to on-chip variation and 0.383 ns to rise against fall latency
(``u_acc2.u_macro/clk0``), under 0.4 ns. Along that pin's path the constraints'
buf_2 model gives 0.114 ns at the port, the four NANDs 0.061 ns, the spoke and
its region 0.138 ns and the other stages 0.103 ns. Pairs of inverting stages
in place of the spoke and region buffers would cancel most of their part.

Core skew and the scan_clk skew were met at global route and are not met on
the routed wires. The balance lines the points up on placement estimates
(0.452 ns at the hold stage), and nothing balances them again on the
extracted wires. In scan_shift the three trees add their spreads and the
domains' root pads, which were also set on estimates. Each miss is a row of
``signoff/pending``.

.. list-table:: Clock cells in the final database
   :header-rows: 1

   * - Cells
     - Count
   * - tree buffers (clkbuf_16: roots, spokes, regions, taps, points, leaves)
     - 1,340
   * - port register buffers (clkbuf_4)
     - 2
   * - clock gates and their copies (sdlclkp_4)
     - 258 (212 and 46)
   * - balance delay cells (clkbuf_2, clkdlybuf4s25_1)
     - 957 (641, 316)
   * - clock inverters (clkinv, from synthesis and the falling-edge flops)
     - 65

The latest core path stage by stage (routed, extracted, ss) against the same
path on placement estimates, as the balance saw it, is in the clock report;
for the trunk (root to spoke to region) the routed cells and wires took
1.544 ns where the estimates gave 1.675 ns on r24's latest path at the hold
stage (``clk_core_spoke_10``), and a leaf (``clk_core_leaf_428`` against
``clk_core_leaf_171``) 0.428 ns against 0.326 ns. The two latest pins are not
the same, so these are the latest paths of each database, not one path
measured twice.

What is open
------------

- Slew on ``clk_core_spoke_11_net`` (0.945 ns at ss): a repeater on spokes
  of about 2 mm and more, in the tree stage.
- Insertion 4.222 / 4.231 ns against 3.5 ns; the plan of this front end and
  tree depth is 3.914 ns and its floor 3.517 ns.
- Core skew 0.669 / 0.670 ns and the scan_clk skew 0.845 ns on the routed
  wires (met at global route): a balance on the extracted wires, or fewer
  balance cells (points of one kind, equal spokes).
- The walks of ``flow/cts.tcl`` (``tree_latest``) and ``flow/balance.tcl``
  (``sinks_below``) still repeat each other; the clock report's own walks are
  now one.
- The antenna round's DRT-1231 retry still runs in its own session.
- Release 1.2: one uninterrupted build from an empty folder without the cache.
