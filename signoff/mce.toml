include = "signoff/mce.limits.toml"
design = "design.json"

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
synth = "build/mce/results/sky130hd/mce/base/1_2_yosys.v"
odb = "build/mce/results/sky130hd/mce/base/6_final.odb"
gds = "build/mce/results/sky130hd/mce/base/6_final.gds"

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
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester switches scan_en only between shift and capture, on the clk side; its paths into the pclk flops (chain 7 and the APB bridge) are bounded by the 40 ns maximum delay between the clocks"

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

# SUPPLY FEED POINTS
# The chip's met5 straps cross the block from west to east and feed it where
# they enter, so each strap is fed at both ends and nowhere between. The
# drop from the chip's supply to those ends belongs to the chip's share of
# the budget. The lines below are generated by scripts/power_sources.tcl
# from the floorplan database (ODB=.../2_floorplan.odb openroad -no_init
# -exit scripts/power_sources.tcl).
[power]
sources.VPWR = [
    ["met5", 12.04, 1452.48],
    ["met5", 6634.50, 1452.48],
    ["met5", 12.04, 1425.28],
    ["met5", 6634.50, 1425.28],
    ["met5", 12.04, 1398.08],
    ["met5", 6634.50, 1398.08],
    ["met5", 12.04, 1370.88],
    ["met5", 6634.50, 1370.88],
    ["met5", 12.04, 1343.68],
    ["met5", 6634.50, 1343.68],
    ["met5", 12.04, 1316.48],
    ["met5", 6634.50, 1316.48],
    ["met5", 12.04, 1289.28],
    ["met5", 6634.50, 1289.28],
    ["met5", 12.04, 1262.08],
    ["met5", 6634.50, 1262.08],
    ["met5", 12.04, 1234.88],
    ["met5", 6634.50, 1234.88],
    ["met5", 12.04, 1207.68],
    ["met5", 6634.50, 1207.68],
    ["met5", 12.04, 1180.48],
    ["met5", 6634.50, 1180.48],
    ["met5", 12.04, 1153.28],
    ["met5", 6634.50, 1153.28],
    ["met5", 12.04, 1126.08],
    ["met5", 6634.50, 1126.08],
    ["met5", 12.04, 1098.88],
    ["met5", 6634.50, 1098.88],
    ["met5", 12.04, 1071.68],
    ["met5", 6634.50, 1071.68],
    ["met5", 12.04, 1044.48],
    ["met5", 6634.50, 1044.48],
    ["met5", 12.04, 1017.28],
    ["met5", 6634.50, 1017.28],
    ["met5", 12.04, 990.08],
    ["met5", 6634.50, 990.08],
    ["met5", 12.04, 962.88],
    ["met5", 6634.50, 962.88],
    ["met5", 12.04, 935.68],
    ["met5", 6634.50, 935.68],
    ["met5", 12.04, 908.48],
    ["met5", 6634.50, 908.48],
    ["met5", 12.04, 881.28],
    ["met5", 6634.50, 881.28],
    ["met5", 12.04, 854.08],
    ["met5", 6634.50, 854.08],
    ["met5", 12.04, 826.88],
    ["met5", 6634.50, 826.88],
    ["met5", 12.04, 799.68],
    ["met5", 6634.50, 799.68],
    ["met5", 12.04, 772.48],
    ["met5", 6634.50, 772.48],
    ["met5", 12.04, 745.28],
    ["met5", 6634.50, 745.28],
    ["met5", 12.04, 718.08],
    ["met5", 6634.50, 718.08],
    ["met5", 12.04, 690.88],
    ["met5", 6634.50, 690.88],
    ["met5", 12.04, 663.68],
    ["met5", 6634.50, 663.68],
    ["met5", 12.04, 636.48],
    ["met5", 6634.50, 636.48],
    ["met5", 12.04, 609.28],
    ["met5", 6634.50, 609.28],
    ["met5", 12.04, 582.08],
    ["met5", 6634.50, 582.08],
    ["met5", 12.04, 554.88],
    ["met5", 6634.50, 554.88],
    ["met5", 12.04, 527.68],
    ["met5", 6634.50, 527.68],
    ["met5", 12.04, 500.48],
    ["met5", 6634.50, 500.48],
    ["met5", 12.04, 473.28],
    ["met5", 6634.50, 473.28],
    ["met5", 12.04, 446.08],
    ["met5", 6634.50, 446.08],
    ["met5", 12.04, 418.88],
    ["met5", 6634.50, 418.88],
    ["met5", 12.04, 391.68],
    ["met5", 6634.50, 391.68],
    ["met5", 12.04, 364.48],
    ["met5", 6634.50, 364.48],
    ["met5", 12.04, 337.28],
    ["met5", 6634.50, 337.28],
    ["met5", 12.04, 310.08],
    ["met5", 6634.50, 310.08],
    ["met5", 12.04, 282.88],
    ["met5", 6634.50, 282.88],
    ["met5", 12.04, 255.68],
    ["met5", 6634.50, 255.68],
    ["met5", 12.04, 228.48],
    ["met5", 6634.50, 228.48],
    ["met5", 12.04, 201.28],
    ["met5", 6634.50, 201.28],
    ["met5", 12.04, 174.08],
    ["met5", 6634.50, 174.08],
    ["met5", 12.04, 146.88],
    ["met5", 6634.50, 146.88],
    ["met5", 12.04, 119.68],
    ["met5", 6634.50, 119.68],
    ["met5", 12.04, 92.48],
    ["met5", 6634.50, 92.48],
    ["met5", 12.04, 65.28],
    ["met5", 6634.50, 65.28],
    ["met5", 12.04, 38.08],
    ["met5", 6634.50, 38.08],
]
sources.VGND = [
    ["met5", 12.04, 1466.08],
    ["met5", 6634.50, 1466.08],
    ["met5", 12.04, 1438.88],
    ["met5", 6634.50, 1438.88],
    ["met5", 12.04, 1411.68],
    ["met5", 6634.50, 1411.68],
    ["met5", 12.04, 1384.48],
    ["met5", 6634.50, 1384.48],
    ["met5", 12.04, 1357.28],
    ["met5", 6634.50, 1357.28],
    ["met5", 12.04, 1330.08],
    ["met5", 6634.50, 1330.08],
    ["met5", 12.04, 1302.88],
    ["met5", 6634.50, 1302.88],
    ["met5", 12.04, 1275.68],
    ["met5", 6634.50, 1275.68],
    ["met5", 12.04, 1248.48],
    ["met5", 6634.50, 1248.48],
    ["met5", 12.04, 1221.28],
    ["met5", 6634.50, 1221.28],
    ["met5", 12.04, 1194.08],
    ["met5", 6634.50, 1194.08],
    ["met5", 12.04, 1166.88],
    ["met5", 6634.50, 1166.88],
    ["met5", 12.04, 1139.68],
    ["met5", 6634.50, 1139.68],
    ["met5", 12.04, 1112.48],
    ["met5", 6634.50, 1112.48],
    ["met5", 12.04, 1085.28],
    ["met5", 6634.50, 1085.28],
    ["met5", 12.04, 1058.08],
    ["met5", 6634.50, 1058.08],
    ["met5", 12.04, 1030.88],
    ["met5", 6634.50, 1030.88],
    ["met5", 12.04, 1003.68],
    ["met5", 6634.50, 1003.68],
    ["met5", 12.04, 976.48],
    ["met5", 6634.50, 976.48],
    ["met5", 12.04, 949.28],
    ["met5", 6634.50, 949.28],
    ["met5", 12.04, 922.08],
    ["met5", 6634.50, 922.08],
    ["met5", 12.04, 894.88],
    ["met5", 6634.50, 894.88],
    ["met5", 12.04, 867.68],
    ["met5", 6634.50, 867.68],
    ["met5", 12.04, 840.48],
    ["met5", 6634.50, 840.48],
    ["met5", 12.04, 813.28],
    ["met5", 6634.50, 813.28],
    ["met5", 12.04, 786.08],
    ["met5", 6634.50, 786.08],
    ["met5", 12.04, 758.88],
    ["met5", 6634.50, 758.88],
    ["met5", 12.04, 731.68],
    ["met5", 6634.50, 731.68],
    ["met5", 12.04, 704.48],
    ["met5", 6634.50, 704.48],
    ["met5", 12.04, 677.28],
    ["met5", 6634.50, 677.28],
    ["met5", 12.04, 650.08],
    ["met5", 6634.50, 650.08],
    ["met5", 12.04, 622.88],
    ["met5", 6634.50, 622.88],
    ["met5", 12.04, 595.68],
    ["met5", 6634.50, 595.68],
    ["met5", 12.04, 568.48],
    ["met5", 6634.50, 568.48],
    ["met5", 12.04, 541.28],
    ["met5", 6634.50, 541.28],
    ["met5", 12.04, 514.08],
    ["met5", 6634.50, 514.08],
    ["met5", 12.04, 486.88],
    ["met5", 6634.50, 486.88],
    ["met5", 12.04, 459.68],
    ["met5", 6634.50, 459.68],
    ["met5", 12.04, 432.48],
    ["met5", 6634.50, 432.48],
    ["met5", 12.04, 405.28],
    ["met5", 6634.50, 405.28],
    ["met5", 12.04, 378.08],
    ["met5", 6634.50, 378.08],
    ["met5", 12.04, 350.88],
    ["met5", 6634.50, 350.88],
    ["met5", 12.04, 323.68],
    ["met5", 6634.50, 323.68],
    ["met5", 12.04, 296.48],
    ["met5", 6634.50, 296.48],
    ["met5", 12.04, 269.28],
    ["met5", 6634.50, 269.28],
    ["met5", 12.04, 242.08],
    ["met5", 6634.50, 242.08],
    ["met5", 12.04, 214.88],
    ["met5", 6634.50, 214.88],
    ["met5", 12.04, 187.68],
    ["met5", 6634.50, 187.68],
    ["met5", 12.04, 160.48],
    ["met5", 6634.50, 160.48],
    ["met5", 12.04, 133.28],
    ["met5", 6634.50, 133.28],
    ["met5", 12.04, 106.08],
    ["met5", 6634.50, 106.08],
    ["met5", 12.04, 78.88],
    ["met5", 6634.50, 78.88],
    ["met5", 12.04, 51.68],
    ["met5", 6634.50, 51.68],
    ["met5", 12.04, 24.48],
    ["met5", 6634.50, 24.48],
]
