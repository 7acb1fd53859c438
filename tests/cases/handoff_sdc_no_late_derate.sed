# Expect: HANDOFF SDC FAIL
# The late derate of cells and nets is left out, so every setup slack grows.
/^set_timing_derate -late 1\.0500$/d
