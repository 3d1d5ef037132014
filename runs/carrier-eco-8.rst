carrier-eco-8: threshold swaps in the database, stopped in its reroute
=====================================================================

``make carrier-eco ROUTE_THREADS=8`` at the scripts of commit 50e8447 and
then 932108d, on carrier-route-6, stopped twice. The ECO swapped every
cell on the paths within its 10 ps margin to SLVT by ``swapMaster`` in
the database (``flow/carrier/vt_swap.tcl``) in place of the kit's repair,
and resized only where the swaps left a miss.

First attempt
-------------

::

    eco: 212 port registers swapped to the fastest threshold
    swap_to_fastest: round 1, 355 cells swapped, worst setup -0.90 ps
    [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 8 instances: 7 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    worst slack max 10.02, worst slack min 6.62
    eco: 6 cells new or changed, 10 nets to route again
    eco: 995 more nets lost their wires in the repairs

The swaps left their nets' wires, but the global router had marked those
nets, and the kit's repair of the three endpoints left at -0.90 ps
cleared the wires of all 995 marked nets. The run was stopped and the
ECO split into two sessions, the swaps saved before the repair.

Second attempt
--------------

In two sessions the repair cleared no other net (``eco: 0 more nets lost
their wires``), so the reroute had 13 nets to route. The router's
violations by iteration were 783 1422 1093 1096 685 655 639 634, and the
run was stopped after iteration 7 as not converging. Of the 634, 314 were
M1 and 229 M2 spacing markers::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      314    229      0     16      0     10      0      1
    Short                0      8      1     15      1      7      0      0

Those markers were there before the reroute: iteration 0 found 783 with
13 nets open, 503 of them M1 and M2 spacing. The layout was not written
and not signed off.
