# ULRX: NB-IoT uplink receiver

`ulrx` is the uplink receiver of a small-cell baseband chip. It takes one
180 kHz NB-IoT carrier from four antennas at 1.92 Msps, detects random-access
preambles (NPRACH formats 0 and 1) and demodulates the shared channel (NPUSCH
formats 1 and 2) into 8-bit soft bits for the decoder. It is a flat sky130hd
block with nine SRAM macros, closed in the modes high_rate (pll_clk,
76.8 MHz, four antennas), low_rate (ref_clk, 38.4 MHz, two antennas) and
scan_shift from one layout.

![Routed layout](doc/layout_routed.png)

The picture shows the routed design of run r12 (`scripts/layout_picture.py`
on `build/flow/final/ulrx.odb`): the eight 512x32 SRAMs in two rows with the
APB gap (north) and the clock gap (south) in the middle, the 256x32 candidate
store in the middle band, and the filled rows between them. The placed design
of r05 is in `doc/layout_placed.png`.

## Targets and results

The block is **not signed off**. The closure pass r12 (`runs/r12_closure.rst`)
took the RTL of fd7de33 through every stage to a routed GDS with `make`, and
`make signoff` ran the whole sign-off on it from a clean checkout of 5c160aa.
Its verdict is SIGNOFF OPEN: 25 checks pass; open (all on the
pending list): antenna, slack, clocks, electrical. Each miss stands in
`signoff/pending` with its figure and cause, and "What is open" below lists
them. Figures name the run and the commit that made them.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| core cycles per accepted beat, input at full speed | at most 10 | 5.19 | r12 sign-off bench (workload) | 5c160aa |
| last sample to last LLR, high_rate | at most 3,072 cycles | 2,285 | r12 sign-off bench (latency_hr) | 5c160aa |
| last sample to last LLR, low_rate | at most 1,536 cycles | 1,320 | r12 sign-off bench (latency_lr) | 5c160aa |
| shortest core clock phase across switches (zero delay) | at least 6.5 ns | 6.510 ns | r12 sign-off bench (clock_switch) | 5c160aa |
| accumulator read-add-write turnaround | at most 3 cycles | 3 cycles (max 3, min 3 over 16,800 read and write pairs) | demodulator unit bench (`tests/unit/demod/run.py`) | fd7de33 |
| bench runs on the RTL and both netlists | all pass | 11 runs; bench 18 of 18, gatesim 22 of 22 items | r12 sign-off | 5c160aa |
| line and branch coverage | at least 90% | 98.8% lines, 97.6% branches | r12 sign-off | 5c160aa |
| mutants caught, all and control | 85%, 70% | 93%, 100% | r12 sign-off | 5c160aa |
| logic cells | about 38,000 (ceiling 114,000) | 59,726 at PRACH_HYPOTHESES 1 | r12 sign-off | 5c160aa |
| macro area | at least 2,467,000 um2 | 2,467,020 um2 | r05 | 6ed6081 |
| die outline of the frozen netlist | die_area_um2 6,600,000 to 6,606,000 | die 3242.54 x 2037.28 um (6,605,962 um2); 45.33% utilization at the floorplan, 49.75% with the tree and repairs (698,704 um2 of cells and the SRAMs) | r12 | 5c160aa |
| netlist against the RTL (rtl check) | every register proved | pass, every register and SRAM input | r12 sign-off | 5c160aa |
| setup, every mode, ss / tt / ff | no negative slack | high_rate +0.233 / +4.294 / +4.931; low_rate +7.066 / +8.916 / +9.125; scan_shift +7.355 / +9.887 / +10.980 ns | r12 sign-off | 5c160aa |
| hold, every mode and corner | no negative slack | every mode +0.073 / +0.042 / -0.0105 ns (one scan hop at ff, 3 endpoints) | r12 sign-off | 5c160aa |
| insertion delay from pll_clk or ref_clk, routed | at most 3.5 ns | 6.635 / 6.533 ns (not met) | r12 clock report | 5c160aa |
| core skew, routed | at most 0.6 ns | 0.957 / 0.957 ns (not met) | r12 clock report | 5c160aa |
| skew in smp_clk, apb_clk, scan_clk, routed | at most 0.5 ns | 0.367 / 1.052 / 1.716 ns (apb_clk and scan_clk not met) | r12 clock report | 5c160aa |
| clock-pin slew at tt | at most 150 ps | 448.1 ps, 107 of 10,938 pins over (not met) | r12 sign-off | 5c160aa |
| port-register skew, apb_clk and scan_clk | 0.6 ns, 1.2 ns | met | r12 sign-off | 5c160aa |
| eight scan chains within 10% | 10% | 1,364 to 1,365 flops, 3 lockup latches | r12 | 5c160aa |
| four-state reset simulation | no unknown control output | pass; a power-up without reset fails as it must | r12 `make signoff` | 5c160aa |
| slew and capacitance | 0.75 ns, the cells' limits | 287 pins over 0.75 ns at ss, 4 at tt, none at ff; 2 SRAM read-data pins over their load limit at ss (29.55 fF, limit 27.56), 1 at tt | r12 sign-off | 5c160aa |
| router violations, opens, shorts | none | none (sign-off routing passes) | r12 sign-off | 5c160aa |
| antenna rule | no net over | 142 nets over, 43 of them into SRAM pins (not met) | r12 sign-off | 5c160aa |
| static IR drop per rail | at most 3% | 0.048% (0.861 mV), fed at the met5 pin shapes of each rail | r12 sign-off | 5c160aa |
| DRC, LVS | clean | DRC: pass, no marker (density not checked, SRAM layouts as black boxes); LVS: pass, SRAMs as black boxes | r12 sign-off | 5c160aa |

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
clock pins come from the routed block (`make clock-report-final`, r10, high
and low phase in ns, a late rise against an early fall):

| Corner | High | Low |
|---|---|---|
| ss_100C_1v60 | 5.264 | 6.495 |
| tt_025C_1v80 | 5.836 | 6.497 |
| ff_n40C_1v95 | 6.104 | 6.458 |

The SRAMs take their inputs at the rising edge and write and read at the
falling edge. Static timing covers these half-cycle paths through the SRAM
views, whose read-data arcs start at the falling edge at the macro's clock
pin, so each read path is timed from the propagated falling edge to the next
rising edge, and sign-off's pulse-width check holds the clock pins to the
views' minimum pulse width.

## Release

Release 1.0 is the layout of r10 at commit e607ed8 (tag `v1.0`). It is not
signed off: its `make signoff` gave SIGNOFF OPEN: 24 checks pass; open (all on the pending list): rtl, antenna, slack, clocks, electrical, and it is released from the
best routed database so that integration can start. `doc/release_notes.rst`
lists what is closed and what is open, and `doc/integration.rst` tells the
chip team how to use the views. The closure pass r11 on main after the release
is not released; its views differ from those that `doc/integration.rst`
describes (`runs/r11_closure.rst`).

## RTL freeze

The RTL was frozen at commit 6ed6081 (the files that `design.json` lists, with
PRACH_HYPOTHESES at 1). Three changes to the demodulator followed under the
freeze's rule, each for a defect that a bench run or the rtl check showed, and
each commit names its reason:

| Commit | Defect | Shown by |
|---|---|---|
| a9aaf18 | the continuous-phase term of 3GPP TS 36.211, section 10.1.5 was not removed, so single-tone NPUSCH from a terminal did not demodulate | `single_tone` (448 wrong bits on 6ed6081) |
| 58f56bb | the single-tone DMRS beyond the 16 programmed slots did not follow section 10.1.4.1.1 (review finding S1) | `single_tone_long` (170 wrong bits on 966bc60), the demodulator's unit bench |
| fd7de33 | the equalizer stored the always-odd single-tone phase step's bit 0 without a reset, and synthesis tied it to 1 | the sign-off's rtl check (8 registers differ in r10) |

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
| `make placed` | synthesis, floorplan, power grid, scan substitution, placement and timing in three modes |
| `make stitch` | eight scan chains on the placed design |
| `make cts`, `make hold`, `make grt`, `make drt` | clock trees, scan_shift hold repair, global and detailed routing with fill |
| `make eco` | the repair stage on the routed block, in two rounds on extracted parasitics: slew and load at ss, buffers at the SRAM pins that break the antenna rule and at slow clock pins, hold per mode at ff, each round routing only the nets that it changed and then putting diodes on the nets still over the antenna rule; not in the chain to the final views yet (`doc/units/backend.rst`, `runs/r13_closure.rst`) |
| `make finish` | final database, netlists, SPEF, LEF abstract and GDS from the first detailed route |
| `make views` | the hand-off views (below) from the final layout into `build/flow/handoff/`; fails when a view is missing or empty |
| `make signoff` | the whole `signoff run` on the final layout, then the chain check, shift simulation, reset simulation, clock report, floorplan check and views; lists the steps that missed |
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
is missing or empty. `doc/integration.rst` describes how to use them. None is
committed.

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
- `doc/release_notes.rst`: what release 1.0 closes and leaves open.
- `tb/README.rst`: the test plan.
- `runs/`: the run table and a record of each run that decided something.

The block is flat, so no flat-timing script across a hierarchy is needed.

## What is open

Sign-off of r12 (`make signoff` on a clean checkout of 5c160aa); each miss is
a row of `signoff/pending` with its figure and cause, and
`runs/r12_closure.rst`, `runs/r11_closure.rst` and `runs/r10_closure.rst`
give the attempts behind it:

- Repair stage. `make eco` now repairs the routed block on its extracted
  wires and routes only what it changed, keeping every other wire, the clock
  routes among them (r13, `runs/r13_closure.rst`). Its first run on r12's
  route (4,258 s) routed clean and, in a quick sign-off of antenna, slack,
  clocks and electrical, left only 18 pins over the slew limit at ss on one
  clock tap net: antenna, hold at ff, clock-pin slew and the load misses
  passed. The record sign-off of that layout then found 303 nets without a
  wire (routing, LVS and parasitics failed): nets that a repair session had
  made were not held by the incremental global route of the route session,
  and the detailed route, which reported no violation, never routed them.
  The route session now makes such nets again so that the router holds them,
  and every route ends with a check that fails on a signal net without a
  wire. In a second run with that fix the route of the first round's 449
  nets had 11,885 violations after the first iteration and 8,679 after the
  third (shorts with the kept wires on met1 and met2, where the new cells
  stand), as in r09 to r11, and was stopped at the end of the session. So
  the stage stays out of the chain and the final views are r12's first
  detailed route, with the misses below; `runs/r13_closure.rst` names the
  next attempts. In r14 the stage routed every data net again around the
  kept clock wires; that route did not converge either (2,103 violations at
  best after 25 iterations) and was stopped (`runs/r14_closure.rst`). On
  r14's machine the first detailed route itself ends with 12 violations in
  the south channel between u_fft_bank1 and u_acc0, and the stitch picked
  other chain ends, which the scan_out crossing entry now lists.
- Antennas: 142 nets break the rule after detailed routing, 43 of them into
  SRAM pins (worst partial ratio 24,951 on met4 into an SRAM address pin,
  limit 400, beyond what diodes can mend: the rule allows at most 11,600
  with diffusion area); the rest are long met2 and met3 runs into
  write-data registers beside the SRAMs. r11 had 425 and r10 161; r12
  repairs once more after the last global-route round, so the diodes sit on
  the routes that stay.
- Hold: -0.0105 ns at ff in every mode, at one scan hop (3 endpoints), after
  the shift-mode hold repair with a 0.1 ns margin (1,007 buffers); tt and
  ss pass.
- Clocks: clock-pin slew at tt reaches 448.1 ps (limit 150) on 107 pins, on
  leaves that reach registers placed far apart. The project's insertion
  limit is missed by far: 6.64 ns against 3.5 ns with the constraints' buf_2
  driving the port; the trunk from the scan multiplexer to its end takes
  3.53 ns on this layout (about 2.9 ns in r11, from the same script, on
  another placement). The trunk's nets are stars of up to 1.6 mm that load
  each clkbuf_16 with 0.2 to 0.4 pF, and below the trunk sit the balance
  cells, the gate stage and two leaf levels; four attempts (r09 balance,
  r10 balance rebuilt, r11 trunk repeater, r12 balance on extracted wires in
  the repair stage) left it between 5.9 and 8.0 ns extracted. Meeting 3.5 ns
  needs a buffered trunk with light nets and fewer levels below it. Core
  skew is 0.957 ns (limit 0.6), skew in apb_clk 1.052 ns and across the
  three trees in scan_shift 1.716 ns (limit 0.5), since the trees are
  balanced on placement estimates; smp_clk meets 0.5 ns (0.367 ns).
- Electrical: 287 pins over the 0.75 ns slew limit at ss (4 at tt, none at
  ff), the worst on the long nets to the SRAM port-0 pins (1.406 ns), and two
  SRAM read-data pins at up to 29.55 fF (limit 27.56) at ss, one at tt.
- Global placement gave another placement on this machine than on r11's
  from the same inputs, so a layout is reproduced exactly only on one
  machine; the stitch's chain ends, which the scan_out crossing entry lists,
  follow the placement.
- The design takes 1.57 times the planned cell count at one hypothesis per
  cycle, after the demodulator changes (59,726 logic cells in r12).
- The sign-off bench's runs took 71 s in r12, and signoff notes that a bench
  over 40 s slows gatesim and mutants.
- The duplicate-code scan still pairs the core and domain planning loops in
  `flow/cts.tcl` and the sink walks of `flow/balance.tcl` and
  `flow/clock_report.tcl`, which differ in which cells they pass through.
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
