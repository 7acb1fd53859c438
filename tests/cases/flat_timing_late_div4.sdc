source constraints/adccal_top.sdc

# Partition 2's divided clock arrives 500 ps after the others.
set_clock_latency -source 500 [get_clocks ck_div4_u_part2]
