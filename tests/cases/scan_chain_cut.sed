/\\u_aligner\.issued_position\[0\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
