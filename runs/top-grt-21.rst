top-grt-21: crossing hold at one corner, SLVT strip gates, setup repair off the clock trees
==========================================================================================

The top from synthesis to global route at commit 41a7859, in a work tree
of its own (eight threads), on views written from the partition's layout
of run carrier-eco-7, then the reports one corner a session. The scripts
differ from run top-grt-20 in four ways:

* ``flow/top/post_cts.tcl`` gives the strip's clock gates the fastest
  threshold (10 gates, the packet input gate among them).
* ``flow/top/global_route.tcl`` keeps its setup repair off the 1,288
  cells of the clock trees, found from each clock's source through
  buffers, inverters and gates.
* ``flow/top/grt_crossing_hold.tcl`` then repairs hold in the functional
  mode with the fast views alone, with the stage's 10 ps hold margin on
  the crossings between ``clk`` and ``axil_clk`` only.
* ``flow/top/mode_timing.tcl`` reads the SDC after the wire estimate.

.. image:: images/top-grt-21.png
   :width: 600

The views come from the layout of carrier-eco-7, whose trim broke 212 of
its nets (two of them on the partition's ``enc_in_tvalid`` input path),
so the partition's link checks in them are not those of a sound layout.

Results
-------

::

    post_grt: after repair: slow setup WNS -22.0 TNS -61.4 (worst -22.0), hold WNS 0.0 TNS 0.0 (worst 13.5) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS 0.0 TNS 0.0 (worst 1.3) ps
    grt_crossing_hold: func, fast alone: ... hold WNS -48.0 TNS -6953.1 (worst -48.0) ps
    grt_crossing_hold: func, 221 cells added
    grt_crossing_hold: func, after repair: ... hold WNS 0.0 TNS 0.0 (worst 0.2) ps
    mode_timing: func slow setup WNS -21.8 TNS -60.7 ps
    mode_timing: func slow hold WNS 0.0, func fast hold WNS 0.0 ps
    mode_timing: shift fast hold WNS -8.8 TNS -47.2 ps (capture the same)
    clock_typical: default clk tree, 4033 pins, worst slew 61.6 ps at strip_clk3_2_1/A, 1 over 60 ps

The packet input gate's enable now meets setup. The functional mode meets
hold at SS and FF one corner a session, the crossings included. The setup
misses are the encoder links into the partitions (``u_carrier6/
enc_in_tvalid`` -21.8 ps, ``u_carrier0/enc_out_tready`` -12.3 ps),
whose checks come from the views of the broken layout. In shift and
capture the encoder links into ``u_carrier1`` and ``u_carrier3`` miss
hold at FF by up to 8.8 ps, on the reading where OpenSTA clocks none of
the gated registers (run top-grt-20), which is not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-20
     - top-grt-21
   * - global-route overflow
     - 0
     - 0
   * - setup WNS after the tree / after repair at global route, SS (ps)
     - -99.3 / -8.3
     - -93.2 / -22.0
   * - func, one corner a session: setup SS, hold SS / FF (ps)
     - -10.4, -13.6 / -41.9 (read again)
     - -21.8, met / met
   * - hold buffers at global route
     - 2,258
     - 3,486 and 221
   * - worst clk slew at TT (ps)
     - 58.0
     - 61.6
   * - rx_clk at the port registers, largest distance from the mean (ps)
     - 9.5
     - 8.4

Not checked
-----------

No detailed route. One clk leaf (``strip_clk3_2_1``) is 1.6 ps over the
60 ps clock slew limit at TT. The views must be written again from a
sound partition layout before these link figures mean anything.
