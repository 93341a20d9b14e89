# ULRX: NB-IoT uplink receiver

`ulrx` is the uplink receiver of a small-cell baseband chip. It takes one
180 kHz NB-IoT carrier from four antennas at 1.92 Msps, detects random-access
preambles (NPRACH formats 0 and 1) and demodulates the shared channel (NPUSCH
formats 1 and 2) into 8-bit soft bits for the decoder. It is a flat sky130hd
block with nine SRAM macros, closed in the modes high_rate (pll_clk,
76.8 MHz, four antennas), low_rate (ref_clk, 38.4 MHz, two antennas) and
scan_shift from one layout.

![Routed layout](doc/layout_routed.png)

The picture shows the routed design of run r26 (`make pictures`, which runs
`scripts/layout_picture.py` on `build/flow/final/ulrx.odb`): the eight 512x32
SRAMs in two rows with the APB gap (north) and the clock gap (south) in the
middle, the 256x32 candidate store in the middle band, and the filled rows
between them. The same run's clock nets by level over the macro outlines are
in `doc/clock_tree.png`, and its cells coloured by unit in
`doc/placement_units.png` (`scripts/tree_pictures.py`). The placed design of
r05 is in `doc/layout_placed.png`.

## Targets and results

The layout of record is r26 (`runs/r26_clock_eco.rst`): r25's layout (the
RTL of 286ef9c, a repeater on every spoke of the clock tree, the antenna round
of 5030c26) with two stages on its routed block, the clock ECO
(`flow/clock_eco.tcl`: the balance points lined up on the extracted wires and
the clock front end moved next to the clock ports) and the clock-pin stage
(`flow/clock_pins.tcl`). `signoff run` on it, at commit 256cdd7 with the views of that layout, gives **SIGNOFF PASS** (30 checks): every check passes in high_rate, low_rate and scan_shift. The other steps of `make signoff`, run beside it on the same build, pass except the clock report, which misses only its insertion limit ("What is open"). It is no release: release 1.1 (r22,
9256116) is the last release and is not signed off. Figures name the run and
the commit that made them; the layout figures below come from r26's sign-off
run at 256cdd7 (layout inputs of 901422a), the RTL figures from main.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| core cycles per accepted beat, input at full speed | at most 10 | 5.19 | CI sign-off step, workload (`make ci-design`) | 16d1c39 |
| last sample to last LLR, high_rate | at most 3,072 cycles | 2,285 | CI sign-off step, latency_hr (`make ci-design`) | 16d1c39 |
| last sample to last LLR, low_rate | at most 1,536 cycles | 1,318 | CI sign-off step, latency_lr (`make ci-design`) | 16d1c39 |
| last sample to last LLR of both sums, N_RU 6 and N_rep 2, high_rate | at most 3,072 cycles | 2,287 | CI sign-off step, latency_rep_hr (`make ci-design`) | 16d1c39 |
| last sample to last LLR of both sums, N_RU 6 and N_rep 2, low_rate | at most 1,536 cycles | 1,317 | CI sign-off step, latency_rep_lr (`make ci-design`) | 16d1c39 |
| shortest core clock phase across switches (zero delay) | at least 6.5 ns | 6.510 ns | CI sign-off step, clock_switch (`make ci-design`) | 16d1c39 |
| accumulator read-add-write turnaround | at most 3 cycles | 3 cycles (max 3, min 3 over 16,800 read and write pairs) | demodulator unit bench (`tests/unit/demod/run.py`) | fd7de33 |
| bench runs on the RTL | all pass | bench 19 of 19 items (12 runs holding 18 cases) | CI sign-off step (`make ci-design`) | 16d1c39 |
| bench runs on both netlists | all pass | gatesim 24 of 24 items (the bench of 12 runs) | r26 sign-off | 256cdd7 |
| line and branch coverage | at least 90% | 98.8% lines, 97.6% branches | CI sign-off step (`make ci-design`) | 16d1c39 |
| mutants caught, all and control | 85%, 70% | 93% (28 of 30), 100% (20 of 20) | CI sign-off step (`make ci-design`) | 16d1c39 |
| logic cells | about 38,000 (ceiling 76,000) | 59,605 at PRACH_HYPOTHESES 1 (buffers and ties aside) | r26 sign-off | 256cdd7 |
| macro area | at least 2,467,000 um2 | 2,467,020 um2 | r05 | 6ed6081 |
| die outline of the frozen netlist | die_area_um2 6,600,000 to 6,606,000 | die 3242.54 x 2037.28 um (6,605,962 um2); 49.57% utilization with the tree, repairs, buffers, diodes and taps (686,597 um2 of cells, and the SRAMs) | r26 sign-off | 256cdd7 |
| utilization at the floorplan, core aspect | 45% within one point, 1.6:1 within 0.01 | 45.35% (478,565 um2 of cells and 2,467,020 um2 of SRAMs in a 6,494,610 um2 core), 1.5987 | `make check-floorplan` | cf7dade |
| netlist against the RTL (rtl check) | every register proved | pass, every register and SRAM input | r26 sign-off | 256cdd7 |
| setup, every mode, ss / tt / ff | no negative slack | high_rate +0.685 / +3.364 / +4.386; low_rate +3.855 / +5.025 / +5.461; scan_shift +3.855 / +5.025 / +5.461 ns | r26 sign-off | 256cdd7 |
| hold, every mode and corner | no negative slack | high_rate +0.345 / +0.124 / +0.052; low_rate +0.345 / +0.124 / +0.052; scan_shift +0.345 / +0.124 / +0.052 ns | r26 sign-off | 256cdd7 |
| insertion delay from the pll_clk or ref_clk port, routed | at most 3.5 ns | 4.185 / 4.209 ns (not met; r24 4.222 / 4.231 ns, r25 4.738 / 4.723 ns; plan 4.269 ns, floor 3.730 ns for this front end and tree depth) | r26 clock report (`make clock-report-final`) | 256cdd7 |
| core skew, routed | at most 0.6 ns | 0.434 / 0.434 ns (met; r25 0.684 ns) | r26 clock report | 256cdd7 |
| skew in smp_clk, apb_clk, scan_clk, routed | at most 0.5 ns | 0.300 / 0.302 / 0.435 ns (met; r25's scan_clk 0.709 ns) | r26 clock report | 256cdd7 |
| clock-pin slew at tt | at most 150 ps | met in every mode, worst 139.5 ps | r26 sign-off | 256cdd7 |
| port-register skew | as the limits give per clock | met; worst 0.185 ns (scan_clk, at most 1.2); 0.127 ns at pll_clk (at most 0.5) | r26 sign-off | 256cdd7 |
| eight scan chains within 10% | 10% | 1,364 to 1,365 flops, 5 lockup latches, ending on the eight flops of `flow/config.tcl` | r26 `make scan-check` | 256cdd7 |
| four-state reset simulation | no unknown control output | pass; a power-up without reset fails as it must | r26 `make reset-xsim` | 256cdd7 |
| slew and capacitance | 0.75 ns, the cells' limits | met: no pin over either limit in any mode or corner | r26 sign-off | 256cdd7 |
| router violations, opens, shorts | none | none (sign-off routing passes) | r26 sign-off | 256cdd7 |
| antenna rule | no net over | none over | r26 sign-off | 256cdd7 |
| static IR drop per rail | at most 3% | 0.048% (0.861 mV), fed at the met5 pin shapes of each rail | r26 sign-off | 256cdd7 |
| DRC, LVS | clean | DRC: pass, no marker (density not checked, SRAM layouts as black boxes); LVS: pass, SRAMs as black boxes | r26 sign-off | 256cdd7 |

Slack and skew figures are for high_rate, low_rate and scan_shift. Figures
that rest on the typical-only SRAM views (SRAM read and write paths, power,
IR drop) are estimates. The preamble_long run (a full-scale preamble at 128
repetitions, review finding R6) passes but takes several minutes, so it runs
outside the sign-off bench with `tb/run.sh preamble_long`.

## Switch simulation and latency figures

Five bench runs carry the figures that the chip relies on:

    tb/run.sh clock_switch latency_hr latency_lr latency_rep_hr latency_rep_lr

`clock_switch` switches between pll_clk and ref_clk twelve times at random
times, stopping pll_clk only after the status reads ref_clk and restarting it
at a random phase, and reports the shortest high or low phase of the core
clock at the multiplexer output (as llr_clk shows it) in zero-delay simulation
of the RTL. `latency_hr` and `latency_lr` count core cycles from the last
sample beat of a 12-tone subframe to its last LLR beat, with the preamble path
idle. `latency_rep_hr` and `latency_rep_lr` do the same for a 12-tone slot
with N_RU 6 and N_rep 2, up to the last beat of its second sum. The table
above gives the figures.

Through the routed tree the phases change, so the shortest phases at the SRAM
clock pins come from the routed block (`make clock-report-final` on the layout
of r26, high and low phase in ns, a late rise against an early fall). The loss
of the high phase against half a period (6.510 ns) splits into on-chip
variation (half the late less early spread of both edges) and the rise
latency against the fall latency:

| Corner | High | Low | High phase loss: variation / rise against fall |
|---|---|---|---|
| ss_100C_1v60 | 5.886 | 6.257 | 0.385 / 0.239 |
| tt_025C_1v80 | 6.141 | 6.371 | 0.217 / 0.152 |
| ff_n40C_1v95 | 6.279 | 6.403 | 0.158 / 0.074 |

The SRAMs take their inputs at the rising edge and write and read at the
falling edge. Static timing covers these half-cycle paths through the SRAM
views, whose read-data arcs start at the falling edge at the macro's clock
pin, so each read path is timed from the propagated falling edge to the next
rising edge, and sign-off's pulse-width check holds the clock pins to the
views' minimum pulse width.

## Release

Release 1.1 is the layout of r22 at commit 9256116 (`doc/release_notes.rst`).
It is **not signed off**: `make signoff` gave SIGNOFF FAIL (29 checks pass;
electrical fails on two nets), and the release bars (`signoff run --release`)
gave SIGNOFF FAIL on electrical and on record. Its views are no longer in
`views/`, which now holds r26's; the release notes give the sizes and sha256
of release 1.1's GDS, SPEF and netlists, and `doc/integration.rst` still
describes release 1.1. Release 1.0 is the layout of r10 at commit e607ed8, not
signed off either. Main's layout (r26) has not been released.

## RTL freeze

The RTL was frozen at commit 6ed6081 (the files that `design.json` lists, with
PRACH_HYPOTHESES at 1). Four changes to the demodulator and one to the clock
front end followed under the freeze's rule, each for a defect that a bench
run, the rtl check or the clock report showed, and each commit names its
reason:

| Commit | Defect | Shown by |
|---|---|---|
| a9aaf18 | the continuous-phase term of 3GPP TS 36.211, section 10.1.5 was not removed, so single-tone NPUSCH from a terminal did not demodulate | `single_tone` (448 wrong bits on 6ed6081) |
| 58f56bb | the single-tone DMRS beyond the 16 programmed slots did not follow section 10.1.4.1.1 (review finding S1) | `single_tone_long` (170 wrong bits on 966bc60), the demodulator's unit bench |
| fd7de33 | the equalizer stored the always-odd single-tone phase step's bit 0 without a reset, and synthesis tied it to 1 | the sign-off's rtl check (8 registers differ in r10) |
| 286ef9c | a combined slot read its sum of rv_start out after the last streamed word (1,861 cycles in low_rate with N_RU 6 and N_rep 2), a read-out stalled by llr_tready could be overwritten by the slot's next transmission on the same LLR_BASE, and DMRS entries of 24 to 31 gave wrong LLRs | `latency_rep_lr`, `readout_stall`, `dmrs_wrap_12`, `dmrs_wrap_6`, `dmrs_wrap_f2` (`tb/README.rst`) |
| 5db2098 | the clock front end of `u_clkrst` (a latch clock gate, an inverter and NAND for the OR, the scan multiplexer: five stages, 0.897 ns at ss in the plan) left no room for the 3.5 ns insertion limit; each source is now gated by a NAND on an enable flop of that source's falling edge and the two joined by one NAND (0.578 ns in the plan) | the clock report (insertion 6.481 ns in r22) |

The die outline of the frozen netlist is fixed in `flow/config.tcl` as
numbers, so these changes left it where it was. `doc/plan.rst` states the same.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off bench, coverage and mutant checks (`make ci-design`),
the `preamble_tie` and `preamble_tie_pair` runs on the bench built at
PRACH_HYPOTHESES 2, 3 and 4 (`make bench-hypotheses`, since the sign-off
bench builds the block at 1, where the preamble search compares no lanes),
the flow from synthesis through detailed placement, planted-fault self-tests
of the flow, the floorplan check and the early sign-off on the placed
database, and prints the time of each step. Finished stages are kept in a
cache under `/var/cache/ulrx-build` by the content of their inputs, so an
unchanged stage is restored rather than rerun.

The floorplan check holds the floorplan's utilization to 45% within one
point, counted as OpenROAD's floorplan counts it (the synthesized netlist's
standard cells and the macros over the whole core, taps left out). It holds
the core to 1.6:1 within 0.01 and the die to die_area_um2, and checks the
macros, keep-outs, pin sides and routing layers of the placed design. It also
checks that the stitch stage's settings give eight chains, whose lengths as
the stage cuts them lie within 10%. `--selftest` plants a fault for each kind
of item and fails when one is not caught.

`.ci/run` on a clean checkout of e2da837 with an empty HOME took 29 minutes
51 seconds on a machine with no stage cache (no `/var/cache/ulrx-build`), so
synthesis through placement ran in full. Its steps, at the Makefile's
defaults (eight threads, twelve sign-off jobs):

| Step | Time |
|---|---|
| `make ci-design` (lock, design, bench, coverage and mutants) | 340 s |
| `make bench-hypotheses` | 75 s |
| `make placed` (without the cache) | 1,171 s |
| `make flow-selftest` | 33 s |
| `make check-floorplan` with its planted faults | 39 s |
| `make early` | 132 s |

With the stages restored from the cache, `make placed` took 49 s in an
earlier run on 16d1c39 (16 minutes 24 seconds in all).

Other targets:

| Command | What it does |
|---|---|
| `make synth-repeat` | two syntheses without the cache in empty folders, compared by the sha256 of their netlists |
| `make placed` | synthesis, floorplan, power grid, scan substitution, placement and timing in three modes |
| `make stitch` | eight scan chains on the placed design |
| `make cts`, `make hold`, `make grt`, `make drt` | clock trees, scan_shift hold repair, global routing (with buffers at the SRAM input pins and antenna repair on the guides) and detailed routing with fill |
| `make ant` | the antenna round on the routed wires: diodes sized by the kit's rule on the first route's wires, then the whole block routed again on the same guides (`flow/antenna.tcl`) |
| `make fix` | the final repair round on the antenna round's route: its wires extracted with the kit's rules at ss, tt and ff, hold repaired per mode and corner, slow data nets buffered on the wire, only the changed nets routed again, then rounds of diodes and a buffer at each gate that they leave over the rule (`flow/fix.tcl`, `flow/diodes.tcl`) |
| `make clock-eco` | the clock ECO on the final repair round's route: the balance points lined up on the extracted wires (delay cells out of late points, into early ones) and the clock front end moved next to the clock ports, the changed nets routed again, then the final repair round's hold sessions and route (`flow/clock_eco.tcl`) |
| `make pictures` | the routed layout, the clock nets by level and the cells by unit from the final database into `doc/` |
| `make eco` | the ECO on the clock ECO's route: extracted again at ss, tt and ff, every pin within 5% of its slew or capacitance limit mended by a stronger driver or a buffer at the driver, the changed nets routed again (`flow/eco.tcl`) |
| `make clock-pins` | the ECO's route timed at tt alone: drivers of clock pins over 142.5 ps sized up, the changed nets routed again (`flow/clock_pins.tcl`) |
| `make finish` | final database, netlists, SPEF, LEF abstract and GDS from the clock-pin stage's route |
| `make views` | the hand-off views (below) from the final layout into `build/flow/handoff/`; fails when a view is missing or empty |
| `make views-update` | copies the built LEF abstract, Liberty models, SDC files and clock reports over the committed ones in `views/` |
| `make signoff` | the hand-off views, the whole `signoff run` on the final layout (its `[[rebuilt]]` entries compare `views/` with the views just built), then the chain check, shift simulation, reset simulation, clock report, floorplan check and views; lists the steps that missed |
| `make clock-report`, `make clock-report-final` | insertion delay by segment, skew and clock phases after the tree and on the routed block |
| `make reset-xsim` | four-state reset simulation of the synthesized netlist (Icarus) |
| `make scan-check`, `make scan-sim` | chain check and shift simulation through every chain |
| `make flow-selftest`, `make check-floorplan` | the flow's fault self-tests, and the floorplan check with its planted faults |
| `tb/run.sh [RUN ...]` | the top-level bench in Verilator, outside the sign-off (`BENCH_HYPOTHESES=N` builds it at PRACH_HYPOTHESES N) |
| `make bench-hypotheses` | `preamble_tie` and `preamble_tie_pair` on the bench built at PRACH_HYPOTHESES 2, 3 and 4: ties of the best metric across the search's lane pairs and inside one pair (`tb/README.rst`) |
| `python3 model/gen_cases.py` | regenerates the bench's vectors in `tests/cases/` from the models |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Hand-off views

`make views` writes the views for chip integration from the final layout, each
corner's timing model in an OpenROAD session of its own, and fails when a view
is missing or empty. `doc/integration.rst` describes how to use them. The LEF
abstract, the six Liberty models, the three SDC files and the nine clock
reports are committed in `views/` (generated files, copied there by `make
views-update`; `views/README.rst`), and sign-off checks that each equals the
one just built. The GDS, SPEF and netlists are not committed.

| View | Built in |
|---|---|
| GDS | `build/flow/handoff/ulrx.gds` |
| LEF abstract | `build/flow/handoff/ulrx.lef` |
| Liberty timing models, high_rate and low_rate at ss, tt and ff (estimates where they rest on the typical-only SRAM views) | `build/flow/handoff/lib/ulrx_<mode>_<corner>.lib` |
| netlist without and with supply pins | `build/flow/handoff/ulrx.v`, `build/flow/handoff/ulrx_power.v` |
| SPEF for each corner (one nominal extraction, since the kit's OpenRCX rules hold one model) | `build/flow/handoff/spef/ulrx_<corner>.spef` |
| SDC for each mode | `build/flow/handoff/sdc/<mode>.sdc` |
| clock latency and skew at each port, for each mode and corner | `build/flow/handoff/clocks/<mode>_<corner>.rpt` |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only `SIGNOFF PASS` is signed off). It also needs Yosys with
`read_slang`, OpenROAD and its flow scripts' sky130hd platform files,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 with numpy, and the sky130A
kit with sky130_fd_sc_hd and sky130_sram_macros. `.ci/run` installs what a
package registry can give and stops when a tool that none can give is
missing.

## Documents

- `doc/plan.rst`: the specification, with the data flow, memories, resets,
  budgets, floorplan and one section for each unit.
- `doc/interface.rst`: ports, registers and the outcome wherever requests
  meet.
- `doc/design_review.rst`: the review findings, their fixes and the runs that
  cover them.
- `doc/integration.rst`: the integration guide for the chip team (views,
  pins, supply, clocks, resets, scan, hold margin).
- `doc/release_notes.rst`: what releases 1.0 and 1.1 close and leave open.
- `tb/README.rst`: the test plan.
- `runs/`: the run table and a record of each run that decided something.

The block is flat, so no flat-timing script across a hierarchy is needed.

## What is open

The layout of r26 passes `signoff run` and is not released. Each item below
is a row of `signoff/pending` with its figure and cause, or a point of its own
(`runs/r26_clock_eco.rst`):

- Insertion delay, r26 (`make clock-report-final`, ss): 4.185 ns from pll_clk
  and 4.209 ns from ref_clk (limit 3.5), against a plan of 4.269 ns and a
  floor of 3.730 ns for this front end and tree depth with a repeater on every
  spoke. The port to the scan multiplexer's input now takes 0.251 ns of its
  0.320 ns budget (0.485 ns in r25). The latest pin sits under two
  clkdlybuf4s25_1 cells below the nearest region, which the clock ECO kept
  because its point would otherwise come earlier than the earliest point.
  Core skew (0.434 ns), smp_clk (0.300 ns), apb_clk (0.302 ns) and scan_clk
  (0.435 ns) are met. Not built: equal spokes from a root in the register
  band, points of one kind (gate or buffer), and one tree walk shared by
  `flow/cts.tcl`, `flow/balance.tcl` and `flow/clock_eco.tcl` (the clock ECO's
  walk of the clock pins repeats `sinks_below` of `flow/balance.tcl` with delay
  cells added, since changing `flow/balance.tcl` would rebuild every stage
  from the tree on).
- One buffer on each spoke in place of the repeaters was tried on r25's route
  (commit 3d6f9a3): the latest region came later (1.999 against 1.967 ns
  after the multiplexer), so the tree builder still puts a repeater on every
  spoke. The cells of the final repair round are renamed `fix_round1_*` by the
  clock ECO, because the round's route session, which the clock ECO runs
  again, would make the same names.
- r25's global route, which r26 keeps, took 4,344 s (r24: 832 s), because the
  antenna repair put 2,247 diodes on the first pass and then rerouted 167
  diode stacks one by one as it replaced them by buffers; the cause of the
  many diodes was not found. r25's stages from synthesis through the sign-off
  run add up to about 6.9 hours on this machine, without the crashed and
  stopped attempts; r26's two new stages and the ECO add about 76 minutes.
- OpenROAD writes the global router's congestion report of an incremental
  route to a file with an unreadable name in the working folder (seen in r25's
  final repair round and in r26's clock ECO); the build leaves it there.
- The ECO stage times high_rate with ss, tt and ff loaded in one session. For
  r26 it printed setup +0.457 / +1.322 / +1.589 ns and hold -0.206 / -1.710 /
  -2.619 ns there, where sign-off, one corner at a time, reads the positive
  figures of the table above. The ECO mends only slew and capacitance (r26:
  one driver sized up, `u_clkrst.pll_clear_n_reg`), so no repair follows from
  those figures, but they are wrong; the cause in the several-corner session
  was not traced.
- Release 1.2 has not been made: it needs one uninterrupted `make signoff`
  from an empty folder with the cache off. The synthesis, placement, tree and
  global route repeat (two chains of r24 in two folders, and `make
  synth-repeat`); the detailed route ran once.
- A route that stops with DRT-1231 and runs again in one session keeps the
  first attempt's markers. The final repair round now checks such a route in
  a fresh session; the antenna round still retries in its own session.
- The scan_out crossing names the eight flops of `chain_end_flops` in
  `flow/config.tcl`, on which the chains end on every placement.
- The design takes 1.57 times the planned cell count at one hypothesis per
  cycle (59,605 logic cells in r26).
- The sign-off bench simulated for 122 s in r26's sign-off run (signoff
  notes that a bench over 40 s slows gatesim and mutants); `latency_rep_hr`
  and `latency_rep_lr` simulate twelve subframes at line rate and take about
  26 s of it. Its gate-level runs passed on both netlists (gatesim 24 of 24).
- Two mutants survive. One is equivalent to the design, and the other only
  moves the first status sample after a core reset by a few cycles, inside
  what the specification allows; `tb/README.rst` lists both.
- The preamble detector only finishes an occasion once the transform engine
  lends a bank half under its ordinary rule; if the input stops with fewer
  than 130 beats (65 with two antennas) left in the symbol being filled, no
  report comes until more input arrives.
- The demodulator uses one accumulator buffer and keeps the equalizer weights
  in u_acc2, rather than the two accumulator buffers that the first estimate
  planned. Single-tone NPUSCH assumes the sequence index cell_id mod 16 and no
  group hopping.
