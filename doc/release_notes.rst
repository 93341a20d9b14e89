Release notes
=============

Release 1.1
-----------

Release 1.1 of ``ulrx`` is the layout of the release run r22 at commit
9256116 (``runs/r22_release.rst``). It is **not signed off**: ``make signoff`` of the release run gave
SIGNOFF FAIL, with 29 checks passed and electrical failed on 15 items (slew and
capacitance on two nets that the final repair round buffered on the wire; see
"Open in this release"), and the project's clock report missed seven of its
limits. The release goes out with these items named, as the best layout that
main has; release 1.0 was not signed off either.

How it was made
~~~~~~~~~~~~~~~

The run began from a clean clone of 760d7e7 in an empty build folder (``build``
a link to an empty folder under ``/var/cache``) with ``make signoff
SIGNOFF_ARGS=--record CACHE_DIR=``: the Makefile's defaults, with the stage
cache turned off on the command line, since the Makefile uses this machine's
stage cache whenever it can write it. It built every stage from synthesis to
the antenna round. The final repair round then stopped on DPL-0033: four
balance delay cells that it had resized for the port registers overlapped
their neighbours, because the legalizer moves no FIRM cell and the hold stage
makes the tree's cells FIRM. ``make signoff`` tried the stage again in two of
its later steps and ended with signoff-run, scan-sim, clock-report-final and
views open. The fix (ca0df89) changes only ``flow/fix.tcl``: the round sets such
cells PLACED for the legalization and FIRM again after it.

The same clone, pulled to ca0df89, ran ``make views CACHE_DIR=`` in the same
build folder. The input hash of every stage before the final repair round was
unchanged, so those stages stood as built from the empty folder, and the final
repair round, the ECO, the final views and the hand-off views were made. The
views committed in 760d7e7 were r21's, and synthesis does not repeat
(``doc/units/backend.rst``, Repeating a build), so they could not equal this
run's. ``make views-update`` copied the run's views into ``views/``, committed
as 9256116, which changes nothing else (no stage reads ``views/``; the LEF
abstract came out equal to r21's). ``make signoff SIGNOFF_ARGS=--record
CACHE_DIR=`` then ran in the clone pulled to 9256116: it rebuilt nothing and ran
the sign-off command and the project's steps on the layout, and ``signoff run
signoff/ulrx.toml --release`` ran beside it on the same layout.

The layout is therefore a build of the layout inputs of ca0df89 and 9256116 (the
same files) from one empty build folder, but not one uninterrupted ``make
signoff`` of the release commit, and a rebuild of 9256116 gives another netlist
and so another layout, whose views differ from ``views/``.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL of fd7de33: release 1.0's RTL with the demodulator fix below.
- The flow from synthesis to GDS through ``make``, with the antenna round, the
  final repair round on extracted wires and the ECO stage in the chain; the
  hand-off views through ``make views``; the sign-off configuration.
- The LEF abstract, the six Liberty models, the three SDC files and the nine
  clock reports of r22 in ``views/``, each checked against the one built by
  sign-off's ``[[rebuilt]]`` entries. ``doc/integration.rst`` tells the chip
  team how to use them, with figures from r22 alone.
- A die of 3,242.54 x 2,037.28 um, the outline of the freeze.

The views that are not committed, as r22 wrote them in
``build/flow/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
   * - ``ulrx.gds``
     - 136,016,216
     - ``f4f106622723489aa77cd1a7f44249f4ee18d47a53cceb6c4fb2a64b27c07456``
   * - ``ulrx.v``
     - 9,984,984
     - ``0abc202dad0be7a31e970cb60892fdba9a1d50fb59635446920201c8a93fdec2``
   * - ``ulrx_power.v``
     - 49,363,930
     - ``e3a7f6ada060f4f156decb1e7aa60f4da0ad77eed0de613edd7767dc7b5ddca6``
   * - ``spef/ulrx_ss_100C_1v60.spef``
     - 84,588,480
     - ``124eaffc8326a95f08406d9c2391dfa8a590e5f27e19df1b605cea2f0f884a0b``
   * - ``spef/ulrx_tt_025C_1v80.spef``
     - 84,588,480
     - ``4106d7a1cc79d5d64d888d053e9f701526f754b4fc1d62cafa7571fbab1418e6``
   * - ``spef/ulrx_ff_n40C_1v95.spef``
     - 84,588,480
     - ``fd3be768196152750fe847aa326414309815dc9ebc447db54a07ef6ee372e8e4``

The three SPEF files hold the same nominal extraction under three names and
differ only in their header lines; the GDS and the SPEF carry the date of their
writing, so a rewrite from the same database gives other sha256 sums.

Changed since 1.0
~~~~~~~~~~~~~~~~~

- RTL: fd7de33 stores only bits 7 to 1 of the equalizer's single-tone phase
  step, which is always odd. The stored bit 0 had no reset and synthesis tied
  it to 1, so the sign-off's rtl check found 8 registers that differed from the
  RTL in r10; it now proves every register and SRAM input.
- Closure from r10 to r22 (``runs/README.rst`` lists each run):

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 (r10)
     - 1.1 (r22)
   * - sign-off verdict
     - SIGNOFF OPEN (rtl, antenna, slack, clocks, electrical)
     - SIGNOFF FAIL (electrical, 15 items)
   * - nets over the antenna rule
     - 161
     - 0
   * - worst hold slack, every mode and corner
     - -0.061 ns (one scan hop, tt and ff)
     - +0.043 ns
   * - worst setup slack (high_rate, ss)
     - +0.566 ns
     - +0.509 ns
   * - pins over the 0.75 ns slew limit, ss / tt
     - 185 / 9
     - 9 / 7 (and 2 at ff) on two nets
   * - SRAM output load (limit 27.56 fF)
     - 28.18 fF on one read-data pin
     - 21.1 fF worst (ff); none over at any corner
   * - clock pins over 150 ps at tt
     - 131, worst 323.2 ps
     - none, worst 140.3 ps
   * - logic cells
     - 60,118 (r10 synthesis)
     - 59,963
   * - utilization at the floorplan / placed
     - 45.37% / not recorded
     - 45.36% / 50.23%

  The repair steps that got there: diodes on the routed wires in an antenna
  round that routes the block again on the same guides (``flow/antenna.tcl``);
  a final repair round on the extracted route, which splits slow clock nets,
  buffers slow data nets on the wire, repairs hold per mode and corner, routes
  the changed nets and closes with rounds of diodes and a buffer at each gate
  that they leave over the rule (``flow/fix.tcl``); and an ECO stage that
  buffers SRAM outputs near their capacitance limit (``flow/eco.tcl``).
- Clock tree: the planned tree of ``flow/cts.tcl``, built from the leaves up
  with balance delay cells, gives every clock pin a slew within 150 ps at tt
  (worst 140.3 ps in r22). Three trees built from a budget
  (``flow/cts_budget.tcl``, ``runs/r20_tree_trials.rst``) ran beside the chain;
  the best met every clock limit but insertion at global route (4.767 ns) and
  was not routed.
- Scan: the chains end on eight flops named in ``flow/config.tcl``, so the
  scan_out crossing no longer follows the placement.
- Views: committed in ``views/`` and checked against the build, each marked as
  generated; ``make views-update`` writes them.

Release bars
~~~~~~~~~~~~

``signoff run signoff/ulrx.toml --release`` on the same layout, beside the
sign-off run, gave SIGNOFF FAIL: 29 checks pass; failed: electrical (the same
15 items) and record. The record check compared the new layout with
``runs/signoff.csv`` of r21, which the sign-off run of r22 rewrote only at its
end: setup slack 0.509 ns against 0.195 ns recorded (2% of the period is
0.26 ns) and 6,988 excepted endpoints against 6,860, both moved by the new
netlist. ``runs/signoff.csv`` is now r22's, so the record item holds for this
layout; the electrical items stay open, and the release bars were not run
again.

Open in this release
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is **not signed off**. The release run r22 gives SIGNOFF FAIL:
29 checks pass, and electrical fails, which ``signoff/pending`` now lists.
``README.md`` and ``signoff/pending`` give every open item with its figure:

- Electrical (r22 sign-off): 9 pins over the 0.75 ns slew limit at
  ss_100C_1v60, 7 at tt_025C_1v80 and 2 at ff_n40C_1v95 in each mode, and
  two outputs over their capacitance limit at ss (one at tt). The worst is
  one net: ``_083405_`` (an a22oi_1 in the APB register block) drives the
  buf_8 that the final repair round put on its wire 54 um away
  (``fix_route_wire_122224``), and the route of that net is 105.9 fF at ss
  (limit 55.86 fF), so its edge is 3.481 ns at ss. ``_082873_`` (o21ai_0)
  drives 29.69 fF into a wire buffer of the same round (limit 26.56 fF). The
  other pins over the limit are the loads behind these two nets. The ECO stage
  checks only SRAM outputs, so it did not mend them. The chip cannot work
  around this: the remedy is a driver sized up, or the buffer moved to its
  driver, in the ECO stage, then a new release.
- The project's own clock limits (``make clock-report-final``, r22, ss):
  insertion from the port 6.481 ns from pll_clk and 6.481 ns from
  ref_clk (limit 3.5), core skew 1.315 ns (limit 0.6), skew in smp_clk
  0.611 ns, in apb_clk 1.576 ns and across the three trees in scan_shift
  2.666 ns (limit 0.5). These seven rows of ``signoff/pending`` are the
  project's limits, not bars of the sign-off, whose clock checks pass.
- Synthesis does not repeat (``doc/units/backend.rst``, Repeating a build): a
  rebuild of the release commit gives another netlist and another layout, whose
  views differ from ``views/``. The release is the layout of r22's build, with
  the GDS sha256 of ``doc/release_notes.rst``.
- The hand-off SPEF holds one nominal extraction under three names, and the
  SRAMs have typical views only, so the SRAM figures are estimates
  (``doc/integration.rst``, Estimates). Whether the models' data arcs keep the block's derate was not
  checked.
- The design takes 1.58 times the planned cell count (59,963 logic cells).
- Two mutants survive, one equivalent to the design and one that only moves
  the first status sample after a core reset by a few cycles
  (``tb/README.rst``).
- The preamble detector gives no report for an occasion if the input stops
  with fewer than 130 beats (65 with two antennas) left in the symbol being
  filled, until more input arrives.
- The demodulator keeps one accumulator buffer, and single-tone NPUSCH
  assumes the sequence index cell_id mod 16 and no group hopping.

Release 1.0
-----------

Release 1.0 of ``ulrx`` is the layout of run r10 at commit e607ed8. It is **not signed off**: ``make signoff`` on a clean checkout of
that commit gave SIGNOFF OPEN: 24 checks pass; open (all on the pending list): rtl, antenna, slack, clocks, electrical, and each miss stands in ``signoff/pending`` with
its figure and cause. The block is released from its best routed database, the
detailed route of r10, so that chip integration can start on real views; the
misses below are what the chip team takes on with it.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL of 58f56bb: the frozen RTL of 6ed6081 with two demodulator changes
  for single-tone NPUSCH (the continuous-phase term of 3GPP TS 36.211, section
  10.1.5, and the DMRS beyond 16 slots of section 10.1.4.1.1).
- The flow from synthesis to GDS through ``make``, the hand-off views through
  ``make views`` (``doc/integration.rst``), and the sign-off configuration.
- A die of 3,242.54 x 2,037.28 um, the outline of the freeze.

Closed since the first full pass (r09)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - r09
     - r10
   * - scan ports in the functional modes
     - false paths, scan_in unbounded
     - bounded by the scan_clk period
   * - input ports without a buffer
     - 5
     - none
   * - port-register skew, apb_clk and scan_clk
     - 0.880 and 1.475 ns
     - met (0.6 and 1.2 ns)
   * - skew in smp_clk and apb_clk (project limit 0.5 ns)
     - 0.856 and 0.874 ns
     - 0.215 and 0.402 ns
   * - registers the rtl check could not pair or prove
     - 2,181 unmatched, 29 differing, 8 SRAM inputs
     - 8 differing, through one register bit
   * - pins over the slew limit at ss
     - 672
     - 185
   * - clock pins over 150 ps at tt
     - 215, worst 426.5 ps
     - 131, worst 323.2 ps
   * - structure and crossings
     - configuration missing
     - pass
   * - single-tone NPUSCH from a terminal
     - not demodulated
     - demodulated (bench runs single_tone, single_tone_long)

Open in this release
~~~~~~~~~~~~~~~~~~~~

- Antennas: 161 nets over the rule after detailed routing.
- Hold: one scan hop at -0.046 ns (tt) and -0.061 ns (ff), up to five
  endpoints.
- Clock-pin slew: 131 pins over 150 ps at tt.
- Slew and load: 185 pins over 0.75 ns at ss, 9 at tt; one SRAM read-data pin
  at 28.18 fF (limit 27.56).
- rtl: 8 registers through one bit without a reset.
- The project's clock limits: insertion 6.04 ns (limit 3.5), core skew
  0.643 ns (0.6), skew across the trees in scan_shift 0.941 ns (0.5).
- The repair stage on the routed block, which mends the hold, slew and antenna
  misses, does not yet reach a clean route, so it is not in the chain.

The README's "What is open" gives the cause of each, and
``runs/r10_closure.rst`` the run.
