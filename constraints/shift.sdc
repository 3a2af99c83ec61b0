# CLOCKS
# The tester drives both clock ports at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# scan_en is left free in this mode and timed as an input on clk below, so
# that its paths to the SCE pins of the scan flops and the clock gates have
# setup and hold checks: they give the time that the tester waits after
# switching scan_en before the next clock edge. test_mode is static while
# the tester runs, high in this mode and low in the functional one, so it
# starts no timed path.
# shift mode: the reset ports reach the flops directly, past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, which is used at both corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SLEW LIMIT
# The same design-wide limit as in the functional mode, for the SRAM pins
# whose own 0.04 ns limit no cell meets.
set_max_transition 0.75 [current_design]

# PORTS ON CLK
# The tester samples and drives every port a quarter period from the mean
# clock arrival, on the clock of the logic behind the port.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

set clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
    s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser[*] m_pix_tready \
    s_band_tdata[*] s_band_tvalid s_band_tlast s_band_tdest[*] s_band_tuser m_band_tready}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
    s_pix_tready m_pix_tdata[*] m_pix_tvalid m_pix_tlast m_pix_tuser[*] \
    s_band_tready s_band_credit[*] m_band_tdata[*] m_band_tvalid m_band_tlast m_band_tdest[*] m_band_tuser}]
set_input_delay {*}$clk_arrival -max 10.0 $clk_inputs
set_input_delay {*}$clk_arrival -min 0.0 $clk_inputs

# The tester switches scan_en on the clk side, like the flow's functional
# SDC. Its paths into the pclk flops (chain 7 and the APB bridge) fall
# under the bound of the clock crossings below.
set_input_delay {*}$clk_arrival -max 10.0 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports scan_en]
set_output_delay {*}$clk_arrival -max 10.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0 $clk_outputs

# PORTS ON PCLK
set pclk_arrival [at_mean_arrival pclk]

set pclk_inputs [get_ports {scan_in[7] paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set pclk_outputs [get_ports {scan_out[7] pready prdata[*] pslverr}]
set_input_delay {*}$pclk_arrival -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_arrival -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_arrival -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_arrival -min 0.0 $pclk_outputs

# RESETS
# The tester holds both resets inactive while it shifts. They reach the
# flops through the test-mode bypass and stay asynchronous to either clock,
# so their paths are bounded by one shift period. The zero input delay only
# gives the paths a start.
set_input_delay 0.0 -clock clk [get_ports {rst_n presetn}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# asynchronous reset ports: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The APB bridge's paths between the two clocks keep the functional mode's
# treatment, because the two clock ports need not share a source on the
# tester. One shift period bounds each path.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the same bound from the core side back to the APB slave
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous clocks: no hold relation across the bridge
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous clocks: no hold relation across the bridge
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
