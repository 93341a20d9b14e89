# ulrx synthesis

yosys -import
source flow/config.tcl

set out $::env(STAGE_DIR)
set slow_lib $::env(SLOW_LIB)
set sram_libs $::env(SRAM_LIBS)
set units_only [expr {$::env(SYNTH_PART) eq "units"}]

# Read the kit cells and macros as black boxes, then the RTL with one top, flattened as it is read
proc read_design {top parameters} {
  global slow_lib sram_libs
  read_liberty -lib $slow_lib
  foreach lib $sram_libs {
    read_liberty -lib $lib
  }
  set slang_args [list --ignore-assertions --top $top]
  foreach parameter $parameters {
    lappend slang_args -G $parameter
  }
  foreach cell [exec sed -n {s/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p} $slow_lib {*}$sram_libs] {
    lappend slang_args --blackboxed-module $cell
  }
  read_slang {*}$slang_args {*}$::env(RTL_FILES)
  hierarchy -check -top $top
  setattr -unset init

  # Name each register bit after its RTL variable while the source names still hold, and keep equal
  # registers apart. Merged or renamed flip-flops have no partner in the RTL comparison.
  simplemap t:\$*dff* t:\$*dlatch*
  splitnets
  yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DLATCH*
  setattr -set keep 1 t:\$_*DFF* t:\$_*DLATCH*
}

# Map to the slow corner's cells
proc map_cells {abc_args} {
  global slow_lib clock_gate_cell clock_gate_min_flops tie_cell dont_use_cells

  synth -run fine: -noabc
  chformal -remove
  delete t:\$print
  opt -purge

  # Gate clocks of enabled registers; SCE stays low until scan is stitched
  clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

  # Name the memory bits after their outputs, and let unread registers go
  splitnets
  yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DLATCH*
  setattr -unset keep t:\$_*DFF* t:\$_*DLATCH*

  set dont_use {}
  foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
  }
  dfflibmap -liberty $slow_lib {*}$dont_use
  opt -purge
  abc -liberty $slow_lib {*}$dont_use {*}$abc_args
  setundef -zero
  opt_clean -purge
  hilomap -hicell {*}$tie_cell HI -locell {*}$tie_cell LO
  splitnets
  opt_clean -purge
}

# Write ABC's script and constraints
set abc_file $out/abc.script
set handle [open $abc_file w]
foreach line $abc_script {
  puts $handle $line
}
close $handle
set constr_file $out/abc.constr
set handle [open $constr_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load [expr {$abc_load_ff / 1000.0}]"
close $handle
set abc_args [list -script $abc_file -constr $constr_file -D $synth_target_ps]

# Count cells per unit, each unit synthesized alone as its own top
if {$units_only} {
  set hypotheses HYPOTHESES=$::env(PRACH_HYPOTHESES)
  file delete $out/units_stat.txt
  foreach {top parameters} [list ulrx_input {} ulrx_fft {} ulrx_prach $hypotheses ulrx_demod {} ulrx_regs {} \
                              ulrx_clkrst {} ulrx_sram_512x32 {} ulrx_sram_256x32 {}] {
    design -reset
    read_design $top $parameters
    synth -top $top -flatten -nofsm -run :fine
    map_cells $abc_args
    tee -a $out/units_stat.txt stat -liberty $slow_lib
  }
  exit
}

# Read the flat design and write it sorted for a fresh process to map. Yosys visits objects in the order of their
# addresses, which differ from run to run after read_slang, so mapping in this process gives a new netlist each time.
if {$::env(SYNTH_PART) eq "read"} {
  read_design $design_top [list PRACH_HYPOTHESES=$::env(PRACH_HYPOTHESES)]
  write_rtlil -sort $out/read.il
  exit
}

# Map the flat design for the flow, with state machines left in their RTL encoding
read_rtlil $out/read.il
synth -top $design_top -flatten -nofsm -run :fine
map_cells $abc_args
insbuf -buf sky130_fd_sc_hd__buf_4 A X

check -assert -mapped
tee -o $out/stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$design_top.v
