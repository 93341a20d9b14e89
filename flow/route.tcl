# ulrx routing

source flow/setup.tcl
source flow/routed.tcl

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1
read_constraints high_rate
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layers {met3 met4 met5}
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

switch $step {
  global {
    # A buffer beside each SRAM input pin that logic drives (flow/sram_pins.tcl), before the first global route, so
    # that the route and the antenna repair below see the long wires end at the buffers' gates. In r15 the repair
    # stacked up to 102 diodes on nets into SRAM pins that no diode can mend, and those nets then broke the slew limit
    # (the worst electrical misses) and 41 of them the antenna rule.
    source flow/sram_pins.tcl
    set sram_buffer sky130_fd_sc_hd__buf_6
    set sram_buffer_offset 4.0
    set buffered 0
    foreach inst [macro_insts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getMaster] eq [[ord::get_db] findMaster $tie_cell]} {
          continue
        }
        buffer_sram_pin $iterm $sram_buffer $sram_buffer_offset sram_in_$buffered sram_in_${buffered}_net
        incr buffered
      }
    }
    puts "SRAM input pins buffered: $buffered"
    detailed_placement -max_displacement {1000 400}

    # Keep only the trunk, which carries the non-default rule, on met4 and met5. The router puts every clock net
    # that drives no register there, and the short nets of the delay cells and leaf roots would crowd those layers.
    # (The global router keeps a clock net that reaches a register clock pin on the signal layers whatever its type.)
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

    # Repair slew and load with the case analysis lifted, since a net held constant in one mode switches in another.
    # The margins are wider than placement's (config.tcl): with 10% on both, 373 pins of r15's first route were over
    # the slew limit at ss once extracted.
    set route_slew_margin 25
    set route_cap_margin 15
    set repair_electrical {
      unset_case_analysis [all_inputs]
      repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
      read_constraints high_rate
      set_propagated_clock [all_clocks]
    }
    set repair_setup {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    repair_round design $repair_electrical
    repair_round timing $repair_setup

    # A long wire into one small gate (a register's D or SCD pin, 0.159 um2) takes diodes by the dozen, since each
    # diode raises the allowed ratio only a little, and so many diodes slow the net's edge past the slew limit (79
    # diodes on one such net in the first trial of this step). Where the antenna repair has put diode_stack_limit
    # diodes or more on a net with one other load, the diodes go and a buffer beside that load takes the long wire on
    # its own larger gate (buf_8: 0.743 um2).
    set diode_stack_limit 6
    proc buffer_diode_stacks {} {
      global diode_stack_limit stage_dir congestion_flags
      # Inside an incremental route, so that the router takes up the nets that lose diodes or gain a buffer
      global_route -start_incremental
      set count 0
      set removed 0
      foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set diodes {}
        set loads {}
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[string match *__diode* [[$inst getMaster] getName]]} {
            lappend diodes $inst
          } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $diodes] < $diode_stack_limit || [llength $loads] != 1 || [[[lindex $loads 0] getInst] isBlock]} {
          continue
        }
        set load [lindex $loads 0]
        set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[sta::is_clock $load_pin]} {
          continue
        }
        foreach diode $diodes {
          odb::dbInst_destroy $diode
        }
        lassign [$load getAvgXY] found x y
        set dbu [[block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name antenna_buffer_$::antenna_buffers -net_name antenna_buffer_${::antenna_buffers}_net
        incr ::antenna_buffers
        incr count
        incr removed [llength $diodes]
      }
      puts "Diode stacks: $removed diodes on $count nets replaced by a buffer at the load"
      detailed_placement
      global_route -end_incremental -congestion_report_file $stage_dir/congestion_diode_stacks.rpt {*}$congestion_flags
    }
    set ::antenna_buffers 0

    # Repair antennas while the guides are fresh, then the slew, load and setup paths that the diodes and the
    # rerouted nets changed. The ratio margin is wider than the 30% of r15, whose first route broke the rule without
    # diodes on met3 runs into write-data registers at ratios of 490 to 650 (limit 400) that the guides had
    # estimated below 280.
    set antenna_margin 50
    repair_antennas -iterations 5 -ratio_margin $antenna_margin {*}$congestion_flags
    buffer_diode_stacks
    repair_round antennas "$repair_electrical\n$repair_setup"

    # Repair antennas once more on the guides that stay. Where the round above has routed every net again (its
    # incremental route overflowed), the diodes of the first repair sit on routes that are gone: in r11 the detailed
    # route then broke the rule on 425 nets, against 161 in r10, whose round stayed incremental.
    repair_antennas -iterations 5 -ratio_margin $antenna_margin {*}$congestion_flags
    buffer_diode_stacks

    # Slew and load of the nets that the last diodes joined, which no repair had seen, and diodes for what that
    # repair's buffers cut
    repair_round diodes $repair_electrical
    repair_antennas -iterations 2 -ratio_margin $antenna_margin {*}$congestion_flags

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
