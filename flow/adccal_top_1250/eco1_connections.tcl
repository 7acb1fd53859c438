# Release 2.1 on the routed 2.0 top. The 2.0 nets named here were found by query of
# the routed database, and the equivalence checks prove the result against the 2.1
# RTL and its synthesized netlist.

# FLAG REGISTER
# A spare flop on the decoder's own ck_div4 leaf holds CFG_ERR. Its QN, the
# complement of the flag, stays in the scan chain.
set flag [spare_flop {u_decoder.request_valid$_SDFF_PP0_}]
set flag_n [pin_net $flag QN]

# CLEAR TERM: a top read of STATUS
set status_and [spare_gate AND2x2 {net4507 _03474_}]
connect $status_and A net4507                      ;# execute & to_top & is_read
connect $status_and B _03474_                      ;# request_addr == 0x03
connect $status_and Y eco21_status_read

# NEXT STATE: rst_n & (request_valid & refuse | flag & !status_read)
set hold_nor [spare_gate NOR2x1 [list $flag_n eco21_status_read]]
connect $hold_nor A $flag_n
connect $hold_nor B eco21_status_read
connect $hold_nor Y eco21_flag_hold
set set_ao [spare_gate AO22x1 {_03452_ net4468}]
connect $set_ao A1 _03452_                         ;# request_valid
connect $set_ao A2 net4468                         ;# refuse
connect $set_ao B1 eco21_flag_hold
connect $set_ao B2 eco21_flag_hold
connect $set_ao Y eco21_flag_set
set reset_and [spare_gate AND2x2 {_03108_ eco21_flag_set}]
connect $reset_and A _03108_                       ;# rst_n
connect $reset_and B eco21_flag_set
connect $reset_and Y eco21_flag_next
connect $flag D eco21_flag_next

# READ DATA
# Both terms enter the top-read branch of the response bits, ahead of the
# selection of the partitions' reg_rdata.
set flag_inv [spare_gate INVx1 [list $flag_n]]
connect $flag_inv A $flag_n
connect $flag_inv Y eco21_flag
set flag_and [spare_gate AND2x2 {eco21_status_read eco21_flag}]
connect $flag_and A eco21_status_read
connect $flag_and B eco21_flag
connect $flag_and Y eco21_flag_read

# Bit 0 of ID: the term of bit 0 gains request_addr == 0x00.
set id_or [spare_gate OR2x2 {_03504_ net10445}]
connect $id_or A _03504_                           ;# top-read term of bit 0
connect $id_or B net10445                          ;# request_addr == 0x00
connect $id_or Y eco21_id_bit0
connect _07953_ A1 eco21_id_bit0

# Bit 2 of STATUS: both inputs of the term B1 & B2 take the flag's read term.
set ref_or [spare_gate OR2x2 {net10042}]
connect $ref_or A net10042                         ;# REF_LATENCY bit 2
connect $ref_or B eco21_flag_read
connect $ref_or Y eco21_bit2_data
connect _08054_ B1 eco21_bit2_data
# The read_return branch of a group read takes precedence in the RTL, so the flag's
# term on B2 is also held by the qualified top read, which is 0 whenever read data
# of a partition returns.
set select_ao [spare_gate AO22x1 {_03603_ _03602_}]
connect $select_ao A1 eco21_flag_read
connect $select_ao A2 _03602_                      ;# top read, no read data returning
connect $select_ao B1 _03603_                      ;# top read of REF_LATENCY
connect $select_ao B2 _03603_
connect $select_ao Y eco21_bit2_select
connect _08054_ B2 eco21_bit2_select
