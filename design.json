{
  "top": "ulrx",
  "files": [
    "rtl/ulrx_pkg.sv",
    "rtl/ulrx_sync.sv",
    "rtl/ulrx_clkgate.sv",
    "rtl/ulrx_clkmux.sv",
    "rtl/ulrx_clkor.sv",
    "rtl/ulrx_sram_512x32.sv",
    "rtl/ulrx_sram_256x32.sv",
    "rtl/ulrx_clkrst.sv",
    "rtl/ulrx_fifo.sv",
    "rtl/ulrx_input.sv",
    "rtl/ulrx_fft_butterfly.sv",
    "rtl/ulrx_fft_twiddle.sv",
    "rtl/ulrx_fft.sv",
    "rtl/ulrx_prach_combine.sv",
    "rtl/ulrx_prach_fifo.sv",
    "rtl/ulrx_prach_group.sv",
    "rtl/ulrx_prach_hop.sv",
    "rtl/ulrx_prach_lane.sv",
    "rtl/ulrx_prach_search.sv",
    "rtl/ulrx_prach_trig.sv",
    "rtl/ulrx_prach.sv",
    "rtl/ulrx_demod_combiner.sv",
    "rtl/ulrx_demod_equalizer.sv",
    "rtl/ulrx_demod_llr.sv",
    "rtl/ulrx_demod.sv",
    "rtl/ulrx_apb.sv",
    "rtl/ulrx_regs_link.sv",
    "rtl/ulrx_regs.sv",
    "rtl/ulrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "ref_clk",
      "period_ns": 26.0417,
      "target_ns": 26.0417
    },
    {
      "port": "smp_clk",
      "period_ns": 32.5521,
      "target_ns": 32.5521
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulrx_tb",
    "files": [
      "tb/ulrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency_hr,latency_lr,latency_rep_hr,latency_rep_lr",
      "+test=clock_switch",
      "+test=resets",
      "+test=preamble",
      "+test=tones",
      "+test=apb",
      "+test=backpressure",
      "+test=single_tone",
      "+test=single_tone_long",
      "+test=readout_stall,readout_stall_hold",
      "+test=dmrs_wrap_12,dmrs_wrap_6,dmrs_wrap_f2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulrx.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/high_rate.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}