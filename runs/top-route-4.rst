top-route-4: detailed route of run top-grt-20 at seven threads, left running
===========================================================================

The router of the flow's top route stage, on the global route of run
top-grt-20 (views of carrier-route-6), at seven threads and with the kit's
limit of 64 iterations, beside the partition's ECO runs. It had not ended
when the session closed, so no routed database was written and sign-off
was not run.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time (minutes)
   * - 0
     - 19,550
     - 41.6
   * - 1
     - 4,689
     - 41.9
   * - 2
     - 3,308
     - 11.7
   * - 3
     - 490
     - 7.2
   * - 4
     - 186
     - 2.5
   * - 5
     - 133
     - 2.5
   * - 6
     - 72
     - 1.6
   * - 7 (guides tiles)
     - 55
     - 59.3, on one thread
   * - 8 to 21 (guides and stubborn tiles)
     - 55, 15, 15, 12, 12, 11 (six times), 10, 10, 9
     - about 120 for the fourteen

Iterations 0 to 6 took 1 hour 50 minutes, against 68 minutes for
iteration 0 alone at four threads in run top-route-3, which was stopped
in its second iteration as not converging; it was converging. From
iteration 7 the router works along the guides on one thread, and each
such iteration took about an hour at first and minutes later on; the
count stayed between 9 and 11 from iteration 13 to 21. The peak memory
was 18.9 GB.

The router's report after iteration 5 (133 markers) places every marker
in two spots on the mid channel's height (y = 160 to 180 um): 78 at the
die's west edge (x = 0 to 10 um) and 55 at x = 320 to 330 um. Of their
sources, 52 are VDD or VSS and the rest signal nets; 45 are shorts, 46
end-of-line keep-outs and 23 spacing, most of them on M4 and M2::

    Viol/Layer          M2     M3     V3     M4     M6
    Short                2      0      0     22      0
    Metal Spacing        0      1      0      9      3
    eolKeepOut           0      1      0     10      0

Not checked
-----------

The route's result, its timing and every sign-off class. The two spots
were not looked at in the layout.
