Focsani-DLFB flow baseline
==========================

Focsani-DLFB was the first block through the project's ASAP7 flow, and the
flow settings that it proved are the starting point for the chip's next
blocks. They are the technology set-up, which builds the flow's platform
from the installed kit, the layer RC table that placement and the clock tree
estimate wires with, the on-chip variation, and the setup margin that each
flow stage carries. You can take them unchanged for a block on the same kit
and flow, and you should keep this document's reasons in mind where your
block differs.

The technology set-up is the script ``flow/common/platform.tcl``. ``make
platform`` runs it on the kit in ``$FLOW_HOME/platforms/asap7`` and writes
``build/platform``. It links the kit's views unchanged and writes its own
lists, tracks, layer settings, layer RC table and derates. Every setting
narrows what the kit allows, and none widens it. The script is the only
source of these files. ``make handoff`` copies what it builds into
``build/handoff/baseline/``, with each file's checksum in
``build/handoff/manifest.txt``.

Using the baseline
------------------

Point your flow's ``PLATFORM_DIR`` at a platform built by the script, and set
``DESIGN_LEVEL`` to ``carrier`` for a block that routes to M5 or to ``top``
for one that routes to M7. Pass the don't-use list on the make command line
(``DONT_USE_CELLS="$(tr '\n' ' ' < build/platform/lists/dont_use.txt)"``),
because the kit's platform file would replace it otherwise. Read
``derate.tcl`` after your SDC at every stage, as the project's stages do.

Cell lists
----------

Each list is a text file in ``lists/``, one cell or pattern a line. The
threshold flavours are LVT, RVT and SLVT (``ASAP7_USE_VT``), and LVT, named
first, gives the flops, clock buffers, ties, taps and scan flops.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - list
     - entries
     - rule and reason
   * - ``dont_use.txt``
     - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``
     - the kit's own bars on its fractional-drive cells, kept because the
       set-up never frees a cell that the kit bars. They also bar the
       ``HB*xp67`` delay cells.
   * -
     - ``SDF*``, ``ICG*``
     - scan flops enter only through the project's scan swap
       (``flow/common/scan_swap.tcl``) and clock gates only through the
       ``dlfb_clkgate`` wrapper, so synthesis and repair must not add them.
   * -
     - ``DFFHQx4_*``
     - Yosys maps every flop to ``DFFHQx4``, which has no scan twin. Barred,
       the flops map to ``DFFHQN``, which the scan swap replaces with
       ``SDFH``.
   * -
     - ``DFFLQ*``, ``DFFASRHQN*``, ``DHL*``, ``DLL*``
     - negative-edge flops, flops with asynchronous set and reset, and
       latches, which no scan flop replaces. The ASAP7 scan flops have no
       asynchronous reset, so every reset in the RTL is synchronous.
   * - ``clock_buffers.txt``
     - ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12`` (LVT)
     - the tree is built from ``BUFx12`` alone (``CTS_ARGS -buf_list``), and
       the first entry, ``BUFx4``, is the balancing and delay buffer of both
       levels. ``CTS_BUF_LIST`` takes the whole list.
   * - ``hold_buffers.txt``
     - ``HB1xp67`` to ``HB4xp67``, ``BUFx2`` (LVT)
     - the kit's delay cells and the buffer that hold repair inserts
       (``HOLD_BUF_CELL`` is ``BUFx2``). The delay cells stay barred by the
       ``*xp*`` rule above, so repair builds hold from buffers.
   * - ``tie.txt``
     - ``TIEHIx1`` (pin H), ``TIELOx1`` (pin L)
     - tie cells of the primary flavour.
   * - ``tap.txt``
     - ``TAPCELL``
     - the well tap of the primary flavour.
   * - ``fill.txt``
     - ``FILLERxp5``, ``FILLER``, ``DECAPx1`` to ``DECAPx10`` of every
       flavour, 21 cells
     - the filler placement fills each gap with cells of its neighbours'
       threshold implant, so it needs fill of every flavour.
   * - ``scan_flops.txt``
     - ``SDFHx1`` to ``SDFHx4`` (LVT)
     - the scan flops that the scan swap puts in place of ``DFFHQN``.
   * - ``vt_lvt.txt``, ``vt_rvt.txt``, ``vt_slvt.txt``
     - 202 cells each
     - every cell of each flavour, read from the kit's slow Liberty. The
       SLVT share check (``make slvt-share``) counts cells against them,
       with at most 25% SLVT at each level.

The script stops if a cell that it names is missing from the kit, so a
changed kit shows at ``make platform`` rather than in a flow stage.

Tracks and layers
-----------------

The set-up keeps the kit's routing tracks up to each level's top routing
layer (``make_tracks_carrier.tcl``, ``make_tracks_top.tcl``) and writes each
level's layer settings (``carrier.mk``, ``top.mk``). M1 carries only the
cell rails, and M8 and M9 carry only the power mesh at the top.

.. list-table::
   :header-rows: 1

   * - setting
     - ``carrier``
     - ``top``
   * - signal routing
     - M2 to M5
     - M2 to M7
   * - clock routing
     - M4 and M5
     - M4 to M7
   * - pin layers, horizontal and vertical edges
     - M4, M5
     - M4, M5

.. list-table:: Routing pitch in the preferred direction (um)
   :header-rows: 1

   * - layer
     - direction
     - pitch
   * - M2
     - horizontal
     - 7 tracks in each 0.270 row
   * - M3
     - vertical
     - 0.036
   * - M4
     - horizontal
     - 0.048
   * - M5
     - vertical
     - 0.048
   * - M6
     - horizontal
     - 0.064
   * - M7
     - vertical
     - 0.064

On-chip variation
-----------------

``derate.tcl`` applies 5% early and late on cells and nets, and 10% on the
SRAM (``fakeram_256x64``), whose Liberty is a typical view only. Every stage
reads it after the SDC, because the flow's ``write_sdc`` leaves the derates
out of the stage SDC files. The project's SDC sets the same figures, so the
stages and sign-off time with one variation.

Layer RC table
--------------

``setRC.tcl`` gives the per-layer R and C with which placement and the clock
tree estimate wires. M2 to M5 were fitted against OpenRCX on the routed
partition of run carrier-route-3 by ``make rc-correlation``, whose fitted
table is committed as ``flow/common/layer_rc.tcl``, with its generator
named. The kit's own table was up to 45% high in R on M2 and 10.8% low in C
on M4 there. M1, M6, M7 and the vias keep the kit's values, because the
partition has no signal wire on them. The top uses the same table.

.. list-table:: Layer RC table
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - C (fF/um)
     - source
   * - M1
     - 70.4
     - 0
     - kit
   * - M2
     - 31.9
     - 0.188
     - fitted, run carrier-route-3
   * - M3
     - 31.8
     - 0.157
     - fitted, run carrier-route-3
   * - M4
     - 18.9
     - 0.212
     - fitted, run carrier-route-3
   * - M5
     - 18.9
     - 0.159
     - fitted, run carrier-route-3
   * - M6
     - 11.9
     - 0.176
     - kit
   * - M7
     - 12.5
     - 0.147
     - kit
   * - signal wire, any layer
     - 27.7
     - 0.176
     - mean of the routed partition's data nets, run carrier-route-3
   * - clock wire, any layer
     - 27.7
     - 0.165
     - mean of the routed partition's clock nets, run carrier-route-3

The vias are 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and
6.3 ohm (V8), as in the kit.

The figures below are those of run carrier-route-4, the last routed
partition at the time of writing. The wire estimates are under rework, so a
later run with its own name replaces them. ``make rc-correlation`` fits R
and C per layer over the routed nets and compares the estimates of total
capacitance with extraction. The specification's limits are 10% per layer
and 5% overall.

.. list-table:: Fit against OpenRCX, run carrier-route-4 (37,568 nets)
   :header-rows: 1

   * - layer
     - share of wire
     - R of the table against the fit
     - C of the table against the fit
   * - M2
     - 22.8%
     - +0.2%
     - -4.2%
   * - M3
     - 40.9%
     - -0.0%
     - +4.1%
   * - M4
     - 24.5%
     - +0.1%
     - -3.0%
   * - M5
     - 11.8%
     - -0.5%
     - +3.4%

.. list-table:: Total capacitance against extraction, run carrier-route-4 (fF)
   :header-rows: 1

   * - nets
     - extracted
     - placement estimate
     - global-route estimate
   * - data
     - 48,151.0
     - 42,189.1 (-12.4%)
     - 53,694.8 (+11.5%)
   * - clock
     - 3,543.6
     - 3,448.4 (-2.7%)
     - 4,513.6 (+27.4%)
   * - all
     - 51,694.6
     - 45,637.5 (-11.7%)
     - 58,208.4 (+12.6%)

The table is within 4.2% on every layer, but both estimates of the total miss
the 5% limit, because their wire lengths differ from the routed ones. The
miss is listed in ``signoff/pending`` (``rc_correlation``). The top has not
been measured, because the script repeats its global route, which takes over
an hour.

Stage margins
-------------

Each flow stage repairs setup to a margin above 0, so that the routed and
extracted design still closes. The margin covers the optimism of the stage's
estimate against sign-off. It is derived from ``make slack-correlation``,
which recomputes each stage's worst setup slack in sign-off's main mode at
the slow corner and compares it with sign-off's figure. The derivation is in
the specification, section Stage margins.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - stage
     - setup margin
     - hold margin
     - derivation
   * - placement
     - none
     - none
     - placement repairs slew, capacitance and fanout only
   * - partition, after the clock tree (``CARRIER_CTS_SETUP_MARGIN``)
     - 25 ps
     - 10 ps
     - the stage read 23.5 ps better than sign-off in run carrier-route-3,
       rounded up to 5 ps
   * - partition, after global route (``CARRIER_GRT_SETUP_MARGIN``)
     - 5 ps
     - 15 ps
     - setup: 3.7 ps better than sign-off in run carrier-route-3, rounded
       up. Hold: 99% of the endpoints near a miss lost at most 14.9 ps from
       this stage's estimate to extraction in run carrier-route-5 (run
       carrier-grt-6), set in ``flow/carrier/pre_grt.tcl``
   * - partition, timing ECO (``CARRIER_SETUP_MARGIN``)
     - 10 ps
     - 4 ps
     - the gap between the flow's extraction and sign-off's. Hold needs
       only 4 ps there, because the flow's hold reading before the ECO
       equalled sign-off's, so the margin covers only the new nets. The
       ECO has no signed-off result yet.
   * - top, after the clock tree and after global route
       (``TOP_SETUP_MARGIN``, ``TOP_HOLD_MARGIN``)
     - 10 ps
     - 10 ps
     - the partition's first margin, kept until the top's own correlation
       holds

The hold margin of 10 ps after the tree (``CARRIER_HOLD_MARGIN``) keeps
the few ps of hold that a partition loses when it is timed flat inside the
top.

.. list-table:: Stage slack against sign-off (functional mode, SS)
   :header-rows: 1

   * - run
     - after the clock tree: stage, sign-off, difference (ps)
     - after global route: stage, sign-off, difference (ps)
   * - carrier-route-3 (margins 10 and 10 ps)
     - -110.3, -133.8, +23.5
     - -130.1, -133.8, +3.7
   * - carrier-route-4 (margins 25 and 5 ps)
     - -40.0, -29.3, -10.7
     - -38.8, -29.3, -9.5
   * - top-route-2 (margins 10 and 10 ps)
     - -25.2, -318.0, +292.9
     - -314.9, -318.0, +3.1

With the derived margins both partition stages read about 10 ps worse than
sign-off, within the 25 ps that the specification allows. The top's clock
tree stage is 292.9 ps optimistic, because its estimate does not see the
detour that global route gives the partitions' clock branch and links along
the mid channel. No margin can stand in for that, and the stage fails the
25 ps limit until the detour is removed. Both facts are listed in
``signoff/pending`` (``slack_correlation``, ``stage_margins``). For a new
block, start from the partition's margins and measure your own stages
against your first sign-off run.
