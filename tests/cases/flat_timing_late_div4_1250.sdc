source constraints/adccal_top_1250.sdc

# Partition 2's ck_div4 gets 500 ps of source latency, far behind the other instances.
set_clock_latency -source 500 [get_clocks ck_div4_u_part2]
