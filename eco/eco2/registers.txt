# Output sums, which now carry the two rounding quarters
u_collapse/z_even[*
u_collapse/z_odd[*
