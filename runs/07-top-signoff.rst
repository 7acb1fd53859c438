Runs r16 and r17: sign-off of the routed top
============================================

The whole sign-off ran twice on the routed top with the routed partition's views,
first on the layout of r11 (r16), then on r17, which adds a macro supply grid and sets
the forwarded clocks by both corners. Timing, layout, DRC and LVS passed in both.

r16
---

Every check that timing, layout, DRC and LVS make passed, with setup +86.4 ps and
hold +11.8 ps, and the DRC deck found no rule beyond those that stock blocks also
break. Four checks stayed open:

* ``ir``: a VDD feed point lay beside the last strap, which the partitions' new
  1.92:1 outline had moved, and VSS dropped 3.43% (24 mV) at the macros of column 3,
  against 2%. Each macro took its 2 mW through the one M5 strap of each net that
  crosses it.
* ``gatesim``: every test stopped at the partition's assertion ``corr_data_stable``,
  on the synthesized and on the routed netlist.
* ``levels``: the partition's own run had judged an earlier merge of its GDS and
  ended FAIL.
* ``record``: the run was not recorded.

r17
---

The macros got a grid of their own, M5 straps every 1.08 um over each macro joined to
its M4 bars and to the M6 straps above, and the feed points moved onto the straps
that exist. The forwarded clocks are now set after routing by the mean of their
offsets at both corners, so ``trim_clk`` keeps its chain (+15.4 ps at the slow
corner, -18.1 ps at the fast one) and ``cfg_clk`` gets two buffers (+7.9 and
-15.6 ps).

The drop fell but did not reach the limit::

    fail drop/VDD: 3.1183 % (at most 2), 21.8 mV at u_buffer.gen_group[1].gen_macro[2].u_sram.u_macro
    fail drop/VSS: 2.7327 % (at most 2), 19.1 mV at u_buffer.gen_group[1].gen_macro[1].u_sram.u_macro

The largest currents run along the M7 straps next to the macro columns, about 4 mA
each between the feed points, and the standard cells beside the macros sit at almost
the same drop as the macros. The drop is therefore in the M6 and M7 grid between the
feed points and the columns rather than at the macros' own pins.

============== ======== ======== ======== ======== ==========
run            setup ps hold ps  VDD drop VSS drop  DRC, LVS
============== ======== ======== ======== ======== ==========
r16            +86.4    +11.8    error    3.43%    pass
r17            +96.5    +15.3    3.12%    2.73%    pass
============== ======== ======== ======== ======== ==========

In r17, 26 checks passed. Gate simulation, the drop and the partition's own pass
stayed open. Gate simulation now fails differently: from some random start states,
a trim frame holds unknown bits a few edges after reset, on both netlists, while the
same tests pass on the RTL.
