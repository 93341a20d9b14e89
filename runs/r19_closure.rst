r19: slow nets split on extracted wires before the hold repair
==============================================================

The same machine and stage cache as r18: every stage up to the antenna round
came back from the cache by the hash of its inputs, and only the final repair
round (``make fix``, ``flow/fix.tcl``) ran again, four times. The sign-off of
record ran on a clean clone of e5f1962.

Cause read on r18's layout
--------------------------

r18 signed off 118 pins over the 0.75 ns slew limit at ss on five nets. An
OpenSTA session on r18's final database with sign-off's ss parasitics
(``report_net``, pin slews) gave:

- ``clk_tap_5_net``: driven by ``clk_tap_5`` (clkbuf_16) with 0.941 ns at its
  own output and 0.948 ns at the farthest load, for 0.624 to 0.629 pF, of
  which 0.542 pF is wire and 62 pins are diodes (33 from the global route's
  antenna repair, 29 from the antenna round). Its ten gate loads (balance
  delay cells, one clock gate, three clkbuf_2) lie from (1702, 83) to
  (3119, 480) and (2839, 1089) um, around the tap at (2432, 717). The edge is
  slow at the driver, so the driver's load, not the wire's resistance, sets
  it.
- ``clknet_0_clk_group_1_net``: clkbuf_16 with 0.821 ns at its output for
  0.524 to 0.547 pF (26 clkbuf_16 inputs, 0.182 to 0.205 pF; 0.342 pF of
  wire). ``clknet_0_clk_group_89_net``: 0.808 ns for 0.529 to 0.538 pF.
- ``net14760``: buf_12 with 0.321 ns at its output and 0.824 ns at its one
  load: a long wire.

So each clock net needs its load halved, and the final repair round must
see where the arrival then moves before it repairs hold; r18's first run of
the round split the same nets in its route session, on estimated wires, and
signed off hold at -0.083 ns.

Runs of the final repair round
------------------------------

1. Split session (``FIX_STEP=split``) ahead of the hold sessions, with a
   route and a new extraction after it. It stopped at once: the check for a
   buffer driver counted the cell's pins, and a clkbuf_16 has six with its
   supplies, so every clock net was left. Fixed to test the cell's name.
2. The splits ran (``clk_tap_5_net`` 36 and 36 pins, estimated 0.327 and
   0.286 pF of 0.503; ``clknet_0__049615_``, ``clknet_0_clk_group_89_net``
   and ``clknet_0_clk_group_1_net`` likewise) and routed clean, and the hold
   sessions repaired on the new extraction (scan_shift at ff -0.113 ns before,
   +0.050 ns after, 99 buffers). The route session then stopped with FLW-0024:
   ``net22184``, between the ff hold session's buffer and a scan_shift hold
   buffer, had no wire. A scratch session on the route session's input showed
   that the incremental global route rerouted 91 of the 198 changed nets and
   left ``net22184`` without a guide, and took up the same net when it was
   made anew with its pins. The route session now does that for any changed
   net left without a global route, and stops if one remains.
3. Complete (3,469 s). A quick sign-off (``signoff run signoff/ulrx.toml
   --only slack,antenna,electrical,clocks``) on ``make finish``: slew 5 pins
   over at ss (``place9807/A`` and its four diodes, 0.869 ns), antenna, slack
   pass (setup +0.364 ns, hold +0.045 ns), clocks fail::

       fail port_skew/high_rate/ss_100C_1v60/pll_clk: 0.64088 ns (at most 0.5), u_demod.llr_tdata[19]_reg/CLK at 5.74, mean 6.381; 35 of 40 port registers over

   Causes: the LLR output registers hang under ``clk_tap_5_net`` (through
   ``clk_delay_8316960``, ``clk_delay_97617853`` and the clock gate
   ``_100787_``), and the lighter load on the split driver, with the sharper
   edge into the clkbuf_2 delay cells below it, brought them earlier, while
   the core's mean arrival stayed. ``place9807``'s net is the output of the
   driver buffer that the split session put on ``net16703``: its one gate load
   and four diodes counted as five loads, so it took a buf_8 at the driver,
   943 um from the load, in place of a buffer on the wire.
4. Two changes: a port session (``FIX_STEP=ports``) after the split's
   extraction, which brings the port registers' clock back to where it was
   before the split by the size of the balance delay cell above them, then
   routes and extracts again; and diodes do not count as loads when a data
   net is sorted. This run (4,242 s) is the one of record. Its lines::

    Final repair high_rate before: ss setup 0.406 ns, hold 0.289 ns
    Final repair: clock net clk_tap_5_net split, 36 and 36 pins on clk_tap_5 and clk_tap_5_split, estimated 0.327 and 0.286 pF of 0.503
    Final repair: clock net clknet_0__049615_ split, 11 and 11 pins on clkbuf_0__049615_ and clkbuf_0__049615__split, estimated 0.168 and 0.158 pF of 0.281
    Final repair: clock net clknet_0_clk_group_89_net split, 4 and 6 pins on clkbuf_0_clk_group_89_net and clkbuf_0_clk_group_89_net_split, estimated 0.147 and 0.139 pF of 0.265
    Final repair: clock net clknet_0_clk_group_1_net split, 8 and 18 pins on clkbuf_0_clk_group_1_net and clkbuf_0_clk_group_1_net_split, estimated 0.263 and 0.264 pF of 0.472
    Final repair: slow nets at 0.675 ns: 4 clock nets split, 0 data nets buffered at the driver, 28 on the wire, 0 left
    Final repair: 68 nets changed, wires taken off 36 of them
    Final repair high_rate before: ss setup 0.387 ns, hold -0.095 ns
    Final repair: 35 port registers below clk_delay_97617853, mean move 0.434 ns as sky130_fd_sc_hd__clkbuf_2, 0.096 ns as sky130_fd_sc_hd__clkdlybuf4s25_1
    Final repair scan_shift before: ff setup 10.969 ns, hold -0.113 ns
    Final repair scan_shift after: ff setup 10.969 ns, hold 0.050 ns
    Final repair: scan_shift hold at ss tt ff, 96 buffers added
    Final repair: high_rate hold at ff, 1 buffers added
    Final repair: high_rate hold at tt, 0 buffers added
    Final repair high_rate before: ss setup 0.387 ns, hold 0.270 ns
    Final repair: 1 slow nets buffered on the wire
    Final repair: 98 cells added or resized
    Final repair: 194 nets changed, wires taken off 1 of them
    Final repair: 1 changed nets without a global route, made anew: net22181
    Final repair: antenna round 1, 30 nets over the rule
    Diodes: 43 diodes on 30 nets; 0 gates need more than the rule allows:
    Final repair: antenna round 2, 1 nets over the rule
    Final repair: antenna round 3, 1 nets over the rule
    Final repair: 0 nets over the antenna rule at the end

   Router violations after each iteration: the split's nets 814, 132, 83,
   12, 11, 11, 0; the port session's two nets 0; the changed nets 263, 102,
   133, 79, 71, 71, 7, 7, 2, 0; the first antenna round's 30 nets 2,161, 820,
   755, 459, 406, 406, 382, 350, 327, 284, 127, 71, 43, 43, 8, 1, 0; the
   second 23, 4, 4, 0; the third 4, 0. The quick sign-off on its ``make
   finish`` passed slack (setup +0.395 ns, hold +0.043 ns), antenna, clocks
   (port-register skew at pll_clk 0.325 ns at ss) and electrical but for the
   three slew rows of ``signoff/pending``, under which nothing failed any
   more; they were removed (commit e5f1962).

Sign-off of record
------------------

``make signoff NUM_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of e5f1962 beside the project, every stage but the sign-off
coming back from the stage cache by the hash of its inputs (the final repair
round and the final views from the runs above on main). Verdict: SIGNOFF
PASS, 29 checks pass; not applicable: frozen, rebuilt, levels, faults,
record. ``runs/signoff.csv`` is this run's. After the record, the seven
clock-report rows of ``signoff/pending`` took this record's clock report
figures (text only), and a comment of ``flow/fix.tcl`` that gave a wrong
figure (0.16 ns for the port registers' move, which the port session reads
as 0.434 ns) was corrected; that comment changes the final repair round's
input hash, so a ``make`` on main runs that stage again.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r18
   * - setup, high_rate ss / tt / ff
     - +0.395 / +4.249 / +4.761 ns
     - +0.418 / +4.286 / +4.764 ns
   * - setup, low_rate ss / tt / ff
     - +7.146 / +8.952 / +9.144 ns
     - +7.150 / +8.953 / +9.144 ns
   * - setup, scan_shift ss / tt / ff
     - +7.387 / +9.876 / +10.970 ns
     - +7.385 / +9.875 / +10.969 ns
   * - hold, high_rate and low_rate ss / tt / ff
     - +0.268 / +0.130 / +0.049 ns
     - +0.290 / +0.121 / +0.041 ns
   * - hold, scan_shift ss / tt / ff
     - +0.168 / +0.093 / +0.043 ns
     - +0.147 / +0.088 / +0.038 ns
   * - clock-pin slew at tt; port-register skew
     - pass in every mode, worst 139.0 ps; worst 0.494 ns (scan_clk, limit
       1.2), 0.325 ns at pll_clk (limit 0.5)
     - pass, worst 138.1 ps; worst 0.482 ns
   * - antenna
     - no net over
     - no net over
   * - slew over 0.75 ns at ss / tt / ff; capacitance
     - 0 / 0 / 0; none over
     - 118 / 0 / 0 pins on five nets; none over
   * - router violations, DRC, LVS, routing
     - 0; pass; pass; pass
     - the same
   * - static IR drop
     - 0.048% (0.861 mV) on 150.5 mW (SRAMs 91.0 mW, estimates)
     - the same
   * - die, utilization
     - 3242.54 x 2037.28 um (6,605,962 um2); 45.35% at the floorplan,
       50.24% placed (730,153 um2 of cells)
     - the same die; 45.35%, 50.22%
   * - cells (sign-off's count, buffers and ties aside); placed cells
     - 59,775; 76,485
     - 59,775; 76,419
   * - wire length
     - 3,318,845 um
     - 3,318,743 um
   * - bench, gatesim, coverage, mutants, rtl
     - 18 of 18, 22 of 22; 98.8% lines, 97.6% branches; 93% all, 100%
       control; rtl pass
     - the same

Excerpt of the record run's output::

    PASS  electrical   28 of 28 items passed, 810 s
    PASS  slack        69 of 69 items passed, 812 s
    PASS  antenna      1 of 1 items passed, 160 s
    PASS  clocks       27 of 27 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 2279 s
    SIGNOFF PASS ulrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of ``make clock-report-final`` in the same clone::

      port to scan multiplexer output                 1.059 ns  budget 1.27
      scan multiplexer to trunk end                   3.538 ns  budget 1.36
      trunk end to leaf pin                           2.329 ns  budget 0.38
      insertion from pll_clk                          6.926 ns  limit 3.500  MISS
      core skew from pll_clk                          1.240 ns  limit 0.600  MISS
      insertion from ref_clk                          6.963 ns  limit 3.500  MISS
      core skew from ref_clk                          1.240 ns  limit 0.600  MISS
    Skew in smp_clk                                   0.563 ns  limit 0.500  MISS
    Skew in apb_clk                                   0.863 ns  limit 0.500  MISS
    Skew in scan_clk                                  1.832 ns  limit 0.500  MISS
    Shortest phases at the SRAM clock pins, ss_100C_1v60: high 5.216 ns, low 6.380 ns (period 13.021)
    Shortest phases at the SRAM clock pins, tt_025C_1v80: high 5.787 ns, low 6.443 ns (period 13.021)
    Shortest phases at the SRAM clock pins, ff_n40C_1v95: high 6.061 ns, low 6.436 ns (period 13.021)

The other steps of ``make signoff`` in the same clone: scan-check PASS,
scan-sim PASS (8 chains shifted in 180 s), reset-xsim PASS (the power-up
without reset and each reset alone fail as they must), check-floorplan PASS
(utilization 45.35% at the floorplan), views: all 25 written;
clock-report-final misses its 7 limits, so ``make signoff`` ends open on
clock-report-final.

What is open
------------

- The clock report's limits: a tree with fewer levels (r14's analysis), and
  a balance on routed or global-route parasitics. The splits made core skew
  (1.056 to 1.240 ns) and scan_clk skew (1.620 to 1.832 ns) worse; the port
  session restores only the port registers.
- The split is a repair after routing of a tree-stage cause: a trunk tap
  whose loads spread over 1,400 x 1,000 um, and leaf parents that drive up to
  26 clkbuf_16 inputs.
- The port session's candidate sizes left the LLR output registers 0.096 ns
  from their arrival before the split (the next size, clkdlybuf4s50_1, was
  farther); sign-off reads 0.325 ns of port-register skew at pll_clk, within
  its 0.5 ns.
- Not tried: a new tree stage; main's comment change in ``flow/fix.tcl``
  means the final repair round runs again on main; it is expected to give the
  same layout at 12 threads, which was not checked by a run when this record
  was written.
