# Expect: FAIL cell spare_17_nor2 changed from NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL
set inst [[ord::get_db_block] findInst spare_17_nor2]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster NOR2x1_ASAP7_75t_SL]
