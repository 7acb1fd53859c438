Runs r37 to r40: release 2.1, a metal-only ECO on the routed 2.0 top
======================================================================

Release 2.1 adds ``STATUS.CFG_ERR`` and reads ``ID`` as 0xAC03 (specification, section
Release 2.1). The RTL and bench changes are patches in ``eco/2.1/``, applied after the
2.0 patches to a copy in the build folder, and the 2.1 RTL is synthesized only as the
reference of the equivalence checks (5,358 cells, 941 registers, one more than 2.0).
The change itself is made on the routed 2.0 top by ``make eco-top-1250``: a connection
script rewires spare cells in a copy of the 2.0 database, and a wiring stage draws the
changed nets on M1 to M4 while every other net is held. The 2.0 partition is used as it
is.

The logic
---------

The flag is a spare flop of group 14 on the decoder's own ck_div4 leaf
(``clknet_leaf_47__03101_``, 2.0 um from ``u_decoder.request_valid``), so its clock pin
and its place in top chain 2 stay. Its QN is the flag's complement. The nets that the
gates join were found by query of the routed database, and the equivalence checks
prove the result. Nine
spare gates from groups 13, 14, 16, 17 and 19, the nearest free ones of each type to
the nets that they join, do the rest (specification, table Spare cells used by release
2.1):

* the clear term, an executed top read of address 0x03, is one AND2 of the 2.0 nets
  for the top read and for ``request_addr == 0x03``;
* the next state, ``rst_n & (request_valid & refuse | flag & !clear)``, takes a NOR2,
  an AO22 and an AND2;
* bit 0 of ``ID`` enters the top-read term of response bit 0 through an OR2 on the A1
  input of its AO32, ahead of the selection of ``reg_rdata``;
* bit 2 of ``STATUS`` enters the term ``B1 & B2`` of the AO221 that forms response bit
  2: B1 takes ``REF_LATENCY`` bit 2 or the flag's read term, and B2 the select of that
  register or the read term held by the qualified top read.

The first netlist (r37a) put the flag's read term on B2 unqualified. The sign-off
command's equivalence check failed on it::

    FAIL  equiv        5 of 6 items passed, 251 s
            fail registers: 2 of 971 registers' next states differ from the synthesised netlist: u_decoder.cfg_out_data[2], u_decoder.slot1_data[2]

The RTL gives a partition's returning read data precedence over a top read. No run
from reset has both at once, since the decoder takes no request while it waits for read
data, but the check compares next states from any matching state, and in that state the
flag's term reached the response. Holding the term by ``_03602_``, the 2.0 net that is
the top read with no read data returning, passed the check, and the equivalence checker
proves the same pair (``make equiv-eco-1250``).

The wiring
----------

The wiring stage lists the 2.0 shapes of every net that the change touches. Only one
reaches V4 and above::

    start net10042: M1 3 V1 3 M2 34 V2 18 M3 39 V3 8 M4 24 V4 8 M5 23 V5 4 M6 6 (from V4 up)

``net10042`` (``REF_LATENCY`` bit 2) loses the AO221's B1. Its branch to that pin runs 16
um east on M5 and M6. Dropping it would change V4 to M6, so the stage cuts the branch
at its junction on M2 (one segment) and hands the rest, with its 20 M5, 6 M6, 6 V4 and
4 V5 shapes, to the new net that drives B1. The OR2 that drives it reaches the cut end
on M2 to M4. Every other net that gains a pin keeps its 2.0 wiring and gains a branch,
drawn from the nearest of its own pins; the held set stayed whole, V4 to M9.

The scratch sessions read the patched DEF with every other net as special wiring. The
router could not reach every freed pin at first. A pin that a net lost is often still
covered by that net's wire, which passes over it to the next pin:

==================================================== ==========================================
attempt                                              result
==================================================== ==========================================
one session a net, the rest held                     ``spare_19_and2/A`` had no access point
changed nets together, all with their wiring free    clean, but ``_03602_``, a tapped net, redrawn (22 shapes)
tapped nets held, branches from their nearest pin     clean after three pins were refused
==================================================== ==========================================

In the last form the two nets that lose a pin stay free: ``_03603_`` (5 shapes redrawn,
where its wire passed over the freed pin) and the tie net of spare group 19 (5 shapes).
The first branch pins of ``_03602_`` and ``net4468`` shut the branch in or left a
violation, and the stage took the next pin. The stage's report::

    nets changed 25
    shapes M1 added 40 removed 24
    shapes M2 added 215 removed 76
    shapes M3 added 288 removed 42
    shapes M4 added 150 removed 15
    shapes M5 added 20 removed 20
    shapes M6 added 6 removed 6
    shapes V1 added 40 removed 24
    shapes V2 added 95 removed 23
    shapes V3 added 94 removed 4
    shapes V4 added 6 removed 6
    shapes V5 added 4 removed 4
    held shapes changed 0

The M5, M6, V4 and V5 lines are the handed-on branch, whose shapes change net and not
place. The picture shows the change over the decoder's corner, with the wires added in
red, those dropped in blue and the spares used in yellow
(``doc/images/adccal_top_1250_eco1_change.png``).

The partition read paths
------------------------

``make read-endpoints`` times the 32 register inputs that a partition's ``reg_rdata``
reaches, on the routed 2.0 top and on the 2.1 top, each with the parasitics of its own
sign-off run and the 2.0 partition's views:

======= ======= ========= ================== ================= ==================================
corner  check   endpoints worst before (ps)  worst after (ps)  largest change at one endpoint (ps)
======= ======= ========= ================== ================= ==================================
slow    setup   32        112.0              110.2             1.8
slow    hold    32        186.5              186.1             0.6
fast    setup   32        418.7              417.6             1.1
fast    hold    32        86.2               86.4              0.3
======= ======= ========= ================== ================= ==================================

The read paths keep their cells and wires; the small shifts come from the new wires'
coupling in the extraction.

The bench
---------

The 2.1 bench patch makes the model set the flag when a refused request's response is
queued and clear it at a read of ``STATUS``, and expects ``ID`` 0xAC03. The design
check allows 12 runs, which 2.0 already used, so the new tests follow three of them as
``+then=`` tests: ``registers,then=cfg_err`` (one check for each cause of refusal with
``STATUS`` read before and after, read and clear, a ``STATUS`` read queued behind a
refused request's response with ``cfg_out_ready`` at 0, calibration reset and
``TRIM_CTRL.HOLD`` writes leaving the flag), ``overload,then=cfg_err_reset`` (``rst_n``
in mid-traffic with the flag set, and a ``STATUS`` read and a refused request in the
first cycle after it) and ``ref_first,then=saturate``. The last writes every offset
to its limit and gives the converter 40 LSB of offset, so that a step overflows the
accumulator and lines 28 and 29 of ``lms_step.sv``, unreached on the 2.0 RTL, are
reached: line and branch coverage of the 2.1 RTL is 100%.

``make check-bench21-faults`` runs the bench on a copy with one 2.1 change taken back,
and both cases fail::

    fault caught: bench21_cfg_err_2_0
    fault caught: bench21_id_2_0

The sign-off command's mutants of the 2.1 copy score 96.7% and 90%, with the survivors
7, 102 and 103 of 2.0. None of its 50 mutants lies in the new logic. Fourteen mutants
of the flag, ``STATUS`` bit 2 and ``ID`` were written by hand and run once on a copy
outside the project: eleven fail the bench, two of them only in the new runs, and three
survive, which reading the RTL shows equivalent (``is_read`` or ``execute`` dropped
from the clear term, where a write of ``STATUS`` is always refused and a held read
clears a flag that is already 0, and the clear given precedence over the set, which
never meet). They are not part of the make targets.

The recorded run (r38)
----------------------

After the 2.0 partition's sign-off in the work tree (SIGNOFF PASS, 29 checks),
``signoff run signoff/adccal_top_1250_eco1.toml --record`` at ``3af0d8f`` signed off
the 2.1 top and recorded its figures::

    SIGNOFF PASS adccal_top_1250-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       16 of 16 items passed
    PASS  goals        9 of 9 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

An earlier full run of the same layout (r37) failed only its levels and record
checks: the 2.0 partition's GDS had been written again since its own sign-off, and the
2.1 configuration had no recorded row yet. The same run put the top's power at 82.5 mW,
because without the partition's own run the partitions' 25.3 mW were not counted.

2.0 against 2.1
---------------

Sign-off figures are those of the 2.0 top's recorded run and of r38, with the 2.0
partition's views in both:

================================= ================== ==================
figure                            2.0                2.1
================================= ================== ==================
setup, slow / typical / fast      +57.9 / +171.1 /   +57.9 / +171.1 /
                                  +224.7 ps          +224.7 ps
hold, slow / typical / fast       +48.6 / +27.2 /    +48.6 / +27.2 /
                                  +13.3 ps           +13.3 ps
read endpoints, slow setup        +112.0 ps          +110.2 ps
read endpoints, fast hold         +86.2 ps           +86.4 ps
timed endpoints                   10,118             10,120
registers                         940                941
cells added, removed, moved,      (new layout)       0, 0, 0, 0
resized
nets rerouted                     (new layout)       25
spare cells used                  0 of 341           10 of 341
wire length                       143,513.8 um       143,734.9 um
vias                              144,486            144,664
mean ck_div4 arrival, slow        434.87 ps          434.88 ps
clock skew (sign-off)             84.5 ps            84.5 ps
skew, project check (r40)         90.1 ps in a       90.1 ps in a
                                  domain, 86.3 ps at domain, 86.3 ps at
                                  crossings          crossings
power, workload at TT             107.804 mW         107.804 mW
static IR drop, VDD and VSS       1.55% and 1.38%    1.55% and 1.38%
DRC and LVS                       clean              clean
================================= ================== ==================

The wire added is 28.5 um on M2, 116.2 um on M3 and 76.5 um on M4.

The release runs (r39 and r40)
------------------------------

``1460b63`` was cloned into an empty work tree with an empty build folder, and
``make signoff`` ran there without flags (r39). Both partitions and the 1.0 top passed,
and then the 2.1 top failed four checks::

    ERROR power        0 of 1 items passed, 813 s
            error run: macro.report: there is no file build/signoff/adccal_part_1250/report.json
    ERROR levels       0 of 1 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail measured: 1 recorded figures were not measured: power_mw
    SIGNOFF FAIL adccal_top_1250-eco1 (not signed off): 27 passed; failed: power, ir, levels, record

The 2.0 chain signs off both tops side by side in a sub-make with ``-j 2``. The 2.0
top's make target has the partition's sign-off as a prerequisite, so the sub-make ran
it a second time, and the sign-off command empties a run's folder when it starts, while
the 2.1 top was reading the partition's report. r39 was stopped there. Commit
``881045f`` runs the two tops' sign-off without their make targets, once the
partition's run and both layouts are done.

r40 is the same command on a clean clone of ``881045f`` with an empty build folder. It
ended without error after 110 minutes::

    == release1
    SIGNOFF PASS adccal_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adccal_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    == release2
    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_1250-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

The sign-off of the 2.1 top passed its frozen check (16 of 16 items), its goals (9 of
9), the equivalence check against the synthesized 2.1 reference and the record check
against r38's figures, which it repeated: setup +57.9 ps and hold +13.3 ps, 107.804 mW,
IR drop 1.545% on VDD and 1.377% on VSS, 0 DRC violations. The DEFs are bit for bit
those of r36 for the 1.0, 1.1 and 2.0 levels (``a01eefc0``, ``0ed8690d``, ``aba1ff30``,
``14a47aea``, ``4a89103e`` by MD5), and the 2.1 DEF and netlist are those of r38
(``7fbeba3b`` and ``a7255f0b``).

Every project check passed on the four layouts, and every planted fault was caught. On
the 2.1 layout with the 2.0 partition, from the sign-off run's parasitics:

* flat timing: 46 groups at both corners, worst setup +37.1 ps and hold +7.2 ps, as on
  2.0 (``runs/flat_timing_1250_eco1.rst``); the cycle relations pass;
* clocks: insertion 468.5, 468.1 and 538.1 ps, skew at most 90.1 ps in a domain and
  86.3 ps at crossings, forwarded clocks +11.5 and -1.2 ps, and the flag flop at
  458.6 ps within the top's ck_div4 spread of 448.0 to 538.1 ps
  (``runs/clock_skew_1250_eco1.rst``);
* scan shift through all 36 chains, 12,302 scan flops, with the flag flop at place 141
  of top chain 34, and a cut at its scan input fails (306 errors);
* four-state reset and divider phase: 12 netlist runs pass;
* SLVT 3.5% of the top's cells;
* the floorplan check: every cell and chain place as in the base, 10 spares used and
  331 free, 57 of them in the decoder's region, and all five bad inputs fail;
* ``make equiv-top-1250-eco1`` and ``make equiv-eco-1250``: the equivalence checker
  finds the 2.1 reference equal to the 2.1 RTL and the ECO's netlist equal to the
  reference; ``make equiv-eco`` proves the 1.1 ECO as before;
* ``make check-bench21-faults``: both bad RTL copies fail the bench.

``signoff run signoff/adccal_top_1250_eco1.toml --release -j 4`` in the same tree, with
a folder of its own, applied the release bars to the r40 layout::

    SIGNOFF PASS adccal_top_1250-eco1: 31 passed; not applicable: antenna, rebuilt, faults

``make read-endpoints`` in the same tree gave the table of section The partition read
paths again, to the 0.1 ps.

``make handoff`` then ran in the same tree for 100 minutes and ended without error. It
wrote the views of releases 1.0, 1.1, 2.0 and 2.1 and read each back. For 2.1
(``build/handoff/2.1``): the netlist, LEF and the three Liberty views have the same
1,704 ports; the GDS spans the LEF's 276.048 by 93.69 um with the 2.0 partitions at
their LEF outlines; the Liberty arcs lie within 0.88, 0.71 and 0.75 ps of the layout's
timing at the slow, typical and fast corners (limit 3 ps); the six stand-alone
constraint files give every endpoint's slack within 0.001 ps of the committed
constraints (limit 1 ps); and the pin table generated from the 2.1 routed DEF equals
the committed one of release 1.0::

    LIBERTY ARCS PASS 2.1 adccal_top slow (limit 3 ps)
    HANDOFF SDC PASS 2.1 adccal_top shift fast
    doc/top_pins.rst matches the release 2.1 layout

``make test-handoff`` in the same tree runs the hand-off checks on 23 bad inputs, 7 of
them on the 2.1 views (a scan output's budget dropped from a constraint file, a pin
left out of the LEF, a cut Liberty view, a GDS outline that is not the LEF's, a
Liberty load axis changed against the layout, and a pin moved in the 2.1 DEF), and
each fails as it must.
