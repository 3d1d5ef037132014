carrier-grt-7: port registers at the fastest threshold, repairs after the second route
======================================================================================

The partition's tree stage and global route on the placement of run
carrier-grt-5, with the scripts of commit 6297f17, as ``make carrier-route``
(tree stage and global route at four threads). Its database was routed in
run carrier-route-6.

.. image:: images/carrier-grt-7.png

Cause
-----

Sign-off of run carrier-route-5 failed setup by 8.5 ps on port paths, slew
on 68 data pins (up to 16% over 320 ps) and hold by 7.6 ps at FF. Global
route had ended that run at -5.2 ps (``cfg_rdata[8]``): its setup repair
reached its margin, but the full second route that follows the repairs
took it back, and nothing repaired after that. Its hold repair stopped at
+0.9 ps on ``pkt_data`` port registers, whose setup left no room for a
buffer, and the routed layout lost up to 24.0 ps more (run carrier-grt-6).

Fix
---

- The tree stage swaps every register at the end of a port path that comes
  within its 25 ps setup margin to the fastest threshold, before its setup
  repair (``flow/carrier/post_cts.tcl``).
- Global route repairs slew (with a 20% slew and 10% capacitance margin for
  the detailed route's longer wires), setup and hold again after its second
  route, and routes the changes incrementally.
- Global route's hold margin is 15 ps (``flow/carrier/pre_grt.tcl``).

::

    post_cts: 219 port registers swapped to the fastest threshold
    post_cts: 0 port leaves clocked later for setup
    post_cts: slow corner, late arrival, register mean 458.2 ps, port registers -12.7 to +8.3 ps from it
    [INFO RSZ-0046] Found 1718 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1306 hold buffers.
    Total          1727580        511496           29.61%             0 /  0 /  0
    [INFO RSZ-0034] Found 85 slew violations.
    [INFO RSZ-0038] Inserted 143 buffers in 84 nets.
    final |  0 |  9 |  3 |  0 |  0 |  +0.0% |  5.145 | -1289.1 |  0.0 |  0 | pkt_credit
    [INFO RSZ-0032] Inserted 220 hold buffers.
    cfg_rdata[26] (output)                622.93  634.19  -11.26 (VIOLATED)
    worst slack min 3.56

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - carrier-grt-5
     - carrier-grt-7
   * - setup WNS after the tree, SS (ps)
     - -6.6
     - -2.8
   * - setup WNS at the end of global route, SS (ps)
     - -5.2 (``cfg_rdata[8]``)
     - -11.3 (``cfg_rdata[26]``), TNS -68.5
   * - hold WNS at the end of global route (ps)
     - +1.6
     - +3.6
   * - hold buffers at global route
     - 207
     - 1,306 and 220
   * - slew buffers after the second route
     - 2
     - 143
   * - overflow
     - 0
     - 0

Setup at the end of the stage is worse than in run carrier-grt-5: the
repair after the second route reached +5.1 ps, and the 220 hold buffers
and the incremental route that followed took ``cfg_rdata`` back to
-11.3 ps. These output paths start at registers that also drive the scan
chain. The run was routed as it stood, with no overflow and setup within
the ECO's reach, and the ECO repairs setup before hold.

Hold at global route still ends short of its margin on input ports
(``pkt_data_q[48]`` at -1.7 ps and ``frame_start_q`` at -2.3 ps in the
repair's own reading), where setup leaves no room for a buffer.
