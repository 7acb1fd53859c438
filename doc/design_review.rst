Design review
=============

The plan was reviewed against the requirements before design work began. Each finding
below was shown with a concrete failing case. Findings 1 to 12 came from the first
review and 13 to 16 from a second reading of the plan, and 17 to 21 are those of
release 1.1. The release 2.0 review numbered its findings 18 to 20, and its table
keeps those numbers. Every fix is in the specification, and its
resolution at the ports is fixed in the interface specification. The last column names
the testbench run (by its ``+test`` name), the project script or the sign-off check that
must show the fault is gone.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 34 21

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The offset loop ran away. The lane subtracts the offset, so adding
       ``mu * sign(e)`` moves it the wrong way. With an ADC offset of +3 LSB and an
       input of 10 LSB, ``y`` is 13 and the reference 40, so ``e`` is -12 and the
       coefficient walks to -32.
     - high
     - Each class has its update written out with the reason for its sign:
       ``offset -= mu * sign(e)``, gain and skew as in the specification.
     - converge
   * - 2
     - The skew trim could not be in use within 10 ck_div4 cycles, and one serial
       line for all trims fell behind. A 12-bit frame every 12 cycles against one
       update every 4 left trims waiting up to 768 cycles, and the loop overshot into
       a limit cycle of several codes.
     - high
     - The 10-cycle limit applies to offset and gain. The trim path has its own
       figure of 28 cycles. One serial lane per group with 10-bit frames keeps up with
       one update every 16 cycles, and a lane takes no skew step while its trim is
       pending.
     - workload, trims, converge
   * - 3
     - The skew product was not named. ``sign(y) * sign(slope)`` has zero mean for
       any skew with a stationary input, so the loop does not converge.
     - medium
     - The skew moves by ``sign(e) * sign(y[p+1] - y[p-1])``, with the error taken
       against the reference channel.
     - converge
   * - 4
     - Freezing by clock gate lost writes and resets and could repeat updates. A
       coefficient written while frozen was lost, a calibration reset while frozen did
       nothing, an update held valid at a gated input was added at every edge, and a
       gated position counter sent later updates to the wrong lanes.
     - high
     - Freezing stops new words at the aligner's input. A gate closes only after its
       pipeline drains, and its enable includes either reset and any register access.
       The reference capture and position counter are not gated.
     - freeze, registers, cal_reset
   * - 5
     - The divided clocks were planned 100 ps behind ck_adc (550 against 650 ps). The
       coefficient and gearbox crossings used the whole 100 ps skew limit before any
       spread, and 256 gearbox bits needed hold padding.
     - high
     - All three domains share one insertion target through an always-open leaf gate
       of the divider's cell. The nominal offset between domains is at most 20 ps.
     - skew and insertion script, slow and fast corners
   * - 6
     - The divided domains never saw reset. With the phase counters held at 0 in
       reset, no divided edge arrived, and the decoder, trim writer, aligner,
       accumulators and write pointer left reset unknown.
     - high
     - The counters keep running in reset and ``sync_phase`` keeps them in step. The
       reset ends at a ck_div4 edge after at least two edges of every domain, and the
       shortest ``rst_n`` pulse is stated.
     - four-state reset simulation, divider phase simulation, reset
   * - 7
     - The aligner read rows not written since reset and positions not yet known.
       With ``REF_LATENCY`` 180 written 40 cycles after reset, the first words read
       unwritten rows and put X into an accumulator for good. Without ``ref_first``
       the position was arbitrary and the gains walked down.
     - medium
     - No word is used until ``ref_first`` has been seen since the last reset and
       ``REF_LATENCY`` plus 12 cycles have passed. A write of ``REF_LATENCY`` restarts
       the wait.
     - ref_first, latency (its REF_LATENCY 0 half), four-state reset simulation
   * - 8
     - Positive overload drove offsets down and gains up. With the input clipped,
       ``y`` of 127 against a reference of 511 gave ``e`` of +3 on every word, while
       negative overload gave 0, so nothing pulled back.
     - medium
     - The error is flagged zero when ``y[p]`` is at +127 or -128.
     - overload
   * - 9
     - The forwarded clocks had no arrival target. A ``cfg_clk`` leaving 350 ps before
       the mean register arrival moved the partner's data 350 ps early, which the 0 ps
       minimum delay hid. In shift, ``trim_clk`` forwarded ck_scan while ``trim_load``
       toggled with the chains.
     - medium
     - ``cfg_clk`` and ``trim_clk`` are ck_div4 tree sinks within 30 ps of the mean
       register arrival. Both and ``trim_load`` are held low while ``test_mode`` is 1.
     - skew and insertion script (pin arrival), scan shift simulation
   * - 10
     - The partition's timing views fold ck_div2 and ck_div4 onto the ``ck_adc`` pin,
       so the top timed ``corr_data`` as launched at every ck_adc edge and
       ``dsp_data`` missed its 890 ps budget by construction.
     - high
     - A two-cycle setup from ck_adc to ck_div2 on ``corr_data`` to ``dsp_data``
       (and on ``buf_data`` to the macros), resting on the rule that these outputs
       change only at ck_div2 edges, which the testbench asserts. Flat timing is the
       reference for boundary paths.
     - flat timing, top sign-off timing, workload
   * - 11
     - Clocking the buffer 50 ps early to cover the macro's hold broke both limits.
       It added to the 80 ps spread (130 ps of skew), and at the fast corner the offset shrank to about 25 ps while
       the macro's derated hold plus uncertainty was 63 ps, so all 1,024 write bits
       failed hold by about 18 ps.
     - medium
     - The macros' write clock is balanced to the partitions' ck_div2, and one delay
       cell per write bit is budgeted in the macro pin channels.
     - flat timing (fast-corner hold on the write paths), skew and insertion script
   * - 12
     - The top could not reach 52% utilization. A full-width band of 33.6 um macros
       above the partitions left it between 43 and 50% for any outline.
     - medium
     - Each group's macros stand in a column beside its partition.
     - utilization script on the placed top
   * - 13
     - After ``rst_n`` the ADC kept its converged skew trims while the calibrator's
       copies read 0, since no frame is sent while the writer is in reset. The delay
       line later jumped many steps in live traffic.
     - high
     - ``rst_n`` sets every trim copy to 0 and pending, so zeros are sent before any
       skew step. A register write of a trim always sends a frame.
     - reset, trims
   * - 14
     - The 4 um north channel could not carry ``corr_data`` to the buffer macros.
       It has about 145 horizontal tracks on M4 and M6 against about 310 wires at
       partition 1.
     - high
     - A second output ``buf_data`` from the same registers leaves the partition's
       west edge and runs over the macro column into its pin channel. The north
       channel keeps the DSP bits and the buses.
     - top global route overflow, floorplan check
   * - 15
     - A calibration reset that cleared the accumulators made the live offset and
       gain jump at the next update, by 12 or 13 LSB.
     - medium
     - A calibration reset clears only the fractions and keeps the coefficients.
       Only ``rst_n`` clears them.
     - cal_reset
   * - 16
     - One fixed ``REF_LATENCY`` picked the wrong cycle for part of the positions when
       the conversion delay was not a whole number of cycles. With 100.5 cycles,
       positions 33 to 63 were compared with samples 64 positions away.
     - high
     - ``REF_LATENCY`` anchors the instant only at each ``ref_first``, and later words
       advance by 16 or 17 cycles.
     - latency (its REF_LATENCY 203 half, with a fractional delay)

Release 1.1
-----------

The trim hold of release 1.1 was reviewed the same way, against the requirements and
the plan's release 1.1 section, before its specification and RTL were written. Runs
named with ``then`` are the second half of a bench run, after a mid-traffic ``rst_n``
(``+test=trims +then=hold_frame``, for example). A named check is a line that the
patched bench prints as passed in that run.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 34 21

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 17
     - The routed 1.0 top is filled, so the new flop and gates have no free sites. A
       frozen placement check that counts every start cell then fails, and a gate left
       without a function would stay in the layout.
     - medium
     - Filler is taken out only for the new cells and placed again after routing.
       Logic cells that lose their function are removed, listed in the ECO stage's
       report and excepted by name in the frozen table.
     - the ECO configuration's frozen check, its goals on cells moved and removed,
       and ``check-eco-except-fault``
   * - 18
     - A hold placed as bit 2 of ``CTRL`` ends on any ``CTRL`` write. With the hold at
       1, a write of 0x0002 for a calibration reset clears it, a pending trim starts
       two edges later and is cut, and then all 64 trims go out while the hold was
       meant to last. A ``FREEZE`` write does the same.
     - medium
     - The hold has its own register, ``TRIM_CTRL`` at 0x04.
     - named check ``hold_ctrl_no_frame`` in ``cal_reset`` then ``hold_ctrl``, and
       ``hold_no_start`` on every frame
   * - 19
     - "At most one skew step while held" is false. A step that leaves the
       coefficient's top bits unchanged sends no trim and sets no busy bit, so with
       ``MU`` at reset 63 steps land before the 64th changes the coefficient.
     - low
     - The rule reads that each skew coefficient changes at most once, by one LSB,
       while held.
     - named check ``hold_skew_once`` in ``freeze`` then ``hold_long``, with all 64
       coefficients read during an eight-sweep hold
   * - 20
     - The trim latency figure lost its condition. A trim captured before a hold and
       held 500 cycles, or one queued behind 15 others after a calibration reset during
       a hold, misses 28 cycles.
     - low
     - The figure holds for trims that see the hold at 0 from capture to application,
       with at most one other trim of the group pending.
     - named check ``trim_latency_unheld`` in ``freeze`` then ``hold_long``
   * - 21
     - Software cannot tell when the delay lines have stopped: a frame that starts at
       the edge that loads the hold gives its ``trim_load`` after the write's response,
       and ``TRIM_BUSY`` stays 1 with held trims.
     - low
     - The specification bounds it: the last ``trim_load`` comes at most 10 ck_div4
       cycles after the response.
     - named check ``hold_last_load`` in ``trims`` then ``hold_frame``, over 24 holds
       with one frame starting at the edge that loads ``HOLD``

Release 2.0
-----------

The 1.25 GHz speed grade with spare cells was reviewed against the requirements, the
plan's release 2.0 section and the measured 1.0 record: the targets table, the flat
timing at 888.9 ps and the clock report. Every flat timing row was worked again at
800 ps. Only the two ck_adc register-to-register rows went negative (partition
-26.9 ps, top -28.1 ps), which the plan closes in the implementation. The three
findings below came with numbers.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 34 21

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 18
     - The partition cannot take 2% of spare cells and the upsizing for 800 ps in the
       1.0 outline. Its cells fill 1,946.7 of 3,244.1 um2 (60.0%), and the floorplan
       check's bound of 61% leaves 32 um2. About 22 spare groups of about 1.5 um2 fill
       that alone, and 1% more cell area for sizing gives 61.6%.
     - high
     - The partition gets about 10 spare groups with one flop each (about 15 um2) and a
       placed cell area of at most 1,978 um2. The top takes the denser share of spares.
       Lane paths are closed by threshold voltage swaps, which keep the footprint,
       before any upsizing.
     - ``make check-floorplan-adccal_part_1250`` on the placed 2.0 partition, and the
       utilization figures of the 2.0 run record
   * - 19
     - Spare flops with tied-off clocks break the scan and clock checks. The scan shift
       check counts every scan flop of the netlist, so about 44 unchained spares in a
       partition fail it, and a chained flop without a clock shifts a constant. The
       clock skew check stops on a register clock pin that has no clock.
     - high
     - Each spare flop is clocked from the nearest leaf of its area's domain, has its
       D input tied low and is stitched into the nearest chain.
     - the scan shift run through every chain (``make rel20-check-scan-shift``) and the
       clock insertion and skew check (``make rel20-check-clock-skew``) on both 2.0
       levels
   * - 20
     - A ``REF_LATENCY`` of 0 to 203 cycles covers only 162 ns at 800 ps, against the
       requirement of up to 180 ns. A reference converter with 170 ns of latency needs
       213, which the decoder refuses, and the aligner then pairs each word with a
       sample 8 ns away, so offset and gain do not converge.
     - medium
     - ``REF_LATENCY_MAX`` is 225 in the 2.0 patch. The 8-bit register and the wait
       counter (225 + 11 = 236) hold it, and the specification derives the read
       window's margin in the 128-row buffer (4 rows inside the request window, 28
       cycles before a row is written again).
     - ``registers`` (225 written and read back, 226 refused) and ``latency``
       (convergence at 225), in sign-off on the 2.0 RTL and by
       ``make check-bench-netlist-1250`` on both 2.0 netlists, which
       ``make check-bench-netlist-1250-fault`` shows failing on a netlist that takes
       226

In the release run of 2.0 all three checks pass. The placed 2.0 partition holds
1,951.4 um2 of cells, spares included, against the budget of 1,978 um2 (finding 18),
and the floorplan check fails on a partition over it. The scan shift run passes
through all 36 chains with the 72 spare flops in them, and the clock insertion and
skew check counts the spare flops with every other register and passes (finding 19). The bench checks of both 2.0 configurations pass on the 2.0 RTL, and
``check-bench-netlist-1250`` passes its 24 runs on the synthesized and on the routed
2.0 netlists, while its fault case fails on the answer to 226 (finding 20).

Release 2.1
-----------

The findings below concern the configuration error flag and the 2.x identity, made as
a metal-only change on the routed 2.0 top. Each was worked by reading the requirements,
the plan's release 2.1 section, the released interface, the decoder RTL with its
patches, the 2.0 spare table, the 2.0 flat timing and the sign-off command's notes on
frozen layouts; the check or run that covers it is named in its row.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 34 21

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 21
     - Rerouting a tapped net breaks the held upper layers. The decoder's spares stand
       mostly in the north channel and the configuration pins on the east edge, so a
       response net can run 20 to 67 um on M5. Rerouting it on M3 removes its M5
       segment and V4 vias, and the frozen check of V4 and above fails.
     - high
     - A tapped net keeps its 2.0 wiring and gains a branch, and a net that loses a
       load loses only the wire to that pin. Each candidate net's shapes are listed by
       layer before taps are chosen. Where no tap leaves V4 and above alone, the held
       set is cut to the layers that the change does not touch, with the reason in
       the run record.
     - the frozen check of ``adccal_top_1250-eco1`` (base layers, and V4 to M9 held)
       and the ECO stage's wiring report of changed shapes by layer and of the nets
       that gain a branch
   * - 22
     - Read-data ORs on the response bits sit on the partitions' read path. The top
       times a partition's ``reg_rdata`` from its view as launched on ck_adc, with
       about 103 ps left against 800 ps in 2.0, so a spare OR, its detour and an M3
       reroute eat that margin.
     - medium
     - The new terms go into the top-read branch ahead of the ``reg_rdata``
       selection, and the partition read path keeps its 2.0 cells and wires.
     - the sign-off timing of ``adccal_top_1250-eco1`` at both corners, and
       ``make read-endpoints``, which times the 32 read endpoints on the 2.0 and 2.1
       tops
   * - 23
     - "A ``STATUS`` read in the first cycle after ``rst_n`` ends returns 0" is false.
       ``rst_n`` marks all 64 trims pending, so ``TRIM_BUSY`` is 1 for about 160
       ck_div4 cycles and the read returns 0x0002. A bench check written from the
       sentence fails on correct RTL.
     - low
     - The rule reads that ``CFG_ERR`` is 0 in that response and the other bits are
       as in 2.0.
     - the check ``cfg_err_rst_n`` of the bench run ``overload,then=cfg_err_reset``
   * - 24
     - The response's ``ERR`` bit still says the request changed nothing, yet a
       refused write of 226 now sets ``CFG_ERR``. The locked model compares
       ``STATUS`` bits 15:2 with 0 after refused writes, so it fails on the 2.1 RTL.
     - low
     - ``ERR`` means refused with no change except setting ``CFG_ERR``. The 2.1
       bench patch makes the model set the flag when a refused request's response is
       queued.
     - the checks ``cfg_err_op``, ``cfg_err_target``, ``cfg_err_read_all``,
       ``cfg_err_address``, ``cfg_err_read_only`` and ``cfg_err_range`` of the bench
       run ``registers,then=cfg_err``, each with ``STATUS`` read before and after

In the recorded 2.1 run (r38), and again in the release run r40, the frozen check of ``adccal_top_1250-eco1`` passes with
the base layers and V4 to M9 held, and the wiring report shows the one net that
reached V4 handing its branch on whole (finding 21). ``make read-endpoints`` times the
32 read endpoints at +112.0 ps before and +110.2 ps after at the slow corner, and hold
at +86.2 and +86.4 ps at the fast one (finding 22). The bench runs with the checks named
above pass in the sign-off of the 2.1 configuration, and ``make check-bench21-faults``
shows the bench failing on RTL with the flag or the 2.0 ``ID`` taken back (findings 23
and 24).

Release 3.0
-----------

The findings below concern the narrow-slot derivative, with the partitions in two rows.
They were worked by reading the requirements, the plan's release 3.0 section with the
released sections around it, and the kit's technology and macro LEFs and wire RC. The
area, track, pin, clock, boundary timing and IR budgets were computed again from these.
The area outside the partitions, the trunk lengths and the boundary paths held, and
three faults were shown. The check or run that covers each is named in its row.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 34 21

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 25
     - The middle channel carries more M7 wires than the strap rule left free. The top
       has no horizontal layer over a partition, so a column's 128 sample wires and
       256 DSP wires both keep their M7 tracks through the 10 um middle channel. That
       is 384 wires over a pin span of about 528 tracks, where the plan first left
       about 300 free and the 2.0 grid about 209. The aligner, planned near the
       middle of the macros, sat inside that span.
     - medium
     - The M7 straps are respaced over each column's whole crossing span, middle
       channel included, to at most 10 straps, which leaves at least 400 free tracks,
       and the drop is checked against 2%. The aligner moves to the middle channel
       between the west tiles' partitions and the east tiles' macros, outside both
       spans.
     - the floorplan check of ``adccal_top_narrow``, which counts the free M7 tracks
       over each whole crossing span, the global-route overflow of the derivative's
       run, and its static IR drop in sign-off
   * - 26
     - A 3.0 hand-off of only a LEF and pin orders cannot be integrated. The only top
       GDS in it would be 2.1's, 276.0 by 93.7 um against a LEF of about 140 by
       185 um, so chip DRC and LVS fail. The 2.1 Liberty also leaves about 90 um of
       M7 (about 14 fF) out of the DSP arcs of groups 0 and 1.
     - medium
     - The 3.0 folder holds every view built from the derivative's run (GDS, LEF,
       Liberty at each corner, netlist, SPEF, SDC of both modes) and integration notes
       with the new outline and pin orders.
     - ``make handoff``, which builds the 3.0 views and reads them back, and checks
       the pin table against the 3.0 routed DEF
   * - 27
     - The macro columns are not free from M4 up. ``fakeregfile_128x64`` blocks M1
       to M4 and has its supply pins on M4, so a bus routed over a macro column has
       only M5 to M7, and the top's macro grid takes M5 and M6 of those.
     - low
     - The specification states that only M5 to M7 are open over the macros, and a
       route there is counted on those layers.
     - the floorplan check's track count and the global-route overflow of the
       derivative's run

In run r49 the floorplan check counts 449 and 448 free M7 tracks over the two crossing
spans, where the pin plan puts each column's 384 crossing pins on tracks of their own.
Global route ends with an overflow of 198 at the west edge of the aligner's region, none
of it on M7, and the detailed route clears it with no violation. Sign-off gives a static
drop of 1.91% on VDD and 1.98% on VSS (finding 25). Placement moved 110 of the 768
crossing port buffers under the macro columns, and 97 crossing wires run part of their
way on M7 over a macro column instead of on the track that the pin plan gave them. Over
a macro only M5 to M7 are open, as finding 27 states, and the global-route figures above
include those routes (finding 27). In the tree of the release run r50, the 3.0 hand-off
was built and read back: the views hold the netlist's 1,704 ports, the GDS outline
equals the LEF's, the Liberty arcs lie within 0.96 ps of the layout's timing, and the
pin table equals the one generated from the 3.0 routed DEF (finding 26).

Status at the RTL freeze
------------------------

* Every bench run named above passes on the RTL in the sign-off runs of both levels
  (r21 for the partition, r17 for the top), and on the synthesized and routed
  netlists of both levels from three random starts and from all ones (r21 for the
  partition, a gate-level run of the top with the bench of ``ac2a3e0``).
* The flat timing, clock insertion and skew, SLVT share, scan shift and four-state
  reset and divider phase checks pass on the routed levels (``runs/flat_timing.rst``,
  ``runs/clock_skew.rst``).
* Finding 14 is covered by the top's routing: global route with no overflow and
  detailed route with no violation from r09 on, with ``buf_data`` on the west edge.
* Finding 12 is covered by the floorplan check, which held the placed top at 50.2%
  against 52%, within its 3-point band.
