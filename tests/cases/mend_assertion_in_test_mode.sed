# Partition whose corr_data assertion stays armed through test mode
# File: adccal_part.sv
# Run: shift_phases
s/reset_history <= {reset_history\[2:0\], rst & ~test_mode};/reset_history <= {reset_history[2:0], rst};/
s/if (test_mode) begin/if (1'b0) begin/
s/ || test_mode !== 1'b0)$/)/
