# Expect: check cfg_err_op FAILED
# STATUS reads as in release 2.0, with bit 2 at 0, so no refusal shows as CFG_ERR.
s/ADDR_STATUS: top_rdata = {13'd0, cfg_err, trim_busy, aligned};/ADDR_STATUS: top_rdata = {14'd0, trim_busy, aligned};/
