# ulrx: every signal net routed
#
# A net without a global route is left unrouted by the detailed router without a violation (r13: 303 such nets after
# a clean route), so each route of the routed block ends with this check. Sourced by flow/route.tcl,
# flow/antenna.tcl and flow/fix.tcl.

# Signal nets with two pins or more and no wire after a detailed route
proc check_routed {tag} {
  set unrouted {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 24 "$tag: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
  }
  puts "$tag: every signal net has a wire"
}

# Violations in a detailed router's report
proc router_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
