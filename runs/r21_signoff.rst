r21: the chain on a new machine, with an antenna buffer step and an ECO stage
============================================================================

A new machine with an empty stage cache. Every stage ran again from synthesis
with the Makefile's defaults (8 threads; the detailed routes on 12), on a clean
clone of c80e6fa: the stitch ends each chain on a named flop (1e445ca), and the
repair stage that no chain ran is gone (c80e6fa). The planned clock tree
(``flow/cts.tcl``) is the tree of record; the budget trees of r20 ran beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it left
   * - synthesis to stitch
     - 75 s synthesis, 690 s global placement, 135 s stitch
     - 8 chains of 1,364 or 1,365 flops, 3 lockup latches, ending on the eight
       named flops
   * - clock tree, scan_shift hold
     - 475 s, 52 s
     - 118 groups, 27 taps, 1,605 delay cells; clock report after hold:
       insertion 7.127 ns from the clock source, core skew 0.945 ns
   * - global route
     - 667 s
     - no overflow; setup -0.069 ns at ss in high_rate on its own estimates
   * - first detailed route
     - 1,743 s
     - 0 violations
   * - antenna round
     - 1,642 s
     -
   * - final repair round
     - 2,880 s (first run), 3,380 s (with the antenna buffer step)
     - 2 clock nets split, 20 data nets buffered on the wire, no port register
       moved; setup +0.161 ns, hold +0.219 ns at ss in high_rate on the
       extracted wires
   * - ECO
     - about 8 minutes
     - 2 SRAM outputs buffered
   * - final views
     - 86 s
     -

Sign-off misses and their fixes
-------------------------------

The first ``make signoff`` (clean clone of c80e6fa) gave SIGNOFF FAIL with 27
checks passed; failed: antenna and electrical.

- Antenna: ``llr_rd_addr[15]`` into ``u_demod.u_llr.ro_addr[6]_reg/SCD``, met1
  side-area ratio 1,145.07 (at most 400). The final repair round had given the
  net a diode in each of its three rounds, and the ratio did not move, because
  the router reached the diodes on another layer. Fix (2f62d70): a gate that
  the diode rounds leave over the rule gets a buf_8 beside it, and its net is
  routed again. A trial of that step on the failed database left 0 nets over
  the rule and 0 router violations.
- Electrical: ``u_acc1.u_macro/dout1[23]`` drove 28.16 fF at ss (the views'
  limit is 27.56 fF). The repair round works on slew, and nothing in the chain
  checked an SRAM output's capacitance. Fix (cad0dc7): the ECO stage
  (``make eco``, ``flow/eco.tcl``) extracts the route again, buffers every SRAM
  output over 95% of its limit and routes the changed nets.

The second ``make signoff`` (clean clone of cad0dc7) gave SIGNOFF FAIL with 28
checks passed; failed: electrical. The ECO had buffered
``u_acc1.u_macro/dout1[23]`` and ``u_fft_bank1.u_macro/dout1[0]``, but the second
now drove 31.63 fF at ss: the buffer took the loads and left the net's diode,
90 um from the pin, on the SRAM's side. Fix (86708fd): the diodes go with the
loads. The third run is the sign-off of record below.

Clock report
------------

``make clock-report-final`` on main (the clock report of 81fecdc and after,
which counts insertion from the port), on the layout of the second run. The ECO
changes no clock net, and the third run's own clock report gives the same
figures (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r19
     - Limit
   * - insertion from pll_clk (from the port; latency from the source)
     - 6.685 (7.060)
     - (6.926)
     - 3.5
   * - insertion from ref_clk
     - 6.677 (7.059)
     - (6.963)
     - 3.5
   * - core skew from pll_clk / ref_clk
     - 1.388 / 1.389
     - 1.240 / 1.240
     - 0.6
   * - skew in smp_clk / apb_clk / scan_clk
     - 0.386 / 1.329 / 2.393
     - 0.563 / 0.863 / 1.832
     - 0.5
   * - shortest SRAM clock high / low phase, ss
     - 5.178 / 6.387
     - 5.216 / 6.380
     - reported
   * - the same, tt
     - 5.768 / 6.455
     - 5.787 / 6.443
     - reported
   * - the same, ff
     - 6.047 / 6.443
     - 6.061 / 6.436
     - reported

All figures in ns, ss_100C_1v60 unless named. Of the 1.332 ns that the high
phase loses against half a period at ss (at ``u_acc2.u_macro/clk0``), 0.639 ns
is on-chip variation (half the late less early spread of both edges) and
0.693 ns the rise latency against the fall latency; at tt 0.358 and 0.384 ns,
at ff 0.244 and 0.219 ns. The low phase loses 0.123 ns at ss: 0.616 ns of
variation, less 0.493 ns by which the fall is later than the rise.

Sign-off of record
------------------

``make signoff SIGNOFF_ARGS=--record`` with the Makefile's defaults on a clean
clone of 86708fd, the stages up to the final repair round restored from this
machine's cache by the hash of their inputs (made on this machine by the runs
above), the ECO stage and the final views made again. ``signoff run`` gave
**SIGNOFF PASS**, 29 checks pass; not applicable: frozen, rebuilt, levels,
faults, record.

- Setup ss / tt / ff: high_rate +0.195 / +3.916 / +4.766; low_rate
  +6.891 / +8.934 / +9.134; scan_shift +7.102 / +9.769 / +10.932 ns.
- Hold ss / tt / ff: high_rate +0.227 / +0.084 / +0.052; low_rate
  +0.227 / +0.084 / +0.052; scan_shift +0.225 / +0.084 / +0.052 ns.
- Electrical: no pin over its slew or capacitance limit at ss, tt or ff.
  Antenna: no net over the rule. Router violations 0, DRC
  markers 0, LVS pass.
- Clock-pin slew at tt: worst 142.2 ps (limit 150).
  Port-register skew: worst 0.589 ns (scan_clk, limit 1.2).
- IR drop 0.048% (0.861 mV) on 150.4 mW.
- Die 3242.54 x 2037.28 um; 76,420 placed cells,
  726,898 um2, 50.19% placed; 59,813 logic cells;
  wire 3,313,849 um.

The project's steps of the same ``make signoff``: scan-check pass (8 chains of
1,364 or 1,365 flops, 3 lockup latches, every planted fault caught), scan-sim
pass (8 chains shifted in 171 s, the cut chain caught), reset-xsim pass (a
power-up without reset fails as it must), check-floorplan pass, views pass (all 25 written); the clock
report (``make clock-report-final``) misses six limits with the figures of the
table above. The layout has 2,141 clock buffers of the planned tree, 1,605
balance delay cells and 214 clock gates.

``runs/signoff.csv`` was written by this run.

Not done
--------

- The release run of a clean checkout with an empty build folder was not made.
- The SRAM outputs are checked for capacitance by the ECO stage only; other
  drivers rely on the repairs of the earlier stages.
