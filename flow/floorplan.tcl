# ulrx floorplan

source flow/setup.tcl

read_verilog $::env(FLOW)/synth/$design_top.v
link_design $design_top

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc find_macro {name} {
  foreach inst [macro_insts] {
    if {[lindex [split [$inst getName] .] 0] eq $name} {
      return $inst
    }
  }
  utl::error FLW 10 "no macro instance under $name"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Check that the macro rows fit the fixed core
foreach {row entries} $macro_rows {
  set width [expr {$macro_gap + 2.0 * $macro_edge_min}]
  set count 0
  foreach entry $entries {
    if {[string match u_* $entry]} {
      set width [expr {$width + [lindex [macro_size [find_macro $entry]] 0]}]
      incr count
    }
  }
  set width [expr {$width + ($count - 2) * $macro_channel}]
  if {$core_width < $width} {
    utl::error FLW 16 [format "the %s macro row needs %.1f um, and the core is %.1f um wide" $row $width $core_width]
  }
}

# Snap the core to whole sites and rows, and the margin likewise
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Put a top edge on the pitch and offset that routed cleanly past the SRAM pins, rounding toward the middle
proc top_edge {limit direction} {
  global macro_top_pitch macro_top_offset
  set steps [expr {($limit - $macro_top_offset) / $macro_top_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {$steps * $macro_top_pitch + $macro_top_offset}]
}

proc place_one {name x y orientation} {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-12s %-28s at (%.3f, %.3f) %s" $name [$inst getName] $x $y $orientation]
}

# Place the two macro rows, each as two groups around a gap at the middle of the core
set core_middle [expr {($core_x0 + $core_x1) / 2.0}]
set row_bottom {}
set row_top {}
set gap_left {}
set gap_right {}
foreach {row entries} $macro_rows {
  set split [lsearch $entries |]
  set west [lrange $entries 0 [expr {$split - 1}]]
  set east [lrange $entries [expr {$split + 1}] end]

  set height 0.0
  foreach {name orientation} [concat $west $east] {
    set height [expr {max($height, [lindex [macro_size [find_macro $name]] 1])}]
  }
  if {$row eq "north"} {
    set top [top_edge [expr {$core_y1 - $macro_edge_min}] down]
  } else {
    set top [top_edge [expr {$core_y0 + $macro_edge_min + $height}] up]
  }
  set bottom [expr {$top - $height}]
  dict set row_bottom $row $bottom
  dict set row_top $row $top

  # Fill westward from the gap's west edge, and eastward from its east edge
  set x [snap [expr {$core_middle - $macro_gap / 2.0}] $site_width]
  dict set gap_left $row $x
  foreach {orientation name} [lreverse $west] {
    set width [lindex [macro_size [find_macro $name]] 0]
    set x [expr {$x - $width}]
    place_one $name $x $bottom $orientation
    set x [expr {$x - $macro_channel}]
  }
  set x [snap [expr {$core_middle + $macro_gap / 2.0}] $site_width]
  dict set gap_right $row $x
  foreach {name orientation} $east {
    set width [lindex [macro_size [find_macro $name]] 0]
    place_one $name $x $bottom $orientation
    set x [expr {$x + $width + $macro_channel}]
  }
}

# Place the candidate RAM in the middle band, west of the middle
set band_bottom [dict get $row_top south]
set band_top [dict get $row_bottom north]
lassign $middle_macro name orientation
lassign [macro_size [find_macro $name]] width height
set x [snap [expr {$core_middle + $middle_macro_offset * $core_width - $width / 2.0}] $site_width]
set top [top_edge [expr {($band_bottom + $band_top + $height) / 2.0}] down]
place_one $name $x [expr {$top - $height}] $orientation

# Check that every macro is legal
set grid [[$db getTech] getManufacturingGrid]
set boxes {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 11 "macro $name is not placed"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      utl::error FLW 12 "macro $name is off the manufacturing grid ($x0, $y0)"
    }
  }
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    utl::error FLW 13 "macro $name ($x0 $y0 $x1 $y1) lies outside the core"
  }
  foreach {other other_box} $boxes {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      utl::error FLW 14 "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list $x0 $y0 $x1 $y1]
}

# Keep the global placer out of the channels between macros of a row. The blockages are soft, so repair
# buffers can still be legalized there, and global routing does not overflow at the channel mouths.
foreach inst [macro_insts] {
  set box [$inst getBBox]
  foreach other [macro_insts] {
    set other_box [$other getBBox]
    set channel [expr {[$other_box xMin] - [$box xMax]}]
    if {$channel > 0 && $channel <= round($macro_channel * $dbu) \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set blockage [odb::dbBlockage_create [block] [$box xMax] [expr {max([$box yMin], [$other_box yMin])}] \
        [$other_box xMin] [expr {min([$box yMax], [$other_box yMax])}]]
      $blockage setSoft
    }
  }
}

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by side
proc pins_matching {patterns taken} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] in $taken} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set band_low [expr {$band_bottom + $macro_edge_min}]
set band_high [expr {$band_top - $macro_edge_min}]
set regions [dict create \
  west  "left:[expr {$band_low}]-[expr {$band_high}]" \
  east  "right:[expr {$band_low}]-[expr {$band_high}]" \
  north "top:[dict get $gap_left north]-[dict get $gap_right north]" \
  south "bottom:[dict get $gap_left south]-[dict get $gap_right south]"]
set placed_pins {}
foreach {side patterns} $pin_sides {
  set names [pins_matching $patterns $placed_pins]
  lappend placed_pins {*}$names
  set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    utl::error FLW 15 "pin [$bterm getName] has no side"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

# Report the outline and the utilization it gives
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set handle [open $stage_dir/floorplan.rpt w]
puts $handle [format "die_um        %.2f x %.2f" $die_x1 $die_y1]
puts $handle [format "core_um       %.2f x %.2f at (%.2f, %.2f)" $core_width $core_height $core_x0 $core_y0]
puts $handle [format "aspect        %.3f" [expr {$core_width / $core_height}]]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle [format "utilization_pct %.2f" $utilization]
puts $handle [format "middle_band_um %.2f to %.2f" $band_bottom $band_top]
foreach {row} {north south} {
  puts $handle [format "gap_%s_um %.2f to %.2f" $row [dict get $gap_left $row] [dict get $gap_right $row]]
}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts $handle [format "macro %-22s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
report_design_area

write_db $stage_dir/$design_top.odb
