# ulrx repair round on the routed block

source flow/setup.tcl

set step $::env(ECO_STEP)
set state_file $stage_dir/fill_removed
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                 sky130_fd_sc_hd__decap_3}

proc remove_fill {} {
  remove_fillers
  foreach inst [[block] getInsts] {
    if {[string match *__decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Stop on a route that the router left with violations
proc check_route {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$count > 0} {
    utl::error FLW 21 "detailed route left $count violations (see $report)"
  }
  puts "ECO: detailed route clean ($report)"
}

# Take out the fill and decap cells in the first session, so that new cells find room next to their nets
proc remove_fill_once {} {
  global state_file
  if {![file exists $state_file]} {
    remove_fill
    close [open $state_file w]
  }
}

# Legalize only the cells that are new or of another master, and route their nets globally. A net with the trunk's
# non-default rule stops the incremental global route with a heap underflow (GRT-0183), so the rule comes off for
# that step and goes back after it.
proc legalize_and_route_changes {masters args} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rules {}
  foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  global_route -end_incremental {*}$args
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

switch $step {
  balance {
    # Balance the gate stage of all three trees on the extracted wires, counted from scan_clk so that the trees
    # also line up for the tester
    set ::clock_tree_built 1
    read_constraints scan_shift
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_IN)
    remove_fill_once
    source flow/balance.tcl
    set balance_root scan_clk
    set masters [cell_masters]
    global_route -start_incremental
    repair_clock_slew 0.20 sky130_fd_sc_hd__clkbuf_8
    balance_clock {}
    legalize_and_route_changes $masters
    write_db $stage_dir/repaired.odb
  }
  repair {
    # One mode a session, at the corners given: hold across both corners leaves out the paths timed against
    # the forwarded llr_clk, which a session of one corner repairs
    set mode $::env(ECO_MODE)
    set corners $::env(ECO_CORNERS)
    read_liberty $::env(FAST_LIB)
    set sram_libs $::env(SRAM_LIBS)
    set corner_libs [dict create slow $::env(SLOW_LIB) fast $::env(FAST_LIB)]
    foreach corner $corners {
      define_scene $corner -mode default -liberty [concat [dict get $corner_libs $corner] $sram_libs]
    }

    set ::clock_tree_built 1
    read_constraints $mode
    set_propagated_clock [all_clocks]
    # With two corners in one session the latency of llr_clk, which the core tree forwards, mixes them, and the
    # LLR port paths show hold misses of up to 3.4 ns that exist at neither corner alone. The repair would pad
    # them and stop there, so they are repaired in the sessions of one corner.
    if {[llength $corners] > 1} {
      set_false_path -hold -to [get_ports {llr_tvalid llr_tdata* llr_tlast llr_tuser*}]
      set_false_path -hold -from [get_ports llr_tready]
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
    set_dont_use [lmap pattern $dont_use_cells {get_lib_cells */$pattern}]
    set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

    # Parasitics of the routed wires (flow/extract.tcl). Nets that an earlier session changed keep their old
    # parasitics, and new nets have none.
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF_IN)
    }
    set tag $mode-[join $corners -]
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stage_dir/hold_before_$tag.rpt
    report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical_before_$tag.rpt

    remove_fill_once

    # Repair
    global_route -start_incremental
    set masters [cell_masters]
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin

    legalize_and_route_changes $masters

    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stage_dir/hold_$tag.rpt
    report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical_$tag.rpt
    puts "ECO: $tag worst setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns,\
      hold [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]] ns"
    write_db $stage_dir/repaired.odb
  }
  route {
    # Diodes for the nets that the routed wires break the antenna rule on, while those wires still stand
    global_route -start_incremental
    set masters [cell_masters]
    repair_antennas -iterations 5 -ratio_margin 20

    # The diodes leave a few global-route edges over capacity (GRT-0116 in r10). The full detailed route below
    # takes its guides only as a start, so let the global route finish and keep its congestion report.
    legalize_and_route_changes $masters -allow_congestion -congestion_report_file $stage_dir/congestion_antenna.rpt

    # Fill the rows again ahead of the route, since decap added after routing can break spacing
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    check_supplies
    check_placement -verbose

    # Route every signal net again from its guides. An incremental route over the new cells did not converge
    # (7,249 violations, still 2,483 after six iterations): its first passes only route unrouted nets, and the
    # shorts between rerouted nets crowd the south edge below the clock gap.
    set unrouted 0
    foreach net [[block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
      }
    }
    puts "ECO: $unrouted nets to route"

    # Pin the thread count, because the router's result depends on it
    set_thread_count 8
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 25 -verbose 1
    check_route $stage_dir/drc.rpt

    # Check the routed block
    check_supplies
    check_placement -verbose
    check_antennas -report_file $stage_dir/antenna.rpt
    write_db $stage_dir/$design_top.odb
  }
}
