carrier-place-1: first placement of the partition
=================================================

The partition was synthesized, floorplanned at 52% utilization and placed on
the first complete RTL, with scan flops swapped in and eight chains
stitched. The die came out at 127.9 x 162.5 um against about 120 x 153 um in
the plan, because synthesis gave 29,996 cells, 6,988 of them flops.

Setup failed at the slow corner on 277 endpoints, all from two input ports::

    Startpoint: enc_in_tvalid (input port clocked by clk)
    Endpoint: u_ilv_wr ... in_entry_data[0][49]/D
    data arrival time 1020.0, data required time 947.4, slack -72.6

The partition's south ports had been given the link budget of 820 ps
outside, which leaves 150 ps inside. ``enc_out_tready`` and
``enc_in_tvalid`` enable about 70 flops each through a buffer tree and
cannot meet that. The budget was wrong, not the logic: those pins reach the
top's south pins through wire alone, so outside the partition they see the
top's own budget plus the top's wire. The SDC now gives 550 ps on
``enc_out_*`` and 600 ps on ``enc_in_*`` and ``sym_*`` (400 or 450 ps plus
150 ps for up to 180 um of M7 and the top's port buffer).

An earlier attempt in the same run also lost 62 output-port paths, because
the port flops sat 20 to 180 um from their pins. The floorplan now keeps
each edge's port flops in a 10 um band along it (622 north, 122 south).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (carrier-place-2)
   * - WNS, func, slow corner (ps)
     - -72.7
     - 0 (worst +4.5)
   * - TNS (ps)
     - -15,013
     - 0
   * - failing endpoints
     - 277
     - 0
