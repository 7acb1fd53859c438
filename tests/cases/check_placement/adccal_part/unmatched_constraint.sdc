# Expect: FAIL constraint matches nothing: get_pins u_no_such_register/D
source $::env(PROJECT_DIR)/constraints/adccal_part.sdc
set_false_path -to [get_pins u_no_such_register/D]
