# Partition input stage that keeps an update sampled at the calibration reset's clear edge, so it lands after the clear
# File: lms_bank.sv
# Run: cal_reset_spacing
/A calibration reset drops the update that the aligner still holds at its clear/,/would otherwise land after the fractions are cleared/d
s/update_q <= upd_valid & ~rst & ~cal_reset;/update_q <= upd_valid \& ~rst;/
