top-grt-12: each stage's other subtrees pulled to their loads
=============================================================

The top's clock tree and global route again on the placement of run
top-grt-6, with the scripts of run top-grt-11 less the M6 reserve, and
one change in the tree stage. The flow ran at four threads. Detailed
routing was not run.

.. image:: images/top-grt-12.png
   :width: 600

Cause
-----

In run top-grt-11 the tree stage's cut left the builder's buffers below
it where the builder had put them for its own tree. Stage 1's ungated
registers hung on a buffer 80 um east of them, so the stage 1 driver's net
ran 97 um and global route took it over the south row, and stage 3's
gate hung on two buffers about 100 um west of it. At global route the
receive port registers spread over 102.8 ps at SS.

Fix
---

``flow/top/post_cts.tcl`` keeps the first buffer below each of a stage's
entries that is not the gate, moves it to the middle of its loads and
takes the builder's buffers below it off::

    post_cts: rx_clk stage 3, clkbuf_1_1_0_rx_clk moved to 348.9 170.8 um beside its 1 loads
    post_cts: rx_clk stage 1, clkbuf_1_0_0_rx_clk_regs moved to 83.9 171.6 um beside its 3 loads

The ``rx_clk`` insertion at the receive port registers fell from 812.7 to
719.1 ps after the tree, since the stages no longer wait for the far
buffers, and no ``rx_clk`` pin is over 60 ps at SS (51.8 ps at worst).

Global route
------------

The router took about 40 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1145340        320670           28.00%             2 /  0 / 16
    M4             1209098        442579           36.60%             3 /  0 / 16
    M5             1162839        247614           21.29%             0 /  1 / 143
    M6             2968830        467738           15.75%             2 /  0 / 132
    M7             4915602        967502           19.68%             0 /  1 / 139
    Total         12844468       2690101           20.94%             7 /  2 / 446

.. image:: images/top-grt-12-congestion.png
   :width: 600

The M5 cells over capacity (143) stand in one column at the east edge of
the upright channel between carriers 0 and 2 (x = 140 to 144 um, y = 240
to 320 um), and the M7 cells (139) in one column over carrier 4's west
edge (x = 280 to 300 um, y = 220 to 300 um). Both carry the south row's
links to the pins at the west ends of carriers 3 and 5. A partition's
north-edge pins stand in runs on every second M5 track and are densest in
its west third, up to 6 in one 0.57 um routing cell, while M7 over the
north-row partition gives 7 tracks in that cell's column at the 10%
reserve (``make top-budget``, 86%) and 1 to 3 in the columns of the grid's
via arrays. The links that do not fit there go down the upright channel
on M5, or round through the south row (13 of them, 14 in run top-grt-7).
The M6 cells lie in the mid channel (64) and in and just below the strip
(62).

The receive port registers now meet the tighter reading of the port
skew rule at every corner::

    post_grt: rx_clk at 1027 port registers from 786.9 to 820.6 ps, spread 33.8 ps (slow, fast)
    post_grt: rx_clk late at the port registers, mean 805.4 ps, 18.6 ps at most from it (slow, fast)
    post_grt: rx_clk early at the port registers, mean 451.5 ps, 13.8 ps at most from it (slow, fast)
    clock_typical: rx_clk at 1027 port registers from 604.3 to 635.9 ps, spread 31.6 ps (default)
    clock_typical: rx_clk late at the port registers, mean 621.8 ps, 17.5 ps at most from it (default)

The worst ``rx_clk`` slew is at the far end of stage 2's spine, whose net
drives 33 leaves over 46 um and took 111 um of M4 and 80 um of M5::

    post_grt: slow rx_clk tree, 1706 pins, worst slew 88.3 ps at rx_clk_spine2_leaf_33/A, 72 over 60 ps
    clock_typical: default rx_clk tree, 1706 pins, worst slew 83.6 ps at rx_clk_spine2_leaf_33/A, 51 over 60 ps
    clock_typical: default clk tree, 3449 pins, worst slew 159.6 ps at clkbuf_leaf_2_u_pkt_in\/in_clk/A, 107 over 60 ps

Setup at global route is -141.4 ps at SS, 22.7 ps from the tree stage's
-118.7 ps, within the 25 ps allowed. The worst paths are the register
bridge's read data, whose decode select passes twelve repair buffers, and
the link that went round through the south row in every run::

    u_axil/u_bridge/rdata[28]$_SDFFCE_PN0P_/D                1933.85 2075.24 -141.39 (VIOLATED)
    u_carrier5/pkt_data[235] (dlfb_carrier)                  1601.86 1733.99 -132.13 (VIOLATED)
    rx_out_data[341] (output)                                1449.36 1482.62  -33.26 (VIOLATED)

One corner a session (func only)::

    mode_timing: func slow setup WNS -141.4 TNS -1585.0 ps
    mode_timing: func slow hold WNS -62.3 TNS -4169.6 ps
    mode_timing: func fast hold WNS -89.5 TNS -54925.6 ps

The hold misses are in the strip: the register bridge's inputs from the
``axil_clk`` registers and ``u_pkt_in``'s scan inputs. Their capture
clock comes later at global route than the tree stage estimated, because
the strip's long clock nets grow with the routes. On the databases of run
top-grt-11 at FF, ``u_axil/u_bridge/cfg_wstrb[2]``'s clock came 66.5 ps
later (573.0 to 639.5 ps late arrival), through ``clkbuf_3_5_0_clk_regs``,
a 93 by 10 um net with 13 loads, and ``u_pkt_in/carrier_data[462]``'s
110.3 ps later, while the launching flops near the divider moved less.
The rx_clk misses (stage 1's scan inputs, -29.6 ps at SS) are within what
hold repair after routing adds.

Strip trees tried on the tree database
--------------------------------------

A rebuild of the strip's gated ``clk`` trees (the packet input and
broadcast gates with 600 and 533 registers, and the register bridge's
eight read-data gates) was tried on the tree database of run
top-grt-11, in a session of its own, not in a run. Each gate's registers
went into clusters of at most 16 within a 14 um square, fed from the gate
through a tree that halves the leaves by x at every level, with a repeater
on every branch over a given length, and early leaves got delay buffers.
The gated registers then came after the ``clk`` registers' mean, which
would move the whole top's balance, and leaf inputs still read up to
98.5 ps at SS:

.. list-table::
   :header-rows: 1

   * - repeaters, levels
     - input gate's registers against the clk mean (ps)
     - broadcast gate's registers (ps)
   * - every 40 um, a level per 8 leaves
     - +39.1
     - +69.4
   * - every 90 um, a level per 8 leaves
     - +19.1
     - +28.8
   * - every 90 um, a level per 16 leaves
     - +3.7
     - +25.1

The rebuild was not taken into a run, and the strip's scripts stay as in
run top-grt-7.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-7
     - top-grt-11
     - top-grt-12
   * - global-route overflow (M2, M4, M5, M6, M7)
     - 218 (17, 12, 0, 188, 1)
     - 313 (22, 13, 129, 149, 0)
     - 446 (16, 16, 143, 132, 139)
   * - setup WNS after the tree / at global route, SS (ps)
     - -118.7 / -298.1
     - -118.7 / -277.4
     - -118.7 / -141.4
   * - hold WNS at global route, SS / FF (ps)
     - -57.0 / -64.0
     - -61.4 / -80.9
     - -62.3 / -64.7
   * - func hold, one corner a session, SS / FF (ps)
     - -68.1 / -99.0
     - -69.5 / -97.3
     - -62.3 / -89.5
   * - rx_clk spread at the port registers, tree / global route / TT (ps)
     - 9.9 / 68.7 / 65.8
     - 16.3 / 102.8 / 97.9
     - 12.1 / 33.8 / 31.6
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - not reported
     - 52.4 / 41.6 / 50.0
     - 18.6 / 13.8 / 17.5
   * - worst rx_clk slew at global route, SS / TT (ps)
     - 237.2 / 229.7
     - 187.5 / 183.8
     - 88.3 / 83.6
   * - worst clk slew at global route, SS / TT (ps)
     - 169.7 / 166.1
     - 185.2 / 172.3
     - 164.4 / 159.6
   * - links through the south row
     - 14
     - 19
     - 13

Not checked
-----------

Shift and capture were not timed, and no figure comes from extraction.
The overflow's rise over run top-grt-7 sits in two columns whose place
and load changed between runs on the same placement, so it reads as the
router's choice among links that do not fit M7 over the north row's west
ends rather than as an effect of the clock changes, but that was not
proved. The global route stage ended with a script error after it had
written its database and guides: its script was edited for the next run
while it ran, and the interpreter read the new lines after the old end.
