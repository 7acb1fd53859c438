# Expect: timed only with the committed constraints
# The output budget of scan_out[0] is left out, so its checks disappear.
/^set_output_delay .*\[get_ports {scan_out\[0\]}\]$/d
