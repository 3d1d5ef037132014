carrier-eco-5: threshold-swap ECO on carrier-route-6, rerouted
==============================================================

The timing ECO of run carrier-eco-4 again, as ``make carrier-eco`` at
eight threads, with the incremental global route left out because the
repair added no cell. The repair was the same (212 port registers and 174
other cells swapped to a faster threshold, 2 cells sized up, setup
+4.58 ps and hold +3.19 ps in the flow's reading of the extraction). The
reroute finished, but the script then stopped on its port-wire report,
whose wire lengths the kit's Tcl interface returns as pointers, before it
wrote the layout. The run left no layout and no picture. It decided how
the ECO treats the read side's clock gate hub.

Reroute
-------

Seven nets were cleared. The router's violations by iteration::

    4015 1185 1013 290 188 113 79 58 58 7 7

The first three iterations route only the cleared nets and keep every
other wire. From the fourth on the router may move other nets, and the
count falls. All seven markers left sit in the hub, between x = 87 and
94 um and y = 14 and 19 um, five of them against a supply via stack::

    Short          VDD and clknet_0_u_ilv_rd/g_queue[4].staged_clk   M4 at 93.320, 15.378
    Short          VSS and test_mode_tree_net_7                      M4 at 87.728, 18.348
    Metal Spacing  VSS and u_ilv_rd/_3675_                           M3 at 90.525, 18.376
    Metal Spacing  VDD and clknet_0_u_ilv_rd/g_queue[1].current_clk  M4 at 87.920, 14.862
    Metal Spacing  clknet_0_u_ilv_rd/g_queue[2].next_clk (3 markers) M3 at 89.622, 18.031

The short to VDD is the one of run carrier-route-6, at the same place. It
is the M4 pad of the via stack that joins the VDD strap at x = 93.37 um to
the rail at y = 15.39 um. The gated clocks' root buffers of ``u_ilv_rd``
stand in the hub, and their nets run 15 to 20 um east and west to their
sinks, crossing the strap pairs on M3 and M4 between the stacks that sit
at every rail, 0.54 um apart on each strap.

A fresh router check of the unchanged layout of carrier-route-6 (a
scratch run at three threads, one iteration, no change but the fillers
taken out) reported 533 markers, 312 of them M1 spacing and 218 M2
spacing, most of them at the hub's clock nets, where sign-off's checker
of the same layout found the one short only.

Change kept
-----------

``flow/carrier/eco_wiring.tcl`` takes out the supply via stack (the M3
and M4 pads and the vias from M2 to M5 at one rail crossing) wherever a
marker of the partition's route, or of the ECO's own route, puts a signal
wire against it. Each rail keeps its stacks on the straps 2.7 um away, and
sign-off's grid and IR checks judge the result. The port-wire report now
compares the count of each wire's path entries and runs after the layout
is written. The next run is carrier-eco-6.
