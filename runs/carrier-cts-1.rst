carrier-cts-1: first clock tree and global route of the partition
=================================================================

``make carrier-cts carrier-grt`` on the placed partition of carrier-place-2.
The SRAM clock pins were taken off before the tree and hung on the nearest
leaf of the free register tree after it, clock wires were estimated on M5,
and the tree was built from BUFx12. Setup and hold were repaired after the
SDC was read again, with 10 ps margins that still wait for correlation.

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - clock latency at registers and SRAMs (ps)
     - 301 to 410
     - 176 to 245
   * - skew (ps)
     - 108
     - 69
   * - skew with the clock-gate pins, setup and hold (ps)
     - 230, 134
     - 145, 83
   * - setup WNS, TNS (ps)
     - +1.6, 0
     - +63.9, 0
   * - hold WNS, TNS after repair (ps)
     - -16.6, -4,390
     - -21.1, -9,588

Hold repair found 4,615 endpoints below the margin, the worst at -73.9 ps on
SRAM write-data inputs, and stopped after 8,470 buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The cells grew from 29,947 to 39,938 (+33%, against the 20% that the plan
allows for the tree and repair).

The cause is the skew between the gated branches. The tree builder puts
the 46 clock gates on a tree of their own and builds 45 gated trees below
them, which it balances only coarsely. Free and gated flops arrive on
average at the same time (374 and 370 ps at the slow corner), but the
branches spread by over 100 ps among themselves. Balancing levels and
smaller gate clusters each moved the skew by at most 30 ps.

Global route then ran about 75 iterations in 12 minutes without removing
the overflow, and was stopped. At the last report 3,019 edges were
congested (total overflow 3,905), 85% of them horizontal, all inside the
SRAM array and mostly in the 8 um channels between the SRAM columns. 41% of
them carry ``u_ilv_mem`` nets, which the hold buffers on the 592 SRAM inputs
crowd into those channels.

Next: balance the gated branches by hand after the tree (or build an own
trunk), so that hold repair needs a fraction of these buffers, and widen the
channels between the SRAM columns before routing again. No timing after
global route exists yet.
