/ spare_14_flop1 (/,/;/s/\.SI([^)]*)/.SI(1'b0)/
