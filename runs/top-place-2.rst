top-place-2: top placed with the ready-gate exception and the new partition
===========================================================================

Made by ``make top-floorplan top-place top-report`` on the abstract of
carrier-place-2, with the false path through the AXI4-Lite ready gate.

.. image:: images/top-place-2.png

The eight partitions stand in two rows of four. The top's logic is fenced
into the north strip (``u_pkt_in``, ``u_grant``, ``u_axil`` and the small
units), and the three pass-through stages sit in the mid channel at a
quarter, a half and three quarters of the width.

The first attempt stopped in global placement::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum, and the HPWL has significantly worsened.

Four cells (the tie cells and buffers on the unused ``scan_out[9:8]``) were
the only movable cells of the unfenced region, at 0.002% utilization, and
that region's overflow never fell. They now join the strip's fence, and the
placement converged.

::

    Timing, mode func
    tns max 0.00
    wns max 0.00
    worst slack max 85.62
    worst slack min 0.48

In ``shift`` and ``capture`` no setup path fails either (worst +942 ps, on
the ``rst_n`` bound), and hold reads +0.56 ps.

The worst setup path is ``enc_out6_tready`` from the south pin to carrier 6
in the north row: 400 ps outside, 205 ps of wire and buffer across the south
row, and 280 ps inside the partition from its abstract.

.. list-table:: Cells of the top's own logic after placement
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - top level (port and repair buffers)
     - 9,343
     - 964
   * - ``u_grant``
     - 5,042
     - 725
   * - ``u_axil``
     - 3,864
     - 561
   * - ``u_pkt_in``
     - 3,428
     - 647
   * - ``u_passthru`` (three stages)
     - 3,097
     - 635
   * - ``u_rst_pipe``, ``u_strobe``, ``u_clkdiv``
     - 47
     - 10
   * - total
     - 24,822
     - 3,541

The strip is 15.7% full inside its fence and the stage fences 53 to 55%.
Not checked in this run: clock trees, hold repair, routing, power grid
drop, and any figure after extraction.
