# Trim writer whose reset input register stays high, so rst_n never clears its lanes or masks trim_load
# File: trim_writer.sv
s/rst_n <= sync_rst_n;/rst_n <= 1'b1;/
