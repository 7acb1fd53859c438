Integration notes
=================

Chinook-ADCCAL is delivered as one hardened block, ``adccal_top``, which holds four
copies of the hardened partition ``adccal_part``. Each ADC of the chip carries its own
calibrator, and the chip times each copy from the top's Liberty view. These notes give
what chip integration needs beyond the interface specification, which holds the ports,
pin orders and registers. Figures are from the release run named in the README.

Outline and pins
----------------

The top is 276.048 by 93.690 um, origin at the southwest corner, with the four
partitions (43.308 by 81.0 um each) in a row and a column of four buffer macros west of
each. Signal routing uses M2 to M7. The chip may route over the block on M8 and above.

===== ==============================================================================
edge  pins
===== ==============================================================================
south ``adc_data`` in bit order from west to east, each partition's 128 bits below
      it, and the four trim lanes ``trim_data``, ``trim_load`` with ``trim_clk``
north ``dsp_data`` in bit order from west to east, each partition's 256 bits above
      it, and ``div_sync``
west  ``ck_adc`` within the lowest 5% of the edge, then ``ck_scan``, ``rst_n``,
      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and ``ref_*`` in the
      lower half
east  the configuration link ``cfg_*``
===== ==============================================================================

Every ``adc_data``, ``dsp_data``, ``trim_*`` and ``div_sync`` pin is listed with its
edge, layer and position in the pin placement table, which is generated from the
routed DEF.

Clocks
------

``ck_adc`` (1.125 GHz) is the only functional clock input. The block makes ck_div2 and
ck_div4 itself, and every divided edge is a ck_adc edge delayed by one clock gate. The
tree is balanced so that registers of all three domains, in the top and in every
partition, see the ``ck_adc`` pin's edge 406 to 465 ps later at the slow corner, about
420 ps on average (clock insertion and skew report of the release run). The port
budgets count from the mean register arrival, so the chip must deliver ``ck_adc`` to
the pin with that insertion in mind.

=============== ========== ============= ===============================================
port            direction  clock         budget, ps (from the mean register arrival)
=============== ========== ============= ===============================================
``adc_data``    in         ck_adc        arrival at most 320 after the edge
``ref_*``       in         ck_adc        arrival at most 400
``dsp_data``    out        ck_div2       890 left to the DSP
``div_sync``    out        ck_adc        440 left to the DSP
``cfg_*``       in, out    ``cfg_clk``   1,900 on each side
``trim_*``      out        ``trim_clk``  1,900 left to the ADC
``scan_*``      in, out    ``ck_scan``   2,000 in shift
=============== ========== ============= ===============================================

* ``cfg_clk`` and ``trim_clk`` are ck_div4 forwarded. Their arrival at the pin lies
  within 30 ps of the mean ck_div4 register arrival, so the configuration master and
  the ADC's trim registers can time their ports from these pins with the budgets
  above.
* The DSP aligns its own divider of ck_adc to ``div_sync``, which is high in the ck_adc
  cycle that follows each ck_div4 edge. ``dsp_data`` changes only at ck_div2 edges.
* ``ck_scan`` (100 MHz) is used only with ``test_mode`` at 1, which must be static
  during test.

Reset and divider phase
-----------------------

1. Hold ``rst_n`` low for at least 2 ck_adc cycles with ck_adc running. The pin is
   synchronized in the top. The master phase counter clears at the first edge after
   the synchronized ``rst_n`` rises, and the internal reset ends 11 cycles later, at a
   ck_div4 edge.
2. All five dividers (the top's and one in each partition) load the master's phase
   through ``sync_phase`` every ck_div4 cycle, in reset and out of it. They are in
   phase from reset release, also after an unknown power-up state.
3. The ports are closed during reset and open within 24 ck_adc cycles of ``rst_n``
   rising. Calibration is frozen after reset (``CTRL.FREEZE`` is 1), and all 64 skew
   trims are sent to the ADC as 0 in the first frames after reset.
4. Write ``REF_LATENCY`` for the reference converter in use, and ``MU`` if the default
   steps do not suit, then clear ``CTRL.FREEZE``. ``STATUS.ALIGNED`` rises once the
   reference converter has flagged position 0 and ``REF_LATENCY`` plus 12 cycles have
   passed.

A write of ``REF_LATENCY`` restarts the wait. ``CTRL.CAL_RESET`` clears the calibration
state with the coefficients kept, for example after a change of the input band.

Test
----

=========== ============= =========== ==================================================
mode        ``test_mode`` ``scan_en`` behaviour
=========== ============= =========== ==================================================
``func``    0             0           ck_adc and the divided clocks run the design
``shift``   1             1           ck_scan shifts all 36 chains, divider gates open,
                                      ``trim_clk``, ``cfg_clk`` and ``trim_load`` low
=========== ============= =========== ==================================================

Chain ``i`` of partition ``g`` runs from ``scan_in[8*g + i]`` to ``scan_out[8*g + i]``,
and chain ``j`` of the top from ``scan_in[32 + j]`` to ``scan_out[32 + j]``. Scan flops
have inverting outputs, so a chain may invert the pattern. Capture runs on ck_scan
with ``test_mode`` at 1 and ``scan_en`` at 0.

After test mode the registers hold scan data, so functional operation starts with
``rst_n`` low, as after power-up. The dividers can then take the master's phase inside
that reset, and ``trim_load`` and the link's outputs are held at 0 only from the
ck_div4 cycle that starts 7 ck_adc edges after ``rst_n`` falls, against 3 in a later
reset (interface specification, section Resets).

Power
-----

* VDD and VSS run on the block's M7 straps, 0.64 um wide every 2.7 um. The chip feeds
  them from its M8 straps, which run east and west every 21.6 um, VDD and VSS in
  turn. A feed point stands where an M8 strap crosses an M7 strap of its net, every
  21.6 um along each M8 strap and 10.8 um further east on the next, so that no two
  points are closer than 20 um. Sign-off takes its drop from exactly these points.
* The static IR drop budget of 3% per rail is shared as 2% in the top and 1% in each
  partition. The figures of the release run are in the README.
* Sign-off power includes four partitions at their own workload power and 16 buffer
  macros at their Liberty power plus 2 mW each.

Views
-----

``make handoff`` collects the views under ``build/handoff/`` from the release run's
build, and reads each back before it finishes.

=============== ============================================= ============================
view            files                                         corners
=============== ============================================= ============================
layout          ``adccal_top.gds`` (partitions merged in)
abstract        ``adccal_top.lef``, ``adccal_part.lef``
timing          ``adccal_top_<corner>.lib``,                  slow, typical, fast
                ``adccal_part_<corner>.lib``
netlists        ``adccal_top.v``, ``adccal_part.v``
parasitics      ``adccal_top_<corner>.spef``,                 SS, TT, FF
                ``adccal_part_<corner>.spef``
constraints     ``<level>.<mode>.<corner>.sdc``               func and shift, each at
                                                              slow, typical and fast
=============== ============================================= ============================

Each timing view was written in a session of its own corner, from constraints without
a driving cell on the inputs. Its delay arcs carry no on-chip variation, so the level
above applies the 5% cell derates as the committed constraints do. The top's views
read the partition's view of the same corner.

Each constraints file holds one mode at one corner and stands alone. The port budgets
count from the mean register clock arrival, so that corner's arrivals are written into
the input and output delays as numbers, and clocks are propagated. ``make handoff``
times the final layout with each file and with the committed constraints, and every
endpoint keeps its slack within 1 ps. In OpenSTA the ENA and SE pins of the clock gates
must be freed (``set_logic_dc``), or the registers behind the always-enabled leaf gate
lose their clock. The reasons of the timing exceptions stand in the committed
constraints only.

Release 1.1
-----------

Release 1.1 adds ``TRIM_CTRL.HOLD`` (interface specification, section Trim hold) as an
ECO on the routed 1.0 top. The outline, ports, pins, pin order and partitions are those
of release 1.0, and no cell of the 1.0 top has moved. The chip can take the 1.1 top in
place of the 1.0 one without other change. Software tells the two apart by ``ID``,
which reads 0xAC01 in release 1.0 and 0xAC02 in release 1.1.

``make handoff`` writes the 1.1 top's views to ``build/handoff/1.1/`` under the file
names of the table above: GDS, LEF, netlist, Liberty views at the three corners,
parasitics from the sign-off run of the ECO, and the six constraint files. The
partition's views are the 1.0 ones. The 1.1 constraint files come from the same
committed constraints and are held to the same 1 ps on the ECO layout. The pin
placement table is generated again from the ECO's routed DEF, and the hand-off fails
unless it equals the committed one.

The new register is a scan flop in top chain 3 (``scan_in[35]`` to ``scan_out[35]``),
right after the decoder's ``slot1_data[31]``. That chain grows from 234 to 235 flops,
the length of the other three top chains, and a test program must use the 1.1 length
and chain order for it.

Release 2.0
-----------

Release 2.0 is the function of release 1.1 at a ck_adc of 1.25 GHz. Both levels are
synthesized again at 800 ps and placed, clocked and routed afresh, with spare cells for
later metal-only changes. The outline, ports, pin shapes and pin order are those of
release 1.0, and the top keeps the 1.0 macro places, so the 2.0 top takes the place of
the 1.0 or 1.1 top in the same chip floorplan. The sign-off configurations hold both 2.0
layouts to the routed 1.0 DEFs for ports, pins, pin order and outline. For chip
integration release 2.0 differs in these points:

* ``ck_adc`` runs at 1.25 GHz (800 ps), so ck_div2 is 1,600 ps and ck_div4, with
  ``cfg_clk`` and ``trim_clk``, 3,200 ps. ``ck_scan`` stays at 100 MHz. The port budgets
  keep their picosecond figures from the mean register arrival. The clock tree is built
  again, so the insertion delay must be taken from the 2.0 clock report and not from
  release 1.0.
* ``REF_LATENCY`` takes 0 to 225 (180 ns at 800 ps) and refuses a write above 225.
  Software writes the value of the reference converter in use, as in step 4 of section
  Reset and divider phase.
* ``ID`` reads 0xAC02 as in release 1.1, so software cannot tell release 2.0 from 1.1 by
  it. A ``REF_LATENCY`` write from 204 to 225 is refused by release 1.1 and taken by
  release 2.0, where it restarts the wait after ``ref_first`` as any write of
  ``REF_LATENCY`` does.
* The scan chains are stitched again by placement and take in the spare flops, so
  their lengths and orders differ from those of 1.0 and 1.1. A test program must take
  them from the 2.0 netlists.
* Sign-off power and static drop count each buffer macro at 2.25 mW beyond its Liberty
  power, the 2 mW of release 1.0 scaled to the faster clock.

The views of release 2.0 go to ``build/handoff/2.0/`` under the file names of the table
in section Views, for both levels:

* ``adccal_top.gds``, the top with the 2.0 partitions merged in
* ``adccal_top.lef`` and ``adccal_part.lef``
* Liberty views of both levels at the slow, typical and fast corners, where the top's
  views read the 2.0 partition's view of the same corner
* the netlists ``adccal_top.v`` and ``adccal_part.v``
* parasitics of both levels at SS, TT and FF from the 2.0 sign-off runs
* stand-alone constraints of both levels for the ``func`` and ``shift`` modes at each
  corner, with ck_adc at 800 ps

Release 2.1
-----------

Release 2.1 is release 2.0 with a configuration error flag and a new ``ID``. It is
made as a metal-only ECO on the routed 2.0 top, in which spare cells of the 2.0 layout
are rewired, and the 2.0 partition is used as it is. No cell of the 2.0 top is added,
removed, moved or resized, so the outline, ports, pins, pin order, partitions, macros,
clock tree and power grid are those of release 2.0. The 2.1 top takes the place of the
2.0 top without other change, with the clocks, port budgets and constraints of release
2.0. For chip integration release 2.1 differs in these points:

* ``STATUS`` (top address 0x03) gains bit 2, ``CFG_ERR``, which is read-only and resets
  to 0. A master that posts its writes without checking each response reads
  ``STATUS`` once to learn whether a request was refused since its last read of
  ``STATUS``. Bits 15:3 read 0.
* The response's ``ERR`` bit now means that the request was refused and changed
  nothing except setting ``CFG_ERR``.
* ``ID`` reads 0xAC03, so software can tell release 2.1 from releases 1.1 and 2.0,
  which both read 0xAC02.

``CFG_ERR`` changes only at these events:

=============================== ==========================================================
event                           ``CFG_ERR``
=============================== ==========================================================
refused request                 set at the ck_div4 edge that queues the response, for
                                every cause of refusal (unknown ``OP`` or ``TARGET``, a
                                read of target 4, an unmapped address, a write to ``ID``
                                or ``STATUS``, a ``REF_LATENCY`` above 225)
read of ``STATUS``              cleared at the edge that queues the response, which
                                carries the value from before the clear
``rst_n``                       cleared with every other register
calibration reset               unchanged
``TRIM_CTRL`` write             unchanged
=============================== ==========================================================

The decoder takes one request at a time, so a set and a clear never fall on the same
edge, and a read of ``STATUS`` queued behind a refused request's response returns 1. A
read of ``STATUS`` in the first cycle after ``rst_n`` ends returns ``CFG_ERR`` at 0 and
the other bits as in release 2.0. The interface specification, section Configuration
error flag, gives every case in which requests meet.

The flag's register is a 2.0 spare scan flop in top chain 2 (``scan_in[34]`` to
``scan_out[34]``) and keeps its place there, so the chain lengths and orders are those
of release 2.0. Its D input was tied low in release 2.0 and now takes the flag's next
state, so capture patterns must be generated from the 2.1 netlist.

Only the masks of M1 to M4 and of the vias V1 to V3 change. The base layers, V4 and
every layer above it are those of release 2.0, and the ECO's sign-off configuration
compares them with the routed 2.0 top. The ECO stage's wiring report counts the route
shapes that the change adds and removes on each layer:

===== ===== =======
layer added removed
===== ===== =======
M1    40    24
M2    215   76
M3    288   42
M4    150   15
V1    40    24
V2    95    23
V3    94    4
===== ===== =======

A 2.0 branch that reaches M6 now serves the new net that drives its pin. Its 20 M5, 6
M6, 6 V4 and 4 V5 shapes stay where they were, so those masks do not change.

``make handoff`` writes the 2.1 top's views to ``build/handoff/2.1/`` under the file
names of the table in section Views: the GDS with the 2.0 partitions merged in, the
LEF, the netlist, Liberty views at the three corners, which read the 2.0 partition's
view of the same corner, parasitics at SS, TT and FF from the sign-off run of the ECO,
and the six constraint files. The partition's views are those in ``2.0/``. The
constraint files are written from the 2.0 constraints on the 2.1 layout and held to
the same 1 ps. The timing views are written again from the 2.1 layout, so the chip
must time the 2.1 top with them. The pin placement table is generated again from the
2.1 routed DEF, and the hand-off fails unless it equals the committed one.

Release 3.0
-----------

Release 3.0 is release 2.1 in an outline for a slot at most 150 um wide. The function,
ports, clocks, port budgets and constraints are those of release 2.1, and ``ID`` reads
0xAC03 as in 2.1, so software sees no difference. The partition keeps the 2.0
outline, pins and timing budgets, and the top is laid out afresh in two rows. Both
levels are laid out with the three RTL mends of the specification's section Release
3.0, so every mask of both levels is new, and the 3.0 top does not take the place of a
2.x top. The outline, ports, pins and pin order are those of the first 3.0 layout.

The top is 140.400 by 186.570 um, origin at the southwest corner. Groups 0 and 1 stand
in the south row and groups 2 and 3 in the north row, west to east, each partition in
R0 with its four buffer macros west of it. Signal routing uses M2 to M7, and the chip
may route over the block on M8 and above, as for 2.x. The pin order is new:

===== ==============================================================================
edge  pins
===== ==============================================================================
south ``adc_data[255:0]`` (groups 0 and 1) on M5 below their partitions' sample pins,
      and ``adc_data[511:256]`` (groups 2 and 3) on M7 in the same two spans, each
      group's bits in order from west to east; the trim lanes ``trim_data``,
      ``trim_load`` with ``trim_clk`` on M5 below group 1's macro column
north ``dsp_data[1023:512]`` (groups 2 and 3) on M5 above their partitions' DSP pins,
      and ``dsp_data[511:0]`` (groups 0 and 1) on M7 in the same two spans, each
      group's bits in order from west to east; ``div_sync``
west  ``ck_adc`` within the lowest 5% of the edge, then ``ck_scan``, ``rst_n``,
      ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` and ``ref_*``, as in 2.x
east  the configuration link ``cfg_*``, as in 2.x
===== ==============================================================================

The pin placement table of release 3.0 lists every ``adc_data``, ``dsp_data``,
``trim_*`` and ``div_sync`` pin with its edge, layer and position. It is generated from
the 3.0 routed DEF, and the hand-off fails unless the two agree.

The samples of the north row and the DSP data of the south row cross the near
partition on M7, about 95 um each. Their Liberty arcs carry that wire, so the 2.x
timing views do not apply to the 3.0 top. The top's M7 straps are its supply pins, in
VSS and VDD pairs every 2.7 um except over the two crossing spans, where five pairs
stand about every 7.4 um. The chip's M8 straps feed them at the points that the
sign-off configuration lists, every 21.6 um along each M8 strap on the nearest M7
strap of the same net. The static drop was checked with those points only.

The scan chains are stitched again by placement at both levels, so the four top
chains (253, 253, 253 and 252 flops in run r53) and the partitions' eight chains
differ from those of 2.x, and a test program must take them from the 3.0 netlists.

``make handoff`` writes the 3.0 views of both levels to ``build/handoff/3.0/`` under
the file names of the table in section Views: the top's GDS with the partitions merged
in, the LEFs, the netlists, Liberty views at the three corners (the top's read the
partition's view of the same corner), parasitics at SS, TT and FF from the two levels'
3.0 sign-off runs, and the six constraint files of each level, written from the 2.0
constraints on the 3.0 layouts. The views of earlier releases are built at their own
commits and do not fit the 3.0 partition.

Estimates
---------

The buffer macro has a typical Liberty view only, which the constraints derate at the
slow and fast corners, and no layout of its own. These figures rest on it and are
estimates: setup and hold of the write and read ports of the macros, the macros' part
of power, and the IR drop at the macro columns. The partitions' power in the top's
figure is that of the partition's own sign-off run.
