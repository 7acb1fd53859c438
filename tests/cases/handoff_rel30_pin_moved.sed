# Expect: differ
# The release 3.0 layout moves trim_clk east along the south edge, to x = 90.0 um.
/^ *- trim_clk + NET/,/ FIXED /s/ FIXED ( [0-9]* / FIXED ( 90000 /
