# Response of mce_regs
# A threshold write now waits for the banks like a bus write, so the read
# data, the error, the acknowledge and the bank wait load on other cycles.
u_regs/rsp_rdata[*
u_regs/rsp_error*
u_regs/ack*
u_regs/bank_busy*

# Write valid of each unit's configuration bus, set by threshold writes
u_bus_level0/stage[0][42]*
u_bus_level1/stage[0][42]*
u_bus_coarse/stage[0][42]*

# Noise-table gates of the banks that keep a threshold copy
u_level0/u_bank_even/u_noise_gate/u_cell
u_level0/u_bank_odd/u_noise_gate/u_cell
u_coarse/u_bank/u_noise_gate/u_cell

# Noise level of stage 2, forced to zero for a bright sample
u_level0/u_map_even/noise_2[*
u_level0/u_map_odd/noise_2[*
u_coarse/u_band_map/noise_2[*
