# ulrx clock figures and timing model at one corner

source flow/setup.tcl
source flow/generated.tcl

read_spef $::env(SPEF_IN)
set mode $::env(MODE)
set corner [string map {sky130_fd_sc_hd__ {}} [file rootname [file tail $::env(SLOW_LIB)]]]

# Leave the clock ports undriven. write_timing_model counts a clock port's driving cell into every arc, so the
# top would see the block's hold a driver's delay better than it is.
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_on_port
proc ::sta::set_drive_cell_cmd {library cell port args} {
  set name [::sta::get_full_name $port]
  foreach clock [::sta::all_clocks] {
    foreach source [::sta::get_property $clock sources] {
      if {[::sta::get_full_name $source] eq $name} {
        puts "Clock port $name: no driving cell"
        return
      }
    }
  }
  ::sta::set_drive_cell_on_port $library $cell $port {*}$args
}

set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

source flow/clock_arrival.tcl

set report [open $::env(CLOCK_REPORT) w]
proc figure {args} {
  puts $::report [join $args " "]
  puts "FIGURE [join $args { }]"
}
figure mode $mode
figure corner $corner

# Collect the clock pins of the registers and SRAMs, each under the clocks that reach it
set macro_pins {}
foreach inst [macro_insts] {
  foreach pin_name {clk0 clk1} {
    lappend macro_pins [get_pins [$inst getName]/$pin_name]
  }
}
set sinks {}
set shared 0
foreach pin [concat [get_pins [all_registers -clock_pins]] $macro_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] > 1} {
    incr shared
  }
  foreach clock $clocks {
    dict lappend sinks $clock $pin
  }
}
figure sinks_with_several_clocks $shared

# Measure each clock at its sinks: earliest early and latest late rising edge, mean and spread. The clock
# multiplexer's own registers hang on pll_clk and ref_clk ahead of the gates, so they are counted apart.
proc measure {name label pins} {
  set early_times {}
  set late_times {}
  set means {}
  foreach pin $pins {
    set early [arrival $pin rise min]
    set late [arrival $pin rise max]
    if {$early eq "" || $late eq ""} {
      utl::error FLW 30 "no $name arrival at [get_full_name $pin]"
    }
    lappend early_times [list $early [get_full_name $pin]]
    lappend late_times [list $late [get_full_name $pin]]
    lappend means [expr {($early + $late) / 2}]
  }
  set early_times [lsort -real -index 0 $early_times]
  set late_times [lsort -real -index 0 $late_times]
  figure clock $name $label sinks [llength $pins]
  figure clock $name $label earliest [format %.3f [lindex $early_times 0 0]] [lindex $early_times 0 1]
  figure clock $name $label latest [format %.3f [lindex $late_times end 0]] [lindex $late_times end 1]
  figure clock $name $label mean [format %.3f [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
  figure clock $name $label skew [format %.3f [expr {[lindex $late_times end 0] - [lindex $late_times 0 0]}]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated] || ![dict exists $sinks $name]} {
    continue
  }
  set tree {}
  set multiplexer {}
  foreach pin [dict get $sinks $name] {
    if {[regexp {^u_clkrst\.(u_)?(pll|ref|reset_age)} [get_full_name $pin]]} {
      lappend multiplexer $pin
    } else {
      lappend tree $pin
    }
  }
  if {[llength $tree] > 0} {
    measure $name tree $tree
  }
  if {[llength $multiplexer] > 0} {
    measure $name multiplexer $multiplexer
  }
  set macro_count 0
  foreach pin $macro_pins {
    if {$pin in $tree} {
      incr macro_count
    }
  }
  if {$macro_count > 0} {
    measure $name sram [lmap pin $macro_pins {expr {$pin in $tree ? $pin : [continue]}}]
  }
}

# Shortest high and low phase at the SRAM clock pins: a late rise against an early fall and the reverse, as the
# clock report counts them, and the same from the mean of early and late
if {$mode ne "scan_shift"} {
  set period [get_property [lindex [get_property [lindex $macro_pins 0] clocks] 0] period]
  set phases {}
  foreach pin $macro_pins {
    set rise_early [arrival $pin rise min]
    set rise_late [arrival $pin rise max]
    set fall_early [arrival $pin fall min]
    set fall_late [arrival $pin fall max]
    set rise_mean [expr {($rise_early + $rise_late) / 2}]
    set fall_mean [expr {($fall_early + $fall_late) / 2}]
    set name [get_full_name $pin]
    dict lappend phases high [list [expr {$fall_early - $rise_late}] $name]
    dict lappend phases low [list [expr {$period + $rise_early - $fall_late}] $name]
    dict lappend phases high_mean [list [expr {$fall_mean - $rise_mean}] $name]
    dict lappend phases low_mean [list [expr {$period + $rise_mean - $fall_mean}] $name]
  }
  dict for {kind values} $phases {
    set shortest [lindex [lsort -real -index 0 $values] 0]
    figure sram_phase $kind [format %.3f [lindex $shortest 0]] [lindex $shortest 1]
  }
}

# The forwarded clock at its port, and the LLR outputs against it
if {$mode ne "scan_shift"} {
  figure llr_clk port [format %.3f [arrival llr_clk rise min]] [format %.3f [arrival llr_clk rise max]]
  set outputs [get_ports {llr_tvalid llr_tdata* llr_tlast llr_tuser*}]
  set early ""
  set late ""
  foreach port $outputs {
    foreach edge {rise fall} {
      set time [arrival [get_full_name $port] $edge min]
      if {$time ne "" && ($early eq "" || $time < $early)} {
        set early $time
      }
      set time [arrival [get_full_name $port] $edge max]
      if {$time ne "" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
  }
  figure llr_outputs arrival [format %.3f $early] [format %.3f $late]
  figure llr_outputs after_llr_clk [format %.3f [expr {$early - [arrival llr_clk rise max]}]] \
    [format %.3f [expr {$late - [arrival llr_clk rise min]}]]
}

# Worst slack of the paths through the ports, which is the margin the block leaves the chip
proc port_slack {label side args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    figure port_slack $label $side none
  } else {
    figure port_slack $label $side [format %.3f [expr {$worst * 1e9}]]
  }
}
set groups [list smp_in [get_ports {smp_tvalid smp_tdata* smp_tuser*}] smp_out [get_ports smp_tready] \
  apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
  apb_out [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}] \
  llr_in [get_ports llr_tready] llr_out [get_ports {llr_tvalid llr_tdata* llr_tlast llr_tuser*}] \
  scan_in [get_ports scan_in*] scan_out [get_ports scan_out*]]
foreach {label ports} $groups {
  set direction [expr {[string match *_in $label] ? "-from" : "-to"}]
  foreach side {max min} {
    port_slack $label $side $direction $ports
  }
}
figure setup_wns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]
figure hold_wns [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]]
close $report
prepend_generated $::env(CLOCK_REPORT) "#" "clock latency and skew of $mode at $corner on the routed block\
  (flow/handoff_timing.tcl)"

# Write the model of a functional mode. The forwarded clock is taken out first: on its own port the model would
# relate it to itself, and the top creates it on the block's pin from the model's arc.
if {[info exists ::env(LIB_OUT)]} {
  delete_generated_clock [get_clocks llr_clk]
  write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top $::env(LIB_OUT)

  # Say in the library what the model rests on
  set handle [open $::env(LIB_OUT)]
  set text [read $handle]
  close $handle
  set note "Generated by make views (flow/handoff_timing.tcl); do not edit.\
    $design_top in $mode at $corner from the routed block. The SRAM macros have typical views only, so\
    arcs and clock paths that reach them are estimates at this corner. Written with the block's derates set."
  if {[regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text] != 1} {
    utl::error FLW 31 "no comment line in $::env(LIB_OUT)"
  }
  set handle [open $::env(LIB_OUT) w]
  puts -nonewline $handle $text
  close $handle
  puts "Wrote $::env(LIB_OUT)"
}
