/\\sync_phase_q\$_DFF_P_ /,/;/s/\.D([^)]*)/.D(1'b0)/
