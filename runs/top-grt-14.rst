top-grt-14: two half roots on each stage's spine
================================================

The top's clock tree and global route again on the placement of run
top-grt-6, with the scripts of run top-grt-12 and one change: each
stage's spine root drives a buffer in the middle of each half of the
fence, which drives that half's leaves. The flow ran at four threads.
Detailed routing was not run.

.. image:: images/top-grt-14.png
   :width: 600

Cause
-----

In run top-grt-12 the worst ``rx_clk`` slew was at the far end of stage
2's spine, whose single root drove 33 leaves over 46 um through 111 um of
M4 and 80 um of M5 (83.6 ps at TT at global route).

Fix
---

``flow/top/post_cts.tcl`` puts a buffer in the middle of each half of the
leaves between the root and the leaves, so that each spine net drives 16
or 17 leaves over about 23 um. A first attempt stopped in the tree stage:
the new buffer took the name of the partitions' branch root in the
script, and the divider was tapped from an ``rx_clk`` leaf net
(``post_cts: divider on rx_clk_spine3_leaf_14_net``). It was stopped and
run again with the name corrected.

After the tree no ``rx_clk`` pin is over 41.5 ps of slew at SS::

    post_cts: slow rx_clk tree, 1714 pins, worst slew 41.5 ps at rx_clk_spine3/A, 0 over 60 ps
    post_cts: rx_clk late at the port registers, mean 734.0 ps, 12.0 ps at most from it (slow, fast)
    post_cts: after repair: slow setup WNS -118.7 TNS -609.0 (worst -118.7), hold WNS 0.0 TNS 0.0 (worst 11.2) ps

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1145341        316627           27.64%             0 /  0 /  0
    M4             1209098        438249           36.25%             0 /  0 /  0
    M5             1162839        241666           20.78%             0 /  0 /  0
    M6             2968830        479425           16.15%             2 /  0 / 108
    M7             4915602       1007616           20.50%             0 /  0 /  0
    Total         12844469       2726247           21.23%             2 /  0 / 108

.. image:: images/top-grt-14-congestion.png
   :width: 600

Only M6 overflows: 75 cells in the strip, 20 in the mid channel and 7
elsewhere (the per-layer maps). The columns of M5
and M7 over capacity of run top-grt-12 did not come back, although 16
links still run through the south row, so they were the router's choice
among links that do not fit M7 over the north row's west ends.

::

    post_grt: after repair: slow setup WNS -136.1 TNS -1428.5 (worst -136.1), hold WNS -57.1 TNS -2519.7 (worst -57.1) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -61.6 TNS -36474.4 (worst -61.6) ps
    post_grt: rx_clk at 1027 port registers from 839.0 to 894.3 ps, spread 55.3 ps (slow, fast)
    post_grt: rx_clk late at the port registers, mean 863.3 ps, 31.1 ps at most from it (slow, fast)
    post_grt: rx_clk early at the port registers, mean 489.3 ps, 21.9 ps at most from it (slow, fast)
    clock_typical: default rx_clk tree, 1714 pins, worst slew 57.6 ps at rx_clkdelay_46/A, 0 over 60 ps
    clock_typical: rx_clk late at the port registers, mean 670.0 ps, 28.1 ps at most from it (default)
    clock_typical: default clk tree, 3449 pins, worst slew 184.4 ps at clkbuf_leaf_25_u_pkt_in\/broadcast_clk/A, 102 over 60 ps

Setup at global route is -136.1 ps at SS, 17.4 ps from the tree stage,
and its worst paths are now all the register bridge's read data. The
``rx_clk`` slew meets 60 ps at TT, but the port registers spread wider
than in run top-grt-12 (55.3 against 33.8 ps at SS), and one is 31.1 ps
from the mean at SS, over the 30 ps of the tighter reading. The strip's
``clk`` leaves read 184.4 ps at TT.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-12
     - top-grt-14
   * - global-route overflow (M2, M4, M5, M6, M7)
     - 446 (16, 16, 143, 132, 139)
     - 108 (0, 0, 0, 108, 0)
   * - setup WNS after the tree / at global route, SS (ps)
     - -118.7 / -141.4
     - -118.7 / -136.1
   * - hold WNS at global route, SS / FF (ps)
     - -62.3 / -64.7
     - -57.1 / -61.6
   * - rx_clk spread at the port registers, tree / global route / TT (ps)
     - 12.1 / 33.8 / 31.6
     - 17.0 / 55.3 / 50.1
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - 18.6 / 13.8 / 17.5
     - 31.1 / 21.9 / 28.1
   * - worst rx_clk slew at global route, SS / TT (ps)
     - 88.3 / 83.6
     - 61.1 / 57.6
   * - worst clk slew at global route, SS / TT (ps)
     - 164.4 / 159.6
     - 196.1 / 184.4
   * - links through the south row
     - 13
     - 16

Not checked
-----------

The modes were not timed one corner a session for this run, and the
cause of the wider spread was not traced; the subtrees differ from run
top-grt-12 only in the half roots, so it is likely the leaf nets' routes.
Detailed routing and sign-off were not run.
