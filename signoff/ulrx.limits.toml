# NB-IoT uplink receiver: limits of the specification
kind = "block"
kit = "sky130hd"

# Twice the planned 38,000 cells: synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Each SRAM taken as 6 mW for power and static IR drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Clocks
[[timing.clock]]
name = ["pll_clk"]
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 13.0208
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ref_clk"]
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 26.0417
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["smp_clk"]
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 32.5521
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = ["apb_clk"]
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["high_rate", "low_rate", "scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Forwarded core clock at the east edge, with the uncertainty of the core source in each mode
[[timing.clock]]
name = ["llr_clk"]
modes = ["high_rate"]
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["llr_clk"]
modes = ["low_rate"]
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["llr_clk"]
modes = ["scan_shift"]
uncertainty_ns = [0.05, 1.0]

# West edge: sample stream on smp_clk
[[timing.port]]
name = ["smp_*"]
modes = ["high_rate", "low_rate"]
input_pct = [0, 45]
output_pct = [0, 45]

# North edge: APB3 and its interrupt on apb_clk
[[timing.port]]
name = ["apb_*"]
modes = ["high_rate", "low_rate"]
input_pct = [0, 40]
output_pct = [0, 40]

# East edge: LLR stream, timed against the forwarded clock at its port
[[timing.port]]
name = ["llr_*"]
modes = ["high_rate", "low_rate"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "pin"

# Scan shift: every port against the tester's clock
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Every port in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput, latency and clock switching from the testbench
[[goal]]
figure = "bench_beat_cycles"
max = 10

[[goal]]
figure = "bench_latency_hr_cycles"
max = 3072

[[goal]]
figure = "bench_latency_lr_cycles"
max = 1536

[[goal]]
figure = "bench_min_clock_phase_ns"
min = 6.5

# All nine SRAMs at full size: eight 512x32 and one 256x32
[[goal]]
figure = "macro_area_um2"
min = 2467000

# Outline at RTL freeze: 45% utilization of the frozen netlist at 1.6:1, die 3242.54 x 2037.28 um
[[goal]]
figure = "die_area_um2"
min = 6600000
max = 6606000
