# ulrx hand-off netlists, abstract and parasitics

source flow/setup.tcl
source flow/generated.tcl

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir/spef

# Write the netlists without physical cells and with supply pins
set physical_cells [concat $fill_cells $tap_cell sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 \
  sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12]
write_verilog -remove_cells $physical_cells $out_dir/$design_top.v
puts "Wrote $out_dir/$design_top.v"
write_verilog -include_pwr_gnd $out_dir/${design_top}_power.v
puts "Wrote $out_dir/${design_top}_power.v"

# Write the abstract, with every layer that the block uses blocked outside its pins
write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef
prepend_generated $out_dir/$design_top.lef "#" "abstract of the routed block (flow/handoff_layout.tcl)"
puts "Wrote $out_dir/$design_top.lef"

# Extract last, since extraction changes the wires in memory. The kit's OpenRCX rules hold one model, so each corner
# gets a copy of the same extraction under its own name.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $::env(CORNERS) {
  write_spef $out_dir/spef/${design_top}_$corner.spef
  puts "Wrote $out_dir/spef/${design_top}_$corner.spef (nominal extraction)"
}
