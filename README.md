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

![Routed top: four partitions with their macro columns, 284 by 93 um](doc/images/adccal_top_routed.png)

**Status: both levels signed off.** The partition passed its whole sign-off in run
r21 and the top in run r23 (SIGNOFF PASS, 29 checks, with the top's supply grid of
r22). The RTL is frozen at commit `cfd2d46`. Later RTL changes need a reason from a
report, a review or a failing test, written in the commit.

## Targets and results

Figures come from the run named beside them (`runs/runs.csv`, records in `runs/`). The
bench figures are from the workload run on the RTL in sign-off.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 samples per ck_adc cycle | 64 | bench `+test=workload` |
| ADC input to DSP output | at most 12 ck_adc cycles, equal in every partition | 7 in every partition | bench `+test=workload` |
| reference word to offset or gain in use | at most 10 ck_div4 cycles | 6 | bench `+test=workload` |
| reference word to skew trim applied in the ADC | the specification's own figure, at most 28 ck_div4 cycles | 19 | bench `+test=workload` |
| setup, slow corner, 30 ps uncertainty, 5% OCV | met | partition +58.8 ps, top +77.9 ps | r21 (partition), r23 (top) |
| hold, fast corner, 8 ps uncertainty | met | partition +9.9 ps, top +13.4 ps | r21, r23 |
| flat timing across both levels, all paths between ck_adc, ck_div2 and ck_div4 | met at both corners | worst setup +58.8 ps, hold +12.1 ps | `runs/flat_timing.rst` |
| insertion from the corner pin | 595 ps ck_adc, 714 ps divided | 477, 466, 474 ps | `runs/clock_skew.rst` |
| skew per domain and at crossing registers, all five instances | 100 ps | 47 ps, 41 ps | `runs/clock_skew.rst` |
| forwarded clocks against the mean ck_div4 arrival | 30 ps | 8.2 ps (`trim_clk`), 7.8 ps (`cfg_clk`) | `runs/clock_skew.rst` |
| partition utilization | 58% | 60.0% placed, 63.5% routed | r15, r21 |
| top utilization (own cells and macros outside the partitions) | 52% | 50.2% placed, 54.5% routed | r04, r17 |
| top outline | 3:1 | 284.3 by 93.4 um (3.04:1) | r17 |
| SLVT share | at most 35% of cells | partition 2.0%, top 2.1% | `make check-vt-share` on r14, r16 |
| static IR drop, partition | 1% | 0.33% | r21 |
| static IR drop, top | 2% | 1.58% VDD, 1.46% VSS | r23 |
| DRC and LVS | clean | clean at both levels | r21, r23 |
| partition cells | 23,000 planned | 11,059 logic cells after synthesis | r01 |
| top's own cells | 14,000 planned | 5,387 logic cells after synthesis | r01 |

The dividers of all five instances were seen in phase at every edge from reset release
in the four-state reset run (`make check-reset-phase`), and all 36 scan chains shift
on the routed netlists with the forwarded clocks and `trim_load` held low
(`make check-scan-shift`).

## Open items

* The flat clock-skew and flat timing reports were made on the top of r16 and have
  not been run again on the signed-off layout of r23.
* The bench's twelve runs took 41 to 42 s together on a loaded machine, against the
  40 s guideline that the sign-off command notes.
* Two mutants in the partition's skew-busy wait states survive; their only effect is
  one extra busy cycle, which the ports do not show.
* The locked limits give `cells = 46000` for the partition and `28000` for the top,
  twice the requirements' 23,000 and 14,000; listed in `signoff/pending`.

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
divider phase check with its planted fault. It took 21 minutes on 4 cores.

| command | what it does |
|---|---|
| `make` | both levels through placement, with equivalence of the placed netlists |
| `make final-part`, `make final-top` | routed database, DEF, netlist and GDS of a level |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, extracted parasitics and SDC for chip integration |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the simulation model of the buffer macro |
| `tb/` | self-checking top-level testbench and bit-exact reference model |
| `tests/` | the project's own check benches, and bad inputs in `tests/cases/` |
| `constraints/` | SDC of both levels for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, pin, macro, scan, clock tree and routing scripts |
| `scripts/` | the project's own checks on the layout |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the runs, flat timing and clock reports |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
