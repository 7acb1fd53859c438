# Expect: FAIL LEF adccal_top.lef lacks netlist ports
# The top's abstract loses the pin of cfg_in_data[0].
/^  PIN cfg_in_data\[0\]$/,/^  END cfg_in_data\[0\]$/d
