r09: first full pass to GDS through make
========================================

``make finish NUM_THREADS=8`` in the working copy (the flow files as committed
in 7c0f7a8), from the placed database of r05 (one hypothesis, RTL of 6ed6081),
then ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
7c0f7a8 whose build folder was empty: every stage came back from the stage
cache by the hash of its inputs, and the GDS was streamed again. Before the
clock-report step the clone was moved on to 069fb03, whose only change to a
file that the remaining steps read is the clock report's (antenna diodes are
no clock sinks); the sign-off run itself read 7c0f7a8. Stage times are from
make's output.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - stitch
     - 114 s
     - 8 chains of 1,287 or 1,288 flops, 4 lockup latches, 19 flops of the
       clock multiplexer left out; scan_en buffered (1,080 buffers in 70 nets
       with the repair of the port wires)
   * - clock trees
     - 351 s
     - 9 trunk buffers, 23 taps, 88 groups, 296 leaf nets, 982 delay cells;
       strips and channels cleared (6 blockages, cells moved up to 795 um)
   * - hold in scan_shift
     - 50 s
     - 56 hold buffers; scan_shift hold at placement -0.904 to +0.050 ns
   * - global route
     - 164 s
     - no overflow; WNS -1.722 ns before repair, -0.093 ns (TNS -0.259)
       after (high_rate, ss, global-route parasitics); 2,101 diodes
   * - detailed route
     - 2,853 s
     - 33,372 violations after the first pass, none after the 17th optimization iteration;
       check_antennas: 166 nets, 184 pins over the rule
   * - final views and GDS
     - 118 s
     - database, DEF, netlists, LEF abstract, SPEF; 130 MB GDS

The repair round on extracted parasitics (``make eco``, high_rate) was tried
and left out of the chain: it found 173 hold misses and mended them with 93
buffers (270 nets to reroute), but its detailed route began with 12,674
violations, mostly met1 and met2 shorts where the new cells sit under wires
of untouched nets, and still had 12,343 after two iterations at 7 minutes
each. Two earlier tries stopped on the global router's heap underflow
(GRT-0183, a rerouted net with the trunk's non-default rule) and on
non-orthogonal wires that extraction in the same session had left
(DRT-1010); both are mended in ``flow/eco.tcl`` and ``flow/extract.tcl``.
``make finish`` therefore reads the detailed-route database.

Global routing needed four changes before it finished with no overflow, each
found from the congestion report, the worst paths and the global-route
guides:

1. Clock nets may use met3 to met5, not only met4 and met5: the router counts
   every leaf net (2,823) as a clock net, and with met5 the only horizontal
   layer they overflowed it by 2,343 (r08).
2. scan_en is buffered in the stitch stage. With its 10,505 loads unbuffered,
   antenna repair spent over 20 minutes on that one net.
3. The strips between each macro row and the core edge are cleared over the
   whole core width, and the 60 um channels between neighbouring macros from
   the core edge to the far side of the row. Write-data registers that the
   placer left in the strip below the clock gap sent their 80 um nets on
   detours of about 800 um along the strip (global-route guide of
   ``_00166_``, a -8.6 ns path).
4. Setup is repaired on global-route parasitics, twice (before and after the
   antenna diodes), and the global-route capacity reduction is met1 0.4,
   met2 0.25, met3 0.1, met4 and met5 0.05 with 30 extra iterations; with the
   earlier 0.45 and 0.35 on met1 and met2, 30 overflows stayed in the clock
   gap above the strip.

.. list-table:: Clock report on the final database (``make clock-report-final``, extracted, ss)
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - insertion from pll_clk / ref_clk
     - 3.5 ns
     - 3.438 / 3.438
   * - segments: multiplexer / trunk / leaf
     - 1.27 / 1.36 / 0.38
     - 0.583 / 0.932 / 1.923
   * - core skew
     - 0.6 ns
     - 0.882
   * - skew smp / apb / scan
     - 0.5 ns
     - 0.856 / 0.874 / 1.277
   * - shortest high / low phase at the SRAM clock pins, ss / tt / ff
     -
     - 6.299 / 6.062, 6.422 / 6.235, 6.455 / 6.320
   * - llr_clk port less the LLR output registers
     -
     - -0.333

After the tree the placement estimate gave 6.08 ns of insertion and 0.91 ns of
core skew; routed and extracted the trunk segment is 0.93 ns against 3.24 ns
estimated. The delay cells that balance the gate stage were sized on that
estimate, which is why the routed skew misses. A first reading of the routed
skew (2.41 ns) counted antenna diodes on clock nets as sinks; the script now
leaves them out. The clock report's own slack figures (one session a mode and
corner, with the SPEF of the kit's one OpenRCX model) are more pessimistic
than sign-off's; sign-off's are below.

Sign-off
--------

``signoff run signoff/ulrx.toml`` (signoff 1.6d, 8 jobs), every check, all
three modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95: **SIGNOFF FAIL**,
21 passed; failed rtl, structure, crossings, antenna, slack, clocks,
electrical, constrained; not applicable frozen, rebuilt, levels, faults,
record (the run wrote ``runs/signoff.csv``). DRC took 44 minutes, LVS 25.

.. list-table:: Sign-off figures (report.json of the run)
   :header-rows: 1

   * - Figure
     - Result
   * - setup slack, high_rate ss / tt / ff
     - +0.356 / +3.315 / +4.283 ns
   * - setup slack, low_rate ss / tt / ff
     - +6.960 / +8.935 / +9.141 ns
   * - setup slack, scan_shift ss / tt / ff
     - +7.644 / +10.030 / +11.084 ns
   * - hold slack, high_rate and low_rate ss / tt / ff
     - +0.165 / +0.077 / +0.022 ns
   * - hold slack, scan_shift ss / tt / ff
     - +0.202 / +0.042 / -0.012 ns (one endpoint, llr_tready to llr_tvalid_reg)
   * - clock latency, clock skew, port skew (sign-off's definitions)
     - 5.485, 4.871, 1.475 ns
   * - clock-pin slew at tt
     - 426.5 ps (limit 150), 215 of 10,321 pins
   * - power on the workload, of which SRAMs
     - 141.3 mW, 91.0 mW (figure macro_power_mw)
   * - static IR drop
     - 0.048% (0.861 mV), fed at the 74 met5 pin shapes of each rail
   * - router violations, DRC markers, LVS
     - 0, 0, clean (SRAMs as black boxes); density not checked
   * - antenna
     - 166 nets over the rule, worst ratio 615.5 (limit 400)
   * - placed cells, utilization, wire length
     - 70,526, 48.96%, 3.128 m
   * - coverage, mutants
     - 98.7% lines, 97.6% branches; 93.3% (28/30) and 100% (20/20)
   * - gatesim, equiv
     - 18 of 18 items (synthesized and final netlists), 6 of 6 items

The clocks check's latency and skew count from the ports to every clock pin
over all trees and corners, so they are not the project's per-tree figures of
the clock report above.

The structure and crossings misses were for want of configuration entries
(apb_penable, which the slave does not read by design, and the crossings from
the chain ends to scan_out and between the clock multiplexer's enables). With
the entries of 069fb03, ``signoff run --only crossings,structure`` on the same
final layout passes both (15 of 15 and 7 of 7 items). Every other miss is a
row of ``signoff/pending``.

``make signoff``'s own steps on the same layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan-check
     - PASS: 8 chains of 1,287 or 1,288 flops, 4 lockup latches; a cut chain,
       a bypassed lockup, a chain ending on a synchronizer's first stage and an
       unbalanced chain planted in copies are all caught
   * - scan-sim
     - PASS: a shift through all 8 chains of the final netlist in 281 s; a copy
       with one scan input tied low fails (641 mismatches on chain 3)
   * - reset-xsim
     - PASS: every control output and llr_clk known after each reset sequence;
       the power-up without reset fails as it must
   * - clock-report-final
     - FAIL: 5 limits missed (core skew 0.882 ns from each source, skew
       0.856 / 0.874 / 1.277 ns in smp_clk, apb_clk, scan_clk); insertion
       3.438 ns met
   * - check-floorplan
     - PASS: 311 of 311 checks; planted bad orientation, halo and pin caught

``make signoff`` ended with ``signoff: open: signoff-run clock-report-final``.

The duplicate-code scan over this pass's changes finds one pair: the three
blocks of repair and incremental reroute in the global step of
``flow/route.tcl``. Folding them into one procedure changes the stage's input
hash and so reroutes the block; it waits for the next pass.
