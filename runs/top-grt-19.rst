top-grt-19: clock wires and strip tree arms cut every 50 um
===========================================================

The top's clock tree and global route again on the placement of run
top-grt-15, with the scripts of run top-grt-18 and one change in the tree
stage: the clock nets' wires and the strip trees' arms are cut every
50 um instead of 70 um. The flow ran at four threads. Detailed routing
was not run.

.. image:: images/top-grt-19.png
   :width: 600

Cause
-----

In run top-grt-18 three ``clk`` pins read over 60 ps at TT at global
route: the partition branch's feed of column 0 (72.5 ps) and the repeater
before it (67.6 ps), on the 70 um wires that ``repair_clock_nets`` left,
and a node near the broadcast tree's root (``strip_clk3_2_1/A``,
62.6 ps). The broadcast tree's nets near its root took 50 to 66 ps a
stage at global route against 29 to 45 ps in the register tree, and its
east-end registers missed hold by 39.0 ps at SS.

Fix
---

``flow/top/post_cts.tcl`` cuts the clock nets' wires every 50 um
(``repair_clock_nets -max_wire_length 50``) and gives every arm of a
strip tree's level the repeaters that its longest arm needs for 50 um
pieces::

    post_cts: clk tree below u_pkt_in/u_broadcast_gate/u_icg rebuilt, 533 sinks, 8 levels, repeaters per level {1 1 0 0 0 0 0 0 0}, 80 builder cells removed
    post_cts: divider on delaynet_33_clk, axil_clk registers +0.2 ps from the clk registers
    post_cts: after repair: slow setup WNS -123.7 TNS -798.9 (worst -123.7), hold WNS 0.0 TNS 0.0 (worst 10.5) ps

Global route
------------

Global route again ends with no overflow (M2 27.47%, M4 36.03%, M6
16.04%, M7 20.21% used). Every ``clk`` and ``rx_clk`` pin reads 60 ps or
less at TT, and every receive port register is within 8.7 ps (SS),
9.1 ps (FF) and 7.2 ps (TT) of the mean::

    clock_typical: default clk tree, 3995 pins, worst slew 55.6 ps at strip_clk3_2_1/A, 0 over 60 ps
    clock_typical: default rx_clk tree, 1716 pins, worst slew 30.2 ps at rx_clk_spine1/A, 0 over 60 ps
    post_grt: slow clk tree, 3995 pins, worst slew 64.3 ps at strip_clk3_2_1/A, 7 over 60 ps
    post_grt: rx_clk late at the port registers, mean 757.9 ps, 8.7 ps at most from it (slow, fast)
    post_grt: after repair: slow setup WNS -141.2 TNS -1263.5 (worst -141.2), hold WNS -48.6 TNS -1444.1 (worst -48.6) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -57.3 TNS -15448.2 (worst -57.3) ps

Setup is worse than in run top-grt-18. The worst path is one receive
output, ``rx_out_data[428]`` (-141.2 ps, -54.6 ps in run top-grt-18, the
next one -40.0 ps), and then the encoder links into the north-row
partitions (``u_carrier4/enc_out_tready`` -91.3 ps) and the register
bridge's request (-80.2 ps). The register at the head of the
``rx_out_data[428]`` path, in stage 3, drives 51.6 fF at global route
straight from its output (670.5 ps of slew there, 284.9 ps of delay)
before the inverter and the two repeaters to the east pin, so its net
took a longer route than the placement's repair sized it for, while its
clock (759.3 ps at SS) is 1.4 ps from the mean. Hold is about as in run
top-grt-18 (-48.6 ps at SS and -57.3 ps at FF,
TNS -1,444 and -15,448 ps), still at ``u_pkt_in``'s scan inputs at the
east end of the broadcast row.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-15
     - top-grt-18
     - top-grt-19
   * - global-route overflow
     - 0
     - 0
     - 0
   * - setup WNS after the tree / at global route, SS (ps)
     - -108.3 / -50.5
     - -127.4 / -79.4
     - -123.7 / -141.2
   * - hold WNS at global route, SS / FF (ps)
     - -65.5 / -62.5
     - -39.0 / -56.4
     - -48.6 / -57.3
   * - hold TNS at global route, SS / FF (ps)
     - -3,415.0 / -25,074.3
     - -1,576.9 / -18,446.4
     - -1,444.1 / -15,448.2
   * - rx_clk spread at the port registers, tree / global route / TT (ps)
     - 17.6 / 18.8 / 12.4
     - 19.4 / 24.7 / 20.7
     - 19.4 / 15.6 / 13.8
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - 12.9 / 4.8 / 7.9
     - 16.6 / 15.4 / 15.4
     - 8.7 / 9.1 / 7.2
   * - worst clk slew at global route, SS / TT (ps)
     - 175.7 / 168.8
     - 80.9 / 72.5
     - 64.3 / 55.6
   * - worst rx_clk slew at global route, SS / TT (ps)
     - 45.9 / 30.1
     - 45.9 / 30.2
     - 45.9 / 30.2
   * - cells after the tree
     - 48,857
     - 50,696
     - 50,563

Not checked
-----------

Detailed routing and sign-off were not run, and every figure is an
estimate on the views of the routed partition. The setup and hold of
this run are not within 20 ps of zero. One corner a session, in ``func``,
setup is -150.7 ps at SS (``rx_out_data[428]``) and hold -48.6 ps at SS
and -57.3 ps at FF. The hold paths between the ``clk`` and ``axil_clk``
registers, which the flow leaves to sign-off, were not timed.
