include = "signoff/ulrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ulrx.v"
odb = "build/flow/final/ulrx.odb"
gds = "build/flow/final/ulrx.gds"

# Modes
[[mode]]
name = "high_rate"
sdc = ["constraints/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc = ["constraints/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAMs, with the flow's LEF copies that carry antenna gate area and the delay-free models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, which no kit cell can drive. Their setup and hold tables do not depend on slew, so these pins are held to the SDC's 0.75 ns limit instead."

# Crossings in the functional modes
[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.u_wr_ptr_sync.d", "u_input.u_fifo.rd_gray"]
reason = "Sample FIFO pointers, Gray-coded so that one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.u_wr_flag_sync.d[1]_reg", "u_input.u_fifo.wr_ack_reg", "u_input.u_fifo.rd_hold_reg", "u_input.u_fifo.rd_ack_reg"]
reason = "Levels of the four-phase handshake that clears both sides of the sample FIFO after either reset"

[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo.entries"]
reason = "FIFO words are read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.set_toggle_reg", "u_regs.set_ack_reg", "u_regs.status_toggle_reg", "u_regs.status_ack_reg", "u_regs.report_toggle_reg", "u_regs.report_ack_reg", "u_regs.u_link.apb_request_reg", "u_regs.u_link.apb_answer_reg", "u_regs.u_link.core_request_reg", "u_regs.u_link.core_answer_reg"]
reason = "Request and acknowledge toggles of the settings, status and report handshakes between APB and the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.set_data", "u_regs.set_index", "u_regs.status_hold", "u_regs.report_hold"]
reason = "Held words of the settings, status and report handshakes, taken only when the synchronized request arrives"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_aresetn", "apb_presetn"]
modes = ["high_rate", "low_rate"]
reason = "Reset pins assert asynchronously and are released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.pll_clear_n_reg"]
reason = "Delayed clear of the PLL half from the ref_clk side, released through the PLL half's own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel_reg", "u_clkrst.pll_on_reg", "u_clkrst.ref_on_reg", "u_clkrst.u_ref_enable_sync.q_reg", "u_clkrst.u_pll_enable_sync.q_reg"]
to = ["u_clkrst.u_ref_enable_sync.stage1_reg", "u_clkrst.u_pll_enable_sync.stage1_reg"]
gated_by = ["clk_sel_reg", "u_clkrst.pll_on_reg", "u_clkrst.ref_on_reg"]
modes = ["high_rate", "low_rate"]
reason = "Clock select and the cross-coupled gate enables of the clock multiplexer (rtl/ulrx_clkrst.sv). Each side's enable synchronizer takes clk_sel, the mux's select, and the other side's busy level, the OR of that side's synchronized enable (u_*_enable_sync.q) and its copy one cycle later (*_on); the OR of a level and its own delayed copy changes once per switch, rising with the first and falling with the second, so the one foreign signal is the synchronized enable and the delayed copy only holds it. The unit bench (tests/unit/clkrst) mixes switches, core resets and PLL stops at random times and checks that no core clock phase falls under 6.5 ns."

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.pll_on_reg", "u_clkrst.ref_on_reg"]
to = ["u_regs.u_apb_sync.stage1[*]_reg"]
modes = ["high_rate", "low_rate"]
reason = "Clock status: pll_on and ref_on, each a level of its own source's domain, reach the APB status register each through its own bit of the APB synchronizer; software reads them as levels"

[[crossing]]
scheme = "other"
from = ["cfg[625]_reg", "u_demod.llr_tdata[25]_reg", "u_demod.u_llr.warm[27]_reg", "u_fft.s3_swap_reg", "u_input.fir_done[0][2]_reg", "u_input.pusch_queue[2][1]_reg", "u_prach.u_hop.x1[24]_reg", "u_regs.u_apb.apb_prdata[4]_reg"]
to = ["scan_out"]
modes = ["high_rate", "low_rate"]
reason = "The last flop of each scan chain drives its scan_out port. In the functional modes that flop runs on the core clock and the tester does not read scan_out; it reads it only in scan_shift, where scan_clk clocks the flop. The stitch stage ends the eight chains on these eight flops, named in flow/config.tcl (chain_end_flops), whatever the placement; which chain ends on which follows the placement (build/flow/stitch/chains.txt)."

# Crossings in shift, searched only until the scan enables are tied to scan_en
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel_reg", "u_clkrst.pll_on_reg", "u_clkrst.ref_on_reg", "u_clkrst.u_pll_enable_sync.q_reg", "u_clkrst.u_ref_enable_sync.q_reg"]
gated_by = ["clk_sel_reg"]
modes = ["scan_shift"]
reason = "Clock select and the cross-coupled gate enables of the clock multiplexer, each read through a synchronizer on its own source"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_aresetn", "apb_presetn"]
modes = ["scan_shift"]
reason = "In scan mode the reset synchronizers are bypassed and each reset follows its pin, which the tester holds inactive during shift"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sky130_fd_sc_hd__dlxtn_1) where a scan chain passes from one clock tree to another; each is clocked by the tree it leaves and feeds only the next flop's scan input, so it is idle while scan_en is low."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are word aligned, so the two low APB address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "The APB slave starts an access on any selected cycle outside an access, not only in the setup phase, so that a master whose setup phase begins on the edge where apb_presetn releases is still taken (doc/interface.rst); PENABLE then adds nothing"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in before placement; after placement the stitch stage links them into eight chains, adds lockup latches and moves the clock gates' test enables from ties to scan_en, so the synthesized netlist has no scan path."

# Hand-off views committed under views/ (make views-update copies them from make views): each equals the one built
# from this layout
[[rebuilt]]
committed = "views/ulrx.lef"
built = "build/flow/handoff/ulrx.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/flow/handoff/lib/*.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/flow/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "views/clocks/*.rpt"
built = "build/flow/handoff/clocks/*.rpt"

[power]
workload = "test=workload"
