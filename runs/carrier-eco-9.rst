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
