Runs r51 and r52: release 3.0 signed off, the reset after a scan shift
=====================================================================

Release 3.0 landed with one sign-off item open. The narrow top's gate-level shift run
failed from all ones and from seed 2 in runs r49 and r50::

    ERROR edge 339: trim_load 0101 in reset, in the ck_div4 cycle from 3 edges after rst_n fell

A probe of the ones run showed the shift leaving the master phase counter out of step
with the top's divider, and the divider taking the master's phase three edges into the
reset, so ck_div4 skipped the edge at which ``trim_load`` would have cleared (run record
of release 3.0, section Sign-off r49).

Cause
-----

The design does what the interface specification says. Its section Resets restarts
functional operation after test mode with ``rst_n`` low, as after power-up, because the
registers hold scan data, and its section Clocks and phase lets a counter out of step
recover at the next ``sync_phase`` pulse. The 2.1 bench gives a power-up reset one more
ck_div4 cycle before it judges ``trim_load`` (``RESET_ENTRY + 4`` edges), but it judged
the reset after its shift by the rule of a later reset (``RESET_ENTRY``, 3 edges),
which assumes counters already in step. That rule is one ck_div4 cycle stricter than
the specification for a reset that starts from scan data, and whether a shift breaks
it depends on the scan data and so on the chain order. The 2.x tops pass it because of
their chain orders.

Correction
----------

``eco/3.0/bench.patch`` applies after the 2.1 bench patches. The bench keeps a flag
that marks the phase counters as possibly out of step. It is set at the start and when
test mode begins, and cleared when a reset ends. The reset rule and the link checks in
reset read the flag where they read "first reset" before. No other check changes and
none is removed. The narrow top's design file now takes the 2.1 RTL and this bench.
The six configurations of releases 1.0 to 2.1 keep their benches.

The interface specification's section Resets now gives both bounds in ck_adc edges
from ``rst_n`` falling: ``trim_load`` is 0 in every ck_div4 cycle of the reset that
starts at edge 3 or later (edge 7 after power-up or test mode), and ``cfg_in_ready``
and ``cfg_out_valid`` are 0 from edge 8 on.

Reset from every phase offset (r51)
-----------------------------------

A bench of its own, ``tests/reset_offsets_tb.sv``, covers the bound itself, since the
sign-off bench cannot reach inside the design. Each run starts from random registers
(the simulator's two-state random start on RTL, random register init on netlists),
leaves test mode, and just before ``rst_n`` falls sets the master counter against each
of the five dividers to the row's offsets. It also clears the ``sync_phase`` registers,
so that each divider meets the master's phase only at its next pulse, and holds the
four lanes' ``trim_load`` registers and the writer's reset register at 1, as the shift
of r49 left them. Both rules are judged at every edge, and the run also checks that
the reset ends 8 to 24 edges after ``rst_n`` rises, that all five dividers are in phase
from then on, that no control output is unknown, and that an ID read held over the
reset is taken in the first cycle after it and answered with 0x8800AC03. The 16 rows
give the offsets of the top's divider and partitions 0 to 3, so that every divider
meets every offset.

In the work tree, on the 2.1 RTL (``make check-reset-offsets`` and
``check-reset-offsets-later``) and on the r49 netlists of the narrow top and the 2.0
partition (``make narrow-check-reset-offsets-netlist``, and the same runs under the
later rule by hand):

========================== ================ ================ ================================
run                        power-up rule    later-reset rule first breach of the later rule
========================== ================ ================ ================================
RTL, 16 rows               16 pass          13 pass          row 7 (1,3,0,1,2) at edge 4,
                                                             ``trim_load 1111``; row 8
                                                             (1,0,1,2,3) at edge 8,
                                                             ``cfg_in_ready`` not 0; row 11
                                                             (2,0,1,2,3) at edge 3,
                                                             ``trim_load 1111``
narrow netlist, 16 rows    16 pass          14 pass          row 5 (1,1,2,3,0) at edge 4;
                                                             row 11 at edge 3, both
                                                             ``trim_load 1111``
RTL, 128 more starts       128 pass         104 pass         11 at edge 3, 8 at edge 4, 5 at
(probe, seeds 17 to 144)                                     edge 8
========================== ================ ================ ================================

Every row ends its reset 15 edges after ``rst_n`` rises, with all five dividers in
phase, and takes the held read in the first cycle. Row 11 breaks the later rule at the
edge that r49 reported, with the master at 1 and the dividers at 3, 1, 0, 3 and 2 when
``rst_n`` falls::

    OFFSETS 2,0,1,2,3 rule later start random fall edge 17 broken fall+3 (trim_load 1111 in reset, in the ck_div4 cycle from 3 edges after rst_n fell) end rise+15 access good fail

Each row draws one master value, so the 16 rows meet every offset of every divider but
not every pairing of master value and offset. The runs take 1.6 s on RTL and 19 s on
the netlists for all 16 rows.

Bad copies
----------

=================================================== ================================= ===============================
bad copy                                            corrected shift run (sign-off     reset offsets, power-up rule
                                                    bench)
=================================================== ================================= ===============================
divider that ignores ``sync_phase``                 fails: ``trim_clk rose 0 times    16 of 16 rows fail: divider
(``tests/cases/clock_divider_no_sync.sv``)          in phase 0``                      phases 0 0 3 2 1 at reset end
trim writer whose reset register stays high         fails: ``trim frame group 3 lane  16 of 16 rows fail with frames
(``tests/cases/trim_writer_no_reset.sed``)          0 value -1, expected 0``          on the wire and a 48-cycle
                                                                                      reset: ``trim_load 1111`` in
                                                                                      reset
partition ``sync_phase`` register tied low in the                                     16 of 16 rows fail
narrow netlist (``partition_no_phase_sync.sed``)
=================================================== ================================= ===============================

The trim writer copy is caught by the offsets bench only with trim frames running and
a reset longer than a frame (``+frames``): from a random start its lanes clear at the
first ck_div4 edge and send their first load after the reset. The make targets are
``check-bench30-faults``, ``check-reset-offsets-fault`` and
``narrow-check-reset-offsets-netlist-fault``.

Sign-off of the narrow top (r51)
--------------------------------

With the 3.0 bench, ``signoff run signoff/adccal_top_narrow.toml --only
design,bench,gatesim,coverage,mutants`` passed all five groups: every bench run on RTL,
and every run on the synthesized and the final netlists from three random starts and
from all ones, the shift run included. Coverage and mutants are as in 2.1 (mutants
96.7% and 90%, survivors 7, 102 and 103). The pending row was removed, and the whole
sign-off on the r49 layout then gave::

    SIGNOFF PASS adccal_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

with the figures of r49 (setup +36.0 ps, hold +4.9 ps, 108.58 mW) and the record check
passing against r49's row.

========================== =============================== ===============================
item                       before (r50, 2.1 bench)         after (r51, 3.0 bench)
========================== =============================== ===============================
gate-level shift run       fails from all ones and seed 2  passes from every start, on
                           on the final netlist            both netlists
verdict                    SIGNOFF OPEN, 30 passed,        SIGNOFF PASS, 31 passed
                           gatesim open
``signoff/pending``        one row                         empty
========================== =============================== ===============================

Release run r52
---------------

Run r52 cloned ``f5b80fd`` into an empty work tree with an empty build folder and ran
``make signoff`` without flags. It ended after 139 minutes, with CI running on another
clone for the first 17::

    SIGNOFF PASS adccal_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adccal_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_1250: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_top_1250-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

Every project check passed on the five layouts, and every planted fault failed as it
must, the nine damaged narrow floorplans included. The new checks gave::

    RESET OFFSETS PASS: 16 runs                      (narrow netlist)
    16 of 16 runs fail (FAIL edge 40: divider phases 0 2 1 0 3, 0 edges after reset ended)
    fault caught: clock_divider_no_sync.sv (ERROR edge 360: trim_clk rose 0 times in phase 0)
    fault caught: trim_writer_no_reset.sed (ERROR edge 722: trim frame group 3 lane 0 value -1, expected 0 (pending 1))
    RESET OFFSETS PASS: 16 runs                      (2.1 RTL)
    later-reset rule broken at edge 3 in 1 of 16 runs
    clock_divider_no_sync_sv: 16 of 16 runs fail (FAIL edge 42: divider phases 0 0 3 2 1, 0 edges after reset ended)
    trim_writer_no_reset_sed: 16 of 16 runs fail (FAIL edge 130: trim_load 1111 in reset, in the ck_div4 cycle from 25 edges after rst_n fell)

The equivalence checker proved the narrow netlist equal to the 2.1 reference. The
DEFs are bit for bit those of r40 (``a01eefc0``, ``0ed8690d``, ``aba1ff30``,
``14a47aea``, ``4a89103e``, ``7fbeba3b``) and, for the narrow top, of r49
(``0aa98db3``). The narrow top's clock figures equal r50's (ck_div4 skew 36.2 ps over
all five instances, 43.5 ps at crossings).

In the same tree ``signoff run signoff/adccal_top_narrow.toml --release`` gave
SIGNOFF PASS with 31 checks, and ``make abstract-adccal_top_narrow handoff-views
handoff-sdc handoff-check HANDOFF_RELEASES=3.0`` built and read back the 3.0 folder:
the views hold the netlist's 1,704 ports, the GDS outline equals the LEF's, the six
constraint files give every endpoint's slack within 0.002 ps of the committed
constraints, the Liberty arcs lie within 0.96 ps of the layout's timing, and the pin
table equals ``doc/top_pins_3.0.rst``. ``make test-handoff HANDOFF_RELEASES=3.0``
failed on all 7 of its bad inputs. The hand-off of releases 1.0 to 2.1 was not built
again; r40 built and read it back from the same DEFs.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of ``f5b80fd`` in 17
minutes. It now runs the narrow top's design and bench checks with the 3.0 bench, and
the offsets bench on the 2.1 RTL under both rules with its bad copies.

Not done
--------

* The benches of releases 1.0 to 2.1 keep the stricter rule for the reset after a
  shift. Their chain orders pass it in the release runs.
* The offsets bench meets every offset of every divider, but each row draws one master
  value, so not every pairing of master value and offset is run in make. The probe of
  128 more starts is not part of a make target.
* The trim writer copy is caught by the offsets bench only with trim frames running
  through a reset longer than a frame.
