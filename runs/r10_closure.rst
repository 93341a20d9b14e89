r10: closure pass on the changed RTL
=====================================

``make drt`` and then ``make finish`` with ``NUM_THREADS=8`` in the working
copy, from synthesis, on the RTL of 58f56bb (the two demodulator changes after
the freeze) with the synthesis script of fd7d12b, which keeps register names
and state encodings. The sign-off of record ran in a fresh clone of e607ed8
whose build folder was empty, every stage coming back from the stage cache by
the hash of its inputs: ``make signoff-run SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` and, side by side in the same clone, the other steps
of ``make signoff`` (scan-check, scan-sim, reset-xsim, clock-report-final,
check-floorplan, views). A first ``make signoff`` on a clean clone of fa28abe,
the same layout, ran with the pending rows of r09, so its verdict is not
used; its clock report still took the coarse delay cells for sinks (fixed in
9ec11fa). Stage times are from make's output.

Causes and fixes
----------------

Each class of r09's misses was traced before this run, and every fix went in
together:

- Clock trees. Balanced on placement estimates, the gate stage of r09 kept a
  spread of 0.82 ns even in its own model: the first round sized every
  shortfall at 0.38 ns a clkbuf_2, where a clkbuf_2 in a chain gives about
  0.17 ns, and the later rounds added one cell at most. Extracted, the error
  of the estimate itself varied by 0.2 ns from branch to branch (a probe that
  timed every clock pin of r09 on its SPEF, on placement estimates and on
  global-route parasitics). The gate stage is now balanced with coarse
  (clkdlybuf4s25_1) and fine (clkbuf_2) cells until the points agree, and
  the repair stage balances again on the extracted wires, counted from
  scan_clk so that the three trees also line up in shift. The sample and APB
  trees are planned like the core (groups and gates on taps, each a balance
  point); in r09 their gated branches were one gate stage deeper than the
  free ones. Each SRAM clock pin has a group buffer of its own beside the
  macro; in r09 a group that held an SRAM pin and registers reached 0.856 ns
  of slew at ss, and the leaves are now clusters of at most 16 pins within
  60 um.
- The clock report timed the routed block without wire parasitics:
  ``extract_parasitics`` alone does not annotate the timer. It now writes the
  SPEF and reads it back. r09's insertion of 3.438 ns was therefore too low.
- Electrical. Every input port that meets logic has a buffer at its pin, the
  scan_out buffers stand at their pins, and slew and load are repaired on
  global-route parasitics with the case analysis lifted and again after the
  diodes (in r09 the 2,101 diodes came after the last electrical repair).
- Antennas. The repair stage repairs antennas on the routed wires and routes
  the block again.
- Repair stage. Its incremental route did not converge (7,249 violations,
  2,483 after six iterations, in the write-data crossing below the clock
  gap). The stage now removes every signal wire after its repairs and routes
  the block again from the guides.
- Constraints. scan_in and scan_out are bounded in the functional modes by
  ``set_max_delay 40`` with ``set_false_path -hold``.
- rtl check. Synthesis recoded ``u_prach.proc_state`` to one-hot and merged
  equal registers (the bank 1 address bits into bank 0's, two mask bits), and
  every register that read them could not be proved. fd7d12b keeps names and
  encodings.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 95 s
     - 60,118 logic cells (1.58 times the plan), 10,935 flip-flops, 214 clock gates
   * - floorplan
     - 14 s
     - the fixed outline of the freeze, 45.37% utilization
   * - global placement, resize, placed
     - 905 s, 30 s, 28 s
     - high_rate setup +1.436 ns at ss on placement estimates
   * - stitch
     - 143 s
     - 8 chains of 1,364 to 1,365 flops, 3 lockup latches; 85 input port buffers
   * - clock trees
     - 544 s
     - 118 groups, 27 taps, 7 branches; balance spread 2.129 -> 0.182 ns in 5 rounds, 1,126 delay cells
   * - hold in scan_shift
     - 64 s
     - 76 endpoints, 49 hold buffers
   * - global route
     - 248 s
     - no overflow; high_rate setup -0.003 ns on global-route parasitics; 3,005 diodes
   * - detailed route
     - 3,495 s
     - 36,611 violations after the first iteration, none after the 17th; 161 antenna nets
   * - repair stage (``make eco``), by hand for its route session
     - 15 min repair, stopped in the route
     - balance on extracted wires from scan_clk: spread 0.924 -> 0.158 ns, 19
       slew buffers; 253 + 7 hold buffers; 245 diodes; full route stalled
       (below); not in the chain
   * - final views and GDS
     - see the sign-off section
     - from the detailed-route database

The repair stage
----------------

``make finish`` ran the repair stage as ``flow/eco.mk`` runs it. Extraction,
the balance session and the nine repair sessions finished: the balance brought
the spread of the 333 balance points, counted from scan_clk on the extracted
wires, from 0.924 to 0.158 ns after 19 slow leaf pins got buffers of their own,
and the repair sessions found 25 slew and 2 capacitance violations at ss
(``RSZ-0034``, ``RSZ-0036``) and 269 hold endpoints in high_rate at both
corners, mended with 253 hold buffers, and 7 more in scan_shift. The route
session then stopped on its incremental global route after the antenna diodes
(``[ERROR GRT-0116] Global routing finished with congestion``). With
``-allow_congestion`` (commit e355a7c), the session was run again by hand on
the stage's own ``repaired.odb``. It removed the wires of 72,005 nets and
routed them again from the guides:

.. list-table:: Violations after each iteration of the full route
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 39,445
     - 20,132
     - 18,472
     - 4,612
     - 3,073
     - 3,013
     - 2,997
     - 2,970

The detailed route of the same block before the repairs had 902 violations
after its fifth iteration and none after the 17th. Here about 1,190 met1 and
1,080 met2 shorts stayed from the fifth iteration on, so the run was stopped
in the eighth (about 9 minutes an iteration) and the final views were taken
from the detailed route once more (fa28abe). The repairs add about 530 cells
(hold buffers, delay and slew buffers, diodes) into rows that detailed routing
had just cleared; where they land, the met1 and met2 tracks run out. Placing
them with room to spare, or routing only their nets before the full route, is
the next attempt. The balance, hold and slew figures above therefore rest on
the repair sessions alone and are not in the layout that sign-off judged.

Sign-off
--------

``signoff run signoff/ulrx.toml`` (signoff 1.6d, 12 jobs) on the clean clone
of e607ed8, every check, all three modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95: SIGNOFF OPEN: 24 checks pass; open (all on the pending list): rtl, antenna, slack, clocks, electrical. The run wrote ``runs/signoff.csv``.

.. list-table:: Sign-off figures (report.json of the run)
   :header-rows: 1

   * - Figure
     - Result
   * - setup slack, ss / tt / ff
     - high_rate +0.566 / +3.868 / +4.750; low_rate +8.071 / +8.937 / +9.138; scan_shift +7.291 / +9.813 / +10.918 ns
   * - hold slack, ss / tt / ff
     - high_rate +0.070 / -0.046 / -0.061; low_rate +0.070 / -0.046 / -0.061; scan_shift +0.032 / -0.046 / -0.061 ns
   * - clock-pin slew at tt
     - 323.2 ps (limit 150), 131 of 10,938 pins; r09 426.5 ps on 215
   * - port-register skew, apb_clk and scan_clk
     - met; r09 0.880 and 1.475 ns
   * - slew over 0.75 ns, ss / tt / ff
     - 185 / 9 / 0 pins; r09 672 / 29 / 1
   * - load over the limit
     - 1 pin (u_acc1.u_macro/dout1[9], 28.18 fF, limit 27.56); r09 4
   * - antenna
     - 161 nets, worst ratio 555.4 (limit 400); r09 166 nets, 615.5
   * - rtl
     - 8 of 11,012 registers differ, all through u_demod.u_equalizer.fine_step[0]; every SRAM input proved; r09 2,210 registers and 8 SRAM inputs
   * - static IR drop
     - 0.048% (0.862 mV), fed at the met5 pin shapes of each rail
   * - DRC, LVS
     - DRC: pass (0 markers); LVS: pass
   * - coverage, mutants
     - 98.8% lines, 97.6% branches; 93%, 100%

.. list-table:: The project's own steps (same clone)
   :header-rows: 1

   * - Step
     - Result
   * - scan-check
     - PASS, every planted fault caught
   * - scan-sim
     - PASS, 8 chains shifted in 345 s on the final netlist
   * - reset-xsim
     - PASS, a power-up without reset caught
   * - clock-report-final
     - 5 limits missed: insertion 6.037 / 6.066 ns from pll_clk / ref_clk
       (3.5), core skew 0.643 ns (0.6), skew in scan_clk 0.941 ns (0.5);
       met: skew in smp_clk 0.215 ns and apb_clk 0.402 ns (0.5)
   * - check-floorplan
     - PASS, core 3,222.30 x 2,015.52 um as set
   * - views
     - PASS, all 25 views written: GDS 133.7 MB, LEF 36.6 kB, six Liberty models of 140 kB each, three SPEF of 82.1 MB (one extraction), three SDC, netlists of 9.6 and 49.2 MB

.. list-table:: Clock report by segment, routed and extracted, ss (make clock-report-final)
   :header-rows: 1

   * - Segment
     - Budget
     - pll_clk
     - ref_clk
   * - port to scan multiplexer output
     - 1.27
     - 1.113
     - 1.142
   * - scan multiplexer to trunk end
     - 1.36
     - 2.639
     - 2.638
   * - trunk end to leaf pin
     - 0.38
     - 2.285
     - 2.285
   * - insertion
     - 3.5
     - 6.037
     - 6.066

The insertion misses by 2.5 ns because the tree is deep: four trunk levels of
clkbuf_16 from the clock gap to the taps, the gate stage with its delay cells
(1,126 of them, balancing gated branches of up to 750 registers against free
groups), and two or three leaf levels. The balance itself holds: the spread
of the balance points was 0.18 ns on placement estimates, and the core skew
on the extracted wires is 0.643 ns. Meeting 3.5 ns needs a shallower tree
(fewer trunk levels on met5, larger leaves), which this pass did not attempt.
