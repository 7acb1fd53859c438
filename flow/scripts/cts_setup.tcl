# CLOCK WIRES
# The platform estimates clock wires at about 51 mohm/um, nearly three times what
# the M4 to M6 routes of the tree have. The tree is sized with M5's values.
set_wire_rc -clock -layer M5
