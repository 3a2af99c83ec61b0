# Read data of the threshold word
u_regs/rsp_rdata[0]$*
u_regs/rsp_rdata[1]$*
u_regs/rsp_rdata[2]$*
u_regs/rsp_rdata[3]$*
u_regs/rsp_rdata[4]$*
u_regs/rsp_rdata[5]$*
u_regs/rsp_rdata[6]$*
u_regs/rsp_rdata[7]$*

# Noise level of stage 2, forced to zero for a bright sample
u_level0/u_map_even/noise_2[*
u_level0/u_map_odd/noise_2[*
u_coarse/u_band_map/noise_2[*
