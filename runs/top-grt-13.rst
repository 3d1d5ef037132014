top-grt-13: the worst nets first in global route, no effect
===========================================================

Global route again on the clock tree database of run top-grt-12, with one
change: ``global_route -critical_nets_percentage 10``, after an estimate
of the placement's wires, so that the 10% of nets with the worst slack
would keep their routes in the rerouting passes. The south row's links
alone are 6.5% of the nets. The flow ran at four threads. The change was
taken out again afterwards.

Result
------

The router's result was the same as in run top-grt-12 to the last figure:
the same total wirelength and overflow by layer, and the same slack,
clock spread and slews::

    [INFO GRT-0018] Total wirelength: 1631817 um            (top-grt-12: 1631817 um)
    Total         12844468       2690101           20.94%             7 /  2 / 446
    post_grt: after repair: slow setup WNS -141.4 TNS -1444.1 (worst -141.4), hold WNS -62.3 TNS -3281.2 (worst -62.3) ps

The option changed no routing decision on this top, so the links' detours
cannot be bought back by route order. They need M7 over the north row's
west ends, where the partitions' pin runs put 6 links on 7 tracks in the
busiest routing cell (run top-grt-12).

Not checked
-----------

Why the option had no effect (which nets it marked, and whether the
rerouting passes used the marks) was not traced. No picture was made,
since the layout equals that of run top-grt-12.
