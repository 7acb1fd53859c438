# Expect: FAIL spare flop spare_14_flop1 has D not tied low and is not marked used
/^spare_14_flop1$/d
