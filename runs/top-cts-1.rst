top-cts-1: first clock tree and global route of the top
=======================================================

``make top-cts top-grt`` on the placed top, with the partition's views
written from its placed database (before the partition's own tree). Global
route was stopped after 12 of its 30 congestion iterations, so no detailed
route, GDS or sign-off timing of the top exists yet.

.. image:: images/top-cts-1.png
   :width: 600

Clock tree
----------

OpenROAD's tree builder reads a hardened block's insertion delay from its
Liberty, but the placed partition's views give none and a clock pin of
1.72 pF (the partition's whole unbuffered clock net). The builder then put
2,502 delay buffers in chains of up to 349 on the register tree. The stage
therefore takes the partition clock pins off before the tree and feeds them
afterwards from a branch of their own beside the root, one ``BUFx24`` at
each pin. Delay buffers in front of the root bring the top's registers to
the latest partition, and early partitions get delay buffers of their own.
The divider is tapped again so that the AXI4-Lite flops meet the core
registers.

After the tree, at the slow corner, the partitions' internal flops lie -24
to +42 ps from the top registers' mean of 1,020 ps, which needed 23
``BUFx4`` in front of the root because the 1.72 pF pin alone takes about
800 ps. The AXI4-Lite flops are 0.5 ps from the core registers.

.. list-table:: Slack (ps)
   :header-rows: 1

   * - point
     - slow setup WNS / TNS
     - slow hold WNS / TNS
     - fast hold WNS / TNS
   * - after the tree, before repair
     - -40.4 / -152.5
     - -415.5 / -179,501
     - -374.5 / -287,136
   * - after repair
     - -118.1 / -4,714
     - -342.2 / -13,468
     - -351.0 / -100,784
   * - global route estimate
     - -198.1 / -10,591
     - -346.9 / -21,079
     - -375.5 / -214,805

Hold repair added 11,666 buffers (cells 38,838 to 51,247). The misses left
at the fast corner are 544 port-to-partition, 209 port-to-register, 169
register-to-partition, 88 AXI4-Lite and 36 scan-in endpoints. The cause is
the placed partition's view: with a 1 ns latency built from one heavily
loaded edge, 5% OCV on the port paths is about 50 ps each way, and that edge
does not scale between corners as buffers do. The routed partition's views
(about 450 ps inside, a small pin load) remove most of it.

Two constraint fixes are read only in the flow, from ``flow/top/repair.sdc``:
the forwarded ``axil_aclk`` port paths, which are wrong with two corners
loaded, leave their hold checks to sign-off, and the ``scan_en`` multicycle
in the flow's mode is counted from the launch edge. With either in the
main SDC, the top's global placement diverged (``GPL-0305``) three times.

Global route
------------

Total overflow 265,667 (M6 171,823, M4 65,120, M2 27,711), with M7 only
12.6% used. The placed design, before the tree and the hold buffers,
already showed 257,371, so the cause is the floorplan and not the repairs.
The overflow is horizontal, between y = 140 and 220 um: the 512-bit
pass-through and the packet broadcast to the south row do not fit the
10 um mid channel, and they spill onto M6 over the partitions, where the
grid's M5 to M8 via stacks leave three tracks a gcell.

That diagnosis was wrong about the via stacks. Run top-grt-2 shows that the
router halves M6 over the partitions as the layer above their M5
obstruction, and that the demand came from the placement buffering the
packet broadcast with a second trunk along the mid channel.

Not checked
-----------

No detailed route, DRC count, GDS, extracted timing or IR drop of the top.
The route and final stage rules exist but have not run.
