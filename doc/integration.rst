Integration notes
=================

Chinook-ADCCAL is delivered as one hardened block, ``adccal_top``, which holds four
copies of the hardened partition ``adccal_part``. These notes give what chip
integration needs beyond the interface specification, which holds the ports, pin
orders and registers.

Hand-off
--------

``make handoff`` collects the views below under ``build/handoff/``. Each is rebuilt from
the committed sources.

================================ =============================================== =========================
view                             files                                           made by
================================ =============================================== =========================
layout                           ``adccal_top.gds`` (partitions merged in)       routing and GDS merge
abstract                         ``adccal_top.lef``, ``adccal_part.lef``         abstract writer
timing                           ``adccal_part_{slow,typical,fast}.lib``         abstract writer, one
                                                                                 corner a session
netlists                         ``adccal_top.v``, ``adccal_part.v``             final layout
parasitics                       ``adccal_top_<corner>.spef``,                   sign-off extraction
                                 ``adccal_part_<corner>.spef``
constraints                      ``adccal_top.sdc``, ``adccal_part.sdc``          hand-written, both modes
================================ =============================================== =========================

The SDC files serve both modes. The mode is chosen by the Tcl or environment variable
``SIGNOFF_MODE`` (``func`` or ``shift``). Without it the file gives the flow's own
setting, in which ``test_mode`` and ``scan_en`` are left free.

Placement in the chip
---------------------

* The ADC's sample bus enters the south edge, with ``adc_data`` in bit order from west
  to east, and the trim lanes leave the same edge.
* The DSP bus leaves the north edge in bit order from west to east, with ``div_sync``.
* ``ck_adc`` enters at the southwest corner. The reference, reset, test and scan pins
  are on the west edge next to it. The configuration link is on the east edge.
* Signal routing uses M2 to M7. The chip may route over the block on M8 and above.

Clocks
------

* ``ck_adc`` is the only functional clock input. The block makes ck_div2 and ck_div4
  itself, and every divided edge is a ck_adc edge.
* The DSP aligns its own divider of ck_adc to ``div_sync``, which is high in the ck_adc
  cycle that follows each ck_div4 edge. ``dsp_data`` changes only at ck_div2 edges.
* ``cfg_clk`` and ``trim_clk`` are ck_div4 forwarded. The configuration master and the
  ADC's trim registers time their ports from these pins.
* ``ck_scan`` (100 MHz) is used only with ``test_mode`` at 1, which must be static
  during test. ``trim_clk``, ``cfg_clk`` and ``trim_load`` are then held low.

The partition's Liberty views cannot carry ck_div2 and ck_div4, which are generated
inside it. The view writer folds those launches and captures onto the ``ck_adc`` pin.
Hold is exact in the views and setup is pessimistic, so the top's SDC gives the paths
from ``corr_data`` to ``dsp_data`` and from ``buf_data`` to the buffer macros a
two-cycle setup. Flat timing across both levels, with each partition's own
parasitics, is the reference for every boundary path.

Bring-up
--------

1. Hold ``rst_n`` low for at least 2 ck_adc cycles with ck_adc running. The ports are
   closed during reset and open within 24 ck_adc cycles of ``rst_n`` rising.
2. Calibration is frozen after reset (``CTRL.FREEZE`` is 1). All 64 skew trims are sent
   to the ADC as 0 during the first frames after reset.
3. Write ``REF_LATENCY`` for the reference converter in use, and ``MU`` if the default
   steps do not suit.
4. Clear ``CTRL.FREEZE``. ``STATUS.ALIGNED`` rises once the reference converter has
   flagged position 0 and ``REF_LATENCY`` plus 12 cycles have passed.

A write of ``REF_LATENCY`` restarts the wait. ``CTRL.CAL_RESET`` clears the calibration
state with the coefficients kept, for example after a change of the input band.

Power
-----

* The supplies are VDD and VSS on the block's M7 straps. The chip feeds them where its
  M8 straps cross those straps, at points no closer than 20 um apart.
* The static IR drop budget of 3% per rail is shared as 2% in the top and 1% in each
  partition. Each buffer macro is counted at 2 mW.

Test
----

The design is full scan with 36 chains: chain ``i`` of partition ``g`` runs from
``scan_in[8*g + i]`` to ``scan_out[8*g + i]``, and chain ``j`` of the top from
``scan_in[32 + j]`` to ``scan_out[32 + j]``. Scan flops have inverting outputs, so a
chain may invert the pattern. Shift runs on ck_scan with ``test_mode`` and ``scan_en`` at
1.
