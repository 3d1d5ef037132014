top-grt-22: the top from synthesis to global route on the signed-off partition's views
=====================================================================================

The flow's top steps from synthesis to global route and the crossings'
hold repair, at the scripts of commit 5b524a6, on the views written from
the partition of run carrier-eco-11 (``make carrier-abstract``, each corner
in a session of its own), in a scratch checkout at three threads
(``NUM_CORES=3``, beside other runs), then the flow's reports of the
globally routed top: clock slew at TT and each mode at each corner in a
session of its own with the SDC read after the wire estimate, as sign-off
reads it. The floorplan is that of the commit, with the partition via
arrays as wide as the M8 strap; a floorplan of the same netlist with the
eight-row arrays of flow/top/pdn.tcl now has its tallest M6 supply shape
at 0.600 um, against 0.912 um here (design review R38). Not routed.

.. image:: images/top-grt-22.png

Run
---

::

    synthesis 22:16, floorplan 22:17, placement 22:18, tree 22:27,
    global route 22:31 (1 h 40 min with its repairs), crossings' hold 00:11 to 00:12
    post_cts: after repair: slow setup WNS -96.2, hold WNS 0.0; fast hold WNS -2.9 ps
    post_cts: 8779 cells added after the tree builder, 50649 in all
    [INFO GRT-0096] total overflow 0 on every layer; 1,648,727 um
    post_grt: read again: slow setup WNS -67.7, hold WNS -35.2; fast hold WNS -47.8 ps
    post_grt: partitions balanced: slow setup WNS -50.9 ps
    post_grt: after design repair: slow setup WNS -40.0 ps
    setup repair of 28 endpoints: unable to repair all (RSZ-0062)
    [INFO RSZ-0032] Inserted 793 hold buffers.
    post_grt: after repair: slow setup WNS -11.4, hold WNS 0.0; fast hold WNS -3.2 ps
    grt_crossing_hold: func, fast alone: hold WNS -60.4 ps; 260 hold buffers; after repair hold WNS 0.0 ps

In the setup repair, ten of the 1,444 clock tree cells that the step
keeps out of the repair were not found by name (STA-0349: the register
bridge's eight read-data clock gates and two buffers in the same gate
blocks, whose names carry escaped brackets), so those ten were not kept
out. Given the names as one list, the kit's ``get_cells`` found none of
them; given one name at a time it found all eight gates (a check on this
layout). The step now finds each cell by its own name and stops if any is
missing; on this layout that guard passed with the eight gates and failed
with a made-up name added.

One corner a session
--------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - -11.1, one endpoint (enc_in_tvalid into u_carrier2)
     - met
   * - func, FF
     - met
     - met
   * - shift, SS
     - met
     - met
   * - shift, FF
     - met
     - -7.5, one endpoint (u_carrier1/enc_out_tready)

Clock slew at TT: clk 54.5 ps at worst (strip_clk2_2_r1/A), rx_clk
38.9 ps, every partition clock pin 8.3 ps; none over 60 ps. The rx_clk
port registers lie within 30.5 ps of their late mean at global route
(spread 54.6 ps, slow and fast).

What it showed
--------------

On the views of the signed-off partition the top's global route has no
overflow, meets hold in the functional mode at SS and FF and misses setup
on one encoder link by 11.1 ps (estimates). On the views of the broken
layout of carrier-eco-7 the same flow read -21.8 ps on encoder links
(run top-grt-21). The capture mode was not read.

Not checked
-----------

Not detail-routed or signed off. The capture mode's timing was not
reported. The run used three threads, not the flow's setting.
