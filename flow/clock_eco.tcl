# ulrx clock ECO on the final repair round's route
#
# flow/cts.tcl balances the tree's points on placement estimates, and the routed wires move them: in r25 core skew was
# 0.468 ns at global route and 0.684 ns routed, and the latest pin sat under three delay cells (0.585 ns). The clock
# front end ended where the placer put it, beside its enable flops 185 um from the ports, so the ports' buf_2 driver
# model drove that wire and two antenna diodes (0.400 ns to the pll_clk gate). On the routed block this stage, in one
# session on the extracted wires at ss in scan_shift (where scan_clk drives the three trees through the same cells):
#
# - brings every balance point to the target, the latest that a core point reaches with all its delay cells taken
#   out: late points lose delay cells (or a coarse one becomes a fine one), the domains' root pads come out while a
#   domain reaches past the target without them, and early points get coarse and fine cells for their shortfall;
# - moves the clock front end next to the clock ports: each source's gate, its enable flop (and the inverter that
#   clocks it), the join and each port's register buffer; the port nets' antenna diodes come out.
#
# It routes only what it changed, around every wire that stays (flow/fix.tcl). The chain (flow/backend.mk) extracts
# the wires before and after it, and then runs the final repair round's hold sessions and route on this database.

# Procedures and settings of the final repair round; FIX_STEP=clock runs none of its sessions
source flow/fix.tcl
# Walks of the balance points and delay cells
source flow/balance.tcl

set dbu [[block] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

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

# The clock front end next to the clock ports, on the rows above the core's lower edge: each source's gate beside its
# port, the gate's enable flop and the inverter that clocks a falling-edge enable a row higher, each port's register
# buffer beside the gate, and the join between the gates and the scan multiplexer; the port nets' diodes out
set front_gates {pll_clk u_clkrst.u_pll_gate.u_cell ref_clk u_clkrst.u_ref_gate.u_cell}
set front_join u_clkrst.u_core_or.u_nand
set front_mux u_clkrst.u_core_scan_mux.u_pick0
set front_gate_rise 12.0
set front_enable_rise 24.0
set front_join_rise 30.0
set front_side 12.0
proc move_front_end {} {
  global front_gates front_join front_mux front_gate_rise front_enable_rise front_join_rise front_side
  set bottom [um [[[block] getCoreArea] yMin]]
  set mux_x [lindex [inst_xy [[block] findInst $front_mux]] 0]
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
    set side [expr {$pin_x < $mux_x ? -$front_side : $front_side}]
    set gate [[block] findInst $gate_name]
    if {$gate eq "NULL" || [[$gate findITerm A] getNet] ne [$bterm getNet]} {
      utl::error FLW 76 "clock ECO: $gate_name is not on port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__diode_* $master]} {
        odb::dbInst_destroy $inst
        incr removed
      } elseif {$inst eq $gate} {
        move_cell $inst $pin_x [expr {$bottom + $front_gate_rise}]
        lappend moved $inst
      } elseif {[string match clk_${port}_regs* [$inst getName]]} {
        move_cell $inst [expr {$pin_x + $side}] [expr {$bottom + $front_gate_rise}]
        lappend moved $inst
      } elseif {[string match *__inv_* $master] || [string match *__clkinv_* $master]} {
        move_cell $inst [expr {$pin_x - $side}] [expr {$bottom + $front_enable_rise}]
        lappend moved $inst
      } else {
        utl::error FLW 80 "clock ECO: [$inst getName] ($master) on port $port is no gate, register buffer, inverter or diode"
      }
    }
    set enable [[[$gate findITerm B] getNet] getFirstOutput]
    if {$enable eq "NULL" || ![string match *__sdf* [[[$enable getInst] getMaster] getName]]} {
      utl::error FLW 81 "clock ECO: the enable of $gate_name does not come from a flop"
    }
    move_cell [$enable getInst] $pin_x [expr {$bottom + $front_enable_rise}]
    lappend moved [$enable getInst]
  }
  set join [[block] findInst $front_join]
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
    set pads [lmap pad [root_pads $domain] {list $pad [cell_delay $pad]}]
    set domain_floor [tcl::mathfunc::max {*}[lmap pin $pins {dict get $floor $pin}]]
    set taken 0
    while {$domain_floor > $target + $balance_tolerance && [llength $pads] > 0} {
      lassign [lindex $pads end] pad delay
      set pads [lrange $pads 0 end-1]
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

  # Late points lose delay cells, the slowest first, or a coarse cell becomes a fine one, until they come within the
  # tolerance of the target, as long as they stay no earlier than the earliest point; early points get coarse and
  # fine cells for their shortfall, as in the first balance round (flow/balance.tcl)
  set earliest [tcl::mathfunc::min {*}[lmap pin [dict keys $latency] {lindex [dict get $latency $pin] 0}]]
  set names [cell_names]
  set added 0
  set swapped {}
  set after {}
  dict for {pin entry} $latency {
    lassign $entry late cells
    foreach item [lsort -real -decreasing -index 1 $cells] {
      lassign $item inst delay
      if {$late <= $target + $balance_tolerance} {
        break
      }
      if {$late - $delay >= $earliest} {
        remove_buffer $inst
        set late [expr {$late - $delay}]
        incr removed
      } elseif {[[$inst getMaster] getName] ne $fine && $late - $delay + $fine_step >= $earliest} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$fine] 0]
        lappend swapped $inst
        set late [expr {$late - $delay + $fine_step}]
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
  puts [format "Clock ECO balance: %d delay cells out, %d made fine, %d in; estimate latest %.3f ns, earliest %.3f ns" \
    $removed [llength $swapped] $added [tcl::mathfunc::max {*}$after] [tcl::mathfunc::min {*}$after]]
  return [concat [new_cells $names] $swapped]
}

# The final repair round names its cells and nets fix_<kind>_<n>, and the chain runs that round's route session again on
# this stage's database, whose diode rounds and buffers take the same names: in the first run of this stage on r25
# its antenna round stopped at fix_diode_1_0, which the final repair round had made. The round's cells and nets
# therefore take the prefix fix_round1_ once this stage's own route is done.
proc rename_round_cells {} {
  set renamed 0
  foreach object [concat [[block] getInsts] [[block] getNets]] {
    set name [$object getName]
    if {[string match fix_* $name] && ![string match fix_round1_* $name]} {
      if {![$object rename fix_round1_[string range $name 4 end]]} {
        utl::error FLW 82 "clock ECO: $name could not be renamed"
      }
      incr renamed
    }
  }
  puts "Clock ECO: $renamed cells and nets of the final repair round renamed fix_round1_*"
}

set before [read_signatures $stage_dir/nets_before.txt]
time_on_wires $mode
report_corners "$mode before"
begin_changes
set changed [rebalance]
lappend changed {*}[move_front_end]
end_changes $changed $before clock
foreach inst $firm_moved {
  $inst setPlacementStatus FIRM
}
rename_round_cells
check_supplies
write_db $::env(DB_OUT)
