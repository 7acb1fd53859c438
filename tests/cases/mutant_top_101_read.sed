# Expect: different
# Top: cfg_decoder
# File: rtl/cfg_decoder.sv
s/if (to_all \&\& is_read) begin/if (1'b1 \&\& is_read) begin/
