carrier-eco-3: the ECO's reroute in rounds (stopped)
===================================================

The timing ECO on the routed partition of run carrier-route-5, split in two
scripts: ``flow/carrier/eco.tcl`` repairs and legalizes and saves the
database before any wire is routed, and a second script routes the changed
nets. Both ran as scratch runs in the flow variant ``eco3`` at four
threads. The second script routed in rounds of four iterations, and after
each round every net named in a router marker, old or new, lost its wires.
The run was stopped in its second round, so it left no layout and no
picture. It decided how the ECO routes.

Cause
-----

In run carrier-eco-2 the reroute of the ECO's changed nets converged
slowly, from 6,214 to 2,853 violations in seven iterations. The idea tried
here was that the router keeps the wires that it finds and cannot move old
wires out of the way of the new ones.

Result
------

The repairs were those of run carrier-eco-2, with the same figures::

    worst slack max -8.02        (before the ECO, the flow's reading)
    worst slack min -7.55
    eco: 211 port registers swapped to the fastest threshold
    [INFO RSZ-0032] Inserted 274 hold buffers.
    worst slack max 10.01        (before the reroute)
    worst slack min 4.00
    eco: 382 cells new or changed, 749 nets to route again

The rounds did not help::

    round 1: 9521, 5243, 5012, 4283 violations after iterations 0 to 3
    eco_wiring: 4283 markers in eco_route_drc_1.rpt, 2207 nets in them
    round 2: 16167, 6616 violations after iterations 0 and 1 (stopped)

The first round's 4,283 markers lie in two places: the 10 um along the
north edge (about 2,100 markers between y = 150 and 160 um, over the whole
width) and the read side's clock gate hub (about 1,100 between x = 60 and
110 um, y = 0 and 30 um). The placement of run carrier-grt-5 fills those
10 um bins to 70 to 84% (north edge: the 627 port flops packed into the 16
rows next to their pins and the 643 port buffers beside them) and to 70 to
79% (hub), against about 50% elsewhere in the bands. New cells there find
no free tracks, and ripping up their neighbours only moves the violations.

Change kept
-----------

The ECO keeps the split, so that its repaired database is saved before the
reroute, and routes once, for eleven iterations (R35). Giving the new cells
room needs a placement with free sites along the north edge and in the
hub, which is the next change to judge at global route.
