# Expect: LIBERTY ARCS FAIL
# The load axis of every delay table starts at zero instead of at the output pin's
# own capacitance, which shifts every clock-to-output arc.
s/^\(    index_2("\)[0-9.]*,/\10,/
