# ulrx clock tree

source flow/setup.tcl

# Add the fast corner for hold repair
read_liberty $::env(FAST_LIB)
set sram_libs $::env(SRAM_LIBS)
define_scene slow -mode default -liberty [concat $::env(SLOW_LIB) $sram_libs]
define_scene fast -mode default -liberty [concat $::env(FAST_LIB) $sram_libs]

read_constraints high_rate
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layers {met3 met4 met5}
source flow/balance.tcl
set_dont_use [lmap pattern $dont_use_cells {get_lib_cells */$pattern}]
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Find the middle band between the macro rows
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set band_bottom [um [$core yMin]]
set band_top [um [$core yMax]]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[um [$box yMax]] < $core_middle_y} {
    set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
  }
  if {[um [$box yMin]] > $core_middle_y} {
    set band_top [expr {min($band_top, [um [$box yMin]])}]
  }
}
puts [format "Clock band %.1f to %.1f um" $band_bottom $band_top]

# Clear the strips between the macro rows and the core edge. Cells placed there can only reach the band around
# the macros, which overflows global routing, so move them out before the tree is built. Each strip is blocked
# over the whole width of the core, the gaps included: write-data registers that the placer left in the strip
# below the clock gap sent their nets along the strip under the next macro, and global routing detoured them by up
# to 2 mm.
set strip_limit [dbu 50.0]
set strip_blockages {}
set bottom_edge [$core yMax]
set top_edge [$core yMin]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < $strip_limit} {
    set bottom_edge [expr {min($bottom_edge, [$box yMin])}]
  }
  if {[$core yMax] - [$box yMax] < $strip_limit} {
    set top_edge [expr {max($top_edge, [$box yMax])}]
  }
}
if {$bottom_edge < [$core yMax]} {
  lappend strip_blockages [odb::dbBlockage_create [block] [$core xMin] [$core yMin] [$core xMax] $bottom_edge]
}
if {$top_edge > [$core yMin]} {
  lappend strip_blockages [odb::dbBlockage_create [block] [$core xMin] $top_edge [$core xMax] [$core yMax]]
}

# Clear the narrow channels between neighbouring macros of a row too, from the core edge to the far side of the
# row. Every net to the port-0 pins that face the core edge passes there; logic in a channel's mouth made global
# routing detour such nets by up to 2 mm.
set channel_limit [dbu 100.0]
set rows [dict create]
foreach inst [macro_insts] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
dict for {row_y insts} $rows {
  set boxes [lsort -integer -index 0 [lmap inst $insts {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] left_x0 left_y0 left_x1 left_y1
    lassign [lindex $boxes $index] right_x0 right_y0 right_x1 right_y1
    if {$right_x0 - $left_x1 >= $channel_limit || $right_x0 <= $left_x1} {
      continue
    }
    if {$left_y0 - [$core yMin] < $strip_limit} {
      lappend strip_blockages [odb::dbBlockage_create [block] $left_x1 [$core yMin] $right_x0 $left_y1]
    } elseif {[$core yMax] - $left_y1 < $strip_limit} {
      lappend strip_blockages [odb::dbBlockage_create [block] $left_x1 $left_y0 $right_x0 [$core yMax]]
    }
  }
}
puts "Strip and channel blockages: [llength $strip_blockages]"
detailed_placement -max_displacement {1000 400}

# Repair the nets that the moved cells stretched
estimate_parasitics -placement
repair_design

# Give the scan multiplexer its own root net. The old net keeps the llr_clk port and every core sink.
set mux_pin [[[block] findInst u_clkrst.u_core_scan_mux.u_out] findITerm Y]
set port_net [$mux_pin getNet]
set root_net [odb::dbNet_create [block] clk_core]
$root_net setSigType CLOCK
$mux_pin disconnect
$mux_pin connect $root_net
lassign [$mux_pin getAvgXY] found mux_x mux_y

# Cut a list of {item x y} into a number of compact parts of nearly equal size: strips along y, then along x
proc cut {items parts} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set rows [expr {max(1, min($parts, round(sqrt($parts * $height / $width))))}]
  set items [lsort -real -index 2 $items]
  set result {}
  set start 0
  for {set row 0} {$row < $rows} {incr row} {
    set row_parts [expr {($parts * ($row + 1)) / $rows - ($parts * $row) / $rows}]
    set end [expr {round([llength $items] * double(($parts * ($row + 1)) / $rows) / $parts)}]
    set strip [lsort -real -index 1 [lrange $items $start [expr {$end - 1}]]]
    set start $end
    for {set part 0} {$part < $row_parts} {incr part} {
      set first [expr {round([llength $strip] * double($part) / $row_parts)}]
      set last [expr {round([llength $strip] * double($part + 1) / $row_parts) - 1}]
      set chunk [lrange $strip $first $last]
      if {[llength $chunk] > 0} {
        lappend result $chunk
      }
    }
  }
  return $result
}

proc centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Estimate the load on a driver at the centre of items: pins and a rectilinear spanning tree at clock-layer
# capacitance
set wire_cap 0.00016
proc part_load {items pin_cap} {
  lassign [centre $items] x y
  set nodes [concat [list [list {} $x $y]] $items]
  set reached [list [lindex $nodes 0]]
  set waiting [lrange $nodes 1 end]
  set length 0.0
  while {[llength $waiting] > 0} {
    set best Inf
    set best_index 0
    set index 0
    foreach node $waiting {
      foreach done $reached {
        set distance [expr {abs([lindex $node 1] - [lindex $done 1]) + abs([lindex $node 2] - [lindex $done 2])}]
        if {$distance < $best} {
          set best $distance
          set best_index $index
        }
      }
      incr index
    }
    set length [expr {$length + $best}]
    lappend reached [lindex $waiting $best_index]
    set waiting [lreplace $waiting $best_index $best_index]
  }
  return [expr {$length * $::wire_cap + [llength $items] * $pin_cap}]
}

# Cut items into the fewest compact parts of at most count items whose driver sees at most the load limit (pF)
proc compact_parts {items count limit pin_cap} {
  if {[llength $items] == 0} {
    return {}
  }
  set result {}
  foreach part [cut $items [expr {max(1, int(ceil([llength $items] / double($count))))}]] {
    if {[llength $part] == 1 || ([llength $part] <= $count && [part_load $part $pin_cap] <= $limit)} {
      lappend result $part
      continue
    }
    set halves [cut $part 2]
    if {[llength $halves] < 2} {
      set middle [expr {[llength $part] / 2}]
      set halves [list [lrange $part 0 [expr {$middle - 1}]] [lrange $part $middle end]]
    }
    foreach half $halves {
      lappend result {*}[compact_parts $half $count $limit $pin_cap]
    }
  }
  return $result
}

# Place a clock buffer and give it an output net; the input is connected later where it is still open
set tree_master [[ord::get_db] findMaster $cts_root_buffer]
set trunk_nets {}
proc tree_buffer {name level x y input} {
  global tree_master trunk_nets
  set inst [odb::dbInst_create [block] $tree_master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  if {$level ne "leaf"} {
    lappend trunk_nets $net
  }
  return [list $inst $net [list $x $y]]
}

proc move_sinks {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc drive {loads net} {
  foreach load $loads {
    set what [lindex $load 0]
    if {[lindex $what 0] eq "pin"} {
      set iterm [lindex $what 1]
      $iterm disconnect
      $iterm connect $net
    } else {
      [[lindex $what 1] findITerm A] connect $net
    }
  }
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm [um $x] [um $y]]
    }
  }
  return $pins
}

# Copy a clock gate onto the same enable, test enable and clock nets, with an output net of its own
proc clone_gate {gate name x y} {
  set clone [odb::dbInst_create [block] [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
      continue
    }
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set net [odb::dbNet_create [block] ${name}_gclk]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  $clone setLocation [dbu $x] [dbu $y]
  $clone setPlacementStatus PLACED
  return $clone
}

# Put a buffer at the centre of each part, connect the part to its output and number the buffers from a counter
proc buffer_parts {parts name level counter connect} {
  upvar $counter index
  set made {}
  foreach part $parts {
    lassign [tree_buffer ${name}_$index $level {*}[centre $part] ""] inst net where
    $connect $part $net
    lappend made [list [list buffer $inst] {*}$where]
    incr index
  }
  return $made
}

# Sinks of one tree: registers, SRAM pins and clock gates on the tree's root net
proc tree_sinks {net} {
  set free {}
  set gates {}
  set srams {}
  foreach item [input_pins $net] {
    set inst [[lindex $item 0] getInst]
    if {[$inst isBlock]} {
      lappend srams $item
    } elseif {[string match *clkp_* [[$inst getMaster] getName]]} {
      lappend gates $item
    } else {
      lappend free $item
    }
  }
  return [list $free $gates $srams]
}

# Build one tree below a root pin. Every sink sits the same number of stages below the root: a spoke beside the root
# and its repeaters, a region buffer, a tap, a point (a clock gate or a buffer in its place) and a leaf beside the
# sinks. Each stage's load is bounded by its estimate; a gate whose leaves exceed a point's load is copied, one copy
# for each part of its leaves.
set sink_cap 0.0017
set buffer_cap 0.0075
set gate_cap 0.0046
set leaf_size 24
set leaf_load 0.07
set point_size 10
set point_load 0.10
set tap_size 8
set tap_load 0.15
set region_size 8
set region_load 0.25
# A spoke of 2,512 um on one clkbuf_16 gave a 0.945 ns edge at ss (limit 0.75), so spokes past 2 mm get repeaters
set spoke_reach 2000.0
set sram_clearance 12.0
set gate_copies 0
proc build_tree {prefix tap_prefix region_prefix net root_x} {
  global sink_cap buffer_cap gate_cap leaf_size leaf_load point_size point_load tap_size tap_load region_size \
    region_load spoke_reach sram_clearance upper_nets gate_copies
  lassign [tree_sinks $net] free gates srams
  set index 0
  set points {}

  # Leaves of the free registers, gathered on points
  set leaves [buffer_parts [compact_parts $free $leaf_size $leaf_load $sink_cap] ${prefix}_leaf leaf index move_sinks]
  set point_index 0
  set points [buffer_parts [compact_parts $leaves $point_size $point_load $buffer_cap] ${prefix}_point point \
    point_index drive]

  # Each SRAM clock pin on a leaf outside the macro, the leaves of one macro on a point
  set by_macro [dict create]
  foreach item $srams {
    lassign $item iterm x y
    set box [[$iterm getInst] getBBox]
    set sides [list [list [expr {$x - [um [$box xMin]]}] [expr {[um [$box xMin]] - $sram_clearance}] $y] \
                    [list [expr {[um [$box xMax]] - $x}] [expr {[um [$box xMax]] + $sram_clearance}] $y] \
                    [list [expr {$y - [um [$box yMin]]}] $x [expr {[um [$box yMin]] - $sram_clearance}]] \
                    [list [expr {[um [$box yMax]] - $y}] $x [expr {[um [$box yMax]] + $sram_clearance}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
    lassign [tree_buffer ${prefix}_leaf_$index leaf $x $y ""] inst leaf_net where
    move_sinks [list $item] $leaf_net
    dict lappend by_macro [[$iterm getInst] getName] [list [list buffer $inst] {*}$where]
    incr index
  }
  dict for {macro macro_leaves} $by_macro {
    lassign [tree_buffer ${prefix}_point_$point_index point {*}[centre $macro_leaves] ""] inst point_net where
    drive $macro_leaves $point_net
    lappend points [list [list buffer $inst] {*}$where]
    incr point_index
  }

  # Leaves of each gate; the gate and its copies move to the middle of their leaves
  set copied 0
  foreach gate $gates {
    set gate_inst [[lindex $gate 0] getInst]
    set gated_net [[$gate_inst findITerm GCLK] getNet]
    set gate_leaves [buffer_parts [compact_parts [input_pins $gated_net] $leaf_size $leaf_load $sink_cap] \
      ${prefix}_leaf leaf index move_sinks]
    set copy 0
    foreach part [compact_parts $gate_leaves $point_size $point_load $buffer_cap] {
      lassign [centre $part] x y
      if {$copy == 0} {
        set inst $gate_inst
        $inst setLocation [dbu $x] [dbu $y]
        set output $gated_net
      } else {
        set inst [clone_gate $gate_inst [$gate_inst getName]_copy_$copy $x $y]
        set output [[$inst findITerm GCLK] getNet]
        incr copied
      }
      drive $part $output
      lappend points [list [list pin [$inst findITerm CLK]] $x $y]
      incr copy
    }
  }
  incr gate_copies $copied

  # Taps over the points, regions over the taps
  set tap_index 0
  set taps [buffer_parts [compact_parts $points $tap_size $tap_load $buffer_cap] $tap_prefix tap tap_index drive]
  set region_index 0
  set regions {}
  foreach part [compact_parts $taps $region_size $region_load $buffer_cap] {
    lassign [centre $part] x y
    set side [expr {$x < $root_x ? "west" : "east"}]
    lassign [tree_buffer ${region_prefix}_${side}_$region_index region $x $y ""] inst region_net where
    drive $part $region_net
    lappend upper_nets $region_net
    lappend regions [list $inst $x $y]
    incr region_index
  }

  puts "Clock $prefix: $index leaves, $point_index points, [llength $gates] gates with $copied copies, $tap_index taps,\
    $region_index regions"
  return $regions
}

# Repeaters on each spoke: enough for the farthest region of the core at the spoke reach
proc spoke_repeaters {regions root_x root_y} {
  set farthest 0.0
  foreach region $regions {
    set farthest [expr {max($farthest, abs([lindex $region 1] - $root_x) + abs([lindex $region 2] - $root_y))}]
  }
  return [expr {max(0, int(ceil($farthest / $::spoke_reach)) - 1)}]
}

# One spoke from beside the root to each region, cut by repeaters into equal steps. Every spoke of every tree has
# the same number of repeaters, so that all sinks sit at the same depth. The multiplexer drives the spokes through
# roots beside it, at most root_size spokes each: in the first trial its nand2_4 drove 35 spokes directly (0.32 pF,
# a 1.43 ns edge and 1.14 ns of delay).
set root_size 10
proc build_spokes {prefix net root_x root_y regions repeaters} {
  global upper_nets root_size
  set roots {}
  for {set index 0} {$index < int(ceil([llength $regions] / double($root_size)))} {incr index} {
    lassign [tree_buffer ${prefix}_root_$index spoke [expr {$root_x + 6.0 * $index}] [expr {$root_y + 6.0}] $net] \
      inst root_net
    lappend upper_nets $root_net
    lappend roots $root_net
  }
  set spoke_index 0
  foreach region $regions {
    lassign $region region_inst x y
    set start_x [expr {$root_x + 6.0 * $spoke_index}]
    set start_y [expr {$root_y + 16.0}]
    set root_net [lindex $roots [expr {$spoke_index * [llength $roots] / [llength $regions]}]]
    lassign [tree_buffer ${prefix}_spoke_$spoke_index spoke $start_x $start_y $root_net] inst spoke_net
    lappend upper_nets $spoke_net
    for {set step 1} {$step <= $repeaters} {incr step} {
      set share [expr {double($step) / ($repeaters + 1)}]
      lassign [tree_buffer ${prefix}_spoke_${spoke_index}_$step spoke [expr {$start_x + ($x - $start_x) * $share}] \
        [expr {$start_y + ($y - $start_y) * $share}] $spoke_net] inst spoke_net
      lappend upper_nets $spoke_net
    }
    [$region_inst findITerm A] connect $spoke_net
    incr spoke_index
  }
  puts "Clock $prefix: [llength $roots] roots, $spoke_index spokes of $repeaters repeaters"
}

# Core tree from the scan multiplexer's own root net; the old net keeps the llr_clk port
set upper_nets {}
foreach pin [input_pins $port_net] {
  [lindex $pin 0] disconnect
  [lindex $pin 0] connect $root_net
}
set core_regions [build_tree clk_core clk_tap clk_trunk $root_net [um $mux_x]]
set repeaters [spoke_repeaters $core_regions [um $mux_x] [um $mux_y]]
build_spokes clk_core $root_net [um $mux_x] [um $mux_y] $core_regions $repeaters

# Sample and APB trees from their scan multiplexers, as deep as the core's
foreach {domain mux} {smp u_clkrst.u_smp_scan_mux.u_out apb u_clkrst.u_apb_scan_mux.u_out} {
  set mux_pin [[[block] findInst $mux] findITerm Y]
  set domain_net [$mux_pin getNet]
  set source_net [odb::dbNet_create [block] clk_${domain}_root]
  $source_net setSigType CLOCK
  $mux_pin disconnect
  $mux_pin connect $source_net
  foreach pin [input_pins $domain_net] {
    [lindex $pin 0] disconnect
    [lindex $pin 0] connect $source_net
  }
  lassign [$mux_pin getAvgXY] found x y
  set regions [build_tree clk_$domain clk_${domain}_tap clk_${domain}_region $source_net [um $x]]
  build_spokes clk_$domain $source_net [um $x] [um $y] $regions $repeaters
  lappend upper_nets $source_net
}
puts "Clock gates copied: $gate_copies"

# Route the spokes and regions at double spacing on met4 and met5
create_ndr -name clock_trunk -width {met4 0.3 met5 1.6} -spacing {met4 0.6 met5 3.2}
foreach net [concat [list $root_net] $upper_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalize the leaves, then balance the gates and groups below each tap on placement estimates
detailed_placement -max_displacement {1000 400}
set_propagated_clock [all_clocks]
balance_clock {estimate_parasitics -placement}

# Line the sample and APB trees up with the core for the tester. In scan_shift scan_clk drives all three trees
# through the same multiplexer cells, and each tree is balanced from its own multiplexer, so one pad at each domain's
# root, ahead of its spokes and shared by all its points, brings the domain to the core's latency. Each tree is timed
# from its multiplexer's functional input in high_rate, since the scan_shift constraints cannot be read before the
# high_rate ones in one session.
proc tree_latest {mux} {
  set start [late_arrival $mux.u_pick0/A]
  set queue [list [[[[block] findInst $mux.u_out] findITerm Y] getNet]]
  set latest 0.0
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
      } elseif {[regexp {clkbuf|clkdlybuf|clkinv} $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[string match *clkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        set latest [expr {max($latest, [late_arrival [iterm_name $iterm]] - $start)}]
      }
    }
  }
  return $latest
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set core_latest [tree_latest u_clkrst.u_core_scan_mux]
lassign $balance_cells coarse coarse_step fine fine_step
foreach domain {smp apb} {
  set short [expr {$core_latest - [tree_latest u_clkrst.u_${domain}_scan_mux]}]
  set coarse_count [expr {max(0, int(floor($short / $coarse_step)))}]
  set fine_count [expr {max(0, int(round(($short - $coarse_count * $coarse_step) / $fine_step)))}]
  set mux_inst [[block] findInst u_clkrst.u_${domain}_scan_mux.u_out]
  set spokes {}
  foreach iterm [[[$mux_inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend spokes [iterm_name $iterm]
    }
  }
  lassign [$mux_inst getLocation] x y
  for {set index 0} {$index < $coarse_count + $fine_count} {incr index} {
    set name [clock_delay_name]
    insert_buffer -buffer_cell [expr {$index < $coarse_count ? $coarse : $fine}] -load_pins $spokes \
      -location [list [um $x] [expr {[um $y] + 10.0}]] -buffer_name $name -net_name ${name}_net
  }
  puts [format "Clock %s root pad: %.3f ns short of the core, %d coarse and %d fine delay cells" $domain $short \
    $coarse_count $fine_count]
}

# Keep the non-default rule on the trunk alone. A delay cell put on a trunk net passes the rule to its own net.
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni [concat [list $root_net] $upper_nets]} {
    $net setNonDefaultRule NULL
  }
}

# Drive llr_clk from a buffer beside the leaf that clocks the LLR output registers, fed one stage above that leaf
# so that the port edge comes slightly ahead of the registers and the outputs keep their hold margin at the fast
# corner.
set llr_register [[[[block] findBTerm llr_tvalid] getNet] getFirstOutput]
while {![string match *df* [[[$llr_register getInst] getMaster] getName]]} {
  set llr_register [[[[$llr_register getInst] findITerm A] getNet] getFirstOutput]
}
set llr_leaf [[[[$llr_register getInst] findITerm CLK] getNet] getFirstOutput]
set leaf_inst [$llr_leaf getInst]
set leaf_pin [expr {[string match *clkp_* [[$leaf_inst getMaster] getName]] ? "CLK" : "A"}]
set parent_inst [[[[$leaf_inst findITerm $leaf_pin] getNet] getFirstOutput] getInst]
set parent_pin [expr {[string match *clkp_* [[$parent_inst getMaster] getName]] ? "CLK" : "A"}]
set leaf_input [[$parent_inst findITerm $parent_pin] getNet]
set port_driver [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] llr_clk_driver]
$port_driver setLocation {*}[$leaf_inst getLocation]
$port_driver setPlacementStatus PLACED
[$port_driver findITerm A] connect $leaf_input
[$port_driver findITerm X] connect $port_net
puts "llr_clk driven beside [$leaf_inst getName] ([[$leaf_inst getMaster] getName])"

# Bring the estimates up to date with the driver that odb added, or the resizer stops (EST-0104)
estimate_parasitics -placement

# The clock multiplexer's own registers on the pll_clk and ref_clk sides hang on the ports. Give them a buffer, so
# that a tree stands between each port and its registers.
foreach port {pll_clk ref_clk} {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *__*df* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $pins] > 0} {
    set location [list [um [expr {$sum_x / [llength $pins]}]] [um [expr {$sum_y / [llength $pins]}]]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pins -location $location \
      -buffer_name clk_${port}_regs -net_name clk_${port}_regs_net
    puts "$port: [llength $pins] registers behind clk_${port}_regs"
  }
}

# Legalize the tree
detailed_placement -max_displacement {1000 400}
foreach net $trunk_nets {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints high_rate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $stage_dir/slack_tree.rpt high_rate

# Repair setup, then hold at both corners. The hold margin is wider than placement's (config.tcl): with 0.05 ns, the
# first global route of r17's second trial read 0.000 ns at ff on a scan hop in the APB registers
# (u_regs.shadow[478]_reg/SCD), where r16's read +0.018 ns and signed off at +0.015 ns.
set tree_hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement -max_displacement {1000 400}

# Drop the strip blockages, which would fail the row check around the taps in the strips
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

global_connect
check_supplies

# With both corners loaded, the llr_clk latency mixes them and the output hold figure here is far too low. The
# clock report gives hold one corner at a time.
estimate_parasitics -placement
report_slack $stage_dir/slack.rpt high_rate
report_clock_latency -clocks pll_clk > $stage_dir/latency.rpt
write_db $stage_dir/$design_top.odb
