# Expect: does not read
# The timing view ends inside the cell, as after a full disk.
/bus("adc_data")/,$d
