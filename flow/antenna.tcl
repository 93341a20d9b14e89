# ulrx antenna round on the routed block
#
# On the wires of the first detailed route: drivers of slow nets and cells of paths short of setup sized up on the
# extracted wires, diodes for the nets that still break the antenna rule, and a tie cell of its own beside each SRAM
# pin on a far tie net; then a second detailed route of the whole block on the same guides. The global step repairs
# antennas, slew and setup on its estimates, and the routed wires differ from them: r15's first route left 149 nets
# over the antenna rule, r16's 90.

source flow/setup.tcl
source flow/routed.tcl
source flow/diodes.tcl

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

# Diodes for each gate over the rule (flow/diodes.tcl), named antenna_round_N, with a 10% ratio margin; they are
# legalized with the round's other new cells while every other cell stays LOCKED

# Legalize the round's new and resized cells alone, every other cell LOCKED
set resized_cells {}
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(antenna_round|sram_tie)_} [$inst getName]] &&
        $inst ni [lmap entry $::resized_cells {lindex $entry 0}] && $inst ni $::added_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# A tie cell of its own beside each SRAM input pin that a tie cell drives from afar. The SRAM pins count 0.06 um2 of
# gate area (the LEF copies), so a wire of a few hundred um breaks the antenna rule beyond what diodes allow: r16
# signed off u_acc2.u_macro/addr1[5] at a ratio of 19,632 and u_prach_sym.u_macro/web0 at 18,511 (at most 11,600
# with diodes), on tie nets of 775 and 704 um. The new tie stands outside the macro's halo facing the pin and drives
# the pin alone; an old tie cell left with no load but diodes goes, with its diodes.
set sram_tie_distance 20.0
proc add_sram_ties {} {
  global tie_cell sram_tie_distance
  set master [[ord::get_db] findMaster $tie_cell]
  set dbu [[block] getDbUnitsPerMicron]
  set clearance [expr {round(($::macro_halo + 1.0) * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  set old_ties {}
  foreach inst [[block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [set driver [$net getFirstOutput]] eq "NULL" ||
          [[[$driver getInst] getMaster] getName] ne $tie_cell} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign [$driver getAvgXY] found driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $sram_tie_distance * $dbu} {
        continue
      }
      # Outside the macro edge that the pin lies on
      set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - $width}] $y] \
                      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
                      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - $height}]] \
                      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance tie_x tie_y
      set tie [odb::dbInst_create [block] $master sram_tie_$count]
      $tie setLocation $tie_x $tie_y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create [block] sram_tie_${count}_net]
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      lappend old_ties [$driver getInst]
      incr count
    }
  }
  set removed 0
  foreach inst [lsort -unique $old_ties] {
    set loads {}
    set diodes {}
    foreach output [$inst getITerms] {
      if {[$output getNet] eq "NULL" || ![$output isOutputSignal]} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {$load eq $output} {
          continue
        } elseif {[string match *__diode_* [[[$load getInst] getMaster] getName]]} {
          lappend diodes [$load getInst]
        } else {
          lappend loads $load
        }
      }
    }
    if {[llength $loads] == 0} {
      foreach cell [concat $diodes [list $inst]] {
        foreach pin [$cell getITerms] {
          set net [$pin getNet]
          $pin disconnect
          if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $cell
      }
      incr removed
    }
  }
  puts "Antenna round: $count tie cells beside SRAM pins, $removed old tie cells without other loads removed"
  return $count
}

# Guides for each new diode: li1, met1 and met2 over the global-route cells from the diode to the nearest other load
# of its net, so that the detailed router, which keeps to the guides of the first global route, can reach the diode
set gcell_step 6900

# A guide on each of the layers over the global-route cells that the box from (x0, y0) to (x1, y1) touches
proc add_guide_box {net layers x0 y0 x1 y1} {
  global gcell_step guide_count
  set x0 [expr {$x0 / $gcell_step * $gcell_step}]
  set y0 [expr {$y0 / $gcell_step * $gcell_step}]
  set x1 [expr {($x1 / $gcell_step + 1) * $gcell_step}]
  set y1 [expr {($y1 / $gcell_step + 1) * $gcell_step}]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::Rect guide_box_$guide_count $x0 $y0 $x1 $y1] 0
    incr guide_count
  }
  return [llength $layers]
}
set guide_count 0

proc add_diode_guides {} {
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
    incr added [add_guide_box $net {li1 met1 met2} [expr {min($gate_x, $x)}] [expr {min($gate_y, $y)}] \
      [expr {max($gate_x, $x)}] [expr {max($gate_y, $y)}]]
  }
  puts "Antenna round: $added guides added for the diodes"
}

# Guides for each new tie cell, li1 to met4 over the global-route cells from the tie to its SRAM pin (met3 or met4)
proc add_tie_guides {} {
  set added 0
  foreach inst [[block] getInsts] {
    if {![string match sram_tie_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        break
      }
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    incr added [add_guide_box $net {li1 met1 met2 met3 met4} [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  puts "Antenna round: $added guides added for the tie cells"
}

# Guides for the nets of each resized cell, li1 to met2 over the global-route cells between its old and its new
# place, which legalizing the larger cell can move by a few sites
proc add_resized_guides {} {
  set added 0
  foreach entry $::resized_cells {
    lassign $entry inst old_x old_y
    lassign [$inst getLocation] new_x new_y
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      incr added [add_guide_box $net {li1 met1 met2} [expr {min($old_x, $new_x)}] [expr {min($old_y, $new_y)}] \
        [expr {max($old_x, $new_x) + [$box getDX]}] [expr {max($old_y, $new_y) + [$box getDY]}]]
    }
  }
  puts "Antenna round: $added guides added for the resized cells"
}

# Guides for the nets of each buffer that the hold repair added, li1 to met2 over the global-route cells from the
# buffer to the nearest other pin of each of its nets: the buffer stands beside the load that it took over, inside
# the guides of the net that now drives it
proc add_buffer_guides {} {
  set added 0
  foreach inst $::added_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set nearest [list $x $y]
      set distance Inf
      foreach pin [$net getITerms] {
        if {[$pin getInst] eq $inst} {
          continue
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) < $distance} {
          set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
          set nearest [list $pin_x $pin_y]
        }
      }
      lassign $nearest pin_x pin_y
      set box [$inst getBBox]
      incr added [add_guide_box $net {li1 met1 met2} [expr {min([$box xMin], $pin_x)}] [expr {min([$box yMin], $pin_y)}] \
        [expr {max([$box xMax], $pin_x)}] [expr {max([$box yMax], $pin_y)}]]
    }
  }
  puts "Antenna round: $added guides added for the hold buffers"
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

# Drivers of the nets whose edge is slow on the first route's extracted wires at the slow corner (the kit's maximum
# rules) take the smallest larger size of their cell that brings the net under the limit, or the largest. The global step repairs slew on its estimates with a 25% margin, and r16 still signed off 14 pins
# over the 0.75 ns limit at ss on five nets, the same nets that the first route's extraction gave (1.034 ns at the
# loads of u_fft.u_butterfly.top_m[17]_reg/Q, a sdfxtp_1 driving 2 gates, 2 diodes and a scan pin). The second route
# changes the wires, so the limit here has a margin.
set slew_repair_margin 20
proc upsize_slow_drivers {} {
  global stage_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ANT_RULES)
  write_spef $stage_dir/first_route.spef
  read_spef $stage_dir/first_route.spef
  file delete $stage_dir/first_route.spef
  set limit [expr {0.75 * (1.0 - $::slew_repair_margin / 100.0)}]
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $slow_nets [get_full_name $net]]} {
      continue
    }
    if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
      dict set slow_nets [get_full_name $net] [list $net [sta::sta_to_db_net $net]]
    }
  }
  set count 0
  set left 0
  dict for {name nets} $slow_nets {
    lassign $nets sta_net net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Slew repair: $name has no driving cell"
      incr left
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
      puts "Slew repair: $name is driven by $master, which has no size in its name"
      incr left
      continue
    }
    # The sizes above the present one, smallest first; the first that brings the net under the limit stays
    set sizes {}
    foreach cell [get_lib_cells */${stem}*] {
      if {[regexp "^${stem}(\\d+)$" [get_name $cell] -> other_size] && $other_size > $size &&
          ![get_property $cell dont_use]} {
        lappend sizes [list $other_size [get_name $cell]]
      }
    }
    set slew Inf
    foreach entry [lsort -integer -index 0 $sizes] {
      $inst swapMaster [[ord::get_db] findMaster [lindex $entry 1]]
      set slew 0.0
      foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] eq "input"} {
          set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
      }
      if {$slew <= $limit} {
        break
      }
    }
    if {[llength $sizes] == 0} {
      puts "Slew repair: $name, driven by [$inst getName] ($master), has no stronger size"
      incr left
      continue
    }
    lappend ::resized_cells [list $inst {*}[$inst getLocation]]
    incr count
    if {$slew > $limit} {
      incr left
    }
    puts "Slew repair: [$inst getName] $master -> [[$inst getMaster] getName] for $name ([format %.3f $slew] ns)"
  }
  puts "Slew repair: [dict size $slow_nets] nets over [format %.3f $limit] ns at the slow corner, $count drivers resized,\
    $left nets left over"
  return $count
}
set before [check_antennas -report_file $stage_dir/antenna_before.rpt]
puts "Antenna round: $before nets over the rule on the first route"

# Setup on the first route's extracted wires, repaired by sizing cells up only, since a new cell would need a global
# route of its own. The margin covers what this extraction and the second route leave out: on r16's first route this
# session read a worst setup slack of 0.377 ns (after the slew sizing), and sign-off read 0.190 ns on the second.
set setup_repair_margin 0.3
proc upsize_setup {} {
  global setup_repair_margin
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  report_worst_slack -max -digits 3
  repair_timing -setup -setup_margin $setup_repair_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap -skip_size_down
  report_worst_slack -max -digits 3
  set count 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 34 "antenna round: the setup repair added $name, which has no guides"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName] &&
        $inst ni [lmap entry $::resized_cells {lindex $entry 0}]} {
      lappend ::resized_cells [list $inst {*}[$inst getLocation]]
      incr count
    }
  }
  puts "Setup repair: $count cells sized up"
  return $count
}

# Hold on the same wires at the slow corner, by buffers that the repair puts beside the loads. The global step's
# estimates miss what the routed wires do to the delay chains of the clock balance: r17's first sign-off (the first
# trial of this round, without this step) missed hold by 0.075 ns at ss, 0.054 at tt and 0.016 at ff on APB register
# hops (u_regs.set_data[10]_reg to u_regs.shadow[482]_reg/D), where the capture clock's nine delay cells drove 12 to
# 30 fF each against 3 to 7 fF on the launch side, and the global route had read +0.336 ns at ss.
set hold_repair_margin 0.1
set added_cells {}
proc repair_hold_on_wires {} {
  global hold_repair_margin
  set names [dict create]
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
  }
  report_worst_slack -min -digits 3
  repair_timing -hold -hold_margin $hold_repair_margin
  report_worst_slack -min -digits 3
  foreach inst [[block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend ::added_cells $inst
    }
  }
  puts "Hold repair: [llength $::added_cells] buffers added"
  return [llength $::added_cells]
}

# The slew repair extracts the wires, so it comes before any cell is added, and after the antenna check, which reads
# the wires against the pins of the cells as they are. The repairs run inside an incremental global route: without
# one, the first cell that repair_timing sized up crashed OpenROAD in the global router's callback (signal 11 in
# GlobalRouter::addDirtyNet from dbInst::swapMaster, r25). In a trial on r25's first route the incremental route
# changed the guides of 4 nets and kept those of the other 71,848.
global_route -start_incremental
set changed [expr {[upsize_slow_drivers] > 0}]
if {[upsize_setup] > 0} {
  set changed 1
}
if {[repair_hold_on_wires] > 0} {
  set changed 1
}
global_route -end_incremental
if {$before > 0} {
  set diodes [place_diodes $stage_dir/antenna_before.rpt antenna_round $antenna_ratio_margin]
  set changed 1
}
if {[add_sram_ties] > 0} {
  set changed 1
}
if {$changed} {
  legalize_new_cells
  add_diode_guides
  add_tie_guides
  add_resized_guides
  add_buffer_guides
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

if {$changed} {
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
