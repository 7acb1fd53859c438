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

**Release 1.0, signed off at commit `1bbcb3d`.** One `make signoff` from a clean
checkout of that commit, with an empty build folder, gave SIGNOFF PASS at both levels
(run r30: `adccal_part` 27 checks, `adccal_top` 29 checks), and `signoff run --release`
then passed at both levels against the recorded figures. The project's own checks pass
on the same layouts, the flat timing and clock checks after a fix to their make rule
(`5a4deae`), which changed no design input. Later commits add records, documents and
hand-off scripts only. The run is recorded in `runs/13-release.rst`.

## Targets and results

Every figure below is from the release run r30 unless another run is named. Sign-off
figures are in `runs/signoff.csv`.

| target | specification | measured |
|---|---|---|
| throughput | 64 samples per ck_adc cycle | 64 |
| ADC input to DSP output | at most 12 ck_adc cycles, equal in every partition | 7 in every partition |
| reference word to offset or gain in use | at most 10 ck_div4 cycles | 6 |
| reference word to skew trim applied in the ADC | at most 28 ck_div4 cycles | 19 to 20 |
| setup, slow corner, 30 ps uncertainty, 5% OCV | met | partition +62.0 ps, top +60.8 ps |
| hold, fast corner, 8 ps uncertainty | met | partition +8.1 ps, top +10.8 ps |
| flat timing across both levels, all paths between ck_adc, ck_div2 and ck_div4 | met at both corners | 45 groups, worst setup +60.8 ps, hold +10.5 ps (`runs/flat_timing.rst`) |
| insertion from the corner pin | 595 ps ck_adc, 714 ps divided | 426, 424 and 465 ps (`runs/clock_skew.rst`) |
| skew per domain and at crossing registers, all five instances | 100 ps | 14.8, 16.1 and 58.7 ps in a domain, at most 50.2 ps at crossings |
| forwarded clocks against the mean ck_div4 arrival | 30 ps | +6.0 ps (`trim_clk`), -1.2 ps (`cfg_clk`) |
| partition utilization | 58% | 60.0% placed, 63.4% routed |
| top utilization (own cells and macros outside the partitions) | 52% | 51.8% placed, 56.8% routed |
| top outline | 3:1 | 276.0 by 93.7 um (2.95:1, core 2.99:1) |
| die area goals | partition 3,630 um2, top 26,300 um2 | 3,508 um2, 25,863 um2 |
| SLVT share | at most 35% of cells | partition 2.8%, top 2.6% |
| static IR drop | partition 1%, top 2% | partition 0.27%, top 1.39% VDD and 1.23% VSS |
| power, workload at TT | | top 98.1 mW with four partitions of 6.04 mW |
| DRC and LVS | clean | clean at both levels |
| coverage, lines and branches | 90% | 100% and 100% |
| mutants, all and control | 85% and 70% | partition 93% and 90%, top 90% and 85% |
| cells after synthesis | at most 23,000 and 11,000 | partition 11,402, top 5,576 |
| reset and divider phase, four states, RTL and routed netlists | in phase within two ck_div4 cycles, no control output unknown | 8 and 12 runs pass, in phase 8 cycles before release (`runs/12-reset-phase.rst`) |
| scan shift through all 36 chains | every chain | pass on the signed-off netlists |

The sizes in the specification's Levels table are the synthesized counts at
`GAIN_WIDTH` 8 (11,402 and 5,315 cells), beside the requirements' estimates of 23,000
and 14,000. The top's count rose to 5,576 with the reset fix of `b97ca3e`.

## Closed in this release

* The top outline meets its die-area goal and the 52% target (runs r24 to r28,
  `runs/09-top-outline.rst`).
* The master phase counter is cleared at a known edge, so the routed netlists come out
  of an unknown power-up in phase (`runs/12-reset-phase.rst`).
* The top's VDD drop with the partitions' power counted, 2.007% on the first release
  layout, is 1.39% with M6 straps every 2.7 um (r29).
* The rise of the top's power from 74 to 99 mW is the partitions' own power, which a
  top run counts once the partition has passed on the same GDS
  (`runs/10-top-power.rst`).
* The flat clock report and the flow's clock report differ by construction; the flat
  figures are the ones held to the limits (`runs/13-release.rst`).
* The bench's twelve runs take 2.5 s, against 41 s before (`runs/11-bench-time-and-mutants.rst`).
* The two skew-busy mutants meet the interface's wait rule, now written in its section
  LMS updates, and are counted as equivalent.
* Hand-off views of both levels, with stand-alone constraints per mode and corner, each
  read back by `make handoff` (integration notes).

## Open items

* Six mutants of the top and two of the partition's control sample survive
  (`runs/11-bench-time-and-mutants.rst`). Both levels pass the mutation limits, and each
  survivor still needs a better test.
* Hold margins are thin: +8.1 ps in the partition and +10.8 ps at the top.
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
mutants, places the partition with its placement, floorplan and equivalence checks,
runs the early constraint checks of both levels, and runs the four-state reset and
divider phase check with its planted fault. It took 12 minutes on a clean clone.

| command | what it does |
|---|---|
| `make` | both levels through placement, with equivalence of the placed netlists |
| `make final-part`, `make final-top` | routed database, DEF, netlist and GDS of a level |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level, and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics and stand-alone SDC for chip integration, each read back |
| `make test-handoff` | the hand-off checks on their bad inputs |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the simulation model of the buffer macro |
| `tb/` | self-checking top-level testbench and bit-exact reference model |
| `tests/` | the project's own check benches, and bad inputs in `tests/cases/` |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pin, macro, scan, clock tree and routing scripts |
| `scripts/` | the project's own checks on the layout, and the hand-off scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, pin table |
| `runs/` | table and records of the runs, flat timing and clock reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
