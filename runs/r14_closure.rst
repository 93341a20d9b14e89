r14: the repair stage keeps the clock routes and routes the data nets again
==========================================================================

``make finish NUM_THREADS=8`` from synthesis on a new machine with an empty
stage cache, on the RTL of fd7de33 (unchanged since r11), then ``make eco``
with the stage of commit 92e63ef. This machine ran every stage about 2.5 times
faster than r12's (global placement 562 s against 1,528 s) and placed the
block differently from the same inputs, so the stitch chose other chain-end
flops; the scan_out crossing entry of ``signoff/ulrx.toml`` lists the new
ones.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, power grid, scan swap
     - 68 s, 7 s, 16 s, 11 s
     - as r12
   * - global placement, resize, placed
     - 562 s, 22 s, 22 s
     -
   * - stitch, clock trees, hold, global route
     - 129 s, 375 s, 50 s, 293 s
     -
   * - detailed route
     - 3,528 s (12 threads)
     - 37,490 violations after iteration 0, 12 left after iteration 25, all
       in one spot of the channel between u_fft_bank1 and u_acc0 at the south
       edge (x 1,575 to 1,590 um, y 123 to 132 um); 138 antenna nets
   * - repair stage
     - stopped after about 2 h 45 min
     - the route did not converge (below)

The first route alone would fail the sign-off's routing check on the 12
violations (r12's first route, on the other machine, had none).

The repair stage
----------------

Cause. Routing only the changed nets around the kept wires did not converge
in r09 to r11 or in the second r13 run (11,885 violations after the first
iteration, met1 and met2 shorts where the new cells stand). Routing the whole
block again (r12 trial) converged, but it moved the clock routes, for which
the balance and hold repairs had been sized, and hold at ff fell to
-0.129 ns.

Fix. The stage now runs one round on the first route: the repairs of r13
(buffers and repeaters on slow data nets, a buf_8 at each SRAM pin over the
antenna rule, a clkbuf_8 on each slow leaf) and the hold repair in each mode
at ff, all on the first route's extracted wires, and then it takes the wires
off every data net and routes them again while every clock net keeps its
wires. Nothing is balanced again. The one clock net over the slew limit
(``clk_tap_5_net``) gets its loads split over three clkbuf_16 in place of
the trunk's rule, which had not sped it in r13.

.. list-table:: Sessions of the repair stage (``build/flow/eco/eco.log``)
   :header-rows: 1

   * - Session
     - Found
     - Did
   * - clock nets, each mode
     - 3,346 nets carry a clock in each mode
     - listed for the route
   * - electrical, high_rate, ss, maximum RC
     - setup +0.379 ns, hold +0.193 ns, 248 slew and 1 load violations;
       114 data nets over the slew limit less 5% or the load limit; 1 clock
       net over (``clk_tap_5_net``, 10 loads); 30 SRAM pins over the antenna
       rule; 21 leaf nets with clock pins over 0.22 ns
     - 279 new or resized cells: buf_8 and repeaters on the 114 nets, three
       clkbuf_16 on the clock net, 30 buf_8 at SRAM pins, 21 clkbuf_8
   * - hold, ff, minimum RC, margin 0.04 ns
     - high_rate -0.010 ns, low_rate +0.041 ns, scan_shift +0.015 ns
     - 10 and 39 cells; +0.041 / +0.041 / +0.040 ns after
   * - route
     - 328 cells, 518 nets, 328 of them new; wires taken off 69,129 data
       nets, 3,313 clock nets keep theirs
     - violations after iterations 0 to 25: 42,332, 22,763, 18,855, 7,723,
       6,784, 6,733, 6,669, 6,522, 6,452, 6,370, 5,973, 5,940, 5,935, 5,629,
       5,468, 5,466, 5,209, 7,092, 4,052, 3,484, 3,016, 2,566, 2,405, 2,405,
       2,103, 5,747; stopped
   * - antenna rounds
     - not reached
     -

Result. The route of the data nets around the kept clock wires did not
converge. The first route of the same block, with every net free, fell to 12
violations by iteration 19; here the count stayed near 5,500 to 6,800 from
iteration 4 to 16 and rose again whenever the router's rip-up grew
(iterations 17 and 25). The violation types were not tabulated before the
run was stopped, and no ``drc_round1.rpt`` was written. The likely cause,
not checked, is that the 3,313 kept clock nets (met3 to met5 trunk and leaf
wires, and their met1 and met2 stubs at every register) are obstacles that
the router will not move far, so that data nets that must cross them pile up
in the same places on every iteration.

The stage is out of the chain, as in r13: ``make finish`` reads the first
detailed route. On this machine that route has 12 violations, which the
sign-off's routing check would fail; the layout of record stays r12's
(another machine), with r12's pending rows and ``signoff.csv``. No sign-off
ran on this machine's layout.

Clock tree analysis
-------------------

The clock tree of this machine's first route, extracted with the maximum
rules, at ss in high_rate (scratch analysis, not a flow stage): insertion
from pll_clk 6.767 ns, core skew 0.803 ns, apb_clk skew 0.897 ns, smp_clk
0.372 ns. The latest path takes 1.404 ns from the port to the scan
multiplexer (clock gate 0.50 ns, the multiplexer's NAND stages 0.47 ns), 2.553
ns in five clkbuf_16 levels of the trunk down to the tap, 1.817 ns in five
delay cells, 0.339 ns in the clock gate and 0.647 ns in two leaf levels. Wire
resistance adds at most 0.028 ns to any stage. The trunk's horizontal runs
are on met3 at default width (the trunk rule names met4 and met5 only), and
``clk_tap_5_net`` (1.42 x 1.00 mm) was the latest balance point on placement
estimates but extracts 0.5 to 0.8 ns early, which sets most of the core
skew. The apb and smp points are balanced to the core's latest point and
carry chains of seven or eight delay cells each, whose spread sets the apb
skew. Without any delay cell this tree cannot go below about 4.9 ns, so the
3.5 ns insertion limit needs a tree of fewer levels. Smaller taps, balance
per domain and balance on global-route parasitics would bring the skews to
an estimated 0.3 to 0.4 ns; none of these was tried.

What is open
------------

- A repair route that converges: route only the changed nets with the new
  cells legalized away from kept met1 and met2 shapes, or hold the kept wires
  as special nets in a scratch session and splice the new wiring back, or
  keep fewer clock wires (the trunk only) in the whole-block route.
- The 12 violations of this machine's first route in the south channel
  between u_fft_bank1 and u_acc0.
