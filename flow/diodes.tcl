# ulrx diodes for the gates that break the antenna rule on routed wires
#
# Sourced by the antenna round (flow/antenna.tcl) and the final repair round (flow/fix.tcl).

# Diodes for each gate over the rule in check_antennas' report, as many as the kit's rule needs for the worst ratio
# with ratio_margin percent more, placed at the gate; the caller legalizes them. The kit's rule (sky130 tech LEF,
# side-area ratio on the metal layers) allows 400 without diffusion, and from 2,609 at 0.0225 um2 of diffusion
# linearly to 11,600 at 22.5 um2; a diode_2 has 0.4347 um2. repair_antennas, which does the same, stopped with a
# segmentation fault (in RepairAntennas::setDiodeLoc) on the r16 route, twice, and on r17's. A gate that needs more
# than the rule allows (an SRAM pin's 0.06 um2 on a long wire) gets none and is counted.
set diode_area 0.4347
proc diffusion_for {ratio} {
  return [expr {$ratio <= 400.0 ? 0.0 : 0.0225 + max(0.0, $ratio - 2609.0) * (22.5 - 0.0225) / (11600.0 - 2609.0)}]
}
proc place_diodes {report prefix ratio_margin} {
  global diode_area
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  # Worst violated ratio and the ratio that the net's diffusion already allows, for each gate pin
  set worst [dict create]
  set handle [open $report]
  set net {}
  set pin {}
  set ratio 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+) .*\(VIOLATED\)} $line -> required] && $pin ne {}} {
      set key [list $net $pin]
      if {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] < $ratio} {
        dict set worst $key [list $ratio $required]
      }
    }
  }
  close $handle
  set placed [dict create]
  set count 0
  set unmended {}
  dict for {key figures} $worst {
    lassign $key net_name pin_name
    lassign $figures ratio required
    set target [expr {$ratio * (1.0 + $ratio_margin / 100.0)}]
    if {$target > 11600.0} {
      lappend unmended $pin_name
      continue
    }
    set needed [expr {int(ceil(([diffusion_for $target] - [diffusion_for $required]) / $diode_area))}]
    set needed [expr {max(1, $needed)}]
    set net [[block] findNet $net_name]
    set inst [[block] findInst [join [lrange [split $pin_name /] 0 end-1] /]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 46 "diodes: $net_name or the cell of $pin_name is not in the database"
    }
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $needed} {incr k} {
      set diode [odb::dbInst_create [block] $diode_master ${prefix}_$count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr count
    }
    dict incr placed $net_name $needed
  }
  puts "Diodes: $count diodes on [dict size $placed] nets; [llength $unmended] gates need more than the rule allows: $unmended"
  return $placed
}

