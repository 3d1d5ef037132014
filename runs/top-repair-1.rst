top-repair-1: a route repair on the routed top of top-route-5, not converged
===========================================================================

A trial step after the top's detailed route, run by hand at seven threads
on the routed layout of run top-route-5 (39 router markers), in the way
that the partition's ECO repairs its route: take out the supply via stack
that a marker's signal wire meets, clear the wires of every signal and
clock net in a marker, and route them again for ten iterations. The top
has no net with a non-default rule, so none was taken off. The step was
not added to the flow and its script is not kept; this record holds what
it did and what it gave.

::

    route_repair: 39 markers in 5_route_drc.rpt
    route_repair: 18 stacks taken out, 41 nets cleared
    [ERROR DRT-1231] Pin u_pkt_in/carrier_data\[379\]$_DFF_P_/SE does not have access point
    route_repair: route stopped at u_pkt_in/carrier_data\[379\]$_DFF_P_ without pin access, its 5 nets cleared
    router violations by iteration: 946 498 469 430 429 427 425 425 425 425 425
    route_repair: 425 router markers left, 17 of them at a supply stack now taken out

The router stopped in its first iteration, after about 18 minutes, at a
scan flop's SE pin without an access point. The nets of that flop were
cleared, its scan-enable tree net among them, and the route began again.
The first two iterations took 31 minutes each on the whole top, the rest
under a minute. The 425 markers that it left lie where the 39 were, at
the strap pairs of the mid channel near x = 0 to 10 um and 310 to 360 um,
and in the strip near x = 340 to 360 um; 179 are shorts.

The repair made the route worse: 425 markers against the 39 it started
from. The layout was not finished or signed off. Design review R37 keeps
the cause (the strap pairs' via stacks where many signals cross) open.
