# ulrx ECO on the final repair round's route

# Procedures and settings of the final repair round; FIX_STEP=eco runs none of its sessions
source flow/fix.tcl

# Check the session's corners and wires
set loaded [lmap {corner lib rules} $fix_corners {set corner}]
foreach corner {ss tt ff} {
  if {$corner ni $loaded} {
    utl::error FLW 55 "eco: corner $corner not loaded (FIX_CORNERS is $::env(FIX_CORNERS))"
  }
  if {![file exists $stage_dir/$corner.spef] || [file size $stage_dir/$corner.spef] == 0} {
    utl::error FLW 56 "eco: no extracted wires for $corner in $stage_dir/$corner.spef"
  }
}

# Time the route on its extracted wires at ss, tt and ff
set before [net_signatures]
time_on_wires $mode
report_corners "eco before"

# Read each corner's pin limits from its Liberty files: the pin's own max_transition and max_capacitance, or the
# library's default_max_transition
proc read_limits {files} {
  set limits [dict create]
  foreach file $files {
    set handle [open $file]
    set default {}
    set cell {}
    set pin {}
    set count 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin {}
        dict set limits $cell {} max_transition $default
        incr count
      } elseif {$cell ne {} && [regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        dict set limits $cell $pin max_transition [dict get $limits $cell {} max_transition]
      } elseif {$pin ne {} && [regexp {^\s*(max_transition|max_capacitance)\s*:\s*([0-9.eE+-]+)} $line -> key value]} {
        dict set limits $cell $pin $key $value
      }
    }
    close $handle
    if {$count == 0 || $default eq {}} {
      utl::error FLW 57 "eco: no cells or no default_max_transition read from $file"
    }
  }
  return $limits
}

# Limit of a pin from those tables, in ns or pF; a bus bit takes its bus's limit
proc pin_limit {limits cell pin key} {
  foreach name [list $pin [regsub {\[[0-9]+\]$} $pin {}]] {
    if {[dict exists $limits $cell $name $key]} {
      return [dict get $limits $cell $name $key]
    }
  }
  utl::error FLW 58 "eco: no $key for $cell/$pin in the Liberty files"
}

set corner_limits [dict create]
foreach {corner lib rules} $fix_corners {
  dict set corner_limits $corner [read_limits [concat $lib $::env(SRAM_LIBS)]]
}

# Pins within eco_margin of their limit are mended. The SDC's 0.75 ns holds where the Liberty limit is looser. The
# SRAM outputs keep the views' 27.56 fF, which the timer's own check passed over in r21 (28.2 fF where sign-off
# failed it at 28.16), so every limit here is read from the Liberty text and every figure from the net.
set eco_margin 0.05
set design_slew_limit 0.75
set sram_output_limit 0.02756

# Limit of a cell pin at a corner: max_transition or max_capacitance
proc corner_limit {corner inst mterm key} {
  global corner_limits design_slew_limit sram_output_limit
  set cell [[$inst getMaster] getName]
  if {$key eq "max_capacitance" && [[$inst getMaster] isBlock]} {
    return $sram_output_limit
  }
  set limit [pin_limit [dict get $corner_limits $corner] $cell [$mterm getName] $key]
  if {$key eq "max_transition"} {
    set limit [expr {min($limit, $design_slew_limit)}]
  }
  return $limit
}

# Worst slew of a pin over the loaded corners, in ns
proc pin_slew {pin} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [expr {max($slew, 1e9 * [$vertex slew $rf max])}]
    }
  }
  return $slew
}

# Near-limit figures of one net's driver and pins: a list of {kind corner pin value limit}
proc net_findings {net} {
  global fix_corners eco_margin
  set findings {}
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    utl::error FLW 59 "eco: net [$net getName] is not in the timer"
  }
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    set name "[$inst getName]/[$mterm getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 60 "eco: pin $name is not in the timer"
    }
    set slew [pin_slew $pin]
    set worst_limit 1e30
    foreach {corner lib rules} $fix_corners {
      set worst_limit [expr {min($worst_limit, [corner_limit $corner $inst $mterm max_transition])}]
    }
    if {$slew > (1.0 - $eco_margin) * $worst_limit} {
      lappend findings [list slew all $name $slew $worst_limit]
    }
  }
  if {$driver eq "NULL"} {
    return $findings
  }
  set inst [$driver getInst]
  set mterm [$driver getMTerm]
  set name "[$inst getName]/[$mterm getName]"
  foreach {corner lib rules} $fix_corners {
    set scene [sta::find_scene $corner]
    if {[$net getWire] ne "NULL" && [$sta_net wire_capacitance $scene max] <= 0.0} {
      utl::error FLW 61 "eco: routed net [$net getName] has no extracted wire at $corner"
    }
    set total [expr {1e12 * [$sta_net capacitance $scene max]}]
    set limit [corner_limit $corner $inst $mterm max_capacitance]
    if {$total > (1.0 - $eco_margin) * $limit} {
      lappend findings [list capacitance $corner $name $total $limit]
    }
  }
  return $findings
}

# Signal nets of the block with their findings
proc all_findings {} {
  set found [dict create]
  set ::pins_read 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
      continue
    }
    incr ::pins_read [llength [$net getITerms]]
    set findings [net_findings $net]
    if {[llength $findings] > 0} {
      dict set found [$net getName] $findings
    }
  }
  return $found
}

# Print the counts by corner and kind
proc report_findings {tag found} {
  set counts [dict create]
  dict for {name findings} $found {
    foreach finding $findings {
      lassign $finding kind corner pin value limit
      dict incr counts "$kind $corner"
      puts [format "ECO %s: %s %s %s %.4f of %.4f on %s" $tag $kind $corner $pin $value $limit $name]
    }
  }
  puts "ECO $tag: $::pins_read pins read on signal nets, [dict size $found] nets near a limit,\
    by kind and corner: [lsort -stride 2 -index 0 $counts]"
}

set found [all_findings]
report_findings before $found

# Stronger sizes of the same cell: the kit's names differ only in the drive suffix
proc stronger_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> size] || $size <= $drive} {
        continue
      }
      if {[llength [lmap pattern $::dont_use_cells {expr {[string match $pattern $name] ? 1 : [continue]}}]] == 0} {
        lappend sizes [list $size $name]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $sizes] {lindex $item 1}]
}

# Mend each net: the driver a size up while that clears every finding, else a buffer at the driver that takes every
# load. A resized driver that still leaves a finding goes back to its own size before it is buffered.
if {[dict size $found] > 0} {
  begin_changes
  set names [cell_names]
  set resized {}
  set actions [dict create resized 0 buffered 0 left 0]
  dict for {name findings} $found {
    set net [[block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ECO: $name is driven by a port, left"
      dict incr actions left
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set sizes {}
    } else {
      set sizes [stronger_sizes $master]
    }
    set done 0
    foreach size $sizes {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$size] 0]
      if {[llength [net_findings $net]] == 0} {
        puts "ECO: $name mended by [$master getName] to $size at [$inst getName]"
        lappend resized $inst
        dict incr actions resized
        set done 1
        break
      }
    }
    if {$done} {
      continue
    }
    if {[llength $sizes] > 0} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
    }
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    if {[sta::is_clock $pin]} {
      puts "ECO: $name is a clock net with no stronger size that clears it, left"
      dict incr actions left
      continue
    }
    driver_buffer $net $driver [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    dict incr actions buffered
  }
  puts "ECO: [dict get $actions resized] drivers sized up, [dict get $actions buffered] buffered at the driver,\
    [dict get $actions left] left"
  end_changes [concat [new_cells $names] $resized] $before eco
  check_supplies
}

set left [check_antennas -report_file $stage_dir/antenna.rpt]
if {$left > 0} {
  utl::error FLW 54 "eco: $left nets over the antenna rule after the ECO route"
}
write_db $::env(DB_OUT)
