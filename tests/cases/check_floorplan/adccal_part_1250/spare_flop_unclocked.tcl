# Expect: FAIL spare flop spare_0_flop0 is not clocked
set block [ord::get_db_block]
[[$block findInst spare_0_flop0] findITerm CLK] disconnect
