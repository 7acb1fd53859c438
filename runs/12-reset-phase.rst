Reset and divider phase on the RTL and the routed netlists
==========================================================

The reset and divider phase bench (``tests/reset_phase_tb.sv``) runs on the RTL and on
the routed netlists of the top and the partition. On the gates it reads each
divider's two phase registers and the outputs of its ck_div2 and ck_div4 gates, which
keep their RTL names in both netlists. Every run powers up with ``rst_n`` low and
releases it at one point of the ck_adc phase. Then, with samples, reference words and
configuration reads still running, come four long resets (12 cycles) released at 0.10,
1.35, 2.60 and 3.85 cycles after an edge, and two 2-cycle pulses. A run starts from
one of three states:

* unknown: four states, every register X
* random: two states, every register drawn at random
* drawn registers: four states, only the cells' registers drawn at random (gates only)

A scenario passes when the partitions' reset register clears at a ck_div4 edge of all
five dividers, all five hold the top's phase, and their divided clocks agree and
follow their counters no later than two ck_div4 cycles after that edge, and no control
output is unknown from it on. ``make check-reset-phase`` runs 8 RTL runs and
``make check-reset-phase-netlist`` 12 gate runs.

The gates kept the counter unknown
----------------------------------

On the routed top of r27 all four gate runs from an unknown start failed, and the
other eight passed::

    run1 power-up@0.10      start unknown    release none phase never never never never never clocks never div4 none
    FAIL power-up@0.10: no reset release seen
    FAIL power-up@0.10: a control output unknown in 63 cycles after reset
    RESET PHASE FAIL: 4 of 12 runs

The master phase counter in ``reset_phase`` has no reset of its own. It was cleared
only at the edge where the synchronized ``rst_n`` was 0 and its delayed copy still 1.
With ``rst_n`` low from power-up, that copy is unknown at the one edge that could
clear it. The RTL's ``if`` took the unknown enable as the clear, so the RTL runs
passed, while the gates kept the counter, ``sync_phase``, all five counters, the
release and the control outputs unknown.

The counter now clears at the first edge after the synchronized ``rst_n`` rises,
which is the first edge whose state is known after any power-up, and the hold after it
grew from 6 to 11 cycles so that every domain still sees two of its own edges in
reset after the clear (commit ``b97ca3e``). The internal reset now ends 14 ck_adc
edges after the first edge that samples ``rst_n`` high, at a ck_div4 edge, where it
had ended after 9 to 12.

Results after the fix
---------------------

Run on the RTL and on the routed netlists of r28 (``build/adccal_top/final`` and
``build/adccal_part/final``), and again in the release run on the signed-off netlists
of both levels, which gave the same figures in every scenario. Cycles count ck_adc edges from the first edge that
samples ``rst_n`` high, a negative figure lies before it, and ``<=`` marks a divider
already in phase at the first sample of the run. The limit is release plus 8.

Power-up, cycle at which each divider's phase is first known and equal to the top's,
and the first ck_div4 edge that all five share:

======= ============ ===== ======= ========= ======= ======= ======= ======= =======
level   start        point release u_divider u_part0 u_part1 u_part2 u_part3 ck_div4
======= ============ ===== ======= ========= ======= ======= ======= ======= =======
RTL     unknown      0.10  14      -19       -19     -19     -19     -19     1
RTL     unknown      3.85  14      -22       -22     -22     -22     -22     2
RTL     random 1     0.10  14      <=-24     -23     -23     -23     -23     3
RTL     random 2     1.35  14      <=-25     -20     <=-25   <=-25   <=-25   0
gates   unknown      all   14      6         6       6       6       6       10
gates   random 1     0.10  14      <=-24     -23     -23     -23     -23     0
gates   random 2     1.35  14      <=-25     <=-25   -22     <=-25   -22     2
gates   random 4     3.85  14      <=-27     -24     -24     -24     -24     0
gates   drawn 1      0.10  14      <=-24     -21     <=-24   <=-24   -21     3
gates   drawn 4      3.85  14      <=-27     <=-27   -22     <=-27   <=-27   2
======= ============ ===== ======= ========= ======= ======= ======= ======= =======

From an unknown start the gates now know every phase 6 cycles after the pin rises, 8
cycles before release. The RTL knows it earlier, because its ``if`` still resolves the
unknown state of the counter before the clear.

The resets in mid-traffic gave the same figures in every run, on the RTL and on the
gates. The five dividers never left phase, and every release fell on a ck_div4 edge
of all five, 14 cycles after the pin:

================= ======= ===================================
reset             release all five in phase
================= ======= ===================================
12 cycles, 0.10   14      whole run (from -13)
12 cycles, 1.35   14      whole run (from -14)
12 cycles, 2.60   14      whole run (from -15)
12 cycles, 3.85   14      whole run (from -16)
2 cycles          14      whole run (from -3 or -4)
================= ======= ===================================

::

    RESET PHASE PASS: 8 runs      (check-reset-phase)
    RESET PHASE PASS: 12 runs     (check-reset-phase-netlist)

Planted fault
-------------

``make check-reset-phase-fault`` replaces the divider with one that ignores
``sync_phase``. ``make check-reset-phase-netlist-fault`` ties the D input of the
partition's ``sync_phase_q`` register low in a copy of the routed partition netlist.
Each ran from an unknown and a random start, and both runs of each failed a partition
divider in the long resets::

    FAIL long-reset@0.10: divided clocks apart until cycle never, limit 22
    2 of 2 runs caught the fault

Not checked
-----------

* Every run is zero-delay with the cells' timing off. The synchronizer's metastable
  window, the insertion delays and glitches on the gated clocks are not modelled.
* The bench was not run in Verilator.
* Scan mode and changes of ``test_mode`` were not exercised.
