Specification
=============

Chinook-ADCCAL corrects the offset, gain and sampling-time mismatch of a 64-way
interleaved 8-bit ADC running at 72 GS/s. In each ck_adc cycle it takes 64 samples,
corrects each with the coefficients of its sub-converter and passes the stream to the
DSP as 128 samples per ck_div2 cycle. In the background it compares each reference
word with the corrected sample of the same instant and moves the coefficients of that
sub-converter by sign-sign LMS. Offset and gain are applied in the correction lanes.
Skew is corrected in the ADC itself, through trim words that a serial writer sends to
its delay lines.

Ports, pin orders, registers, packet format and cycle rules are given in the interface
specification and are not repeated here. Cell counts, areas and delays below are
planned estimates. Synthesis and layout set the final figures, and the runs record
gives them with the run that measured them.

Design
------

Levels
^^^^^^

The design is hardened in two levels.

=============== ============================ ============================================ ================ ===========
level           instances                    contents                                     planned cells    estimate
=============== ============================ ============================================ ================ ===========
``adccal_part`` 4 (``u_part0`` to            16 correction lanes, 2:1 gearbox, LMS bank   11,402 each      23,000
                ``u_part3``, groups 0 to 3)  for 16 sub-channels, dividers
``adccal_top``  1                            four partitions, alignment buffer (16        5,315 own        14,000
                                             macros), aligner, trim writer, decoder,
                                             clock root, reset, dividers
=============== ============================ ============================================ ================ ===========

The planned cells are the synthesized counts at ``GAIN_WIDTH`` 8, the largest
accepted, with every unit present. The requirements' figures were estimates made
before synthesis. The cell limits of sign-off are twice the planned counts (23,000 for
the partition and 11,000 for the top).

The partition is one hardened block placed four times. It takes no parameter and no
group index, so everything that differs between groups is decided in the top: the pins
that feed it, the macros its samples go to and the register target that reaches it.

Data flow
^^^^^^^^^

The ADC has four track-and-hold groups, interleaved by four, of 16 sub-converters
each. Samples are numbered as in the interface specification, section Conventions.
Partition ``g`` receives the 16 samples of group ``g`` on its south edge and corrects
sub-converter ``k`` in lane ``k``. We chose the ADC and DSP pin orders so that the 128
input bits of a partition lie directly below it and its 256 output bits directly above
it. No sample crosses another partition.

The reference converter samples every 1,025th instant. Because 1,025 is 16 times 64
plus one, each word lands one position later than the one before and 16 cycles later,
or 17 when the position wraps from 63 to 0. A sweep of the 64 positions takes 1,025
ck_adc cycles (911 ns). This is the reference channel of "Digital background
calibration of subsampling time-interleaved ADCs", Section II, whose rate must be
co-prime with the number of channels so that it meets each of them in turn.

We use these units throughout:

* samples and offsets in sample LSBs, and reference words in quarter LSBs (same full
  scale with two more bits)
* gains in units of ``2**-F``, with ``F = GAIN_WIDTH + 2``
* accumulators with 15 fraction bits below each coefficient
* latencies in ck_adc cycles on the sample path and in ck_div4 cycles on the
  calibration path

Sample path
-----------

Each lane subtracts the offset, multiplies by one plus the gain, rounds and saturates
to 8 bits, as written in the interface specification, section Sample path. The offset
has 6 bits. ``GAIN_WIDTH`` was planned at 6 and may be 5 to 8. It moves the size more
than any other parameter, because it sets the multiplier in all 64 lanes. The first
synthesis gave about 9,900 logic cells per partition at 6 bits and 11,100 at 8, all
far below the estimated 23,000, so we use 8 bits, the width nearest the estimate
(synthesis sweep in the runs record). The gain then covers about -12.5% to +12.4% in
steps of 1/1024.

The lane takes one ck_adc period per stage. The gearbox holds the earlier cycle's 16
samples for one cycle and loads 32 samples into its output register at each ck_div2
edge. That one register drives both ``corr_data`` and ``buf_data``.

============================================== ============= ===========
stage                                          earlier half  later half
============================================== ============= ===========
capture at the input flops                     0             0
subtract offset                                1             1
multiply                                       2             2
add unit gain and round                        3             3
saturate                                       4             4
gearbox hold                                   5
gearbox output on ``corr_data``, ``buf_data``  6             5
captured from ``dsp_data``                     7             6
============================================== ============= ===========

The table counts ck_adc edges after capture. The latency is at most 7 cycles against
the specification's limit of 12, and is the same in all partitions because all five
dividers share one phase. The testbench measures it in the workload run.

Two paths in the partition go from one domain to another within a ck_adc period. The
saturate stage feeds the gearbox output register on ck_div2, and the coefficient moves
from the ck_div4 bank into a lane register on ck_adc. The shared insertion target of
the three domains keeps both free of skew between the domains.

Calibration path
----------------

Alignment buffer
^^^^^^^^^^^^^^^^

The buffer holds the corrected stream long enough for the aligner to find the sample
that coincides with a reference word returned up to 203 cycles (about 180 ns) later.
It consists of 16 ``fakeregfile_128x64`` macros, each behind the two-clock wrapper
``sram_128x64_2clk``. The write port runs on ck_div2 of the top and takes one row of
each macro at each ck_div2 edge. The read port runs on ck_div4 of the top.

Macro ``4*g + m`` holds bits ``[64*m +: 64]`` of ``buf_data`` from partition ``g``.
With the pin order this places the samples as follows.

=== ========================== ================
m   half of the ck_div2 cycle  sub-converters
=== ========================== ================
0   earlier                    0 to 7
1   earlier                    8 to 15
2   later                      0 to 7
3   later                      8 to 15
=== ========================== ================

Row ``r`` holds ck_div2 cycle ``r`` modulo 128, so the buffer keeps 256 ck_adc cycles
(227.6 ns). With ``REF_LATENCY`` at 203 the aligner reads the oldest sample of a word at
most 214 cycles after its capture, at least 50 cycles before its row is written again.
Section Read window derives these figures with those of release 2.0.

Aligner
^^^^^^^

The aligner captures each reference word on ck_adc, gives it a position and an
instant, and hands it to ck_div4. The rules are in the interface specification,
section Reference words. The instant is anchored only at a ``ref_first`` word, from
its capture edge and ``REF_LATENCY``, and each later word advances it by 16 or 17
cycles. We do not take a word's instant from its arrival, because a conversion delay
that is not a whole number of cycles moves the arrival edge by one cycle for part of
the positions. With a delay of 100.5 cycles, positions 33 to 63 would be compared with
samples 64 positions away.

The wait after ``ref_first`` makes sure that all rows the aligner reads were written
after the last reset. The 12 cycles beyond ``REF_LATENCY`` cover the sample path into
the buffer for the latest neighbour, which is position 0 of the next cycle. A write of
``REF_LATENCY`` restarts the wait, because the old anchor no longer holds.

Samples ``p - 1``, ``p`` and ``p + 1`` belong to three different groups, so their
macros are read in the same ck_div4 cycle. Each group has its own read address,
because the neighbours of positions 0 and 63 lie in the adjacent cycle and may be in
another row. A byte select beside each group's macros returns 8 bits to the aligner,
which forms three signs, each with a zero flag:

* the error ``e = ref - 4*y[p]`` against the reference channel
* the slope ``y[p+1] - y[p-1]``, a three-tap derivative
* the sample ``y[p]``

The error against a reference channel and the three-tap derivative follow "Digital
background calibration of subsampling time-interleaved ADCs", Section II. The same
section notes that the derivative comes from channels with errors of their own, which
is a second-order effect. Taking only a sign for the derivative from the two
neighbouring sub-converters follows "A low-complexity digital background calibration
of sample-time error in time-interleaved A/D converters", Section 2. We compare
against the reference rather than correlate neighbouring sub-channels, because
cross-correlation estimators lose the skew for inputs with tones at multiples of half
the sub-channel rate ("Estimation techniques for timing mismatch in Time-interleaved
Analog-to-Digital Converters: Limitations and solutions", Section II).

Each used word gives one update to partition ``p mod 4`` for lane ``p div 4``. A
partition thus sees one update per four words, that is one in 16 or 17 ck_div4 cycles
in steady operation.

LMS update
^^^^^^^^^^

Each class moves by a step of ``2**MU`` accumulator LSBs when none of the signs it
uses is zero. The coefficient is the top bits of its accumulator.

======= ======================================== =============================================
class   update                                   reason for the sign
======= ======================================== =============================================
offset  ``offset -= mu * sign(e)``               The lane subtracts the offset. A coefficient
                                                 that is too small leaves ``y`` too large and
                                                 ``e`` negative, and the coefficient must grow.
gain    ``gain += mu * sign(e) * sign(y)``       With too much gain ``|y|`` is too large, so
                                                 ``e`` and ``y`` differ in sign and the gain
                                                 falls.
skew    ``skew += mu * sign(e) * sign(slope)``   A positive trim delays the sampling instant,
                                                 as derived below.
======= ======================================== =============================================

Let a sub-converter sample ``dt`` late. Its sample is ``y[p] ≈ x + dt * x'`` while the
reference took ``4 * x`` at the true instant, so ``e ≈ -4 * dt * x'``. The slope has
the sign of ``x'``, which gives ``sign(e) * sign(slope) = -sign(dt)``. A late sample
therefore lowers the trim, which moves the sampling instant earlier, and an early
sample raises it. The loop drives ``dt`` to zero.

The product ``sign(y) * sign(slope)`` would not serve for the skew, because its mean
is zero for any skew with a stationary input. The skew is carried by the error against
the reference.

Zero flags
^^^^^^^^^^

A zero sign gives no step to any class that uses it. The error is also flagged zero
when ``y[p]`` is at +127 or -128, because a clipped sample gives an error of one sign
only. At positive overload ``y`` is 127 while the reference reaches 511, so ``e`` is
+3 on each word. At negative overload both saturate and ``e`` is 0. Without the flag a
long overload would pull the offsets down and the gains up with nothing to pull them
back.

Skew trims
^^^^^^^^^^

When the top bits of a skew accumulator change, the partition sends the new trim on
``skew_*``. The trim is signed, and a positive value delays the sampling instant of its
sub-converter. While a lane's trim is pending or on the wire (``skew_busy``), its bank
takes no skew step. The loop then does not integrate over samples taken with a trim
that has not reached the ADC.

The trim writer keeps a copy and a pending bit for each of the 64 sub-channels and has
one serial lane per group. It sends the pending trims of each group round-robin, in
10-bit frames of 4 address and 6 trim bits (interface specification, section Trim
frames). One lane per group keeps up with the updates. A group receives one update in
16 or 17 ck_div4 cycles and a frame takes 10, so the lane is busy less than two thirds
of the time in steady operation and trims do not queue.

A reset by ``rst_n`` sets all copies to 0 and pending, so the writer first sends zeros
to all delay lines. Otherwise the ADC would keep its converged trims while the copies
read 0, and the first skew step would move a delay line by many codes in live traffic.
For the same reason a register write of a skew trim always sends a frame.

Calibration latency
^^^^^^^^^^^^^^^^^^^

The pipeline is planned as below, counted in ck_div4 cycles from the ck_adc edge that
captures the reference word.

=========================================================== ======== ========
step                                                        cycles   total
=========================================================== ======== ========
hand-over to ck_div4 and instant arithmetic                 1        1
wait for the neighbour's row (short ``REF_LATENCY`` only)   0 to 2   1 to 3
three macro reads                                           1        2 to 4
byte select and signs                                       1        3 to 5
update into the partition's input stage                     1        4 to 6
accumulate                                                  1        5 to 7
coefficient into the lane register, rounded up              1        6 to 8
=========================================================== ======== ========

Offset and gain are in use within 8 ck_div4 cycles, against the specification's limit
of 10. The testbench reports the largest figure seen in the workload run.

The skew trim cannot meet that limit, because its frame alone takes 10 cycles. We
derive its figure from the same table:

* The skew accumulator holds the new value at most 7 cycles after the capture, and the
  writer sets the copy and pending bit one cycle later, at 8.
* With at most one other trim of the group pending, that frame may start in the same
  cycle and holds the lane for 10 cycles, so ours starts by 18.
* Our tenth bit leaves at 27, and the ADC applies the trim at the ``trim_clk`` edge
  that samples it, at 28.

A skew trim is therefore in use at most 28 ck_div4 cycles after its reference word is
captured, with at most one other trim of its group pending. The testbench measures it
in the trims run.

Clocking and resets
-------------------

Clocks
^^^^^^

=========== ======================================= ========== ==============================
clock       source                                  period     drives
=========== ======================================= ========== ==============================
``ck_adc``  top pin at the southwest corner         888.9 ps   input and reference capture,
                                                               lanes, phase counters
``ck_div2`` clock gate on ck_adc in each instance   1,777.8 ps gearbox output, buffer write
``ck_div4`` second clock gate of the same divider   3,555.6 ps aligner, buffer read, LMS banks,
                                                               trim writer, decoder
``ck_scan`` top pin on the west edge                10 ns      scan shift only
=========== ======================================= ========== ==============================

Each of the five instances has a divider at its clock entry. A 2-bit phase counter on
ck_adc drives the enables of two integrated clock gates, so each divided edge is a
ck_adc edge delayed by one gate. The ck_adc leaves pass a third gate of the same cell,
always enabled. All three domains then carry the same cell at the same point and share
one insertion target. The SDC defines ck_div2 and ck_div4 as generated clocks on the
gate outputs with ``-edges``.

The five counters must agree at each edge. The master counter in the top sends
``sync_phase`` to all instances, and each instance, the top included, registers it
once at its input. Equal register stages give equal delays, so all five counters load
0 at the same edge and count together from then on.

Modes
^^^^^

========= ============= =========== ====================== ====================== ==========================
mode      ``test_mode`` ``scan_en`` clock at the registers dividers               ``trim_clk``, ``cfg_clk``,
                                                                                  ``trim_load``
========= ============= =========== ====================== ====================== ==========================
``func``  0             0           ck_adc, ck_div2,       counting               running
                                    ck_div4
``shift`` 1             1           ck_scan                gates open,            held low
                                                           counters held
========= ============= =========== ====================== ====================== ==========================

A clock mux next to the corner pin passes ck_scan into the same tree while
``test_mode`` is 1. Its select is static during test, so it needs no glitch-free
switch. The divider gates are forced open through their test enable, which makes shift
timing a single clock at all registers. The forwarded clocks and ``trim_load`` are
held low in shift so that the ADC's delay lines cannot load scan data.

The design is full scan, with 8 chains in each partition and 4 in the top. Flops are
swapped to scan flops after the floorplan, and the chains are ordered by placement.

Forwarded clocks
^^^^^^^^^^^^^^^^

``cfg_clk`` and ``trim_clk`` are sinks of the ck_div4 tree in the top. Their arrival
at the pin must lie within 30 ps of the mean ck_div4 register arrival. The partner
times the configuration link and the trims from these pins, while the port budgets
count from the mean register arrival. The budgets hold as written only if the two
agree.

Resets
^^^^^^

``rst_n`` is asynchronous at the pin. The top synchronizes it to ck_adc and
distributes it as a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. Each instance registers ``sync_rst_n`` once at its input, in step
with ``sync_phase``, so all five see the reset at the same point of their dividers.
The rules seen at the ports are in the interface specification, section Resets.

The shortest ``rst_n`` pulse is 2 ck_adc cycles. A pulse of that length spans at least
two ck_adc edges, and at most one of them can fall in the synchronizer's metastable
window, so at least one samples it low. The phase counters and gates keep running in
reset. The master counter clears once, at the first edge after the synchronized
``rst_n`` rises, because that is the first edge whose state is known after a power-up
reset. The internal reset is then held for 11 more ck_adc cycles and ends at a ck_div4
edge, so after the clear it holds two ck_div4 edges, five ck_div2 edges and eleven
ck_adc edges. Each domain therefore sees at least two of its edges in reset, which its
synchronous reset needs.

The two kinds of reset differ in what they keep.

* ``rst_n`` clears the whole design. Registers, coefficients and accumulators go to
  their reset values, and all trim copies go to 0 and pending.
* The calibration reset, written through ``CTRL.CAL_RESET``, clears the accumulator
  fractions, the aligner's pipeline and wait and the trim writer's frames, and marks
  all 64 trims pending. Coefficients and trim copies are kept, so the sample path runs
  on with the values last reached and the live output does not jump.

No port accepts a transfer while the logic behind it is in reset.

Clock gating
^^^^^^^^^^^^

The accumulators and the aligner are clock gated, since they idle while calibration is
frozen. Freezing stops new reference words at the aligner's input. A gate closes only
once the pipeline behind it has drained. Its enable also includes either reset and any
register access to its bank, so that a write, a read or a reset while frozen takes
effect. The reference capture and the position counter are not gated, because a gated
counter would send updates to the wrong lanes after the freeze ends.

Functional gates and divider gates are ICG cells behind the wrapper ``clock_gate``.
Functional gates take their test enable from ``scan_en`` and divider gates from
``test_mode``. The clock mux is behind ``clock_mux`` and synchronizers are behind
``sync_cell``.

Constraints and budgets
-----------------------

Ports
^^^^^

Port budgets count from the mean clock arrival at the registers.

========================================================== ======== ========== ==========
ports                                                      clock    input      output
========================================================== ======== ========== ==========
``adc_data``                                               ck_adc   320 ps
``ref_valid``, ``ref_first``, ``ref_data``                 ck_adc   400 ps
``dsp_data``                                               ck_div2             890 ps
``div_sync``                                               ck_adc              440 ps
``cfg_in_*``, ``cfg_out_*``, ``trim_data``, ``trim_load``  ck_div4  1,900 ps   1,900 ps
``scan_in``, ``scan_en``, ``scan_out`` in shift            ck_scan  2,000 ps   2,000 ps
========================================================== ======== ========== ==========

Minimum input and output delays are 0 ps, so hold is checked against data that may
change at the clock edge. Each port is driven by BUFx4_ASAP7_75t_R and loaded with 4
fF. The scan ports get a fifth of the ck_scan period on each side.

``rst_n`` feeds only the synchronizer. It keeps a maximum-delay bound with its hold
check removed, because its arrival against ck_adc is random by nature. ``test_mode``
is static and is set by case analysis in each mode.

Clock targets
^^^^^^^^^^^^^

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF.

======================================================================= ==============
figure                                                                  target
======================================================================= ==============
uncertainty, setup and hold                                             30 ps and 8 ps
on-chip variation, early and late                                       5%
insertion delay from the corner pin, ck_adc                             595 ps at most
insertion delay from the corner pin, ck_div2 and ck_div4                714 ps at most
skew per domain and at crossing registers, over all five instances      100 ps at most
======================================================================= ==============

Partition budgets
^^^^^^^^^^^^^^^^^

The budgets of a partition are those of the top with the top's share of each path
added. At an input, the partition sees the input delay at the pin plus the buffer and
wire delay in the top up to the partition edge. At an output, it must leave the output
delay at the pin plus the delay in the top from the partition edge to the pin. The
internal buses share their clock period between the register and wire in the top and
the logic in the partition.

====================================== ======== ============ ========================================
partition ports                        clock    budget       derivation
====================================== ======== ============ ========================================
``adc_data``                           ck_adc   400 ps in    320 ps plus about 80 ps of port buffer
                                                             and wire to the south edge
``corr_data``                          ck_div2  970 ps out   890 ps plus about 80 ps of buffers and
                                                             north-channel wire
``buf_data``                           ck_div2  250 ps out   55 ps macro setup, one hold delay cell
                                                             of about 60 ps and wire, rounded up
``sync_rst_n``, ``sync_phase``         ck_adc   500 ps in    top registers at the west corner and up
                                                             to 250 um of south channel
``upd_*``, ``reg_*``, ``skew_*``       ck_div4  1,778 ps     half the ck_div4 period, left to the
                                                in and out   register and wire in the top
====================================== ======== ============ ========================================

The shares of the top are estimated from the planned channel lengths until the first
top placement measures them. The macro figures rest on a typical-only model and stay
estimates after that.

Timing views
^^^^^^^^^^^^

The partition's timing views cannot carry ck_div2 and ck_div4, which are generated
inside it. The view writer folds their launches and captures into arcs on the
``ck_adc`` pin. Timed with the views, the top sees ``corr_data`` and ``buf_data``
launched at each ck_adc edge and the ck_div4 inputs captured at each ck_adc edge. A
divided edge is a ck_adc edge through the same gate delay, so this is exact for hold
and pessimistic for setup.

The ck_div4 buses can afford one ck_adc period. The ck_div2 outputs cannot, because
``dsp_data`` has 890 ps of output delay against an 888.9 ps period and ``buf_data``
crosses the macro column and a hold delay cell before the macro's setup. The top SDC
therefore gives two exceptions, each a two-cycle setup from ck_adc to ck_div2 with the
hold check kept at its usual edge:

* from the partitions' ``corr_data`` to ``dsp_data``
* from the partitions' ``buf_data`` to the write pins of the buffer macros

Both rest on the rule that ``corr_data`` and ``buf_data`` change only at ck_div2 edges
(interface specification, section Sample path), which the testbench asserts. Flat
timing across both levels, with the parasitics of each partition, is the reference for
all boundary paths and for skew and insertion delay.

Floorplan
---------

Area
^^^^

Partition utilization is standard-cell area over core area. Top utilization is the
top's own standard cells plus the SRAM macros over the core area outside the partition
outlines.

=========================================== ========================== ==========================
item                                        plan                       built (release run r30)
=========================================== ========================== ==========================
partition cells                             3,000 um2                  1,947 um2 placed,
                                                                       2,034 um2 routed
partition outline                           about 55 by 95 um at 58%   43.3 by 81.0 um die,
                                                                       60.0% placed, 63.4% routed
top cells                                   1,800 um2                  1,225 um2 placed
buffer macros, 16 of 8.36 by 33.6 um        4,500 um2                  4,494 um2
top outline                                 about 315 by 105 um, 3:1   276.0 by 93.7 um die,
                                                                       core 2.99:1
top utilization by the plan's definition    52%                        51.8% placed, 56.8% routed
=========================================== ========================== ==========================

The plan's four partitions and 12,100 um2 outside them came to about 33,000 um2, which
a 3:1 outline gives as 315 by 105 um. A full-width band of macros above the
partitions was rejected, because the 33.6 um macro height would have left the top
near 45%.

Synthesis gave partitions of under half the estimated cells (see the runs record), so
the built outlines are smaller. The partition core is sized at 58% of its synthesized
cell area, counting each flop at its scan flop's size, and the clock tree and hold
repair add the rest. With the macro columns fixed in width, the partition's aspect
ratio sets the top's. At 1.727:1 the top came out at 3.38:1, so the partition is
1.92:1. The gaps between the groups then carried almost nothing (runs r24 to r28), so
a west macro column now backs onto the partition before it, and 1.08 um separates
each partition from its own macro column. The pin channels are 6.26 um wide, because
the repair at global route places about three thousand buffers at the macro pins. The
east strip takes what is left to meet the 52% target, at least 2.7 um.

Arrangement
^^^^^^^^^^^

The top is a 3:1 rectangle with the four partitions in a row, group 0 at the west.
Each partition sits right above its ``adc_data`` pins and right below its ``dsp_data``
pins. Each group's four macros stand in a column at the west side of its partition,
two high and two wide. The macro pins are all on one long edge, so the two macro
columns are mirrored to face a shared pin channel, which also holds the byte select
and the write-bit delay cells. Along the row, four macro pairs of about 16.7 um and
four partitions of 55 um leave about 28 um for the pin channels and the decoder.

The reference capture, reset, clock mux and test logic sit at the south end of the
westmost macro column, by the clock corner. The aligner sits at the south end of the
macro column between partitions 1 and 2, with the trim writer below it. The decoder
takes a strip at the east edge.

Channels
^^^^^^^^

``buf_data`` leaves each partition's west edge and runs over the adjacent macro column
on M5 and M6, which the macros leave free, into the pin channel. A route through the
north channel was rejected because it lacks the tracks. A 4 um channel gives about 83
horizontal tracks on M4 and 62 on M6, about 145 in all. At partition 1 it would have
to carry the group's 256 write bits and about 54 wires of the update and register
buses, about 310 wires.

* The south channel, 6.27 um high, carries the clock trunk, the reset and phase
  wires and the scan chains.
* The north channel, about 4 um high, holds the ``dsp_data`` port buffers and the
  update and register buses.
* Channels with no cells in them are at most 12 um wide.

Pins
^^^^

========== ====== ===================================================================
level      edge   pins
========== ====== ===================================================================
top        south  ``adc_data`` west to east in bit order, trims
top        north  ``dsp_data`` west to east in bit order, ``div_sync``
top        west   reference, ``ck_scan``, reset, test and scan, ``ck_adc`` at the
                  southwest corner
top        east   configuration
partition  south  ``adc_data``, skew trims, and ``ck_adc``, reset, phase and test
                  near the middle
partition  north  ``corr_data``, update and register buses
partition  west   ``buf_data``
========== ====== ===================================================================

Clock structure
^^^^^^^^^^^^^^^

The tree starts at ``ck_adc`` in the southwest corner, passes the clock mux and runs
east along the south channel as a length-matched trunk to a clock pin at the middle of
each partition's south edge. Branches up the macro columns feed the registers of the
top and the buffer macros, and are delayed to match the partitions' internal
insertion.

========================================================= ============== =================
figure                                                    planned        limit
========================================================= ============== =================
trunk, corner pin to partition clock pin                  250 ps
divider or leaf gate                                      30 ps
partition subtree                                         270 ps
insertion, corner pin to any register                     about 550 ps   595 ps ck_adc,
                                                                         714 ps divided
nominal offset between the three domains                  20 ps at most
skew in each domain and at crossings, all instances       80 ps          100 ps
========================================================= ============== =================

The skew figure includes the offset between domains. Two crossings between instances
carry the risk. The buffer write goes from a partition's ck_div2 flops to a top macro,
and the update goes from ck_div4 flops in the top into a partition. Spread in
insertion delay becomes setup on one side and hold on the other. The macros' write
clock is balanced to the partitions' ck_div2 with no deliberate skew. The macro's hold
time (50 ps, typical view only, derated by 10%) then needs about one delay cell on
each of the 1,024 write bits at the fast corner. These cells are placed in the macro
pin channels and counted in the area of the top.

Power grid
^^^^^^^^^^

* Partitions carry M1 rails and M5 and M6 straps, with supply pins on M6.
* The top adds M7 straps over everything, 0.64 um wide every 2.7 um, with M6 straps
  every 2.7 um below them, and reaches the macros with a macro grid of M5 straps. The
  M7 straps are at the kit's widest, so the M6 straps spread the macro columns'
  current between them. With M6 every 5.4 um the drop at group 0's macros reached
  2.007% of the top's 2%.
* The top's supply is fed where the chip's M8 straps would cross its M7 straps, at
  points no closer than 20 um.

The specification's static drop limit of 3% per rail is shared between the levels,
since their drops add. Partitions get 1% and the top 2%, with each buffer macro
counted at 2 mW.

Cells and layers
^^^^^^^^^^^^^^^^

At most 35% of the cells at each level may be SLVT. Partitions route up to M6 and the
top up to M7.

RTL freeze
----------

The RTL is frozen at commit ``cfd2d46``. The first placement and sign-off runs called
for four changes before it: the writer's busy flags registered at the partition input
(the top's timing through the partition's view), the wait after ``ref_first`` started
only by the first flag after a restart, and the two design assertions judged only
after the first reset (gate-level runs from random start states). Each later change
of the RTL needs a reason from a report, a review or a failing test, written in its
commit. The three mends of section Release 3.0 are such changes, made in the 1.0
sources; the releases' own changes are patches.

Release 1.1: trim hold
----------------------

Release 1.1 lets software stop the ADC's delay lines while offset and gain calibration
goes on, for example while the DSP trains its equalizer. A new top register,
``TRIM_CTRL`` at address 0x04, holds the trim frames while its bit ``HOLD`` is 1. It has
an address of its own, so that a ``CTRL`` write for ``FREEZE`` or ``CAL_RESET`` never ends
a hold. ``ID`` reads 0xAC02. The rules seen at the ports are in the interface
specification, section Trim hold.

Design
^^^^^^

The change is confined to the top's decoder and trim writer:

* ``cfg_decoder`` gets one ck_div4 register for ``HOLD``, cleared by its reset input
  register and loaded by an executed top write to 0x04. The address decode accepts
  0x04 for reads and writes, and the read data and the ``ID`` constant change.
* ``trim_writer`` passes ``HOLD`` to the four lanes, and each ``trim_lane`` starts a
  frame only while it is 0. Pending bits, copies, busy flags and the round-robin
  pointer keep their 1.0 logic.

Ports, clocks, partitions and macros are unchanged. Because ``HOLD`` only gates the
start of a frame, a frame that starts at the edge that loads it still runs its 10
cycles, which gives the bound on the last ``trim_load``. Pending trims stay pending, so
``skew_busy`` stops the skew steps of each held sub-channel after its first change, and
the trim latency figure keeps its meaning only for trims that never see the hold.

Implementation as an ECO
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0 stays buildable and signed off, so the RTL, testbench, constraints and flow
scripts of 1.0 are not edited. The RTL, model and testbench changes of 1.1 are a patch
in ``eco/``, which the build applies to a copy. The copy is synthesized with the 1.0
settings, only to give the reference netlist that the ECO layout is proved against.

The ECO itself is a scripted stage on the routed 1.0 top. It finds the cells and nets
that the change touches by query, adds the new register and gates, removes filler only
where they go, and moves no other cell. Logic cells that lose their function are
deleted and listed. The changed nets are routed, the gaps refilled, and the stage
writes a new DEF, netlist, GDS and parasitics. The base has no spare cells, so this is
an all-layer change.

The new register is a scan flop. It is stitched into the nearest top chain and takes
its clock from the nearest ck_div4 leaf that clocks the decoder's registers, so its
insertion delay lies within the spread of the top's ck_div4 registers, next to the
decoder registers on its leaf. The chain
it joins (top chain 3, ``scan_out[35]``) grows from 234 to 235 flops, as long as the
other three top chains.

Size of the change
^^^^^^^^^^^^^^^^^^

The patch is derived from netlists, not written by hand. Both netlists are simulated
on the same 16,384 random states of their registers and ports, with the decoder's
request words driven to the top addresses 0 and 4 in a share of them. A register or
output whose next value differs is a changed sink. For each group of changed sinks
the script first looks for one net of the old netlist that, gated with the new
register, gives the new values at every sink it reaches. Elsewhere it copies the
reference's gates back from the sink until it meets a net of the old netlist with the
same value and the same leaves, and reuses that net. The old gates left without loads
are removed. The result is checked by the equivalence proof, not by the simulation.

We derived the change's size from the two synthesized netlists before writing the
layout stage (``make eco-size``):

* 171 register inputs change: 35 in each of the four trim lanes (pending bits,
  frame counter, shifter and round-robin pointer), and 31 in the decoder (the response
  bits 0, 1 and 29 in both slots, and the partition bus registers, which a top write
  to 0x04 now loads).
* Each lane is mended by one AND gate of the hold register's inverted output on the
  net that starts its frames.
* The decoder's changed cones add 57 cells with the lane gates, and 37 cells lose their
  function.

On the routed top the same derivation removes 75 cells, because the removed cones
carried repair and hold buffers, and the new nets need 30 repair buffers, 4 of them on
the hold register's net to the four lanes. Filler is taken out only under the new
cells' starts, ten sites to each side and one row up and down, and placed again after
routing. The sign-off configuration of the ECO holds
the change to at most 120 cells added, 80 removed, none moved and 400 nets rerouted.

Release 2.0: 1.25 GHz speed grade
---------------------------------

Release 2.0 runs the function of release 1.1 with ck_adc at 1.25 GHz, for a receiver
that runs the same 64-way ADC at 80 GS/s. It keeps the ports, outlines, pin shapes and
pin order of release 1.0, so that it drops into the same chip floorplan, and both levels
carry spare cells so that later fixes can be made in metal alone. ``ID`` reads 0xAC02, as
in release 1.1. The rules seen at the ports are in the interface specification, where
they are marked release 2.0.

Clocks
^^^^^^

=========== ====================== ==========
clock       release 1.0 and 1.1    release 2.0
=========== ====================== ==========
``ck_adc``  888.9 ps               800 ps
``ck_div2`` 1,777.8 ps             1,600 ps
``ck_div4`` 3,555.6 ps             3,200 ps
``ck_scan`` 10 ns                  10 ns
=========== ====================== ==========

Every other target keeps its release 1.0 figure, including the port budgets in
picoseconds, the latencies in cycles and the utilization against the same outlines. The
port delays are the partners' own clock-to-output and setup times, so they do not scale
with the period, and the share of each port path inside the block shrinks by the whole
change of its clock's period (88.9 ps on ck_adc, 177.8 ps on ck_div2, 355.6 ps on
ck_div4). The forwarded clocks run at 3,200 ps. The partition's ck_div4 buses keep half
the ck_div4 period, 1,600 ps. ``dsp_data`` now has 890 ps of output delay against an
800 ps period, more than a whole period, and keeps the two-cycle setup of section
Timing views. Each buffer macro is counted at 2.25 mW for the static drop, its 2 mW scaled by
the clock ratio, because it reads and writes 11% faster. The shortest ``rst_n`` pulse
stays 2 ck_adc cycles, which is 1.6 ns.

REF_LATENCY range
^^^^^^^^^^^^^^^^^

The reference converter still returns each word up to 180 ns late, which is 225 ck_adc
cycles at 800 ps. With the release 1.1 bound of 203 a converter with 170 ns of latency
(213 cycles) could not be set, and each word would be compared with a sample 8 ns away.
``REF_LATENCY_MAX`` in the package ``adccal_pkg`` is therefore 225 in release 2.0, and
the decoder refuses a write above 225 as release 1.1 refuses one above 203. The release
2.0 patch makes this change after the release 1.1 patch. The register keeps its 8 bits, and the wait after ``ref_first`` counts to 225 + 11 = 236 in
its 8-bit counter, which stops at 255. The testbench and its model take the bound from
the package.

Read window
^^^^^^^^^^^

The buffer keeps its 128 rows, which hold 256 ck_adc cycles (204.8 ns at 800 ps). We
derive the margin of the aligner's reads from ``ref_capture``, ``ref_aligner`` and
``alignment_buffer``, counting ck_adc edges.

* A sample captured at edge ``c`` reaches the gearbox output at ``c + 6`` (earlier half)
  or ``c + 5`` (later half) and is written into its row at the next top ck_div2 edge,
  ``c + 8`` or ``c + 7``. The row is written again 256 edges later, at ``c + 264`` or
  ``c + 263``.
* A reference word on the pins at edge ``a`` is in the input flops after ``a``. Edge
  ``a + 1`` gives it its position and instant and decides its use, and edge ``a + 2``
  registers the three read addresses and the ready row and sets the request pending.
  The ready row is the row of the word's latest sample less 3.
* The request is issued at a ck_div4 edge while the write row leads the ready row by 2
  to 119 rows. This is the read request window. A lead of 2 means that the latest row
  is written at the ck_div2 edge before the read. A lead of 120 to 127, 0 or 1 stands
  for an instant still ahead of the write row, and the request waits.
* With the lead in the window the request is issued at the first ck_div4 edge from
  ``a + 3`` on, which is ``a + 3`` to ``a + 6``, and the macros are read at the next
  ck_div4 edge, ``a + 7`` to ``a + 10``.
* The instant of a ``ref_first`` word is ``a`` less ``REF_LATENCY``. A later word whose
  conversion delay crosses one more cycle boundary than the ``ref_first`` word's arrives
  one edge later against its instant (positions 32 to 63 with a delay of
  ``REF_LATENCY`` plus half a cycle). The neighbour ``p - 1`` of position 0 lies one
  cycle before the instant.

Over all 64 positions, both arrival cases and the four phases of edge ``a`` this gives:

===================================================== ================ ================
figure                                                ``REF_LATENCY``  ``REF_LATENCY``
                                                      203              225
===================================================== ================ ================
lead at the issue, rows (window 2 to 119)             102 to 104       113 to 115
rows left below the window's upper end                15               4
read of the oldest sample, edges after its capture    214 at most      236 at most
its row written again, edges after its capture        263 or 264       263 or 264
edges from the read to that write                     50 at least      28 at least
===================================================== ================ ================

At 225 the read stays 4 rows (8 ck_adc cycles) inside the window and at least 28 cycles
(14 rows) ahead of the next write of its row. The window is the tighter of the two
bounds. Every word stays inside it up to a ``REF_LATENCY`` of 233, and from 234 on some
words would wait a full turn of the buffer and read rows that were written again. The
decoder refuses those values. The testbench's latency run calibrates at 225 on the 2.0
RTL and on both synthesized 2.0 netlists.

Spare cells
^^^^^^^^^^^

Both 2.0 levels carry spare groups for a later fix in metal alone. A group holds a
NAND2, a NOR2, an AND2, an OR2, an XOR2, two inverters, a buffer, an AO22 and scan
flops, with a tie cell that holds every logic input low. The logic outputs are open,
and the logic is marked don't-touch so that repair leaves it alone. Each spare flop
has its D input tied low, takes its clock from the nearest leaf of the domain around
it and sits in the nearest scan chain, so the scan shift run, the clock checks and
the chain limits treat it as an ordinary register. A fix rewires D, Q and, where
another domain is needed, the clock pin. Cells are named after their group and role
(``spare_4_nand2``, ``spare_4_flop1``).

The partition has 10 groups of one flop on a 2 by 5 grid over its core. The top has
31 groups of two flops, 16 on an 8 by 2 grid and 5 more among the cells of each of
the decoder, the trim writer and the aligner, where a later change is most likely.
The floorplan check of each 2.0 level holds the count, the spread (a group in every
region of a 2 by 3 grid in the partition and a 4 by 2 grid in the top), the ties,
the clocks and the chains. The places below are the means of the lower left corners
of each group's cells in the routed layouts.

The top's table is written from the routed 2.1 layout. Its last column marks the spare
cells that release 2.1 uses, and the table after it gives each one's connections and
function. The floorplan check of the 2.1 layout counts the spares still free in each
region (331 of 341 in all, 57 of 66 in the decoder's region).

.. include:: spares_part.rst

.. include:: spares_top.rst

Release 2.1: configuration error flag
-------------------------------------

Release 2.1 adds a sticky error flag and a new ``ID`` to release 2.0, and is made in
metal alone on the routed 2.0 top. The chip's configuration master posts register
writes and does not check each response, so a refused write (a ``REF_LATENCY`` of
226, for example) goes unseen in release 2.0. ``STATUS`` bit 2, ``CFG_ERR``, now
records every refused request until software reads ``STATUS``, and the response's
``ERR`` bit means that the request was refused and changed nothing except setting
``CFG_ERR``. ``ID`` reads 0xAC03, so that software can tell release 2.1 from 1.1 and
2.0, which both read 0xAC02. Every other register, port, clock and cycle is as in
release 2.0. The rules seen at the ports are in the interface specification, sections
Configuration error flag and Requests that meet, where they are marked release 2.1.

Design
^^^^^^

The change is confined to the top's ``cfg_decoder``:

* One ck_div4 register holds ``CFG_ERR``. The decoder's reset input register clears
  it, a refused request in the decode stage sets it, and an executed top read of
  address 0x03 clears it. Both terms act at the edge that queues the request's
  response. The decoder holds one request at a time, so they never meet.
* The read data of ``STATUS`` gains bit 2, taken from the register before the edge,
  so the response of a ``STATUS`` read carries the flag from before its clear.
* The ``ID`` constant changes to 0xAC03.

``rst_n`` clears the flag with the decoder's other registers. The calibration reset
acts on the aligner, the trim writer and the partitions' banks and does not reach the
decoder's registers, and a ``TRIM_CTRL`` write loads only ``HOLD``, so both leave the
flag as it is.

The new read-data terms go into the top-read branch of the response data, ahead of the
selection of the partitions' ``reg_rdata``. The top times a partition's read data from
the partition's view as launched on ck_adc (section Timing views), so that path keeps
its 2.0 cells and wires. Paths that start and end at the decoder's own registers have
a whole ck_div4 period.

Implementation as a metal-only ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 stays buildable and signed off, so its RTL, testbench, constraints and
flow scripts are not edited. The 2.1 RTL change is a patch in ``eco/``, which the build
applies after the 2.0 patch to a copy of its own. The copy is synthesized with the 2.0
settings, only to give the reference netlist for equivalence. The partition is the 2.0
partition, used as it is with its views.

The ECO is a scripted stage on the routed 2.0 top:

* The ``CFG_ERR`` register is a spare flop of a group by the decoder, on the decoder's
  own ck_div4 leaf, so its clock pin and its place in the scan chain are those of 2.0.
  Its D input moves from its tie to the new next-state logic, and in shift it shifts
  like any other scan flop.
* The gates are spare cells near the decoder's refusal and read-data nets, found by
  query in the routed 2.0 database and mapped onto the spare types, one connection a
  line.
* No cell is added, removed, moved or resized, filler included. Hold and slew are
  mended only with spare buffers and inverters.
* Only the changed nets are routed, on M1 to M4. The wires, vias and fill on V4 and
  above are those of 2.0. A tapped net keeps its 2.0 wiring and gains a branch, and a
  net that loses a load loses only the wire to that pin. Each candidate net's 2.0
  shapes are listed by layer before the taps are chosen. Where a change cannot be made
  below V4, the held layers are cut to those it leaves alone, and the run record names
  the net and its layers.

The sign-off configuration of the ECO takes the locked 2.0 top limits unchanged and
times the 2.0 partition's views. It compares the layout with the routed 2.0 top (base
layers, ports, pins, pin order, outline, clock tree, and every layer from V4 up), holds
the change to no cell added, removed, moved or resized, and proves the final netlist
equal to the synthesized 2.1 reference.

Release 3.0: narrow-slot derivative
-----------------------------------

Another receiver places the ADC and its calibrator side by side in a slot at most
150 um wide. Release 3.0 is a derivative of release 2.1 for that slot. Function,
clocks, ports, constraints and limits are those of release 2.1. The partition keeps the
2.0 settings, outline and pins and stands in R0. The top gets a new layout, with the
partitions in two rows and its own outline, floorplan, pin order, power grid, clock
tree and routing. Both levels are laid out from the RTL with the three mends of
section Mends below, and keep the outline, ports, pins and pin order of the first 3.0
layout. Releases 1.0 to 2.1 are built and signed off from their own commits.

Sources
^^^^^^^

The RTL is the 2.1 RTL, that is the 1.0 RTL with the 1.1, 2.0 and 2.1 patches. It is
synthesized with the 2.0 top settings, which gives the netlist that release 2.1
synthesizes as its reference for equivalence. ``ID`` reads 0xAC03,
because software sees the same registers and cycles as in 2.1. The outline and pin
order matter only to the chip's integration, and the 3.0 integration notes give them.

The constraints are those of the 2.0 top, since ports, clocks and budgets do not
change. A constraint that has to differ goes into a file of the derivative's own, with
its reason. The testbench is the 2.1 testbench (the locked testbench with the 1.1 and
2.1 bench patches) with the release 3.0 patches, given under Testbench below.
Releases 1.0 to 2.1 keep their own benches.

Mends
^^^^^

Three defects of the RTL are mended in the 1.0 sources, which no release patch
changes, so every release built from them carries the mends.

* The LMS bank's input stage is masked with the partition's calibration reset, so
  that an update still held by the aligner at the reset's clearing edge is dropped
  and never lands after the fractions are cleared.
* The reference capture samples ``REF_LATENCY`` with the reference pins, so that a
  word's use and its instant are judged at the same capture edge. A word captured at
  the edge that loads ``REF_LATENCY`` therefore falls before the write (interface
  specification, section Reference words).
* The design assertions ``corr_data_stable`` in the partition and
  ``update_single_partition`` in the aligner stop while ``test_mode`` is 1 and start
  again once the next reset has lasted as long as after power-up, since ck_scan loads
  the gearbox and the update register at every edge in test mode.

Arrangement
^^^^^^^^^^^

Every group keeps its 2.x tile. The partition stands in R0 with its four macros west
of it, in two mirrored columns of two around a pin channel, level with the
partition's north end. Two tiles stand in each row, and every partition keeps the
pins and supply straps it was signed off with.

======= ========== ========== ==========================
row     west tile  east tile  channel on its south side
======= ========== ========== ==========================
north   group 2    group 3    middle, 12 um
south   group 0    group 1    south, 6.27 um
======= ========== ========== ==========================

A north channel of 4 um runs along the north edge, and the decoder keeps its strip at
the east edge. Each north tile stands straight above the south tile of its column, so
a north partition's ``adc_data`` pins lie straight above the south partition's, and a
south partition's ``corr_data`` pins straight below the north partition's.

Outline
^^^^^^^

We derive the outline from the masters and the spacings of the 2.x top, with the same
placing rules. Macro and partition places are rounded up to steps of 0.432 um, where
the M5 tracks and the sites meet, which spreads the tiles to a pitch of 67.824 um.

=================================================== ==========================================
item                                                figure
=================================================== ==========================================
partition, from its 2.0 LEF                         43.308 by 81 um (3,507.9 um2)
buffer macro ``fakeregfile_128x64``                 8.36 by 33.6 um
macro pin channel                                   6.264 um
macro column to partition                           1.08 um
tile, 8.36 + 6.264 + 8.36 + 1.08 + 43.308 um        67.372 um wide, on a pitch of 67.824 um
row, from the core edge to the east partition's end 135.54 um
east strip                                          2.7 um at least
core width                                          138.24 um
core height, 6.27 + 81 + 12 + 81 + 4 um             184.27 um, 184.41 um in rows of 0.27 um
core margin                                         1.08 um
die                                                 140.40 by 186.57 um (26,194 um2)
core outside the partitions                         11,461 um2
goals                                               at most 150 um wide and 26,300 um2
=================================================== ==========================================

The partitions' lower left corners come to x 25.488 and 93.312 um, and y 7.392 um in
the south row and 100.416 um in the north row. The middle channel is then 12.02 um high
and the north channel 4.07 um.

The plan's middle channel of 10 um (a die of 140.40 by 184.68 um, 25,929 um2) did not
route with the aligner in its place. Global route left an overflow of 345 at the west
edge of the aligner's region, where its wires to the west column's partitions leave
the channel, and the detailed route ended with 100 faults (run r45). At 12 um it
routes with no violation (runs r46 and r49), and the die stays 106 um2 below the
goal.

The east strip takes what the 52% top utilization leaves, and at least 2.7 um. Top
utilization is the top's own placed cells plus the macros over the core area outside
the partitions. The placed 2.0 top holds 52.3% of its 11,037 um2 (release run r34),
about 5,770 um2 with the macros. The same cells fill about 50.3% of 11,461 um2, within
the floorplan check's 3 points, so the strip stays at its least width. The die leaves
9.6 um of width and 106 um2 of area below the goals.

Crossing buses
^^^^^^^^^^^^^^

Each north group takes its samples from the south edge, and each south group sends
its DSP data to the north edge. Partitions route up to M6. The top has no horizontal
layer over a partition, since M6 is the partition's and M8 is above the top's limit,
so these buses cross the partitions on M7, which runs north to south.

* A north group's 128 sample wires run on M7 from the south edge, over the south
  partition, to the north partition's ``adc_data`` pins in the middle channel.
* A south group's 256 DSP wires rise to M7 from its ``corr_data`` pins in the middle
  channel and run over the north partition to the north edge.

Both keep their M7 tracks through the middle channel, so that 384 wires of a column
pass there side by side. A column's crossing span reaches from the partition's first
``adc_data`` pin to its last ``corr_data`` pin.

============= ====== ===== ===== ===================== ===================================
pins          edge   layer count x in the partition    pitch
============= ====== ===== ===== ===================== ===================================
``adc_data``  south  M5    128   6.588 to 42.300 um    0.192 to 0.336 um, mean 0.281 um,
                                                       with 4.56 um between bits 63 and 64
``corr_data`` north  M5    256   8.748 to 42.396 um    0.096 or 0.144 um, mean 0.132 um
============= ====== ===== ===== ===================== ===================================

================================================= ==========================
M7 over one column's crossing span                figure
================================================= ==========================
span, x 6.588 to 42.396 um of the partition       35.808 um
same in die x                                     32.08 to 67.88 um and
                                                  99.90 to 135.71 um
M7 tracks at a pitch of 0.064 um                  559
wires through the middle channel                  384
free tracks required                              400 at least
top M7 straps over the span                       10 at most
tracks blocked by one 0.64 um strap               about 12.75
free tracks with 10 straps                        about 431
free tracks with the 2.x straps                   about 220
as built, span with 0.5 um margins (run r53)      449 and 448 free of 576
================================================= ==========================

A crossing wire is about 100 um of unbuffered M7 (12.5 ohm and 0.15 fF a micrometre),
under 30 ps with its driver at the slow corner. That fits the 80 ps that the 2.0
partition's budgets leave to the top on each side, ``adc_data`` at 400 ps against the
320 ps input delay and ``corr_data`` at 970 ps against the 890 ps output delay. Flat
timing remains the reference for these paths.

The macro blocks M1 to M4 and has its supply pins on M4, and the top's macro grid
uses M5 and M6. Over a macro column only M5 to M7 are therefore open, and a part of a
bus that is routed there is counted on those layers.

Power grid
^^^^^^^^^^

* The partitions and macros are reached as in 2.x. The top's M7 straps are 0.64 um
  wide.
* Over each column's crossing span, from the south channel to the north channel, the
  M7 straps are respaced to the count of section Crossing buses, about one VDD and VSS
  pair every 7 um.
* Elsewhere the M7 straps keep the 2.x pitch of 2.7 um.
* The static drop must stay within the top's 2%, with the current of the partitions
  and the macros.
* The chip's M8 straps run east and west every 10.8 um, VDD and VSS in turn. A feed
  point stands where an M8 strap crosses a top M7 strap of the same net, every 21.6 um
  along each M8 strap and 10.8 um further east on the next strap of that net, so that
  no two points of a net are closer than 20 um. Sign-off takes the drop from these
  points, listed on the derivative's own straps.

Pins
^^^^

====== ============================================ ===== ===========================================
edge   pins                                         layer place
====== ============================================ ===== ===========================================
south  ``adc_data[255:0]``, groups 0 and 1          M5    straight below their partition's
                                                          ``adc_data`` pins
south  ``adc_data[511:256]``, groups 2 and 3        M7    below the same pins of the column, each on
                                                          its wire's free M7 track
south  ``trim_clk``, ``trim_data``, ``trim_load``   M5    outside the sample pins, by the trim writer
north  ``dsp_data[1023:512]``, groups 2 and 3       M5    straight above their partition's
                                                          ``corr_data`` pins
north  ``dsp_data[511:0]``, groups 0 and 1          M7    above the same pins of the column, each on
                                                          its wire's free M7 track
north  ``div_sync``                                 M5    outside the DSP pins
west   ``ck_adc``                                   M4    southwest corner
west   reset, reference, ``ck_scan``, test and scan M4    above ``ck_adc``
east   configuration                                M4    as in 2.x
====== ============================================ ===== ===========================================

Each column thus carries its 256 sample pins on the south edge and 512 DSP pins on the
north edge, two groups on two layers over the same span, at the pitches of the
partition's own pins. The pin order is new and is listed in the 3.0 integration notes.

Clock structure
^^^^^^^^^^^^^^^

The trunk starts at the corner pin, passes the clock mux and runs east along the south
channel to group 1's macro pin channel. It goes up that channel to a tap midway
between the south and middle channels. Two equal branches leave the tap, one down to
the south channel and one up to the middle channel, and each feeds the two partition
clock pins of its row at equal length. The top's registers and the macros are fed
from the same trunk and delayed to the partitions' internal insertion, as in 2.x.

The longest path from the corner pin to a partition clock pin is about 205 um, against
about 250 um along the 2.x row. We therefore expect insertion and skew to come out no
worse than in 2.0.

============================================================= ================== ================== ========
figure                                                        2.0, run r34       3.0, run r53       limit
============================================================= ================== ================== ========
insertion from the corner pin, ck_adc                         469 ps             431 ps             595 ps
insertion from the corner pin, ck_div2                        468 ps             429 ps             714 ps
insertion from the corner pin, ck_div4                        538 ps             465 ps             714 ps
skew in each domain, all five instances                       90.1 ps            56.1 ps            100 ps
skew at crossing registers, all five instances                86.3 ps            49.8 ps            100 ps
============================================================= ================== ================== ========

The 3.0 figures need the aligner's clock branch set again after routing: the balance
step sets the top's branches from placement estimates, and extraction put the
aligner's registers 85 ps after the partitions' in run r53. A post-route stage takes
out the delay buffers of that branch and routes the changed nets again (run record of
release 3.0).

``sync_rst_n`` and ``sync_phase`` reach the north row's partitions through the middle
channel, with the same register stages as in 2.x, and all five dividers must be in
phase within two ck_div4 cycles of reset release, as in 2.x. The longest of these wires, to group 3,
is about 215 um, within the 250 um that the partition's 500 ps input budget allows.

Logic placement
^^^^^^^^^^^^^^^

* The clock mux sits by the southwest corner and the reset synchronizer in the south
  channel. The reference capture is part of the aligner and stands in its region, and
  placement draws the reset block's phase registers into the middle channel over the
  west column's crossing span (x 47 to 59 um in run r53), not by the corner.
* The aligner sits in the middle channel between the west tiles' partitions and the
  east tiles' macros, in a placement region from the west span's east end to the east
  span's west end (x 68.4 to 99.4 um). It is clear of both crossing spans and next to
  the macros of groups 1 and 3. Its clock gate stands in the region too.
* The trim writer and the decoder are left to placement. Regions that held the trim
  writer in the south channel and the decoder in the 2.7 um east strip overflowed
  global route (runs r43 and r44). Placement spreads the trim writer over the south
  channel, the macro columns' pin channels of both rows and the west end of the
  middle channel, and puts the decoder in the middle channel by the partitions'
  register pins (x 90 to 124 um in run r53), partly over the east column's crossing
  span, as it put the decoder of 2.x by those pins.
* The top has about 30 spare groups of two flops, as in 2.0, denser by the decoder,
  the trim writer and the aligner.
* The top keeps 4 scan chains, and the partitions' chains stay on their own top ports.

Testbench
^^^^^^^^^

The 2.1 bench judges the reset that follows test mode by the rule of a later reset,
which assumes phase counters in step: ``trim_load`` must be 0 from the ck_div4 cycle
that starts 3 ck_adc edges after ``rst_n`` falls. After test mode the registers hold
scan data, and the interface specification (section Resets) holds such a reset to the
bound of a reset after power-up, 7 edges. Whether a scan shift breaks the stricter rule
depends on the scan data, and so on the chain order. The derivative's chains leave the
master counter out of step with the top's divider after the bench's shift, and its
gate-level shift run broke that rule by one ck_div4 cycle from all ones and from one
random start.

The 3.0 bench patch judges the reset after test mode by the power-up rule, and changes
no other check. A separate bench covers the bound itself. It starts from random
registers, sets each of the four offsets of the master counter against every divider
just before ``rst_n`` falls, and checks the three outputs by the power-up rule, all five
dividers in phase when reset ends, and an access in the first cycle after it.

A second patch adds three runs for the mends, each chained after an existing run in
the narrow top's design file:

* ``cal_reset_spacing`` writes one lane of group 2 so that its offset, gain and skew
  each stand a quarter step above their whole values, sends a used word, and places a
  calibration reset 0 to 12 ck_adc edges after the word's capture. Either legal order
  leaves the same coefficients, and the next word must then move all three classes at
  once, which holds only with zero fractions.
* ``latency_write`` switches ``REF_LATENCY`` between 20 and 116 with the response
  queued 0 to 8 edges before the capture of a ``ref_first`` word that lies midway
  between the samples of the old and the new instant. It checks which instant is
  used, if any, and which later words are used, by the rule of section Reference words
  of the interface specification.
* ``shift_phases`` enters test mode 16 times, from each of the four phases, with
  ck_adc stopped or running and shift or capture first, with calibration traffic
  before and a reset and traffic after, all with the design's assertions on.

On the sources before the mends each run fails, and each of the three cases in
``tests/cases/mend_*.sed`` takes one mend back and fails its own run alone.

Sign-off
^^^^^^^^

The derivative's level and sign-off configuration are ``adccal_top_narrow``. Its
locked limits are those of the 2.0 top (clocks, budgets, cells, IR drop, layers, macro
power and the die area of at most 26,300 um2), with a die width of at most 150 um
added. The configuration times the partition's views and reads the partition's run
(``adccal_part_1250``). Each level's frozen table holds its ports, pin shapes, pin
order and outline to release 3.0 as first signed off at ``f5b80fd``, whose two levels
``make signoff`` rebuilds through placement from that commit. The sign-off command's
equivalence check compares the final netlist with the 2.1 reference netlist, and the
equivalence checker proves the same pair. ``make signoff`` lays out and signs off the
two levels of release 3.0 and runs the project's checks on them.

The project's own checks run on the derivative as well: flat timing at both corners,
clock insertion and skew across the five instances, scan shift through every chain,
four-state reset and divider phase, the reset from every phase offset, the SLVT share,
utilization, and the floorplan check with its pin sides, channels, macro places, spares
and the free M7 tracks over each crossing span, middle channel included.

No 2.x view fits the new outline, and the DSP arcs of groups 0 and 1 gain about 100 um
of M7. The hand-off therefore has a 3.0 folder with every view of both levels built
from their runs (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC of both modes),
and integration notes with the new outline and pin orders.
