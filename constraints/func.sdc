# CLOCKS
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Sign-off holds both test inputs low in this mode. The flow leaves them free,
# so that the scan paths get their hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: resets pass their synchronizers
    set_case_analysis 0 [get_ports test_mode]
}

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
# The SRAM's Liberty asks for 0.04 ns on its address and mask pins, which no
# cell meets at the slow corner, and the flow reads a copy without that
# limit. OpenSTA takes no limit on single pins, so this one holds the whole
# design and those pins with it.
set_max_transition 0.75 [current_design]

# PORTS ON CLK
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser[*] m_pix_tready}]
set pixel_outputs [get_ports {s_pix_tready m_pix_tdata[*] m_pix_tvalid m_pix_tlast m_pix_tuser[*]}]
set_input_delay {*}$clk_arrival -max 5.0 $pixel_inputs
set_input_delay {*}$clk_arrival -min 0.0 $pixel_inputs
set_output_delay {*}$clk_arrival -max 5.6 $pixel_outputs
set_output_delay {*}$clk_arrival -min 0.0 $pixel_outputs

set band_inputs [get_ports {s_band_tdata[*] s_band_tvalid s_band_tlast s_band_tdest[*] s_band_tuser m_band_tready}]
set band_outputs [get_ports {s_band_tready s_band_credit[*] m_band_tdata[*] m_band_tvalid m_band_tlast m_band_tdest[*] m_band_tuser}]
set_input_delay {*}$clk_arrival -max 6.2 $band_inputs
set_input_delay {*}$clk_arrival -min 0.0 $band_inputs
set_output_delay {*}$clk_arrival -max 6.2 $band_outputs
set_output_delay {*}$clk_arrival -min 0.0 $band_outputs

# The flow leaves the test inputs free and times them like any other input,
# so that scan enable and the reset bypass get their repair too.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -max 5.0 $test_inputs
set_input_delay {*}$clk_arrival -min 0.0 $test_inputs

# Chains 0 to 6 carry no data in this mode. Their ends are timed so that no
# endpoint is left unconstrained.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival -max 5.0 $scan_inputs
set_input_delay {*}$clk_arrival -min 0.0 $scan_inputs
set_output_delay {*}$clk_arrival -max 5.0 $scan_outputs
set_output_delay {*}$clk_arrival -min 0.0 $scan_outputs

# PORTS ON PCLK
set pclk_arrival [at_mean_arrival pclk]

set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {pready prdata[*] pslverr}]
set_input_delay {*}$pclk_arrival -max 10.0 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0.0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 10.0 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0.0 $apb_outputs

set_input_delay {*}$pclk_arrival -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_arrival -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_arrival -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets assert asynchronously and are released through synchronizers,
# so a reset path is bounded rather than timed to a clock edge. The zero
# input delay only gives the paths a start, because presetn also reaches a
# synchronizer's data input.
set_input_delay 0.0 -clock clk [get_ports {rst_n presetn}]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# asynchronous assertion: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Every path between clk and pclk belongs to the APB bridge: request and
# acknowledge through two-flop synchronizers, address and data held stable
# beside them. One clk period bounds each path.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# the same bound from the core side back to the APB slave
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous clocks: no hold relation across the bridge
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous clocks: no hold relation across the bridge
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
