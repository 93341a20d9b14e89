Clocks and resets
-----------------

``ulrx_clkrst`` builds the core clock ``clk`` from pll_clk or ref_clk through a
glitch-free multiplexer, passes smp_clk and apb_clk on for the sample and APB
domains, and holds the reset synchronizers of all three domains. In scan mode
scan_clk replaces all three clocks and every reset follows its pin.

Multiplexer
~~~~~~~~~~~

Each source has its own half: a NAND gate (``ulrx_clkgate``, a
``sky130_fd_sc_hd__nand2_4``) whose enable (``ref_gate_on``, ``pll_gate_on``)
is a flop on the falling edge of that source. It takes ``ref_on`` or
``pll_on``, a flop on the rising edge behind a two-flop synchronizer, all
clocked by that source. The falling-edge flop does what the latch of a clock
gate cell would do, so the enable changes only while its source is low and
the NAND passes whole high phases. The synchronizer output is
``ref_on_early`` or ``pll_on_early``, one cycle ahead of ``ref_on`` or
``pll_on``. A half counts as busy while either of these two flops is 1. The
synchronizer input of the ref_clk half is ``~clk_sel`` and that of the pll_clk
half is ``clk_sel``, each ANDed with the other half's busy signal inverted, so
each half opens only after the other half has been idle for two cycles of its
own source. The two NAND outputs are the inverted gated clocks, and one NAND
(``u_core_or``) joins them into the selected source. It then passes the core
scan multiplexer (``u_core_scan_mux``, select scan_mode) to become ``clk``.
smp_clk and apb_clk pass scan multiplexers of their own. The multiplexer's
flops run on pll_clk and ref_clk and must be left out of the scan chains.

A first version took the NAND's enable from a falling-edge flop in place of
``ref_on`` and ``pll_on``, one cycle earlier than the latch had. The unit
testbench's mixed events (tests/unit/clkrst) then showed a low phase of
0.537 ns when the select returned before a switch had finished, so the extra
flop stays.

The busy signal covers the flop ahead of the enable because the enable alone
can fall for one cycle while a 1 is still on its way through the
synchronizer. A core reset pulse shorter than two ref_clk cycles does this to
the ref_clk half, because ``ref_reset_n`` dips one cycle after the raw reset
has already risen again. With the enable alone as the cross term, the pll_clk
gate could open in that cycle and both gates would then run together.

A gate closes on the falling edge of its source after its enable falls, and
the other gate opens on a rising edge at least three cycles of its own source
later. During a switch the core clock therefore stays low for at least one
half period of the slower source and never shows a phase shorter than a half
period of the faster one.

The kit has no clock OR or clock multiplexer. The one-cell OR2 and MUX2 fall
much more slowly than they rise at the slow corner, which would shorten the
high phase at the far end of the core tree. Both functions are therefore built
from inverting cells whose edges balance over two stages. From a source port
to ``clk`` the path has four NAND stages: the source gate, the join, and the
two stages of the scan multiplexer.

.. list-table:: Delay from clock input to output, ss_100C_1v60, 0.2 ns input slew, 10 fF load
   :header-rows: 1

   * - Function
     - Cells
     - Rise (ns)
     - Fall (ns)
   * - OR, one cell
     - or2_4
     - 0.278
     - 0.545
   * - multiplexer, one cell
     - mux2_4
     - 0.360
     - 0.568
   * - multiplexer, as used (``ulrx_clkmux``)
     - nand2_2 per input, nand2_4, inv_1 on the select
     - 0.278
     - 0.275

The NAND form of the multiplexer is not glitch-free when its select changes,
which is acceptable because scan_mode is static in every mode.

.. list-table:: Instances and pins named by the constraints
   :header-rows: 1

   * - Pin
     - Function
   * - ``u_clkrst.u_pll_gate.u_cell/B``
     - pll_clk gate enable
   * - ``u_clkrst.u_ref_gate.u_cell/B``
     - ref_clk gate enable
   * - ``u_clkrst.u_core_or.u_nand/Y``
     - join of the gated clocks
   * - ``u_clkrst.u_core_scan_mux.u_out/Y``
     - ``clk``, root of the core tree
   * - ``u_clkrst.u_core_scan_mux.u_pick1/B``, ``u_clkrst.u_core_scan_mux.u_sel_inv/A``
     - core scan multiplexer select (scan_mode)
   * - ``u_clkrst.u_smp_scan_mux.u_pick1/B``, ``u_clkrst.u_smp_scan_mux.u_sel_inv/A``
     - smp_clk scan multiplexer select
   * - ``u_clkrst.u_apb_scan_mux.u_pick1/B``, ``u_clkrst.u_apb_scan_mux.u_sel_inv/A``
     - apb_clk scan multiplexer select

The cells inside ``ulrx_clkgate``, ``ulrx_clkor`` and ``ulrx_clkmux`` must not be resized or
restructured by synthesis, because their balance depends on the pairing.

.. list-table:: Case analysis per mode
   :header-rows: 1

   * - Mode
     - pll gate enable
     - ref gate enable
     - scan_mode
   * - high_rate
     - 1
     - 0
     - 0
   * - low_rate
     - 0
     - 1
     - 0
   * - scan_shift
     - free
     - free
     - 1

Switching the source
~~~~~~~~~~~~~~~~~~~~

You change the source with the core idle (RUN 0), in this order:

1. Write CLK_SEL (1 for pll_clk, 0 for ref_clk) together with FOUR_ANT.
2. Poll STATUS until PLL_ON is 1 and REF_ON is 0, or the reverse.
3. Stop pll_clk only after STATUS reads REF_ON 1 and PLL_ON 0.

Once the select reaches the multiplexer, the old enable falls on the third
edge of its source and the new gate passes its first edge within four cycles
of its own source after that. A switch from ref_clk to pll_clk therefore takes
at most 131 ns and one from pll_clk to ref_clk at most 144 ns. The core clock
has no edges in between. A PLL stopped before its gate has closed leaves that
gate's enable frozen at 1, and the other gate then never opens. Only a core
reset recovers from that state.

clk_status is {pll_on, ref_on}, the two gate enables in their own domains. The
register file synchronizes them into apb_clk for STATUS. 00 is read during a
switch and during a core reset.

Resets
~~~~~~

The three reset synchronizers assert their output together with the pin and
release it on the second rising edge of their clock after the pin rises
(``clk``, smp_clk after its scan multiplexer, apb_clk after its scan
multiplexer). When scan_mode is 1 each reset output follows its pin.

The multiplexer halves have their own copies of core_rst_n. Each half
synchronizes core_rst_n to its own source and holds its enable synchronizer
clear while that copy is low. The raw core_rst_n also enters each enable
synchronizer, because CLK_SEL returns to ref_clk as soon as the reset asserts
and the ref_clk gate would otherwise open for two cycles before its reset copy
arrives. An asynchronous clear of a clock gate enable
could cut a clock pulse short, so it is used only for the pll_clk half, and
only once core_rst_n has been low for eight ref_clk cycles after its
synchronizer. A running pll_clk half has cleared by then, so the asynchronous
clear only matters when pll_clk is stopped. A reset pulse shorter than that
never reaches it.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect on clocks and resets
   * - core_rst_n
     - rst_n asserts at once and the register file returns CLK_SEL to 0.
       Each enable falls within three rising edges of its own source, so at
       most three core clock pulses follow the assertion, and the core clock
       then stays stopped while the reset is held. After release the ref_clk
       gate passes its first edge on the sixth ref_clk edge and rst_n
       releases on the second core clock edge, about seven ref_clk cycles in
       all.
   * - smp_aresetn
     - smp_rst_n only. The multiplexer and the other domains are not affected.
   * - apb_presetn
     - apb_rst_n only. CLK_SEL and FOUR_ANT are core flops, so the core clock
       and the antenna mode are kept.

If pll_clk can be stopped, core_rst_n must be held for at least 12 ref_clk
cycles (313 ns), so that the asynchronous clear of the pll_clk half takes
effect. A power-up with pll_clk stopped then reaches a running core on ref_clk.
With pll_clk running, a pulse of any length returns the core to ref_clk.
ref_clk must run whenever core_rst_n is asserted or released.

Unit test
~~~~~~~~~

``tests/unit/clkrst/run.sh`` runs the Icarus testbench with the PDK's
functional cell models, so the gates, OR and multiplexers are the kit cells
with zero delay. The bench stops pll_clk while ref_clk runs the core and
restarts it at a random phase before every switch, and measures every high and
low phase of ``clk``. It then runs a mixed sequence of switches, core reset
pulses from a fraction of a cycle to about 23 ref_clk cycles, PLL stops and
restarts at random phases, and PLL stops in the middle of a switch that a long
core reset recovers. In the mixed sequence the select may change again before
a switch has finished, which the register file never does.

Options: ``+seed=N``, ``+switches=N`` (pairs of switches, default 200),
``+mixed=N`` (mixed events, default 1,000) and ``+reset_cycles=N`` (power-up
and recovery reset length, default 12). ``+force_overlap`` holds both gate
enables at 1, which must make the phase and overlap checks fail. With the
earlier enable logic, which used only the other enable as the cross term, the
mixed sequence fails at the default seed with a 0.54 ns low phase.

.. list-table:: Unit test checks
   :header-rows: 1

   * - Check
     - Limit
   * - shortest high or low phase of ``clk`` over all switches
     - 6.5 ns or more
   * - both gated clocks high at once
     - never
   * - power-up with pll_clk stopped and the shortest core reset
     - core on ref_clk, STATUS reads ref_clk
   * - core reset on pll_clk, long and 3-cycle pulses
     - no core clock edge while held, return to ref_clk
   * - mixed switches, core resets and PLL stops
     - phase and overlap checks above, return to ref_clk after a long core
       reset
   * - smp and apb reset synchronizers, scan mode bypass
     - release on the second edge, follow the pin in scan mode
