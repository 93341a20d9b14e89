# ulrx clock balance at the gate stage

# The planned tree ends in gates and group buffers that hang on taps and branch buffers. Each of these balance points
# can take a chain of delay cells (clk_delay_*) ahead of it, so that every point reaches its sinks at the same time.
# The clock-tree stage balances on placement estimates, and the repair stage again on extracted parasitics.

# Coarse and fine delay cells, with a delay at the slow corner a little above what each gives on a light load, so
# that the first round falls short rather than overshoots
set balance_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 0.55 sky130_fd_sc_hd__clkbuf_2 0.22}

# Latency counts from each tree's scan multiplexer, or from the pin named here (scan_clk in scan_shift lines up
# the three trees as the tester sees them)
set balance_root ""

# Latest rising arrival at a pin, in ns
proc late_arrival {pin} {
  set found ""
  foreach vertex [[sta::get_port_pin_error pin $pin] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    utl::error FLW 30 "no clock arrival at $pin"
  }
  return [expr {$found * 1e9}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the register and SRAM clock pins below a net, through clock buffers and gates
proc sinks_below {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__diode_* $master]} {
        continue
      } elseif {[regexp {clkbuf|clkinv} $master]} {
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

# Find the balance points: every load of a tap, branch or domain tap net, past its delay cells. A point is
# {pin root sinks delay_cells}, with the delay cells listed from the tap down.
proc balance_points {} {
  set points {}
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[regexp {^clk_tap_[0-9]+_net$|^clk_trunk_(west|east)_[0-9]+_net$} $name]} {
      set root u_clkrst.u_core_scan_mux.u_out/Y
    } elseif {[regexp {^clk_(smp|apb)_tap_[0-9]+_net$} $name -> domain]} {
      set root u_clkrst.u_${domain}_scan_mux.u_out/Y
    } else {
      continue
    }
    if {$::balance_root ne ""} {
      set root $::balance_root
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clk_tap_* [$inst getName]] ||
          [string match *__diode_* [[$inst getMaster] getName]]} {
        continue
      }
      set delays {}
      while {[string match clk_delay_* [$inst getName]]} {
        lappend delays $inst
        set next {}
        foreach load [[[$inst getFirstOutput] getNet] getITerms] {
          if {[$load isInputSignal] && ![string match *__diode_* [[[$load getInst] getMaster] getName]]} {
            lappend next $load
          }
        }
        if {[llength $next] != 1} {
          utl::error FLW 31 "delay cell [$inst getName] drives [llength $next] pins"
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
      }
      set master [[$inst getMaster] getName]
      set output [expr {[string match *clkp_* $master] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
      set sinks [sinks_below [$output getNet]]
      if {[llength $sinks] > 0} {
        lappend points [list [iterm_name $iterm] $root $sinks $delays]
      }
    }
  }
  return $points
}

proc point_latency {point} {
  lassign $point pin root sinks
  set start [late_arrival $root]
  return [expr {[tcl::mathfunc::max {*}[lmap sink $sinks {late_arrival $sink}]] - $start}]
}

# Add a delay cell of the given kind ahead of a point's pin
proc add_delay_cell {pin master} {
  set location [lmap value [[[block] findInst [lindex [split $pin /] 0]] getLocation] {
    expr {$value / double([[block] getDbUnitsPerMicron])}
  }]
  set name [clock_delay_name]
  insert_buffer -buffer_cell $master -load_pins [list $pin] -location $location -buffer_name $name \
    -net_name ${name}_net
}

# Balance the points on the present parasitics, which the update command sets. The target is the latest point of
# the first round. That round gives each point the coarse and fine cells that its shortfall calls for, and each later
# round adds one fine cell where a point is still short by more than half a fine step. Cells are only added, since
# a cell taken out of a chain leaves the estimated parasitics inconsistent.
proc balance_clock {update {rounds 8}} {
  global balance_cells
  lassign $balance_cells coarse coarse_step fine fine_step
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    uplevel #0 $update
    sta::worst_slack_cmd max
    set points [balance_points]
    set latencies [lmap point $points {point_latency $point}]
    set latest [tcl::mathfunc::max {*}$latencies]
    if {$round == 1} {
      set target $latest
      set order [lsort -real -decreasing -index 1 [lmap point $points latency $latencies {list [lindex $point 0] $latency}]]
      puts "Latest points: [lrange $order 0 5]"
    }
    puts [format "Balance round %d: %d points, target %.3f ns, latest %.3f ns, spread %.3f ns" $round \
      [llength $points] $target $latest [expr {$latest - [tcl::mathfunc::min {*}$latencies]}]]
    set changed 0
    foreach point $points latency $latencies {
      set pin [lindex $point 0]
      set short [expr {$target - $latency}]
      if {$round == 1} {
        set coarse_count [expr {max(0, int(floor($short / $coarse_step)))}]
        set fine_count [expr {max(0, int(floor(($short - $coarse_count * $coarse_step) / $fine_step)))}]
      } else {
        set coarse_count 0
        set fine_count [expr {$short > 0.5 * $fine_step ? 1 : 0}]
      }
      for {set index 0} {$index < $coarse_count} {incr index} {
        add_delay_cell $pin $coarse
      }
      for {set index 0} {$index < $fine_count} {incr index} {
        add_delay_cell $pin $fine
      }
      incr changed [expr {$coarse_count + $fine_count}]
    }
    incr added $changed
    if {$changed == 0} {
      break
    }
  }
  puts "Clock balance: $added delay cells"
}

# Name a new delay cell after the highest number in use
proc clock_delay_name {} {
  global clock_delay_next
  if {![info exists clock_delay_next]} {
    set clock_delay_next 0
    foreach inst [[block] getInsts] {
      if {[regexp {^clk_delay_([0-9]+)$} [$inst getName] -> digits]} {
        # The resizer appends digits to the name, which may then start with 0 and read as octal
        scan $digits %d number
        set clock_delay_next [expr {max($clock_delay_next, $number + 1)}]
      }
    }
  }
  set name clk_delay_$clock_delay_next
  incr clock_delay_next
  return $name
}

# Give the register clock pins whose edge is slower than the limit a buffer of their own near them, one for each
# leaf net. Long leaf wires on the signal layers slow the edge at their far pins.
proc repair_clock_slew {limit cell} {
  set slow [dict create]
  foreach point [balance_points] {
    foreach sink [lindex $point 2] {
      set pin [get_pins $sink]
      if {[get_property $pin slew_max_rise] > $limit && ![[[block] findInst [lindex [split $sink /] 0]] isBlock]} {
        dict lappend slow [get_full_name [get_nets -of_objects $pin]] $sink
      }
    }
  }
  set inserted 0
  dict for {net sinks} $slow {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [[[block] findInst [lindex [split $sink /] 0]] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set dbu [[block] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $sinks] / $dbu}] [expr {$y / [llength $sinks] / $dbu}]]
    set name clk_slew_$inserted
    insert_buffer -buffer_cell $cell -load_pins $sinks -location $location -buffer_name $name -net_name ${name}_net
    incr inserted
  }
  puts "Clock slew: [dict size $slow] leaf nets with pins over [format %.3f $limit] ns, $inserted buffers"
}
