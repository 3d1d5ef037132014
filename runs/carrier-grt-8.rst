carrier-grt-8: room along the north edge and around the hub (not kept)
======================================================================

Placement, tree stage and global route of the partition on the floorplan
of the second RTL freeze, with the scripts of carrier-grt-7 and two
changes, as scratch stages at four threads: the port flops are packed into
the 24 rows next to each edge with a gap of half a flop between flops (16
rows, no gap before), and global placement pads every cell by one site on
each side (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` = 1). Neither change was
kept. It was judged at global route, and was not routed.

.. image:: images/carrier-grt-8.png

Cause
-----

The router's markers in runs carrier-route-6 and carrier-eco-3 sit where
the placement fills 10 um bins to 70 to 85%: the 10 um along the north
edge, with the 627 port flops and 643 port buffers, and the read side's
clock gate hub (x = 60 to 110 um, y = 0 to 20 um), against about 50%
elsewhere in the bands.

Result
------

Global placement could not hold the bands at 0.50 with the padding::

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    Automatically adjusting to uniform density 0.6900.

Cell area per 10 um bin (um2 of 100) at global route, north edge row and
the hub's two rows, x = 0 to 120 um:

::

    carrier-grt-7  y 150:  76 72 77 83 84 84 78 74 74 73 71 77 42
    carrier-grt-8  y 150:  75 72 74 82 85 80 80 75 74 73 72 78 42
    carrier-grt-7  y 10:   46 41 51 50 49 47 72 73 76 79 75 62 32
    carrier-grt-8  y 10:   35 35 42 44 49 68 68 72 76 71 80 60 33
    carrier-grt-7  y 20:   38 42 44 44 49 50 55 65 63 67 71 62 30
    carrier-grt-8  y 20:   39 43 45 45 52 69 78 76 73 65 86 67 31

The north edge did not change, since the flops spread deeper but the port
buffers and the logic behind them stayed, and the read side moved up into
the hub's rows (86% in one bin). The tree stage added 4,829 hold buffers
(932 in carrier-grt-7), and global route ended at -21.8 ps setup on a
``pkt_data`` port register. Both changes were taken out.

Next
----

The bins' fill comes from what is placed after global placement (tree,
balancing, hold and slew buffers) on top of the band's 0.5, and from the
port buffers at the edge. A fix must keep the free sites where those cells
land, not spread the placement as a whole.
