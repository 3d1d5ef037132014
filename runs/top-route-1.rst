top-route-1: the top's first pass through detailed routing, on the routed partition's views
==========================================================================================

The top from synthesis through its clock tree and global route, and into
detailed routing, with the RTL of commit 4826074 (before the RTL changes
of commit bd6e565) and the views of the routed partition of run
carrier-route-3, each corner written in a session of its own. Its
global-route and detailed-route stages are those of commits d691ee7 and
908277c. Four threads.

.. image:: images/top-route-1.png
   :width: 600

The picture shows the placed top after global route: the strip logic
gathered in the middle of the strip, and the three pass-through stages in
the mid channel.

Clock tree
----------

The views give an internal insertion of 325.6 ps (slow) and 213.1 ps
(fast). The partitions' clock pins came 369.6 to 433.8 ps after the root,
and carriers 5 and 7 34.2 and 56.5 ps after the top's registers.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - before repair
     - after repair
   * - setup WNS, slow
     - -98.9
     - -15.3
   * - hold WNS (TNS), slow
     - -93.5 (-48,592)
     - 0 (worst +14.7)
   * - hold WNS, fast
     - -91.9
     - -12.8

Repair put in 6,954 hold buffers, and the top's own logic grew to 47,456
cells.

Global route
------------

The stock stage's global route stalled, and its incremental repairs have
taken hours on this top before, so it was stopped after 20 passes. The
top's own stage (commit d691ee7) routes with the overflow allowed, with a
10% reserve on M2 to M5 and on M6 outside the partitions.

.. list-table:: Overflow after each fifth pass
   :header-rows: 1

   * - pass
     - stock stage (25% reserve)
     - own stage (10% reserve)
   * - 5
     - 3,445
     - 1,343
   * - 10
     - 2,009
     - 1,283
   * - 15
     - 1,649
     - 618
   * - 20
     - 1,683
     - 847
   * - 25
     - stopped
     - 239
   * - 30
     -
     - 168

The stage took 69 minutes and ended with 450 overflow in its final report
(404 of it on M6), all horizontal, in and beside the mid channel and in
the strip. At global-route parasitics the slack is far off::

    slow setup WNS -291.5 TNS -2682.8, hold WNS -364.0 TNS -92819.5 ps
    fast setup WNS  -48.1 TNS   -94.9, hold WNS -314.7 TNS -192531.5 ps

     591.34 source latency u_carrier1/clk ^
     424.33 source internal clock delay
    -411.29 target latency u_axil/u_bridge/g_rdata[1].u_rdata_gate/u_icg/CLK ^

The routed clock wires to the partitions' pins are about 220 ps slower
than the tree stage estimated, and the views' internal delay grows with
the pin's slew, so the partitions' flops are clocked about 600 ps after
the top's. The top's tree must be balanced again on routed parasitics
before the top can close.

Detailed route
--------------

The first iteration took 75.7 minutes and left 43,903 violations::

    Viol/Layer     M1     M2    V2     M3    V3     M4    V4    M5   V5   M6  V6   M7
    CutSpcTbl       0      0     0      0  1035      0   712     0   86    0  82    0
    EOL             0   1414     0   1101     0    802     0   220    0   54   0   15
    Metal Spacing  11   1059     0   1692     0   1059     0   423    0  429   0   19
    Recheck         7   2692     0   2632     0   1485     0   841    0  394   0  133
    Short           0   4513   358   2488    76   2255    61   490   15  223  13   21
    eolKeepOut      0   6084     0   3516     0   4276     0   743    0  311   0   61

The second iteration was at 40% with 34,759 violations after 37 minutes
and was stopped for time, so no routed database, GDS or sign-off run of
the top exists. Most violations are on M2 to M4, which are free only in
the strip, channels and margins. There the strip's units and hold buffers
are packed into the middle third of the strip, and the lowered 10% reserve
left less room for their pin access. The next top run needs the strip
logic spread over the strip, the low layers' reserve back where cells
stand, and the clock balanced at routed parasitics, on the views of the
frozen partition.
