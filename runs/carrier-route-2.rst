carrier-route-2: bands that fill to the edge
============================================

``make carrier-route`` at commit 5a248ca, from synthesis, four threads. The
write side and the encoder input buffer moved into the south band, port
flops and port buffers sat at their pins, and the global-route stage
repaired timing and routed again from the start.

Global route was clean, and timing was nearly met at its parasitics::

    Total          1837111        533883           29.06%             0 /  0 /  0
    frame_start_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1400.12 1448.13  -48.01 (VIOLATED)
    pkt_data_q[495]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  536.85  524.62  -12.22 (VIOLATED)

Detailed routing then converged slowly and was stopped after its seventh
iteration::

    [INFO DRT-0199]   Number of violations = 26831.   (iteration 0, 12.8 min)
    [INFO DRT-0199]   Number of violations = 10429.   (iteration 1, 16.2 min)
    [INFO DRT-0199]   Number of violations = 10169.
    [INFO DRT-0199]   Number of violations = 5436.
    [INFO DRT-0199]   Number of violations = 4027.
    [INFO DRT-0199]   Number of violations = 3342.    (iteration 5)
    [INFO DRT-0199]   Number of violations = 3010.    (iteration 6, 6.3 min)

The report after iteration 5 holds 1,330 end-of-line keep-out violations,
881 shorts, 467 metal spacing, 291 end-of-line spacing and 263 cut spacing
violations, most of them on M4. They lie in two places: the north band's
east end (x 110 to 130 um, y 150 to 160 um, 1,120 violations) and the south
band between x 70 and 90 um (1,900). A count of cell area in 5 um bins of
the global-route database puts those bins at 100% utilization with up to
1,078 pins each, against 53% for the partition as a whole.

The cause is the cells that the tree stage adds to the bands: 3,154
balancing buffers and 7,902 hold buffers (cells 30,198 placed, 42,775 after
the tree). Most hold buffers sat on scan links (2,150 misses at the fast
corner before repair), because the chains, stitched by location, step
between clock leaves whose arrivals differ. The south band was also the
smaller one (31.3 um against 36.2 um), because the array's height split
followed cell counts, while the south band's cells are larger.

Fix for the next run (carrier-route-3): the chains are stitched again
after the tree so that each clock leaf's flops form one run, and the free
height is split by cell area. Detailed routing stops after 24 iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - carrier-cts-2
     - carrier-route-2
   * - global-route overflow before repair
     - 313
     - 0
   * - global-route setup WNS after repair (ps)
     - -458 (no repair)
     - -48.0
   * - global-route hold WNS after repair (ps)
     - -132 (no repair)
     - -12.2
   * - hold buffers after the tree
     - 5,918
     - 7,902
   * - detailed-route violations after iteration 5
     - 536
     - 3,342

Not produced: routed database, GDS, sign-off.
