r22: the release run of release 1.1
===================================

The release run: every stage from synthesis to the GDS and the hand-off views
in an empty build folder (no stage cache), from a clean clone of main, with the
Makefile's defaults (8 threads; the detailed routes on 12), on the machine of
r21. Its layout is release 1.1 (``doc/release_notes.rst``), and
``doc/integration.rst`` takes every figure from it.

How it ran
----------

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

Stages
------

Times from the stage lines of ``make`` (each stage in an OpenROAD or Yosys
session of its own, wall time):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it left
   * - synthesis
     - 76 s
     - 62,202 cells from Yosys; 59,963 logic cells at sign-off
   * - floorplan, power grid, scan swap
     - 8 s, 15 s, 14 s
     - 45.36% utilization at the floorplan
   * - global placement, resize, detailed placement
     - 559 s, 28 s, 27 s
     - setup +1.879 ns, hold +0.360 ns at ss in high_rate on estimates
   * - stitch
     - 140 s
     - 8 chains of 1,364 or 1,365 flops, 3 lockup latches, ending on the eight named flops
   * - clock tree, scan_shift hold
     - 503 s, 52 s
     - setup +0.016 ns at ss in high_rate after the tree; scan_shift hold +0.099 ns
   * - global route
     - 498 s
     - no overflow; setup +0.003 ns, hold +0.256 ns at ss in high_rate after its repair
   * - first detailed route
     - 1,952 s
     - 0 violations; 100 nets over the antenna rule
   * - antenna round
     - 2,621 s
     - 33 nets over the rule after the round
   * - final repair round, first try
     - about 12 minutes, three tries
     - stopped on DPL-0033 (four resized balance delay cells overlapping); each try failed alike
   * - final repair round, after ca0df89
     - 2,812 s
     - 2 clock nets split, 37 data nets buffered on the wire, 1 slow clock net left (clk_smp_trunk_net, one load besides diodes); 18 balance delay cells resized for the port registers; hold buffers 89 (scan_shift) and 1 (high_rate, ff); antenna 51 nets after the first diode round, 0 after the second
   * - ECO
     - 92 s
     - 0 SRAM outputs over 95% of their capacitance limit, nothing changed
   * - final views
     - 89 s
     -
   * - hand-off views
     - 314 s
     - all 25 views

The whole chain from synthesis to the views took 3 h 24 min of wall time
(the failed first final repair round and the three attempts that ``make
signoff`` made of it included; 2 h 43 min without them), and the
sign-off and the project's steps 42 minutes.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record CACHE_DIR=`` on 9256116 (nothing
rebuilt; 07:53 to 08:35, 42 minutes): ``signoff run`` gave **SIGNOFF FAIL**, 29
checks pass; failed: electrical; not applicable: frozen, levels, faults, record.
``runs/signoff.csv`` was written by this run.

- Electrical (15 items): 9 pins over the 0.75 ns slew limit at ss, 7 at tt and
  2 at ff in each mode, worst ``fix_route_wire_122224/A`` 3.481 ns at ss;
  ``_083405_/Y`` 105.9 fF at ss (limit 55.86 fF) and 92.81 fF at tt (88.82),
  ``_082873_/Y`` 29.69 fF at ss (26.56). ``_083405_`` is an a22oi_1; the final
  repair round buffered its slow net on the wire with a buf_8 54 um away,
  and the route between them came out at 105.9 fF. ``_082873_`` (o21ai_0)
  drives another such buffer. The ECO stage checks only SRAM outputs.
- Setup ss / tt / ff: high_rate +0.509 / +4.046 / +4.858; low_rate
  +7.071 / +8.896 / +9.113; scan_shift +7.269 / +9.838 / +10.950 ns.
- Hold ss / tt / ff: high_rate +0.206 / +0.066 / +0.050; low_rate
  +0.206 / +0.066 / +0.050; scan_shift +0.097 / +0.043 / +0.050 ns.
- Antenna: no net over the rule. Router violations 0, DRC markers 0, LVS pass,
  rebuilt 19 of 19 (the committed views equal the built ones).
- Clock-pin slew at tt: worst 140.3 ps (limit 150).
  Port-register skew: worst 0.899 ns (scan_clk, limit 1.2).
- IR drop 0.048% (0.861 mV) on 151.2 mW.
- Die 3242.54 x 2037.28 um; 76,529 placed cells,
  729,809 um2, 50.23% placed; 59,963
  logic cells; wire 3,311,362 um.

The project's steps of the same ``make signoff``: scan-check pass, scan-sim
pass (8 chains shifted in 193 s, the cut chain caught), reset-xsim pass (a
power-up without reset fails as it must), check-floorplan pass, views pass
(all 25 up to date); the clock report misses seven limits (below).

Release bars
------------

``signoff run signoff/ulrx.toml --release -j 4 --out build/signoff_release`` on the
same layout, beside the sign-off run (07:53 to 08:29): SIGNOFF FAIL, 29 checks
pass; failed: electrical (the same 15 items) and record (setup slack 0.509 ns
against r21's recorded 0.195 ns, excepted endpoints 6,988 against 6,860; it
read ``runs/signoff.csv`` before the sign-off run rewrote it).

Clock report
------------

``make clock-report-final`` of the same ``make signoff``, routed, extracted,
ss_100C_1v60 unless named, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r21
     - Limit
   * - insertion from pll_clk (from the port; latency from the source)
     - 6.481 (6.768)
     - 6.685 (7.060)
     - 3.5
   * - insertion from ref_clk
     - 6.481 (6.808)
     - 6.677 (7.059)
     - 3.5
   * - core skew from pll_clk / ref_clk
     - 1.315 / 1.315
     - 1.388 / 1.389
     - 0.6
   * - skew in smp_clk / apb_clk / scan_clk
     - 0.611 / 1.576 / 2.666
     - 0.386 / 1.329 / 2.393
     - 0.5
   * - shortest SRAM clock high / low phase, ss
     - 5.269 / 6.365
     - 5.178 / 6.387
     - reported
   * - the same, tt
     - 5.819 / 6.441
     - 5.768 / 6.455
     - reported
   * - the same, ff
     - 6.079 / 6.437
     - 6.047 / 6.443
     - reported

Views
-----

``make views`` wrote all 25 views; ``make views-update`` copied the LEF
abstract, the six Liberty models, the three SDC files and the nine clock
reports into ``views/``. The files that stay in the build folder:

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

Findings of the run
-------------------

- Synthesis does not repeat: the run's netlist differs from r21's, and two
  more runs of ``make synth`` gave two more (``doc/units/backend.rst``).
- The final repair round moved no FIRM cell it had resized; fixed in ca0df89.
- Two nets that the final repair round buffered on the wire are over the slew
  and capacitance limits (above); nothing in the chain checks a buffered net's
  route again. Not fixed in this release.
- smp_clk's skew rose from 0.386 ns (r21) to 0.611 ns, over its 0.5 ns limit,
  with the new placement.
