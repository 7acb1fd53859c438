Runs r16 to r23: sign-off of the routed top
===========================================

The whole sign-off ran on the routed top with the routed partition's views, first on
the layout of r11 (r16), then on r17, which adds a macro supply grid and sets the
forwarded clocks by both corners. Timing, layout, DRC and LVS passed in both. The
supply grid and its feed points were then reworked for the static drop (r18 to r20),
judged with the drop check alone. A whole run on r20 has not finished within this
record.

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

Supply grid (r18 to r20)
------------------------

We judged each change with the sign-off's drop check alone, on the routed layout:

* r18: M7 straps every 5.4 um in place of 10.8 um, still 0.544 um wide. The drop fell
  only to 2.82% and 2.48%, so the straps' own resistance counts more than their
  number.
* r19: the same straps 1.6 um wide. VSS passed, and VDD stayed 0.06 points over the
  limit at the east macro of column 0, 15 um from the nearest VDD feed point.
* r20: the feed points of successive M8 straps are staggered by 10.8 um, which keeps
  every pair at least 24 um apart and puts a feed point within 11 um of every
  column. The drop came to 1.23% on VDD and 1.01% on VSS.

M7 carries about 5% of the signal routing, so the wide straps cost nothing there.
The route stayed clean, and timing moved by a few picoseconds.

============== ======== ======== ======== ======== ==========
run            setup ps hold ps  VDD drop VSS drop  DRC, LVS
============== ======== ======== ======== ======== ==========
r16            +86.4    +11.8    error    3.43%    pass
r17            +96.5    +15.3    3.12%    2.73%    pass
r18            +94.6    +13.4    2.82%    2.48%    not run
r19            +107.9   +10.5    2.06%    1.65%    not run
r20            +107.9   +10.5    1.23%    1.01%    not run
============== ======== ======== ======== ======== ==========

Setup and hold of r18 to r20 are the flow's routed figures at the slow and fast
corners. r19 and r20 are the same layout with other feed points.

In r17, 26 checks passed. Gate simulation, the drop and the partition's own pass
stayed open. Gate simulation now fails differently: from some random start states,
a trim frame holds unknown bits a few edges after reset, on both netlists, while the
same tests pass on the RTL.

Maximum width of M7 (r20, r22)
------------------------------

The whole run on r20 passed the drop and, with the newer bench, gate simulation, but
the DRC deck found a rule that stock blocks do not break::

    fail rule/M7.W.2: 84 of 'Max. horizontal width of M7 : 640nm'

The 1.6 um straps were too wide. In r22 the M7 straps are 0.64 um, the widest the rule
allows, every 2.7 um, which gives each net 1.28 um of M7 in every 5.4 um against the
1.6 um of r20. The feed points stay staggered. By the drop and DRC checks alone the
drop came to 1.58% on VDD and 1.46% on VSS, and the deck found no rule beyond a stock
block's.

The whole run on r22 passed every check with setup +77.9 ps and hold +13.4 ps. The
only failure was the pending row for the partition's own pass, which no longer
failed and was removed.

Clock figures of r22 from the flow's clock report, late arrivals with the derates:

=========================== ===== ===== =====
figure                      slow  fast  limit
=========================== ===== ===== =====
ck_adc insertion ps         517   284   595
ck_div2 insertion ps        485   273   714
ck_div4 insertion ps        496   300   714
skew over all three clocks  85    54    100
``trim_clk`` from the mean  +14   -24   30
``cfg_clk`` from the mean   +12   -18   30
=========================== ===== ===== =====

The partitions' registers are counted by their view, so these figures stand until
the flat check of both levels confirms them.

The run on the same layout with that row removed (r23) ended ``SIGNOFF PASS
adccal_top: 29 passed``.
