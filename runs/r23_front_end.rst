r23: new clock front end and the budget tree in the chain, to global route
==========================================================================

r23 ran ``make grt`` at commit bbf20e5 in an empty build folder, on the
Makefile's 8 threads. It is the first chain with the four-NAND front end of
``u_clkrst`` and with the budget tree built by ``make cts``. A second chain
from the same commit ran beside it in another empty folder without the stage
cache. The clock report on the global route was written after the fix of its
join mark (the next commit). The run stopped at global route, and no detailed
route, sign-off or shift simulation was run on it.

Repeat
------

Every stage gave the same file in both folders.

.. list-table:: sha256 of each stage's output in both folders (first 16 digits)
   :header-rows: 1

   * - Stage
     - sha256
   * - synthesis (``ulrx.v``, also twice by ``make synth-repeat``)
     - 8a2853e73580b7f9
   * - floorplan
     - e47f7f56aec49631
   * - power grid
     - 06f8567103a11f16
   * - scan
     - 86724b897ed8380f
   * - global placement
     - bda1ddab25e74905
   * - resize
     - 7fd654caa58e73fa
   * - placed
     - d11f48c99eac5265
   * - stitch
     - 8c0357e856d54ceb
   * - clock tree
     - c906ec3112447432
   * - hold
     - 98d988006dde852e
   * - global route
     - f0acd5242142a8af

The first try stopped in the stitch stage with ``invalid command name
"NULL"``. The falling-edge enable flop of the PLL half maps to dfrtn, whose
clock pin is CLK_N, and the stage traced every scan flop's CLK pin before it
left out the listed ones. The stage now leaves them out first (bbf20e5).

Clock tree
----------

The tree stage built 923 core leaves, 107 points, 62 taps and 18 regions on 2
roots and 18 spokes, and copied 46 clock gates. The balance took four rounds
(spread 1.414 ns to 0.184 ns) and 957 delay cells, so the balance by geometry
that would cut them to tens is still to be done. Neither domain needed a root
pad.

.. list-table:: Clock report at ss on the global route (``build/flow/grt/clock_report``)
   :header-rows: 1

   * - Figure
     - r23
     - Trial C (r20)
     - Limit
   * - port to scan multiplexer output, pll_clk
     - 0.299 ns
     - 0.718 ns
     - \-
   * - scan multiplexer to trunk end
     - 2.274 ns
     - 2.526 ns
     - \-
   * - trunk end to leaf pin
     - 1.830 ns
     - 1.523 ns
     - \-
   * - insertion from pll_clk / ref_clk
     - 4.404 / 4.408 ns
     - 4.767 / 4.728 ns
     - 3.5 ns
   * - core skew
     - 0.424 ns
     - 0.441 ns
     - 0.6 ns
   * - skew in smp_clk / apb_clk / scan_clk
     - 0.237 / 0.299 / 0.424 ns
     - 0.255 / 0.333 / 0.441 ns
     - 0.5 ns
   * - SRAM clock high / low phase
     - 5.714 / 6.245 ns
     - 5.544 / 6.448 ns
     - \-

The front end takes 0.42 ns less than trial C's. Insertion still misses by
0.9 ns, most of it below the trunk end. The high phase loses 0.450 ns to
on-chip variation and 0.346 ns to rise against fall latency, under the 0.4 ns
at which the stages behind it would need a look.

Timing and routing
------------------

Global route ended without overflow. Setup at ss was -0.216 ns in high_rate
(TNS -0.718 ns), +4.399 ns in low_rate and scan_shift. Hold was +0.025 ns at
ff, the worst of the three corners. The low_rate and scan_shift setup slack is
about 2 ns below trial C's, and the paths behind it were not read.

Checks on r23's netlist and stitched database
---------------------------------------------

``make reset-xsim`` passed on r23's netlist. ``make scan-check`` on the stitched
database first failed, because the chain check traced the new dfrtn enable
flop's clock from a CLK pin that it does not have and took it for an unchained
flop on a scan tree. With the trace taken from CLK_N it passed (eight chains
of 1,364 to 1,365 flops, three lockup latches). ``make scan-sim
SCAN_DESIGN=build/flow/stitch/ulrx.odb`` shifted all eight chains in 190 s
and caught the cut connection of its self-test. That was the stitched
database, not a final layout. The sign-off's rtl, crossings, structure and
equiv checks read the final database and could not run on r23.

What was not run
----------------

Detailed routing, the antenna round, the final repair round, the ECO stage
with its new checks, the final views and sign-off. The new ECO stage was run
only on an earlier routed build of the old flow, where it read 244,810 pins
and found the same two SRAM outputs as before.
