# Low-rate mode

set ulrx_mode low_rate
set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks.tcl

# Open the ref_clk gate and shut the pll_clk gate, so that only ref_clk reaches the core. Both sources keep
# clocking their own halves of the multiplexer.
set_case_analysis 0 [get_pins u_clkrst.u_pll_gate.u_cell/B]
set_case_analysis 1 [get_pins u_clkrst.u_ref_gate.u_cell/B]

# Hold scan off, so the scan multiplexers pass the functional clocks and resets.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Trace the forwarded clock through the clock cells only, since the gate enable registers would lengthen its latency.
create_generated_clock -name llr_clk -source [get_ports ref_clk] -master_clock [get_clocks ref_clk] \
    -divide_by 1 -combinational [get_ports llr_clk]
set_clock_uncertainty -setup 0.6 [get_clocks llr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks llr_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $constraints/derates.tcl
source $constraints/ports.tcl

# Interface budgets
set_port_budget smp_clk [expr {0.45 * 32.5521}] {smp_tvalid smp_tdata* smp_tuser*} {smp_tready}
set_port_budget apb_clk [expr {0.40 * 20.0}] {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} \
    {apb_prdata* apb_pready apb_pslverr apb_irq}
set_port_budget llr_clk [expr {0.50 * 26.0417}] {llr_tready} {llr_tvalid llr_tdata* llr_tlast llr_tuser*}
set_port_budget scan_clk [expr {0.30 * 40.0}] {scan_in*} {scan_out*}

source $constraints/crossings.tcl
