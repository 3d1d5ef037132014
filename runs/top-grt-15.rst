top-grt-15: the views of the routed partition
=============================================

The top synthesized, floorplanned, placed, with its clock tree built and
routed globally on views written from the routed partition of run
carrier-route-5 (``make carrier-abstract`` on its final database, with
its extracted parasitics), and with the scripts of run top-grt-14. Every
top run from top-grt-6 to top-grt-14 used views written from the
partition's global-route database of run carrier-grt-2 and the placement
of run top-grt-6. The flow ran at four threads (``NUM_CORES=4``).
Detailed routing was not run.

.. image:: images/top-grt-15.png
   :width: 600

Views
-----

The partition keeps its outline (126.576 by 160.380 um) and its 812 pins,
but 804 of them stand at other places along the edges than in the old
views. The share of pins in each third of the north edge is about the
same (221, 237 and 187 against 234, 231 and 180). The internal insertion
delay that the tree stage balances against is lower::

    abstract: on-chip variation adds up to 71.7 ps to a check
    post_cts: slow internal insertion 459.1 ps from .../dlfb_carrier_slow.lib
    post_cts: fast internal insertion 274.0 ps from .../dlfb_carrier_fast.lib

It was 548.7 and 315.7 ps in run top-grt-14. The outline, the channels and
the strip come out of the track budget as before (552.528 by 368.280 um).
The stages took 37 s (synthesis), 101 s (floorplan), 648 s (placement),
278 s (tree) and 1,600 s (global route).

Global route
------------

Global route ends with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1145510        315182           27.51%             0 /  0 /  0
    M3             1442759        226660           15.71%             0 /  0 /  0
    M4             1209098        440172           36.40%             0 /  0 /  0
    M5             1162814        226118           19.45%             0 /  0 /  0
    M6             2968830        471567           15.88%             0 /  0 /  0
    M7             4915602        975391           19.84%             0 /  0 /  0
    Total         12844613       2655090           20.67%             0 /  0 /  0

.. image:: images/top-grt-15-congestion.png
   :width: 600

The 108 M6 cells over capacity of run top-grt-14 (75 in the strip, 20 in
the mid channel) did not come back. The views' pins and the placement
both changed in this run, and the two were not separated.

::

    post_cts: after repair: slow setup WNS -108.3 TNS -645.4 (worst -108.3), hold WNS 0.0 TNS 0.0 (worst 12.2) ps
    post_grt: after repair: slow setup WNS -50.5 TNS -393.0 (worst -50.5), hold WNS -65.5 TNS -3415.0 (worst -65.5) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS -62.5 TNS -25074.3 (worst -62.5) ps
    post_grt: rx_clk late at the port registers, mean 762.2 ps, 12.9 ps at most from it (slow, fast)
    clock_typical: default clk tree, 3442 pins, worst slew 168.8 ps at clkbuf_leaf_36_u_pkt_in\/in_clk/A, 98 over 60 ps
    clock_typical: default rx_clk tree, 1715 pins, worst slew 30.1 ps at rx_clk_spine1/A, 0 over 60 ps

The worst setup paths at SS are the encoder links into the north-row
partitions and the register bridge's read data::

    u_carrier4/enc_out_tready (dlfb_carrier) 1333.57 1384.04  -50.46 (VIOLATED)
    u_carrier2/enc_out_tready (dlfb_carrier) 1342.01 1382.39  -40.37 (VIOLATED)
    u_axil/u_bridge/rdata[29]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1834.31 1872.49  -38.18 (VIOLATED)
    u_carrier4/enc_in_tvalid (dlfb_carrier) 1386.24 1415.20  -28.96 (VIOLATED)
    rx_out_data[181] (output)            1425.35 1453.54  -28.19 (VIOLATED)

The link paths count their input delay from the register at the mean
clock arrival, which the tree stage picks, and end at a partition pin.
That register, in the strip, is clocked 73 ps later at global route than
the tree stage estimated (809 ps), while the partitions' clock pins, fed
down the channels, moved little. Over the strip's registers the mean
arrival grows from 831 to 907 ps (+76 ps), against +26 ps at the
partitions' clock pins and +28 ps at the receive registers, read on the
tree's and global route's databases with their own parasitics. The hold
misses are in the strip too, at the register bridge's read-data
registers (``g_rdata[2].captured[20]``, -65.5 ps) and at ``u_pkt_in``'s
scan inputs, on the same grown clock nets.

One corner a session, in ``func``, setup at SS is -166.2 ps, on the same
links (``u_carrier4/enc_out_tready``), and hold -65.5 ps at SS and
-73.5 ps at FF::

    mode_timing: func slow setup WNS -166.2 TNS -15736.5 ps
    mode_timing: func slow hold WNS -65.5 TNS -3522.1 ps
    mode_timing: func fast hold WNS -73.5 TNS -12471.5 ps

That session reads the constraints before it estimates the global-route
parasitics, and its port delays count from ``u_pkt_in/in_data[363]``,
which global route clocks latest of the strip's registers (998.4 ps),
where the flow's global route keeps the tree stage's register (882.7 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-14
     - top-grt-15
   * - global-route overflow (M2, M4, M5, M6, M7)
     - 108 (0, 0, 0, 108, 0)
     - 0
   * - setup WNS after the tree / at global route, SS (ps)
     - -118.7 / -136.1
     - -108.3 / -50.5
   * - hold WNS at global route, SS / FF (ps)
     - -57.1 / -61.6
     - -65.5 / -62.5
   * - func, one corner a session: setup SS, hold SS / FF (ps)
     - not run
     - -166.2, -65.5 / -73.5
   * - rx_clk spread at the port registers, tree / global route / TT (ps)
     - 17.0 / 55.3 / 50.1
     - 17.6 / 18.8 / 12.4
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - 31.1 / 21.9 / 28.1
     - 12.9 / 4.8 / 7.9
   * - worst rx_clk slew at global route, SS / TT (ps)
     - 61.1 / 57.6
     - 45.9 / 30.1
   * - worst clk slew at global route, SS / TT (ps)
     - 196.1 / 184.4
     - 175.7 / 168.8
   * - cells after the tree
     - 49,437
     - 48,857

Not checked
-----------

Detailed routing and sign-off were not run, and every figure is an
estimate. Shift and capture were not timed. The partition's views come
from its routed layout of run carrier-route-5, whose own sign-off still
fails (setup -8.5 ps, hold -7.6 ps) and whose timing ECO is not finished,
so they will move again.
