# Arrival of the rising edge at each region buffer's input and output, counted from the core scan multiplexer's
# output, on a routed database extracted with the platform's rules (high_rate, ss_100C_1v60). Run from the project
# root with the Makefile's environment:
#   INPUT_DB=build/flow/fix/ulrx.odb STAGE_DIR=/tmp/regions openroad -no_init -no_splash -exit scripts/region_arrivals.tcl
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints high_rate
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/regions.spef
read_spef $stage_dir/regions.spef
sta::worst_slack_cmd max
source flow/balance.tcl
set start [late_arrival u_clkrst.u_core_scan_mux.u_out/Y]
set count 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(trunk_(west|east)|smp_region_|apb_region_)} $name]} {
    set spoke [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    puts [format "REGION %-22s in %.3f out %.3f from %s" $name [expr {[late_arrival $name/A] - $start}] \
      [expr {[late_arrival $name/X] - $start}] [$spoke getName]]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 79 "region arrivals: no region buffer in $::env(INPUT_DB)"
}
