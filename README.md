# ULRX: NB-IoT uplink receiver

`ulrx` is the uplink receiver of a small-cell baseband chip. It takes one
180 kHz NB-IoT carrier from four antennas at 1.92 Msps, detects random-access
preambles (NPRACH formats 0 and 1) and demodulates the shared channel (NPUSCH
formats 1 and 2) into 8-bit soft bits for the decoder. It is a flat sky130hd
block with nine SRAM macros, closed in the modes high_rate (pll_clk,
76.8 MHz, four antennas), low_rate (ref_clk, 38.4 MHz, two antennas) and
scan_shift from one layout.

![Routed layout](doc/layout_routed.png)

The picture shows the routed design of run r21 (`make pictures`, which runs
`scripts/layout_picture.py` on `build/flow/final/ulrx.odb`): the eight 512x32
SRAMs in two rows with the APB gap (north) and the clock gap (south) in the
middle, the 256x32 candidate store in the middle band, and the filled rows
between them. The same run's clock nets by level over the macro outlines are
in `doc/clock_tree.png`, and its cells coloured by unit in
`doc/placement_units.png` (`scripts/tree_pictures.py`). The placed design of
r05 is in `doc/layout_placed.png`.

## Targets and results

Release 1.1 is the layout of the release run r22 (`runs/r22_release.rst`,
release commit 9256116, layout inputs of ca0df89): every stage from synthesis
built in an empty build folder with the Makefile's defaults. `signoff run`
gives **SIGNOFF FAIL** on it: 29 checks pass, and electrical fails on 15 items
(slew and capacitance on two nets that the final repair round buffered on the
wire), which `signoff/pending` lists; so release 1.1 is not signed off. The
project's own clock report (`make clock-report-final`) misses seven of its
limits. The layout of r21 (86708fd, `runs/r21_signoff.rst`) gave SIGNOFF PASS,
but synthesis does not repeat, so a rebuild gives another layout and r21's is
not the one released. "What is open" below gives each cause. Figures name the
run and the commit that made them.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| core cycles per accepted beat, input at full speed | at most 10 | 5.19 | r22 sign-off bench (workload) | 9256116 |
| last sample to last LLR, high_rate | at most 3,072 cycles | 2,285 | r22 sign-off bench (latency_hr) | 9256116 |
| last sample to last LLR, low_rate | at most 1,536 cycles | 1,320 | r22 sign-off bench (latency_lr) | 9256116 |
| shortest core clock phase across switches (zero delay) | at least 6.5 ns | 6.510 ns | r22 sign-off bench (clock_switch) | 9256116 |
| accumulator read-add-write turnaround | at most 3 cycles | 3 cycles (max 3, min 3 over 16,800 read and write pairs) | demodulator unit bench (`tests/unit/demod/run.py`) | fd7de33 |
| bench runs on the RTL and both netlists | all pass | bench 18 of 18, gatesim 22 of 22 items | r22 sign-off | 9256116 |
| line and branch coverage | at least 90% | 98.8% lines, 97.6% branches | r22 sign-off | 9256116 |
| mutants caught, all and control | 85%, 70% | 93%, 100% | r22 sign-off | 9256116 |
| logic cells | about 38,000 (ceiling 76,000) | 59,963 at PRACH_HYPOTHESES 1 (buffers and ties aside) | r22 sign-off | 9256116 |
| macro area | at least 2,467,000 um2 | 2,467,020 um2 | r05 | 6ed6081 |
| die outline of the frozen netlist | die_area_um2 6,600,000 to 6,606,000 | die 3242.54 x 2037.28 um (6,605,962 um2); 45.36% utilization at the floorplan, 50.23% with the tree, repairs, buffers, diodes and taps (729,809 um2 of cells and taps, and the SRAMs) | r22 sign-off | 9256116 |
| netlist against the RTL (rtl check) | every register proved | pass, every register and SRAM input | r22 sign-off | 9256116 |
| setup, every mode, ss / tt / ff | no negative slack | high_rate +0.509 / +4.046 / +4.858; low_rate +7.071 / +8.896 / +9.113; scan_shift +7.269 / +9.838 / +10.950 ns | r22 sign-off | 9256116 |
| hold, every mode and corner | no negative slack | high_rate +0.206 / +0.066 / +0.050; low_rate +0.206 / +0.066 / +0.050; scan_shift +0.097 / +0.043 / +0.050 ns | r22 sign-off | 9256116 |
| insertion delay from the pll_clk or ref_clk port, routed | at most 3.5 ns | 6.481 / 6.481 ns (not met; latency from the source 6.768 / 6.808 ns); budget tree with the four-NAND front end 4.404 ns at global route | r22 clock report; r23 | 9256116; bbf20e5 |
| core skew, routed | at most 0.6 ns | 1.315 / 1.315 ns (not met); budget tree 0.424 ns at global route | r22 clock report; r23 | 9256116; bbf20e5 |
| skew in smp_clk, apb_clk, scan_clk, routed | at most 0.5 ns | 0.611 / 1.576 / 2.666 ns (smp_clk and apb_clk and scan_clk not met); budget tree 0.237 / 0.299 / 0.424 ns at global route | r22 clock report; r23 | 9256116; bbf20e5 |
| clock-pin slew at tt | at most 150 ps | met in every mode, worst 140.3 ps | r22 sign-off | 9256116 |
| port-register skew | as the limits give per clock | met; worst 0.899 ns (scan_clk, at most 1.2); 0.234 ns at pll_clk (at most 0.5) | r22 sign-off | 9256116 |
| eight scan chains within 10% | 10% | 1,364 to 1,365 flops, 3 lockup latches, ending on the eight flops of `flow/config.tcl` | r22 `make signoff` (scan-check) | 9256116 |
| four-state reset simulation | no unknown control output | pass; a power-up without reset fails as it must | r22 `make signoff` | 9256116 |
| slew and capacitance | 0.75 ns, the cells' limits | **not met**: 9 / 7 / 2 pins over the slew limit at ss / tt / ff, 2 / 1 / 0 over capacitance, on two nets that the final repair round buffered on the wire (worst 3.481 ns, 105.9 fF against 55.86) | r22 sign-off | 9256116 |
| router violations, opens, shorts | none | none (sign-off routing passes) | r22 sign-off | 9256116 |
| antenna rule | no net over | none over | r22 sign-off | 9256116 |
| static IR drop per rail | at most 3% | 0.048% (0.861 mV), fed at the met5 pin shapes of each rail | r22 sign-off | 9256116 |
| DRC, LVS | clean | DRC: pass, no marker (density not checked, SRAM layouts as black boxes); LVS: pass, SRAMs as black boxes | r22 sign-off | 9256116 |

Slack and skew figures are for high_rate, low_rate and scan_shift. Figures
that rest on the typical-only SRAM views (SRAM read and write paths, power,
IR drop) are estimates. The preamble_long run (a full-scale preamble at 128
repetitions, review finding R6) passes but takes several minutes, so it runs
outside the sign-off bench with `tb/run.sh preamble_long`.

## Switch simulation and latency figures

Three bench runs carry the figures that the chip relies on:

    tb/run.sh clock_switch latency_hr latency_lr

`clock_switch` switches between pll_clk and ref_clk twelve times at random
times, stopping pll_clk only after the status reads ref_clk and restarting it
at a random phase, and reports the shortest high or low phase of the core
clock at the multiplexer output (as llr_clk shows it) in zero-delay simulation
of the RTL. `latency_hr` and `latency_lr` count core cycles from the last
sample beat of a 12-tone subframe to its last LLR beat, with the preamble path
idle. The table above gives the figures.

Through the routed tree the phases change, so the shortest phases at the SRAM
clock pins come from the routed block (`make clock-report-final` on the layout
of r22, high and low phase in ns, a late rise against an early fall). The loss
of the high phase against half a period (6.510 ns) splits into on-chip
variation (half the late less early spread of both edges) and the rise
latency against the fall latency:

| Corner | High | Low | High phase loss: variation / rise against fall |
|---|---|---|---|
| ss_100C_1v60 | 5.269 | 6.365 | 0.590 / 0.652 |
| tt_025C_1v80 | 5.819 | 6.441 | 0.333 / 0.358 |
| ff_n40C_1v95 | 6.079 | 6.437 | 0.228 / 0.204 |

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
gave SIGNOFF FAIL on electrical and on record (the record then still held
r21's figures; `runs/signoff.csv` is now r22's). The views of the release are
committed in `views/`; the release notes give the sizes and sha256 of its GDS,
SPEF and netlists. `doc/integration.rst` tells the chip team how to use the
views, with figures from r22 alone. The release run's final repair round first
stopped on overlapping cells, which ca0df89 fixed before the run went on in the
same build folder, and its views were committed after it had built them
(9256116); the run record says how each step ran.

Release 1.0 is the layout of r10 at commit e607ed8, not signed
off either.

## RTL freeze

The RTL was frozen at commit 6ed6081 (the files that `design.json` lists, with
PRACH_HYPOTHESES at 1). Three changes to the demodulator and one to the clock
front end followed under the freeze's rule, each for a defect that a bench
run, the rtl check or the clock report showed, and each commit names its
reason:

| Commit | Defect | Shown by |
|---|---|---|
| a9aaf18 | the continuous-phase term of 3GPP TS 36.211, section 10.1.5 was not removed, so single-tone NPUSCH from a terminal did not demodulate | `single_tone` (448 wrong bits on 6ed6081) |
| 58f56bb | the single-tone DMRS beyond the 16 programmed slots did not follow section 10.1.4.1.1 (review finding S1) | `single_tone_long` (170 wrong bits on 966bc60), the demodulator's unit bench |
| fd7de33 | the equalizer stored the always-odd single-tone phase step's bit 0 without a reset, and synthesis tied it to 1 | the sign-off's rtl check (8 registers differ in r10) |
| 5db2098 | the clock front end of `u_clkrst` (a latch clock gate, an inverter and NAND for the OR, the scan multiplexer: five stages, 0.897 ns at ss in the plan) left no room for the 3.5 ns insertion limit; each source is now gated by a NAND on an enable flop of that source's falling edge and the two joined by one NAND (0.578 ns in the plan) | the clock report (insertion 6.481 ns in r22) |

The die outline of the frozen netlist is fixed in `flow/config.tcl` as
numbers, so these changes left it where it was. `doc/plan.rst` states the same.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off bench and mutant checks, the flow from synthesis
through detailed placement, planted-fault self-tests of the flow, the
floorplan check and the early sign-off on the placed database. From a clean
copy it takes about 25 minutes, most of it global placement. Finished stages
are kept in a cache under `/var/cache/ulrx-build` by the content of their
inputs, so an unchanged stage is restored rather than rerun.

Other targets:

| Command | What it does |
|---|---|
| `make synth-repeat` | two syntheses without the cache in empty folders, compared by the sha256 of their netlists |
| `make placed` | synthesis, floorplan, power grid, scan substitution, placement and timing in three modes |
| `make stitch` | eight scan chains on the placed design |
| `make cts`, `make hold`, `make grt`, `make drt` | clock trees, scan_shift hold repair, global routing (with buffers at the SRAM input pins and antenna repair on the guides) and detailed routing with fill |
| `make ant` | the antenna round on the routed wires: diodes sized by the kit's rule on the first route's wires, then the whole block routed again on the same guides (`flow/antenna.tcl`) |
| `make fix` | the final repair round on the antenna round's route: its wires extracted with the kit's rules at ss, tt and ff, hold repaired per mode and corner, slow data nets buffered on the wire, only the changed nets routed again, then rounds of diodes and a buffer at each gate that they leave over the rule (`flow/fix.tcl`, `flow/diodes.tcl`) |
| `make pictures` | the routed layout, the clock nets by level and the cells by unit from the final database into `doc/` |
| `make eco` | the ECO on the final repair round's route: extracted again at ss, tt and ff, every pin within 5% of its slew or capacitance limit mended by a stronger driver or a buffer at the driver, the changed nets routed again (`flow/eco.tcl`) |
| `make finish` | final database, netlists, SPEF, LEF abstract and GDS from the ECO's route |
| `make views` | the hand-off views (below) from the final layout into `build/flow/handoff/`; fails when a view is missing or empty |
| `make views-update` | copies the built LEF abstract, Liberty models, SDC files and clock reports over the committed ones in `views/` |
| `make signoff` | the hand-off views, the whole `signoff run` on the final layout (its `[[rebuilt]]` entries compare `views/` with the views just built), then the chain check, shift simulation, reset simulation, clock report, floorplan check and views; lists the steps that missed |
| `make clock-report`, `make clock-report-final` | insertion delay by segment, skew and clock phases after the tree and on the routed block |
| `make reset-xsim` | four-state reset simulation of the synthesized netlist (Icarus) |
| `make scan-check`, `make scan-sim` | chain check and shift simulation through every chain |
| `make flow-selftest`, `make check-floorplan` | the flow's fault self-tests and the floorplan check |
| `tb/run.sh [RUN ...]` | the top-level bench in Verilator, outside the sign-off |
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

Release 1.1 (r22) is not signed off. Each item below is a row of
`signoff/pending` with its figure and cause, or a point of its own:

- Electrical, r22: 9 pins over the 0.75 ns slew limit at ss, 7 at tt and 2 at
  ff in each mode, and `_083405_/Y` (a22oi_1) at 105.9 fF at ss (limit
  55.86 fF) and `_082873_/Y` (o21ai_0) at 29.69 fF (26.56). Each drives a
  buf_8 that the final repair round put on its wire, and the route to the
  buffer came out long (54 um apart, 105.9 fF of wire for the first). The
  remedy is now in the flow (below) and needs a new release.
- Clocks, r22 (`make clock-report-final`, ss): insertion from the port 6.481 ns
  from pll_clk and ref_clk (limit 3.5); core skew 1.315 ns (limit 0.6); skew
  in smp_clk 0.611 ns, in apb_clk 1.576 ns and across the three trees in
  scan_shift 2.666 ns (limit 0.5). The r22 layout has the planned tree, which
  has since left the chain. With the four-NAND front end of `u_clkrst` and the
  budget tree that `make cts` now builds, r23 read at global route core skew
  0.424 ns, skew 0.237, 0.299 and 0.424 ns, and insertion 4.404 ns from
  pll_clk, against a floor of 3.517 ns for this front end and tree depth
  (`runs/r23_front_end.rst`, `doc/units/backend.rst` Budget tree). r23 was not
  routed in detail, so no signed-off layout has the new tree yet. Its balance
  took 957 delay cells.
- Synthesis, placement, the tree and the global route now repeat: two chains
  of r23 in two empty folders gave the same file at every stage, and
  `make synth-repeat` passes (`doc/units/backend.rst`, Repeating a build).
  Detailed routing was not repeated. Release 1.1 (9256116) was built before
  this change, so a rebuild of it still gives another layout.
- The ECO stage now mends every pin within 5% of its slew or capacitance limit
  at ss, tt and ff, and the final repair round buffers a slow net beside its
  driver. Neither has run on a layout of the new flow.
- The scan_out crossing names the eight flops of `chain_end_flops` in
  `flow/config.tcl`, on which the chains end on every placement.
- The design takes 1.58 times the planned cell count at one hypothesis per
  cycle, after the demodulator changes (59,963 logic cells in r22).
- The sign-off bench's check took 86 s in r15, and signoff notes that a bench
  over 40 s slows gatesim and mutants.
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
