Runs r53 to r55: three RTL mends, release 3.0 laid out again
=============================================================

Simulation of the top on the 2.1 RTL and on the 1.0 RTL showed three defects, each
with an input that the interface specification allows. They lie in ``lms_bank.sv``,
``ref_capture.sv`` and ``adccal_part.sv``, which no release patch changes, so every
release carried them, release 3.0 as signed off at ``f5b80fd`` included.

Defects and mends
-----------------

* **Update after a calibration reset.** With ``MU`` 0x0EFD, a lane of group 2 at offset
  -1.25 LSB and a used word asking for -0.25 LSB, a ``CTRL`` write of 0x0002 taken five
  edges after the word's capture left the lane at offset -3 instead of -2. The reset
  acts two ck_div4 edges after the edge that queues the write's response: the aligner
  clears ``upd_valid`` and each partition clears its fractions and drops the update in
  its input stage. The update that the aligner held in the cycle that ends at that
  edge was still registered into the input stage (``update_q <= upd_valid & ~rst``)
  and applied one edge after the clear, with its skew step. The input stage is now
  masked with the partition's calibration reset.
* **Instant of a ``ref_first`` word at a ``REF_LATENCY`` write.** With ``REF_LATENCY``
  20, a write of 116 whose response was queued at the edge that captured a
  ``ref_first`` word used the word with the instant of 116, while its use was judged
  with the old state. ``usable_in`` is registered at the capture edge from the state
  before it, but ``word_instant`` was formed one edge later from the value that the
  decoder loaded at the capture edge. ``REF_LATENCY`` is now sampled with the pins
  (``latency_in``), so the word falls before the write.
* **Assertion in shift mode.** Entering shift mode after a ck_adc edge that moved the
  phase counter to 1 or 3 stopped the simulation::

      adccal_part.sv:182: Assertion failed in TOP.adccal_top.u_part3.corr_data_stable

  ck_scan loads the gearbox at every edge in test mode, and the check had no
  ``test_mode`` term. Both design assertions now stop while ``test_mode`` is 1 and
  start again once the next reset has lasted as after power-up; the aligner gains a
  ``test_mode`` input that only its assertion reads.

The interface specification's sections Requests and responses, Requests that meet and
Reference words now state when a write and a calibration reset act and on which side
of a ``REF_LATENCY`` write a word falls.

The bench
---------

``eco/3.0/bench_mends.patch`` adds the runs ``cal_reset_spacing``, ``latency_write``
and ``shift_phases`` (specification, section Release 3.0, Testbench), chained after
``windows``, ``latency`` and ``converge`` in the narrow top's design file. Runs of the
bench alone, in both simulators and under the sign-off command (``--only
design,bench``):

=========================================== ================== ======================================
sources                                     new runs           result
=========================================== ================== ======================================
2.1 RTL before the mends                    3 of 3 fail        ``cal_reset_spacing`` 4,841 errors
                                                               (spacings 3 to 6),
                                                               ``latency_write`` 2 errors,
                                                               ``shift_phases`` assertion failure at
                                                               every phase-1 and phase-3 entry
2.1 RTL with the mends                      3 of 3 pass        bench 16 of 16
each ``tests/cases/mend_*.sed`` copy        its own run fails  bench 15 of 16
=========================================== ================== ======================================

The existing runs give the same results on both sources. The three runs take 0.2 s or
less each in the sign-off command's build, and pass on the synthesized and routed
netlists from random and all-ones starts.

Layout r53
----------

Both levels were laid out again from the mended RTL with their 3.0 settings, and
signed off in the work tree. The partition's first run failed only its frozen check,
against the routed 1.0 partition (see below); with the new start its run with
``--record`` passed. The narrow top's first run failed only its record check::

    fail cell_area_um2: 1813.6, recorded as 1757.9 (within 35.2)
    fail wire_length_um: 2.306e+05, recorded as 2.2136e+05 (within 4.43e+03)

Both frozen tables now hold the ports, pin shapes, pin order and outline to release
3.0 at ``f5b80fd``, rebuilt through placement from that commit. The 1.0 partition
rebuilt from the mended RTL comes out 0.054 um narrower (43.254 um), since its outline
follows its cell area, so it no longer serves as the partition's start. Both frozen
checks pass with 4 of 4 items.

===================================== ========================== ==========================
figure                                before (r34 partition,     after (r53)
                                      r49 top)
===================================== ========================== ==========================
partition setup, slow                 +37.1 ps                   +39.5 ps
partition hold, fast                  +7.6 ps                    +8.5 ps
partition utilization, placed, routed 60.2% (1,951.4 um2), 64.0%  59.8% (1,939.5 um2), 64.0%
top setup, slow                       +36.0 ps                   +49.1 ps
top hold, fast                        +4.9 ps                    +9.4 ps
top cell area                         1,757.9 um2                1,813.6 um2
top wire length                       221,360 um                 230,604 um
global route overflow, top            198                        94
static drop, VDD and VSS              1.91% and 1.98%            1.88% and 1.91%
power, top                            108.6 mW                   109.1 mW
flat timing, 44 groups                +36.0 ps, +4.9 ps          +39.5 ps, +10.3 ps
ck_div4 skew, all five instances      36.2 ps                    56.1 ps
skew at crossing registers            43.5 ps                    49.8 ps
forwarded clocks from mean ck_div4    +2.8 ps, +20.6 ps          +10.9 ps, +9.1 ps
top utilization, placed and routed    50.2%, 54.6%               50.2%, 55.0%
===================================== ========================== ==========================

The post-route clock stage found the aligner's 135 registers at 496.1 ps against the
partitions' 411.0 ps and took out its one delay buffer. Every project check of the
narrow top passed (``make signoff-checks-narrow``), with all its planted faults
caught, and the equivalence checker proved the netlist equal to the 2.1 reference.
The partition's floorplan check counts 2,825 scan flops in 8 chains and 10 spare
groups.

Sign-off of the narrow top with the new runs (r54)
--------------------------------------------------

With the bench patch in, ``signoff run signoff/adccal_top_narrow.toml --record`` on
the r53 layout gave::

    SIGNOFF PASS adccal_top_narrow: 30 passed; not applicable: antenna, rebuilt, faults, record

Coverage stays at 100% of lines and branches, and mutants at 96.7% and 90%. The
survivors are 7, 102 and 103 as before, now at lines 145 and 151 of
``ref_capture.sv``, and ``make check-mutant-proofs`` still proves them (12 cases).
``make check-bench30-faults`` caught all five cases, the three mends taken back
included::

    fault caught: mend_assertion_in_test_mode.sed ()
    fault caught: mend_cal_reset_late_update.sed (ERROR edge 19068: dsp sample group 2 lane 2 cycle 19063: x -6 gave -3, expected -4 (offset -2 gain 0, 0 older pairs))
    fault caught: mend_latency_new_instant.sed (ERROR edge 18758: latency_write_0: REF_LATENCY 20 to 116 loaded at edge 17434, ref_first 0 edges later used against the other sample (old value's instant 17414, new 17318); ...)

The first case's reason is empty because its run stops on an assertion, whose message
the target did not print; it now does.

Release run r55
---------------

A clean clone of ``38e098d``, with an empty build folder, ran ``make signoff`` without
flags. It ended after 2,547 s (42 minutes), with CI on another clean clone running
beside it for 10 of them:

    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

Both record checks passed: every recorded figure came out as in r53 and r54 (setup
+39.5 ps and +49.1 ps, hold +8.5 ps and +9.4 ps, cell area 2,056.0 and 1,813.6 um2,
wire length 65,631 and 230,604 um, power 6.41 and 109.1 mW). The routed DEFs have the
MD5 sums ``6f374881`` (partition) and ``6565b034`` (top). The chain's project checks
all passed, and every planted fault failed as it must:

* partition floorplan: 2,825 scan flops in 8 chains, 10 spare groups;
* top: reset and divider phase 12 netlist runs; flat timing of 44 groups, worst setup
  +39.5 ps and hold +10.3 ps; clock insertion 431.1, 429.4 and 464.6 ps; ck_div4
  spread 56.1 ps over all five instances and 49.8 ps at crossings; forwarded clocks
  +10.9 ps (``trim_clk``) and +9.1 ps (``cfg_clk``); SLVT share, scan shift, and the
  floorplan (1,011 scan flops in 4 chains, 31 spare groups);
* the equivalence checker: EQUIVALENT, the top's netlist against the 2.1 reference;
* the reset from every phase offset: 16 rows on the routed netlists and 16 on the RTL
  pass the power-up rule; under the later-reset rule, RTL row 11 breaks at edge 3 and
  rows 7 and 8 at edges 4 and 8; both bad copies fail all 16 rows;
* the 3.0 bench on its five bad copies, the three mends taken back included, and the
  12 mutant proofs.

``runs/flat_timing_narrow.rst`` and ``runs/clock_skew_narrow.rst`` are the reports of
this run, and the pictures of the top, its west crossing and the partition in
``doc/images`` were drawn from its databases.

In the same tree, ``signoff run --release`` gave::

    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

and ``make handoff`` then built and read back the 3.0 folder with both levels in 17
minutes: the hand-off constraints give every endpoint's slack within 0.002 ps of the
committed constraints, the Liberty arcs lie within 0.84 ps of the layouts' timing, and
the pin table equals ``doc/top_pins_3.0.rst``. ``make test-handoff`` failed on all 9 of
its bad inputs. The routed DEFs kept their MD5 sums through both.

Not done
--------

* ``cal_reset_spacing`` is built so that both legal orders leave the same
  coefficients, so it does not show which order the RTL takes. Only one lane in one
  partition carries an update at the reset, and each spacing meets one capture phase.
* ``latency_write`` classifies a directed word's use by the direction it moves the
  offset, and the instant that a ``ref_first`` word sets in the cycle after the write
  cannot be seen at the ports.
* The aligner's assertion cannot fire in RTL, which has no scan chains; the runs only
  show that it stays quiet.
* Test mode is switched only while ck_adc is low.
* Releases 1.0 to 2.1 were not laid out again. Their sign-off and hand-off stand at
  their commits, and ``a36e88e`` is the last commit at which ``make signoff`` built
  them.
