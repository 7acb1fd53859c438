# Expect: FAIL u_decoder.request_valid$_SDFF_PP0_ is marked used but is no spare cell
$a\
u_decoder.request_valid$_SDFF_PP0_
