# ulrx repair rounds on the routed block
#
# Extract the routed block, repair it on those parasitics and route what the repair changed: in the first round
# every net again on its global route, in the second only the changed nets around every wire that stays, followed
# by antenna rounds (flow/eco.mk). Each session reads the database of the one before.

source flow/setup.tcl
source flow/sram_pins.tcl
source flow/routed.tcl

set step $::env(ECO_STEP)

# Margins in percent, and in ns for hold, over the parasitics of the sign-off corners' extraction rules. They cover
# the new nets, which have no extracted wires when the repair sizes them, and the new route of the nets. The first
# round's whole new route moves the clock routes too, which the second round's hold repair, on that route's wires and
# with only its changed nets routed again, is there for (r13: 0.02 ns lost with the data wires kept).
set eco_slew_margin 5
set eco_cap_margin 5
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.04}]

# Register clock pins slower than this at the slow corner are over 150 ps at the typical one (r10: none above
# 0.139 ns at tt below this limit)
set eco_clock_slew 0.22

# Longest wire between repeaters on the nets that the resizer leaves over the slew limit
set eco_repeater_distance 500

# Buffer put at an SRAM input pin whose net breaks the antenna rule, and how far outside the macro it is asked to
# stand. Its output diffusion protects the short stub into the pin, and its gate (0.74 um2 against the pin's 0.06)
# takes the long wire, together with the diodes that the net has already.
set eco_antenna_buffer sky130_fd_sc_hd__buf_8
set eco_antenna_offset 4.0

# Detailed-route iterations of each route (the router's default); a route that leaves violations stops the stage
set eco_route_iterations 64

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Name, master, location and orientation of every cell, so that the route session can tell what changed
proc write_cells {file} {
  set handle [open $file w]
  foreach inst [[block] getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $handle
}

proc changed_insts {file} {
  set before [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 5} {
      dict set before [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  set changed {}
  foreach inst [[block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Decap and filler cells out, so that new cells find room next to their nets: between the decap cells of the first
# route the gaps are a site or two wide, and not one new cell could be legalized there (DPL-0036). Both come back
# ahead of the route, so that the router sees them.
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                 sky130_fd_sc_hd__decap_3}

proc is_fill {inst} {
  global decap_cells fill_cells
  return [expr {[lsearch -exact [concat $decap_cells $fill_cells] [[$inst getMaster] getName]] >= 0}]
}

proc remove_fill_cells {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[is_fill $inst]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "ECO: $count decap and filler cells removed"
}

proc refill {} {
  global decap_cells fill_cells
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
}

# Legalize the new and resized cells, each with a free site on either side for pin access, while every other cell
# stays LOCKED, so that the tree, the routed wires and the paths that met their limits keep their places.
proc place_changes {masters} {
  set locked {}
  set changed {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed $name
    }
  }
  puts "ECO: [llength $changed] new or resized cells"
  if {[llength $changed] > 0} {
    set_placement_padding -instances [lmap name $changed {get_cells $name}] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Let the resizer insert buffers and resize buffers, but resize no other cell. A resized cell takes every net on it
# into the route.
proc freeze_cells {} {
  set_dont_use [get_lib_cells */*]
  unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__dlygate*}]
}

proc release_cells {} {
  global dont_use_cells
  reset_dont_use
  set_dont_use [lmap pattern $dont_use_cells {get_lib_cells */$pattern}]
}

# Nets with a pin over the slew or load limit, clock nets aside
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set nets [dict create]
  foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      # A port over the limit shows again at the pin of its port buffer
      set pin [get_pins -quiet $name]
      if {$pin ne "" && ![sta::is_clock $pin]} {
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return [dict values $nets]
}

# Clock nets with a pin over the slew limit. In r13 the trunk's rule and a new route on met3 to met5 did not speed
# the one such net (clk_tap_5_net, 0.85 to 0.84 ns at ss): the capacitance of its 1.47 x 1.00 mm of wire sets the
# edge, so its loads are split over buffers instead (split_clock_net).
proc slow_clock_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set nets [dict create]
  foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [sta::is_clock $pin]} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}

# Split the loads of a slow clock net into groups by place (k-means on the pin locations) and give each group a
# buffer at its centre, so that the driver sees a few short branches. Every load gets the same one buffer more, so
# the balance between the loads of the net stays; the hold sessions that follow see the shift against the rest of
# the tree. Diodes stay on the driver's net.
set eco_clock_split_groups 3
set eco_clock_split_buffer sky130_fd_sc_hd__clkbuf_16

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc split_clock_net {name index} {
  global eco_clock_split_groups eco_clock_split_buffer
  set net [get_nets $name]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {![string match sky130_fd_sc_hd__diode* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      lappend loads $pin
    }
  }
  set count [expr {min($eco_clock_split_groups, [llength $loads])}]
  set points [lmap pin $loads {pin_location $pin}]
  # Seeds: the loads spread furthest along the longer side of the net's box
  set order [lsort -integer -indices [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set at [lindex $order [expr {($k * ([llength $order] - 1)) / max(1, $count - 1)}]]
    lappend centres [lindex $points $at]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach pin $loads point $points {
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list [list $pin $point]]]
    }
    set centres [lmap group $groups centre $centres {
      if {[llength $group] == 0} { set centre } else {
        set sx 0.0
        set sy 0.0
        foreach member $group {
          set sx [expr {$sx + [lindex $member 1 0]}]
          set sy [expr {$sy + [lindex $member 1 1]}]
        }
        list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
      }
    }]
  }
  set dbu [[block] getDbUnitsPerMicron]
  set k 0
  foreach group $groups centre $centres {
    if {[llength $group] == 0} {
      continue
    }
    set buffer eco_clock_split_${index}_$k
    insert_buffer -buffer_cell $eco_clock_split_buffer -load_pins [lmap member $group {lindex $member 0}] \
      -location [list [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr k
  }
  puts "ECO: clock net $name: [llength $loads] loads split over $k buffers"
}

# Give a net a buffer of its own at its driver's pin, and repeaters where its wire is long. The resizer alone would
# resize the driver, which reroutes the driver's other nets too, and it estimates wires from placement, which misses
# the detour round the south macros to their port-0 pins.
proc repair_net {net} {
  global eco_repeater_distance eco_slew_margin eco_cap_margin
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $driver] == 1} {
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set dbu [[block] getDbUnitsPerMicron]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location $location -buffer_name eco_drive \
      -net_name eco_drive_net
    set net [get_nets -of_objects [lindex $loads 0]]
  }
  rsz::repair_net_cmd $net [sta::distance_ui_sta $eco_repeater_distance] $eco_slew_margin $eco_cap_margin
}

# SRAM input pins that break the antenna rule on the routed wires, from check_antennas' report
proc antenna_macro_pins {report} {
  set pins [dict create]
  set handle [open $report]
  set pin {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
      set pin [string map {\\ {}} $name]
    } elseif {[string match *VIOLATED* $line] && $pin ne {}} {
      set inst [[block] findInst [lindex [split $pin /] 0]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        dict set pins $pin 1
      }
    }
  }
  close $handle
  return [dict keys $pins]
}

# A buffer just outside the macro edge that holds the pin
proc buffer_macro_pin {name index} {
  global eco_antenna_buffer eco_antenna_offset
  buffer_sram_pin [sta::sta_to_db_pin [get_pins $name]] $eco_antenna_buffer $eco_antenna_offset eco_antenna_$index \
    eco_antenna_${index}_net
}

proc read_parasitics {} {
  read_spef $::env(SPEF_IN)
  set ::clock_tree_built 1
  read_constraints $::env(ECO_MODE)
  set_propagated_clock [all_clocks]
}

proc report_repair {tag} {
  global stage_dir
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $stage_dir/hold_$tag.rpt
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical_$tag.rpt
  puts [format "ECO: %s worst setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $tag \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc router_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# A net that had no wire when the session began (made by an earlier repair session) is not held by the incremental
# global route, so marking its cells does not route it: in the first r13 run 303 such nets stayed unrouted with a
# clean detailed route. Taking the net down and making it again with the same pins makes the router hold it and
# mark it.
proc renew_net {net} {
  set name [$net getName]
  set sig [$net getSigType]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create [block] $name]
  $net setSigType $sig
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Take the wires off every signal net of the given cells and let the global router route those nets again around
# the wires that stay. Moving a cell onto its own place marks its nets for the incremental route.
proc reroute_cells {insts tag} {
  global stage_dir
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  global_route -start_incremental
  set renewed 0
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    } elseif {[llength [$net getBTerms]] == 0} {
      renew_net $net
      incr renewed
    }
  }
  set site [[lindex [[block] getRows] 0] getSite]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    $inst setLocation $x $y
  }
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_$tag.rpt
  puts "ECO: $tag: [llength $insts] cells, [dict size $nets] nets routed again, $renewed of them new"
}

# Names of the nets that carry a clock in the mode read, to the file given
proc write_clock_nets {file} {
  set names {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $pin]} {
        lappend names [get_full_name $net]
        break
      }
    }
  }
  set handle [open $file w]
  foreach name $names {
    puts $handle [list $name]
  }
  close $handle
  puts "ECO: [llength $names] clock nets in mode $::env(ECO_MODE)"
}

# Take the wires off every signal net, or (ECO_ROUTE data) off every signal net but the clock nets (in any mode), so
# that the detailed router routes those nets of the whole block again on their global routes. Routing only the
# changed nets around every kept wire did not converge (r09 to r11, second r13 run), nor did the data nets around the
# kept clock wires (r14: 2,103 violations at best after 25 iterations); routing the whole block again converged
# (r12). The global routes stay, so the clock nets follow the guides of their first route.
proc take_wires_off {tag files keep_clock {check_guides 1}} {
  set clock [dict create]
  foreach file $files {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[llength $line] == 1} {
        dict set clock [lindex $line 0] 1
      }
    }
    close $handle
  }
  if {[dict size $clock] == 0} {
    utl::error FLW 25 "$tag: no clock nets listed in $files"
  }
  set taken 0
  set kept 0
  set unguided {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$keep_clock && [dict exists $clock [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        incr kept
      }
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unguided [$net getName]
    }
  }
  puts "ECO: $tag: wires taken off $taken nets, $kept clock nets keep theirs"
  if {$check_guides && [llength $unguided] > 0} {
    utl::error FLW 26 "$tag: [llength $unguided] nets have no global route: [lrange $unguided 0 9]"
  }
}

# A global route of every net, with the layer adjustments of the first route's global step (flow/route.tcl)
proc global_route_block {tag} {
  global stage_dir
  foreach {layer adjustment} {met1 0.4 met2 0.25 met3 0.1 met4 0.05 met5 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -congestion_report_file $stage_dir/congestion_$tag.rpt -verbose
}

# A route that leaves violations stops the stage, unless ECO_ROUTE_LEFT allows a few: the first round's whole new
# route may leave them to the second round's route, which must end clean.
proc detailed_route_checked {tag} {
  global stage_dir eco_route_iterations
  set allowed [expr {[info exists ::env(ECO_ROUTE_LEFT)] ? $::env(ECO_ROUTE_LEFT) : 0}]
  set_thread_count 12
  detailed_route -output_drc $stage_dir/drc_$tag.rpt -droute_end_iter $eco_route_iterations -verbose 1
  set violations [router_violations $stage_dir/drc_$tag.rpt]
  puts "ECO: $tag: detailed route left $violations violations ($allowed allowed)"
  if {$violations > $allowed} {
    write_db $stage_dir/failed_$tag.odb
    utl::error FLW 23 "detailed route $tag left $violations violations"
  }
  check_routed "ECO: $tag"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
set_dont_use [lmap pattern $dont_use_cells {get_lib_cells */$pattern}]
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

switch $step {
  check {
    check_routed "ECO: check"
  }
  extract {
    # Parasitics of one corner's rules, in a session of its own: extraction changes the wires that it reads (the
    # router's patches go), and a route in the same session then stops on them (DRT-1010)
    define_process_corner -ext_model_index 0 $::env(ECO_RULES_CORNER)
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $::env(SPEF_OUT)
  }
  electrical {
    # Slow corner with maximum RC. The list of cells comes first, for the route session.
    write_cells $::env(CELLS_OUT)
    read_parasitics
    report_repair $::env(ECO_MODE)-before
    remove_fill_cells
    set masters [cell_masters]
    freeze_cells

    # Slew and load, with a margin and the case analysis lifted, since a net held constant in one mode switches in
    # another. This comes first, while every net still has its extracted wires: a net that a buffer cuts loses them.
    unset_case_analysis [all_inputs]
    set limit [sta::max_slew_check_limit]
    set_max_transition [expr {$limit * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
    set nets [electrical_violators]
    puts "ECO: [llength $nets] nets over the slew or load limit"
    set clock_nets [slow_clock_nets]
    puts "ECO: [llength $clock_nets] clock nets over the slew limit: $clock_nets"
    foreach net $nets {
      repair_net $net
    }
    set index 0
    foreach name $clock_nets {
      split_clock_net $name $index
      incr index
    }

    if {$::env(ECO_ANTENNA)} {
      # SRAM input pins whose nets break the antenna rule get a buffer at the pin. Diodes cannot mend them: the worst
      # ratio on met4 was 24,951 in r12, and the rule allows at most 11,600 with diffusion.
      check_antennas -report_file $stage_dir/antenna_before.rpt
      set pins [antenna_macro_pins $stage_dir/antenna_before.rpt]
      puts "ECO: [llength $pins] SRAM pins over the antenna rule"
      set index 0
      foreach pin $pins {
        buffer_macro_pin $pin $index
        incr index
      }
    }

    if {$::env(ECO_CLOCK)} {
      # Register clock pins on long leaf wires get a buffer of their own
      source flow/balance.tcl
      repair_clock_slew $eco_clock_slew sky130_fd_sc_hd__clkbuf_8
    }
    release_cells

    place_changes $masters
    write_db $stage_dir/repaired.odb
  }
  hold {
    # One mode at one corner a session, since the forwarded llr_clk mixes the corners' latencies
    set tag $::env(ECO_MODE)-$::env(ECO_CORNER)
    read_parasitics
    report_repair $tag-before
    set masters [cell_masters]
    freeze_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    release_cells
    place_changes $masters
    report_repair $tag
    write_db $stage_dir/repaired.odb
  }
  clock_nets {
    set ::clock_tree_built 1
    read_constraints $::env(ECO_MODE)
    set_propagated_clock [all_clocks]
    write_clock_nets $::env(CLOCK_NETS_OUT)
  }
  route {
    # Route the nets of every new, resized or moved cell around the wires that stay (ECO_ROUTE changed); take the
    # wires off every data net too and route them all again (data), or off every net (every)
    set tag $::env(ECO_TAG)
    switch $::env(ECO_ROUTE) {
      changed {
        check_placement -verbose
        refill
        reroute_cells [changed_insts $::env(CELLS_IN)] $tag
      }
      data {
        check_placement -verbose
        refill
        reroute_cells [changed_insts $::env(CELLS_IN)] $tag
        take_wires_off $tag $::env(CLOCK_NETS_IN) 1
      }
      every {
        # A new global route of the whole block with antenna repair on its guides, as in the first route, in place
        # of an incremental one: in r15 the incremental route of the changed nets stopped with GRT-0183 (heap
        # underflow in the maze router) on the repeated net of an SRAM data pin. The rows are filled after the
        # diodes are placed.
        take_wires_off $tag $::env(CLOCK_NETS_IN) 0 0
        global_route_block $tag
        repair_antennas -iterations 5 -ratio_margin 30
        check_placement -verbose
        refill
        take_wires_off $tag $::env(CLOCK_NETS_IN) 0
      }
      default { utl::error FLW 27 "ECO_ROUTE is changed, data or every, not $::env(ECO_ROUTE)" }
    }
    detailed_route_checked $tag
    check_antennas -report_file $stage_dir/antenna_$tag.rpt
    write_db $::env(DB_OUT)
  }
  antenna {
    # Diodes for the nets that still break the antenna rule, and a route of the nets that they join. A session of
    # its own, since after a detailed route in the same session each removed filler cell costs the router's
    # callbacks a pass over the supply nets' pins (r13: no end after 14 minutes).
    set tag $::env(ECO_TAG)
    set antennas [check_antennas -report_file $stage_dir/antenna_${tag}_before.rpt]
    puts "ECO: $tag: $antennas nets over the antenna rule"
    if {$antennas > 0} {
      remove_fill_cells
      write_cells $stage_dir/${tag}_cells.txt
      repair_antennas -iterations 1 -ratio_margin 10
      check_placement -verbose
      refill
      reroute_cells [changed_insts $stage_dir/${tag}_cells.txt] $tag
      detailed_route_checked $tag
      check_antennas -report_file $stage_dir/antenna_$tag.rpt
    }
    check_supplies
    write_db $::env(DB_OUT)
  }
}
