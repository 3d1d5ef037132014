top-grt-20: the views of run carrier-route-6, partitions balanced and timing repaired at global route
=====================================================================================================

The top synthesized, floorplanned, placed, clocked and routed globally on
views written from the routed partition of run carrier-route-6
(``carrier_abstract.tcl`` on its final database, one corner a session),
with the scripts of run top-grt-19 and three changes: the placement's
legalization pulls cells on a partition's edge into the fence beside it,
and global route balances the partitions against the registers and then
repairs slew, setup and hold on its own parasitics. The synthesized
netlist is the same as in run top-grt-15. The flow ran at four threads.

.. image:: images/top-grt-20.png
   :width: 600

Views
-----

The outline, the 812 pins and their places are unchanged. The internal
insertion delay is 449.7 ps at SS and 266.2 ps at FF (459.1 and 274.0 ps
from run carrier-route-5), and on-chip variation adds up to 72.1 ps to a
check. The port checks that move the top's timing, read at a 20 ps edge:

.. list-table::
   :header-rows: 1

   * - pins
     - setup check at SS (ps)
     - hold check at SS (ps)
   * - ``pkt_valid``, ``rgn_valid``, ``enc_in_tvalid``, ``cfg_req``
     - +25 to +38
     - -26 to -36
   * - ``pkt_data``, ``pkt_user``, ``rgn_data``, ``enc_in_tdata``
     - up to +41 (``enc_in_tdata[45]`` +57)
     - down to -37
   * - ``scan_in``, ``scan_en``, ``rst_n``
     - +18 to +45
     - -16 to -41
   * - ``enc_out_tready``
     - -17 to +7
     - -17 to -21

The partition's link inputs need up to 41 ps more before the edge and up
to 37 ps less after it. Its outputs
come earlier (``enc_out_tdata`` by up to 48 ps) except ``cfg_rdata[26]``
(+21 ps) and ``pkt_credit`` (+15 ps). After the tree the worst path is an
encoder link into a north-row partition (``u_carrier6/enc_in_tvalid``,
-99.3 ps, against -123.7 ps on ``u_carrier0/enc_out_tready`` in run
top-grt-19).

Cause
-----

* In run top-grt-19 the strip's registers were clocked 105 ps later on
  average at global route than after the tree (930 to 1,035 ps at SS),
  and the partitions' pins 42 to 116 ps later, so the partitions' flops
  came up to 75 ps before the registers' mean and the encoder links into
  the north row missed setup by up to 91.3 ps.
* The register at the head of ``rx_out_data[428]`` drives the scan input
  of a stage-2 register 93 um west as well as its output inverter. The
  placement's repair sized that net on its estimate, and at global route
  it carried 51.6 fF at 670 ps of slew (-141.2 ps).
* The strip's trees, balanced on the placement estimate, grew apart at
  global route, and the scan inputs of ``u_pkt_in`` at the east end of the
  broadcast row missed hold by up to 57.3 ps at FF. Global route repaired
  nothing.
* On the new views the placement's repair left a buffer between the north
  row's top edge and the strip's fence, and legalization stopped on it
  (``DPL-0036`` on ``u_pkt_in/wire41271``).

Fix
---

* ``flow/top/config.mk`` runs ``fence_legalize.tcl`` before the
  placement's legalization, as the later stages do (51 cells moved into
  the fence beside them).
* ``flow/top/grt_balance.tcl``, sourced by ``flow/top/global_route.tcl``,
  measures the registers' mean and each partition's pin plus its internal
  insertion on the routed tree, adds or takes off delay buffers in front of
  each partition's driver, routes the changed nets and measures again, in
  two rounds. The partition's insertion is read by
  ``flow/top/partition_insertion.tcl``, which the tree stage now shares.
* ``flow/top/global_route.tcl`` then repairs slew and capacitance, setup
  and hold with the tree stage's margins (10 ps), routing the changed nets
  after each step, and reads the constraints again before it reports.

A first version stopped at the design repair with ``EST-0104``
(inconsistent parasitics state), because the global-route estimate does
not clear the nets that the balance had edited. The balance now estimates
on placement before it estimates on the routes.

::

    grt_balance: one BUFx4_ASAP7_75t_L adds 26.4 ps, partition internal insertion 449.7 ps
    grt_balance: tree stage, registers' mean 1032.9 ps, partitions' flops (ps): u_carrier0 +12.1, u_carrier1 +3.1, u_carrier2 -44.1, u_carrier3 -24.3, u_carrier4 -56.1, u_carrier5 -66.9, u_carrier6 -52.6, u_carrier7 -26.0
    grt_balance: round 2, registers' mean 1033.0 ps, partitions' flops (ps): u_carrier0 +12.0, u_carrier1 +3.0, u_carrier2 +7.7, u_carrier3 +1.7, u_carrier4 -3.4, u_carrier5 +11.0, u_carrier6 -1.5, u_carrier7 +0.4
    post_grt: partitions balanced: slow setup WNS -77.6 TNS -421.4 (worst -77.6), hold WNS -46.3 TNS -969.8 (worst -46.3) ps
    [INFO RSZ-0038] Inserted 248 buffers in 99 nets.
    [INFO RSZ-0051] Resized 43 instances: 15 up, 0 up match, 0 down, 28 VT
    [INFO RSZ-0032] Inserted 2258 hold buffers.

Global route
------------

The first route ends with no overflow (M2 27.53%, M4 36.37%, M6 16.10%,
M7 19.27% used) in 13.8 minutes. The incremental routes after the
balance and the repairs print no congestion warning. The stage took 89 minutes, about 60
of them in the hold repair, whose buffers are routed as it inserts them::

    post_grt: read again: slow setup WNS -94.6 TNS -1105.0 (worst -94.6), hold WNS -46.3 TNS -1630.9 (worst -46.3) ps
    post_grt: after repair: slow setup WNS -8.3 TNS -8.3 (worst -8.3), hold WNS -3.9 TNS -10.3 (worst -3.9) ps
    post_grt: after repair: fast setup WNS 0.0 TNS 0.0 (worst 0.0), hold WNS 0.0 TNS 0.0 (worst 4.1) ps
    post_grt: rx_clk late at the port registers, mean 761.3 ps, 9.5 ps at most from it (slow, fast)
    clock_typical: default clk tree, 4009 pins, worst slew 58.0 ps at strip_clk2_2_1/A, 0 over 60 ps
    clock_typical: default rx_clk tree, 1716 pins, worst slew 30.4 ps at rx_clk_spine2/A, 0 over 60 ps
    clock_typical: rx_clk late at the port registers, mean 579.5 ps, 9.3 ps at most from it (default)

The one setup miss left is the packet input gate's enable from
``pkt_tvalid`` (``u_pkt_in/u_in_gate/u_icg/ENA``, -8.3 ps), whose clock
pin is clocked about 420 ps before the registers below it (558 against
982 ps at SS). The register
bridge's request and read data meet (``cfg_req[2]`` +4.2 ps, ``rdata[27]``
+12.3 ps), as do the encoder links (``u_carrier4/enc_in_tvalid`` +6.7 ps).
The hold misses at SS are ``u_pkt_in``'s SE pins from ``scan_en``, which
the functional mode holds at 0.

The setup repair swapped 15 cells of the registers' tree to SLVT: the 11
delay buffers in front of its root, three of the builder's buffers below
it and one delay buffer in front of a strip tree. The registers' mean moved from 1,033.0 to
980.0 ps at SS, so the partitions' flops end 50 to 65 ps after it, where
the balance had left them within 12 ps.

One corner a session, in ``func``, the port delays count from another
register. ``u_pkt_in/carrier_data[356]`` is chosen at SS alone (1,052.3 ps),
where both corners together choose ``u_pkt_in/in_data[54]`` (980.4 ps),
and the port paths read 72 ps worse::

    mode_timing: func slow setup WNS -80.2 TNS -436.7 ps
    mode_timing: func slow hold WNS -23.9 TNS -77.7 ps
    mode_timing: func fast hold WNS -62.6 TNS -4827.0 ps

The setup misses are the gate's enable (-80.2 ps) and the encoder links
into the north row (``u_carrier4/enc_in_tvalid`` -65.2 ps). The worst hold
misses run between ``axil_clk`` and ``clk``, which the flow leaves to
sign-off: ``scan_out[5]`` from ``u_axil/axil_rdata[9]`` (-62.6 ps at FF)
and ``u_axil/u_bridge/cfg_wstrb[2]`` (-41.9 ps at FF). Without them, one
corner a session, hold is met at SS and misses by 13.1 ps at FF on output
ports (``scan_out[3]``, ``grant_credit[7]``, ``pkt_credit[6]``).

.. image:: images/top-grt-20-congestion.png
   :width: 600

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-19
     - top-grt-20
   * - global-route overflow
     - 0
     - 0
   * - setup WNS after the tree / at global route before repair / after repair, SS (ps)
     - -123.7 / -141.2 / not repaired
     - -99.3 / -94.6 / -8.3
   * - hold WNS at global route, SS / FF (ps)
     - -48.6 / -57.3
     - -3.9 / +4.1
   * - hold TNS at global route, SS / FF (ps)
     - -1,444.1 / -15,448.2
     - -10.3 / 0
   * - func, one corner a session: setup SS, hold SS / FF (ps)
     - -150.7, -48.6 / -57.3
     - -80.2, -23.9 / -62.6
   * - partitions' flops against the registers' mean at global route (ps)
     - -75.4 to +0.1
     - +49.6 to +65.0 (-3.4 to +12.0 after the balance)
   * - rx_clk spread at the port registers, global route / TT (ps)
     - 15.6 / 13.8
     - 16.9 / 14.8
   * - largest distance from the mean, global route SS / FF / TT (ps)
     - 8.7 / 9.1 / 7.2
     - 9.5 / 10.6 / 9.3
   * - worst clk slew at global route, SS / TT (ps)
     - 64.3 / 55.6
     - 66.1 / 58.0
   * - worst rx_clk slew at global route, SS / TT (ps)
     - 45.9 / 30.2
     - 46.2 / 30.4
   * - cells after the tree / after global route
     - 50,563 / 50,563
     - 50,650 / 53,606

Not checked
-----------

Every figure is an estimate on the views of the routed partition. The
setup repair's swaps in the registers' tree undid the balance, and the
readings one corner a session stay far from the flow's own, since the
strip's registers spread over 72 ps around their mean and each reading
counts the port delays from a different one. Overflow after the repairs
was not measured, since the incremental routes print no congestion
report. The hold
paths between the ``clk`` and ``axil_clk`` registers, which the flow
leaves to sign-off, miss by up to 62.6 ps at FF one corner a session.

Read again, one corner a session
--------------------------------

A later reading of the same layout found the cause of the 72 ps: the
one-corner report (``flow/top/mode_timing.tcl``) read the SDC before it
estimated the wires, so the SDC picked the register nearest the mean
clock arrival from arrivals without wire delays, while sign-off reads
the SDC after its extraction. With the SDC read after the estimate and
the wires estimated again (the script as now committed), the one-corner
reading agrees with the flow's::

    mode_timing: func slow setup WNS -10.4 TNS -10.4 ps
    mode_timing: func slow hold WNS -13.6 TNS -15.3 ps
    mode_timing: func fast hold WNS -41.9 TNS -4648.1 ps

The setup miss is the packet input gate's enable (``u_pkt_in/u_in_gate/
u_icg/ENA``, -10.4 ps at SS), whose library setup time at the regular
threshold is 62.4 ps of the path. The hold misses are the crossings
between ``clk`` and ``axil_clk`` that the flow leaves out of repair
(``u_axil/u_bridge/cfg_wstrb[2]`` -41.9 ps at FF, 257 endpoints), each
with at least 205 ps of setup slack at SS.

Two trials on a copy of this layout, not routed: the new fast-only hold
step (``flow/top/grt_crossing_hold.tcl``, functional mode) added 226 hold
buffers and met hold, and the gate swapped to ``ICGx1_ASAP7_75t_SL`` met
its enable. Read one corner a session afterwards, func setup and hold
pass at SS and FF. Shift and capture pass at SS and miss hold by 4.0 ps
at FF on encoder links into the partitions (72 endpoints), where
test_mode holds the clock gates' SE pins at 1 and OpenSTA then clocks
none of ``u_pkt_in``'s gated registers, so the port delays count from
another register 8.6 ps earlier; sign-off times those registers, so
that figure is not sign-off's. A first trial that also repaired in shift
on that reading cost ``u_carrier1/enc_in_tvalid`` 13.6 ps of setup at SS.
The scripts of the next top run take both fixes, and keep the setup
repair off the clock trees' 1,264 cells.
