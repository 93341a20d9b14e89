r20: three budget trees beside the planned one
==============================================

A new machine with an empty stage cache. ``make stitch`` on 1e445ca gave the
placement and chains of this run (8 chains of 1,364 or 1,365 flops, 3 lockup
latches). Three trees built by ``flow/cts_budget.tcl`` ran on that stitched
database beside the planned tree of the chain (``flow/cts.tcl``, in the sign-off
run r21), each on 4 threads, and each was judged with the clock report after
the tree on placement parasitics. The third was also judged after the hold stage
and the global route (``make tree-trial`` on a43dd3e with the clock report of 81fecdc, the tree copied in from the
hand run of the same script), on the global route's parasitics. The structure,
the budget and the floor of the insertion delay are described in the back-end
document (``doc/units/backend.rst``, Budget tree).

Insertion is counted from the port: the latest pin's latency less the clock's
arrival at the clock gate's pin on the port net, 0.291 ns from pll_clk in every
trial (the buf_2 driver model and the port wire).

.. list-table:: Clock figures at ss_100C_1v60, high_rate (insertion and core skew from pll_clk)
   :header-rows: 1

   * - Tree
     - Stage
     - Insertion
     - Core skew
     - smp_clk
     - apb_clk
     - scan_clk
     - Buffers
     - Delay cells
   * - planned (``flow/cts.tcl``)
     - hold
     - 6.836
     - 0.945
     - 0.381
     - 1.095
     - 1.607
     - 2,139
     - 1,605
   * - A
     - tree
     - 5.995
     - 0.870
     - 0.242
     - 0.506
     - 0.870
     - 1,940
     - 1,562
   * - B
     - tree
     - 6.470
     - 0.434
     - 0.245
     - 0.296
     - 1.326
     - 1,543
     - 920
   * - C
     - tree
     - 4.703
     - 0.378
     - 0.180
     - 0.239
     - 0.378
     - 1,345
     - 955
   * - C
     - global route
     - 4.767
     - 0.441
     - 0.255
     - 0.333
     - 0.441
     - 1,345
     - 955

Limits: insertion 3.5 ns, core skew 0.6 ns, the other trees 0.5 ns. All figures
are in ns. Buffers count the clock-tree clkbuf cells, delay cells the
``clk_delay_*`` cells of the balance. B and C copy 49 clock gates.

A: five stages below the multiplexer
------------------------------------

A spoke beside the multiplexer, a region, a tap, a point (a clock gate or a
buffer in its place) and a leaf beside the sinks, each cut by count and span
only (regions of 8 taps, taps of 8 points within 700 um, points of 8 leaves
within 300 um, leaves of 24 sinks within 120 um). A gate whose leaves spread
over more than a point's span took a tap's place and drove a stage of its own.
The latest path (``u_fft.s2_addr0[7]_reg``) gave the cause::

     2    0.401    0.610    0.729    2.069 ^ clk_core_spoke_0/X (sky130_fd_sc_hd__clkbuf_16)
     8    0.419    0.635    0.982    3.050 ^ clk_trunk_west_0/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.173    0.282    0.695    3.745 ^ clk_tap_0/X (sky130_fd_sc_hd__clkbuf_16)

The spokes and regions drove 0.4 pF each (0.73 and 0.98 ns), and the wide gate
``_100654_`` (237 registers over 1,473 um) set the balance target 1.7 ns above
the usual point, so most points took five delay cells.

B: loads bounded by estimate, repeaters on the spokes, gate copies
------------------------------------------------------------------

Each level cut to a load estimate (pins and a spanning tree at 0.16 fF/um:
leaves 0.07 pF, points 0.10, taps 0.12, regions 0.12), a gate that exceeds a
point's load copied once for each part of its leaves, and four repeaters on
every spoke so that no stage drove more than 700 um. Skews met within the
trees (core 0.434 ns), but insertion rose to 6.47 ns. The multiplexer drove
the 35 spokes directly::

    35    0.323    1.430    1.138    2.206 ^ u_clkrst.u_core_scan_mux.u_out/Y (sky130_fd_sc_hd__nand2_4)

and the four repeaters added 1.45 ns. A clkbuf_16 costs about
0.27 ns + 1.65 ns/pF here, so cutting a wire by repeaters adds the fixed part
of each stage and saves nothing on the wire. scan_clk's skew, 1.326 ns, came
from the sample and APB trees, which were balanced from their own
multiplexers.

C: direct spokes, roots beside the multiplexer, a pad at each domain's root
--------------------------------------------------------------------------

B's load cuts (taps 0.15 pF, regions 0.25 pF) without repeaters, two roots
beside the multiplexer that drive ten spokes each, and a pad at each domain's
root sized from the trees' latencies from their multiplexer inputs (0.072 ns
short for smp_clk and 0.034 ns for apb_clk, so no cell). Six of the seven limits
are met after the tree and at global route. The latest path at the tree::

     9    0.097    0.172    0.351    1.559 ^ clk_core_root_1/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.587    0.878    0.857    2.415 ^ clk_core_spoke_11/X (sky130_fd_sc_hd__clkbuf_16)
     4    0.290    0.447    1.008    3.424 ^ clk_trunk_west_11/X (sky130_fd_sc_hd__clkbuf_16)
     8    0.130    0.221    0.544    3.968 ^ clk_tap_41/X (sky130_fd_sc_hd__clkbuf_16)

The spoke to the farthest region (0.587 pF) and that region's slow input edge
take 1.87 ns. The global route of C had no overflow. Its worst setup at ss in
high_rate was -0.145 ns on ``u_fft.bank0_wr_data[15]_reg/D`` (the planned tree's
global route: -0.069 ns on the same kind of SRAM write-data path), and hold
+0.321 ns at ss and +0.025 ns at ff.

``doc/clock_tree_trial_c.png`` shows C's clock nets by level after the global
route (``scripts/tree_pictures.py build/flow/trial/grt/ulrx.odb``): 11 levels
of nets against the planned tree's 16 (``doc/clock_tree.png``, r21), with the
spokes running straight from the clock gap to their regions.

What limited the trials
-----------------------

Insertion is the one limit that no trial met, and the back-end document shows
from the kit's Liberty that this tree cannot meet it with the present front
end: the plan of C sums to 4.234 ns, and the lightest loads that the floorplan
allows to 3.837 ns, against 3.5 ns. The detailed route of C was not started,
since its insertion was over the limit at global route. The layout of record
(r21) keeps the planned tree and its seven clock-report misses.

Not done
--------

- The front end of ``u_clkrst`` (clock gate, OR and scan multiplexer, 0.87 ns
  from the port to the root in C) was not changed.
- C was not taken through detailed routing, so its figures on extracted wires,
  and how many of the final repair round's splits and port moves it would need,
  are not known.
- The placement estimates that C balances on were not compared with
  extraction.
