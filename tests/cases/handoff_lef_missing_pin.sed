# Expect: FAIL LEF adccal_part.lef lacks netlist ports
# The abstract loses the pin of adc_data[0].
/^  PIN adc_data\[0\]$/,/^  END adc_data\[0\]$/d
