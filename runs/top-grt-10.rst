top-grt-10: M6 held back along the whole mid channel, stopped in global route
=============================================================================

Global route again on the clock tree database of run top-grt-7, with M6
held back along the whole mid channel so that the pass-through would move
part of its nets onto M6 over the partitions' edges. The flow ran at four
threads. The router did not converge and the run was stopped at its 20th
rerouting pass, before it wrote a database, so this run has no pictures.

Cause
-----

The guides of run top-grt-7 show the mid channel's M6 full and the M6
over the partitions beside it nearly empty. Averaged over 20 um of x, the
channel's rows of routing cells (0.57 um) carry 6 to 9 M6 wires on about
9 tracks, and the rows over the partitions within 12 um of the channel 0
to 3::

    y (um)    x = 0-20  20-40  ...  300-320  ...  500-520 (M6 wires per cell)
    177.84        0.2    0.0         0.1           0.0
    176.13        8.0    7.3         8.4           8.0
    170.43        7.0    7.4         6.7           5.0
    164.73        6.4    6.6         7.1           5.8
    162.45        2.3    2.5         4.1           0.1

Of the 2,482 links from the strip to the south row's north-edge pins, 179
carry more than 20 um of M5 in an upright channel or of M7 over the south
row. They belong to pins near the partitions' west and east ends and, in
columns 1 and 2, to pins between the upright channel and the west edge of
the stage fence. The worst went down the upright channel to y = 71 um,
across the south-row partition on M6 and back up on M7::

    column2_link_166 (pin at x 322.9 um): M5 in the upright channel 274.7 um, M7 over carrier 5 102.6 um, M6 over carrier 5 56.4 um

The M7 over the north-row partitions is not the limit. At y = 250 um over
carrier 4 it carries 1 to 4 wires per cell on 1 to 9 free tracks, and the
links straight above carrier 5's pins are spread over it.

Change tried
------------

``flow/top/pre_grt.tcl`` held 80% of M6 in reserve over the whole mid
channel, the stage fences included, so that about 200 pass-through nets
would leave the channel for M6 over the partitions' edges and the links
could change layer in the channel.

Result
------

The router's congestion reports, summed over the cells that each lists,
grew again after the 15th pass:

.. list-table::
   :header-rows: 1

   * - rerouting pass
     - 5
     - 10
     - 15
     - 20
   * - top-grt-7 (cells listed, overflow)
     - not kept
     - not kept
     - not kept
     - 50, 68
   * - top-grt-10 (cells listed, overflow)
     - 4,456, 6,679
     - 1,715, 2,032
     - 470, 612
     - 759, 936

At the 20th pass 193 of the 759 cells lay in the three stage fences (93
in stage 1's, mostly its west half), 50 in the channel between them and
516 over the partitions, 405 of these in rows where the router gives M6
no capacity at all (at y = 106, 162 and 216 um among others)::

    Horizontal congestion  capacity:16 usage:18 overflow:2  bbox = (46.17, 168.72) - (46.74, 169.29)
    Horizontal congestion  capacity:4 usage:5 overflow:1    bbox = (47.88, 162.45) - (48.45, 163.02)
    Horizontal congestion  capacity:0 usage:1 overflow:1    bbox = (55.29, 177.84) - (55.86, 178.41)

Every pass-through net ends in a stage fence, and at any x inside a fence
the nets into the registers east of x and out of the registers west of x
cross it, about 516 in all, as many as cross the channel between the
fences. Held back inside the fences too, M6 left that cut short of tracks.
The cells over the partitions' edges offer the router 4 M6 tracks in
every other row and none in the rows of the grid's via arrays, about half
of the free tracks that a straight count of the supply shapes gives, so
the edges take fewer nets than the plan's budget assumed.

Run top-grt-11 keeps M6 free only in the rows where the south row's links
change layer, and the layer budget counts the router's half of M6 over
the partitions.

Not checked
-----------

The run wrote no database, so neither the links nor timing nor the clock
were read, and no layout or congestion picture exists. The cells' layers
are not named in the router's reports.
