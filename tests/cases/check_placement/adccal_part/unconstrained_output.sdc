# Expect: FAIL constraints leave endpoints or clocks open
create_clock -name ck_adc -period 888.9 [get_ports ck_adc]
