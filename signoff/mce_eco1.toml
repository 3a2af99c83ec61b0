include = "signoff/mce.limits.toml"
# The patched copy of the project (make eco1-tree), with its own bench and
# test cases.
design = "build/eco1/design.json"

# About 110,000 cells and 82,000 taps on 9.3 mm2 flat, so every tool's
# time-out is stretched.
patience = 4

# UNUSED PORT BITS
# The interface specification fixes these bits; the block reads or drives
# nothing on them.
[[allow]]
what = "unread_input"
names = ["s_pix_tdata[14]", "s_pix_tdata[15]", "s_pix_tdata[30]", "s_pix_tdata[31]"]
reason = "the pixel input packs two 14-bit samples in [13:0] and [29:16]; [15:14] and [31:30] are ignored"

[[allow]]
what = "unread_input"
names = ["s_band_tdata[60]", "s_band_tdata[61]", "s_band_tlast"]
reason = "returned band beats carry zero in [61:60], and the return side counts samples from the frame width instead of reading tlast"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable", "pprot", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned (paddr[1:0] ignored), a transfer starts on psel and answers after the setup phase, so penable adds nothing, protection is not used, and no register field lies above bit 26"

[[allow]]
what = "constant_output"
names = ["m_pix_tdata[14]", "m_pix_tdata[15]", "m_pix_tdata[30]", "m_pix_tdata[31]", "m_band_tdata[60]", "m_band_tdata[61]"]
reason = "zero padding of the output samples and of the band beats, as the interface specification gives them"

[files]
synth = "build/eco1/results/sky130hd/mce/base/1_2_yosys.v"
odb = "build/eco1/results/sky130hd/mce/base/6_final.odb"
gds = "build/eco1/results/sky130hd/mce/base/6_final.gds"

# FROZEN BASE
# The ECO starts from the routed base database. Ports, pins, outline, the
# clock tree and the supply straps on met5 stay as they were.
[frozen]
start = "build/mce/results/sky130hd/mce/base/5_route.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = [
  "u_regs.coring_threshold[*",
  "u_level0.u_bank_even.coring_threshold[*",
  "u_level0.u_bank_odd.coring_threshold[*",
  "u_coarse.u_bank.coring_threshold[*",
  "u_level0.u_map_even.noise_2[*",
  "u_level0.u_map_odd.noise_2[*",
  "u_coarse.u_band_map.noise_2[*",
  "u_level0.u_map_even.bright_1*",
  "u_level0.u_map_odd.bright_1*",
  "u_coarse.u_band_map.bright_1*",
  "u_level0.mean_0[6]*",
  "u_level0.mean_0[7]*",
  "u_level0.mean_0[8]*",
  "u_level0.mean_0[20]*",
  "u_level0.mean_0[21]*",
  "u_level0.mean_0[22]*",
  "u_level0.mean_1[6]*",
  "u_level0.mean_1[7]*",
  "u_level0.mean_1[8]*",
  "u_level0.mean_1[20]*",
  "u_level0.mean_1[21]*",
  "u_level0.mean_1[22]*",
  "u_coarse.map_mean[6]*",
  "u_coarse.map_mean[7]*",
  "u_coarse.map_mean[8]*",
  "u_coarse.g_store[*].g_upper.mean[*][6]*",
  "u_coarse.g_store[*].g_upper.mean[*][7]*",
  "u_coarse.g_store[*].g_upper.mean[*][8]*",
]
reason = "ECO 1 adds the threshold register in mce_regs and its copy in each bank that takes it (both level-0 lanes and the coarse engine), one compare flop in each band map that takes the threshold, and builds again the flops of the local means' bits 6 to 8, which the base flow had removed as unread. The noise_2 flops of those band maps gain a synchronous clear, so synthesis gives them another flop type and name and the ECO replaces them. Each joins a clock leaf of its own register group"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 400

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS OF THE PROJECT
# The test ports in the functional mode, and every port while the chains
# shift, as the specification's Clocking section gives them.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
# The flow reads a copy of the LEF with an antenna gate area on every input.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mce/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*/u_sram/addr0*", "*/u_sram/addr1*", "*/u_sram/wmask0*"]
reason = "The SRAM's Liberty asks for a 0.04 ns slew on its address and mask pins, which no cell of the library meets at the slow corner. Each driven pin has its own buffer beside it, and the SDC's limit holds."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/req"]
to = ["u_regs/u_req_sync/meta"]
reason = "APB request level into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/ack"]
to = ["u_apb/u_ack_sync/meta"]
reason = "acknowledge level back into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb/req_addr", "u_apb/req_write", "u_apb/req_wdata", "u_apb/req_strb"]
reason = "held stable by the APB slave from the request until the acknowledge, and taken on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs/rsp_rdata", "u_regs/rsp_error"]
reason = "held stable by the register file from the acknowledge until the next request, and taken on pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_cfg_reset/meta"]
modes = ["func"]
reason = "listed ahead of the reset entries, which would take it otherwise: both edges of the APB reset reach the configuration registers through a synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted at once and released through its synchronizer on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the tester drives the reset ports straight to the flops, past their synchronizers, and holds them inactive while it shifts"

# REGISTERS THAT SYNTHESIS REMOVED
# Bit 0 of g_position[1], g_position[3], map_position[1] and
# map_position[3] is 1 after every write, since window_position
# returns an odd difference for the odd offsets, and these flops have no
# reset, so Yosys replaces each by the constant. row_outer[0] reaches only
# bit 0 of the row sum, which the shift by 8 drops. What they feed is
# compared over random runs.
[[retimed]]
registers = ["u_level1.g_position[1][0]", "u_level1.g_position[3][0]", "u_level1.map_position[1][0]", "u_level1.map_position[3][0]", "u_level0.row_outer[0]"]
reason = "synthesis replaced these flip-flops by the constant that they hold after their first write, or removed them as unread"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan, and the chains are stitched after global placement"
