top-grt-16: the strip's clk trees built again
=============================================

The top's clock tree and global route again on the placement of run
top-grt-15, with one change in the tree stage: the strip's ``clk`` trees
are built again below the tree builder's register root and below each of
the strip's clock gates, and the clock nets' long wires are cut every
70 um. The flow ran at four threads. Detailed routing was not run.

.. image:: images/top-grt-16.png
   :width: 600

Cause
-----

In run top-grt-15 the ``clk`` leaves in the strip read 168.8 ps of slew
at TT. The tree builder's H-tree halves its region at each level and
stops once a region holds 15 sinks or fewer. In the 31 um high strip the
packet input gate's 600 registers fell into 40 clusters over 233 um, and
the last level's nets drove up to 14 leaf buffers over 50 to 190 um,
which global route took onto M4 and M5. The builder's options did not
change that: with ``-num_static_layers 5`` (alone or with clusters of 16
within 20 um), ``-distance_between_buffers 40`` or
``-sink_clustering_levels 2``, 12 to 20 of its nets still read over 60 ps
at SS on an M4 and M5 estimate, against 12 with the flow's options, tried
on the placement of run top-grt-15 in sessions of their own. The
partition branch's repeaters, at the stock 145 um apart, drove the feeds
of columns 0 and 3 over 135 um (124 and 162 ps at SS in run top-grt-14).

Fix
---

``flow/top/post_cts.tcl`` cuts the clock nets' wires every 70 um
(``repair_clock_nets -max_wire_length 70``), then takes the builder's
cells off below the register tree's root buffer and below each of the
strip's ten clock gates and builds each tree again. Its sinks are halved
at the median along the longer side of their box down to leaves of at
most 16, each node's buffer stands at the middle of its children, and
every arm of a level gets the repeaters that its longest arm needs for
70 um pieces. Each leaf is brought to the latest leaf of its tree and
each tree to the latest tree with delay buffers::

    post_cts: clk tree below u_pkt_in/u_in_gate/u_icg rebuilt, 600 sinks, 6 levels, repeaters per level {1 1 1 0 0 0 0}, 99 builder cells removed
    post_cts: strip leaves, 381 delay buffers
    post_cts: strip trees round 1, 35 delay buffers, latest 668.4 ps
    post_cts: divider on delaynet_17_clk, axil_clk registers +51.0 ps from the clk registers
    post_cts: after repair: slow setup WNS -89.8 TNS -519.9 (worst -89.8), hold WNS 0.0 TNS 0.0 (worst 20.7) ps

A first version with the wire cut at 40 um put seven repeaters on the
wires from the ``clk`` pin to the tree's root, and the ``clk`` registers'
mean came 217 ps later than in run top-grt-15 (1,026 against 809 ps). The
divider then found no tap late enough and left the ``axil_clk`` registers
157 ps early. That version was tried on the tree database in a session of
its own.

Global route
------------

Global route again ends with no overflow (M2 27.40%, M4 36.27%, M6
16.05%, M7 19.90% used). The ``clk`` slew falls from 168.8 to 77.4 ps at
TT, and the worst pin is now a register on a leaf whose 16 registers
spread over 131 um::

    post_grt: after repair: slow setup WNS -79.3 TNS -687.3 (worst -79.3), hold WNS -109.9 TNS -15845.6 (worst -109.9) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -125.1 TNS -52159.9 (worst -125.1) ps
    clock_typical: default clk tree, 4014 pins, worst slew 77.4 ps at u_pkt_in/carrier_data\[138\]$_DFF_P_/CLK, 15 over 60 ps
    clock_typical: rx_clk late at the port registers, mean 573.9 ps, 23.5 ps at most from it (default)

That leaf took the sparse east end of the broadcast registers' row: the
median cut of its parent put 17 registers between x = 232 and 248 um in
one half and 16 between 248 and 379 um in the other. Its registers are the
worst hold endpoints at both corners (``u_pkt_in/carrier_data[389]``,
``[2]`` and ``[486]`` at their scan inputs, -109.9 ps at SS and -125.1 ps
at FF), because its net grew at global route. The strip's registers still
come 86 ps later on average at global route than at the tree stage (875 to
961 ps, against 831 to 907 ps in run top-grt-15), and the partitions'
clock pins 53 ps (26 ps in run top-grt-15), so the rebuilt trees' short
nets grow about as much in all as the builder's long ones.

The wire cut also put repeaters into the builder's ``rx_clk`` subtrees
before the tree stage rebuilds them, so the stage subtrees changed, and
one receive port register is 25.3 ps from the mean at SS (12.9 ps in run
top-grt-15).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-15
     - top-grt-16
   * - global-route overflow
     - 0
     - 0
   * - setup WNS after the tree / at global route, SS (ps)
     - -108.3 / -50.5
     - -89.8 / -79.3
   * - hold WNS at global route, SS / FF (ps)
     - -65.5 / -62.5
     - -109.9 / -125.1
   * - func, one corner a session: setup SS, hold SS / FF (ps)
     - -166.2, -65.5 / -73.5
     - -89.0, -109.9 / -125.1
   * - rx_clk spread at the port registers, tree / global route / TT (ps)
     - 17.6 / 18.8 / 12.4
     - 19.6 / 33.8 / 29.0
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - 12.9 / 4.8 / 7.9
     - 25.3 / 22.1 / 23.5
   * - worst clk slew at global route, SS / TT (ps)
     - 175.7 / 168.8
     - 86.6 / 77.4
   * - strip registers' mean clock, tree / global route (ps)
     - 831 / 907
     - 875 / 961
   * - cells after the tree
     - 48,857
     - 50,049

Not checked
-----------

Detailed routing and sign-off were not run. The divider's tap left the
``axil_clk`` registers 51.0 ps after the ``clk`` registers, and the hold
paths between them, which the flow leaves to sign-off, were not timed.
