# Expect: equivalent
# Top: ref_capture
# File: rtl/ref_capture.sv
# Base: build/rel20/src/rtl
s/tap_position\[g\] = word_position - 6'd1;/tap_position[g] = (word_position - 6'd1) ^ 6'd2;/
