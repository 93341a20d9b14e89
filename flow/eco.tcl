# ulrx ECO on the final repair round's route

# Procedures and settings of the final repair round; FIX_STEP=eco runs none of its sessions
source flow/fix.tcl

# Time the route on its extracted wires
set before [net_signatures]
time_on_wires $mode
report_corners "eco before"

# Read each output pin's capacitance limit from the Liberty views of the three corners and keep the smallest
proc read_capacitance_limits {files} {
  set limits [dict create]
  foreach file $files {
    set handle [open $file]
    set cell {}
    set pin {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        set pin {}
      } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)} $line -> pin]} {
      } elseif {$pin ne {} && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set key $cell/$pin
        if {![dict exists $limits $key] || $value < [dict get $limits $key]} {
          dict set limits $key $value
        }
      }
    }
    close $handle
  }
  if {[dict size $limits] == 0} {
    utl::error FLW 55 "eco: no capacitance limit in $files"
  }
  return $limits
}

# Total capacitance of a net on the loaded parasitics, from report_net
proc net_capacitance {net} {
  utl::teeStringBegin
  report_net -digits 5 [$net getName]
  set text [utl::teeStringEnd]
  if {![regexp {Total capacitance:\s+[0-9.]+-([0-9.]+)} $text -> total] &&
      ![regexp {Total capacitance:\s+([0-9.]+)} $text -> total]} {
    utl::error FLW 52 "eco: no total capacitance for [$net getName]"
  }
  return $total
}

# Mend every driver within this margin of its limits, so that the sign-off's extraction, which differs a little from
# this session's, still finds it inside them
set eco_margin 0.05
set capacitance_limits [read_capacitance_limits [concat $::env(SLOW_LIB) $::env(TYP_LIB) $::env(FAST_LIB) \
  $::env(SRAM_LIBS)]]
set slew_limit [expr {0.75 * (1.0 - $eco_margin)}]

# Find the drivers near their capacitance limit. The timer's own check (report_check_types -max_capacitance) passed
# over u_acc1.u_macro/dout1[23] at 28.2 fF in r21's session, where sign-off failed it at 28.16 fF, so each net's
# total is read from report_net. The session's wires are those of ss, the largest of the three corners, and each
# pin's limit is the smallest of the three corners.
set near [dict create]
set read 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set key "[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]"
  if {![dict exists $capacitance_limits $key]} {
    regsub {\[[0-9]+\]$} $key {} key
  }
  if {![dict exists $capacitance_limits $key]} {
    utl::error FLW 56 "eco: no capacitance limit for $key, the driver of [$net getName]"
  }
  set limit [dict get $capacitance_limits $key]
  set total [net_capacitance $net]
  incr read
  if {$total > $limit * (1.0 - $eco_margin)} {
    dict set near [$net getName] [format "capacitance %.4f of %.4f pF" $total $limit]
  }
}
set capacitance_count [dict size $near]

# Add the nets whose input pins see an edge near the slew limit
foreach name [slow_nets $slew_limit] {
  if {![dict exists $near $name]} {
    dict set near $name [format "slew over %.3f ns" $slew_limit]
  }
}
puts "ECO: $read driven nets read, $capacitance_count near their capacitance limit,\
  [expr {[dict size $near] - $capacitance_count}] more near the slew limit"

# Give each such net a buffer beside its driver that takes every load, so that the driver sees only the short wire to
# it. r22 signed off _083405_/Y (a22oi_1) at 105.9 fF against 55.86 fF at ss: the final repair round had put its
# buffer halfway along the wire, and the route to it ran long. A net that a strong buffer already drives gets its
# buffer halfway along the wire instead, since a second buffer beside the first adds nothing. The diodes go with the
# loads, whose gates they protect: in r21 a diode left 90 um away on u_fft_bank1.u_macro/dout1[0] raised that SRAM
# output to 31.63 fF. Clock nets are listed and left to the tree.
set mended [dict create driver 0 wire 0 clock 0]
if {[dict size $near] > 0} {
  begin_changes
  set names [cell_names]
  dict for {name reason} $near {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 53 "eco: net $name is not in the database"
    }
    set driver [$net getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {![[$driver getInst] isBlock] && [sta::is_clock $driver_pin]} {
      puts "ECO: clock net $name ($reason), left"
      dict incr mended clock
    } elseif {[regexp {__buf_(8|12|16)$} $master]} {
      puts "ECO: $name ($reason), driven by $master, buffered on the wire"
      wire_buffer $net $driver $loads
      dict incr mended wire
    } else {
      puts "ECO: $name ($reason), driven by $master, buffered at the driver"
      driver_buffer $net $driver $loads
      dict incr mended driver
    }
  }
  end_changes [new_cells $names] $before eco
  check_supplies
}
puts "ECO: [dict get $mended driver] nets buffered at the driver, [dict get $mended wire] on the wire,\
  [dict get $mended clock] clock nets left"
set left [check_antennas -report_file $stage_dir/antenna.rpt]
if {$left > 0} {
  utl::error FLW 54 "eco: $left nets over the antenna rule after the ECO route"
}
write_db $::env(DB_OUT)
