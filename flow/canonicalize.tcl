# REGISTER ARRAYS
# Yosys reads the RTL's register arrays as memories and, left to itself,
# widens them before it maps them to flip-flops: the 16 entries of 28 bits
# of u_level0.g0_delay became 2 words of 224 bits, so the flip-flops were
# named g0_delay[0][0] to g0_delay[1][223] where the RTL has g0_delay[0][0]
# to g0_delay[15][27]. Names of both forms overlap, and the sign-off's
# comparison with the RTL paired registers that are not the same element.
# Every array is therefore mapped to flip-flops here, before synthesis,
# with one word per element under the element's own name.
# The hook is Tcl, where proc is Tcl's own command, so each pass is called
# through yosys.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
