Run r21: the partition signed off
=================================

The whole sign-off ran again on the routed partition of r13, with the RTL as frozen at
``cfd2d46`` plus the two assertion changes that followed it (both netlists unchanged
byte for byte), and with the bench of ``3fd559d``, which waits for the first reset
before it judges trim frames and checks the accumulator fractions. It ended::

    SIGNOFF PASS adccal_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

========================= ============ ============
item                      r14          r21
========================= ============ ============
setup slack, slow         +58.8 ps     +58.8 ps
hold slack, fast          +9.9 ps      +9.9 ps
static IR drop            0.33%        0.33%
mutants, all / control    80% / 90%    93% / 90%
gate-level simulation     fail         pass
coverage, lines/branches  pass         100% / 100%
power, workload           6.10 mW      6.25 mW
========================= ============ ============

The layout did not change between the two runs. The gate-level runs pass because the
shift run now checks the sample path in a capture with ``scan_en`` low, and the
convergence runs hold for every seed. The mutants pass because the calibration reset
run now takes small first steps from a fraction known to be zero. The figures were
recorded in ``runs/signoff.csv``.

The DRC deck ran on 36 of the die's 45 windows, and 12,709 markers in 11 rules that
stock blocks also break were not judged, as the sign-off command states.
