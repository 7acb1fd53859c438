# Chinook-ADCCAL

Chinook-ADCCAL is the background mismatch calibrator of a 72 GS/s, 64-way interleaved
8-bit ADC. Every ck_adc cycle (1.125 GHz) it corrects the offset and gain of 64
samples in 64 correction lanes and hands 128 corrected samples per ck_div2 cycle to the
DSP. In the background it compares a 10-bit reference converter, which lands on every
1,025th instant, with the corrected sample of the same instant and moves each
sub-converter's offset, gain and skew by sign-sign LMS. Skew is corrected in the ADC
through serial trim frames to its delay lines. The design is SystemVerilog in ASAP7,
hardened as four `adccal_part` partitions (one per track-and-hold group) in one
`adccal_top` with 16 two-clock 128x64 SRAM macros as the alignment buffer.

![Routed top: four partitions, each with its macro column to the west, 276 by 94 um](doc/images/adccal_top_routed.png)

**Release 2.0, signed off at commit `1d70300`.** Release 2.0 is the 1.25 GHz speed
grade: the function of release 1.1 with ck_adc at 800 ps, `REF_LATENCY` up to 225, a
new base of both levels in the 1.0 outlines and pin order, and spare cells in both
levels for later metal-only changes. One `make signoff` from a clean checkout of
`1d70300`, with an empty build folder (run r36), built and signed off all five
configurations, with the release 1.0 and 1.1 chain and the release 2.0 chain side by
side, and held each configuration's figures to `runs/signoff.csv`. See section Release
runs for its verdicts. The 2.0 figures were recorded by run r34 in the work tree.
The commits after `1d70300` change only the hand-off's folder listing and records.

**Release 1.1, signed off at commit `715f1a7`.** Release 1.1 adds the trim hold
(`TRIM_CTRL.HOLD` at top address 0x04, `ID` 0xAC02) as an ECO on the routed 1.0 top,
with the 1.0 partition as it is (runs r32 and r33, `runs/15-release-1.1.rst`). Releases
1.0 and 1.1 stay buildable from this checkout, and their DEFs in r36 are bit for bit
those of r30 and r32.

## What changed from 1.1 to 2.0

* ck_adc runs at 800 ps, with ck_div2 at 1,600 ps and ck_div4 at 3,200 ps. Every other
  figure keeps its 1.0 value, port budgets in picoseconds included. The 2.0
  constraints are `constraints/adccal_part_1250.sdc` and `constraints/adccal_top_1250.sdc`.
* `REF_LATENCY_MAX` is 225 in `release2/rtl.patch`, applied after the 1.1 patch to a
  copy of the sources. The specification derives the read window's margin at 225 (4
  rows inside the request window, 28 cycles before a row is written again).
* Before any change, the 1.0 partition and the 1.1 top were timed at 800 ps. Only the
  two ck_adc register rows failed, the lanes' multipliers at -26.9 ps and the
  aligner's capture at -25.3 ps (`runs/16-timing-at-800ps.rst`).
* Both levels are synthesized at 800 ps with RVT, LVT and SLVT cells offered, which
  closes the lane paths by threshold alone (SLVT share 5.9% and 3.5%). The flow
  variants `adccal_part_1250` and `adccal_top_1250` include the 1.0 settings and keep
  the 1.0 outlines. The top's clock gates stand in a row above the trunk's middle
  through placement. No RTL change beyond the range was needed.
* Spare groups (NAND2, NOR2, AND2, OR2, XOR2, two inverters, a buffer, an AO22 and scan
  flops) stand on a grid in both levels, 10 in the partition and 31 in the top. Each
  spare flop is clocked from its area's domain, has D tied low and is chained. The
  specification lists them (section Spare cells), and the floorplan check holds
  their count and spread.
* `make signoff` signs off all five configurations and the project's checks on the
  1.0, 1.1 and 2.0 layouts. `make handoff` also writes the 2.0 views.

![Routed 2.0 top, 276 by 94 um, in the 1.0 outline](doc/images/adccal_top_1250_routed.png)

![Routed 2.0 partition, 43.3 by 81.0 um](doc/images/adccal_part_1250_routed.png)

## What changed from 1.0 to 1.1

* The function, specification and interface of the trim hold, marked as release 1.1,
  with the requests that meet a hold and the resets (interface specification, section
  Trim hold).
* The RTL and testbench changes are patches in `eco/`, applied to a copy in the build
  folder. The 1.0 RTL, constraints and flow scripts are unchanged.
* The ECO stage patches the routed 1.0 top: 87 cells added, 75 removed, none moved or
  resized, 321 nets rerouted, and filler changed only where the new cells went. The
  patch comes from a comparison of the 1.0 layout's netlist with the synthesized 1.1
  RTL (specification, section Size of the change).
* The 1.0 bench gained the run `windows`, which kills five of the ten survivors of
  release 1.0. Three more are proved equivalent, and two rest on rules that the
  interface specification now states (`runs/14-surviving-mutants.rst`).

## Targets and results

Figures of 1.0 and 1.1 are from r32, which r33 and r36 repeated. Figures of 2.0 are
from r34, which r36 repeated within the record check's 2%. Sign-off figures are in
`runs/signoff.csv`, and `runs/17-release-2.0.rst` compares 1.1 with 2.0 level by level.

| target | specification | release 1.0 (r32) | release 1.1 (r32) | release 2.0 (r34) |
|---|---|---|---|---|
| clock | 1.125 GHz, 2.0: 1.25 GHz | 888.9 ps | 888.9 ps | 800 ps |
| throughput | 64 samples per ck_adc cycle | 64 | 64 | 64 |
| ADC input to DSP output | at most 12 ck_adc cycles | 7 in every partition | 7 | 7 |
| reference word to offset or gain in use | at most 10 ck_div4 cycles | 6 | 6 | 6 |
| reference word to skew trim applied | at most 28 ck_div4 cycles (1.1: trims that never see the hold) | 19 | 19 | 19 |
| last `trim_load` after the response to a hold | at most 10 ck_div4 cycles | | 9 | 9 |
| `REF_LATENCY` range | up to 180 ns | 0 to 203 | 0 to 203 | 0 to 225 |
| setup, slow corner, 30 ps uncertainty, 5% OCV | met | partition +62.0 ps, top +60.8 ps | top +60.8 ps | partition +37.1 ps, top +57.9 ps |
| hold, fast corner, 8 ps uncertainty | met | partition +8.1 ps, top +10.8 ps | top +10.6 ps | partition +7.6 ps, top +13.3 ps |
| flat timing across both levels | met at both corners | 45 groups, worst setup +60.8 ps, hold +10.5 ps (`runs/flat_timing.rst`) | 45 groups, worst setup +60.8 ps, hold +10.5 ps (`runs/flat_timing_eco1.rst`) | 46 groups, worst setup +37.1 ps, hold +7.2 ps (`runs/flat_timing_1250.rst`) |
| insertion from the corner pin | 595 ps ck_adc, 714 ps divided | 426, 424 and 465 ps (`runs/clock_skew.rst`) | 426, 424 and 465 ps (`runs/clock_skew_eco1.rst`) | 469, 468 and 538 ps (`runs/clock_skew_1250.rst`) |
| skew per domain and at crossings | 100 ps | at most 58.7 ps in a domain, 50.2 ps at crossings | at most 58.5 ps in a domain, 50.2 ps at crossings | at most 90.1 ps in a domain, 86.3 ps at crossings |
| new register's ck_div4 arrival | within the ck_div4 spread | | 417.4 ps, within 406.1 to 464.6 ps | |
| forwarded clocks against the mean ck_div4 arrival | 30 ps | +6.0 ps, -1.2 ps | +5.9 ps, -0.8 ps | +11.5 ps, -1.2 ps |
| partition utilization | 58%; 2.0: placed cells within 1,978 um2 | 60.0% placed, 63.4% routed | unchanged | 60.2% placed (1,951.4 um2), 64.0% routed |
| top utilization | 52% | 51.8% placed, 56.8% routed | 56.9% routed | 52.3% placed, 57.0% routed |
| die area goals | partition 3,630 um2, top 26,300 um2 | 3,508 um2, 25,863 um2 | 25,863 um2 | 3,508 um2, 25,863 um2 (1.0 outlines) |
| size of the ECO | frozen outline, pins, pin order, placement | | 87 added, 75 removed, 0 moved, 0 resized, 321 nets rerouted | |
| frozen against the routed 1.0 DEFs | ports, pins, pin order, outline | | | unchanged at both levels |
| spare cells | about 10 groups in the partition, about 30 in the top | | | 10 groups of 1 flop (12.1 um2), 31 groups of 2 flops (48.8 um2) |
| SLVT share | at most 35% of cells | partition 2.8%, top 2.6% | top 2.6% | partition 5.9%, top 3.5% |
| static IR drop | partition 1%, top 2% | partition 0.27%, top 1.39% VDD and 1.23% VSS | 1.39% VDD, 1.23% VSS | partition 0.29%, top 1.55% VDD and 1.38% VSS |
| power, workload at TT | | 98.1 mW with four partitions of 6.04 mW | 98.1 mW | 107.8 mW with four partitions of 6.32 mW, macros at 2.25 mW |
| DRC and LVS | clean | clean at both levels | clean | clean at both levels |
| coverage, lines and branches | 90% | 100% and 100% | 100% and 100% | top 99.5% and 99.4% |
| mutants, all and control | 85% and 70% | partition 100% and 95%, top 96.7% and 85% | 96.7% and 90% | partition 100% and 95%, top 96.7% and 90% |
| cells after synthesis | at most 23,000 and 11,000 | partition 11,402, top 5,576 | top 5,343 | partition 11,296, top 5,364 |
| reset and divider phase, four states | in phase within two ck_div4 cycles | 8 RTL and 12 netlist runs pass | 12 netlist runs pass | 12 netlist runs pass |
| scan shift through all 36 chains | every chain | pass | pass, top chain 3 235 flops | pass, spare flops included |
| `REF_LATENCY_MAX` on the netlists | 225 taken, 226 refused | | | 24 runs pass on the synthesized and on the routed netlists |

## Release runs

Run r36 cloned `1d70300` into an empty work tree with an empty build folder and ran
`make signoff` without flags, so that every configuration's figures were held to
`runs/signoff.csv`. It ended:

    SIGNOFF PASS adccal_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adccal_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks passed on the 1.0, 1.1 and 2.0 layouts, and the planted faults
of the 2.0 checks failed as they must. The frozen checks of both 2.0 levels passed
against the routed 1.0 DEFs. The 2.0 DEFs of r36 are bit for bit those of r34.
`signoff run --release` passed for both 2.0 levels (29 and 31 checks) on the r34
layouts in the work tree. After r36, `make handoff` in its tree built the views of
releases 1.0, 1.1 and 2.0 and read each back, with every pin table equal to 1.0's. An earlier clean run, r35 at `fb370b5`, stopped when the
2.0 top's frozen check found no routed 1.0 top yet, since the other chain had not
built it. `1d70300` routes the 1.0 levels before the chains start
(`runs/17-release-2.0.rst`).

## Open items

* Hold margins are thin: +8.1 ps in the 1.0 partition, +10.8 ps at the 1.0 top and
  +10.6 ps at the 1.1 top, and +7.6 ps in the 2.0 partition (a scan path at the fast
  corner), +7.2 ps in its flat timing.
* The 2.0 top's ck_div4 registers spread over 90.1 ps of the 100 ps limit, and a
  crossing takes 86.3 ps. The aligner's branch arrives last (538 ps): its clock gate
  stands in the row above the trunk, about 80 um south of its registers, and the
  routed branch came out about 50 ps later than the tree builder's estimate.
* Survivors that the sign-off command still counts: partition 103 and top 7, 101, 102
  and 109 in release 1.0; 7, 102 and 103 in releases 1.1 and 2.0. Each is proved
  equivalent by `make check-mutant-proofs` (on the 2.0 copy too for 7 and 102) or shown
  equivalent under a rule of the interface specification (`runs/14-surviving-mutants.rst`);
  none has a test that kills it.
* On the 2.0 RTL the top's bench leaves lines 28 and 29 of `lms_step.sv` and one branch
  unreached (99.5% of lines), which 1.1 reached.
* The 1.1 base had no spare cells, so release 1.1 is an all-layer ECO. The 2.0 base has
  them, but no metal-only change has been tried on it.
* The 1.1 ECO's new register arrives within the top's ck_div4 spread but 0.1 ps after
  the latest decoder register on its leaf.
* The buffer macro has a typical view only, so its timing, power and IR figures are
  estimates (integration notes, section Estimates).
* The hand-off constraints were read back only in OpenSTA.
* The equivalence checker has proved the ECO netlist (`make equiv-eco`) in the work
  tree only, and no 2.0 netlist. The sign-off command's equivalence and RTL checks pass
  on every layout.

## Building and testing

The project needs these installed tools:

* `signoff`, the project's sign-off command, configured in `signoff/` for each level;
* the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also lists their versions and which tool runs each step;
* OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, KLayout and
  Verilator.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs two chains side by side. The first runs the lock, design and bench checks of
both 1.0 levels with the top's coverage and mutants, and those of the release 1.1 ECO
on its patched copy; places the 1.0 partition with its placement, floorplan and
equivalence checks; runs the early constraint checks of both 1.0 levels; and runs the
four-state reset and divider phase check with its planted fault and the mutant
proofs. The second runs the lock, design and bench checks of both 2.0 levels, places
the 2.0 partition with its spares and its floorplan check, and runs the early checks
of both 2.0 levels. It took 16 minutes on a clean clone of `c950bd2` with an empty
HOME.

| command | what it does |
|---|---|
| `make` | both 1.0 levels through placement, with equivalence of the placed netlists |
| `make final-part`, `make final-top` | routed database, DEF, netlist and GDS of a 1.0 level |
| `make final-adccal_part_1250`, `make final-adccal_top_1250` | the same for a 2.0 level |
| `make signoff` | every level from a clean checkout to GDS, the release 1.1 ECO on the routed 1.0 top, the sign-off command on all five configurations and the project's own checks, in two chains side by side with logs in `build/signoff_logs`; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make signoff-1250`, `make signoff-checks-1250` | the 2.0 levels and their checks alone |
| `make eco-top` | the release 1.1 ECO stage on the routed 1.0 top (`build/eco1/final`) |
| `make eco-size` | the change's size from the synthesized 1.0 and 1.1 netlists |
| `make timing-800-base` | the 1.0 partition and 1.1 top timed with the 2.0 constraints |
| `make spare-tables` | the specification's tables of spare cells from the routed 2.0 DEFs |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics and stand-alone SDC of releases 1.0, 1.1 and 2.0 for chip integration, each read back |
| `make test-handoff` | the hand-off checks on their bad inputs |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the simulation model of the buffer macro |
| `eco/` | the release 1.1 changes of the RTL and testbench, as patches |
| `release2/` | the release 2.0 change of the RTL, as a patch after those of 1.1 |
| `tb/` | self-checking top-level testbench and bit-exact reference model |
| `tests/` | the project's own check benches, and bad inputs in `tests/cases/` |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pin, macro, scan, clock tree and routing scripts |
| `scripts/` | the project's own checks on the layout, and the hand-off scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, pin table |
| `runs/` | table and records of the runs, flat timing and clock reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
