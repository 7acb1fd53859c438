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

![Placed top: four partitions (blue) with their macro columns (green)](doc/images/adccal_top_placed.png)

**Status: not signed off.** Both levels are placed on their designed floorplans with
timing met at placement. The clock trees, routing and sign-off of both levels are in
progress, and every open item stands in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 samples per ck_adc cycle | 64 | bench `+test=workload` on RTL |
| ADC input to DSP output | at most 12 ck_adc cycles, equal in every partition | 7 | bench `+test=workload` on RTL |
| reference word to offset or gain in use | at most 10 ck_div4 cycles | 6 | bench `+test=workload` on RTL |
| reference word to skew trim applied in the ADC | own figure, at most 28 ck_div4 cycles | 19 | bench `+test=workload` on RTL |
| partition utilization | 58% | 59.8% at placement | r02 |
| top utilization | 52% | 52.2% at placement | r04 |
| SLVT share | at most 35% of cells | 0% after synthesis | r01 |
| partition cells | 23,000 planned | 11,059 logic cells after synthesis | r01 |
| top's own cells | 14,000 planned | 5,387 logic cells after synthesis | r01 |
| setup at the slow corner, partition | met, 30 ps uncertainty, 5% OCV | +39.0 ps at placement (ck_adc) | r02 |
| setup at the slow corner, top | met | +103.1 ps at placement (ck_adc) | r04 |

Runs are listed in `runs/runs.csv`, with a record of each run that decided something in
`runs/`.

## Building and testing

The project needs these installed tools:

* `signoff`, the project's sign-off command, configured in `signoff/` for each level;
* the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also lists their versions and which tool runs each step;
* OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, KLayout and
  Verilator.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design and bench checks of both levels, places the partition with
its placement, floorplan and equivalence checks, runs the early constraint checks of
both levels, and runs the project's four-state reset and divider phase check with its
planted fault. `make` alone rebuilds both levels through placement.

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
| `doc/` | specification, interface, design review |
| `runs/` | table and records of the runs |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
