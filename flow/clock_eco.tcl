# ulrx clock ECO on the final repair round's route
#
# flow/cts.tcl builds the tree on placement estimates. It puts the same number of repeaters on every spoke, enough
# for the farthest region at its spoke reach, so that every sink sits at the same depth: in r25 one repeater on each
# spoke made every sink one clkbuf_16 deeper for the sake of the four spokes past 2 mm. And the balance lines the
# points up on placement estimates, which the routed wires move (core skew 0.468 ns at global route, 0.684 ns routed).
# This stage mends both on the routed block, and routes only what it changes, around every wire that stays:
#
#   CLOCK_STEP=spokes   one buffer on each spoke: on a spoke of at most spoke_single, the buffer beside the root
#                       drives the whole spoke and the repeater comes out; on a longer spoke the buffer beside the
#                       root moves out along the spoke to spoke_leave from its region, and the repeater comes out.
#                       The long spokes are spread over the roots by their branch length. The clock front end (the
#                       source gates, their NAND join and the buffers of the multiplexer's own registers) moves next
#                       to the clock ports, and the antenna diodes on the port nets come out.
#   CLOCK_STEP=balance  on the extracted wires at ss in scan_shift, where scan_clk drives the three trees through
#                       the same cells: every balance point brought to the latest that a point reaches with all its
#                       delay cells taken out, by taking delay cells out of the late points and the domains' root
#                       pads and putting them ahead of the early points
#
# The chain (flow/backend.mk) extracts the wires before each step and after the last, and then runs the final repair
# round's hold sessions and its route (flow/fix.tcl) on this stage's database.

# Procedures and settings of the final repair round; FIX_STEP=clock runs none of its sessions
source flow/fix.tcl
# Walks of the balance points and delay cells
source flow/balance.tcl

set clock_step $::env(CLOCK_STEP)
set dbu [[block] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# The longest spoke that one clkbuf_16 drives, and the length left to a longer spoke when its buffer moves out (um).
# r24's 2,512 um spoke on one clkbuf_16 had a 0.945 ns edge at ss; r25's half spokes of about 1,000 um had 0.37 ns.
# A fit through those and a 0.1 ns edge at no length gives 0.60 ns at 1,700 um and 0.57 ns at 1,600 um, under the
# final repair round's 0.675 ns.
set spoke_single 1700.0
set spoke_leave 1600.0
# A moved buffer keeps this far from a macro's edge (um)
set spoke_macro_clearance 15.0
# Roots of a tree drive at most this many spokes (flow/cts.tcl)
set spoke_root_size 10

# The input pins of a net's cells, less antenna diodes
proc cell_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take a buffer out: every pin on its output net, diodes too, moves to its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    utl::error FLW 70 "clock ECO: [$inst getName] drives a port"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Move a cell. The tree's cells are FIRM (flow/cts.tcl), and the legalizer moves no FIRM cell: such a cell is PLACED
# until the step's legalization and FIRM again after it.
set firm_moved {}
proc move_cell {inst x y} {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend ::firm_moved $inst
  }
  $inst setLocation [dbu $x] [dbu $y]
}

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc in_macro {x y} {
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set margin $::spoke_macro_clearance
    if {$x > [um [$box xMin]] - $margin && $x < [um [$box xMax]] + $margin &&
        $y > [um [$box yMin]] - $margin && $y < [um [$box yMax]] + $margin} {
      return 1
    }
  }
  return 0
}

# A point at a distance (um) along a spoke's path from its buffer beside the root: up or down the clock gap to the
# region's row first, then across to the region, as the spoke's wires run. It moves on toward the region while it
# lies on a macro.
proc along_spoke {driver region distance} {
  lassign [inst_xy $driver] x0 y0
  lassign [inst_xy $region] x1 y1
  set rise [expr {abs($y1 - $y0)}]
  while {1} {
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]
    } else {
      set across [expr {min($distance - $rise, abs($x1 - $x0))}]
      set x [expr {$x0 + ($x1 > $x0 ? $across : -$across)}]
      set y $y1
    }
    if {![in_macro $x $y]} {
      return [list $x $y $distance]
    }
    set distance [expr {$distance + 10.0}]
  }
}

# The spokes of one tree: {driver repeater region} for each
proc tree_spokes {tree} {
  set spokes {}
  for {set index 0} {1} {incr index} {
    set driver [[block] findInst clk_${tree}_spoke_$index]
    if {$driver eq "NULL"} {
      break
    }
    set repeater [[block] findInst clk_${tree}_spoke_${index}_1]
    if {$repeater eq "NULL" || [[block] findInst clk_${tree}_spoke_${index}_2] ne "NULL"} {
      utl::error FLW 71 "clock ECO: spoke [$driver getName] does not have exactly one repeater"
    }
    set next [cell_loads [[$driver getFirstOutput] getNet]]
    if {[llength $next] != 1 || [[lindex $next 0] getInst] ne $repeater} {
      utl::error FLW 72 "clock ECO: spoke [$driver getName] drives more than its repeater"
    }
    set next [cell_loads [[$repeater getFirstOutput] getNet]]
    if {[llength $next] != 1} {
      utl::error FLW 73 "clock ECO: repeater [$repeater getName] drives [llength $next] cells"
    }
    lappend spokes [list $driver $repeater [[lindex $next 0] getInst]]
  }
  if {[llength $spokes] == 0} {
    utl::error FLW 74 "clock ECO: tree $tree has no spokes"
  }
  return $spokes
}

# One buffer on each spoke of a tree; returns the moved buffers
proc mend_spokes {tree} {
  global spoke_single spoke_leave spoke_root_size
  set moved {}
  set branches {}
  set roots [dict create]
  foreach spoke [tree_spokes $tree] {
    lassign $spoke driver repeater region
    set root_net [[$driver findITerm A] getNet]
    dict set roots [$root_net getName] [list $root_net 0 0.0]
    lassign [inst_xy $driver] x0 y0
    lassign [inst_xy $region] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    remove_buffer $repeater
    if {$length <= $spoke_single} {
      puts [format "Clock ECO: %s %.0f um, driven from beside the root" [$driver getName] $length]
      lappend branches [list $driver 0.0]
      continue
    }
    lassign [along_spoke $driver $region [expr {$length - $spoke_leave}]] x y branch
    move_cell $driver $x $y
    lappend moved $driver
    lappend branches [list $driver $branch]
    puts [format "Clock ECO: %s %.0f um, its buffer moved %.0f um out to (%.1f, %.1f)" [$driver getName] $length \
      $branch $x $y]
  }
  # Spread the spokes over the roots, the longest branches first, each to the root with the least branch length
  foreach item [lsort -real -decreasing -index 1 $branches] {
    lassign $item driver branch
    set best {}
    dict for {name entry} $roots {
      lassign $entry net count sum
      if {$count < $spoke_root_size && ($best eq {} || $sum < [lindex [dict get $roots $best] 2])} {
        set best $name
      }
    }
    lassign [dict get $roots $best] net count sum
    dict set roots $best [list $net [expr {$count + 1}] [expr {$sum + $branch}]]
    set pin [$driver findITerm A]
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
    }
  }
  dict for {name entry} $roots {
    lassign $entry net count sum
    puts [format "Clock ECO: %s drives %d spokes, %.0f um of branches" $name $count $sum]
  }
  return $moved
}

# The clock front end next to the clock ports: each source's gate beside its port, the join between the gates and the
# scan multiplexer, each port's register buffer beside its port; the port nets' diodes out
set front_gates {pll_clk u_clkrst.u_pll_gate.u_cell ref_clk u_clkrst.u_ref_gate.u_cell}
set front_join u_clkrst.u_core_or.u_nand
set front_mux u_clkrst.u_core_scan_mux.u_pick0
# Rows above the core's lower edge for the gates and the join (um)
set front_gate_rise 12.0
set front_join_rise 30.0
proc move_front_end {} {
  global front_gates front_join front_mux front_gate_rise front_join_rise
  set core [[block] getCoreArea]
  set bottom [um [$core yMin]]
  set moved {}
  set removed 0
  set xs {}
  foreach {port gate_name} $front_gates {
    set bterm [[block] findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[um [$box yMin]] > $bottom} {
      utl::error FLW 75 "clock ECO: port $port is not on the lower edge"
    }
    lappend xs $pin_x
    set gate [[block] findInst $gate_name]
    if {$gate eq "NULL" || [[$gate findITerm A] getNet] ne [$bterm getNet]} {
      utl::error FLW 76 "clock ECO: $gate_name is not on port $port"
    }
    move_cell $gate $pin_x [expr {$bottom + $front_gate_rise}]
    lappend moved $gate
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      } elseif {[string match clk_${port}_regs* [$inst getName]]} {
        set side [expr {$pin_x < [lindex [inst_xy [[block] findInst $front_mux]] 0] ? -12.0 : 12.0}]
        move_cell $inst [expr {$pin_x + $side}] [expr {$bottom + $front_gate_rise}]
        lappend moved $inst
      }
    }
  }
  set join [[block] findInst $front_join]
  set mux_x [lindex [inst_xy [[block] findInst $front_mux]] 0]
  set join_x [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs]) + $mux_x) / 2.0}]
  move_cell $join $join_x [expr {$bottom + $front_join_rise}]
  lappend moved $join
  puts "Clock ECO: clock front end, [llength $moved] cells moved to the ports, $removed port diodes out"
  return $moved
}

# The clock pins below a net, through clock buffers, delay cells, inverters and gates
proc clock_sinks {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [cell_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {clkbuf|clkdlybuf|clkinv} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[string match *clkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend found [iterm_name $iterm]
      }
    }
  }
  return $found
}

# The balance points of the three trees: every load of a tap or region net (flow/balance.tcl), past its delay
# cells, as {tree pin sinks delay_cells}. A delay cell that drives more than one pin (a repair's copy) ends its
# chain and is itself the point.
proc eco_points {} {
  set points {}
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[regexp {^clk_tap_[0-9]+_net$|^clk_trunk_(west|east)_[0-9]+_net$} $name]} {
      set tree core
    } elseif {![regexp {^clk_(smp|apb)_tap_[0-9]+_net$} $name -> tree]} {
      continue
    }
    foreach iterm [cell_loads $net] {
      set inst [$iterm getInst]
      if {[string match clk_tap_* [$inst getName]]} {
        continue
      }
      set delays {}
      set output {}
      while {[string match clk_delay_* [$inst getName]]} {
        lappend delays $inst
        set next [cell_loads [[$inst getFirstOutput] getNet]]
        if {[llength $next] != 1} {
          set output [[$inst getFirstOutput] getNet]
          break
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
      }
      if {$output eq {}} {
        set master [[$inst getMaster] getName]
        set output [[expr {[string match *clkp_* $master] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}] getNet]
      }
      set sinks [clock_sinks $output]
      if {[llength $sinks] > 0} {
        lappend points [list $tree [iterm_name $iterm] $sinks $delays]
      }
    }
  }
  return $points
}

# Delay of a delay cell on the present parasitics (ns)
proc cell_delay {inst} {
  return [expr {[late_arrival [$inst getName]/X] - [late_arrival [$inst getName]/A]}]
}

# The root pad of a domain: the delay cells between its scan multiplexer and its spokes, from the multiplexer down
proc root_pads {domain} {
  set net [[[[block] findInst u_clkrst.u_${domain}_scan_mux.u_out] findITerm Y] getNet]
  set pads {}
  while {1} {
    set loads [cell_loads $net]
    if {[llength $loads] != 1 || ![string match clk_delay_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend pads $inst
    set net [[$inst getFirstOutput] getNet]
  }
  return $pads
}

# Bring every balance point to the target, on the present parasitics; returns the new delay cells
set balance_tolerance 0.06
proc rebalance {} {
  global balance_cells balance_tolerance
  lassign $balance_cells coarse coarse_step fine fine_step
  set points [eco_points]
  set latency [dict create]
  set floor [dict create]
  set tree_points [dict create core {} smp {} apb {}]
  foreach point $points {
    lassign $point tree pin sinks delays
    set late [tcl::mathfunc::max {*}[lmap sink $sinks {late_arrival $sink}]]
    set cells {}
    set total 0.0
    foreach inst $delays {
      set delay [cell_delay $inst]
      lappend cells [list $inst $delay]
      set total [expr {$total + $delay}]
    }
    dict set latency $pin [list $late $cells]
    dict set floor $pin [expr {$late - $total}]
    dict lappend tree_points $tree $pin
  }
  set before [lmap pin [dict keys $latency] {lindex [dict get $latency $pin] 0}]
  puts [format "Clock ECO balance before: %d points, latest %.3f ns, earliest %.3f ns" [llength $points] \
    [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$before]]
  set target [tcl::mathfunc::max {*}[lmap pin [dict get $tree_points core] {dict get $floor $pin}]]
  puts [format "Clock ECO balance: core target %.3f ns (the latest point with its delay cells out)" $target]

  # A domain whose points reach past the target without their delay cells loses root pads
  set removed 0
  foreach domain {smp apb} {
    set pins [dict get $tree_points $domain]
    if {[llength $pins] == 0} {
      utl::error FLW 77 "clock ECO: no balance points in the $domain tree"
    }
    set pads [root_pads $domain]
    set domain_floor [tcl::mathfunc::max {*}[lmap pin $pins {dict get $floor $pin}]]
    set taken 0
    while {$domain_floor > $target + $balance_tolerance && [llength $pads] > 0} {
      set pad [lindex $pads end]
      set pads [lrange $pads 0 end-1]
      set delay [cell_delay $pad]
      remove_buffer $pad
      incr removed
      incr taken
      set domain_floor [expr {$domain_floor - $delay}]
      foreach pin $pins {
        dict set floor $pin [expr {[dict get $floor $pin] - $delay}]
        lassign [dict get $latency $pin] late cells
        dict set latency $pin [list [expr {$late - $delay}] $cells]
      }
    }
    puts [format "Clock ECO balance: %s tree, %d root pads out, latest point without delay cells %.3f ns" $domain \
      $taken $domain_floor]
    set target [expr {max($target, $domain_floor)}]
  }
  puts [format "Clock ECO balance: target %.3f ns" $target]

  # Late points lose delay cells, the slowest first, while they stay within the tolerance of the target; early
  # points get coarse and fine cells for their shortfall, as in the first balance round (flow/balance.tcl)
  set names [cell_names]
  set added 0
  set after {}
  dict for {pin entry} $latency {
    lassign $entry late cells
    foreach item [lsort -real -decreasing -index 1 $cells] {
      lassign $item inst delay
      if {$late - $delay >= $target - $balance_tolerance && $late > $target + $balance_tolerance} {
        remove_buffer $inst
        set late [expr {$late - $delay}]
        incr removed
      }
    }
    set short [expr {$target - $late}]
    set coarse_count [expr {max(0, int(floor($short / $coarse_step)))}]
    set fine_count [expr {max(0, int(floor(($short - $coarse_count * $coarse_step) / $fine_step)))}]
    for {set index 0} {$index < $coarse_count} {incr index} {
      add_delay_cell $pin $coarse
    }
    for {set index 0} {$index < $fine_count} {incr index} {
      add_delay_cell $pin $fine
    }
    incr added [expr {$coarse_count + $fine_count}]
    lappend after [expr {$late + $coarse_count * $coarse_step + $fine_count * $fine_step}]
  }
  puts [format "Clock ECO balance: %d delay cells out, %d in; estimate latest %.3f ns, earliest %.3f ns" $removed \
    $added [tcl::mathfunc::max {*}$after] [tcl::mathfunc::min {*}$after]]
  return [new_cells $names]
}

switch $clock_step {
  spokes {
    set before [read_signatures $stage_dir/nets_before.txt]
    begin_changes
    set moved {}
    foreach tree {core smp apb} {
      lappend moved {*}[mend_spokes $tree]
    }
    lappend moved {*}[move_front_end]
    end_changes $moved $before spokes
    foreach inst $firm_moved {
      $inst setPlacementStatus FIRM
    }
    check_supplies
    write_db $::env(DB_OUT)
  }
  balance {
    set before [read_signatures $stage_dir/nets_before.txt]
    time_on_wires $mode
    report_corners "$mode before"
    begin_changes
    set added [rebalance]
    end_changes $added $before balance
    check_supplies
    write_db $::env(DB_OUT)
  }
  default {
    utl::error FLW 78 "clock ECO: no step $clock_step (spokes or balance)"
  }
}
