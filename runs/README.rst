Runs
====

One row for each run that decided something. Slack is the worst setup slack
at ss_100C_1v60 in high_rate / low_rate / scan_shift, hold the worst hold
slack in high_rate. Area is the standard-cell area and the utilization. A dash
means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_first_placement.rst>`_
     - 6e80592 + working tree
     - placed
     - +1.777 / +8.087 / +7.117
     - 0
     - +0.368
     - \-
     - \-
     - 497,407 um2, 45.0% (46% placed)
   * - `r02 <r02_mapping.rst>`_
     - 6e80592 + working tree
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 485,922 um2
   * - `r03 <r03_ci_two_hypotheses.rst>`_
     - 813adab + working tree
     - placed
     - +1.738 / +8.309 / +7.553
     - 0
     - +0.369
     - \-
     - \-
     - 44.99% (48% placed)
   * - `r04 <r04_one_hypothesis.rst>`_
     - 813adab + working tree
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `r05 <r05_placed_one_hypothesis.rst>`_
     - 6ed6081
     - placed
     - +1.291 / +8.103 / +7.626
     - 0
     - +0.344
     - \-
     - \-
     - 452,947 um2, 44.96% (48% placed)
   * - `r06 <r06_scan_trial.rst>`_
     - 79401b8 on r01
     - stitched
     - +1.702 (high_rate)
     - 0
     - \-
     - \-
     - \-
     - \-

   * - `r07 <r07_first_route.rst>`_
     - working tree at 17:22
     - routed (trial)
     - +3.05 (high_rate, extracted)
     - 0
     - -0.11 (ff)
     - 2,507
     - 7
     - \-
   * - `r08 <r08_make_backend.rst>`_
     - 852b540
     - global route (stopped)
     - +0.362 / +6.673 / +7.629 (after the tree)
     - 0
     - +0.133 (-1.591 scan_shift)
     - 2,425
     - \-
     - \-
   * - `r09 <r09_full_pass.rst>`_
     - 7c0f7a8
     - GDS and sign-off
     - +0.356 / +6.960 / +7.644 (sign-off)
     - 0
     - +0.022 (ff); -0.012 scan_shift ff
     - 0
     - router 0; DRC 0 markers; LVS clean
     - 44.96% at the floorplan

   * - `r10 <r10_closure.rst>`_
     - e607ed8
     - GDS and sign-off; repair stage stopped in its route
     - +0.566 / +8.071 / +7.291 (sign-off)
     - 0
     - -0.061 (worst, every mode and corner)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.37% at the floorplan

   * - `r11 <r11_closure.rst>`_
     - b935ce2
     - GDS and sign-off; rtl passes
     - +0.469 / +7.818 / +9.469 (sign-off)
     - 0
     - -0.027 (worst, every mode and corner)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.33% at the floorplan

   * - `r12 <r12_closure.rst>`_
     - 5c160aa
     - GDS and sign-off; repair stage in the chain tried and taken out
     - +0.233 / +7.066 / +7.355 (sign-off)
     - 0
     - -0.0105 (worst, every mode, ff)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.33% at the floorplan

   * - `r13 <r13_closure.rst>`_
     - e31f0b9
     - repair stage on r12's route, routing only what it changed; out of the chain again (303 nets left unrouted)
     - +0.692 / +7.067 / +7.384 (quick sign-off, without the unrouted nets' wires)
     - 0
     - +0.021 (same)
     - 0
     - router 0; routing: 303 nets open; LVS: 303 opens; DRC: stopped
     - 45.33% at the floorplan
   * - `r14 <r14_closure.rst>`_
     - 92e63ef
     - repair stage routing every data net around the kept clock wires; stopped, not converging
     - +0.379 (high_rate, repair session on the first route's extraction)
     - \-
     - +0.040 (repair sessions, ff)
     - 0
     - first route: 12 router violations; repair route: 2,103 at best after 25 iterations
     - \-

   * - `r15 <r15_closure.rst>`_
     - 5ca5256
     - repair stage in two rounds (whole new route, then changed nets); round 1 clean but worse, round 2 not
       converging; out of the chain; record on the first route
     - +0.088 / +7.143 / +7.440 (sign-off)
     - 0
     - +0.005 (worst, every mode, ff)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.37% at the floorplan

   * - `r16 <r16_closure.rst>`_
     - d3e1cd5
     - buffers at the SRAM input pins and at diode stacks before the first route, wider repair margins; an
       antenna round on the routed wires with a second route of the whole block, in the chain; record on it
     - +0.190 / +7.137 / +7.386 (sign-off)
     - 0
     - +0.015 (worst, every mode, ff)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.37% at the floorplan

   * - `r17 <r17_closure.rst>`_
     - 07a6873
     - clock leaves gathered on their sinks; the antenna round sizes cells, repairs hold at ss and ties SRAM pins
       on the first route's extracted wires; clock-pin slew passes, hold misses on APB hops
     - +0.340 / +7.000 / +7.457 (sign-off)
     - 0
     - -0.041 (worst, scan_shift, ff)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.37% at the floorplan

   * - `r18 <r18_closure.rst>`_
     - 67010bc
     - new machine, rebuilt from synthesis; final repair round on the second route's extracted wires (hold per
       mode and corner, wire buffers, diodes in rounds); hold and antennas pass, slew at ss open
     - +0.418 / +7.150 / +7.385 (sign-off)
     - 0
     - +0.038 (worst, scan_shift, ff)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.35% at the floorplan
   * - `r19 <r19_closure.rst>`_
     - e5f1962
     - r18's stages to the antenna round; final repair round with clock-net splits, data-net buffers and the
       port registers' clock brought back, each routed and extracted before the hold repair; SIGNOFF PASS
     - +0.395 / +7.146 / +7.387 (sign-off)
     - 0
     - +0.043 (worst, scan_shift, ff)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.35% at the floorplan, 50.24% placed
   * - `r20 <r20_tree_trials.rst>`_
     - a43dd3e
     - budget trees A, B and C after the tree; C after the hold stage and global route (insertion 4.767 ns,
       core skew 0.441 ns, skews 0.255 / 0.333 / 0.441 ns)
     - -0.145 / +6.509 / +7.136 (C, global route, clock report)
     - -0.257
     - +0.321
     - 0
     - \-
     - \-
   * - `r21 <r21_signoff.rst>`_
     - 86708fd
     - every stage rebuilt on a new machine with the Makefile's defaults; antenna buffer step and ECO stage;
       SIGNOFF PASS
     - +0.195 / +6.891 / +7.102 (sign-off)
     - 0
     - +0.052 (worst)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.35% at the floorplan, 50.19% placed
   * - `r22 <r22_release.rst>`_
     - ca0df89 / 9256116
     - release 1.1: every stage from synthesis in an empty build folder; final repair round fixed for FIRM cells
       (ca0df89) and resumed in the same folder; views committed (9256116); SIGNOFF FAIL (electrical, two nets)
     - +0.509 / +7.071 / +7.269 (sign-off)
     - 0
     - +0.043 (worst)
     - 0
     - router 0; DRC: pass (0 markers); LVS: pass
     - 45.36% at the floorplan, 50.23% placed

   * - `r23 <r23_front_end.rst>`_
     - bbf20e5
     - grt: four-NAND clock front end and the budget tree in the chain; two chains in two folders gave the same files
       from synthesis to global route
     - -0.216 / +4.399 / +4.399 (global route)
     - -0.718
     - +0.025 (worst, ff)
     - 0
     - \-
     - \-
   * - `r24 <r24_signoff.rst>`_
     - fc67cb1 (layout inputs of 306e81d)
     - signoff: the budget tree routed, SIGNOFF FAIL on electrical (slew 0.945 ns on the spoke to the farthest
       region); clock report misses insertion (4.222 ns), core skew (0.669 ns) and scan_clk skew (0.845 ns)
     - +0.493 / +4.310 / +4.310
     - 0
     - +0.068 (worst, ff)
     - 0
     - 0
     - 688,052 um2, 49.59%
   * - `r25 <r25_demod_layout.rst>`_
     - 45bc9c7 (layout inputs of 5030c26; chain from bdd6e8e)
     - signoff: the demodulator fixes and the spoke repeaters routed, SIGNOFF PASS; clock report misses insertion
       (4.738 ns), core skew (0.684 ns) and scan_clk skew (0.709 ns)
     - +0.532 / +3.867 / +3.867
     - 0
     - +0.030 (worst, ff)
     - 0
     - 0
     - 687,302 um2, 49.58%
   * - `r26 <r26_clock_eco.rst>`_
     - 256cdd7 (layout inputs of 901422a; r25's stages through the final repair round)
     - signoff: r25 with the clock ECO and the clock-pin stage, SIGNOFF PASS, 30 checks passed; not applicable: frozen, levels, faults, record; clock report misses insertion
       (4.185 ns) only; core skew 0.434 ns, scan_clk skew 0.435 ns
     - +0.685 / +3.855 / +3.855
     - 0
     - +0.052 (worst, ff)
     - 0
     - 0
     - 686,597 um2, 49.57%

The sign-off's own record of figures, ``signoff.csv``, was written by the
sign-off run of r26 (``signoff run signoff/ulrx.toml -j 12 --record`` at
256cdd7, in the run of record's build folder).
