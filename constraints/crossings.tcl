# Clock crossings and asynchronous inputs

# Every crossing below passes a two-flop synchronizer or a handshake, so it is bounded instead of timed. The bound is
# the shorter period of the two clocks, which keeps a Gray pointer to one code in flight. Hold is not checked.

# Reset inputs assert asynchronously and are released through reset synchronizers, so bound them and skip removal.
set_max_delay 13.0208 -ignore_clock_latency -from [get_ports {core_rst_n smp_aresetn apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n smp_aresetn apb_presetn}]

# The clock multiplexer halves read each other's enable and the core's select through synchronizers.
set_max_delay 13.0208 -ignore_clock_latency -from [get_clocks pll_clk] -to [get_clocks ref_clk]
set_max_delay 13.0208 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks pll_clk]
set_false_path -hold -from [get_clocks pll_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks pll_clk]

if {$ulrx_mode eq "scan_shift"} {

    # In shift the select and the core registers run on scan_clk, while the multiplexer halves stay on their sources.
    set_max_delay 13.0208 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pll_clk]
    set_max_delay 26.0417 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks ref_clk]
    set_max_delay 13.0208 -ignore_clock_latency -from [get_clocks pll_clk] -to [get_clocks scan_clk]
    set_max_delay 26.0417 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {pll_clk ref_clk}]
    set_false_path -hold -from [get_clocks {pll_clk ref_clk}] -to [get_clocks scan_clk]

} else {

    # The sample FIFO crosses by Gray pointers, and its reset by a four-phase handshake.
    set_max_delay 13.0208 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks pll_clk]
    set_max_delay 26.0417 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks ref_clk]
    set_max_delay 13.0208 -ignore_clock_latency -from [get_clocks pll_clk] -to [get_clocks smp_clk]
    set_max_delay 26.0417 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks smp_clk]
    set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {pll_clk ref_clk}]
    set_false_path -hold -from [get_clocks {pll_clk ref_clk}] -to [get_clocks smp_clk]

    # Settings, preamble reports and the clock status cross between APB and the core by request and acknowledge.
    set_max_delay 13.0208 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pll_clk]
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk]
    set_max_delay 13.0208 -ignore_clock_latency -from [get_clocks pll_clk] -to [get_clocks apb_clk]
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks {pll_clk ref_clk}]
    set_false_path -hold -from [get_clocks {pll_clk ref_clk}] -to [get_clocks apb_clk]

    # Scan ports carry nothing while scan_en is low, and their shift timing is checked in scan_shift. Here they
    # cross between scan_clk and the functional clocks, so bound them by the scan_clk period and skip hold.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay 40.0 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}
