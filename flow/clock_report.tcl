# ulrx clock figures for one mode and corner

source flow/setup.tcl

set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Use extracted wires once the block is routed
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer sees extracted wires only through a SPEF, so write one and read it back
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $stage_dir/${mode}_[file rootname [file tail $::env(SLOW_LIB)]].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "FIGURE parasitics extracted"
} else {
  # Use the global route's wires where the database has them
  set guided 0
  foreach net [[block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      set guided 1
      break
    }
  }
  if {$guided} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
    estimate_parasitics -global_routing
    puts "FIGURE parasitics global_route"
  } else {
    estimate_parasitics -placement
    puts "FIGURE parasitics placement"
  }
}
sta::worst_slack_cmd max

source flow/clock_arrival.tcl

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk a tree below a driver pin, through clock buffers, inverters and gates: the clock cells as {input iterm, output
# net} and the sinks as {pin, is macro}
proc tree_walk {driver} {
  lassign [split $driver /] inst_name pin_name
  set queue [list [[[[block] findInst $inst_name] findITerm $pin_name] getNet]]
  set cells {}
  set sinks {}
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
        # An antenna diode on a clock net is no sink
        continue
      } elseif {[regexp {clkbuf|clkdlybuf|clkinv} $master]} {
        set output [[$inst getFirstOutput] getNet]
      } elseif {[string match *clkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks [list [iterm_name $iterm] [$inst isBlock]]
        continue
      }
      lappend queue $output
      lappend cells [list $iterm $output]
    }
  }
  return [list $cells $sinks]
}

# The clock pins below a driver pin
proc sinks_below {driver} {
  return [lindex [tree_walk $driver] 1]
}

# Report the spread of rising-edge arrivals over a set of clock pins
proc spread {name sinks} {
  set times {}
  foreach sink $sinks {
    set pin [lindex $sink 0]
    set time [arrival $pin rise max]
    if {$time eq ""} {
      puts "MISSING $name $pin"
      continue
    }
    lappend times [list $time $pin]
  }
  set times [lsort -real -index 0 $times]
  puts [format "FIGURE %s_sinks %d" $name [llength $times]]
  if {[llength $times] > 0} {
    puts [format "FIGURE %s_earliest %.4f %s" $name {*}[lindex $times 0]]
    puts [format "FIGURE %s_latest %.4f %s" $name {*}[lindex $times end]]
  }
  return $times
}

# Each level of a tree: the largest load that one of its drivers carries and the slowest edge at their inputs.
# A level is known by its cells' names (flow/cts.tcl); a clock gate or its copy is a point; other cells on the
# tree (repair buffers, delay cells) are listed by kind
proc tree_level {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern level} {
    {^clk_\w+_root_} root {^clk_\w+_spoke_} spoke {^clk_(trunk_|\w+_region_)} region {^clk_(\w+_)?tap_} tap
    {^clk_\w+_point_} point {^clk_\w+_leaf_} leaf {^clk_delay_} balance
  } {
    if {[regexp $pattern $name]} {
      return $level
    }
  }
  if {[string match *clkp_* $master]} {
    return point
  }
  return other
}

proc report_levels {tree driver} {
  set worst [dict create]
  foreach cell [lindex [tree_walk $driver] 0] {
    lassign $cell iterm out_net
    set inst [$iterm getInst]
    set level [tree_level $inst]
    set in_pin [get_pins [iterm_name $iterm]]
    set slew [expr {max([get_property $in_pin slew_max_rise], [get_property $in_pin slew_max_fall])}]
    set load [expr {1e12 * [[sta::find_net [$out_net getName]] capacitance [sta::cmd_scene] max]}]
    if {![dict exists $worst $level]} {
      dict set worst $level [list 0 0.0 {} 0.0 {}]
    }
    lassign [dict get $worst $level] count max_load load_inst max_slew slew_inst
    incr count
    if {$load > $max_load} {
      set max_load $load
      set load_inst [$inst getName]
    }
    if {$slew > $max_slew} {
      set max_slew $slew
      set slew_inst [$inst getName]
    }
    dict set worst $level [list $count $max_load $load_inst $max_slew $slew_inst]
  }
  dict for {level figures} $worst {
    lassign $figures count max_load load_inst max_slew slew_inst
    puts [format "FIGURE level_%s_%s %d %.4f %s %.4f %s" $tree $level $count $max_load $load_inst $max_slew $slew_inst]
  }
}

# The stages from the core multiplexer's output down to a clock pin: {cell master input output load} each, the first
# (the multiplexer's output cell) without an input
proc path_stages {pin} {
  lassign [split $pin /] inst_name pin_name
  set load [[[block] findInst $inst_name] findITerm $pin_name]
  set stages {}
  while {1} {
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match *clkp_* $master] ? "CLK" : "A"}]]
    if {[$inst getName] eq "u_clkrst.u_core_scan_mux.u_out" || $input eq "NULL"} {
      set stages [linsert $stages 0 [list [$inst getName] $master "" [iterm_name $driver] [iterm_name $load]]]
      break
    }
    set stages [linsert $stages 0 [list [$inst getName] $master [iterm_name $input] [iterm_name $driver] \
      [iterm_name $load]]]
    set load $input
  }
  return $stages
}

set core_root u_clkrst.u_core_scan_mux.u_out/Y
set core_sinks [sinks_below $core_root]

switch $mode {
  high_rate -
  low_rate {
    set source [expr {$mode eq "high_rate" ? "pll" : "ref"}]
    set core_times [spread core $core_sinks]
    report_levels core $core_root
    report_levels smp u_clkrst.u_smp_scan_mux.u_out/Y
    report_levels apb u_clkrst.u_apb_scan_mux.u_out/Y
    spread smp_clk [sinks_below u_clkrst.u_smp_scan_mux.u_out/Y]
    spread apb_clk [sinks_below u_clkrst.u_apb_scan_mux.u_out/Y]

    # Split the latest core path at the gate, the OR, the scan multiplexer and the trunk end
    set latest [lindex $core_times end 1]
    lassign [split $latest /] inst_name pin_name
    set iterm [[[block] findInst $inst_name] findITerm $pin_name]
    set trunk_end ""
    while {1} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set name [[$driver getInst] getName]
      if {[regexp {^clk_(tap|trunk)_} $name]} {
        set trunk_end [iterm_name $driver]
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      set iterm [[$driver getInst] findITerm [expr {[string match *clkp_* $master] ? "CLK" : "A"}]]
      if {$iterm eq "NULL"} {
        break
      }
    }
    # Every stage of the latest core path from the multiplexer output down: the cell's delay and the delay of the
    # wire to the next stage's pin, rising edges (each stage below the multiplexer is non-inverting)
    set index 0
    foreach stage [path_stages $latest] {
      lassign $stage name master input output load
      set times [lmap pin [list $input $output $load] {
        expr {$pin eq "" ? "none" : [format %.4f [arrival $pin rise max]]}
      }]
      puts [format "FIGURE stage_%02d %s %s %s %s %s %s" $index $name [string map {sky130_fd_sc_hd__ {}} $master] \
        {*}$times $load]
      incr index
    }

    # The source gate inverts, so the core clock's rising edge reaches the join as a fall
    set join_pin [expr {$source eq "pll" ? "B" : "A"}]
    # The port's arrival is taken at the first pin on the port's net: the port buffer of the stitch stage where
    # there is one, else the gate
    set port_pin u_clkrst.u_${source}_gate.u_cell/A
    foreach iterm [[[[block] findBTerm ${source}_clk] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match port_buffer_* [[$iterm getInst] getName]]} {
        set port_pin [iterm_name $iterm]
      }
    }
    set marks [list \
      port $port_pin rise \
      gate u_clkrst.u_${source}_gate.u_cell/A rise \
      or u_clkrst.u_core_or.u_nand/$join_pin fall \
      scan_mux u_clkrst.u_core_scan_mux.u_pick0/A rise \
      trunk_end $trunk_end rise \
      leaf $latest rise]
    foreach {mark pin edge} $marks {
      if {$pin eq ""} {
        puts "MISSING mark $mark"
        continue
      }
      set time [arrival $pin $edge max]
      puts [format "FIGURE at_%s %s %s" $mark [expr {$time eq "" ? "none" : [format %.4f $time]}] $pin]
    }

    # Phases at the SRAM clock pins: a late rise against an early fall, and the reverse
    set period [get_property [get_clocks ${source}_clk] period]
    set high ""
    set low ""
    foreach sink $core_sinks {
      lassign $sink pin is_macro
      if {!$is_macro} {
        continue
      }
      set rise_late [arrival $pin rise max]
      set rise_early [arrival $pin rise min]
      set fall_late [arrival $pin fall max]
      set fall_early [arrival $pin fall min]
      if {"" in [list $rise_late $rise_early $fall_late $fall_early]} {
        puts "MISSING phase $pin"
        continue
      }
      set this_high [expr {$fall_early - $rise_late}]
      set this_low [expr {$period + $rise_early - $fall_late}]
      # Split each phase's loss against half a period: on-chip variation is half the late less early spread of
      # both edges, the rest is the rise latency against the fall latency
      set half [expr {$period / 2.0}]
      set variation [expr {($rise_late - $rise_early + $fall_late - $fall_early) / 2.0}]
      set rise [expr {($rise_late + $rise_early) / 2.0}]
      set fall [expr {($fall_late + $fall_early) / 2.0 - $half}]
      if {$high eq "" || $this_high < [lindex $high 0]} {
        set high [list $this_high $pin $variation [expr {$rise - $fall}]]
      }
      if {$low eq "" || $this_low < [lindex $low 0]} {
        set low [list $this_low $pin $variation [expr {$fall - $rise}]]
      }
    }
    puts [format "FIGURE period %.4f" $period]

    # Rise against fall latency along the path of the SRAM pin with the shortest high phase: late arrivals of the
    # edge that the port's rise gives and of the edge that its fall gives, at each mark of the front end and at
    # each stage's output below the multiplexer (the source gate and the join invert, the multiplexer's two NANDs
    # cancel)
    if {$high ne ""} {
      set sram_pin [lindex $high 1]
      set points [list port $port_pin rise fall gate_out u_clkrst.u_core_or.u_nand/$join_pin fall rise \
        join_out u_clkrst.u_core_scan_mux.u_pick0/A rise fall]
      foreach stage [path_stages $sram_pin] {
        lassign $stage name master input output load
        lappend points $name $output rise fall
      }
      lappend points pin $sram_pin rise fall
      set index 0
      foreach {name pin from_rise from_fall} $points {
        set rise_time [arrival $pin $from_rise max]
        set fall_time [arrival $pin $from_fall max]
        puts [format "FIGURE edges_%02d %s %s %s %s" $index $name $pin \
          [expr {$rise_time eq "" ? "none" : [format %.4f $rise_time]}] \
          [expr {$fall_time eq "" ? "none" : [format %.4f $fall_time]}]]
        incr index
      }
    }
    if {$high ne ""} {
      puts [format "FIGURE high_phase %.4f %s %.4f %.4f" {*}$high]
      puts [format "FIGURE low_phase %.4f %s %.4f %.4f" {*}$low]
    }

    # The forwarded clock against the registers that drive the LLR port
    set port_time [arrival llr_clk rise max]
    set register_times {}
    foreach port {llr_tvalid llr_tlast} {
      set driver [[[[block] findBTerm $port] getNet] getFirstOutput]
      while {$driver ne "NULL" && ![string match *df* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver ne "NULL"} {
        lappend register_times [arrival [[$driver getInst] getName]/CLK rise max]
      }
    }
    if {$port_time ne "" && [llength $register_times] > 0} {
      puts [format "FIGURE llr_clk_port %.4f" $port_time]
      puts [format "FIGURE llr_registers %.4f" [tcl::mathfunc::max {*}$register_times]]
    }
  }
  scan_shift {
    spread scan_clk [concat $core_sinks [sinks_below u_clkrst.u_smp_scan_mux.u_out/Y] \
      [sinks_below u_clkrst.u_apb_scan_mux.u_out/Y]]
  }
}
# Slack of the mode at this corner
puts [format "FIGURE setup_wns %.4f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts [format "FIGURE setup_tns %.4f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts [format "FIGURE hold_wns %.4f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts [format "FIGURE hold_tns %.4f" [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
puts "FIGURE done 1"
