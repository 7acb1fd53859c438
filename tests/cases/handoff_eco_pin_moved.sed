# Expect: differ
# The release 1.1 layout moves dsp_data[0] east along the north edge, to x = 45.036 um.
/^ *- dsp_data\[0\] + NET/,/ FIXED /s/ FIXED ( [0-9]* / FIXED ( 45036 /
