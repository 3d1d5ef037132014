top-route-5: detailed route of top-grt-21 to iteration 6, finished and judged by sign-off (trial)
================================================================================================

The flow's top route steps (``do-5_2_route do-5_3_fillcell do-5_route
do-5_route.sdc``) on the global route of run top-grt-21, at seven threads,
with the router stopped after iteration 6 (``DETAILED_ROUTE_END_ITERATION=6``
in place of the flow's 24, to leave the session time for sign-off), then
the flow's finishing steps with the partition's layout of run
carrier-eco-10 merged, in a scratch checkout at commit 07c7ae0. Then
``signoff run signoff/dlfb_top.toml -j 5`` on that checkout, with the
partition's views and report of carrier-eco-10. The run mixes three
partition layouts: global route read the views of carrier-eco-7 (a broken
layout), and the route, finish and sign-off those of carrier-eco-10 (which
failed its own sign-off on setup and one marker). It is a trial of the
top's classes, not a hand-off; its figures were not recorded in
``runs/signoff.csv``.

.. image:: images/top-route-5.png

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time (minutes)
   * - 0
     - 21,151
     - 30.9
   * - 1
     - 4,670
     - 34.0
   * - 2
     - 3,712
     - 9.0
   * - 3
     - 418
     - 5.7
   * - 4
     - 69
     - 1.8
   * - 5 (guides tiles)
     - 39
     - 4.2
   * - 6 (guides tiles)
     - 39
     - 4.3

The route took 1 h 32 min in all, at most 21.4 GB. Of its 39 markers, 37
lie on the mid channel's height at two M5 strap pairs, the west margin's
pair at x = 3.4 um and the pair at x = 322 um just inside the third stage
fence, against the pairs' via stacks (M4 and M6 pads) and between the
nets that cross them; 2 lie in the strip (x = 235 and 354 um). Design
review R37 holds the cause. The finishing steps took 4 minutes.

Sign-off
--------

::

    PASS  grid, ir, power, placement, structure, design, crossings, parasitics,
          corners, macros, bench, coverage, gatesim, rtl, exceptions,
          constrained, sdc, mutants, goals (20 checks)
    ir    drop 1.29% (VDD) and 1.45% (VSS), at most 2.5%; fails only on its
          pending row (nothing fails under dlfb_top:ir)
    slack setup/func/SS -133.0 ps, u_pkt_in/carrier_data[37] to u_carrier7/pkt_data[37],
          121 of 14,403 endpoints; setup/func/TT -6.2 ps (enc_in6_tvalid);
          hold/func/FF -12.7 ps, u_pkt_in/in_data[503] to carrier_data[503],
          85 endpoints; output_hold/func/FF -3.5 ps (scan_out[5])
    clocks port_skew/func/SS/clk 59.4 ps (at most 50), 2 of 672 port registers,
          u_pkt_in/in_data[356]; 50.2 ps at TT (1 register)
    electrical slew/func/SS 365 pins over 320 ps: worst group_margin_584/A
          730.5 ps; 50 group_margin and 22 group_channel buffers (the north
          row's group nets to the south margin), 121 pass-through stage
          outputs, and a few others
    routing 39 markers in sign-off's routing check, at the same places
    lvs   13 shorts, where the router left its markers
    drc   M4.AUX.3 8 and M4.S.1 8 at x = 322 um, M6.S.1 2, and M6.W.2
          (M6 wider than 640 nm) 1,891 at the M5-to-M8 via arrays that join
          the top's M8 straps (0.96 um wide) to the partitions' M5 straps,
          on 415 of 2,072 windows
    equiv error: 1 of 4,537 registers' next states undecided, scan_lockup_3
    levels the partition's report (carrier-eco-10) says FAIL
    SIGNOFF FAIL dlfb_top (not signed off): 20 passed; failed: equiv, ir,
      record; open: routing, drc, lvs, slack, clocks, electrical, levels

What it showed
--------------

* The top's grid meets its IR budget in sign-off for the first time
  (1.29% and 1.45% against 6.8% in run top-route-2), through the via arrays
  to the partitions' straps; the same arrays break the kit's maximum M6
  width, since each pad is as tall as the 0.96 um M8 strap.
* Setup at SS misses by 133 ps on the packet links into the partitions,
  against 318 ps in top-route-2, with global route's repair done on the
  views of a broken partition layout; hold misses by 12.7 ps at FF
  (419 ps in top-route-2).
* The north row's group nets run from the mid channel to the south margin
  through one don't-touch net each, and their buffers see up to 730 ps of
  slew.

Not checked
-----------

The top's own flow was not run from synthesis on the signed-off partition
for this record; sign-off's figures for the finished top are of this
mixed trial only. The DRC check ran on 415 of the die's 2,072 windows.
