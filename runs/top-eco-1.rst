top-eco-1: the top's ECO with new cells on the routed layout of top-route-6
===========================================================================

``make top-eco`` on the routed top of run top-route-6, with the ECO stage
that adds cells and routes their nets again (``flow/top/eco_repair.tcl``,
then the partition's rewiring step and the threshold swaps of
``flow/top/eco.tcl`` on the new extraction). It is the first trial of that
stage; its flow was not committed as run, and run top-eco-2 repeats it with
the fixes that this run's sign-off called for.

.. image:: images/top-eco-1.png

What the stage did
------------------

::

    eco_repair: u_carrier4 clock stage 1, port inputs -42.7 to -20.6 ps, outputs 177.1 to 152.3 ps at SS
    eco_repair: u_carrier4 clock stage 2, port inputs -20.6 to 2.2 ps, outputs 152.3 to 126.9 ps at SS
    eco_repair: u_carrier4 clock stage 3, port inputs 2.2 to 24.9 ps, outputs 126.9 to 101.4 ps at SS
    eco_repair: u_carrier6 clock stage 2, port inputs -8.6 to 14.1 ps, outputs 187.1 to 161.6 ps at SS
    eco_repair: u_pkt_in/in_data\[449\]$_DFF_P_ from strip_clk2_2_1_2_1_1_1_1_1_1_net (1001.0 ps, mean 943.7) to strip_clk2_2_2_1_1_1_1_1_1_1_net, 32.4 um away
    eco_repair: 4 port registers moved to another clock leaf
    [INFO RSZ-0038] Inserted 13 buffers in 14 nets.
    eco_repair: group_margin_532 sized up from BUFx12f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL for group_crossing_532
    eco_repair: net39781 split, 50 of 99 loads behind a new buffer
    [INFO RSZ-0032] Inserted 325 hold buffers.
    eco_repair: 369 cells added, 370 new or changed, 736 nets to route again
    (crossing, FF alone) [INFO RSZ-0032] Inserted 7 hold buffers.
    eco: setup at slow -77.81 ps before and 0.00 ps after, TNS -1399.6 and 0.0 ps
    eco: hold at fast 2.00 ps before and 2.00 ps after, TNS 0.0 and 0.0 ps

- A BUFx4 stage (22 to 23 ps at SS) in front of a partition's clock driver
  clocks all its registers later. The stage added 10: one each in front of
  carriers 2, 5 and 7, two in front of 3 and 6, three in front of 4. The
  top's tree had clocked the partitions' registers about 58 ps before the
  registers' mean at SS (0.468 ns at the clock pin and 0.418 ns inside,
  against 0.944 ns) and 113 ps before the register that the port budgets
  count from (0.999 ns, the one nearest the mean at every corner), so
  every encoder input that crosses a partition missed by the wire's delay
  (design review R43). The outputs of
  each partition keep over 100 ps of setup slack.
- Four port registers (``u_pkt_in/in_data[230]``, ``[449]``, ``[486]``,
  ``[487]``), clocked up to 57.3 ps after the mean, moved to a leaf of the
  same gated branch that reaches its registers near the mean.
- The partition clock stages and the moved registers left 308 hold
  misses at FF, up to -18.4 ps, which the kit's repair mended with 325
  buffers at a 4 ps margin; the crossing step, at FF alone, added 7 more
  on the ``clk`` to AXI4-Lite paths.
- The rewiring routed 750 nets again at eight threads in 51 min 20 s:
  1,222 markers after iteration 0 (24 min), 83 after iteration 1
  (25 min), none after iteration 6. The whole stage took 3,786 s.
- The threshold swaps on the rewired layout's extraction took setup at SS
  from -77.8 ps (the packet link into carrier 7, R42) to 0.0 ps with 371
  swaps; hold at FF stayed +2.0 ps.

Sign-off
--------

``signoff run signoff/dlfb_top.toml -j 8 --record`` on this layout gave
SIGNOFF FAIL: 26 checks pass, ``clocks`` fails only because its pending
row no longer has a miss to cover, and ``slack`` and ``electrical`` are
open.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-6
     - top-eco-1
   * - setup in func, SS / TT / FF
     - -42.7 ps / +80.3 ps / +147.1 ps
     - +3.8 ps / +125.3 ps / +180.8 ps
   * - hold at FF
     - -13.7 ps in every mode, 75 endpoints in func
     - +0.3 ps in func; -1.5 ps in shift and capture on one endpoint
       (``u_axil/u_bridge/rdata[7]`` into ``u_axil/axil_rdata[7]``)
   * - clocks
     - clk port skew 57.3 ps on 3 registers
     - every item met (the pending row is now stale)
   * - slew
     - 3 pins at SS, 1 at TT, 22 at FF
     - 12 pins at SS (up to 326.9 ps), 14 at TT, 26 at FF (up to
       350.5 ps), all on nets in ``u_pkt_in``, ``u_grant``,
       ``u_axil/u_bridge`` and ``u_strobe``
   * - routing, LVS, DRC, IR, equivalence, levels and the rest
     - pass
     - pass (DRC on 415 of 2,072 windows, as the tool draws them)

Diagnosis
---------

- The shift and capture hold miss is a path that the ECO's repair does
  not time: the repair session reads the functional mode, and the
  crossing step the functional mode at FF alone. In shift, test_mode
  gives the AXI4-Lite registers the core clock, and this link has 1.5 ps
  too little.
- The slew misses lie on nets that the ECO changed or whose load it
  changed, which its repair estimated from placement. The extraction
  read them up to 30 ps slower than the estimate, and repair had held
  them only to the 320 ps limit.
- The partition's input pins are not checked by sign-off (R42). A probe
  on the routed top of top-route-6 read 241 of 5,360 partition input pins
  over 320 ps, the scan links between the partitions up to 799 ps and the
  packet links up to 571 ps. This stage did not touch them.

Fixes for the next run (top-eco-2)
----------------------------------

- A shift step at FF alone puts a delay buffer in front of each register
  that misses hold there by less than the 4 ps margin, on paths between
  registers only.
- The nets that the ECO changed are held to 290 ps, 30 ps inside the
  limit; a net with eight loads or more gets a buffer for its farther
  half, a buffer driver is sized up, a net longer than 80 um gets a
  repeater halfway, and a short one a buffer beside its driver.
- The swap step swaps the driver of each pin still over the limit on
  the extraction to SLVT, and puts it back if that leaves a hold miss.
- The partitions' input pins are held to 300 ps by the same mending.
