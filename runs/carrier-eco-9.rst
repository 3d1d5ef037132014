carrier-eco-9: the loaded layout's markers cleared before the reroute, stopped
=============================================================================

``make carrier-eco ROUTE_THREADS=8`` at the scripts of commit 932108d on
carrier-route-6: the ECO of carrier-eco-8's second attempt, with one more
step in the rewiring. One pass of the router (iteration 0 only) read the
markers of the loaded layout, and the nets in them were cleared before
the reroute.

::

    eco: 6 cells new or changed, 10 nets to route again
    eco: 0 more nets lost their wires in the repairs
    eco_wiring: 783 markers on the loaded layout
    eco_wiring: 311 nets cleared

The router's violations by iteration were 4680 6606 3853 3588 3191 3065,
and the run was stopped after iteration 5 as not converging. The 311
nets all run in the read side's clock gate hub, where the placement
fills its bins to 70 to 85%, and routing them together there does not
converge. The reroutes that did converge (carrier-eco-6 and
carrier-eco-7) routed the several hundred nets that the kit's repair had
cleared, spread over the partition with the cells that it swapped.

The ECO went back to the kit's repair for its swaps (run carrier-eco-10),
and keeps the trim after the reroute, whose swaps go to the database.

What the loaded layout's markers are
------------------------------------

One pass of the router (iteration 0, four threads) on the unchanged
layout of carrier-route-6, fillers in place and no net open, reported 533
markers: 312 M1 and 218 M2 spacing, one M3 and one M4 spacing, and the
VDD short that sign-off had found. 146 of the spacing markers name VDD or
VSS, and most of the rest the root nets of the read side's gated clocks
(``clknet_0_u_ilv_rd/g_queue[9].staged_clk`` 17 times, and the other
queues' 14 to 17), which carry the tree's non-default rule of double
spacing. They lie in x = 70 to 110 um, y = 10 to 30 um, the hub.
Sign-off's routing check found only the short on this layout, so these
markers come from the router's reading of the non-default rule on the
loaded layout, not from the layout's rules. Taking the rule off those
nets before the ECO's reroute (``setNonDefaultRule NULL``) has not been
tried.
