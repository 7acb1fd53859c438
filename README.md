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

**Release 1.1, signed off at commit `715f1a7`.** Release 1.1 adds the trim hold
(`TRIM_CTRL.HOLD` at top address 0x04, `ID` 0xAC02) as an ECO on the routed 1.0 top,
with the 1.0 partition as it is. One `make signoff` from a clean checkout of `715f1a7`,
with an empty build folder (run r33), built both 1.0 levels and the ECO and gave
SIGNOFF PASS for `adccal_part` (28 checks), `adccal_top` (30) and `adccal_top-eco1`
(31), each with its figures held to `runs/signoff.csv`, and the project's own checks
passed on both 1.0 levels and on the ECO layout. The figures were recorded by run r32
from a clean checkout of `3298581`, after which `signoff run --release` passed for all
three. The later commits up to `715f1a7` changed only the project's checks (the ECO's
clock skew check and a mutant proof of 1.1) and records (`runs/15-release-1.1.rst`). Release 1.0 stays buildable, and the 1.0 DEFs of
r32 and r33 are bit for bit those of r30, the run that signed off 1.0 at `1bbcb3d`.

## What changed from 1.0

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

Figures of the partition and the 1.0 top are from r32 and equal those of r30. Figures
of release 1.1 are from the ECO's run in r32, which r33 repeated within the record
check's 2%. Sign-off figures are in `runs/signoff.csv`.

| target | specification | release 1.0 (r32) | release 1.1 (r32) |
|---|---|---|---|
| throughput | 64 samples per ck_adc cycle | 64 | 64 |
| ADC input to DSP output | at most 12 ck_adc cycles | 7 in every partition | 7 |
| reference word to offset or gain in use | at most 10 ck_div4 cycles | 6 | 6 |
| reference word to skew trim applied | at most 28 ck_div4 cycles (1.1: trims that never see the hold) | 19 | 19 |
| last `trim_load` after the response to a hold | at most 10 ck_div4 cycles | | 9 |
| setup, slow corner, 30 ps uncertainty, 5% OCV | met | partition +62.0 ps, top +60.8 ps | top +60.8 ps |
| hold, fast corner, 8 ps uncertainty | met | partition +8.1 ps, top +10.8 ps | top +10.6 ps |
| flat timing across both levels | met at both corners | 45 groups, worst setup +60.8 ps, hold +10.5 ps (`runs/flat_timing.rst`) | 45 groups, worst setup +60.8 ps, hold +10.5 ps (`runs/flat_timing_eco1.rst`) |
| insertion from the corner pin | 595 ps ck_adc, 714 ps divided | 426, 424 and 465 ps (`runs/clock_skew.rst`) | 426, 424 and 465 ps (`runs/clock_skew_eco1.rst`) |
| skew per domain and at crossings | 100 ps | at most 58.7 ps in a domain, 50.2 ps at crossings | at most 58.5 ps in a domain, 50.2 ps at crossings |
| new register's ck_div4 arrival | within the ck_div4 spread | | 417.4 ps, within 406.1 to 464.6 ps |
| forwarded clocks against the mean ck_div4 arrival | 30 ps | +6.0 ps, -1.2 ps | +5.9 ps, -0.8 ps |
| partition utilization | 58% | 60.0% placed, 63.4% routed | unchanged |
| top utilization | 52% | 51.8% placed, 56.8% routed | 56.9% routed |
| die area goals | partition 3,630 um2, top 26,300 um2 | 3,508 um2, 25,863 um2 | 25,863 um2 |
| size of the ECO | frozen outline, pins, pin order, placement | | 87 added, 75 removed, 0 moved, 0 resized, 321 nets rerouted |
| SLVT share | at most 35% of cells | partition 2.8%, top 2.6% | top 2.6% |
| static IR drop | partition 1%, top 2% | partition 0.27%, top 1.39% VDD and 1.23% VSS | 1.39% VDD, 1.23% VSS |
| power, workload at TT | | 98.1 mW with four partitions of 6.04 mW | 98.1 mW |
| DRC and LVS | clean | clean at both levels | clean |
| coverage, lines and branches | 90% | 100% and 100% | 100% and 100% |
| mutants, all and control | 85% and 70% | partition 100% and 95%, top 96.7% and 85% | 96.7% and 90% |
| cells after synthesis | at most 23,000 and 11,000 | partition 11,402, top 5,576 | top 5,343 |
| reset and divider phase, four states | in phase within two ck_div4 cycles | 8 RTL and 12 netlist runs pass | 12 netlist runs pass |
| scan shift through all 36 chains | every chain | pass | pass, top chain 3 235 flops |

## Open items

* The base has no spare cells, so release 1.1 is an all-layer ECO. A later metal-only
  change needs spare cells in the base layout.
* Survivors that the sign-off command still counts: partition 103 and top 7, 101, 102
  and 109 in release 1.0; 7, 102 and 103 in release 1.1. Each is proved equivalent by
  `make check-mutant-proofs` or shown equivalent under a rule of the interface
  specification (`runs/14-surviving-mutants.rst`); none has a test that kills it.
* Hold margins are thin: +8.1 ps in the partition, +10.8 ps at the 1.0 top and
  +10.6 ps at the 1.1 top.
* The new register arrives within the top's ck_div4 spread but 0.1 ps after the latest
  decoder register on its leaf.
* The buffer macro has a typical view only, so its timing, power and IR figures are
  estimates (integration notes, section Estimates).
* The hand-off constraints were read back only in OpenSTA.

## Building and testing

The project needs these installed tools:

* `signoff`, the project's sign-off command, configured in `signoff/` for each level;
* the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also lists their versions and which tool runs each step;
* OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, KLayout and
  Verilator.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design and bench checks of both levels with the top's coverage and
mutants, and those of the release 1.1 ECO on its patched copy; places the partition
with its placement, floorplan and equivalence checks; runs the early constraint checks
of both levels; and runs the four-state reset and divider phase check with its planted
fault and the mutant proofs. It took 13 minutes on a clean clone.

| command | what it does |
|---|---|
| `make` | both levels through placement, with equivalence of the placed netlists |
| `make final-part`, `make final-top` | routed database, DEF, netlist and GDS of a level |
| `make signoff` | both 1.0 levels from a clean checkout to GDS, the release 1.1 ECO on the routed 1.0 top, the sign-off command on all three, and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make eco-top` | the release 1.1 ECO stage on the routed 1.0 top (`build/eco1/final`) |
| `make eco-size` | the change's size from the synthesized 1.0 and 1.1 netlists |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics and stand-alone SDC of releases 1.0 and 1.1 for chip integration, each read back |
| `make test-handoff` | the hand-off checks on their bad inputs |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the simulation model of the buffer macro |
| `eco/` | the release 1.1 changes of the RTL and testbench, as patches |
| `tb/` | self-checking top-level testbench and bit-exact reference model |
| `tests/` | the project's own check benches, and bad inputs in `tests/cases/` |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pin, macro, scan, clock tree and routing scripts |
| `scripts/` | the project's own checks on the layout, and the hand-off scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, pin table |
| `runs/` | table and records of the runs, flat timing and clock reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
