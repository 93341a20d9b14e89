Release notes
=============

Release 1.0
-----------

Release 1.0 of ``ulrx`` is the layout of run r10 at commit e607ed8, tagged
``v1.0``. It is **not signed off**: ``make signoff`` on a clean checkout of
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
