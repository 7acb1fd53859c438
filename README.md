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

![Routed 3.0 top, 140.4 by 186.6 um: groups 0 and 1 in the south row, 2 and 3 in the north row](doc/images/adccal_top_narrow_routed.png)

**Release 3.0, signed off at commit `38e098d`.** Release 3.0 is release 2.1 in a new
top for a slot at most 150 um wide, built from RTL with three mends (section What
changed from 2.1 to 3.0). The four tiles stand in two rows, and the die is 140.4 by
186.6 um (26,194 um2). Both levels are laid out from the mended RTL and keep the
ports, pins, pin order and outline of the first 3.0 layout, signed off at `f5b80fd`,
which this layout replaces. One `make signoff` from a clean checkout of `38e098d`, with
an empty build folder (run r55, 42 minutes), gave SIGNOFF PASS for the partition and the
top, and every project check passed. See section Release runs. The later commits
change documents, pictures and records only.

**Release 2.1, signed off at commit `881045f`.** Release 2.1 adds the sticky
configuration error flag `STATUS.CFG_ERR` and reads `ID` as 0xAC03. It is a metal-only
ECO on the routed 2.0 top, made with its spare cells: every cell, filler included,
keeps its 2.0 place, only M1 to M4 and the vias V1 to V3 change, and the 2.0 partition
is used as it is. One `make signoff` from a clean checkout of `881045f`, with an
empty build folder (run r40, 110 minutes), built and signed off all six configurations
and ran every project check on the 1.0, 1.1, 2.0 and 2.1 layouts, and `make handoff` then
built and read back the views of all four releases there. See section Release runs for
its verdicts. The 2.1 figures were recorded by run r38 in the work tree, and r40 repeated
them.

**Release 2.0, signed off at commit `1d70300`.** Release 2.0 is the 1.25 GHz speed
grade: the function of release 1.1 with ck_adc at 800 ps, `REF_LATENCY` up to 225, a
new base of both levels in the 1.0 outlines and pin order, and spare cells in both
levels for later metal-only changes. One `make signoff` from a clean checkout of
`1d70300`, with an empty build folder (run r36), built and signed off all five
configurations, with the release 1.0 and 1.1 chain and the release 2.0 chain side by
side, and held each configuration's figures to `runs/signoff.csv`. See section Release
runs for its verdicts. The 2.0 figures were recorded by run r34 in the work tree.

**Release 1.1, signed off at commit `715f1a7`.** Release 1.1 adds the trim hold
(`TRIM_CTRL.HOLD` at top address 0x04, `ID` 0xAC02) as an ECO on the routed 1.0 top,
with the 1.0 partition as it is (runs r32 and r33, `runs/15-release-1.1.rst`). The 1.0
and 1.1 DEFs in r36 are bit for bit those of r30 and r32.

Releases 1.0 to 2.1 and the first 3.0 layout carry the three defects that release 3.0
mends. `a36e88e` is the last commit at which `make signoff` builds and signs off them
and `make handoff` writes their views. Their layout, ECO and metal-change scripts and
patches stay in this tree, outside `make signoff` and CI, and run at that commit.

## What changed from 2.1 to 3.0

* Three defects of the RTL are mended in the 1.0 sources, which no release patch
  changes (specification, section Release 3.0, Mends):
  * the LMS bank's input stage is masked with the partition's calibration reset, so
    an update that the aligner still holds at the reset's clearing edge is dropped
    and never lands after the fractions are cleared (`lms_bank.sv`);
  * the reference capture samples `REF_LATENCY` with the reference pins, so a word's
    use and its instant are judged at the same capture edge (`ref_capture.sv`);
  * the design assertions `corr_data_stable` (partition) and
    `update_single_partition` (aligner) stop while `test_mode` is 1 and start again
    once the next reset has lasted as after power-up; the aligner gains a `test_mode`
    input that only its assertion reads.
* The interface specification states when a write and a calibration reset act, and on
  which side of a `REF_LATENCY` write a word captured at the loading edge falls
  (sections Requests and responses, Requests that meet, Reference words).
* The 3.0 bench is the 2.1 bench with `eco/3.0/bench.patch`, which judges the reset
  after test mode by the power-up rule of the interface specification (section
  Resets), and `eco/3.0/bench_mends.patch`, which adds the runs `cal_reset_spacing`,
  `latency_write` and `shift_phases`. Each fails on the RTL before its mend, and
  `make check-bench30-faults` runs the bench on a copy with each mend taken back
  (`tests/cases/mend_*.sed`). A bench of its own (`tests/reset_offsets_tb.sv`) sets
  every offset of the master phase counter against each divider before `rst_n` falls
  and checks the power-up rule on the RTL and the narrow netlist.
* Both levels are laid out from the mended RTL. The partition uses the 2.0 settings,
  outline and pins. The top, `flow/adccal_top_narrow`, takes the 2.1 RTL synthesized
  with the 2.0 top settings. Groups 0 and 1 stand in the south row and 2 and 3 in the
  north row, each tile as in 2.x, with a 12 um middle channel between the rows
  (specification, section Release 3.0). `ID` still reads 0xAC03. Both levels' frozen
  checks hold the ports, pin shapes, pin order and outline of the first 3.0 layout
  (`f5b80fd`), placed again from that commit by `make frozen-starts`.
* A north group's 128 sample wires and a south group's 256 DSP wires cross the near
  partition on M7, each on a track of its own that the pin script picks, unbuffered
  from its port buffer to its partition pin. Over each column's crossing span the M7
  straps stand in five pairs, which leaves 449 and 448 free tracks for 384 wires.
* The pin order is `doc/top_pins_3.0.rst` (`make pin-table-3.0`), and the chip's feed
  points on the top's M7 straps are listed in `signoff/adccal_top_narrow.toml`,
  generated by `scripts/feed_points.py`.
* The trunk runs from the corner east along the south channel, up group 1's macro pin
  channel to a tap, and down and up to the two rows' partition pins. After the
  detailed route, a scripted stage sets the aligner's clock branch again from
  extraction; in run r55 it took out one delay buffer, and ck_div4 skew is
  56.1 ps over all five instances.
* The aligner keeps to a region between the two spans. The flow reads
  `constraints/adccal_top_narrow.sdc`, which is the 2.0 file with a flow-only hold
  budget on the configuration inputs; sign-off reads the 2.0 file.
* `make signoff` builds and signs off the two 3.0 levels only, with the project's
  checks (`make signoff-checks-part-1250`, `make signoff-checks-narrow`) and the
  equivalence proof of the top's netlist (`make equiv-top-narrow`). `make handoff`
  writes the 3.0 views of both levels. Runs r53 to r55 are in
  `runs/21-release-3.0-mends.rst`, and the first 3.0 layout's runs r41 to r52 in
  `runs/19-release-3.0.rst` and `runs/20-release-3.0-signoff.rst`.

![Routed 3.0 partition, 43.3 by 81.0 um](doc/images/adccal_part_3.0_routed.png)

![M7 over the west column, from the south edge to the north edge: five strap pairs and the crossing wires, 44 um wide](doc/images/adccal_top_narrow_crossing.png)

## What changed from 2.0 to 2.1

* `STATUS` bit 2 `CFG_ERR` is set when a refused request's response is queued and
  cleared by a read of `STATUS`, which returns the value from before the clear
  (interface specification, section Configuration error flag). `ID` reads 0xAC03.
* The RTL and bench changes are `eco/2.1/rtl.patch` and `eco/2.1/bench.patch`, applied
  after the 2.0 patches to a copy of the sources. The 2.1 RTL is synthesized only as
  the reference of the equivalence checks. The bench gained the runs `cfg_err`,
  `cfg_err_reset` and `saturate`; the last reaches lines 28 and 29 of `lms_step.sv`.
* `make eco-top-1250` makes the change on the routed 2.0 top. A readable script
  (`flow/adccal_top_1250/eco1_connections.tcl`) takes a spare flop on the decoder's
  ck_div4 leaf as the flag register and nine spare gates for the set, clear and read
  terms. Each pin that leaves a net takes only the wire that served it, each net that
  gains a pin keeps its 2.0 wiring and gains a branch, and the changed nets are drawn
  on M1 to M4 in a scratch session where every other net is held
  (`runs/18-release-2.1.rst`).
* 0 cells added, removed, moved or resized, 25 nets rerouted, 10 of 341 spare cells
  used. The specification's spare table marks them and what each now does.
* At `881045f`, `make signoff` signed off all six configurations, with the 2.0 and
  2.1 tops side by side once the 2.0 partition was done, and proved the ECO's netlist
  equal to the synthesized 2.1 reference with the equivalence checker; `make handoff`
  also wrote the 2.1 views.

![Routed 2.1 top, 276 by 94 um: the 2.0 top with the change on M1 to M4](doc/images/adccal_top_1250_eco1_routed.png)

![The 2.1 change over the decoder's corner: wires added in red and dropped in blue on M2 to M4, spares used in yellow, 50 by 30 um](doc/images/adccal_top_1250_eco1_change.png)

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
* At `1d70300`, `make signoff` signed off all five configurations and the project's
  checks on the 1.0, 1.1 and 2.0 layouts, and `make handoff` also wrote the 2.0 views.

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

Figures of 3.0 are from the release run r55, which repeated those of r53 and r54 in the
work tree. Figures of 1.0 and 1.1 are from r32, which r33 and r36 repeated. Figures of
2.0 are from r34, which r36 repeated within the record check's 2%. The 2.1 sign-off
figures are from r38, which r40 repeated, and the 2.1 project checks from r40. Columns
1.0 to 2.1 are of the layouts signed off at their commits, from RTL without the 3.0
mends. Sign-off figures are in `runs/signoff.csv`. `runs/17-release-2.0.rst` compares
1.1 with 2.0 level by level, `runs/18-release-2.1.rst` compares 2.0 with 2.1, and
`runs/21-release-3.0-mends.rst` compares the first 3.0 layout with this one.

| target | specification | release 1.0 (r32) | release 1.1 (r32) | release 2.0 (r34) | release 2.1 (r38) | release 3.0 (r55) |
|---|---|---|---|---|---|---|
| clock | 1.125 GHz, 2.0: 1.25 GHz | 888.9 ps | 888.9 ps | 800 ps | 800 ps | 800 ps |
| throughput | 64 samples per ck_adc cycle | 64 | 64 | 64 | 64 | 64 |
| ADC input to DSP output | at most 12 ck_adc cycles | 7 in every partition | 7 | 7 | 7 | 7 |
| reference word to offset or gain in use | at most 10 ck_div4 cycles | 6 | 6 | 6 | 6 | 6 |
| reference word to skew trim applied | at most 28 ck_div4 cycles (1.1: trims that never see the hold) | 19 | 19 | 19 | 19 | 19 |
| last `trim_load` after the response to a hold | at most 10 ck_div4 cycles | | 9 | 9 | 9 | 9 |
| `REF_LATENCY` range | up to 180 ns | 0 to 203 | 0 to 203 | 0 to 225 | 0 to 225 | 0 to 225 |
| setup, slow corner, 30 ps uncertainty, 5% OCV | met | partition +62.0 ps, top +60.8 ps | top +60.8 ps | partition +37.1 ps, top +57.9 ps | top +57.9 ps; the 32 partition read endpoints +110.2 ps (2.0: +112.0 ps) | partition +39.5 ps, top +49.1 ps |
| hold, fast corner, 8 ps uncertainty | met | partition +8.1 ps, top +10.8 ps | top +10.6 ps | partition +7.6 ps, top +13.3 ps | top +13.3 ps; read endpoints +86.4 ps (2.0: +86.2 ps) | partition +8.5 ps, top +9.4 ps |
| flat timing across both levels | met at both corners | 45 groups, worst setup +60.8 ps, hold +10.5 ps (`runs/flat_timing.rst`) | 45 groups, worst setup +60.8 ps, hold +10.5 ps (`runs/flat_timing_eco1.rst`) | 46 groups, worst setup +37.1 ps, hold +7.2 ps (`runs/flat_timing_1250.rst`) | 46 groups, worst setup +37.1 ps, hold +7.2 ps (`runs/flat_timing_1250_eco1.rst`) | 44 groups, worst setup +39.5 ps, hold +10.3 ps (`runs/flat_timing_narrow.rst`) |
| insertion from the corner pin | 595 ps ck_adc, 714 ps divided | 426, 424 and 465 ps (`runs/clock_skew.rst`) | 426, 424 and 465 ps (`runs/clock_skew_eco1.rst`) | 469, 468 and 538 ps (`runs/clock_skew_1250.rst`) | 469, 468 and 538 ps (`runs/clock_skew_1250_eco1.rst`) | 431, 429 and 465 ps (`runs/clock_skew_narrow.rst`) |
| skew per domain and at crossings | 100 ps | at most 58.7 ps in a domain, 50.2 ps at crossings | at most 58.5 ps in a domain, 50.2 ps at crossings | at most 90.1 ps in a domain, 86.3 ps at crossings | at most 90.1 ps in a domain, 86.3 ps at crossings | at most 56.1 ps in a domain, 49.8 ps at crossings |
| new register's ck_div4 arrival | within the ck_div4 spread | | 417.4 ps, within 406.1 to 464.6 ps | | flag flop `spare_14_flop1` 458.6 ps, within 448.0 to 538.1 ps | |
| forwarded clocks against the mean ck_div4 arrival | 30 ps | +6.0 ps, -1.2 ps | +5.9 ps, -0.8 ps | +11.5 ps, -1.2 ps | +11.5 ps, -1.2 ps | +10.9 ps, +9.1 ps |
| partition utilization | 58%; 2.0: placed cells within 1,978 um2 | 60.0% placed, 63.4% routed | unchanged | 60.2% placed (1,951.4 um2), 64.0% routed | 2.0 partition | 59.8% placed (1,939.5 um2), 64.0% routed |
| top utilization | 52% | 51.8% placed, 56.8% routed | 56.9% routed | 52.3% placed, 57.0% routed | 57.0% routed, no cell added | 50.2% placed, 55.0% routed |
| die area goals | partition 3,630 um2, top 26,300 um2 | 3,508 um2, 25,863 um2 | 25,863 um2 | 3,508 um2, 25,863 um2 (1.0 outlines) | 25,863 um2 (1.0 outline) | 3,508 um2, 26,194 um2, 140.4 um wide (goal 150 um) |
| size of the ECO | frozen outline, pins, pin order, placement | | 87 added, 75 removed, 0 moved, 0 resized, 321 nets rerouted | | 0 added, 0 removed, 0 moved, 0 resized, 25 nets rerouted, changes on M1 to M4 and V1 to V3 only | new layout of both levels |
| frozen against the routed 1.0 DEFs | ports, pins, pin order, outline | | | unchanged at both levels | against the routed 2.0 top: base layers, ports, pins, pin order, outline, clock tree and V4 to M9 unchanged | against the first 3.0 layout (`f5b80fd`): ports, pins, pin order and outline unchanged at both levels |
| spare cells | about 10 groups in the partition, about 30 in the top | | | 10 groups of 1 flop (12.1 um2), 31 groups of 2 flops (48.8 um2) | 10 of 341 used (a flop and 9 gates), 331 free | 10 groups of 1 flop, 31 groups of 2 flops |
| SLVT share | at most 35% of cells | partition 2.8%, top 2.6% | top 2.6% | partition 5.9%, top 3.5% | top 3.5% | partition 5.8%, top 8.8% |
| static IR drop | partition 1%, top 2% | partition 0.27%, top 1.39% VDD and 1.23% VSS | 1.39% VDD, 1.23% VSS | partition 0.29%, top 1.55% VDD and 1.38% VSS | 1.55% VDD, 1.38% VSS | partition 0.27%, top 1.88% VDD and 1.91% VSS |
| power, workload at TT | | 98.1 mW with four partitions of 6.04 mW | 98.1 mW | 107.8 mW with four partitions of 6.32 mW, macros at 2.25 mW | 107.8 mW | 109.1 mW with four partitions of 6.41 mW |
| DRC and LVS | clean | clean at both levels | clean | clean at both levels | clean | clean at both levels |
| coverage, lines and branches | 90% | 100% and 100% | 100% and 100% | top 99.5% and 99.4% | 100% and 100% | top 100% and 100% |
| mutants, all and control | 85% and 70% | partition 100% and 95%, top 96.7% and 85% | 96.7% and 90% | partition 100% and 95%, top 96.7% and 90% | 96.7% and 90% | partition 100% and 95%, top 96.7% and 90% |
| cells after synthesis | at most 23,000 and 11,000 | partition 11,402, top 5,576 | top 5,343 | partition 11,296, top 5,364 | top 5,358 (reference only) | partition 11,275, top 5,377 |
| reset and divider phase, four states | in phase within two ck_div4 cycles | 8 RTL and 12 netlist runs pass | 12 netlist runs pass | 12 netlist runs pass | 12 netlist runs pass | 12 netlist runs pass |
| reset from every phase offset, power-up rule | outputs 0 from the ck_div4 cycle that starts 7 edges after `rst_n` falls, dividers in phase at reset end | | | | | 16 RTL rows (3.0 RTL) and 16 netlist rows pass |
| scan shift through all 36 chains | every chain | pass | pass, top chain 3 235 flops | pass, spare flops included | pass, the flag flop at place 141 of top chain 34 | pass, top chains of 253, 253, 253 and 252 flops |
| `REF_LATENCY_MAX` on the netlists | 225 taken, 226 refused | | | 24 runs pass on the synthesized and on the routed netlists |  | not run |

## Release runs

Run r55 cloned `38e098d` into an empty work tree with an empty build folder and ran
`make signoff` without flags. It ended after 42 minutes:

    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_narrow: 31 passed; not applicable: antenna, rebuilt, faults

Both record checks passed against the figures of r53 and r54. Every project check
passed on both levels, and every planted fault failed as it must, the 3.0 bench's
five bad copies (the three mends taken back among them) included. The equivalence
checker proved the top's netlist equal to the 2.1 reference. In the same tree `signoff run --release` passed both levels (29 and 31
checks), `make handoff` built and read back the 3.0 views of both levels (constraints
within 0.002 ps, Liberty arcs within 0.84 ps, pin table equal to
`doc/top_pins_3.0.rst`), and `make test-handoff` failed on all 9 of its bad inputs.
Details are in `runs/21-release-3.0-mends.rst`. The first 3.0 layout's release run,
r52 at `f5b80fd`, is in `runs/20-release-3.0-signoff.rst`.

Run r40 cloned `881045f` into an empty work tree with an empty build folder and ran
`make signoff` without flags. It ended after 110 minutes:

    SIGNOFF PASS adccal_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS adccal_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_part_1250: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS adccal_top_1250-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS adccal_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks passed on the 1.0, 1.1, 2.0 and 2.1 layouts, and every planted
fault failed as it must. The frozen check of the 2.1 top passed against the routed 2.0
top, and the equivalence checker proved the 2.1 reference equal to the 2.1 RTL and the
ECO's netlist equal to the reference. The DEFs of the 1.0, 1.1 and 2.0 levels are bit
for bit those of r36, and the 2.1 DEF is that of r38. In the same tree, `signoff run --release` passed the 2.1 top
(31 checks), and `make handoff` built the views of releases 1.0, 1.1, 2.0 and 2.1 and
read each back in 100 minutes: every pin table equals 1.0's, the 2.1 Liberty arcs lie
within 0.88 ps of the layout's timing, and the 2.1 constraints give every endpoint's
slack within 0.001 ps of the committed ones. Details are in
`runs/18-release-2.1.rst`.

Run r36 at `1d70300` signed off the five configurations of releases 1.0, 1.1 and 2.0
in the same way, `signoff run --release` passed for both 2.0 levels (29 and 31
checks), and `make handoff` in its tree built and read back the views of releases 1.0,
1.1 and 2.0 (`runs/17-release-2.0.rst`). Of the two clean runs that stopped, r35
at `fb370b5` found no routed 1.0 top for the 2.0 top's frozen check, since the other
chain had not built it, and r39 at `1460b63` lost the 2.0 partition's report while the
2.1 top read it, because a sub-make ran the partition's sign-off a second time. `1d70300`
routes the 1.0 levels before the chains start, and `881045f` runs the two 2.0 tops'
sign-off without that prerequisite.

## Open items

* Releases 1.0 to 2.1 and the first 3.0 layout carry the three defects that release
  3.0 mends; they were not laid out again. `a36e88e` is the last commit at which
  `make signoff` and `make handoff` build them.
* The mend runs of the 3.0 bench have known limits. `cal_reset_spacing` is built so
  that both legal orders of an update and the reset's clear leave the same
  coefficients, so it does not show which order the RTL takes; only one lane in one
  partition carries an update at the reset, and each spacing meets one capture phase.
  `latency_write` classifies a directed word's use by the direction in which it moves
  the offset, and the instant that a `ref_first` word sets in the ck_div4 cycle after
  the write cannot be seen at the ports. The aligner's assertion cannot fire in RTL,
  which has no scan chains, so `shift_phases` only shows that it stays quiet. Test
  mode is switched only while ck_adc is low.
* The locked bench of releases 1.0 to 2.1 judges the reset after a scan shift one
  ck_div4 cycle more strictly than the interface specification (section Resets): it
  holds that reset to the rule of a later reset, 3 ck_adc edges from `rst_n` falling,
  where the specification allows 7 after test mode. Their chain orders pass it, and
  their benches are kept as they are. Release 3.0 judges that reset by the power-up
  rule.
* The offsets bench draws one master counter value for each of its 16 rows, so it
  meets every offset of every divider but not every pairing of master value and
  offset; a probe of 128 more random starts passed (run r52). It catches a trim writer
  that `rst_n` does not clear only with trim frames running through a long reset.
* The hand-off views are rebuilt by date: a view file newer than its layout makes the
  flow route that level again (seen in run r50, to the same DEF).
* The crossing port buffers are placed by global placement, so some stand under the
  macro columns and their crossing wires run part of their way on M7 over a macro
  column instead of on the track that the pin plan gave them. They route clean and
  meet timing, but the plan meant each to hold its track.
* The narrow top's global route ends with an overflow of 94 (run r53) at the aligner's
  region in the middle channel, which the detailed route clears with no violation.
* The plan's logic placement is met for the aligner only. The trim writer and the
  decoder are left to placement, because their regions overflowed global route; the
  decoder stands partly over the east column's crossing span, and the reset block's
  phase registers over the west one. The reference capture belongs to the aligner and
  stands in its region, not by the corner. The middle channel is 12 um, not the plan's
  10 um, with which the aligner's region did not route.
* The narrow top's macro placement, power grid and pin scripts repeat blocks of the
  2.x top's, and its post-route clock stage repeats the reroute of changed nets of the
  forwarded-clock stage. The 2.x scripts were left as they are, so that their layouts
  rebuild bit for bit at their commits.
* The narrow top's flow reads a constraint of its own, a minimum input delay 40 ps
  lower on the configuration inputs, so that its hold repair covers the shift-mode
  budget that sign-off applies.
* Hold margins are thin: +8.5 ps in the 3.0 partition and +9.4 ps at the 3.0 top
  (run r53); static drop at the 3.0 top is 1.91% on VSS against 2%.
* Survivors that the sign-off command still counts: 7, 102 and 103 in release 3.0
  (lines 145 and 151 of `ref_capture.sv`). Each is proved equivalent by `make
  check-mutant-proofs` or shown equivalent under a rule of the interface
  specification (`runs/14-surviving-mutants.rst`); none has a test that kills it.
* The buffer macro has a typical view only, so its timing, power and IR figures are
  estimates (integration notes, section Estimates).
* The hand-off constraints were read back only in OpenSTA.
* The equivalence checker proves the 3.0 top's netlist equal to the 2.1 reference, in
  its replace mode with registers not paired one to one; it proves no partition
  netlist. The sign-off command's equivalence and RTL checks pass at both levels.
* Of releases 1.0 to 2.1, as signed off at their commits:
  * hold margins are thin: +8.1 ps in the 1.0 partition, +10.8 ps at the 1.0 top and
    +10.6 ps at the 1.1 top, and +7.6 ps in the 2.0 partition (a scan path at the
    fast corner), +7.2 ps in its flat timing; release 2.1 leaves them as they are;
  * the 2.0 top's ck_div4 registers spread over 90.1 ps of the 100 ps limit, and a
    crossing takes 86.3 ps, in 2.1 as in 2.0; the aligner's branch arrives last
    (538 ps), since its clock gate stands in the row above the trunk, about 80 um
    south of its registers;
  * survivors that the sign-off command counts: partition 103 and top 7, 101, 102 and
    109 in release 1.0; 7, 102 and 103 in releases 1.1, 2.0 and 2.1, each proved
    equivalent or shown equivalent under a rule of the interface specification
    (`runs/14-surviving-mutants.rst`);
  * none of the sign-off command's 50 mutants of the 2.1 copy lies in the new logic;
    fourteen mutants of the flag, `STATUS` bit 2 and `ID` were written by hand and run
    once outside the make targets: eleven fail the bench and three survive, which
    reading the RTL shows equivalent (`runs/18-release-2.1.rst`, section The bench);
  * on the 2.0 RTL the top's bench leaves lines 28 and 29 of `lms_step.sv` and one
    branch unreached (99.5% of lines); the locked 2.0 bench is unchanged;
  * in the 2.1 ECO, two nets that lose a pin had 5 shapes each redrawn where their
    wire passed over the freed pin (`_03603_` and the tie net of spare group 19);
  * the 1.1 ECO's new register arrives within the top's ck_div4 spread but 0.1 ps
    after the latest decoder register on its leaf;
  * the equivalence checker proved the 1.1 and 2.1 ECO netlists and the 2.1
    reference, and no 2.0 netlist.

## Building and testing

The project needs these installed tools:

* `signoff`, the project's sign-off command, configured in `signoff/` for each level;
* the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, which also lists their versions and which tool runs each step;
* OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, KLayout and
  Verilator;
* git, since `make signoff` places the first 3.0 layout again from `f5b80fd` as the
  frozen checks' start.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs two chains side by side. The first runs the lock, design and bench checks of
both 1.0 levels with the top's coverage and mutants, and those of the release 1.1 ECO
on its patched copy; places the 1.0 partition with its placement, floorplan and
equivalence checks; runs the early constraint checks of both 1.0 levels; and runs the
four-state reset and divider phase check with its planted fault and the mutant
proofs. The second runs the lock, design and bench checks of both 2.0 levels and of
the 2.1 top on its patched copy, places the 2.0 partition with its spares and its
floorplan check, runs the early checks of both 2.0 levels, holds the 3.0 top's
configuration to the lock, runs its design and bench checks with the 3.0 bench (the
mend runs included) and its early checks on the 2.1 reference netlist, and runs the
reset from every phase offset on the 2.1 RTL under both rules, with its bad copies.
All of these run on the mended RTL. It took 10 minutes (613 s) on a clean clone of
`38e098d` with an empty HOME, beside the release run r55.

At this commit the targets of releases 1.0 to 2.1 build from the mended RTL and are
not run by `make signoff` or CI; their released layouts are rebuilt at `a36e88e`. The
2.0 targets (`*_1250`) build the 3.0 partition, which keeps the 2.0 settings.

| command | what it does |
|---|---|
| `make` | both 1.0 levels through placement, with equivalence of the placed netlists |
| `make final-part`, `make final-top` | routed database, DEF, netlist and GDS of a 1.0 level |
| `make final-adccal_part_1250`, `make final-adccal_top_1250` | the same for the 3.0 partition and for the 2.0 top |
| `make final-adccal_top_narrow` | the same for the release 3.0 top, over the 3.0 partition |
| `make signoff` | both release 3.0 levels from a clean checkout to GDS, the sign-off command on both and the project's own checks, with a log in `build/signoff_logs/release3.log`; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make frozen-starts` | the first 3.0 layout of both levels, placed again from `f5b80fd` in `build/frozen`, for the frozen checks |
| `make signoff-1250`, `make signoff-checks-1250` | the 3.0 partition and the 2.0 top with their checks |
| `make eco-top` | the release 1.1 ECO stage on the routed 1.0 top (`build/eco1/final`) |
| `make eco-top-1250` | the release 2.1 metal-only ECO stage on the routed 2.0 top (`build/rel21/final`), with its wiring report in `build/rel21/eco/wiring.txt` |
| `make signoff-eco21`, `make signoff-checks-1250-eco1` | the 2.1 top's sign-off and its project checks |
| `make equiv-eco`, `make equiv-eco-1250` | the equivalence checker's proofs of the 1.1 and 2.1 ECO netlists |
| `make signoff-run-adccal_top_narrow`, `make signoff-checks-narrow`, `make equiv-top-narrow` | the 3.0 top's sign-off, its project checks and the equivalence checker's proof of its netlist against the 2.1 reference |
| `make check-reset-offsets`, `make narrow-check-reset-offsets-netlist` | the reset from every phase offset on the 2.1 RTL and on the narrow top's netlist, under the power-up rule |
| `make check-reset-offsets-later`, `make check-reset-offsets-fault`, `make check-bench30-faults` | the same rows under the later-reset rule, which some row must break at edge 3, and the bad RTL copies that the offsets bench and the 3.0 bench's shift run must fail |
| `make pin-table-3.0`, `make -f flow/flow.mk narrow-pictures` | the 3.0 pin table for `doc/`, and pictures of the 3.0 top's M7 layer |
| `make read-endpoints` | the partition read endpoints' slack on the 2.0 and 2.1 tops |
| `make eco21-pictures` | pictures of the 2.1 top and of its change |
| `make eco-size` | the change's size from the synthesized 1.0 and 1.1 netlists |
| `make timing-800-base` | the 1.0 partition and 1.1 top timed with the 2.0 constraints |
| `make spare-tables` | the specification's tables of spare cells, the top's from the routed 2.1 DEF with the spares it uses (at `a36e88e`) |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics and stand-alone SDC of both release 3.0 levels for chip integration, each read back |
| `make test-handoff` | the hand-off checks on their bad inputs |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the simulation model of the buffer macro |
| `eco/` | the release 1.1 changes of the RTL and testbench, as patches, in `eco/2.1/` those of release 2.1, and in `eco/3.0/` the release 3.0 bench patches |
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
