# Expect: differ
# The release 2.1 layout moves trim_clk west along the south edge, to x = 120.0 um.
/^ *- trim_clk + NET/,/ FIXED /s/ FIXED ( [0-9]* / FIXED ( 120000 /
