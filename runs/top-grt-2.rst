top-grt-2: the top's global-route overflow
==========================================

Global route of the placed top, before the clock tree, on the partition
views of carrier-place-2. The placement was made again from the floorplan
of top-place-2 with two changes: column buffers for the partition links
(``flow/top/broadcast.tcl``) and the scan-out rename
(``flow/top/scan_stitch.tcl``). The router settings changed on M6 only
(``flow/top/pre_grt.tcl``). The floorplan, outline, power grid and bumps
are those of top-place-2.

.. image:: images/top-grt-2.png
   :width: 600

The picture shows the use of M6 after three rerouting passes, on the
placement of this run. The remaining load is the pass-through between its
stages, in and beside the mid channel.

Diagnosis
---------

The overflow of top-cts-1 was already there after placement, and a route
of top-place-2's placement with three rerouting passes gives the same
figure, mostly horizontal and between y = 136 and 200 um::

    M2              997311        ...   25666
    M4              950886        ...   65687
    M6             2181521        ...  165049
    Total         10050265        ...  256962

The router's own resource table shows that M6 has about half the
resources of M7, which has the same pitch::

    M6         Horizontal    3006264       2181521          27.43%
    M7         Vertical      5541214       3739296          32.52%

The power grid is not the cause. With all 28,050 vias of the M5 to M8
stacks removed, M6 has 3,006,643 resources, and with all power wiring
removed 3,036,133. The loss comes from the router itself. M6 is its
transition layer above the partition's M5 obstruction (the default V5 via
is 0.054 um wide on a 0.064 um pitch), so over the partitions, 82% of the
die, it halves M6 after the 25% reserve of the platform. A gcell of
0.57 um has 8 M6 tracks, which become 6, then 3. The congestion report
shows exactly that over every partition (``capacity:3``).

The demand came from the placement's buffering. The 534 bits of the packet
broadcast, and 76 shared ``cfg_*`` and ``rgn_*`` bits, each drive the same
pin of all eight partitions. A partition's pins have the same x in both
rows, so the shortest tree for one bit has a trunk along the strip and a
second trunk along the mid channel, and the placer buffered it so::

    net link_pkt_data[0]: u_carrier6/pkt_data[0] place21129/A (416,277) ...
    net net21124: place21128/A (443,169) place21129/Y
    net net21123: place21127/A (307,169) u_carrier7/pkt_data[0] place21128/Y
    net net21122: place21126/A (168,168) u_carrier5/pkt_data[0] place21127/Y

About 650 such trunks then shared the mid channel with the 514
pass-through bits. At a cut between the first two stages that is about
1,150 wires, against about 430 tracks of M2, M4 and M6 in the 10 um
channel and 3 M6 tracks a gcell beside it. The M2 and M4 overflow is the
same demand pushed down into the channel.

The partition's pins are not the cause. They lie on M5 along the
partition's north edge, 0.18 um apart over about 96 um, and the links to
both rows reach them straight down on M7.

Fix
---

``flow/top/broadcast.tcl`` runs before the placement's design repair. It
removes the placement's buffers from every link that top logic drives into
a partition, and gives each column with pins of that link a buffer in the
strip, at the x of the pins. The buffer drives the column's north and south
pins, so each link runs east-west in the strip only, and straight down over
the north row on M7, unbuffered across the partition. The 148 outputs of
the south-row partitions that return to the strip get a buffer above their
pin the same way::

    broadcast: 650 links from the strip, 3514 placement buffers removed, 2460 column buffers added
    broadcast: 148 south-row outputs to the strip, 148 column buffers added
    [INFO RSZ-0038] Inserted 1833 buffers in 613 nets.

The design repair then buffers the trunks in the strip (``BUFx16f``), and
no link has a buffer in a channel. The 2,608 column buffers are the
broadcast buffers of the plan's estimate.

``flow/top/pre_grt.tcl`` sets no reserve on M6 over the partitions, where
the router's halving already leaves half of the tracks free, and keeps the
25% reserve in the strip, the channels and the margins, by region. M6
then has 4 tracks a gcell over a partition and 6 elsewhere, as before.

.. list-table:: Overflow after three rerouting passes, without pin access
   :header-rows: 1

   * - placement
     - M6 setting
     - M2
     - M4
     - M6
     - total
   * - top-place-2
     - platform
     - 25,666
     - 65,687
     - 165,049
     - 256,962
   * - top-place-2
     - this run
     - 21,165
     - 51,734
     - 134,462
     - 207,823
   * - column buffers
     - platform
     - 1,768
     - 2,599
     - 22,419
     - 27,388
   * - column buffers
     - this run
     - 979
     - 1,114
     - 7,359
     - 9,500

The full route of this run's placement, with pin access and 30 rerouting
passes (1 h 29 min), leaves 953::

    M2              997255        406663           40.78%             2 /  0 / 41
    M4              950886        401377           42.21%             2 /  0 / 66
    M6             2660987        569296           21.39%             4 /  0 / 805
    M7             3739296        801969           21.45%             1 /  1 / 22
    Total         10529675       3102307           29.46%            11 /  3 / 953

What is left is at most 4 a gcell, spread over the west margin, where the
514 ``rx_in`` pins on M4 converge on the first stage, the three column
channels, and the mid channel between y = 160 and 176 um.

.. list-table:: Global route of the placed top
   :header-rows: 1

   * - run
     - cells
     - M2
     - M4
     - M6
     - M7
     - total overflow
   * - top-place-2 (top-cts-1's figure)
     - 38,838
     - 
     - 
     - 
     - 
     - 257,371
   * - this run
     - 39,562
     - 41
     - 66
     - 805
     - 22
     - 953

Timing at global route
----------------------

The timing of the 30-pass route was read with the clocks propagated on a
design without a clock tree, which is meaningless (the saved guides give
no parasitics back, GRT-0008). The timing below comes from a second route
of the same placement with ideal clocks, three rerouting passes and no pin
access (9,746 overflow), so it is an estimate::

    u_strobe/frame_start[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  912.24  869.98   42.27 (MET)
    u_carrier2/enc_out_tready (dlfb_carrier)  690.20  575.15  115.05 (MET)
    rx_out_data[500] (output)             662.50  385.90  276.60 (MET)
    worst slack max 42.27
    tns max 0.00

Setup is met in every group at the slow corner, with 42 ps left. Hold
before the tree shows the ``scan_en`` multicycle of the flow's mode
counted from the launch edge (-8,679 ps on ``SE`` pins), which top-cts-1
describes, and no hold repair was made. All figures rest on the partition
views of the placed partition, so they are estimates.

Scan-out netlist
----------------

``flow/top/scan_stitch.tcl`` moves each ``scan_out`` port of chains 0 to 7
onto the net of the last top flop, but the net that the port left, carrier
7's output, kept the port's name. In the netlist written after placement,
carrier 7 then drives the port itself, the port's output buffer drives a
wire that nothing reads, and the top's flops of the chain are cut out::

    BUFx3_ASAP7_75t_L place26571 (.A(scan_out[0]),
    .Y(\scan_out[0]2943 ));
    .scan_out({scan_out[7], ... scan_out[0]}),      (u_carrier7)
    assign scan_out[0] = \scan_out[0]2943 ;

The script now renames the old net ``scan_link[i]`` and gives the port's
new net the port's name::

    scan_stitch: the old net of scan_out[0] is now scan_link[0]

In this run's netlist each ``scan_out`` port is driven only by its output
buffer, carrier 7's outputs feed the column links into the strip, and no
``assign`` to a ``scan_out`` bit is left (8 before).

Not checked
-----------

The clock tree, hold repair and the stage's own repairs at global route
were not run on this placement, so the overflow after the tree and repair
is not known. No detailed route, DRC count, extraction or IR drop. The
power grid is unchanged (every M8 strap still reaches every crossing
partition M5 strap through a via stack), so no new drop analysis was made.
The pass-through stages keep their fences and density.
