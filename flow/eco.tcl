# ulrx ECO on the final repair round's route

# Procedures and settings of the final repair round; FIX_STEP=eco runs none of its sessions
source flow/fix.tcl

# Time the route on its extracted wires at ss
set before [net_signatures]
time_on_wires $mode
report_corners "eco before"

# Find the SRAM outputs near their capacitance limit (the views' max_capacitance, 27.56 fF) with a 5% margin. The
# timer's own check (report_check_types -max_capacitance) passed over u_acc1.u_macro/dout1[23] at 28.2 fF in this
# session, where sign-off failed it at 28.16 fF, so each net's total is read from report_net.
set sram_output_limit [expr {0.02756 * 0.95}]
set over {}
set read 0
foreach inst [[block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    utl::teeStringBegin
    report_net -digits 5 [$net getName]
    set text [utl::teeStringEnd]
    if {![regexp {Total capacitance:\s+[0-9.]+-([0-9.]+)} $text -> total] &&
        ![regexp {Total capacitance:\s+([0-9.]+)} $text -> total]} {
      utl::error FLW 52 "eco: no total capacitance for [$net getName]"
    }
    incr read
    if {$total > $sram_output_limit} {
      lappend over "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "ECO: $read SRAM outputs read, [llength $over] over [format %.4f $sram_output_limit] pF: $over"

# Give each such driver a buffer beside it that takes every load, so that the driver sees only the short wire to it.
# In r21's first sign-off the SRAM output u_acc1.u_macro/dout1[23] drove 28.16 fF at ss (limit 27.56). The diodes go
# with the loads, whose gates they protect: in the second, a diode left 90 um away on u_fft_bank1.u_macro/dout1[0]
# raised that output to 31.63 fF.
if {[llength $over] > 0} {
  begin_changes
  set names [cell_names]
  foreach pin_name $over {
    set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 53 "eco: no cell for the pin $pin_name"
    }
    set driver [$inst findITerm [lindex [split $pin_name /] end]]
    set net [$driver getNet]
    driver_buffer $net $driver [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
  }
  end_changes [new_cells $names] $before eco
  check_supplies
}
set left [check_antennas -report_file $stage_dir/antenna.rpt]
if {$left > 0} {
  utl::error FLW 54 "eco: $left nets over the antenna rule after the ECO route"
}
write_db $::env(DB_OUT)
