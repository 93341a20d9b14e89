# ulrx final repair round on the antenna round's route
#
# The antenna round routes the whole block a second time, and sign-off reads that route's wires, which differ from
# the first route's on which the round repaired: r17's sign-off missed hold by up to 0.041 ns (scan_shift at ff, on
# APB register hops), broke the slew limit on 33 pins at ss and the antenna rule on 27 nets. This round repairs them
# on the second route's own extracted wires and routes only what it changes, around every wire that stays.
#
#   FIX_STEP=extract  the routed wires extracted with each corner's rules
#   FIX_STEP=split  nets whose pins see a slow edge at ss on those wires split or buffered, and a route of what
#                   changed; the chain then extracts the new route again before the repairs below
#   FIX_STEP=ports  the clock arrival at the port registers brought back to where it was before the split, by the
#                   size of the balance delay cell above them, and a route of what changed; extracted again after
#   FIX_STEP=hold   hold in FIX_MODE at the corners FIX_CORNERS; each session appends its buffers to added_cells.txt
#   FIX_STEP=route  slew, setup and hold in FIX_MODE at FIX_CORNERS, a route of every net that the round changed,
#                   around the wires that stay, then rounds of diodes on the routed wires, each with a route of their nets
#
# A session holds one mode's constraints. The functional modes' generated clocks (the clock multiplexer) take the
# slow corner's latency at the others when several corners share a session: with ss, tt and ff loaded, high_rate read
# -3.994 ns of hold at ff where sign-off reads +0.018. Those modes therefore get a session for each corner.
# scan_shift, on scan_clk alone, read sign-off's figures to the picosecond with all three.

source flow/setup.tcl
source flow/routed.tcl
source flow/diodes.tcl

set step $::env(FIX_STEP)
set mode [expr {[info exists ::env(FIX_MODE)] ? $::env(FIX_MODE) : {}}]
set ::clock_tree_built 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
                 sky130_fd_sc_hd__decap_3}

# Hold margin at every corner. Only the changed nets are routed again, so the clock wires stay as sign-off reads them;
# the margin covers the new nets, which have no extracted wire when the repair sizes them.
set fix_hold_margin 0.05
# Setup margin of the repair at ss: the global route of r18's placement ended at -0.542 ns in high_rate on its own
# estimates, and the antenna round only sizes cells up
set fix_setup_margin 0.05
# Slew limit of the sign-off (0.75 ns) less this margin, in percent, for the repairs on the extracted wires
set fix_slew_margin 10
# Diode rounds on the routed wires, each with its own route; the ratio margin of each round's repair, in percent
set fix_antenna_rounds 3
set fix_antenna_margin 20
# Router iterations; the stage stops when a route leaves violations
set fix_route_iterations 64
# Routes tried again after DRT-1231 (a pin without access point, on nets that the round did not touch)
set fix_route_attempts 6

# Each corner's Liberty view and the kit's extraction rules that sign-off reads with it
set corner_views [dict create ss [list $::env(SLOW_LIB) max] tt [list $::env(TYP_LIB) nom] ff [list $::env(FAST_LIB) min]]
set fix_corners {}
foreach corner [expr {[info exists ::env(FIX_CORNERS)] ? $::env(FIX_CORNERS) : {}}] {
  if {![dict exists $corner_views $corner]} {
    utl::error FLW 45 "final repair: no corner $corner (ss, tt or ff)"
  }
  lappend fix_corners $corner {*}[dict get $corner_views $corner]
}

# The cut layers' resistances from the kit's technology LEF (the platform's copy has none), so that the extraction
# counts the vias
proc set_cut_resistances {} {
  set handle [open $::env(KIT_TECH_LEF)]
  set layer {}
  set type {}
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set type {}
    } elseif {[regexp {^\s+TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        utl::error FLW 40 "final repair: cut layer $layer of $::env(KIT_TECH_LEF) is not in the database"
      }
      $tech_layer setResistance $ohms
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    utl::error FLW 41 "final repair: no cut resistance read from $::env(KIT_TECH_LEF)"
  }
  puts "Final repair: resistances of $count cut layers set"
}

# Extract the routed wires with each corner's rules. The extraction rewrites the wires of the database that it reads
# (a route of that database stopped with DRT-1010, non-orthogonal wires, on 80 nets that no repair had touched), so
# it runs in a session of its own that writes no database.
proc extract_corners {} {
  global stage_dir corner_views
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  dict for {corner view} $corner_views {
    extract_parasitics -ext_model_file $::env(FIX_RULES).[lindex $view 1].calibre
    write_spef $stage_dir/$corner.spef
  }
}

# Time the block on those parasitics at the session's corners. Nets that an earlier session of the round changed or
# made have no parasitics, or parasitics that name a pin they have lost.
proc time_on_wires {mode} {
  global stage_dir fix_corners
  read_liberty $::env(TYP_LIB)
  read_liberty $::env(FAST_LIB)
  foreach {corner lib rules} $fix_corners {
    define_scene $corner -mode default -liberty [concat $lib $::env(SRAM_LIBS)]
  }
  foreach {corner lib rules} $fix_corners {
    read_spef -corner $corner $stage_dir/$corner.spef
  }
  read_constraints $mode
  set_propagated_clock [all_clocks]
  set_dont_use [lmap pattern $::dont_use_cells {get_lib_cells */$pattern}]
}

proc report_corners {tag} {
  foreach {corner lib rules} $::fix_corners {
    set scene [sta::find_scene $corner]
    puts [format "Final repair %s: %s setup %.3f ns, hold %.3f ns" $tag $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Connections of every net (pin, cell master and place), to find afterwards the nets whose wires no longer fit
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
proc write_signatures {file signatures} {
  set handle [open $file w]
  dict for {name pins} $signatures {
    puts $handle [list $name $pins]
  }
  close $handle
}
proc read_signatures {file} {
  set signatures [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set signatures {*}$line
    }
  }
  close $handle
  return $signatures
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
proc new_cells {names} {
  set found {}
  foreach inst [[block] getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc remove_fill {} {
  set removed 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in [concat $::decap_cells $::fill_cells]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Violations in a report of drt::check_drc, less the li1 NS Metal markers that it puts inside the kit's cells on every
# routed database (8 on r24's antenna round, which the router reports clean); li1 is no routing layer here, and the
# sign-off DRC judges the cells. Returns the count and the markers set aside.
proc checker_violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set counted 0
  set aside 0
  foreach {all type layer} [regexp -all -inline -line {^violation type: ([^\n]*)\n[^\n]*\n[^\n]* on Layer (\S+)} $text] {
    if {$type eq "NS Metal" && $layer eq "li1"} {
      incr aside
    } else {
      incr counted
    }
  }
  if {$counted + $aside != [regexp -all -line {^violation type:} $text]} {
    utl::error FLW 63 "a marker in $report was not read"
  }
  return [list $counted $aside]
}

# Detailed route of what has no wire or lost it, around the wires that stay. A route can stop with DRT-1231 on a pin
# whose cell the round did not touch (r16's trials): the wires of every net of that cell then come off and the route
# runs again.
proc route_changes {tag} {
  global stage_dir fix_route_iterations fix_route_attempts
  set_thread_count 12
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $stage_dir/drc_$tag.rpt -droute_end_iter $fix_route_iterations \
      -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt >= $fix_route_attempts} {
      utl::error FLW 42 "final repair: detailed route $tag failed: $message"
    }
    foreach {line pin} $pins {
      # The database escapes the brackets of bus bits in a name; a message may not
      set name [join [lrange [split $pin /] 0 end-1] /]
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[block] findInst [regsub -all {\\?([][])} $name {\\\1}]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 43 "final repair: no cell for the pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "Final repair: route $tag attempt $attempt stopped at $pin (DRT-1231); wires of its cell's nets off"
    }
  }
  set_thread_count $::env(NUM_THREADS)
  set violations [router_violations $stage_dir/drc_$tag.rpt]
  if {$attempt > 1} {
    # A route that ran again in this session reports the first attempt's markers with its own (r24: 570 and 129
    # violations in the split session's report, none from the router in a fresh session on the same database), so
    # the database is checked in a session of its own
    write_db $stage_dir/route_check.odb
    set input $::env(INPUT_DB)
    set ::env(INPUT_DB) $stage_dir/route_check.odb
    set ::env(CHECK_DRC) $stage_dir/drc_${tag}_check.rpt
    file delete $::env(CHECK_DRC)
    set status [catch {exec openroad -no_init -no_splash -threads 12 -exit flow/route_check.tcl \
      > $stage_dir/route_check_$tag.log 2>@1} message]
    set ::env(INPUT_DB) $input
    file delete $stage_dir/route_check.odb
    if {$status || ![file exists $::env(CHECK_DRC)]} {
      utl::error FLW 62 "final repair: the route check of $tag did not run: $message"
    }
    lassign [checker_violations $::env(CHECK_DRC)] checked aside
    puts "Final repair: route $tag ran $attempt times; $violations violations in its own report, $checked in a\
      fresh check ($aside li1 NS Metal markers in cells set aside)"
    set violations $checked
  }
  if {$violations > 0} {
    write_db $stage_dir/failed.odb
    utl::error FLW 44 "final repair: detailed route $tag left $violations violations"
  }
  check_routed "Final repair route $tag"
}

# Nets whose connections changed since the signatures were taken lose their wires, so that the router routes them
# again on the incremental global route
proc take_changed_wires {before} {
  set after [net_signatures]
  set taken 0
  set changed {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    lappend changed $name
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "Final repair: [llength $changed] nets changed, wires taken off $taken of them"
  return $changed
}

# Nets of two pins or more among the named ones that have no global route
proc nets_without_guides {names} {
  set found {}
  foreach name $names {
    set net [[block] findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      lappend found $name
    }
  }
  return $found
}

# The same net made anew under its name, with every pin. An incremental global route passes over a net that an
# earlier session made and whose pins are connected again, but routes a new one: the first run of the split session
# ended with net22184 (the high_rate hold session's buffer at ff into a scan_shift hold buffer) without a wire,
# while 91 of the 198 changed nets were routed again.
proc renew_net {name} {
  set net [[block] findNet $name]
  set renewed [odb::dbNet_create [block] ${name}_renewed]
  $renewed setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $renewed
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $renewed
  }
  odb::dbNet_destroy $net
  $renewed rename $name
}

# Legalize the given cells alone, every other cell LOCKED.
# A given cell that is FIRM (the clock tree's own cells, fixed by the hold stage) is set PLACED for the legalization
# and FIRM again after it, since the legalizer moves no FIRM cell: the first final repair round of r22 left four
# resized balance delay cells overlapping their neighbours (DPL-0033).
proc legalize_cells {cells} {
  set firm {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  if {[llength $firm] > 0} {
    puts "Final repair: [llength $firm] FIRM cells legalized with the changed cells"
  }
}

# A data net of one to three loads that stays slow: a buffer takes the loads. Behind a strong buffer it goes halfway
# along, between the driver and the loads' middle: r17 signed off 9 pins over the limit at the SRAM input buffers, at
# the end of long wires from buf_16 drivers, which the slew repair leaves as they are, since its own estimate of those
# wires is shorter. Behind any other cell it goes beside the driver, which could not drive half the wire: in r22 an
# a22oi_1 drove 105.9 fF at ss (limit 55.86 fF) to a buffer placed 54 um away.
set fix_wire_buffer sky130_fd_sc_hd__buf_8
proc wire_buffer {net driver loads} {
  set load_pins {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[sta::is_clock $pin]} {
      puts "Final repair: slow net [$net getName] drives clock pins, left"
      return 0
    }
    lappend load_pins $pin
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set dbu [expr {double([[block] getDbUnitsPerMicron])}]
  set x [expr {$driver_x / $dbu}]
  set y [expr {$driver_y / $dbu}]
  if {[regexp {__buf_(8|12|16)$} [[[$driver getInst] getMaster] getName]]} {
    set x [expr {(($driver_x + [::tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0) / $dbu}]
    set y [expr {(($driver_y + [::tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0) / $dbu}]
  }
  insert_buffer -buffer_cell $::fix_wire_buffer -load_pins $load_pins -location [list $x $y] \
    -buffer_name fix_${::step}_wire_$::buffer_count -net_name fix_${::step}_wire_${::buffer_count}_net
  puts "Final repair: [$net getName] buffered at ([format %.1f $x], [format %.1f $y]) for [llength $loads] loads"
  incr ::buffer_count
  return 1
}

# Buffer each gate pin over the rule in an antenna report, except clock pins; returns the nets that lose their wires.
# The buffer's own output net has no wire yet.
set fix_antenna_buffer sky130_fd_sc_hd__buf_8
proc buffer_antenna_gates {report prefix} {
  set pins [dict create]
  set handle [open $report]
  set net {}
  set pin {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {\(VIOLATED\)} $line] && $pin ne {}} {
      dict set pins $pin $net
    }
  }
  close $handle
  set nets {}
  set count 0
  dict for {pin_name net_name} $pins {
    set inst [[block] findInst [join [lrange [split $pin_name /] 0 end-1] /]]
    if {$inst eq "NULL"} {
      utl::error FLW 50 "antenna buffer: the cell of $pin_name is not in the database"
    }
    set pin [get_pins "[$inst getName]/[lindex [split $pin_name /] end]"]
    if {[sta::is_clock $pin]} {
      puts "Final repair: antenna gate $pin_name is a clock pin, left"
      continue
    }
    set dbu [expr {double([[block] getDbUnitsPerMicron])}]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::fix_antenna_buffer -load_pins [list $pin] -location [list [expr {$x / $dbu}] \
      [expr {$y / $dbu}]] -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    puts "Final repair: antenna gate $pin_name on $net_name buffered"
    lappend nets $net_name
    incr count
  }
  return $nets
}

# Loads of a net other than antenna diodes, which sit at the gates that they protect
proc gate_loads {loads} {
  return [lmap iterm $loads {expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
}

# Nets whose input pins see an edge slower than the limit
proc slow_nets {limit} {
  set slow [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        # The database's name, whose bus-bit brackets are escaped where the timer's are not
        dict set slow [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  return [dict keys $slow]
}
# In the route session, a data net of one to three loads whose input pins see a slow edge gets a buffer on its wire
# (above). Nets with more loads, and clock nets, are listed and left: r18's first run of this round split such nets
# there by a copy of their driver on the same input, and the copies of four leaf parents and a trunk tap moved the
# clock arrival of their halves on estimated wires (hold -0.530 ns at ss in the session, -0.083 ns at ff at
# sign-off, port-register skew 0.517 ns), while the two split data nets left their drivers' shared input nets slow
# (1.18 and 1.35 ns). The split session ahead of the hold sessions handles them now, on a route that is extracted
# before any hold repair.
proc repair_slow_nets {limit} {
  set buffered 0
  foreach name [slow_nets $limit] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 47 "final repair: slow net $name is not in the database"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Final repair: slow net $name has no driving cell, left"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    if {[llength [gate_loads $loads]] >= 4} {
      puts "Final repair: slow net $name has [llength [gate_loads $loads]] loads besides diodes, left"
      continue
    }
    if {[wire_buffer $net $driver $loads]} {
      incr buffered
    }
  }
  return $buffered
}
set buffer_count 0

# Start of a change to the routed block: fill off, and an incremental global route that takes up every net whose
# connections change from here on
proc begin_changes {} {
  puts "Final repair: [remove_fill] decap and filler cells removed"
  foreach {layer adjustment} {met1 0.4 met2 0.25 met3 0.1 met4 0.05 met5 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# End of a change: the changed cells legalized alone, the changed nets' wires off, their global and detailed route
# around every wire that stays, fill again
proc end_changes {changed before tag} {
  global stage_dir decap_cells fill_cells
  legalize_cells $changed
  check_placement -verbose
  set changed_nets [take_changed_wires $before]
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_$tag.rpt
  set missing [nets_without_guides $changed_nets]
  if {[llength $missing] > 0} {
    puts "Final repair: [llength $missing] changed nets without a global route, made anew: $missing"
    global_route -start_incremental
    foreach name $missing {
      renew_net $name
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion_${tag}_renewed.rpt
    set missing [nets_without_guides $missing]
    if {[llength $missing] > 0} {
      utl::error FLW 48 "final repair: [llength $missing] changed nets have no global route: $missing"
    }
  }
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  route_changes $tag
}

# Estimated capacitance of a part of a net, in pF: the half perimeter of the box around the part and its driver at
# fix_wire_cap, and the part's input pins
set fix_wire_cap 0.00017
proc to_um {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}
proc part_load {driver_x driver_y part} {
  set xs [list $driver_x]
  set ys [list $driver_y]
  set pins 0.0
  foreach item $part {
    lassign $item iterm x y cap
    lappend xs $x
    lappend ys $y
    set pins [expr {$pins + $cap}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
                  [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span * $::fix_wire_cap + $pins}]
}

# Split a slow clock net in two by a copy of its driver on the same input, placed at the driver. Each diode stays
# with the load nearest to it, which it protects; the loads are cut in two along x or y where the larger estimated
# load of the two parts is least. A clock net's slow edge comes from its driver's load (r18: clk_tap_5/X, a
# clkbuf_16, 0.941 ns at the driver and 0.949 ns at the farthest pin for 0.63 pF, 0.54 pF of it wire), so halving the
# load halves the edge; both halves keep the driver's input and place, so that their arrival moves alike, and the
# hold sessions after the new route's extraction see where it moved.
proc split_clock_net {net driver loads} {
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input [$inst findITerm A]
  if {![regexp {__(clk)?buf_[0-9]+$} [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "Final repair: slow clock net [$net getName] has no buffer for a driver ([$master getName]), left"
    return 0
  }
  set gates {}
  set diodes {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set item [list $iterm [to_um $x] [to_um $y] [get_property [$pin liberty_port] capacitance]]
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes $item
    } else {
      lappend gates $item
    }
  }
  if {[llength $gates] < 2} {
    puts "Final repair: slow clock net [$net getName] has [llength $gates] load besides diodes, left"
    return 0
  }
  # Each gate with its diodes
  set members [dict create]
  foreach diode $diodes {
    lassign $diode iterm x y
    set nearest {}
    set best 1e30
    foreach gate $gates {
      set distance [expr {abs([lindex $gate 1] - $x) + abs([lindex $gate 2] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [lindex $gate 0]
      }
    }
    dict lappend members $nearest $diode
  }
  set items {}
  foreach gate $gates {
    set group [list $gate]
    if {[dict exists $members [lindex $gate 0]]} {
      lappend group {*}[dict get $members [lindex $gate 0]]
    }
    lappend items [list $group [lindex $gate 1] [lindex $gate 2]]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [to_um $driver_x]
  set driver_y [to_um $driver_y]
  set best {}
  set best_load 1e30
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $items]
    for {set k 1} {$k < [llength $sorted]} {incr k} {
      set first [concat {*}[lmap item [lrange $sorted 0 [expr {$k - 1}]] {lindex $item 0}]]
      set second [concat {*}[lmap item [lrange $sorted $k end] {lindex $item 0}]]
      set load [expr {max([part_load $driver_x $driver_y $first], [part_load $driver_x $driver_y $second])}]
      if {$load < $best_load} {
        set best_load $load
        set best [list $first $second]
      }
    }
  }
  set whole [part_load $driver_x $driver_y [concat {*}[lmap item $items {lindex $item 0}]]]
  set name [$inst getName]_split
  set copy [odb::dbInst_create [block] $master $name]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [$input getNet]
  set part_net [odb::dbNet_create [block] [$net getName]_split]
  $part_net setSigType [$net getSigType]
  [$copy findITerm [[$driver getMTerm] getName]] connect $part_net
  foreach item [lindex $best 1] {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $part_net
  }
  puts [format "Final repair: clock net %s split, %d and %d pins on %s and %s, estimated %.3f and %.3f pF of %.3f" \
    [$net getName] [llength [lindex $best 0]] [llength [lindex $best 1]] [$inst getName] $name \
    [part_load $driver_x $driver_y [lindex $best 0]] [part_load $driver_x $driver_y [lindex $best 1]] $whole]
  return 1
}

# A data net of four loads or more that stays slow: a buffer beside its driver takes every load. Diodes do not count
# as loads here: r19's first run buffered net16703 at its driver for its one buf_4 and four diodes 943 um away, and
# the buf_8 left 0.869 ns at them. r18 signed off
# u_regs.settings_data[16] at 0.794 ns, a nor2_8 (the largest nor2) driving five loads.
set fix_driver_buffer sky130_fd_sc_hd__buf_8
proc driver_buffer {net driver loads} {
  set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $::fix_driver_buffer -load_pins $load_pins -location [list [to_um $x] [to_um $y]] \
    -buffer_name fix_${::step}_drive_$::buffer_count -net_name fix_${::step}_drive_${::buffer_count}_net
  puts "Final repair: [$net getName] buffered at its driver for [llength $loads] loads"
  incr ::buffer_count
  return 1
}

# Registers at the ports: the start points of the paths to the output ports, and the registers whose data pins the
# input ports reach (clocks aside), each as its clock pin
proc port_register_clock_pins {} {
  set found [dict create]
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port] && [sta::is_clock $pin]} {
      dict set found [get_full_name $pin] 1
    }
  }
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "D"} {
      set clock_pin [get_pins -quiet "[get_full_name [$pin instance]]/CLK"]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $found]
}
proc write_port_arrivals {file} {
  set handle [open $file w]
  foreach name [port_register_clock_pins] {
    puts $handle [list $name [get_property [get_pins $name] arrival_max_rise]]
  }
  close $handle
}

# The balance delay cell nearest above a clock pin (flow/balance.tcl names them clk_delay_*), or NULL
proc delay_cell_above {iterm} {
  for {set level 0} {$level < 12} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match clk_delay_* [$inst getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# The split of a clock net takes load off its driver and so brings the clock earlier to every register below it
# (r19: the 35 port registers below clk_tap_5_net came 0.434 ns earlier at ss, and in the run without this step
# sign-off's port-register skew at pll_clk was 0.641 ns, over its 0.5 ns; worst 0.482 ns in r18). Registers at ports
# whose arrival moved by more than fix_port_shift get the size of the balance delay cell above them that brings
# their mean arrival closest to where it was before the split.
set fix_port_shift 0.03
set fix_port_delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1}
proc restore_port_arrivals {file} {
  set handle [open $file]
  set before [dict create]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set before {*}$line
    }
  }
  close $handle
  if {[dict size $before] == 0} {
    utl::error FLW 49 "final repair: no port register arrivals in $file"
  }
  # Moved registers, gathered under their delay cells
  set cells [dict create]
  set unmatched 0
  dict for {name arrival} $before {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr unmatched
      continue
    }
    set shift [expr {$arrival - [get_property $pin arrival_max_rise]}]
    if {abs($shift) <= $::fix_port_shift} {
      continue
    }
    set cell [delay_cell_above [sta::sta_to_db_pin $pin]]
    if {$cell eq "NULL"} {
      puts [format "Final repair: port register %s moved by %.3f ns, no delay cell above it" $name [expr {-$shift}]]
      continue
    }
    dict lappend cells [$cell getName] [list $pin $arrival]
  }
  set resized {}
  dict for {cell_name pins} $cells {
    set inst [[block] findInst $cell_name]
    set old [[$inst getMaster] getName]
    set best $old
    set best_error 1e30
    set start_error 0
    foreach candidate [concat [list $old] $::fix_port_delay_cells] {
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$candidate] 0]
      set error 0.0
      foreach item $pins {
        lassign $item pin arrival
        set error [expr {$error + [get_property $pin arrival_max_rise] - $arrival}]
      }
      set error [expr {abs($error / [llength $pins])}]
      if {$candidate eq $old} {
        set start_error $error
      }
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$best] 0]
    if {$best ne $old} {
      lappend resized $inst
    }
    puts [format "Final repair: %d port registers below %s, mean move %.3f ns as %s, %.3f ns as %s" \
      [llength $pins] $cell_name $start_error $old $best_error $best]
  }
  puts "Final repair: [llength $resized] delay cells resized for the port registers; $unmatched registers not found"
  return $resized
}

# Every net whose input pins see an edge slower than the limit: clock nets split (above), data nets buffered at the
# driver (four loads or more) or on the wire (one to three)
proc split_slow_nets {limit} {
  set counts [dict create clock 0 driver 0 wire 0 left 0]
  foreach name [slow_nets $limit] {
    set net [[block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Final repair: slow net $name has no driving cell, left"
      dict incr counts left
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    set out [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[sta::is_clock $out]} {
      set kind clock
      set done [split_clock_net $net $driver $loads]
    } elseif {[llength [gate_loads $loads]] >= 4} {
      set kind driver
      set done [driver_buffer $net $driver $loads]
    } else {
      set kind wire
      set done [wire_buffer $net $driver $loads]
    }
    dict incr counts [expr {$done ? $kind : "left"}]
  }
  return $counts
}

switch $step {
  extract {
    # The nets as the antenna round left them, for the route session
    write_signatures $stage_dir/nets_before.txt [net_signatures]
    extract_corners
    close [open $stage_dir/added_cells.txt w]
  }
  split {
    set before [read_signatures $stage_dir/nets_before.txt]
    time_on_wires $mode
    report_corners "$mode before"
    begin_changes
    set names [cell_names]
    set limit [expr {0.75 * (1.0 - $fix_slew_margin / 100.0)}]
    write_port_arrivals $stage_dir/port_arrivals.txt
    set counts [split_slow_nets $limit]
    puts "Final repair: slow nets at [format %.3f $limit] ns: [dict get $counts clock] clock nets split,\
      [dict get $counts driver] data nets buffered at the driver, [dict get $counts wire] on the wire,\
      [dict get $counts left] left"
    end_changes [new_cells $names] $before split
    check_supplies
    write_db $::env(DB_OUT)
  }
  ports {
    set before [read_signatures $stage_dir/nets_before.txt]
    time_on_wires $mode
    report_corners "$mode before"
    begin_changes
    end_changes [restore_port_arrivals $stage_dir/port_arrivals.txt] $before ports
    check_supplies
    write_db $::env(DB_OUT)
  }
  hold {
    time_on_wires $mode
    report_corners "$mode before"
    set names [cell_names]
    repair_timing -hold -hold_margin $fix_hold_margin
    report_corners "$mode after"
    set added [new_cells $names]
    set handle [open $stage_dir/added_cells.txt a]
    foreach inst $added {
      puts $handle [$inst getName]
    }
    close $handle
    puts "Final repair: $mode hold at $::env(FIX_CORNERS), [llength $added] buffers added"
    write_db $::env(DB_OUT)
  }
  route {
    set before [read_signatures $stage_dir/nets_before.txt]
    set handle [open $stage_dir/added_cells.txt]
    set earlier_cells [lmap name [split [string trim [read $handle]] \n] {[block] findInst $name}]
    close $handle
    time_on_wires $mode
    report_corners "$mode before"
    begin_changes
    # The buffers of the hold sessions are connected again, so that the router sees their nets change
    foreach inst $earlier_cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    set names [cell_names]
    set masters [dict create]
    foreach inst [[block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # Slew first, so that the setup and hold repairs see the new buffers
    set limit [expr {0.75 * (1.0 - $fix_slew_margin / 100.0)}]
    # No repair_design here: the nets that it changes lose their extracted parasitics, and it sized its new
    # buffers on wire-load models (EST-0027): in r18's first run of this round five of them drove 105 to 244 fF, over
    # their cells' limits, with up to 3.29 ns of slew at ss and -1.451 ns of setup behind them
    puts "Final repair: [repair_slow_nets $limit] slow nets buffered on the wire"
    report_corners "$mode electrical"
    repair_timing -setup -setup_margin $fix_setup_margin -repair_tns 100
    report_corners "$mode setup"
    repair_timing -hold -hold_margin $fix_hold_margin
    report_corners "$mode hold"
    set changed $earlier_cells
    foreach inst [[block] getInsts] {
      if {![dict exists $names [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend changed $inst
      }
    }
    puts "Final repair: [llength $changed] cells added or resized"
    end_changes $changed $before changes

    # Diodes on the routed wires for the nets still over the rule (flow/diodes.tcl; repair_antennas stopped with a
    # segmentation fault in RepairAntennas::setDiodeLoc on this route), each round with a route of the nets that
    # take them: those nets lose their wires, since the router does not reach a new pin on a net that keeps its wire
    # (r16's trials: 122 of 148 diodes left untouched by any wire of their nets after a clean route)
    for {set round 1} {$round <= $fix_antenna_rounds} {incr round} {
      set antennas [check_antennas -report_file $stage_dir/antenna_$round.rpt]
      puts "Final repair: antenna round $round, $antennas nets over the rule"
      if {$antennas == 0} {
        break
      }
      remove_fill
      set names [cell_names]
      global_route -start_incremental
      set nets [place_diodes $stage_dir/antenna_$round.rpt fix_diode_$round $fix_antenna_margin]
      legalize_cells [new_cells $names]
      set taken 0
      foreach name [dict keys $nets] {
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr taken
        }
      }
      puts "Final repair: antenna round $round, wires taken off $taken nets"
      global_route -end_incremental -congestion_report_file $stage_dir/congestion_antenna_$round.rpt
      filler_placement [concat $decap_cells $fill_cells]
      global_connect
      route_changes antenna_$round
    }

    # A gate that the diode rounds leave over the rule gets a buffer beside it, whose larger gate takes the long
    # wire. In r21's first run the met1 piece into u_demod.u_llr.ro_addr[6]_reg/SCD stayed at a side-area ratio of
    # 1145 (limit 400) through all three rounds, since the router reached their diodes on another layer.
    set left [check_antennas -report_file $stage_dir/antenna_buffer.rpt]
    if {$left > 0} {
      remove_fill
      set names [cell_names]
      global_route -start_incremental
      set nets [buffer_antenna_gates $stage_dir/antenna_buffer.rpt fix_antenna_buffer]
      legalize_cells [new_cells $names]
      foreach name $nets {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 51 "antenna buffer: net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental -congestion_report_file $stage_dir/congestion_antenna_buffer.rpt
      filler_placement [concat $decap_cells $fill_cells]
      global_connect
      route_changes antenna_buffer
    }
    check_supplies
    set left [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "Final repair: $left nets over the antenna rule at the end"
    write_db $::env(DB_OUT)
  }
}
