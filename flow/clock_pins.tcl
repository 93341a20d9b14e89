# ulrx clock-pin edges at the typical corner, on the ECO's route
#
# Sign-off holds every clock pin to 150 ps of slew at tt (clock-pin slew), and the ECO stage reads slew against the
# 0.75 ns limit only. In r26 the clock ECO moved the port register buffers (clkbuf_4) next to the clock ports, and
# the 20 registers behind them, up to 185 um away, saw up to 225.6 ps at tt. This session times the ECO's route at
# tt alone (with several corners loaded, a pin's slew is the worst of them), gives the driver of each net whose clock
# pins see more than clock_pin_margin of the limit the smallest stronger size of its own family that clears them, and
# routes the resized cells' nets again around every wire that stays. A driver without a stronger size is left where
# its pins stay within the limit itself; the session stops where they do not.

# Procedures and settings of the final repair round; FIX_STEP=clock_pins runs none of its sessions
source flow/fix.tcl

set clock_pin_slew 0.150
set clock_pin_margin 0.95
if {$fix_corners eq {} || [lindex $fix_corners 0] ne "tt" || [llength $fix_corners] != 3} {
  utl::error FLW 83 "clock pins: the session needs the tt corner alone (FIX_CORNERS is $::env(FIX_CORNERS))"
}

# Slew of a pin at the session's corner (ns)
proc clock_pin_edge {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Nets with a clock pin (a pin of the kind CLOCK in the cells' LEF) over the margin: net name and its clock pins
proc slow_clock_pins {} {
  global clock_pin_slew clock_pin_margin
  set found [dict create]
  set read 0
  foreach net [[block] getNets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      incr read
      set pin [get_pins [iterm_name $iterm]]
      if {[clock_pin_edge $pin] > $clock_pin_margin * $clock_pin_slew} {
        dict lappend found [$net getName] $pin
      }
    }
  }
  if {$read == 0} {
    utl::error FLW 84 "clock pins: no clock pin read"
  }
  puts "Clock pins: $read read, [dict size $found] nets with a pin over [format %.1f \
    [expr {1000 * $clock_pin_margin * $clock_pin_slew}]] ps at tt"
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set before [read_signatures $stage_dir/nets_before.txt]
time_on_wires $mode
report_corners "clock pins before"
set found [slow_clock_pins]
set resized {}
if {[dict size $found] > 0} {
  begin_changes
  dict for {name pins} $found {
    set driver [[[block] findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 85 "clock pins: net $name has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      utl::error FLW 86 "clock pins: no drive strength in $master"
    }
    set sizes {}
    foreach cell [get_lib_cells */${family}_*] {
      if {[regexp {_([0-9]+)$} [get_name $cell] -> size] && $size > $drive} {
        lappend sizes [list $size $cell]
      }
    }
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_edge $pin}]]
    if {[llength $sizes] == 0 && $worst <= $clock_pin_slew} {
      puts [format "Clock pins: %s, %d clock pins, driver %s (%s) has no stronger size, left at %.1f ps" $name \
        [llength $pins] [$inst getName] $master [expr {1000 * $worst}]]
      continue
    }
    foreach item [lsort -integer -index 0 $sizes] {
      replace_cell [get_cells [$inst getName]] [lindex $item 1]
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_edge $pin}]]
      if {$worst <= $clock_pin_margin * $clock_pin_slew} {
        break
      }
    }
    if {[llength $sizes] == 0 || $worst > $clock_pin_margin * $clock_pin_slew} {
      utl::error FLW 87 "clock pins: no size of $family clears $name ([llength $pins] clock pins)"
    }
    lappend resized $inst
    puts [format "Clock pins: %s, %d clock pins, driver %s from %s to %s, worst %.1f ps" $name [llength $pins] \
      [$inst getName] $master [[$inst getMaster] getName] [expr {1000 * $worst}]]
  }
  end_changes $resized $before clock_pins
  check_supplies
}
set left [check_antennas -report_file $stage_dir/antenna.rpt]
if {$left > 0} {
  utl::error FLW 88 "clock pins: $left nets over the antenna rule after the route"
}
write_db $::env(DB_OUT)
