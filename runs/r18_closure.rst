r18: final repair round on the second route's extracted wires
==============================================================

A new machine, with an empty stage cache: every stage ran again from
synthesis with ``make ant NUM_THREADS=12`` on 8b95b58 (the stages up to the
antenna round are those of r17's scripts; the antenna round's diode
procedure moved into ``flow/diodes.tcl`` without a change of what it does).
Global placement gives another placement on each machine, so the placement,
the scan chains and their chain-end flops differ from r17's; the scan_out
crossing of ``signoff/ulrx.toml`` took the new chain ends (commit bf5ad72).
The new stage, the final repair round (``make fix``, ``flow/fix.tcl``), ran
twice; the sign-off of record ran on a clean clone of 67010bc.

Causes read on r17's layout
---------------------------

- Hold (-0.041 ns at ff in scan_shift, -0.014 ns at tt): the antenna round
  repairs hold on the first route's extracted wires at ss in high_rate, and
  sign-off reads the second route's wires at every corner and mode.
- Slew at ss (33 pins) and antennas (27 nets): on nets that the second route
  made, which the first route's wires did not show.
- A scratch extraction of r17's antenna database with the kit's rules for
  each corner (maximum, nominal, minimum), with the cut layers' resistances
  from the kit's technology LEF, gave sign-off's scan_shift setup and hold
  figures at ss, tt and ff to the picosecond; so the second route's wires can
  be repaired on what sign-off will read.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it left
   * - synthesis to stitch
     - 747 s (global placement 518 s)
     - 8 chains of 1,364 to 1,365 flops, 3 lockup latches
   * - clock tree, scan_shift hold
     - 370 s, 43 s
     -
   * - global route
     - 457 s
     - no overflow; setup -0.542 ns at ss in high_rate on its own estimates
       (``u_fft.u_butterfly.common_high[0]_reg`` to
       ``u_fft.bank0_wr_data[1]_reg/D``, behind a nand2_1 driving 70 fF)
   * - first detailed route
     - 2,389 s
     - 0 violations; 97 nets over the antenna rule (108 in r17)
   * - antenna round
     - 1,577 s
     - on the first route's maximum extraction: setup +0.430 ns and hold
       +0.266 ns at ss (no cell sized for setup, no hold buffer), 94 drivers
       sized for slew (39 nets left over 0.6 ns), 225 diodes on 95 nets, 39
       tie cells; second route 0 violations; 22 nets over the antenna rule
   * - final repair round (second run)
     - 2,629 s
     - see below
   * - final views
     - 84 s
     -

Final repair round, first run (372edf4)
---------------------------------------

The route session ran ``repair_design`` (10% slew, 5% capacitance margin) and
split each net whose input pins stayed over 0.675 ns at ss: with four loads
or more by a copy of its driver on the same input taking the far half of the
loads, with one to three by a buf_8 halfway along. The tool's lines::

    Final repair high_rate before: ss setup 0.406 ns, hold 0.313 ns
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 28 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 27 nets.
    Final repair: clk_tap_5_net split, 36 of 72 loads on fix_split_0 (sky130_fd_sc_hd__clkbuf_16)
    Final repair: clknet_0__049615_ split, 11 of 22 loads on fix_split_8 (sky130_fd_sc_hd__clkbuf_16)
    Final repair: clknet_0_clk_group_89_net split, 5 of 10 loads on fix_split_9 (sky130_fd_sc_hd__clkbuf_16)
    Final repair: clknet_0_clk_group_1_net split, 13 of 26 loads on fix_split_10 (sky130_fd_sc_hd__clkbuf_16)
    Final repair high_rate electrical: ss setup 0.406 ns, hold -0.530 ns
    Final repair high_rate hold: ss setup 0.406 ns, hold 0.051 ns

It routed clean and ended with no net over the antenna rule. A quick
sign-off (``signoff run signoff/ulrx.toml --only
slack,antenna,electrical,clocks``) on its final database:

- antenna: pass (0 nets).
- slack: setup -1.451 ns at ss (``u_fft.bank0_wr_data[15]_reg/D``); hold
  -0.010 ns at ss, -0.073 ns at tt (30 endpoints), -0.083 ns at ff (34
  endpoints), in every mode, on ``u_demod.u_llr`` registers.
- clocks: port-register skew 0.517 ns from pll_clk (limit 0.5), 14 of 40
  ``llr_tdata`` registers over.
- electrical: 24 pins over the slew limit at ss, 13 at tt, 9 at ff, worst
  3.29 ns at ``place14705/A``; 5 pins over their capacitance limit, all
  buffers that ``repair_design`` had added (``wire22090/X`` 177 fF against
  81 fF).

Causes: a net that a repair changes loses its extracted parasitics, so
``repair_design`` sized its new buffers on wire-load models (the EST-0027
line), far too small for the routed wires; the driver copies on a trunk tap,
three leaf parents and ``net22087`` (a clkbuf_1 with four loads) moved the clock arrival of their halves (-0.530 ns of
hold in the session), and the hold repair, at ss only, could not see what
that did at tt and ff. The second run (29b8215) drops ``repair_design`` and
every split; slow data nets of one to three loads keep their buf_8.

Final repair round, second run (29b8215)
----------------------------------------

The tool's lines::

    Final repair scan_shift before: ss setup 7.389 ns, hold -0.032 ns
    Final repair scan_shift before: tt setup 9.877 ns, hold -0.007 ns
    Final repair scan_shift before: ff setup 10.970 ns, hold -0.020 ns
    Final repair scan_shift after: ss setup 7.389 ns, hold 0.165 ns
    Final repair scan_shift after: tt setup 9.877 ns, hold 0.108 ns
    Final repair scan_shift after: ff setup 10.970 ns, hold 0.051 ns
    Final repair: scan_shift hold at ss tt ff, 30 buffers added
    Final repair high_rate before: ff setup 4.764 ns, hold 0.052 ns
    Final repair: high_rate hold at ff, 0 buffers added
    Final repair high_rate before: tt setup 4.304 ns, hold 0.132 ns
    Final repair: high_rate hold at tt, 0 buffers added
    Final repair high_rate before: ss setup 0.406 ns, hold 0.313 ns
    Final repair: slow net clk_tap_5_net has 72 loads, left
    Final repair: slow net u_regs.settings_data\[16\] has 5 loads, left
    Final repair: slow net net10474 has 4 loads, left
    Final repair: slow net net16703 has 5 loads, left
    Final repair: slow net clknet_0__049615_ has 22 loads, left
    Final repair: slow net clknet_0_clk_group_89_net has 10 loads, left
    Final repair: slow net clknet_0_clk_group_1_net has 26 loads, left
    Final repair: 25 slow nets buffered on the wire
    Final repair high_rate hold: ss setup 0.406 ns, hold 0.313 ns
    Final repair: 55 cells added or resized
    Final repair: 109 nets changed, wires taken off 25 of them
    Final repair route changes: every signal net has a wire
    Final repair: antenna round 1, 28 nets over the rule
    Diodes: 53 diodes on 28 nets; 0 gates need more than the rule allows:
    Final repair: antenna round 2, 1 nets over the rule
    Final repair: antenna round 3, 0 nets over the rule
    Final repair: 0 nets over the antenna rule at the end

Router violations after each iteration: the changed nets 921, 163, 157, 82,
82, 32, 32, 20, 20, 12, 1, 1, 0; the first antenna round's 28 nets 2,083,
713, ... 62, 62, 62, 1, ... 0 (22 iterations); the second round's net 32,
16, 10, 10, 0. The first antenna round starts with far more violations than it has
nets it routes; the cause was not read.

Sign-off of record
------------------

``make signoff NUM_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of 67010bc beside the project, every stage but the sign-off
coming back from the stage cache by the hash of its inputs (the final views
too, from ``make finish`` on main). Verdict: SIGNOFF OPEN, 28 checks pass;
open (on the pending list): electrical. ``runs/signoff.csv`` is this run's.
A quick sign-off (slack, antenna, electrical, clocks) on the same final
database before the record set the pending list (commit 67010bc). After
the record, the reasons of the seven clock-report rows took this record's
clock report figures (text only).

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r17
   * - setup, high_rate ss / tt / ff
     - +0.418 / +4.286 / +4.764 ns
     - +0.340 / +3.996 / +4.777 ns
   * - setup, low_rate ss / tt / ff
     - +7.150 / +8.953 / +9.144 ns
     - +7.000 / +8.864 / +9.080 ns
   * - setup, scan_shift ss / tt / ff
     - +7.385 / +9.875 / +10.969 ns
     - +7.457 / +9.905 / +10.980 ns
   * - hold, high_rate and low_rate ss / tt / ff
     - +0.290 / +0.121 / +0.041 ns
     - +0.094 / -0.014 / +0.018 ns
   * - hold, scan_shift ss / tt / ff
     - +0.147 / +0.088 / +0.038 ns
     - -0.012 / -0.014 / -0.041 ns
   * - clock-pin slew at tt; port-register skew
     - pass in every mode, worst 138.1 ps; worst 0.482 ns
     - pass, worst 147.96 ps
   * - antenna
     - no net over
     - 27 nets
   * - slew over 0.75 ns at ss / tt / ff; capacitance
     - 118 / 0 / 0 pins on five nets (worst 0.949 ns on the diodes of
       ``clk_tap_5_net``); none over
     - 33 / 0 / 0 pins; none over
   * - router violations, DRC, LVS, routing
     - 0; pass; pass; pass
     - the same
   * - static IR drop
     - 0.048% (0.861 mV) on 150.5 mW (SRAMs 91.0 mW, estimates)
     - the same
   * - die, utilization
     - 3242.54 x 2037.28 um (6,605,962 um2); 45.35% at the floorplan,
       50.22% with the tree, repairs, buffers, diodes and taps (729,342 um2
       of cells)
     - the same die; 45.37%, 50.19%
   * - cells (sign-off's count, buffers and ties aside); placed cells
     - 59,775; 76,419
     - 59,875; 76,337
   * - wire length
     - 3,318,743 um
     - 3,342,873 um
   * - bench, gatesim, coverage, mutants, rtl
     - 18 of 18, 22 of 22; 98.8% lines, 97.6% branches; 93% all, 100%
       control; rtl pass
     - the same

Excerpt of the record run's output::

    OPEN  electrical   25 of 28 items passed, 328 s
    PASS  slack        69 of 69 items passed, 331 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  clocks       27 of 27 items passed, 669 s
    SIGNOFF OPEN ulrx (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

and of ``make clock-report-final`` in the same clone::

      port to scan multiplexer output                 1.095 ns  budget 1.27
      scan multiplexer to trunk end                   3.537 ns  budget 1.36
      trunk end to leaf pin                           2.328 ns  budget 0.38
      insertion from pll_clk                          6.960 ns  limit 3.500  MISS
      core skew from pll_clk                          1.056 ns  limit 0.600  MISS
      insertion from ref_clk                          6.963 ns  limit 3.500  MISS
      core skew from ref_clk                          1.056 ns  limit 0.600  MISS
    Skew in smp_clk                                   0.563 ns  limit 0.500  MISS
    Skew in apb_clk                                   0.832 ns  limit 0.500  MISS
    Skew in scan_clk                                  1.620 ns  limit 0.500  MISS
    Shortest phases at the SRAM clock pins, ss_100C_1v60: high 5.201 ns, low 6.390 ns (period 13.021)
    Shortest phases at the SRAM clock pins, tt_025C_1v80: high 5.779 ns, low 6.447 ns (period 13.021)
    Shortest phases at the SRAM clock pins, ff_n40C_1v95: high 6.055 ns, low 6.439 ns (period 13.021)

The other steps of ``make signoff`` in the same clone: scan-check PASS,
scan-sim PASS (8 chains shifted in 165 s), reset-xsim PASS (the power-up
without reset and each reset alone fail as they must), check-floorplan PASS
(utilization 45.35% at the floorplan), views: all 25 written;
clock-report-final misses its 7 limits, so ``make signoff`` ends open on
clock-report-final.

What is open
------------

- Slew at ss (118 pins): the trunk tap ``clk_tap_5_net`` (72 loads) and the
  parents of the gathered leaf groups 1 and 89 need their loads cut in the
  tree stage, where the balance is built; two data nets (one buf_12 load,
  one nor2_8 with five loads) need a buffer that the round sizes on
  extracted wires rather than on wire-load models.
- The clock report's limits: a tree with fewer levels (r14's analysis), and
  a balance on routed or global-route parasitics.
