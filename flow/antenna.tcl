# ulrx antenna round on the routed block
#
# Diodes for the nets that still break the antenna rule on the wires of the first detailed route, and a second detailed
# route of the whole block on the same guides. The global step repairs antennas on its guides, and the routed wires
# differ from them: r15's first route left 149 nets over the rule, r16's 90.

source flow/setup.tcl
source flow/routed.tcl

set ::clock_tree_built 1
read_constraints high_rate
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                 sky130_fd_sc_hd__decap_3}

# Ratio margin of the repair on the routed wires, which are the wires that stay
set antenna_ratio_margin 10
# Router iterations; the stage stops when the route leaves violations
set antenna_route_iterations 64
# Routes tried again after DRT-1231 (a pin without access point, on nets that the round did not touch)
set antenna_route_attempts 6

proc router_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Diodes for each gate over the rule in check_antennas' report, as many as the kit's rule needs for the worst ratio
# with a 10% margin, placed beside the gate while every other cell stays LOCKED. The kit's rule (sky130 tech LEF,
# side-area ratio on the metal layers) allows 400 without diffusion, and from 2,609 at 0.0225 um2 of diffusion
# linearly to 11,600 at 22.5 um2; a diode_2 has 0.4347 um2. repair_antennas, which does the same, stopped with a
# segmentation fault (in RepairAntennas::setDiodeLoc) on the r16 route, twice. A gate that needs more than the rule
# allows (an SRAM pin's 0.06 um2 on a long wire) gets none and is counted.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_area 0.4347
proc diffusion_for {ratio} {
  return [expr {$ratio <= 400.0 ? 0.0 : 0.0225 + max(0.0, $ratio - 2609.0) * (22.5 - 0.0225) / (11600.0 - 2609.0)}]
}
proc place_diodes {report} {
  global diode_master diode_area antenna_ratio_margin
  # Worst violated ratio and the ratio that the net's diffusion already allows, for each gate pin
  set worst [dict create]
  set handle [open $report]
  set net {}
  set pin {}
  set ratio 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+) .*\(VIOLATED\)} $line -> required] && $pin ne {}} {
      set key [list $net $pin]
      if {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] < $ratio} {
        dict set worst $key [list $ratio $required]
      }
    }
  }
  close $handle
  set placed [dict create]
  set count 0
  set unmended {}
  dict for {key figures} $worst {
    lassign $key net_name pin_name
    lassign $figures ratio required
    set target [expr {$ratio * (1.0 + $antenna_ratio_margin / 100.0)}]
    if {$target > 11600.0} {
      lappend unmended $pin_name
      continue
    }
    set needed [expr {int(ceil(([diffusion_for $target] - [diffusion_for $required]) / $diode_area))}]
    set needed [expr {max(1, $needed)}]
    set net [[block] findNet $net_name]
    set inst [[block] findInst [join [lrange [split $pin_name /] 0 end-1] /]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 33 "antenna round: $net_name or the cell of $pin_name is not in the database"
    }
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $needed} {incr k} {
      set diode [odb::dbInst_create [block] $diode_master antenna_round_$count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr count
    }
    dict incr placed $net_name $needed
  }
  puts "Antenna round: $count diodes on [dict size $placed] nets; [llength $unmended] gates need more than the rule allows: $unmended"

  # Legalize the diodes alone
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_round_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  return $placed
}

# Guides for each new diode: li1, met1 and met2 over the global-route cells from the diode to the nearest other load
# of its net, so that the detailed router, which keeps to the guides of the first global route, can reach the diode
set gcell_step 6900
proc add_diode_guides {} {
  global gcell_step
  set added 0
  foreach inst [[block] getInsts] {
    if {![string match antenna_round_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    set distance Inf
    foreach iterm [$net getITerms] {
      if {[string match *__diode* [[[$iterm getInst] getMaster] getName]] || ![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found gate_x gate_y
      if {abs($gate_x - $x) + abs($gate_y - $y) < $distance} {
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        set nearest [list $gate_x $gate_y]
      }
    }
    lassign $nearest gate_x gate_y
    set x0 [expr {min($gate_x, $x) / $gcell_step * $gcell_step}]
    set y0 [expr {min($gate_y, $y) / $gcell_step * $gcell_step}]
    set x1 [expr {(max($gate_x, $x) / $gcell_step + 1) * $gcell_step}]
    set y1 [expr {(max($gate_y, $y) / $gcell_step + 1) * $gcell_step}]
    foreach name {li1 met1 met2} {
      set layer [[ord::get_db_tech] findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::Rect antenna_guide_$added $x0 $y0 $x1 $y1] 0
      incr added
    }
  }
  puts "Antenna round: $added guides added for the diodes"
}

# Decap and filler cells out, so that the diodes find sites beside the gates: with the decap cells in, the r12 trial of
# this round stopped with DPL-0036
set removed 0
foreach inst [[block] getInsts] {
  if {[lsearch -exact [concat $decap_cells $fill_cells] [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Antenna round: $removed decap and filler cells removed"

set before [check_antennas -report_file $stage_dir/antenna_before.rpt]
puts "Antenna round: $before nets over the rule on the first route"

if {$before > 0} {
  set diodes [place_diodes $stage_dir/antenna_before.rpt]
  add_diode_guides
  # Every signal net loses its wire and the whole block is routed again on the first global route's guides, which
  # the first detailed route followed to a clean result. Routing only the nets that take diodes, around the kept
  # wires, did not converge in the r16 trials: on their guides, 374 violations from iteration 4 on; on a new global
  # route of those nets, 2,420 after iteration 0 and 759 after 11. The router does not reach a new pin on a net that
  # keeps its wire (a trial ended with 0 violations and 122 of its 148 diodes touched by no wire of their nets).
  set taken 0
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "Antenna round: wires taken off $taken nets, their guides kept"
  check_placement -verbose
}

# The rows are filled again before the route, so that the router sees the decap cells
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_supplies

if {$before > 0} {
  # A route can stop with DRT-1231 on a pin whose cell the round did not touch (r16 trials that routed only the
  # changed nets: the RESET_B pins of u_input.pusch_wr[2]_reg on r15's route and u_demod.u_llr.x1[7]_reg on r16's).
  # The wires of every net of that cell then come off and the route runs again, which let those trials go on.
  set_thread_count 12
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $antenna_route_iterations \
      -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt >= $antenna_route_attempts} {
      utl::error FLW 30 "antenna round: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set inst [[block] findInst [join [lrange [split $pin /] 0 end-1] /]]
      if {$inst eq "NULL"} {
        utl::error FLW 31 "antenna round: no cell for the pin $pin"
      }
      set nets 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
      puts "Antenna round: route attempt $attempt stopped at $pin (DRT-1231); wires of its cell's $nets nets off"
    }
  }
  set violations [router_violations $stage_dir/drc.rpt]
  if {$violations > 0} {
    write_db $stage_dir/failed.odb
    utl::error FLW 32 "antenna round: detailed route left $violations violations"
  }
}

# Every signal net with two pins or more has a wire (flow/routed.tcl)
check_routed "Antenna round"

set after [check_antennas -report_file $stage_dir/antenna.rpt]
puts "Antenna round: $after nets over the rule after the round"
write_db $stage_dir/$design_top.odb
