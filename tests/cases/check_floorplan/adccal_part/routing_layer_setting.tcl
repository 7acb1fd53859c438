# Expect: FAIL setting MAX_ROUTING_LAYER is M7, the target is M6
set ::env(MAX_ROUTING_LAYER) M7
