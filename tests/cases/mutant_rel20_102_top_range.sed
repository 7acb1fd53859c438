# Expect: different
# Top: cfg_decoder
# File: rtl/cfg_decoder.sv
# Base: build/rel20/src/rtl
s/if (to_top \&\& request_addr > ADDR_TRIM_CTRL) begin/if (to_top \&\& request_addr > ADDR_STATUS) begin/
