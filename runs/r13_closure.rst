r13: the repair stage routing only what it changed
=================================================

``make eco`` and ``make finish`` in the working copy with ``NUM_THREADS=8``
on r12's routed block (``build/flow/drt/ulrx.odb``, restored from the stage
cache: the RTL, synthesis, placement, tree and first route are r12's,
commit 5c160aa), with the final views reading the repair stage's database
(commits 07b71c6 to e31f0b9). A quick sign-off of that layout
(``signoff run signoff/ulrx.toml --only antenna,slack,clocks,electrical``)
set the pending rows, and a sign-off of record started in a fresh clone of
e31f0b9 whose stages all came back from the stage cache. That run found 303
nets without a wire (below) and was stopped during DRC. The stage is out of
the chain again, so the layout of record stays r12's, with r12's pending
rows and ``signoff.csv``.

Changes and their causes
------------------------

- Repair stage (``flow/eco.tcl``, ``flow/eco.mk``). r12 took every wire off
  after the repair and routed the block again; that moved the clock routes and
  hold at ff fell from -0.0105 to -0.129 ns. Routing only the changed nets had
  not converged in r09 to r11 (about 500 to 600 nets, with the fill in place
  and the changed cells in rows whose lower tracks the first route had used
  up). The stage now routes only the nets of new cells, with the decap and
  filler cells taken out for the repair (between the first route's decap
  cells no new cell could be legalized, ``DPL-0036``) and put back before the
  route, and the other cells locked. It keeps every other wire, the clock
  routes among them. It runs two rounds; the first buffers the SRAM pins over
  the antenna rule and the slow clock pins, the second repairs hold on the
  first one's extracted routes. Diodes go on in rounds of their own.
- Antennas at SRAM pins (43 nets in r12, worst partial ratio 24,951 on met4
  against at most about 11,600 with diodes): a buf_8 just outside the macro
  edge at each such pin, 9 to 43 um from it (trial). Its output diffusion
  protects the stub into the pin and its input gate takes the long wire.
- Clock nets over the slew limit get the trunk's rule and a new route on
  met3 to met5 (one net, ``clk_tap_5_net``). This did not work (below).
- The final views read ``build/flow/eco/ulrx.odb`` in e31f0b9, and
  ``build/flow/drt/ulrx.odb`` again after it.

The repair stage
----------------

``make eco`` took 4,258 s. Its sessions (``build/flow/eco/eco.log``; the
lines starting ``ECO:``):

.. list-table:: Round 1, on r12's detailed route
   :header-rows: 1

   * - Session
     - Found
     - Did
   * - electrical, high_rate, ss, maximum-RC extraction
     - setup +0.233 ns, hold +0.071 ns, 286 slew and 2 load violations; 120
       nets over the slew limit less 5% or the load limit; 1 clock net over
       (clk_tap_5_net); 41 SRAM pins over the antenna rule; 17 leaf nets with
       clock pins over 0.22 ns
     - 270 new cells (buf_8 at the drivers and repeaters, 41 buf_8 at SRAM
       pins, 17 clkbuf_8); the clock net got the trunk's rule
   * - route
     - 270 cells, 449 nets
     - violations after each iteration: 446, 211, 167, 59, 55, 54, 23, 1, 0
   * - antenna round 1
     - 97 nets over the rule
     - 210 diodes on 114 nets; violations 1,229, 135, 104, 16, 0
   * - antenna round 2
     - 14 nets over the rule
     - 43 diodes on 19 nets; violations 220, 6, 2, 0

.. list-table:: Round 2, on round 1's route
   :header-rows: 1

   * - Session
     - Found
     - Did
   * - electrical, high_rate, ss
     - setup +0.683 ns, 26 slew violations; 5 data nets over; the clock net
       over already has the rule
     - 8 new cells
   * - hold, high_rate, ff, minimum-RC extraction
     - worst -0.028 ns
     - 25 hold buffers, worst +0.022 ns after (margin 0.02 ns)
   * - hold, low_rate and scan_shift, ff
     - worst +0.022 ns
     - none
   * - route
     - 33 cells, 63 nets
     - violations 23, 10, 10, 0
   * - antenna round 1
     - 3 nets over the rule
     - 13 diodes on 3 nets; violations 22, 4, 1, 0
   * - antenna round 2
     - none
     -

The final stage took 170 s; its antenna check finds no net over the rule.
None of the routes above routed the nets that the repair sessions had made
(next section), so the router's violation counts leave them out.

What did not work. ``clk_tap_5_net`` is a clkbuf_16 driving 10 delay cells,
a group buffer and diodes spread over 1.47 x 1.00 mm (0.53 pF of wire, 0.56 pF
in all, maximum-RC extraction). Its loads see 0.85 ns at ss. A trial route of
that net alone on met3 to met5 with the trunk's rule (on the round-1 trial
database) gave 0.84 ns: the wire's capacitance, not its resistance, sets the
edge. Splitting its loads over buffers would fix the slew but moves the
balance points below it, and hold at ff keeps only 0.007 ns; that needs its
own hold round, which did not fit into this run.

Sign-off of the first run, and the unrouted nets
-------------------------------------------------

The quick sign-off (signoff 1.6d, 12 jobs, all three modes and corners) on
the working copy at e31f0b9's layout: antenna, slack and clocks met with
nothing under their pending rows, electrical open on one item in each mode.

.. list-table:: Quick sign-off (``build/signoff_r13q``)
   :header-rows: 1

   * - Figure
     - First repair-stage layout
     - r12 (layout of record)
   * - setup slack, high_rate ss / tt / ff
     - +0.692 / +4.282 / +4.923 ns
     - +0.233 / +4.294 / +4.931 ns
   * - hold slack, every mode, ss / tt / ff
     - +0.113 / +0.063 / +0.021 ns
     - +0.073 / +0.042 / -0.0105 ns
   * - clock-pin slew at tt
     - 141.1 ps (limit 150)
     - 448.1 ps, 107 pins over
   * - slew over 0.75 ns at ss / tt
     - 18 / 0 pins, all on clk_tap_5_net, worst 0.838 ns
     - 287 / 4 pins
   * - load over the limit
     - none
     - 2 pins at ss, 1 at tt
   * - antenna
     - met
     - 142 nets

The sign-off of record on the same layout then failed three checks that the
quick one had not run:

- routing: ``303 of 72742 signal nets open``, for instance ``net19736
  (wire19736/X on li1 at 729.320 975.773 um does not reach place14394/A)``;
- parasitics: ``303 of 72737 loaded nets have no or partial parasitics
  (unrouted or open?): eco_drive_net19692, net19693, ...`` at each corner;
- lvs: ``303 opens``.

Every one of these nets was made by a repair session (the buffers at drivers,
the repeaters, the SRAM-pin and clock buffers, the hold buffers). Read back
from the stage's database, each has neither a wire nor a route guide: the
route session's incremental global route held only the nets that existed
when it began with a wire, marked their cells' nets, and left the new nets
out, and the detailed router, which reported no violation, never saw them.
The figures of the quick sign-off above therefore leave out the wires of
those nets, and the timing ones do not stand for a routed layout. The other
checks of the record run that finished passed (lock, design, size,
structure, bench, equiv, coverage, crossings, placement, antenna, slack,
grid, corners, macros, gatesim, power, clocks, constrained, exceptions, sdc,
mutants, ir, rtl), electrical was open as above, and DRC was stopped. The own
steps in that clone passed (scan-check, scan-sim, reset-xsim,
check-floorplan, views with 25 views); clock-report-final missed its six
limits (insertion 6.566 / 6.460 ns, core skew 0.903 ns, apb_clk 1.036 ns,
scan_clk 1.711 ns).

Fix (commit after e31f0b9): the route session takes each net without a wire
down and makes it again with the same pins after ``global_route
-start_incremental``, so that the router holds and marks it, and each route
ends with a check that every signal net of two pins or more has a wire
(``FLW-0024``). The check fails on the first run's database with the same
303 nets and passes on r12's first detailed route.

Second run: the new nets routed
--------------------------------

``make eco`` again with the fix (commit 588f55d), started at once; the first
round's electrical session found and did the same as in the first run (120
nets, 1 clock net, 41 SRAM pins, 17 leaf nets, 270 new cells). Its route
session took 449 nets off and made 270 of them again, and the detailed route
then had these violations after its first iterations:

.. list-table:: Round 1 route of the second run (``build/flow/eco/eco.log``)
   :header-rows: 1

   * - Iteration
     - Violations
     - met1 shorts
     - met2 shorts
     - met1 / met2 spacing
   * - 0
     - 11,885
     -
     -
     -
   * - 1
     - 9,445
     - 4,151
     - 3,192
     - 521 / 815
   * - 2
     - 8,679
     - 3,872
     - 2,973
     - 527 / 734

Each iteration took about 8 minutes. This is the picture of r09 to r11: once
the new cells' nets are really routed, they short the wires that stay, on
met1 and met2 where the new cells stand, and the count falls by about 8% an
iteration. The run was stopped at the end of the session, before the route
could converge or fail, so the stage's layout has no clean route yet, and the
first run's clean route and quick sign-off above hold only without those
nets.

What this leaves for the next attempt: the new cells must stand where no kept
wire crosses their pins (a legalization that avoids the kept met1 and met2
shapes), or the kept wires must be held as fixed shapes while only the new
nets are routed (the nets made special in a scratch session, and the new
wiring spliced back), or the whole block is routed again with the clock nets'
wires held, so that the tree keeps its timing (r12 routed the whole block in
69 minutes of router time, but moved the clock routes).
