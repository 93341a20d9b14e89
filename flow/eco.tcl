# ulrx repair round on the routed block

source flow/setup.tcl

set step $::env(ECO_STEP)
set state_file $stage_dir/routed_state.tcl
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                 sky130_fd_sc_hd__decap_3}

# Each net's pins with their cells' masters and places
proc net_pins {} {
  set result [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getOrient]@[join [$inst getLocation] ,]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# Each cell's master and place
proc cell_places {} {
  set result [dict create]
  foreach inst [[block] getInsts] {
    dict set result [$inst getName] "[[$inst getMaster] getName]@[$inst getOrient]@[join [$inst getLocation] ,]"
  }
  return $result
}

proc remove_fill {} {
  remove_fillers
  foreach inst [[block] getInsts] {
    if {[string match *__decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Take the wires off every net whose pins changed, and off every net with a shape on li1 to met2 within
# halo of a new, moved or resized cell, fill and decap included. A new cell under an untouched net's wire
# is otherwise a short that the router's first three passes never rip up, since they route only unrouted nets.
proc unroute_changes {cells_before pins_before {halo 0.5}} {
  set dbu [[ord::get_db] getDbuPerMicron]
  set margin [expr {round($halo * $dbu)}]
  set bin [expr {10 * $dbu}]

  # Changed cells, binned on a 10 um grid
  set changed 0
  set boxes [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set place "[[$inst getMaster] getName]@[$inst getOrient]@[join [$inst getLocation] ,]"
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} {
      continue
    }
    incr changed
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend boxes $i,$j $area
      }
    }
  }

  # Nets whose pins changed
  set dirty [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set dirty $name pins
    }
  }
  set by_pins [dict size $dirty]

  # Nets whose wires reach a changed cell
  set low_layers {li1 met1 met2}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $dirty [$net getName]]} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $low_layers} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set i [expr {$x0 / $bin}]} {!$hit && $i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {!$hit && $j <= $y1 / $bin} {incr j} {
            if {![dict exists $boxes $i,$j]} {
              continue
            }
            foreach area [dict get $boxes $i,$j] {
              lassign $area a0 b0 a1 b1
              if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      dict set dirty [$net getName] wire
    }
  }

  set unrouted 0
  dict for {name reason} $dirty {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "ECO: $changed cells changed, [dict size $dirty] nets to route ($by_pins by their pins,\
    [expr {[dict size $dirty] - $by_pins}] by their wires over changed cells), $unrouted wires removed"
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

switch $step {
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

    # Record the routed block before the first session changes it, and take out its fill and decap cells so
    # that new cells find room next to their nets
    if {![file exists $state_file]} {
      set handle [open $state_file w]
      puts $handle [list set cells_before [cell_places]]
      puts $handle [list set pins_before [net_pins]]
      close $handle
      remove_fill
    }

    # Repair
    global_route -start_incremental
    set masters [dict create]
    foreach inst [[block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin

    # Legalize only new and resized cells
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

    # A net with the trunk's non-default rule stops the incremental global route with a heap underflow
    # (GRT-0183), so take the rule off for that step and put it back after
    set rules {}
    foreach net [[block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        lappend rules $net $rule
        $net setNonDefaultRule NULL
      }
    }
    global_route -end_incremental
    foreach {net rule} $rules {
      $net setNonDefaultRule $rule
    }

    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stage_dir/hold_$tag.rpt
    report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical_$tag.rpt
    puts "ECO: $tag worst setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns,\
      hold [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]] ns"
    write_db $stage_dir/repaired.odb
  }
  route {
    source $state_file

    # Fill the rows again ahead of the route, since decap added after routing can break spacing
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    check_supplies
    check_placement -verbose

    unroute_changes $cells_before $pins_before

    # Pin the thread count, because the router's result depends on it
    set_thread_count 6
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 25 -verbose 1
    check_route $stage_dir/drc.rpt

    # Diodes for the nets that the routed wires leave over the antenna rule, and a route for them. Rerouted
    # nets can break the rule again, so check and repeat.
    set rounds 3
    for {set round 1} {[check_antennas -report_file $stage_dir/antenna_$round.rpt] > 0} {incr round} {
      if {$round > $rounds} {
        utl::error FLW 20 "antenna violations remain after $rounds rounds of repair"
      }
      set cells_before [cell_places]
      set pins_before [net_pins]
      remove_fill
      repair_antennas -ratio_margin 10
      filler_placement [concat $decap_cells $fill_cells]
      global_connect
      unroute_changes $cells_before $pins_before
      detailed_route -output_drc $stage_dir/drc_antenna_$round.rpt -droute_end_iter 25 -verbose 1
      check_route $stage_dir/drc_antenna_$round.rpt
    }

    # Check the routed block
    check_supplies
    check_placement -verbose
    check_antennas -report_file $stage_dir/antenna.rpt
    write_db $stage_dir/$design_top.odb
  }
}
