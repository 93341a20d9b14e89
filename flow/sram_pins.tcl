# ulrx: a buffer beside an SRAM input pin
#
# The SRAMs' LEF copies give each input pin 0.06 um2 of gate area, so a long wire into a pin breaks the antenna rule
# by a ratio that no diode mends (24,951 on met4 in r12, 26,218 in r15), and the antenna repair then stacks diodes on
# the net (up to 102 on one net in r15), which slows its edge past the slew limit. A buffer just outside the macro
# edge takes the long wire on its own gate, and its output diffusion protects the short stub into the pin.
# Sourced by flow/route.tcl, before the first global route.

# The pin as the timer names it
proc sram_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Put a buffer of the given cell on the pin alone, asked to stand offset um outside the nearest macro edge, level
# with the pin. The legalizer moves it to the nearest free site.
proc buffer_sram_pin {iterm cell offset buffer_name net_name} {
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set dbu [[block] getDbUnitsPerMicron]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set offset [expr {round($offset * $dbu)}]
  set distances [list [expr {$y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $y}] \
    [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $x}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set y [expr {[$macro_box yMin] - $offset}] }
    1 { set y [expr {[$macro_box yMax] + $offset}] }
    2 { set x [expr {[$macro_box xMin] - $offset}] }
    3 { set x [expr {[$macro_box xMax] + $offset}] }
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins [sram_pin_name $iterm]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer_name -net_name $net_name
}
