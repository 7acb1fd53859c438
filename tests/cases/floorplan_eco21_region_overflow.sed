# Expect: FAIL region column 3 row 1: 7 NOR2 spares marked used, it holds 6
$a\
spare_14_nor2\
spare_15_nor2\
spare_16_nor2\
spare_17_nor2\
spare_19_nor2\
spare_20_nor2\
spare_17_nor2
/_nor2$/d
