Timing constraints
------------------

The block is timed in three modes from one netlist. Each mode has its own SDC
file in ``constraints/``, and each of them reads the same shared files, so the
clocks, derates, port drive and crossing bounds are written once. The clocks
and the modes themselves are listed in the section "Modes and clocks".

.. list-table:: Constraint files
   :header-rows: 1

   * - File
     - Contents
   * - ``high_rate.sdc``, ``low_rate.sdc``, ``scan_shift.sdc``
     - case analysis, forwarded clock and port budgets of the mode
   * - ``clocks.tcl``
     - the five source clocks and their uncertainty
   * - ``derates.tcl``
     - on-chip variation and the design's slew limit
   * - ``ports.tcl``
     - port drive and load, and the procedure that sets a budget
   * - ``crossings.tcl``
     - bounds on clock crossings and reset inputs

Clocks and case analysis
~~~~~~~~~~~~~~~~~~~~~~~~

All five source clocks are created on their ports in every mode, because the
halves of the clock multiplexer run on pll_clk and ref_clk whichever of them
drives the core. No clock is created at the multiplexer output. Both sources
propagate through it, and case analysis on the gate enables lets exactly one of
them reach the core tree. Each gate is a nand2_4 with its enable on pin B, and
each functional mode file opens one gate and shuts the other. OpenSTA carries
the constant through the gate, so a shut gate holds 1 into the joining NAND
(``u_core_or``).

.. list-table:: Case analysis
   :header-rows: 1

   * - Pin or port
     - high_rate
     - low_rate
     - scan_shift
   * - ``u_clkrst.u_pll_gate.u_cell/B``
     - 1
     - 0
     - free
   * - ``u_clkrst.u_ref_gate.u_cell/B``
     - 0
     - 1
     - free
   * - ``scan_mode``
     - 0
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1

In scan_shift the gate enables are left free, so the paths from the enable
synchronizers to the clock gates are timed there. They are constant in the two
functional modes.

The forwarded clock llr_clk is the only generated clock. It is created on its
output port with the core source of the mode as master (pll_clk, ref_clk or
scan_clk) and ``-combinational``. Without that option OpenSTA can take the late
latency through the register that drives the gate enable, which makes the
forwarded clock up to a clock-to-output delay late.

Port budgets
~~~~~~~~~~~~

Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output carries
20 fF. Each budget is the external delay of the port, as a share of its clock
period. The minimum delay is 0 on every port. Budgets count from the mean clock
arrival at the registers of that clock (``at_mean_arrival``), except on the
east edge, where they count from the llr_clk port itself.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Share
     - Delay (ns)
   * - ``smp_tvalid``, ``smp_tdata``, ``smp_tuser``, ``smp_tready``
     - high_rate, low_rate
     - smp_clk
     - 45%
     - 14.648
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - high_rate, low_rate
     - apb_clk
     - 40%
     - 8.000
   * - ``llr_tready``, ``llr_tvalid``, ``llr_tdata``, ``llr_tlast``, ``llr_tuser``
     - high_rate
     - llr_clk
     - 50%
     - 6.510
   * - the same
     - low_rate
     - llr_clk
     - 50%
     - 13.021
   * - ``scan_in``, ``scan_out``
     - all
     - scan_clk
     - 30%
     - 12.000
   * - every other data port
     - scan_shift
     - scan_clk
     - 30%
     - 12.000

The reset inputs (``core_rst_n``, ``smp_aresetn``, ``apb_presetn``) have no
budget. They are asynchronous and are bounded as described below.

Exceptions
~~~~~~~~~~

Every crossing between clocks passes a two-flop synchronizer, a Gray-coded FIFO
pointer or a request and acknowledge handshake. It is bounded with
``set_max_delay -ignore_clock_latency`` to the shorter period of its two clocks
and its hold check is dropped with ``set_false_path -hold``. The bound keeps a
Gray pointer from changing twice while it is in flight and keeps every
handshake within one cycle of its receiver. No crossing is cut by a clock group
or a full false path, so each one keeps a setup bound in every mode.

.. list-table:: Exceptions
   :header-rows: 1

   * - From
     - To
     - Modes
     - Bound (ns)
     - Reason
   * - ``core_rst_n``, ``smp_aresetn``, ``apb_presetn``
     - any register
     - all
     - 13.021
     - asynchronous assertion, release through a reset synchronizer
   * - pll_clk
     - ref_clk, and back
     - all
     - 13.021
     - the multiplexer halves read each other's enable, the select and the
       delayed PLL-half clear through synchronizers
   * - smp_clk
     - pll_clk, and back
     - high_rate, low_rate
     - 13.021
     - sample FIFO Gray pointers and its reset handshake
   * - smp_clk
     - ref_clk, and back
     - high_rate, low_rate
     - 26.042
     - as above
   * - apb_clk
     - pll_clk, and back
     - high_rate, low_rate
     - 13.021
     - settings, report and clock status handshakes
   * - apb_clk
     - ref_clk, and back
     - high_rate, low_rate
     - 20.000
     - as above
   * - scan_clk
     - pll_clk, and back
     - scan_shift
     - 13.021
     - the select and the core registers run on scan_clk while the
       multiplexer halves stay on their sources
   * - scan_clk
     - ref_clk, and back
     - scan_shift
     - 26.042
     - as above
   * - ``scan_in``
     - any register
     - high_rate, low_rate
     - 40.000
     - scan data is ignored while scan_en is low, and shift is timed in
       scan_shift
   * - any register
     - ``scan_out``
     - high_rate, low_rate
     - 40.000
     - as above

The synchronizer, handshake or Gray code behind each crossing is listed as a
``[[crossing]]`` entry in ``signoff/ulrx.toml``, and the crossings check holds
the netlist to it. In scan_shift the reset synchronizers are bypassed, so the
reset pins there are listed as a scheme of their own.

OCV is modelled with derates of 0.95 early and 1.05 late on every cell and net.
The SRAMs have a typical view only, so their cells take 0.90 and 1.10.

The SRAM address and mask pins carry a 0.04 ns slew limit in their Liberty
view, which no kit cell can meet. The sign-off configuration lists those pins,
and they are held to the design-wide limit of 0.75 ns set in ``derates.tcl``.
Their setup and hold tables are flat in slew, so the view gives the same
constraint at any slew.

Using the constraints in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read one mode file with ``read_sdc``. The mode file finds the shared files next
to itself, so the working folder does not matter, but ``/opt/signoff/sdc.tcl``
must exist.

Before the clock tree is built, the clocks are ideal and the budgets are
written against the clock alone. After the tree is built, set
``::clock_tree_built`` to 1 and read the mode file again before timing repair.
The clocks are then propagated, and each budget gets a ``-reference_pin`` on
the register of its clock whose latency is nearest the mean, so the external
delay keeps counting from the mean arrival.

To check the constraints without a layout, run::

    signoff validate signoff/ulrx.toml
    signoff run signoff/ulrx.toml --early build/flow/placed/ulrx.odb --out build/sdc/early

The early run judges the ``sdc``, ``constrained`` and ``exceptions`` checks in
all three modes at every corner. It does not judge slack, reference pins or
clock latency, which only the full run on the routed layout does.

Give the early run a database from after the scan stage. On the synthesized
netlist the two bounds on the scan ports match no path, because nothing
reads ``scan_in`` before the scan flops are swapped in, and the ``exceptions``
check fails.
