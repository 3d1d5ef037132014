top-grt-11: rx_clk spines in the stage fences, M6 kept free where the links change layer
=========================================================================================

The top's clock tree and global route again on the placement of run
top-grt-6, with two changes: each pass-through stage's gated ``rx_clk``
subtree rebuilt as a spine, and 80% of M6 kept free in the two rows of
routing cells along the south row's north edge. The flow ran at four
threads (``NUM_CORES=4``, the stage rules' commands run by hand on the
kept placement). Detailed routing was not run.

.. image:: images/top-grt-11.png
   :width: 600

Cause
-----

In run top-grt-7 the builder's leaves in the stage fences lay along the
rows, 10 to 16 um wide and 1 to 3 um high, on M2, which the pass-through
fills (``clknet_leaf_26_u_passthru/u_stage1/data_clk``: 15 registers,
15.9 x 1.9 um, 34.8 um of M2 guides). At global route stage 1's registers
were clocked from 757.1 to 974.0 ps.

Run top-grt-10 showed that M6 cannot be held back along the whole
channel. The south row's links were thought to leave M7 because the
cells where they change layer had no M6 left, so this run kept M6 free
in those cells only.

Fix
---

* ``flow/top/post_cts.tcl`` takes the builder's cells off below each
  stage's clock gate and splits the 513 gated registers by x into 33
  clusters of at most 16, each a slice of the fence at most 6 um wide and
  as high as the fence. A leaf buffer drives each cluster from its middle,
  and a root buffer beside the gate, moved to the middle of the fence,
  drives the leaves.
* ``flow/top/pre_grt.tcl`` held 80% of M6 in reserve in the two rows of
  routing cells above the south row.
* ``flow/top/clock_report.tcl`` also reports the largest distance of a
  receive port register from the registers' mean, late (SS) and early
  (FF), against 30 ps.
* ``make top-budget`` runs ``flow/top/layer_budget.tcl``, which splits the
  pass-through between the mid channel and M6 over the partitions' edges,
  counts the south row's layer changes per routing cell and the strip's
  own nets at its busiest cut.

Clock tree
----------

::

    post_cts: rx_clk stage 1 spine of 33 leaves for 513 registers, 65 builder cells removed, clusters 3.9 um wide at most
    post_cts: rx_clk stage 3 spine of 33 leaves for 513 registers, 65 builder cells removed, clusters 6.0 um wide at most
    post_cts: rx_clk at 1027 port registers from 802.8 to 819.1 ps, spread 16.3 ps (slow, fast)
    post_cts: rx_clk late at the port registers, mean 812.7 ps, 9.8 ps at most from it (slow, fast)
    post_cts: rx_clk early at the port registers, mean 440.4 ps, 8.6 ps at most from it (slow, fast)
    post_cts: after repair: slow setup WNS -118.7 TNS -609.0 (worst -118.7), hold WNS 0.0 TNS 0.0 (worst 11.2) ps

Global route
------------

The router took 36 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1145340        318793           27.83%             2 /  0 / 22
    M4             1209098        443239           36.66%             2 /  0 / 13
    M5             1162839        247305           21.27%             1 /  1 / 129
    M6             2958190        470101           15.89%             2 /  0 / 149
    Total         12833828       2714588           21.15%             7 /  1 / 313

.. image:: images/top-grt-11-congestion.png
   :width: 600

From the per-layer maps, every M5 cell over capacity (128) lies in one
column at x = 419 um, the east edge of the upright channel between
carriers 4 and 6, from y = 200 to 290 um. Of the M6 cells, 87 lie in the
mid channel, 20 of them in the reserved row east of stage 3
(x = 367 to 381 um), and 59 in the strip.

The leaves now stay in their slices (``rx_clk_spine1_leaf_5_net``: 9 um
of M2 and 15 um of M3 over a 1 x 9 um cluster), but the spread grew:

    post_grt: rx_clk at 1027 port registers from 886.3 to 989.1 ps, spread 102.8 ps (slow, fast)
    post_grt: rx_clk late at the port registers, mean 936.7 ps, 52.4 ps at most from it (slow, fast)
    post_grt: slow rx_clk tree, 1717 pins, worst slew 187.5 ps at rx_clkdelay_61/A, 78 over 60 ps

The cause is the builder's buffers that the cut leaves below it, where the
builder put them for its own tree. Stage 1's ungated registers (the
synchronizer and ``out_valid``, at x = 81 to 86 um) hang on a buffer at
x = 166 um, and its delay buffers stand there too, so the stage 1
driver's net runs 97 um to them and global route took it over the south
row (171 um of M6 and 156 um of M7), which slows the edge into stage 1's
clock gate as well. Stage 3's gate hangs on two builder buffers at x = 242
and 276 um, about 100 um west of it::

    rx_clk_stage1_net   pins at x 65.8, 68.9, 166.4 um: M6 x 70-166 y 117-172 171 um, M7 156 um
    clkbuf_1_1_0_rx_clk at 242.1 um, clkbuf_1_1_1_rx_clk at 275.9 um, stage 3 gate at 348 um

The kept M6 did not keep the links on M7. 183 of the 2,482 links carry
more than 20 um of M5 in an upright channel or of wire over the south
row (179 in run top-grt-7), and 19 run through the south row (14). Those
19 have their pins between an upright channel and the west edge of the
next stage fence (carrier 3 at x = 171 to 188 um, carrier 5 at 314 to
327 um, stage fences from 183.1 and 321.4 um), where the pass-through
crowds into the fence. The worst path is the same link as in run
top-grt-7, and a pass-through output now detours too, over the partitions
on M7::

    u_carrier5/pkt_data[235] (dlfb_carrier)                  1576.97 1854.41 -277.45 (VIOLATED)
    rx_out_data[34] (output)                                 1557.77 1830.39 -272.62 (VIOLATED)
    net2698 (stage 3 to its first buffer, 62 um apart): M7 145.4 um, M6 56.4 um

One corner a session (``make top-mode-timing``, func only)::

    mode_timing: func slow setup WNS -277.4 TNS -3042.5 ps
    mode_timing: func slow hold WNS -69.5 TNS -7107.9 ps
    mode_timing: func fast hold WNS -97.3 TNS -54673.0 ps

    clock_typical: default clk tree, 3449 pins, worst slew 172.3 ps at clkbuf_leaf_25_u_pkt_in\/broadcast_clk/A, 104 over 60 ps
    clock_typical: default rx_clk tree, 1717 pins, worst slew 183.8 ps at rx_clkdelay_61/A, 54 over 60 ps
    clock_typical: rx_clk at 1027 port registers from 678.4 to 776.3 ps, spread 97.9 ps (default)
    clock_typical: rx_clk late at the port registers, mean 726.3 ps, 50.0 ps at most from it (default)

Run top-grt-12 moves the first buffer of each of those subtrees to its
loads and takes the reserve out again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-7
     - top-grt-11
   * - global-route overflow (M2, M4, M5, M6, M7)
     - 218 (17, 12, 0, 188, 1)
     - 313 (22, 13, 129, 149, 0)
   * - links with over 20 um in an upright channel or over the south row
     - 179 (14 through the south row)
     - 183 (19)
   * - setup WNS after the tree / at global route, SS (ps)
     - -118.7 / -298.1
     - -118.7 / -277.4
   * - hold WNS at global route, SS / FF (ps)
     - -57.0 / -64.0
     - -61.4 / -80.9
   * - func hold, one corner a session, SS / FF (ps)
     - -68.1 / -99.0
     - -69.5 / -97.3
   * - rx_clk spread at the port registers, tree / global route / TT (ps)
     - 9.9 / 68.7 / 65.8
     - 16.3 / 102.8 / 97.9
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - not reported
     - 52.4 / 41.6 / 50.0
   * - worst rx_clk slew at global route, SS / TT (ps)
     - 237.2 / 229.7
     - 187.5 / 183.8
   * - worst clk slew at global route, SS / TT (ps)
     - 169.7 / 166.1
     - 185.2 / 172.3

Not checked
-----------

Shift and capture were not timed. The link detours were traced by their
guides only. Whether the M5 column at x = 419 um comes from the reserve
or from the router's own choices was not traced; run top-grt-6 had 185
M5 cells over capacity in the same kind of place without it.
