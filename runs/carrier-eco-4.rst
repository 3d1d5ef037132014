carrier-eco-4: threshold swaps on carrier-route-6, reroute stopped
==================================================================

The timing ECO on the routed partition of run carrier-route-6, as
``make carrier-eco`` at eight threads, with the repair order changed:
threshold swaps first, on the extracted parasitics, then resizing only
where the swaps fall short, slew repair only where a net is over its
limit, and a hold margin only where the ECO adds cells. The reroute was
stopped after two iterations, so the run left no layout and no picture. It
decided how the ECO hands its changes to the router.

Repair
------

The swaps closed setup without a new cell::

    worst slack max -11.54       (the flow's reading of carrier-route-6)
    eco: 212 port registers swapped to the fastest threshold
    worst slack max -9.80
    [INFO RSZ-0051] Resized 176 instances: 2 up, 0 up match, 0 down, 174 VT
    worst slack max 4.58
    eco: 0 slew and 0 capacitance violations
    eco: 0 cells added, hold margin 0 ps
    [INFO RSZ-0033] No hold violations found.
    worst slack min 3.19
    eco: 2 cells new or changed, 4 nets to route again

Before the swaps the pkt_data port registers that missed setup had 28 to
33 ps of hold slack (a scratch run of the swap alone on the same database,
kept out of the flow), and after them the worst hold slack was unchanged.

Reroute
-------

Seven nets had lost their wires (the four of the two resized cells and the
three nets of the route's markers), yet the router met 4,062 violations
after its first iteration and 1,194 after its second::

    [INFO DRT-0157] Number of guides:     343982
    [INFO DRT-0184] Done with 150216 vertical wires in 5 frboxes and 113625 horizontal wires in 6 frboxes.
    [INFO DRT-0199]   Number of violations = 4062.
    [INFO DRT-0199]   Number of violations = 1194.

The run was stopped on the reading that the incremental global route
that closed the repair had cleared the wires of every net on a swapped
cell (388 cells, most of them port registers along the packed north edge).
Run carrier-eco-5, without that route, met 4,015 violations after its
first iteration, so that reading was wrong. The count most likely comes
from the seven cleared nets, long gated-clock roots among them, routed
through fixed wires in the first three iterations, in which the router
keeps every net that still has wires. That was not traced further.

Change kept
-----------

``flow/carrier/eco.tcl`` runs the incremental global route only when the
repair adds a cell, so that the nets of a swapped cell keep the guides
that their wires follow. The next run is carrier-eco-5.
