# Expect: equivalent
# Top: cfg_decoder
# File: rtl/cfg_decoder.sv
# Base: build/rel20/src/rtl
s/if ((to_group || to_all) \&\& request_addr > ADDR_CAL_CMD) begin/if ((to_group || 1'b1) \&\& request_addr > ADDR_CAL_CMD) begin/
