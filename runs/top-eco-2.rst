top-eco-2: the top's ECO with partition pin slew, shift hold and slew swaps
===========================================================================

``make top-eco`` on the routed top of run top-route-6 with the flow of
this commit: the ECO of run top-eco-1 plus the fixes that its sign-off
called for (design review R42, R44, R45). Rewiring at eight threads.

.. image:: images/top-eco-2.png

What the stage did
------------------

::

    eco_repair: pass 1, 2 changed nets over 150 ps
    eco_repair: group_crossing_532 left as it is at group_channel_532/A, no buffer could be inserted: RSZ-3017
    eco_repair: pass 1, 277 partition input nets over 300 ps, worst 799.1 ps
    eco_repair: pass 4, 0 partition input nets over 300 ps, worst 0.0 ps
    [INFO RSZ-0032] Inserted 325 hold buffers.
    eco_repair: 408 cells added, 649 new or changed, 1292 nets to route again
    (crossing, FF alone) [INFO RSZ-0032] Inserted 7 hold buffers.
    eco_repair: 0 delay buffers in the shift mode
    eco: setup at slow -80.41 ps before and 0.00 ps after, TNS -1083.6 and 0.0 ps
    eco: hold at fast -5.43 ps before and -5.43 ps after, TNS -10.7 and -8.9 ps
    eco: slew round 1, 3 drivers swapped to SLVT, 0 put back for hold
    eco: slew round 2, 17 pins over the limit

- The partition clock stages and register moves were those of top-eco-1.
- The mending held every partition input pin to 300 ps in the ECO's
  reading: 240 column buffers sized up from BUFx4f to BUFx12f and a
  repeater halfway along each scan link between partitions (up to
  306 um long) and the long links from the strip.
- The rewiring routed 1,306 nets again in 59 min: 11,232 markers after
  iteration 0, 792 after iteration 1, none after iteration 4. The stage
  took 4,291 s.
- The shift step found no path between registers within its margin,
  although sign-off reads the link into ``axil_rdata[7]`` at -8.1 ps.
- The slew swaps on the extraction changed nothing measurable: the pins
  over the limit are loads of the buffer that repair put on 65 loads of
  the reset net ``unit_rst_n``, a wire-dominated edge.

Sign-off
--------

``signoff run signoff/dlfb_top.toml -j 8 --record``: SIGNOFF OPEN,
26 checks pass (routing, LVS, DRC, IR, equivalence, levels and the rest),
three are open:

.. list-table::
   :header-rows: 1

   * - check
     - top-eco-1
     - top-eco-2
   * - setup in func, SS / TT / FF
     - +3.8 / +125.3 / +180.8 ps
     - +1.9 / +121.8 / +178.6 ps
   * - hold in func at FF
     - +0.3 ps
     - -5.4 ps on 4 endpoints (``u_pkt_in/in_data[230]`` scan input)
   * - hold in shift and capture
     - -1.5 ps at FF on 1 endpoint
     - -8.1 ps at FF on 17 endpoints, -3.4 ps at TT on 2
       (``u_axil/u_bridge/rdata[7]`` into ``axil_rdata[7]``)
   * - clocks
     - met
     - clock slew 98.4 ps at TT on 3 pins (``u_pkt_in/in_data[230]``,
       the register moved to another leaf), port skew met
   * - slew
     - 12 pins at SS, 26 at FF
     - 1 pin at SS (332 ps, ``u_grant/_8142_/B``), 16 at FF (337 ps)
   * - partition input pins over 300 ps (the ECO's reading, not checked
       by sign-off)
     - not mended (241 over 320 ps before the ECO)
     - none

Diagnosis
---------

- The moved register ``in_data[230]`` joined a leaf 37 um away; its
  rerouted clock wire gives 98 ps of slew at TT, and its scan input now
  misses hold. The move should take the nearest leaf within a few um, or
  none.
- The shift step reads the link into ``axil_rdata[7]`` with more than
  4 ps of slack, sign-off at -8.1 ps: the flow's shift mode does not time
  the AXI4-Lite clock select as sign-off does, so this step is not yet a
  stand-in for sign-off's shift hold.
- The reset net's split is estimated at 160 ps and extracts at 337 ps;
  neither the 150 ps hold on changed nets nor the swaps reached it,
  since its estimate stayed under 150 ps.

top-eco-1 remains the better layout on hold and clocks; this run is the
flow as committed.
