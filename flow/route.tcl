# ulrx routing

source flow/setup.tcl

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1
read_constraints high_rate
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layers {met3 met4 met5}
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

switch $step {
  global {
    # Keep only the trunk, which carries the non-default rule, on met4 and met5. The router puts every clock net
    # that drives no register there, and the short nets of the delay cells and leaf roots would crowd those layers.
    foreach net [[block] getNets] {
      if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
        $net setSigType SIGNAL
      }
    }

    # Leave room on the lower layers, where the cell pins crowd the tracks
    foreach {layer adjustment} {met1 0.4 met2 0.25 met3 0.1 met4 0.05 met5 0.05} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    # Stop on overflow. ALLOW_CONGESTION=1 lets the router finish anyway, so that you can read the congestion
    # report and look at the layout, but such a run is not for sign-off.
    set congestion_flags {}
    if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
      set congestion_flags -allow_congestion
    }
    global_route -congestion_iterations 30 -congestion_report_file $stage_dir/congestion.rpt -verbose {*}$congestion_flags

    estimate_parasitics -global_routing
    report_slack $stage_dir/slack_routed.rpt high_rate
    set_dont_use [lmap pattern $dont_use_cells {get_lib_cells */$pattern}]

    # Repair on global-route parasitics, then legalize and reroute what the repair and legalization touched
    proc repair_round {name body} {
      global stage_dir congestion_flags
      estimate_parasitics -global_routing
      uplevel #0 $body
      global_route -start_incremental
      detailed_placement
      # Route every net again where the incremental route leaves overflow, since it cannot rip up the old routes
      if {[catch {global_route -end_incremental -congestion_report_file $stage_dir/congestion_$name.rpt {*}$congestion_flags} message]} {
        puts "Incremental route after $name: $message, routing every net again"
        global_route -congestion_iterations 30 -congestion_report_file $stage_dir/congestion_${name}_full.rpt {*}$congestion_flags
      }
    }

    # Repair slew and load with the case analysis lifted, since a net held constant in one mode switches in another
    set repair_electrical {
      unset_case_analysis [all_inputs]
      repair_design -slew_margin $slew_margin -cap_margin $cap_margin
      read_constraints high_rate
      set_propagated_clock [all_clocks]
    }
    set repair_setup {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    repair_round design $repair_electrical
    repair_round timing $repair_setup

    # Repair antennas while the guides are fresh, then the slew, load and setup paths that the diodes and the
    # rerouted nets changed
    repair_antennas -iterations 5 -ratio_margin 30 {*}$congestion_flags
    repair_round antennas "$repair_electrical\n$repair_setup"

    # Repair antennas once more on the guides that stay. Where the round above has routed every net again (its
    # incremental route overflowed), the diodes of the first repair sit on routes that are gone: in r11 the detailed
    # route then broke the rule on 425 nets, against 161 in r10, whose round stayed incremental.
    repair_antennas -iterations 5 -ratio_margin 30 {*}$congestion_flags

    # Keep the unchecked database for a look when the check below fails
    write_db $stage_dir/unchecked.odb
    check_placement -verbose
    file delete $stage_dir/unchecked.odb

    estimate_parasitics -global_routing
    report_slack $stage_dir/slack.rpt high_rate
  }
  detailed {
    # Fill the rows with decap and filler cells first, since decap added after routing can break spacing
    set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                     sky130_fd_sc_hd__decap_3}
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    check_supplies

    # Pin the thread count, because the router's result depends on it
    # Up to the router's default of 64 iterations: with 25, the first route on the 15-core machine ended with 12
    # violations in the channel between u_fft_bank1 and u_acc0 (r14)
    set_thread_count 12
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
    write_db $stage_dir/routed_first.odb

    # Diodes on the routed wires for the nets that still break the antenna rule, and a route of what they touched,
    # for up to ANTENNA_ROUNDS rounds (none for the first route, whose wires the repair stage takes off again). The
    # filler cells make room for the diodes and come back after; the decap cells stay, since decap placed into
    # routed rows can break spacing.
    set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 0}]
    proc remove_fill_cells {} {
      global fill_cells
      foreach inst [[block] getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
          odb::dbInst_destroy $inst
        }
      }
    }
    proc router_violations {report} {
      set handle [open $report]
      set count [regexp -all -line {^violation type:} [read $handle]]
      close $handle
      return $count
    }
    set antennas [check_antennas -report_file $stage_dir/antenna_0.rpt]
    for {set round 1} {$round <= $antenna_rounds && $antennas > 0} {incr round} {
      puts "Antenna round $round: $antennas nets over the rule"
      remove_fill_cells
      repair_antennas -iterations 1 -ratio_margin 10
      filler_placement $fill_cells
      global_connect
      detailed_route -output_drc $stage_dir/drc_antenna_$round.rpt -droute_end_iter 25 -verbose 1
      set violations [router_violations $stage_dir/drc_antenna_$round.rpt]
      if {$violations > 0} {
        utl::error FLW 22 "detailed route after antenna round $round left $violations violations"
      }
      set antennas [check_antennas -report_file $stage_dir/antenna_$round.rpt]
    }
    puts "Antenna nets left: $antennas"
    check_antennas -report_file $stage_dir/antenna.rpt
    file delete $stage_dir/routed_first.odb
  }
}

write_db $stage_dir/$design_top.odb
