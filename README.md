# ULRX: NB-IoT uplink receiver

`ulrx` is the uplink receiver of a small-cell baseband chip. It takes one
180 kHz NB-IoT carrier from four antennas at 1.92 Msps, detects random-access
preambles (NPRACH formats 0 and 1) and demodulates the shared channel (NPUSCH
formats 1 and 2) into 8-bit soft bits for the decoder. It is a flat sky130hd
block with nine SRAM macros, closed in the modes high_rate (pll_clk,
76.8 MHz, four antennas), low_rate (ref_clk, 38.4 MHz, two antennas) and
scan_shift from one layout.

![Routed layout](doc/layout_routed.png)

The picture shows the routed design of run r09 (`scripts/layout_picture.py`
on `build/flow/final/ulrx.odb`): the eight 512x32 SRAMs in two rows with the
APB gap (north) and the clock gap (south) in the middle, the 256x32 candidate
store in the middle band, and the filled rows between them. The placed design
of r05 is in `doc/layout_placed.png`.

## Targets and results

The block is **not signed off**. The first full pass (r09) took the design
through every stage to a routed GDS with `make`, and `make signoff` ran the
whole sign-off on it from a clean checkout. Its verdict is SIGNOFF FAIL: 21 checks
pass, and rtl, structure, crossings, antenna, slack, clocks, electrical and
constrained fail;
each miss stands in `signoff/pending` with its figure, and the largest open
classes are listed under "What is open". Figures name the run (`runs/`) and
the commit that made them.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| core cycles per accepted beat, input at full speed | at most 10 | 5.19 | bench workload (sign-off bench) | 6ed6081 |
| last sample to last LLR, high_rate | at most 3,072 cycles | 2,285 | bench latency_hr | 6ed6081 |
| last sample to last LLR, low_rate | at most 1,536 cycles | 1,320 | bench latency_lr | 6ed6081 |
| shortest core clock phase across switches (zero delay) | at least 6.5 ns | 6.510 ns | bench clock_switch | 6ed6081 |
| bench runs, RTL and both netlists | all pass | 9 of 9; gatesim 18 of 18 items | r09 sign-off | 7c0f7a8 |
| line and branch coverage | at least 90% | 98.7%, 97.6% | r09 sign-off | 7c0f7a8 |
| mutants caught, all and control | 85%, 70% | 93% (28/30), 100% (20/20) | r09 sign-off | 7c0f7a8 |
| logic cells | about 38,000 (ceiling 114,000) | 56,725 at PRACH_HYPOTHESES 1 | r05 | 6ed6081 |
| macro area | at least 2,467,000 um2 | 2,467,020 um2 | r05 | 6ed6081 |
| die outline of the frozen netlist at 45% utilization | 45% | core 3222.30 x 2015.52 um, die 3242.54 x 2037.28 um (6,605,962 um2), 44.96% | r05 | 6ed6081 |
| setup after routing, worst of ss / tt / ff | no negative slack | +0.356 / +6.960 / +7.644 ns at ss, the worst corner | r09 sign-off | 7c0f7a8 |
| hold after routing, every mode and corner | no negative slack | -0.012 ns in scan_shift at ff (llr_tready to llr_tvalid_reg, one endpoint); met elsewhere | r09 sign-off | 7c0f7a8 |
| insertion delay from pll_clk or ref_clk, routed | at most 3.5 ns | 3.438 / 3.438 ns | r09 clock report | 069fb03 |
| core skew, routed | at most 0.6 ns | 0.882 ns (not met) | r09 clock report | 069fb03 |
| skew in smp_clk, apb_clk, scan_clk, routed | at most 0.5 ns | 0.856 / 0.874 / 1.277 ns (not met) | r09 clock report | 069fb03 |
| clock-pin slew at tt | at most 150 ps | 426.5 ps, 215 of 10,321 pins over | r09 sign-off | 7c0f7a8 |
| eight scan chains within 10% | 10% | 1,287 to 1,288 flops, 4 lockup latches | r09 | 7c0f7a8 |
| four-state reset simulation | no unknown control output | pass; a power-up without reset fails as it must | r09 `make signoff` | 7c0f7a8 |
| router violations, opens, shorts | none | none (sign-off routing passes) | r09 sign-off | 7c0f7a8 |
| antenna rule | no net over | 166 nets over (not met) | r09 sign-off | 7c0f7a8 |
| static IR drop per rail | at most 3% | 0.048% (0.861 mV), fed at the 74 met5 pin shapes of each rail | r09 sign-off | 7c0f7a8 |
| DRC, LVS | clean | DRC: no marker (density not checked); LVS: clean, SRAMs as black boxes | r09 sign-off | 7c0f7a8 |

Slack and skew figures are for high_rate, low_rate and scan_shift. The
preamble_long run (a full-scale preamble at 128 repetitions, review finding
R6) passes but takes about 220 s, so it runs outside the sign-off bench with
`tb/run.sh preamble_long`.

## RTL freeze

The RTL was frozen at commit 6ed6081 (the files that `design.json` lists, with
PRACH_HYPOTHESES at 1). Two changes to the demodulator followed under the
freeze's rule, each for a functional defect that a bench run showed, and each
commit names its reason:

| Commit | Defect | Shown by |
|---|---|---|
| a9aaf18 | the continuous-phase term of 3GPP TS 36.211, section 10.1.5 was not removed, so single-tone NPUSCH from a terminal did not demodulate | `single_tone` (448 wrong bits on 6ed6081) |
| 58f56bb | the single-tone DMRS beyond the 16 programmed slots did not follow section 10.1.4.1.1 (review finding S1) | `single_tone_long` (170 wrong bits on 966bc60), the demodulator's unit bench |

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
| `make eco` | the repair stage on the routed block: clock balance, hold, slew, load and antennas on extracted parasitics, then a full route again; not in the chain to the final views, since its route stalled in r10 (`doc/units/backend.rst`) |
| `make finish` | final database, netlists, SPEF, LEF abstract and GDS from the detailed route |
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
- `tb/README.rst`: the test plan.
- `runs/`: the run table and a record of each run that decided something.

The block is flat, so no flat-timing script across a hierarchy is needed.

## What is open

Sign-off of r09 (`make signoff` on a clean checkout of 7c0f7a8, with the
clock report of 069fb03); each miss is a row of `signoff/pending`:

- Antennas: 166 nets break the antenna rule after detailed routing, most of
  them long met3 runs into the write-data registers beside the SRAMs. Antenna
  repair ran only on global routes; the repair round that would fix them on
  the routed wires did not converge (below).
- Electrical: 672 pins over the 0.75 ns slew limit at ss (29 at tt, 1 at
  ff), the worst the scan_out ports (1.69 ns at ss); four pins over their
  capacitance limit, among them SRAM read-data pins that drive more than the
  view's 27.56 fF; and five inputs (apb_presetn, apb_psel, core_rst_n,
  llr_tready, scan_clk) that meet logic with no port buffer.
- Clocks: clock-pin slew at tt reaches 426.5 ps (limit 150) on 215 pins behind
  the clock gates, and port registers spread by 0.88 ns on apb_clk (limit
  0.6) and 1.47 ns on scan_clk (1.2). The project's own limits on core skew
  (0.882 ns, limit 0.6) and skew in the other trees (0.856 / 0.874 / 1.277 ns,
  limit 0.5) are missed too; the insertion delay (3.438 ns) meets 3.5 ns. The
  delay cells that balance the trees are sized on placement estimates, which
  put the routed trunk at 3.24 ns where it extracts at 0.93 ns.
- Hold: one endpoint misses by 0.012 ns in scan_shift at ff (llr_tready to
  llr_tvalid_reg).
- Constraints: the functional modes false-path the scan ports, so the paths
  from scan_in to the first flop of each chain have no bound; they need a
  `set_max_delay` with `set_false_path -hold` instead. The change touches the
  shared constraints and so reruns the flow from placement; it was left for
  the next pass.
- RTL against the final netlist: the register-by-register comparison matches
  too few registers (2,181 unmatched, 29 differ, 38 undecided, 8 SRAM
  inputs). The final netlist equals the synthesized one (equiv passes) and the
  bench passes on both netlists (gatesim). The cause is not settled: 227
  registers of the RTL and 66 of the netlist have no partner, which points at
  registers that flat synthesis merges and renames, but the 29 registers that
  differ have not been traced. Synthesis that keeps register names is the
  next step.
- The repair round on the routed block (`make eco`) mends hold and slew but
  its detailed route did not converge, so the final views come straight from
  detailed routing.
- structure (apb_penable unread) and crossings (chain ends to scan_out, the
  clock multiplexer's enables) failed in that run for want of configuration
  entries; the entries are in `signoff/ulrx.toml` and both checks pass on the
  same layout (`signoff run --only crossings,structure`).
- The design takes 1.49 times the planned cell count even at one hypothesis
  per cycle, although its cell area (0.45 mm2) is close to the plan's.
- Two mutants survive. One is equivalent to the design, and the other only
  moves the first status sample after a core reset by a few cycles, inside
  what the specification allows; `tb/README.rst` lists both.
- The demodulator removes the alternating single-tone phase term of 3GPP
  TS 36.211 section 10.1.5 but not the continuous-phase term, so single-tone
  data from a real terminal would not demodulate. The transmitter model
  follows the block.
- The preamble detector only finishes an occasion once the transform engine
  lends a bank half under its ordinary rule; if the input stops with fewer
  than 130 beats (65 with two antennas) left in the symbol being filled, no
  report comes until more input arrives.
- The demodulator uses one accumulator buffer and keeps the equalizer weights
  in u_acc2, rather than the two accumulator buffers that the first estimate
  planned.
