top-grt-18: strip trees halved at the middle
============================================

The top's clock tree and global route again on the placement of run
top-grt-15, with the scripts of run top-grt-17 and one change in the tree
stage: a strip tree's nodes are halved at the middle of their box's
longer side rather than at the median of their sinks. The flow ran at
four threads. Detailed routing was not run.

.. image:: images/top-grt-18.png
   :width: 600

Cause
-----

In run top-grt-17 the registers at the sparse east end of the broadcast
registers' row missed hold by up to 151.3 ps at SS. Halved at the median,
the nodes above them had arms of up to 65 um where the nodes of the same
level elsewhere had a few um. The placement estimate, on which the tree
stage balanced the leaves, reads a long arm and a short one nearly alike,
but at global route those arms took 50 to 60 ps a stage, and
``u_pkt_in/carrier_data[389]`` was clocked 301 ps after the register that
feeds its scan input.

Fix
---

``flow/top/post_cts.tcl`` halves a node at the middle of its longer side,
so the nodes of one level have boxes of about the same size, as in an
H-tree. The leaves then come out balanced on their own, and the leaf
stage adds one delay buffer where run top-grt-17 added 405::

    post_cts: clk tree below u_pkt_in/u_in_gate/u_icg rebuilt, 600 sinks, 8 levels, repeaters per level {1 1 0 0 0 0 0 0 0}, 99 builder cells removed
    post_cts: strip leaves, 1 delay buffers
    post_cts: strip trees round 1, 26 delay buffers, latest 666.7 ps
    post_cts: divider on delaynet_33_clk, axil_clk registers -19.5 ps from the clk registers
    post_cts: after repair: slow setup WNS -127.4 TNS -835.2 (worst -127.4), hold WNS 0.0 TNS 0.0 (worst 12.7) ps

Global route
------------

Global route again ends with no overflow (M2 27.51%, M4 35.96%, M6
16.06%, M7 19.90% used)::

    post_grt: on the tree stage's constraints: slow setup WNS -118.5 TNS -3422.4 (worst -118.5), hold WNS -39.0 TNS -1573.2 (worst -39.0) ps
    post_grt: after repair: slow setup WNS -79.4 TNS -1250.9 (worst -79.4), hold WNS -39.0 TNS -1576.9 (worst -39.0) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -56.4 TNS -18446.4 (worst -56.4) ps
    post_grt: rx_clk late at the port registers, mean 754.9 ps, 16.6 ps at most from it (slow, fast)
    clock_typical: default clk tree, 3991 pins, worst slew 72.5 ps at partition_clkfeed_0/A, 3 over 60 ps
    clock_typical: default rx_clk tree, 1716 pins, worst slew 30.2 ps at rx_clk_spine1/A, 0 over 60 ps

Hold is the best of the runs on the routed partition's views, -39.0 ps at
SS and -56.4 ps at FF, with TNS down from -3,415 and -25,074 ps (run
top-grt-15) to -1,577 and -18,446 ps. The worst endpoints are still
``u_pkt_in``'s registers at the east end of the broadcast row, now clocked
202 ps after the register tree's ``u_grant`` register that feeds them
(872.0 and 1,073.9 ps at SS). The broadcast tree's nets near its root
took 50 to 66 ps a stage at global route, and the register tree's 29 to
45 ps, where the tree stage had balanced the two trees' means. The register bridge's read-data registers miss by up to
37.9 ps at SS from the partition pins that they capture from.

The worst setup paths at SS are the encoder links into the north-row
partitions (``u_carrier4/enc_out_tready`` -79.4 ps,
``u_carrier6/enc_in_tvalid`` -79.2 ps), then the register bridge's read
data (-64.0 ps) and ``rx_out_data[428]`` (-54.6 ps). The links' input
delay counts from the register at the mean clock arrival, so they move
with the strip's clock against the partitions' (-50.5 ps in run
top-grt-15, better than -69.4 ps in run top-grt-17). Three ``clk`` pins
read over 60 ps at TT: the partition branch's feed of column 0 (72.5 ps)
and the repeater before it (67.6 ps), which the 70 um cut of the clock
wires leaves on 70 um wires, and a node near the broadcast tree's root
(``strip_clk3_2_1/A``, 62.6 ps).

One corner a session, in ``func``::

    mode_timing: func slow setup WNS -64.0 TNS -892.8 ps
    mode_timing: func slow hold WNS -39.0 TNS -1620.8 ps
    mode_timing: func fast hold WNS -56.4 TNS -30482.8 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-15
     - top-grt-17
     - top-grt-18
   * - global-route overflow
     - 0
     - 0
     - 0
   * - setup WNS after the tree / at global route, SS (ps)
     - -108.3 / -50.5
     - -96.9 / -91.9
     - -127.4 / -79.4
   * - hold WNS at global route, SS / FF (ps)
     - -65.5 / -62.5
     - -151.3 / -147.4
     - -39.0 / -56.4
   * - hold TNS at global route, SS / FF (ps)
     - -3,415.0 / -25,074.3
     - -6,964.0 / -29,080.1
     - -1,576.9 / -18,446.4
   * - func, one corner a session: setup SS, hold SS / FF (ps)
     - -166.2, -65.5 / -73.5
     - -83.2, -151.3 / -147.4
     - -64.0, -39.0 / -56.4
   * - rx_clk spread at the port registers, tree / global route / TT (ps)
     - 17.6 / 18.8 / 12.4
     - 19.6 / 18.9 / 15.7
     - 19.4 / 24.7 / 20.7
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - 12.9 / 4.8 / 7.9
     - 10.6 / 10.9 / 10.0
     - 16.6 / 15.4 / 15.4
   * - worst clk slew at global route, SS / TT (ps)
     - 175.7 / 168.8
     - 80.9 / 72.5
     - 80.9 / 72.5
   * - cells after the tree
     - 48,857
     - 50,958
     - 50,696

Not checked
-----------

Detailed routing and sign-off were not run. The hold paths between the
``clk`` and ``axil_clk`` registers, which the flow leaves to sign-off,
were not timed.
