top-cts-2: the top's clock tree and global route on the column-buffered placement
==================================================================================

The placement of top-grt-2 (column buffers for the partition links, 39,562
cells) was taken through the clock tree stage with the top's hooks, as the
stage rule runs it, and then routed globally. The partition's views are
those of the placed partition, written before its own tree, so every figure
below is an estimate.

.. image:: images/top-cts-2.png
   :width: 600

The picture shows the use of M6 after the tree and its repairs, routed with
pin access and eight rerouting passes. The load is the pass-through in and
beside the mid channel, and the port rows in the middle of the strip.

Runs
----

::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/top/config.mk ... do-cts
    openroad: load 4_cts.odb, pre_grt.tcl, pin_access, global_route
      -congestion_iterations 8 -allow_congestion, set_propagated_clock,
      estimate_parasitics -global_routing, slack at both corners
    openroad: the same with 3 passes and no pin access
    openroad: the same with 20 passes, stopped after 63 minutes

The global route is a script of the partition's kind, not the stock stage,
whose incremental repairs took hours on a congested top. Single-corner
timing was read in sessions with only the slow or only the fast libraries
loaded, as sign-off reads them, from the same database and with the same
constraints.

Clock tree with the committed scripts
-------------------------------------

The tree builder and the stage's finishing script ran as in top-cts-1. The
partition's view gives no insertion delay, so the partitions were balanced
by their pin arrival, with 23 delay buffers in front of the root::

    post_cts: slow internal insertion 0.0 ps from .../dlfb_carrier_slow.lib
    post_cts: 23 delay buffers in front of the tree root
    post_cts: divider on clkroot_net_17, axil_clk registers +0.5 ps from the clk registers
    post_cts: before repair: slow setup WNS -41.8 TNS -151.3 (worst -41.8), hold WNS -416.2 TNS -179716.7 (worst -416.2) ps
    post_cts: before repair: fast setup WNS 0.0 TNS 0.0 (worst 116.2), hold WNS -373.8 TNS -325890.7 (worst -373.8) ps

Hold repair then stopped the stage, with no database written::

    [INFO RSZ-0046] Found 5881 endpoints with hold violations.
        final |     808 |    8065 |            0 |    +0.4% | -387.552 | -134161.531 | u_axil/u_bridge/frame_len[98]$_SDFFE_PN0P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

Most of the misses that hold repair chased are not the design's own. One
kind comes from timing both corners in one session, the other from the
partition's view.

The divided clock mixes the corners. With both loaded, OpenSTA builds the
early arrival of ``axil_clk`` at the slow corner from the fast corner's
delays up to the divider, and its late arrival at the fast corner from the
slow corner's. The worst slow path launches from a register that is 569 ps
into the tree, against 1,025 ps when the slow corner is timed alone::

    Path Type: min   Corner: slow
       9.0    9.0 ^ clk (in)                        (the fast corner's delays)
      12.2   21.2 ^ wire28955/Y (BUFx12f_ASAP7_75t_SL)
      ...
      35.6  384.0 ^ u_clkdiv/u_div_buf/Y (BUFx4_ASAP7_75t_R)
      88.5  472.5 ^ u_clkdiv/u_clk_sel/Y (AO22x2_ASAP7_75t_R)   (the slow corner's)
       0.9  569.2 ^ u_axil/request_wdata[22]$_DFFE_PP_/CLK
    ...
     -416.2   slack (VIOLATED)   u_axil/u_bridge/cfg_wdata[14]$_DFFE_PP_/SI

So each corner showed about 400 ps of hold misses between the core and
AXI4-Lite registers, in the direction where the wrong corner's arrival is
used (AXI4-Lite to core at the slow corner, core to AXI4-Lite at the fast
one).

The placed partition's view misleads hold at the partition pins. Its clock
pin carries the whole unbuffered clock net (1.72 pF), and a ``BUFx24``
driving it gives an edge that does not scale between corners as the top's
buffered tree does. Balanced at the slow corner, the partitions' pins come
122 to 189 ps after the top's registers at the fast corner, and every top
flop, port and partition that feeds a partition misses hold there.

The misses of each kind, timed one corner at a time before repair:

.. list-table:: Hold misses before repair, one corner loaded (ps)
   :header-rows: 1

   * - paths
     - slow endpoints
     - slow WNS
     - fast endpoints
     - fast WNS
   * - into and out of a partition
     - 305
     - -79.6
     - 3,356
     - -218.3
   * - input ports to the strip's registers
     - 646
     - -141.9
     - 646
     - -93.3
   * - between ``clk`` and ``axil_clk`` registers
     - 84
     - -40.3
     - 293
     - -82.2
   * - scan links in the strip
     - 50
     - -315.3
     - 167
     - -177.2

The port misses are real. An input's delay counts from a register's clock
pin near the mean arrival, taken early, while the capturing register is
taken late, and the two get no credit for their common tree. With 5% OCV
on about 1,000 ps of tree at the slow corner that is::

    893.2 ^ u_axil/u_bridge/g_rdata[7].captured[10]$_DFF_P_/CLK   (reference, early)
    915.9 v u_pkt_in/in_data[401]$_DFF_P_/D
   1042.5 ^ u_pkt_in/in_data[401]$_DFF_P_/CLK                      (capture, late)
      0.0   clock reconvergence pessimism
   -141.9   slack (VIOLATED)

The worst scan link is real too: the divider flop, clocked 580 ps early by
design, feeds ``u_grant/pending[18]/SI``.

Fix
---

``flow/top/repair.sdc`` leaves the hold checks between ``clk`` and
``axil_clk`` to sign-off, as it already did for the forwarded clock's port
paths, and for the same reason.

``flow/top/post_cts.tcl`` leaves hold at the partition pins to the routed
partition's views when the views in use give no insertion delay::

    post_cts: hold at the partition pins left to the partition's routed views

With a view written from the routed partition, whose Liberty carries the
clock tree paths, the condition is false and the stage repairs those paths
as before. The stage then completes::

    post_cts: before repair: slow setup WNS -41.8 TNS -151.3 (worst -41.8), hold WNS -315.3 TNS -71428.1 (worst -315.3) ps
    post_cts: before repair: fast setup WNS 0.0 TNS 0.0 (worst 116.2), hold WNS -177.2 TNS -47129.1 (worst -177.2) ps
    [INFO RSZ-0046] Found 1628 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5951 hold buffers.
    post_cts: 6019 cells added after the tree builder, 46266 in all
    post_cts: after repair: slow setup WNS -17.2 TNS -52.9 (worst -17.2), hold WNS 0.0 TNS 0.0 (worst 16.4) ps
    post_cts: after repair: fast setup WNS 0.0 TNS 0.0 (worst 116.2), hold WNS 0.0 TNS 0.0 (worst 9.5) ps

.. list-table:: Clock tree stage (ps, placement parasitics, both corners loaded)
   :header-rows: 1

   * - run
     - cells
     - slow setup WNS / TNS
     - slow hold WNS / TNS
     - fast setup WNS
     - fast hold WNS / TNS
   * - committed scripts, before repair
     - 40,315
     - -41.8 / -151.3
     - -416.2 / -179,717
     - +116.2
     - -373.8 / -325,891
   * - committed scripts, repair
     - stopped (RSZ-0060)
     - -17.2 / -52.9
     - -387.6 / -134,162 (both corners)
     -
     -
   * - this run, before repair
     - 40,315
     - -41.8 / -151.3
     - -315.3 / -71,428
     - +116.2
     - -177.2 / -47,129
   * - this run, after repair
     - 46,266
     - -17.2 / -52.9
     - +16.4 / 0
     - +116.2
     - +9.5 / 0

The tree builder added 685 cells (661 of them clock buffers), and the
finishing script 6,019: 23 delay buffers in front of the root, a
``BUFx24`` branch for the partitions with 6 repeaters, 30 delay buffers on
early partitions, and 5,951 hold buffers. About 4,800 of the hold buffers
stand on the 703 input ports' paths at the north edge of the strip, and
940 on scan links.

Clock tree
----------

.. list-table:: Clock arrival at the register clock pins after repair (ps), one corner loaded
   :header-rows: 1

   * - pins
     - slow mean
     - slow range
     - fast mean
     - fast range
   * - ``clk`` registers (2,930)
     - 1,021.6
     - 1,000.2 to 1,073.8
     - 607.3
     - 591.4 to 635.5
   * - ``axil_clk`` registers (93)
     - 1,025.7
     - 1,024.2 to 1,027.8
     - 558.6
     - 557.5 to 560.7
   * - ``rx_clk`` registers (1,544)
     - 381.2
     - 370.1 to 387.9
     - 227.7
     - 221.9 to 235.5
   * - partition clock pins (8)
     - 1,012.0
     - 996.1 to 1,062.4
     - 755.2
     - 729.1 to 796.5

The latest ``clk`` registers are the gated read-data branches of
``u_axil/u_bridge``, 52 ps after the mean at the slow corner. The
AXI4-Lite registers are balanced at the slow corner (+4 ps) and 49 ps early
at the fast one, because the divider's flop, inverter and clock select
slow down more than the buffers of the tree from the fast corner to the
slow. With global-route parasitics the slow-corner latency of ``clk`` grew
to 1,236 ps at its latest register.

Timing after repair, one corner at a time (placement parasitics, without
the two exceptions above): setup at the slow corner misses by 5.8 ps at
``u_carrier0/enc_out_tready`` and 2.2 ps at ``u_carrier6``. Hold misses
are left only where the exceptions apply:

.. list-table:: Hold misses after repair, one corner loaded (ps)
   :header-rows: 1

   * - paths
     - slow endpoints
     - slow WNS / TNS
     - fast endpoints
     - fast WNS / TNS
   * - into and out of a partition
     - 305
     - -79.6 / -10,022
     - 3,358
     - -218.2 / -229,697
   * - between ``clk`` and ``axil_clk`` registers
     - 85
     - -40.2 / -1,971
     - 293
     - -82.7 / -9,328

The second row is real, and sign-off will report it.

Global route
------------

The tree's non-default rules (double spacing, on 54 clock nets) kept the
route from ending. Where a rule blocks, the router takes it off one net at
a time and starts all its rerouting passes again. A short route with three
passes had taken the rule off 18 nets in 12 rounds and was stopped after
15 minutes. The route with 20 passes ran 19 of them in about an hour, took
the rule off one net, and started again::

    [INFO GRT-0102] Start extra iteration 19/20
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_rx_clk
    [INFO GRT-0102] Start extra iteration 1/20

``flow/top/pre_grt.tcl`` now takes the rules off before routing. The
short route then took 3.5 minutes, and the route below, with pin access
and eight passes because of the time left, took 13.4 minutes.

.. list-table:: Overflow of the top's global route
   :header-rows: 1

   * - database
     - passes
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - placed (top-grt-2)
     - 30
     - 41
     - 7
     - 66
     - 12
     - 805
     - 22
     - 953
   * - after the tree and repair
     - 8
     - 551
     - 25
     - 612
     - 298
     - 2,668
     - 164
     - 4,318

::

    M6             2660987        599473           22.53%             6 /  0 / 2668
    Total         10529506       2920623           27.74%            17 /  6 / 4318

Counted in bands of 20 um, 2,359 of the 3,315 horizontal overflow lie
between y = 160 and 200 um, in and beside the mid channel, and 389 in the
strip. Fewer passes explain part of the rise from top-grt-2, so the two
routes are compared below at the same three passes.

Timing with global-route parasitics, both corners loaded and the flow's
exceptions in force:

::

    grt_cts: full8: slow setup WNS -108.4 TNS -173.7 (worst -108.4), hold WNS -56.6 TNS -1969.8 (worst -56.6) ps
    grt_cts: full8: fast setup WNS 0.0 TNS 0.0 (worst 5.7), hold WNS -74.5 TNS -7095.2 (worst -74.5) ps

    u_clkdiv/divided$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1424.63 1533.02 -108.39 (VIOLATED)
    u_clkdiv/divided$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L) 1407.46 1472.80  -65.34 (VIOLATED)
    u_passthru/u_stage1/out_data[64]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  631.61  575.01  -56.60 (VIOLATED)
    u_axil/u_bridge/cfg_req[4]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  722.30  647.84  -74.46 (VIOLATED)
    u_grant/in_carrier[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  765.22  707.89  -57.34 (VIOLATED)

.. list-table:: Slack with global-route parasitics (ps, both corners loaded)
   :header-rows: 1

   * - route
     - slow setup WNS / TNS
     - slow hold WNS / TNS
     - fast setup WNS
     - fast hold WNS / TNS
   * - 3 passes, no pin access
     - -112.7 / -559.2
     - -13.8 / -591.5
     - +99.5
     - -30.6 / -3,016.5
   * - 8 passes, pin access
     - -108.4 / -173.7
     - -56.6 / -1,969.8
     - +5.7
     - -74.5 / -7,095.2

Only the divider misses setup, at its data and scan inputs. The divider is
clocked 580 ps ahead of the registers, so that the AXI4-Lite registers
behind it meet the core's, and its synchronous reset comes from the reset
pipeline on the main tree through a buffer of fanout 35 and a long wire
(291 ps of slew at the flop).

The hold misses come from the tree, whose routed wires are slower than the
placement's estimate of M5 and M6. At the slow corner the latest ``clk``
pin moved from 1,074 to 1,274 ps, and the spread of the pass-through's
``rx_clk`` registers from 63 to 185 ps, so the pass-through's first stage
and the strip's scan links and input flops lose the margin that repair
left them. The stage's repair at global route has not been run.

.. list-table:: Overflow after three rerouting passes, without pin access
   :header-rows: 1

   * - database
     - cells
     - M2
     - M4
     - M5
     - M6
     - total
   * - placed (top-grt-2)
     - 39,562
     - 979
     - 1,114
     -
     - 7,359
     - 9,500
   * - after the tree and repair
     - 46,266
     - 1,353
     - 1,363
     - 226
     - 8,056
     - 11,032

The overflow is horizontal. Counted in bands of 20 um, it grew from 294 to
970 in the strip (y above 320 um), where the hold buffers of the input
ports stand in the port rows, and from 8,843 to 9,491 in and beside the
mid channel (y = 140 to 200 um), where the pass-through's three stage
trees were built. The mid channel is still what limits the route, as in
top-grt-2.

Next run
--------

- Write the top's views from the routed partition, as the committed rule
  of the carrier abstract does, and run this stage again. The exception at
  the partition pins then lapses, and the partitions' arrival and the
  1 ns of padding in front of the root follow a real insertion delay.
- Repair the hold between ``clk`` and ``axil_clk`` in a session with one
  corner loaded, after the stage's own repair, or choose the divider's tap
  by the fast corner, where those paths bind (about 300 endpoints, up to
  83 ps).
- Give the divider its own reset flop beside it, on the same early tap,
  and take the divider flop off the middle of its scan chain. Its reset
  misses setup by 108 ps at global route, and its link to
  ``u_grant/pending[18]`` needed 315 ps of hold buffers.
- Fit the tree's wire estimate to the routed clock nets, or run the stage's
  repair at global route. The routed tree came out 200 ps slower than the
  estimate and undid part of the hold repair.
- Allow the platform's delay cells for hold repair. About 4,800 ``BUFx2``
  hold buffers stand on input port paths in the strip's port rows, each
  adding about 14 ps at the fast corner, and the strip's overflow grew
  with them.
- The mid channel still limits the route (2,668 of the 4,318 overflow on
  M6). A route with 30 passes, as in top-grt-2, should be read before the
  floorplan is changed.

Not checked
-----------

No detailed route, DRC count, extraction, sign-off timing or IR drop. The
global-route timing comes from a session with both corners loaded and the
flow's exceptions in force, so it leaves out hold between ``clk`` and
``axil_clk`` and at the partition pins. The single-corner figures use
placement parasitics. No route after the tree had more than eight passes,
and the stage's repair at global route was not run. Shift and capture
modes were not timed. The partition's views are those of the placed
partition, so every figure at a partition pin, and the top's latency, will
move with the routed partition's views.
