r15: the repair stage in two rounds, and a record on the first route
====================================================================

``make finish NUM_THREADS=8`` from synthesis on a new machine of the same kind
as r14's, with an empty stage cache, on the RTL of fd7de33 (unchanged since
r11), then ``make eco`` with the two-round stage of commits 38e5cd1 and
3b2770a. The sign-off of record ran in a fresh clone of 5ca5256, whose final
views read the first detailed route, every stage coming back from the stage
cache by the hash of its inputs: ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record``. Global placement again gave another placement than
r14's from the same inputs, so the stitch chose other chain-end flops; the
scan_out crossing entry of ``signoff/ulrx.toml`` lists this run's.

Changes and their causes
------------------------

- First detailed route: up to the router's default of 64 iterations in place
  of 25. r14's first route stopped at iteration 25 with 12 violations; this
  one fell to 0 at iteration 27 (38,341 after iteration 0, 3,553 s on 12
  threads).
- Repair stage. Routing only the changed nets around the kept wires did not
  converge in r09 to r13, nor the data nets around the kept clock wires in
  r14 (2,103 violations at best). The stage now runs two rounds, each a stage
  with its own folder and cache entry:

  1. ``eco1`` on the first route: the r14 repairs on its extracted wires
     (slew and load, SRAM pins over the antenna rule, slow clock pins, hold
     in each mode at ff with a 0.04 ns margin), then every wire taken off and
     the whole block routed again: a new global route of every net with
     antenna repair on its guides (five iterations, as in the first route's
     global step), fill, and a detailed route of up to 64 iterations, which
     may leave up to 50 violations for round 2.
  2. ``eco`` on round 1's route: the same repairs on its extracted wires,
     whose new clock routes move hold, then a route of the changed nets only,
     and two antenna rounds of diodes, a round whose route leaves violations
     being dropped.

- The first run of ``eco1`` stopped in its route session with ``GRT-0183``
  (heap underflow in the global router's 3D maze) on the incremental route
  of the changed nets, on ``net20158``: an SRAM data pin's net
  (``u_llr1.u_macro/din0[26]``) that the electrical session had cut with a
  buf_8 and repeaters, and that still carried six diodes of the first route
  near the die's north edge, 430 um from the pin. The whole-block route of
  round 1 therefore makes a new global route of every net in place of the
  incremental one (3b2770a). The route session was then run by hand with the
  recipe's command and environment on the stage's own ``repaired.odb`` (the
  extraction, electrical and hold sessions, whose code did not change, were
  not run again), and the finished stage folder was stored in the stage
  cache under the stage's new input hash. ``build/flow/eco1/eco1.log`` holds
  the failed session, two sessions that stopped at once for a missing
  environment variable, and the finished one.
- The repair stage is out of the chain again (5ca5256), for the results
  below, and the final views read the first detailed route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, power grid, scan swap
     - 63 s, 7 s, 14 s, 10 s
     - as r12
   * - global placement, resize, placed
     - 580 s, 23 s, 22 s
     -
   * - stitch, clock trees, hold, global route
     - 120 s, 385 s, 57 s, 613 s
     - 8 chains of 1,364 to 1,365 flops, 3 lockup latches; global route:
       no overflow, setup -0.305 ns at ss on its parasitics, 41 antenna nets
       left on the guides after 1,722 + 759 + 452 + 355 + 263 diodes
   * - detailed route
     - 3,553 s (12 threads)
     - 0 violations after 28 iterations; 149 antenna nets
   * - final views, GDS
     - 88 s
     -
   * - ``eco1``: extraction, electrical, hold
     - about 3 min
     - see below
   * - ``eco1``: whole-block route
     - 4,206 s (global route, antenna repair, 29 detailed iterations)
     - 0 violations; 138 antenna nets
   * - ``eco``: extraction, electrical, hold
     - about 3 min
     - see below
   * - ``eco``: route of the changed nets
     - stopped after 2 iterations (about 15 min)
     - 16,353 violations after iteration 0, 13,704 after iteration 1

The repair stage
----------------

.. list-table:: ``ECO:`` lines of ``build/flow/eco1/eco1.log`` and ``build/flow/eco/eco.log``
   :header-rows: 1

   * - Session
     - Round 1 (on the first route)
     - Round 2 (on round 1's route)
   * - electrical, high_rate, ss, maximum RC, before
     - setup +0.087 ns, hold +0.069 ns, 374 slew and 0 load violations
     - setup -2.056 ns, hold -0.203 ns, 793 slew and 11 load violations
   * - repairs
     - 106 nets buffered; ``clk_tap_1_net`` split over 3 clkbuf_16; 40 SRAM
       pins buffered for the antenna rule; 28 clkbuf_8 on slow leaf nets;
       283 new or resized cells
     - 123 nets buffered; no clock net over; 17 SRAM pins; 23 clkbuf_8;
       231 cells
   * - hold at ff, high_rate / low_rate / scan_shift, before
     - -0.029 / +0.040 / +0.040 ns
     - -0.245 / +0.042 / -0.098 ns
   * - hold after, and cells
     - +0.040 ns in each mode, 55 cells
     - +0.041 / +0.042 / +0.042 ns, 138 cells

Cause of round 1's loss. The worst setup path of round 1's route
(high_rate, ss, maximum-RC extraction of ``eco1/ulrx.odb``, a scratch
``report_checks``) runs from ``u_prach.u_group.stage_half[2]_reg`` to
``u_prach.sym_wr_data[0]_reg`` and loses 2.6 ns in one cell: the repeater
``wire20074``, a clkbuf_1 that ``rsz::repair_net_cmd`` chose on placement
estimates in round 1, drives 0.188 pF of routed wire with a slew of 3.44 ns.
The repair sessions allow every buf and clkbuf size, so repeaters as weak as
clkbuf_1 can be chosen. Hold at ff in high_rate moved from +0.040 to -0.245 ns because the whole new
route moved the clock routes and the new clkbuf_8 leaf buffers had no
extracted wires when hold was repaired.

Round 2's route. The route of the 668 changed nets around every other wire
behaved as in r13 (11,885 after the first iteration): 16,353 violations after
iteration 0 and 13,704 after iteration 1, each iteration taking 7 to 8
minutes. It was stopped. The violation types were not tabulated, since the
router writes its report only at the end.

Result. The repair stage did not give a better layout: round 1 routes
clean but leaves the block worse than the first route (setup -2.056 ns,
793 slew misses), and round 2 does not converge. It stays out of the chain.

Sign-off of record
------------------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a
fresh clone of 5ca5256 beside the project (so that the lock is compared),
about 45 minutes. Verdict: SIGNOFF OPEN, 26 checks pass; open (all on the
pending list): antenna, clocks, electrical. Slack passes for the first time
in a record: the hold miss at ff of r12 is gone. ``runs/signoff.csv`` is
this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (this machine, first route)
     - r12 (earlier machine, first route)
   * - setup, high_rate ss / tt / ff
     - +0.088 / +4.042 / +4.802 ns
     - +0.233 / +4.294 / +4.931 ns
   * - setup, low_rate ss / tt / ff
     - +7.143 / +8.884 / +9.093 ns
     - +7.066 / +8.916 / +9.125 ns
   * - setup, scan_shift ss / tt / ff
     - +7.440 / +9.892 / +10.972 ns
     - +7.355 / +9.887 / +10.980 ns
   * - hold, every mode, ss / tt / ff
     - +0.069 / +0.040 / +0.005 ns
     - +0.073 / +0.042 / -0.0105 ns
   * - clock-pin slew at tt
     - 355.22 ps, 224 of 10,938 pins over 150 ps
     - 448.06 ps, 107 pins over
   * - antenna
     - 149 nets, 41 into SRAM pins (worst partial ratio 26,218 on met4 into
       ``u_llr0.u_macro/din0[26]``)
     - 142 nets, 43 into SRAM pins
   * - slew at ss / tt; capacitance
     - 373 / 47 pins over 0.75 ns (worst 1.686 / 1.102 ns at two antenna
       diodes); capacitance: none over
     - 287 / 4 pins; capacitance 2 / 1 pins
   * - router violations, DRC, LVS, routing
     - 0; pass (236 KLayout rules); pass; pass
     - the same
   * - static IR drop
     - 0.048% (0.862 mV, VSS) on 147 mW
     - 0.048% (0.861 mV) on 146.8 mW
   * - die, utilization
     - 3242.54 x 2037.28 um (6,605,962 um2); 45.37% at the floorplan,
       49.77% with the tree, repairs and taps (699,817 um2 of cells,
       65,449 of taps and the SRAMs' 2,467,020, over the 6,494,610 um2 core)
     - 45.33%, 49.75%
   * - cells (sign-off's count, buffers and ties aside)
     - 59,875
     - 59,726
   * - coverage, mutants
     - 98.8% lines, 97.6% branches; 93% all, 100% control
     - the same

Excerpt of the record run's output (lines cut at 100 characters)::

    OPEN  antenna      0 of 1 items passed, 306 s
    OPEN  electrical   22 of 28 items passed, 347 s
    PASS  slack        69 of 69 items passed, 355 s
    PASS  routing      6 of 6 items passed, 1083 s
    PASS  lvs          11 of 11 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1233 s
    OPEN  clocks       24 of 27 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 2024 s
    SIGNOFF OPEN ulrx (not signed off): 26 passed; open: antenna, clocks, electrical; not applicable: fr

and of ``make clock-report-final`` in the same clone::

    Insertion from pll_clk (high_rate, ss_100C_1v60), latest pin cfg\[414\]_reg/CLK
      port to gate                                    0.328 ns
      gate to OR                                      0.479 ns
      OR to scan multiplexer                          0.204 ns
      port to scan multiplexer output                 1.012 ns  budget 1.27
      scan multiplexer to trunk end                   2.840 ns  budget 1.36
      trunk end to leaf pin                           2.546 ns  budget 0.38
      insertion from pll_clk                          6.398 ns  limit 3.500  MISS
      core skew from pll_clk                          0.780 ns  limit 0.600  MISS
      llr_clk port less LLR registers                -0.027 ns
    Skew in smp_clk                                   0.507 ns  limit 0.500  MISS
    Skew in apb_clk                                   0.834 ns  limit 0.500  MISS
    Skew in scan_clk                                  1.355 ns  limit 0.500  MISS

The other steps of ``make signoff`` in the same clone: scan-check PASS (8
chains, every planted fault caught), scan-sim PASS (8 chains shifted in
196 s), reset-xsim PASS (the power-up without reset fails as it must),
check-floorplan PASS, views PASS (25 views). clock-report-final misses its
limits, so ``make signoff`` ended with ``signoff: open: clock-report-final``:

.. list-table:: ``make clock-report-final`` (routed, the kit's nominal extraction, ss)
   :header-rows: 1

   * - Figure
     - r15
     - r12
   * - insertion from pll_clk / ref_clk (limit 3.5 ns)
     - 6.398 / 6.427 ns
     - 6.635 / 6.533 ns
   * - of that: port to scan multiplexer, trunk, trunk end to leaf
     - 1.012, 2.840, 2.546 ns
     - \-, 3.531, 1.959 ns
   * - core skew (limit 0.6 ns)
     - 0.780 ns
     - 0.957 ns
   * - skew in smp_clk, apb_clk, scan_clk (limit 0.5 ns)
     - 0.507, 0.834, 1.355 ns
     - 0.367, 1.052, 1.716 ns
   * - shortest SRAM clock phases, high / low, ss / tt / ff
     - 5.242 / 6.415, 5.806 / 6.469, 6.074 / 6.451 ns
     - 5.264 / 6.495, 5.836 / 6.497, 6.104 / 6.458 ns

The clock report's own slack table, on the kit's one nominal extraction,
reads hold at ff as -0.049 ns where the sign-off, on its own extraction of
each corner, reads +0.005 ns; the sign-off's figure is the one of record.

What is open
------------

- Antenna (149 nets), clock-pin slew at tt (224 pins), slew at ss and tt
  (373 and 47 pins): each needs repairs on the routed wires, and the repair
  stage does not yet give a layout that is better than the one it starts
  from. Next, in order: repeaters of buf_4 and up only (the clkbuf_1 of
  this run), new cells legalized off the kept met1 and met2 shapes or the
  new wiring spliced in from a scratch session, so that a route of the
  changed nets converges; and a buffer at each SRAM input pin before the
  first route, which would take the 41 SRAM antenna nets and the slowest
  nets off the repair list.
- The clock report's limits: a tree with fewer levels (r14's analysis).
- The first route is clean on this machine kind at up to 64 iterations;
  its setup margin at ss in high_rate is thin (+0.088 ns).
