carrier-eco-2: timing ECO on the routed one-lane partition
==========================================================

Two runs of the timing ECO on the finished layout of run carrier-route-5
(after its final stage had connected the tree buffers' supplies), neither
of which reached sign-off:

* variant ``eco``: ``make carrier-eco`` with the ECO script of commit
  5dcd7e5, which also routes the nets of the router's last markers again,
  at eight threads;
* variant ``eco2``: the same stage by hand in flow variant ``eco2`` at four
  threads, with the script of the commit of this record, which reads the
  constraints again on the extracted tree and swaps port registers to the
  fastest threshold.

Cause
-----

In run carrier-route-5 the flow's final report read the worst setup at
``cfg_rdata[8]`` (-7.3 ps) and ``pkt_data[47]`` at +4.5 ps, while sign-off
read ``pkt_data[47]`` at -8.5 ps. The port delays count from the register
at the mean clock arrival, which the SDC finds when it is read. The saved
SDC had been written at global route, and after routing its register
(443 ps) was 13 ps earlier than sign-off's (456 ps). The first ECO read
that saved SDC, so it repaired against the wrong reference.

A register's clock-to-output and setup time were most of each port
path's miss, and repair swapped no register. On the finished layout,
``cfg_rdata[8]``'s register alone at the fastest threshold takes that
output from -7.3 to +12.9 ps, and 32 registers of the port paths within
10 ps bring the worst setup from -7.3 to +9.2 ps, with hold unchanged
(both read with the saved SDC).

Swapping the launch registers of hold misses to the regular threshold
instead of adding hold buffers was also tried on that layout. It brought
hold from -7.6 to -0.3 ps but setup from -8.0 to -12.1 ps, so hold stays
with buffers.

Results before the reroute
--------------------------

.. list-table:: Flow's timing, slow corner for setup and fast for hold
   :header-rows: 1

   * - figure
     - ``eco``
     - ``eco2``
   * - setup WNS on reading the layout
     - -7.3 ps (saved SDC)
     - -8.0 ps (SDC read again)
   * - port registers swapped to the fastest threshold
     - none
     - 211, setup WNS -2.9 ps after them
   * - slew repair
     - 64 buffers on 51 nets
     - 64 buffers on 51 nets
   * - setup repair
     - 28 cells resized (25 threshold swaps), 2 buffers
     - 107 threshold swaps, 1 cell upsized
   * - hold buffers
     - 234
     - 274
   * - setup / hold WNS before the reroute
     - -7.3 / +3.8 ps
     - +10.0 / +4.0 ps
   * - cells new or changed, nets routed again
     - 312, 610
     - 382, 751

Detailed route
--------------

Routing the changed nets again did not converge in the time left. The
``eco`` variant's router went::

    6,214  3,583  3,505  2,976  2,908  2,876  2,853   (iterations 0 to 6, about 6 minutes each)

It was stopped there, not converging. The ``eco2`` variant was stopped
during pin access, since at four threads it could not have finished
before the session's end. In run carrier-eco-1 the same stage had gone
from 8,511 to 183 in 11 iterations. The new cells are hold and slew
buffers among the read and write sides' registers, which leaves them
little room, and the router rips up their neighbours.

Not checked
-----------

Neither variant was signed off, and no views were written from them. The
cause of the reroute's violations was not traced. The partition's
sign-off of record stays that of run carrier-route-5.
