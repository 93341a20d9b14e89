# ulrx flow settings

# Design
set design_top ulrx
set site_name unithd
set power_net VDD
set ground_net VSS
set power_pins {VPWR VPB vccd1}
set ground_pins {VGND VNB vssd1}
set macro_pattern {sky130_sram_*}

# Synthesis
set synth_target_ps 13020
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_min_flops 8
set tie_cell sky130_fd_sc_hd__conb_1
set abc_driver_cell sky130_fd_sc_hd__buf_1
set abc_load_ff 5

# The stock adder map and the default ABC script give slow carry chains at the slow corner, so adders are left to
# ABC with a delay-oriented script.
set abc_script {strash dch {map -B 0.9} topo {stime -c} {buffer -c} {upsize -c} {dnsize -c}}

set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}

# Floorplan
# The core is the outline of the RTL freeze (45% utilization of the frozen netlist at 1.6:1), fixed so that a
# later netlist change does not move it
set core_width 3222.30
set core_height 2015.52
set core_margin 10.0
set macro_channel 60.0
set macro_edge_min 40.0
set macro_gap 200.0
set macro_halo 6.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Each row lists the macros from west to east, with a gap in the middle.
set macro_rows {
  north {u_prach_sym R180 u_acc1 R180 | u_acc2 MX u_llr1 MX}
  south {u_fft_bank0 MY u_fft_bank1 MY | u_acc0 R0 u_llr0 R0}
}
set middle_macro {u_prach_cand R0}
set middle_macro_offset -0.2

# Pin sides: west and east pins stay in the middle band, north and south pins in the gaps.
set pin_sides {
  south {pll_clk ref_clk smp_clk apb_clk scan_clk core_rst_n scan_*}
  west  {smp_*}
  north {apb_*}
  east  {llr_*}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# Placement
set place_density 0.60
set min_routing_layer met1
set max_routing_layer met5
set clock_routing_layer met3
set slew_margin 10
set cap_margin 10
set setup_margin 0.0
set hold_margin 0.05
set tie_padding 1

# Clock tree
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Routing
set route_layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1}
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Timing
set ocv_derate 0.05
set sram_derate 0.10

# Scan: each chain ends on one of these flops, whatever the placement, so that the scan_out crossing of the sign-off
# configuration can name them. None is a synchronizer's first stage.
set chain_end_flops {
  cfg[625]_reg u_demod.llr_tdata[25]_reg u_demod.u_llr.warm[27]_reg u_fft.s3_swap_reg
  u_input.fir_done[0][2]_reg u_input.pusch_queue[2][1]_reg u_prach.u_hop.x1[24]_reg u_regs.u_apb.apb_prdata[4]_reg
}
