top-place-1: first placement of the top
=======================================

The top was synthesized with the partition as a black box and placed with
the partition's abstract, written from the placed partition of
carrier-place-1, one corner a session.

The partitions at 52% came out at 127.9 x 162.5 um. Four columns with 9.9 um
channels and 5.2 um margins need 551.7 um of width, so the 3:2 die became
551.7 x 367.7 um (202,869 um2, 12% over the plan's 520 x 347 um). The mid
channel is 10.3 um and the north strip 27.5 um.

Placed timing at the slow corner, func mode, ideal clocks::

    tns max -728.72
    wns max -223.35

The three AXI4-Lite ready outputs failed by 209 to 223 ps on a path from the
core-domain hold flag ``u_axil/u_bridge/core_hold`` through the ready gate to
the port, which leaves nothing against the 1.0 ns output budget. The flag
rises only while the core reset stops ``axil_aclk`` and falls only while the
ready flops are already low, so it never changes a ready that the master
samples. The SDC now carries a false path through that net with this reason.
Two links to carriers 1 and 3 (``u_pkt_in/carrier_data[224]``) missed by 71
and 16 ps behind a BUFx2 that drives across the north row; placement runs no
repair there, so they wait for the repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (top-place-2)
   * - WNS, func, slow corner (ps)
     - -223.4
     - 0 (worst +85.6)
   * - TNS (ps)
     - -728.7
     - 0
