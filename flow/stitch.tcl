# ulrx scan chains

source flow/setup.tcl

set chain_count 8

set lockup_cell sky130_fd_sc_hd__dlxtn_1
set port_buffer_cell sky130_fd_sc_hd__buf_2

# Flops of the clock multiplexer run on pll_clk or ref_clk in every mode, so they stay off the chains
set unscanned_patterns {
  u_clkrst.u_ref_reset_sync.* u_clkrst.u_pll_reset_sync.* u_clkrst.u_ref_enable_sync.* u_clkrst.u_pll_enable_sync.*
  u_clkrst.ref_reset_n* u_clkrst.pll_reset_n* u_clkrst.ref_on* u_clkrst.pll_on* u_clkrst.ref_gate_on* u_clkrst.pll_gate_on*
  u_clkrst.reset_age* u_clkrst.pll_clear_n*
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 30 "cell $name is not in the kit"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name the clock tree behind a net: a scan multiplexer's tree, or the raw port it comes from
proc clock_tree {net} {
  global tree_of_net
  set start [$net getName]
  if {[info exists tree_of_net($start)]} {
    return $tree_of_net($start)
  }
  set tree ""
  while {$tree eq ""} {
    set source [driver $net]
    if {$source eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set tree port:[$bterm getName]
        }
      }
      if {$tree eq ""} {
        utl::error FLW 31 "clock net [$net getName] has no driver"
      }
      break
    }
    set inst [$source getInst]
    if {[regexp {^u_clkrst\.u_(\w+)_scan_mux\.} [$inst getName] -> name]} {
      set tree $name
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName]
      }
    }
    if {"CLK" in $inputs} {
      set net [pin_net $inst CLK]
    } elseif {[llength $inputs] == 1} {
      set net [pin_net $inst [lindex $inputs 0]]
    } else {
      utl::error FLW 32 "cannot trace clock net $start through [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set tree_of_net($start) $tree
  return $tree
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along vertical strips, alternately up and down, starting in the west
proc serpentine {insts} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x0 + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set width [expr {max(10 * $::microns, int(sqrt(3.0 * $area / [llength $insts])))}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set strip [expr {($x - $x0) / $width}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Place a new cell beside a flop; detailed placement legalizes it later
proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setOrient [$anchor getOrient]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Place a new cell in the core next to a port's pin; detailed placement legalizes it later
proc place_at_pin {inst bterm} {
  set core [[block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [block]
set microns [$block getDbUnitsPerMicron]
set scan_en [$block findNet scan_en]

# Sort the scan flops by clock tree
set trees {}
set unscanned {}
set clock_gates {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell findMTerm SCE] eq "NULL"} {
    continue
  }
  if {[$cell findMTerm SCD] eq "NULL"} {
    lappend clock_gates $inst
    continue
  }
  set name [$inst getName]
  set listed 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }

  # Leave listed flops before the trace, since the falling-edge enable flops of the clock multiplexer clock on CLK_N
  if {$listed} {
    lappend unscanned $inst
    continue
  }
  set clock_net [pin_net $inst CLK]
  if {$clock_net eq "NULL"} {
    utl::error FLW 33 "scan flop $name ([$cell getName]) has no net on a CLK pin"
  }
  set tree [clock_tree $clock_net]
  if {[string match port:* $tree]} {
    lappend unscanned $inst
  } else {
    dict lappend trees $tree $inst
  }
}
dict for {tree insts} $trees {
  puts "Scan flops on the $tree tree: [llength $insts]"
}
puts "Flops left off the chains: [llength $unscanned]"

# Tie the scan pins of the unscanned flops low
set tie_master [master $tie_cell]
set index 0
foreach inst $unscanned {
  set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
  set net [odb::dbNet_create $block scan_tie_${index}_lo]
  attach $tie LO $net
  attach $inst SCE $net
  attach $inst SCD $net
  place_beside $tie $inst
  incr index
}

# Enable the clock gates from scan_en and drop the ties that held them off
foreach gate $clock_gates {
  set old [pin_net $gate SCE]
  attach $gate SCE $scan_en
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[driver $old] getInst]
    if {[$tie getMaster] eq $tie_master} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}
puts "Clock gates enabled by scan_en: [llength $clock_gates]"

# Order the largest tree along the die, then splice each other tree in where it adds the least wire
set sizes [lsort -integer -decreasing -index 1 [lmap {tree insts} $trees {list $tree [llength $insts]}]]
set order [serpentine [dict get $trees [lindex $sizes 0 0]]]
foreach entry [lrange $sizes 1 end] {
  set run [serpentine [dict get $trees [lindex $entry 0]]]
  set best_cost inf
  set best_at 0
  set best_run $run
  foreach candidate [list $run [lreverse $run]] {
    set first [lindex $candidate 0]
    set last [lindex $candidate end]
    for {set at 0} {$at <= [llength $order]} {incr at} {
      set before [expr {$at > 0 ? [lindex $order [expr {$at - 1}]] : ""}]
      set after [expr {$at < [llength $order] ? [lindex $order $at] : ""}]
      set cost 0
      if {$before ne ""} {
        incr cost [distance $before $first]
      }
      if {$after ne ""} {
        incr cost [distance $last $after]
      }
      if {$before ne "" && $after ne ""} {
        incr cost [expr {-[distance $before $after]}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_at $at
        set best_run $candidate
      }
    }
  }
  set order [linsert $order $best_at {*}$best_run]
}

foreach inst $order {
  set tree_of([$inst getName]) [clock_tree [pin_net $inst CLK]]
}

# Take the named chain ends out of the order
if {[llength $chain_end_flops] != $chain_count} {
  utl::error FLW 34 "[llength $chain_end_flops] chain-end flops named for $chain_count chains"
}
set end_insts {}
foreach name $chain_end_flops {
  # The database keeps the brackets of a bus bit escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [lsearch -exact $order $inst] < 0} {
    utl::error FLW 35 "chain-end flop $name is not a scan flop of this netlist"
  }
  set at [lsearch -exact $order $inst]
  set order [lreplace $order $at $at]
  lappend end_insts $inst
}

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# Append the named ends, the nearest pair of chain and end first
set pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst $end_insts {
    lappend pairs [list [distance [lindex $chains $chain end] $inst] $chain [$inst getName] $inst]
  }
}
set ended {}
set used {}
foreach pair [lsort -integer -index 0 [lsort -index 2 [lsort -integer -index 1 $pairs]]] {
  lassign $pair cost chain name inst
  if {[dict exists $ended $chain] || $name in $used} {
    continue
  }
  dict set ended $chain $inst
  lappend used $name
}
set appended {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend appended [concat [lindex $chains $chain] [list [dict get $ended $chain]]]
}
set chains $appended

# Keep every synchronizer first stage off a chain end and off a lockup input by swapping it with the
# nearest earlier flop of its own tree. Its output would otherwise reach a port or a latch, which the
# crossing check takes for a second load on the first stage.
proc first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}
set fixed {}
foreach members $chains {
  for {set position 0} {$position < [llength $members]} {incr position} {
    set inst [lindex $members $position]
    set tree $tree_of([$inst getName])
    set next [lindex $members [expr {$position + 1}]]
    if {![first_stage $inst] || ($next ne "" && $tree_of([$next getName]) eq $tree)} {
      continue
    }
    set swap -1
    for {set earlier [expr {$position - 1}]} {$earlier >= 0} {incr earlier -1} {
      set other [lindex $members $earlier]
      if {$tree_of([$other getName]) ne $tree} {
        break
      }
      if {![first_stage $other]} {
        set swap $earlier
        break
      }
    }
    if {$swap < 0} {
      utl::error FLW 33 "no flop of the $tree tree can take the place of [$inst getName] ahead of a chain end or lockup"
    }
    set other [lindex $members $swap]
    set members [lreplace $members $swap $swap $inst]
    set members [lreplace $members $position $position $other]
  }
  lappend fixed $members
}
set chains $fixed

# Stitch each chain from scan_in to scan_out, with a lockup latch wherever the tree changes
set buffer_master [master $port_buffer_cell]
set lockup_master [master $lockup_cell]
set report [open $stage_dir/chains.rpt w]
set listing [open $stage_dir/chains.txt w]
puts $report [format "%-6s %7s %8s  %-20s %-s" chain length lockups trees "wire (um)"]
set lockup_total 0
set chain 0
foreach members $chains {
  set net [$block findNet "scan_in\[$chain\]"]
  set previous ""
  set lockups 0
  set wire 0
  set path {}
  foreach inst $members {
    set tree $tree_of([$inst getName])
    if {$previous ne ""} {
      incr wire [distance $previous $inst]
      set net [pin_net $previous Q]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_q_[$previous getName]]
        attach $previous Q $net
      }
      if {$tree_of([$previous getName]) ne $tree} {
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $block $lockup_master $name]
        attach $latch D $net
        attach $latch GATE_N [pin_net $previous CLK]
        set net [odb::dbNet_create $block ${name}_q]
        attach $latch Q $net
        place_beside $latch $previous
        puts $listing "$chain lockup $name $tree_of([$previous getName])"
        incr lockups
      }
    }
    attach $inst SCD $net
    attach $inst SCE $scan_en
    puts $listing "$chain flop [$inst getName] $tree"
    if {[lindex $path end] ne $tree} {
      lappend path $tree
    }
    set previous $inst
  }

  # Drive scan_out through a buffer beside the last flop, in place of its tie
  set out [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[$tie getMaster] eq $tie_master} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  attach $buffer A [pin_net $previous Q]
  attach $buffer X $out
  place_at_pin $buffer [$block findBTerm "scan_out\[$chain\]"]

  puts $report [format "%-6d %7d %8d  %-20s %.0f" $chain [llength $members] $lockups [join $path >] \
    [expr {double($wire) / $microns}]]
  puts "Chain $chain: [llength $members] flops, [join $path >], $lockups lockups"
  incr lockup_total $lockups
  incr chain
}
puts $report "lockups $lockup_total"
puts $report "unscanned [llength $unscanned]"
close $report
close $listing

# Put a buffer at each input port that meets logic. buffer_ports skips inputs under case analysis and the resets,
# so each one is inserted here, next to its pin. A source clock's gate (the first NAND of u_clkrst) and an inverter
# that only clocks falling-edge flops are clock stages, not logic: a buffer there would add a stage to every clock
# path from the port (0.46 ns from pll_clk at ss on r23's global route).
proc clock_stage {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^u_clkrst\.u_(pll|ref)_gate\.u_cell$} [$inst getName]]} {
    return 1
  }
  if {![string match *__inv_* [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    if {[[$load getMTerm] getSigType] ne "CLOCK"} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}
set port_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set logic [lmap iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__(clk)?buf_|__s?dlclkp_} $master] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [clock_stage $iterm]} continue
    set iterm
  }]
  if {[llength $logic] == 0} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK" || [string match *_clk [$bterm getName]]}]
  set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__buf_4"}]
  set buffer [odb::dbInst_create $block [master $cell] port_buffer_[regsub -all {[][]} [$bterm getName] _]]
  set inner [odb::dbNet_create $block [$buffer getName]_net]
  $inner setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  attach $buffer A $net
  attach $buffer X $inner
  place_at_pin $buffer $bterm
  lappend port_inputs [$bterm getName]
}
puts "Input port buffers: [llength $port_inputs] ([join $port_inputs { }])"

# Buffer scan_en and the port wires, then legalize the new cells. The functional constraints hold scan_en at 0,
# and the resizer leaves a constant net alone, so free it for the repair: unbuffered, its 10,500 loads would make
# the enable's edge far too slow for the tester and stall antenna repair on one net.
read_constraints high_rate
unset_case_analysis [get_ports scan_en]
set_dont_use [lmap pattern $dont_use_cells {get_lib_cells */$pattern}]
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_slack $stage_dir/slack.rpt high_rate
write_db $stage_dir/$design_top.odb
