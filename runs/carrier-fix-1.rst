carrier-fix-1: a fix step on the layout of carrier-eco-10, not converged
=======================================================================

A trial step after the ECO's trim, run by hand in a scratch flow variant
on a copy of the trimmed layout of run carrier-eco-10, at eight threads,
to close its two sign-off misses without running the ECO again. The step
was not added to the flow, since its route did not converge; its script
is not kept, and this record holds what it did and what it gave.

What the step did
-----------------

1. Timed the layout from the trim's extraction (worst setup -9.54 ps,
   hold +6.79 ps in the flow's reading).
2. Looked for buffers and inverters on the paths within the 10 ps setup
   margin that lie more than 10 um outside the box of their driver and
   loads. It found one, ``place3431`` (BUFx10, SLVT), 36.9 um outside:
   its 39 loads lie within x = 1.7 to 20.5 um, y = 6.8 to 14.6 um, its
   driver ``_3195_`` at 23.7, 11.1 um, and the buffer at 28.7, 46.4 um,
   beside ``place3430``, the other load of the same driver. Its input and
   output nets each ran about 35 um up and back, which is the 71 ps of
   wire delay on the path from ``enc_in_tvalid``.
3. Moved that buffer, with every other cell held, cleared the wires of its
   two nets and of the nets of the reroute's last marker between two
   signal nets (``_0794_`` and ``net6103``, the V3 cut-spacing marker that
   sign-off flags), and routed them for ten iterations.

Results
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - buffer moved to
     - router markers by iteration
   * - rule kept on the clock roots
     - the median of its loads (7.29, 9.45 um)
     - 337 after iteration 0, 279 of them M1 and M2 spacing; stopped
   * - clock rule taken off all 101 nets that carry one
     - the median of its loads
     - 59; the router stopped at a pin without access (DRT-1231,
       ``pkt_data_q[221]`` SE), its five nets were cleared and the route
       began again: 144, 29, 27, 27, 30, 26, 26, 26; 26 left
   * - as above
     - the point of the loads' box nearest its driver (21.17, 11.07 um)
     - 60; the same DRT-1231 stop; then 137, 32, 32, 32, 35, 31, 31, 31;
       31 left, two supply stacks taken out at the last markers

Of the 31 markers of the last attempt, 20 are on the moved buffer's two
nets (``_1655_`` along its 30 um M3 run at x = 29.5 um to ``place3430``,
and ``net3422`` among the loads), and 9 on ``_0794_`` at 44.9, 155.5 um
by the north edge, where the rewiring of carrier-eco-10 left it too.

What it showed
--------------

* Without the clock roots' non-default rule the router reads no spacing
  marker of its own on the loaded layout: the M1 and M2 spacing markers
  went from 279 to 2 on the same layout and nets. The ECO's rewiring step
  now takes the rule off before its route.
* Moving a buffer into the dense block of its loads, or to its edge,
  leaves the router stuck on the two rerouted nets; the stray buffer is a
  placement result and is left to the partition's placement.

Not checked
-----------

No layout of these attempts was finished or signed off.
