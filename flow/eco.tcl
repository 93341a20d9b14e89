# ulrx repair round on the routed block
#
# One mode a session (ECO_MODE): the electrical limits, setup, and hold at the slow and fast corners, on parasitics
# extracted from the routed wires. New and resized cells are legalized with the others locked, the nets whose
# pins changed lose their wires, and the router connects them again.

source flow/setup.tcl

read_liberty $::env(FAST_LIB)
set sram_libs $::env(SRAM_LIBS)
define_scene slow -mode default -liberty [concat $::env(SLOW_LIB) $sram_libs]
define_scene fast -mode default -liberty [concat $::env(FAST_LIB) $sram_libs]

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
# The LLR port paths are timed against llr_clk, which the core tree forwards. With two corners in one session that
# clock's latency mixes them, so the outputs and the path from llr_tready show hold misses of up to 3.4 ns that do
# not exist at either corner alone; the repair would pad them and stop there. Leave them out of this repair; the
# clock report and sign-off time them one corner at a time.
set_false_path -hold -to [get_ports {llr_tvalid llr_tdata* llr_tlast llr_tuser*}]
set_false_path -hold -from [get_ports llr_tready]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
set_dont_use [lmap pattern $dont_use_cells {get_lib_cells */$pattern}]
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding

# Parasitics from the routed wires (flow/extract.tcl, in a session of its own), for both corners
read_spef -corner slow $::env(SPEF_IN)
read_spef -corner fast $::env(SPEF_IN)
report_slack $stage_dir/slack_before.rpt $mode
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $stage_dir/hold_before.rpt

# Each net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set result [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getOrient]@[join [$inst getLocation] ,]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

set before [net_pins]
set masters [dict create]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Take out the fill and the decap cells, which fill the rows, so that new cells find room next to their nets
remove_fillers
foreach inst [[block] getInsts] {
  if {[string match *__decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move
set locked {}
dict for {name master} $masters {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [[block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO: $touched nets rerouted"
# The trunk keeps its wires; a net that is routed again goes without the non-default rule, which stops the
# incremental global route with a heap underflow (GRT-0183)
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -end_incremental

set_thread_count 8
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 25 -verbose 1

# Diodes for the nets that break the antenna rule on their routed wires, and a route for the diodes
if {[repair_antennas -ratio_margin 10]} {
  detailed_route -output_drc $stage_dir/drc_antenna.rpt -droute_end_iter 25 -verbose 1
}
filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} $fill_cells]
global_connect
check_supplies
check_placement -verbose
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/$design_top.odb
