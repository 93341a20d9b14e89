# ulrx parasitics of a routed database
#
# In a session of its own: extraction changes the wires that it reads (the router's patches go, and some segments
# come out non-orthogonal), and a detailed route in the same session then stops on them (DRT-1010).

source flow/setup.tcl

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
